module cse #(
  parameter int FAULT_DESCRIPTORS = 10
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk0,
  input  logic [79:0] rx_data0,
  input  logic        rx_clk1,
  input  logic [79:0] rx_data1,
  output logic        tx_clk0,
  output logic [79:0] tx_data0,
  output logic        tx_clk1,
  output logic [79:0] tx_data1,
  input  logic        cmd_valid,
  input  logic [55:0] cmd_data,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // reset synchronisers
  logic rst_n;
  logic cfg_rst_sync_n;

  cse_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  cse_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // register file outputs
  logic        inject_en;
  logic        check_en;
  logic        rec_read_en;
  logic        rec_write_en;
  logic [1:0]  lane_restart;
  logic [1:0]  trim0;
  logic [1:0]  trim1;
  logic [5:0]  rd_latency;
  logic [5:0]  wr_latency;
  logic [4:0]  threshold;
  logic [7:0]  win_region;
  logic [16:0] win_row;
  logic        win_base_write;
  logic [31:0] poison;
  logic [3:0]  spare_device;
  logic        capture;
  logic        drop_clear;

  // unit register ports
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_write;
  logic        desc_req;
  logic        desc_ack;
  logic [31:0] desc_rdata;
  logic        mt_req;
  logic        mt_ack;
  logic [31:0] mt_rdata;
  logic        sh_req;
  logic        sh_ack;
  logic [31:0] sh_rdata;

  // read lanes
  logic [159:0] c0_word0;
  logic [159:0] c0_word1;
  logic [159:0] capture_word0;
  logic [159:0] capture_word1;
  logic [1:0]   lane_running;
  logic [1:0]   lane_overflow;
  logic [1:0]   lane_underflow;

  cse_rx_lane u_rx_lane0 (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .rx_clk       (rx_clk0),
    .rx_data      (rx_data0),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .lane_restart (lane_restart[0]),
    .trim         (trim0),
    .c0_word      (c0_word0),
    .running      (lane_running[0]),
    .overflow     (lane_overflow[0]),
    .underflow    (lane_underflow[0]),
    .capture      (capture),
    .capture_word (capture_word0)
  );

  cse_rx_lane u_rx_lane1 (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .rx_clk       (rx_clk1),
    .rx_data      (rx_data1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .lane_restart (lane_restart[1]),
    .trim         (trim1),
    .c0_word      (c0_word1),
    .running      (lane_running[1]),
    .overflow     (lane_overflow[1]),
    .underflow    (lane_underflow[1]),
    .capture      (capture),
    .capture_word (capture_word1)
  );

  // lane words to codeword order and back
  logic [319:0] c0_hb;
  logic [319:0] tx_hb;
  logic [79:0]  tx_rise0;
  logic [79:0]  tx_fall0;
  logic [79:0]  tx_rise1;
  logic [79:0]  tx_fall1;

  for (genvar c = 0; c < 4; c++) begin : g_codeword
    for (genvar d = 0; d < 10; d++) begin : g_device
      for (genvar h = 0; h < 2; h++) begin : g_nibble
        for (genvar q = 0; q < 4; q++) begin : g_dq
          localparam int Bit = 80 * c + 8 * d + 4 * h + q;
          localparam int Beat = 2 * c + h;
          localparam int Pin = 16 * (d % 5) + 4 * (Beat % 4) + q;
          localparam int Word = Beat < 4 ? Pin : 80 + Pin;
          if (d < 5) begin : g_lane0
            assign c0_hb[Bit] = c0_word0[Word];
            if (Beat < 4) begin : g_rise
              assign tx_rise0[Pin] = tx_hb[Bit];
            end else begin : g_fall
              assign tx_fall0[Pin] = tx_hb[Bit];
            end
          end else begin : g_lane1
            assign c0_hb[Bit] = c0_word1[Word];
            if (Beat < 4) begin : g_rise
              assign tx_rise1[Pin] = tx_hb[Bit];
            end else begin : g_fall
              assign tx_fall1[Pin] = tx_hb[Bit];
            end
          end
        end
      end
    end
  end

  // command monitor
  logic                         cmd_read;
  logic                         cmd_queued;
  logic [7:0]                   cmd_region;
  logic [17:0]                  cmd_row;
  logic [FAULT_DESCRIPTORS-1:0] cmd_match;
  logic                         desc_commit;
  logic [4:0]                   desc_commit_index;
  logic                         slot_valid;
  logic                         slot_read;
  logic                         slot_write;
  logic                         slot_half;
  logic [7:0]                   slot_region;
  logic [7:0]                   slot_line;
  logic [14:0]                  slot_tag;
  logic [FAULT_DESCRIPTORS-1:0] slot_match;
  logic                         slot_hit;
  logic                         collision;
  logic                         queue_overflow;

  cse_cmd_monitor #(
    .DESCRIPTORS (FAULT_DESCRIPTORS)
  ) u_cmd_monitor (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .rd_latency        (rd_latency),
    .wr_latency        (wr_latency),
    .win_region        (win_region),
    .win_row           (win_row),
    .win_base_write    (win_base_write),
    .cmd_read          (cmd_read),
    .cmd_queued        (cmd_queued),
    .cmd_region        (cmd_region),
    .cmd_row           (cmd_row),
    .cmd_match         (cmd_match),
    .desc_commit       (desc_commit),
    .desc_commit_index (desc_commit_index),
    .slot_valid        (slot_valid),
    .slot_read         (slot_read),
    .slot_write        (slot_write),
    .slot_half         (slot_half),
    .slot_region       (slot_region),
    .slot_line         (slot_line),
    .slot_tag          (slot_tag),
    .slot_match        (slot_match),
    .slot_hit          (slot_hit),
    .collision         (collision),
    .queue_overflow    (queue_overflow)
  );

  // fault injector
  logic [319:0] c0_mask;

  cse_fault_injector #(
    .DESCRIPTORS (FAULT_DESCRIPTORS)
  ) u_fault_injector (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .inject_en         (inject_en),
    .cmd_region        (cmd_region),
    .cmd_row           (cmd_row),
    .cmd_queued        (cmd_queued),
    .cmd_match         (cmd_match),
    .desc_commit       (desc_commit),
    .desc_commit_index (desc_commit_index),
    .slot_valid        (slot_valid),
    .slot_read         (slot_read),
    .slot_half         (slot_half),
    .slot_match        (slot_match),
    .c0_hb             (c0_hb),
    .tx_hb             (tx_hb),
    .c0_mask           (c0_mask),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_write         (bus_write),
    .desc_req          (desc_req),
    .desc_ack          (desc_ack),
    .desc_rdata        (desc_rdata)
  );

  // transmit lanes
  cse_tx_lane u_tx_lane0 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .rise_data (tx_rise0),
    .fall_data (tx_fall0),
    .tx_data   (tx_data0),
    .tx_clk    (tx_clk0)
  );

  cse_tx_lane u_tx_lane1 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .rise_data (tx_rise1),
    .fall_data (tx_fall1),
    .tx_data   (tx_data1),
    .tx_clk    (tx_clk1)
  );

  // slot context in the C0 cycle
  logic c0_valid;
  logic c0_read;
  logic c0_half;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c0_read  <= 1'b0;
      c0_half  <= 1'b0;
    end else begin
      c0_valid <= slot_valid;
      c0_read  <= slot_read;
      c0_half  <= slot_half;
    end
  end

  // decode predictor and mark table
  logic         p2_valid;
  logic         p2_half;
  logic [39:0]  p2_corrected;
  logic [3:0]   p2_uncorrectable;
  logic [9:0]   p2_marks;
  logic         p3_valid;
  logic         p3_half;
  logic [7:0]   p3_class;
  logic [3:0]   p3_module_error;
  logic [9:0]   p3_marks;
  logic [255:0] p3_ref_data;
  logic         p3_ref_uncorrectable;

  cse_predictor u_predictor (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .c0_valid             (c0_valid),
    .c0_read              (c0_read),
    .c0_half              (c0_half),
    .c0_hb                (c0_hb),
    .c0_mask              (c0_mask),
    .p2_marks             (p2_marks),
    .p2_valid             (p2_valid),
    .p2_half              (p2_half),
    .p2_corrected         (p2_corrected),
    .p2_uncorrectable     (p2_uncorrectable),
    .p3_valid             (p3_valid),
    .p3_half              (p3_half),
    .p3_class             (p3_class),
    .p3_module_error      (p3_module_error),
    .p3_marks             (p3_marks),
    .p3_ref_data          (p3_ref_data),
    .p3_ref_uncorrectable (p3_ref_uncorrectable)
  );

  cse_mark_table u_mark_table (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .threshold    (threshold),
    .slot_valid   (slot_valid),
    .slot_read    (slot_read),
    .slot_half    (slot_half),
    .slot_region  (slot_region),
    .p2_valid     (p2_valid),
    .p2_half      (p2_half),
    .p2_corrected (p2_corrected),
    .p2_marks     (p2_marks),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_write    (bus_write),
    .mt_req       (mt_req),
    .mt_ack       (mt_ack),
    .mt_rdata     (mt_rdata)
  );

  // write checker
  logic        wc_valid;
  logic [1:0]  wc_class;
  logic [7:0]  wc_devices;
  logic [7:0]  wc_line;
  logic [7:0]  wc_region;
  logic [14:0] wc_tag;

  cse_write_checker u_write_checker (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .check_en             (check_en),
    .poison               (poison),
    .spare_device         (spare_device),
    .win_base_write       (win_base_write),
    .slot_valid           (slot_valid),
    .slot_read            (slot_read),
    .slot_write           (slot_write),
    .slot_half            (slot_half),
    .slot_region          (slot_region),
    .slot_line            (slot_line),
    .slot_tag             (slot_tag),
    .slot_hit             (slot_hit),
    .c0_hb                (c0_hb),
    .p3_valid             (p3_valid),
    .p3_half              (p3_half),
    .p3_ref_data          (p3_ref_data),
    .p3_ref_uncorrectable (p3_ref_uncorrectable),
    .wc_valid             (wc_valid),
    .wc_class             (wc_class),
    .wc_devices           (wc_devices),
    .wc_line              (wc_line),
    .wc_region            (wc_region),
    .wc_tag               (wc_tag),
    .bus_addr             (bus_addr),
    .bus_wdata            (bus_wdata),
    .bus_write            (bus_write),
    .sh_req               (sh_req),
    .sh_ack               (sh_ack),
    .sh_rdata             (sh_rdata)
  );

  // outcome log
  logic [15:0] drop_count;
  logic [6:0]  log_level;

  cse_outcome_log #(
    .DESCRIPTORS (FAULT_DESCRIPTORS)
  ) u_outcome_log (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .rec_read_en     (rec_read_en),
    .rec_write_en    (rec_write_en),
    .slot_valid      (slot_valid),
    .slot_read       (slot_read),
    .slot_half       (slot_half),
    .slot_region     (slot_region),
    .slot_tag        (slot_tag),
    .slot_match      (slot_match),
    .p3_valid        (p3_valid),
    .p3_half         (p3_half),
    .p3_class        (p3_class),
    .p3_module_error (p3_module_error),
    .p3_marks        (p3_marks),
    .wc_valid        (wc_valid),
    .wc_class        (wc_class),
    .wc_devices      (wc_devices),
    .wc_line         (wc_line),
    .wc_region       (wc_region),
    .wc_tag          (wc_tag),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .drop_count      (drop_count),
    .level           (log_level),
    .drop_clear      (drop_clear)
  );

  // register port
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  cse_cfg_bridge u_cfg_bridge (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_sync_n),
    .test_mode  (test_mode),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .core_rst_pin_n (core_rst_n),
    .core_req   (reg_req),
    .core_write (reg_write),
    .core_addr  (reg_addr),
    .core_wdata (reg_wdata),
    .core_ack   (reg_ack),
    .core_rdata (reg_rdata)
  );

  cse_regs #(
    .DESCRIPTORS (FAULT_DESCRIPTORS)
  ) u_regs (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .req            (reg_req),
    .write          (reg_write),
    .addr           (reg_addr),
    .wdata          (reg_wdata),
    .ack            (reg_ack),
    .rdata          (reg_rdata),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_write      (bus_write),
    .desc_req       (desc_req),
    .desc_ack       (desc_ack),
    .desc_rdata     (desc_rdata),
    .mt_req         (mt_req),
    .mt_ack         (mt_ack),
    .mt_rdata       (mt_rdata),
    .sh_req         (sh_req),
    .sh_ack         (sh_ack),
    .sh_rdata       (sh_rdata),
    .inject_en      (inject_en),
    .check_en       (check_en),
    .rec_read_en    (rec_read_en),
    .rec_write_en   (rec_write_en),
    .lane_restart   (lane_restart),
    .trim0          (trim0),
    .trim1          (trim1),
    .rd_latency     (rd_latency),
    .wr_latency     (wr_latency),
    .threshold      (threshold),
    .win_region     (win_region),
    .win_row        (win_row),
    .win_base_write (win_base_write),
    .poison         (poison),
    .spare_device   (spare_device),
    .capture        (capture),
    .drop_clear     (drop_clear),
    .slot_valid     (slot_valid),
    .slot_read      (slot_read),
    .slot_half      (slot_half),
    .lane_running   (lane_running),
    .lane_overflow  (lane_overflow),
    .lane_underflow (lane_underflow),
    .capture_word0  (capture_word0),
    .capture_word1  (capture_word1),
    .drop_count     (drop_count),
    .log_level      (log_level),
    .collision      (collision),
    .queue_overflow (queue_overflow)
  );

  // scan chains are stitched in layout
  assign scan_out = 16'h0000;

endmodule
