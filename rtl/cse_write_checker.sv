module cse_write_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         check_en,
  input  logic [31:0]  poison,
  input  logic [3:0]   spare_device,
  input  logic         win_base_write,
  input  logic         slot_valid,
  input  logic         slot_read,
  input  logic         slot_write,
  input  logic         slot_half,
  input  logic [7:0]   slot_region,
  input  logic [7:0]   slot_line,
  input  logic [14:0]  slot_tag,
  input  logic         slot_hit,
  input  logic [319:0] c0_hb,
  input  logic         p3_valid,
  input  logic         p3_half,
  input  logic [255:0] p3_ref_data,
  input  logic         p3_ref_uncorrectable,
  output logic         wc_valid,
  output logic [1:0]   wc_class,
  output logic [7:0]   wc_devices,
  output logic [7:0]   wc_line,
  output logic [7:0]   wc_region,
  output logic [14:0]  wc_tag,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  input  logic         bus_write,
  input  logic         sh_req,
  output logic         sh_ack,
  output logic [31:0]  sh_rdata
);

  // context pipeline, C0 to P3
  // A window write cancels every hit in flight, including the one in the slot.
  logic       keep;
  logic [3:0] capture_stage;
  logic [2:0] check_stage;
  logic [3:0] half_stage;
  logic [7:0] line_stage [4];
  logic [7:0] region_stage [4];
  logic [14:0] tag_stage [4];

  assign keep = ~win_base_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_stage <= '0;
      check_stage   <= '0;
      half_stage    <= '0;
    end else begin
      capture_stage <= {capture_stage[2:0], slot_valid & slot_read & slot_hit} & {4{keep}};
      check_stage   <= {check_stage[1:0], slot_valid & slot_write & slot_hit} & {3{keep}};
      half_stage    <= {half_stage[2:0], slot_half};
    end
  end

  always_ff @(posedge clk) begin
    line_stage[0]   <= slot_line;
    region_stage[0] <= slot_region;
    tag_stage[0]    <= slot_tag;
    for (int s = 1; s < 4; s++) begin
      line_stage[s]   <= line_stage[s-1];
      region_stage[s] <= region_stage[s-1];
      tag_stage[s]    <= tag_stage[s-1];
    end
  end

  // write data, devices 0..7, delayed to P3
  // A write half reads its line one cycle before P3 so that the data meets the write data in
  // P3. Captures stay at P3, and a write burst cannot start one cycle after a read burst, so
  // the two never want one macro in the same cycle.
  logic [255:0] c0_data;
  logic [255:0] write_data1;
  logic [255:0] write_data2;
  logic [255:0] write_data3;
  logic [2:0]   data_gclk;
  logic [2:0]   data_load;

  for (genvar c = 0; c < 4; c++) begin : beat_pair
    for (genvar d = 0; d < 8; d++) begin : device
      assign c0_data[64*c + 8*d +: 8] = c0_hb[80*c + 8*d +: 8];
    end
  end

  assign data_load = check_stage;

  for (genvar s = 0; s < 3; s++) begin : data_stage
    cse_clock_gate gate (
      .clk         (clk),
      .enable      (data_load[s] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (data_gclk[s])
    );
  end

  always_ff @(posedge data_gclk[0]) begin
    write_data1 <= c0_data;
  end

  always_ff @(posedge data_gclk[1]) begin
    write_data2 <= write_data1;
  end

  always_ff @(posedge data_gclk[2]) begin
    write_data3 <= write_data2;
  end

  // line valid bits
  logic [255:0] line_valid;
  logic         lookup;
  logic         capture;
  logic         settle;
  logic         settle_value;
  logic         first_captured;
  logic         first_uncorrectable;

  assign lookup       = check_stage[2] & keep & check_en;
  assign capture      = p3_valid & capture_stage[3] & keep;
  assign settle       = capture & p3_half & first_captured;
  assign settle_value = ~(p3_ref_uncorrectable | first_uncorrectable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_captured      <= 1'b0;
      first_uncorrectable <= 1'b0;
    end else begin
      first_captured      <= capture & ~p3_half;
      first_uncorrectable <= p3_ref_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || win_base_write) begin
      line_valid <= '0;
    end else if (settle) begin
      line_valid[line_stage[3]] <= settle_value;
    end
  end

  // shadow macros
  logic       sh_pending;
  logic       sh_issue;
  logic       sh_done;
  logic [2:0] sh_macro;
  logic [7:0] sh_line;
  logic [63:0] macro_rdata [8];
  logic [7:0]  macro_free;

  for (genvar m = 0; m < 8; m++) begin : macro
    localparam int HALF = m / 4;
    localparam int PAIR = m % 4;

    logic       write_turn;
    logic       read_turn;
    logic       sh_turn;
    logic [7:0] address;

    assign write_turn    = capture & (p3_half == 1'(HALF));
    assign read_turn     = lookup & (half_stage[2] == 1'(HALF));
    assign sh_turn       = ~write_turn & ~read_turn;
    assign macro_free[m] = sh_turn;

    always_comb begin
      if (write_turn) begin
        address = line_stage[3];
      end else if (read_turn) begin
        address = line_stage[2];
      end else begin
        address = sh_line;
      end
    end

    cse_sram_256x64 shadow (
      .clk   (clk),
      .ce    (write_turn | read_turn | (sh_turn & sh_issue & (sh_macro == 3'(m)))),
      .we    (write_turn),
      .addr  (address),
      .wdata (p3_ref_data[64*PAIR +: 64]),
      .rdata (macro_rdata[m])
    );
  end

  // compare in P3
  logic [255:0] line_data;
  logic [255:0] written;
  logic [7:0]   differ;
  logic         poison_half;
  logic         compared;

  assign written = write_data3;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      line_data[64*c +: 64] = half_stage[3] ? macro_rdata[4 + c] : macro_rdata[c];
    end
  end

  always_comb begin
    differ      = '0;
    poison_half = 1'b1;
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 8; d++) begin
        differ[d] = differ[d] | (|(written[64*c + 8*d +: 8] ^ line_data[64*c + 8*d +: 8]));
        for (int h = 0; h < 2; h++) begin
          poison_half = poison_half & (written[64*c + 8*d + 4*h +: 4] == poison[4*d +: 4]);
        end
      end
    end
  end

  // The line valid bit is taken at half B, so a write right behind a read of the same line
  // sees the valid bit that the read settles in the cycle of the write's half A lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared <= 1'b0;
    end else begin
      compared <= lookup & (~half_stage[2] | line_valid[line_stage[2]]);
    end
  end

  // write class over both halves
  logic       first_compared;
  logic [7:0] first_differ;
  logic       first_poison;
  logic       finish;
  logic [7:0] burst_differ;
  logic       burst_poison;
  logic       burst_spared;
  logic [1:0] burst_class;

  assign finish       = compared & half_stage[3] & first_compared & keep;
  assign burst_differ = first_differ | differ;
  assign burst_poison = first_poison & poison_half;
  assign burst_spared = ~spare_device[3] & (burst_differ == (8'h01 << spare_device[2:0]));

  always_comb begin
    if (burst_differ == 8'h00) begin
      burst_class = 2'd0;
    end else if (burst_poison) begin
      burst_class = 2'd2;
    end else if (burst_spared) begin
      burst_class = 2'd1;
    end else begin
      burst_class = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_compared <= 1'b0;
    end else begin
      first_compared <= compared & ~half_stage[3] & keep;
    end
  end

  always_ff @(posedge clk) begin
    first_differ <= differ;
    first_poison <= poison_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wc_valid <= 1'b0;
    end else begin
      wc_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      wc_class   <= burst_class;
      wc_devices <= burst_differ;
      wc_line    <= line_stage[3];
      wc_region  <= region_stage[3];
      wc_tag     <= tag_stage[3];
    end
  end

  // register access
  // SH_CMD read waits for a cycle in which the addressed macro is idle, then acks with the
  // data one cycle later.
  logic [10:0] sh_address;
  logic [63:0] sh_data;
  logic        sh_start;
  logic        addr_hit;
  logic        cmd_hit;

  assign sh_macro = sh_address[10:8];
  assign sh_line  = sh_address[7:0];
  assign addr_hit = (bus_addr == 12'h038);
  assign cmd_hit  = (bus_addr == 12'h039);
  assign sh_start = sh_req & bus_write & cmd_hit & bus_wdata[0];
  assign sh_issue = sh_pending & macro_free[sh_macro];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sh_address <= '0;
    end else if (sh_req && bus_write && addr_hit) begin
      sh_address <= bus_wdata[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sh_pending <= 1'b0;
      sh_done    <= 1'b0;
    end else begin
      sh_pending <= sh_start | (sh_pending & ~sh_issue);
      sh_done    <= sh_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sh_data <= '0;
    end else if (sh_done) begin
      sh_data <= macro_rdata[sh_macro];
    end
  end

  assign sh_ack = (sh_req & ~sh_start) | sh_done;

  logic unused_bits;

  assign unused_bits = ^{bus_wdata[31:11], c0_hb[319:304], c0_hb[239:224], c0_hb[159:144], c0_hb[79:64]};

  always_comb begin
    case (bus_addr)
      12'h038: sh_rdata = {21'h0, sh_address};
      12'h03A: sh_rdata = sh_data[31:0];
      12'h03B: sh_rdata = sh_data[63:32];
      12'h03C: sh_rdata = {31'h0, line_valid[sh_line]};
      default: sh_rdata = '0;
    endcase
  end

endmodule
