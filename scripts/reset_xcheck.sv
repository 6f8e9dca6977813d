`timescale 1ns/1ps

module reset_xcheck;

  localparam int RESET_CYCLES = 40;
  localparam int STAGGER_CYCLES = 24;
  localparam int AFTER_CYCLES = 400;
  localparam int ACK_LIMIT = 64;

  // ports
  reg         core_clk = 0;
  reg         core_rst_n = 0;
  reg         rx_clk0 = 0;
  reg  [79:0] rx_data0 = 0;
  reg         rx_clk1 = 0;
  reg  [79:0] rx_data1 = 0;
  wire        tx_clk0;
  wire [79:0] tx_data0;
  wire        tx_clk1;
  wire [79:0] tx_data1;
  reg         cmd_valid = 0;
  reg  [55:0] cmd_data = 0;
  wire        rec_valid;
  wire [63:0] rec_data;
  reg         rec_ready = 1;
  reg         cfg_clk = 0;
  reg         cfg_rst_n = 0;
  reg         cfg_req = 0;
  reg         cfg_write = 0;
  reg  [11:0] cfg_addr = 0;
  reg  [31:0] cfg_wdata = 0;
  wire [31:0] cfg_rdata;
  wire        cfg_ack;
  reg         scan_en = 0;
  reg         test_mode = 0;
  reg  [15:0] scan_in = 0;
  wire [15:0] scan_out;

  cse dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk0    (rx_clk0),
    .rx_data0   (rx_data0),
    .rx_clk1    (rx_clk1),
    .rx_data1   (rx_data1),
    .tx_clk0    (tx_clk0),
    .tx_data0   (tx_data0),
    .tx_clk1    (tx_clk1),
    .tx_data1   (tx_data1),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks: lanes mesochronous at odd phases, cfg_clk at 200 MHz
  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.23;
    forever #0.5 rx_clk0 = ~rx_clk0;
  end
  initial begin
    #0.61;
    forever #0.5 rx_clk1 = ~rx_clk1;
  end
  always #2.5 cfg_clk = ~cfg_clk;

  // lane data, centred between edges
  reg [15:0] word0 = 16'h1357;
  reg [15:0] word1 = 16'h2468;
  always @(rx_clk0) begin
    #0.25;
    word0 = word0 * 16'd25173 + 16'd13849;
    rx_data0 = {5{word0}};
  end
  always @(rx_clk1) begin
    #0.25;
    word1 = word1 * 16'd25173 + 16'd13849;
    rx_data1 = {5{word1}};
  end

  // commands throughout, which reset must ignore
  integer seed = 11;
  always @(posedge core_clk) begin
    #0.3;
    cmd_valid = $random(seed);
    cmd_data = {$random(seed), $random(seed)};
    cmd_data[3:2] = 2'b00;
  end

  // resets, released together or one after the other
  reg [8*16-1:0] order;
  reg core_in_reset = 0;
  reg cfg_in_reset = 0;
  integer core_release = RESET_CYCLES;
  integer cfg_release = RESET_CYCLES;
  realtime core_release_time;
  realtime cfg_release_time;

  initial begin
    if (!$value$plusargs("release=%s", order)) order = "together";
    if (order != "together" && order != "core_first" && order != "cfg_first") begin
      $display("reset_xcheck: FAIL no release order %0s", order);
      $finish;
    end
    if (order == "core_first") cfg_release = RESET_CYCLES + STAGGER_CYCLES;
    if (order == "cfg_first") core_release = RESET_CYCLES + STAGGER_CYCLES;
    #3.0;
    core_in_reset = 1;
    cfg_in_reset = 1;
  end

  // release away from either clock edge
  initial begin
    #3.0;
    repeat (core_release) @(posedge core_clk);
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_time = $realtime;
  end

  initial begin
    #3.0;
    repeat (cfg_release) @(posedge core_clk);
    @(negedge core_clk);
    #0.1;
    cfg_rst_n = 1;
    cfg_in_reset = 0;
    cfg_release_time = $realtime;
  end

  // checking
  reg checking = 0;
  integer failures = 0;
  reg [15:0] reported = 0;

  task automatic fail(input integer slot, input [8*48-1:0] what, input [79:0] value, input integer width);
    begin
      failures = failures + 1;
      if (!reported[slot]) begin
        reported[slot] = 1;
        if (width == 1) $display("reset_xcheck: FAIL %0s at %0t, value %b", what, $realtime, value[0]);
        else $display("reset_xcheck: FAIL %0s at %0t, value %0d'h%0h", what, $realtime, width, value);
      end
    end
  endtask

  function automatic unknown(input [79:0] value);
    unknown = ^value === 1'bx;
  endfunction

  // tx_data and tx_clk change on both core_clk edges, so look in each half cycle
  task automatic look_core;
    begin
      if (unknown(tx_clk0)) fail(0, "tx_clk0 unknown", tx_clk0, 1);
      if (unknown(tx_clk1)) fail(1, "tx_clk1 unknown", tx_clk1, 1);
      if (unknown(tx_data0)) fail(2, "tx_data0 unknown", tx_data0, 80);
      if (unknown(tx_data1)) fail(3, "tx_data1 unknown", tx_data1, 80);
      if (unknown(rec_valid)) fail(4, "rec_valid unknown", rec_valid, 1);
      if (rec_valid === 1'b1 && unknown(rec_data)) fail(5, "rec_data unknown while rec_valid", rec_data, 64);
      if (unknown(scan_out)) fail(6, "scan_out unknown", scan_out, 16);
      if (core_in_reset) begin
        if (tx_clk0 !== 1'b0 || tx_clk1 !== 1'b0) fail(7, "tx_clk not low in core reset", {tx_clk1, tx_clk0}, 2);
        if (tx_data0 !== 80'b0) fail(8, "tx_data0 not low in core reset", tx_data0, 80);
        if (tx_data1 !== 80'b0) fail(9, "tx_data1 not low in core reset", tx_data1, 80);
        if (rec_valid !== 1'b0) fail(10, "rec_valid not low in core reset", rec_valid, 1);
      end
    end
  endtask

  always @(posedge core_clk) begin
    #0.25;
    if (checking) look_core;
    #0.5;
    if (checking) look_core;
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      if (unknown(cfg_ack)) fail(11, "cfg_ack unknown", cfg_ack, 1);
      if (core_in_reset && cfg_ack !== 1'b0) fail(12, "cfg_ack high in core reset", cfg_ack, 1);
      if (cfg_in_reset && cfg_ack !== 1'b0) fail(14, "cfg_ack high in cfg reset", cfg_ack, 1);
      if (cfg_ack === 1'b1 && unknown(cfg_rdata)) fail(13, "cfg_rdata unknown with cfg_ack", cfg_rdata, 32);
    end
  end

  // register reads
  reg [31:0] read_data;
  integer reads = 0;

  task automatic register_read(input [11:0] address);
    integer waited;
    begin
      @(negedge cfg_clk);
      cfg_req = 1;
      cfg_write = 0;
      cfg_addr = address;
      waited = 0;
      @(posedge cfg_clk);
      while (cfg_ack !== 1'b1 && waited < ACK_LIMIT) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
      if (cfg_ack !== 1'b1) begin
        failures = failures + 1;
        $display("reset_xcheck: FAIL no cfg_ack for a read of 0x%03h within %0d cfg_clk cycles", address, ACK_LIMIT);
      end
      read_data = cfg_rdata;
      reads = reads + 1;
      if (unknown(read_data)) begin
        failures = failures + 1;
        $display("reset_xcheck: FAIL read of 0x%03h returned 32'h%h", address, read_data);
      end
      @(negedge cfg_clk);
      cfg_req = 0;
      @(negedge cfg_clk);
    end
  endtask

  task automatic register_write(input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge cfg_clk);
      cfg_req = 1;
      cfg_write = 1;
      cfg_addr = address;
      cfg_wdata = data;
      waited = 0;
      @(posedge cfg_clk);
      while (cfg_ack !== 1'b1 && waited < ACK_LIMIT) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
      if (cfg_ack !== 1'b1) begin
        failures = failures + 1;
        $display("reset_xcheck: FAIL no cfg_ack for a write of 0x%03h within %0d cfg_clk cycles", address, ACK_LIMIT);
      end
      @(negedge cfg_clk);
      cfg_req = 0;
      cfg_write = 0;
      @(negedge cfg_clk);
    end
  endtask

  integer records = 0;
  always @(posedge core_clk) begin
    if (rec_valid === 1'b1 && rec_ready === 1'b1) records = records + 1;
  end

  integer index;

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // both resets from time zero, with every input driven
    #3.0;
    checking = 1;
    wait (cfg_rst_n === 1'b1);

    // A transfer presented in the first cycle after the cfg reset ends waits
    // for the core to leave reset too, and then completes.
    register_read(12'h000);
    $display("reset_xcheck: core released at %0t, cfg at %0t, first read acknowledged at %0t",
             core_release_time, cfg_release_time, $realtime);
    if (read_data !== 32'h4353_4501) begin
      failures = failures + 1;
      $display("reset_xcheck: FAIL ID read 0x%08h after reset", read_data);
    end
    for (index = 12'h001; index <= 12'h00C; index = index + 1) register_read(index);
    for (index = 12'h010; index <= 12'h01C; index = index + 1) register_read(index);
    for (index = 12'h020; index <= 12'h021; index = index + 1) register_read(index);
    for (index = 12'h030; index <= 12'h03C; index = index + 1) register_read(index);
    for (index = 12'h040; index <= 12'h042; index = index + 1) register_read(index);
    for (index = 12'h100; index <= 12'h131; index = index + 1) register_read(index);

    // mark table entries read as zero after reset, whatever the macros hold
    for (index = 0; index < 256; index = index + 85) begin
      register_write(12'h030, index);
      register_write(12'h034, 32'h1);
      register_read(12'h031);
      register_read(12'h032);
      register_read(12'h033);
    end

    // records of every read and checked write, so that rec_data is seen too
    register_write(12'h002, 32'h0000_000E);
    repeat (AFTER_CYCLES) @(posedge core_clk);
    #0.9;
    $display("reset_xcheck: released %0s, %0d register reads, %0d records, %0d failed samples",
             order, reads, records, failures);
    if (failures == 0) begin
      $display("reset_xcheck: PASS");
    end else begin
      $display("reset_xcheck: FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("reset_xcheck: FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
