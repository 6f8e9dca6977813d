module cse_regs #(
  parameter int DESCRIPTORS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req,
  input  logic         write,
  input  logic [11:0]  addr,
  input  logic [31:0]  wdata,
  output logic         ack,
  output logic [31:0]  rdata,
  output logic [11:0]  bus_addr,
  output logic [31:0]  bus_wdata,
  output logic         bus_write,
  output logic         desc_req,
  input  logic         desc_ack,
  input  logic [31:0]  desc_rdata,
  output logic         mt_req,
  input  logic         mt_ack,
  input  logic [31:0]  mt_rdata,
  output logic         sh_req,
  input  logic         sh_ack,
  input  logic [31:0]  sh_rdata,
  output logic         inject_en,
  output logic         check_en,
  output logic         rec_read_en,
  output logic         rec_write_en,
  output logic [1:0]   lane_restart,
  output logic [1:0]   trim0,
  output logic [1:0]   trim1,
  output logic [5:0]   rd_latency,
  output logic [5:0]   wr_latency,
  output logic [4:0]   threshold,
  output logic [7:0]   win_region,
  output logic [16:0]  win_row,
  output logic         win_base_write,
  output logic [31:0]  poison,
  output logic [3:0]   spare_device,
  input  logic [1:0]   lane_overflow,
  input  logic [1:0]   lane_underflow,
  input  logic [1:0]   lane_running,
  input  logic         slot_valid,
  input  logic         slot_read,
  input  logic         slot_half,
  output logic         capture,
  input  logic [159:0] capture_word0,
  input  logic [159:0] capture_word1,
  input  logic         collision,
  input  logic         queue_overflow,
  input  logic [15:0]  drop_count,
  input  logic [6:0]   log_level,
  output logic         drop_clear
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONFIG      = 12'h001;
  localparam logic [11:0] ADDR_CTRL        = 12'h002;
  localparam logic [11:0] ADDR_LANE_CTRL   = 12'h003;
  localparam logic [11:0] ADDR_LANE_STATUS = 12'h004;
  localparam logic [11:0] ADDR_RD_LATENCY  = 12'h005;
  localparam logic [11:0] ADDR_WR_LATENCY  = 12'h006;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h007;
  localparam logic [11:0] ADDR_WIN_BASE    = 12'h008;
  localparam logic [11:0] ADDR_POISON      = 12'h009;
  localparam logic [11:0] ADDR_SPARE       = 12'h00A;
  localparam logic [11:0] ADDR_TRAIN       = 12'h00B;
  localparam logic [11:0] ADDR_EVENTS      = 12'h00C;
  localparam logic [11:0] ADDR_LOG_DROPS   = 12'h020;
  localparam logic [11:0] ADDR_LOG_LEVEL   = 12'h021;
  localparam logic [31:0] ID_VALUE         = 32'h4353_4501;
  localparam logic [5:0]  MIN_LATENCY      = 6'd4;

  logic [3:0]   ctrl;
  logic [7:0]   lane_ctrl;
  logic [3:0]   lane_sticky;
  logic [5:0]   rd_latency_value;
  logic [5:0]   wr_latency_value;
  logic [24:0]  win_base;
  logic         train_arm;
  logic [15:0]  collision_count;
  logic [15:0]  overflow_count;
  logic         pending;
  logic         desc_range;
  logic         mt_range;
  logic         sh_range;
  logic         local_range;
  logic         local_write;
  logic         unit_ack;
  logic [31:0]  unit_rdata;
  logic [31:0]  local_rdata;
  logic [255:0] capture_padded0;
  logic [255:0] capture_padded1;
  logic         capture_hit0;
  logic         capture_hit1;
  logic [31:0]  capture_data0;
  logic [31:0]  capture_data1;
  logic         train_hit;

  // unit address ranges
  assign desc_range = (addr[11:2] == 10'h010 && addr[1:0] != 2'b11) || addr[11:7] == 5'b00010;
  assign mt_range = addr[11:3] == 9'h006 && addr[2:0] <= 3'd4;
  assign sh_range = addr[11:3] == 9'h007 && addr[2:0] <= 3'd4;
  assign local_range = !desc_range && !mt_range && !sh_range;
  assign local_write = req && write && local_range;

  assign bus_addr = addr;
  assign bus_wdata = wdata;
  assign bus_write = write;

  assign unit_ack = desc_ack || mt_ack || sh_ack;
  assign unit_rdata = ({32{desc_ack}} & desc_rdata) | ({32{mt_ack}} & mt_rdata) | ({32{sh_ack}} & sh_rdata);

  // request and answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      rdata <= '0;
      pending <= 1'b0;
      desc_req <= 1'b0;
      mt_req <= 1'b0;
      sh_req <= 1'b0;
    end else begin
      ack <= 1'b0;
      desc_req <= req && desc_range;
      mt_req <= req && mt_range;
      sh_req <= req && sh_range;

      if (req && local_range) begin
        ack <= 1'b1;
        rdata <= local_rdata;
      end else if (req) begin
        pending <= 1'b1;
      end

      if (pending && unit_ack) begin
        ack <= 1'b1;
        rdata <= unit_rdata;
        pending <= 1'b0;
      end
    end
  end

  // read mux
  assign capture_padded0 = {96'd0, capture_word0};
  assign capture_padded1 = {96'd0, capture_word1};
  assign capture_hit0 = addr[11:3] == 9'h002 && addr[2:0] <= 3'd4;
  assign capture_hit1 = addr[11:3] == 9'h003 && addr[2:0] <= 3'd4;
  assign capture_data0 = capture_padded0[32*addr[2:0] +: 32];
  assign capture_data1 = capture_padded1[32*addr[2:0] +: 32];

  always_comb begin
    local_rdata = '0;
    case (addr)
      ADDR_ID:          local_rdata = ID_VALUE;
      ADDR_CONFIG:      local_rdata = 32'(DESCRIPTORS);
      ADDR_CTRL:        local_rdata = {28'd0, ctrl};
      ADDR_LANE_CTRL:   local_rdata = {24'd0, lane_ctrl};
      ADDR_LANE_STATUS: local_rdata = {22'd0, lane_running, 4'd0, lane_sticky};
      ADDR_RD_LATENCY:  local_rdata = {26'd0, rd_latency_value};
      ADDR_WR_LATENCY:  local_rdata = {26'd0, wr_latency_value};
      ADDR_THRESHOLD:   local_rdata = {27'd0, threshold};
      ADDR_WIN_BASE:    local_rdata = {7'd0, win_base};
      ADDR_POISON:      local_rdata = poison;
      ADDR_SPARE:       local_rdata = {28'd0, spare_device};
      ADDR_TRAIN:       local_rdata = {31'd0, train_arm};
      ADDR_EVENTS:      local_rdata = {overflow_count, collision_count};
      ADDR_LOG_DROPS:   local_rdata = {16'd0, drop_count};
      ADDR_LOG_LEVEL:   local_rdata = {25'd0, log_level};
      default:          local_rdata = '0;
    endcase

    if (capture_hit0) begin
      local_rdata = capture_data0;
    end
    if (capture_hit1) begin
      local_rdata = capture_data1;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= '0;
      lane_ctrl <= '0;
      rd_latency_value <= 6'd16;
      wr_latency_value <= 6'd16;
      threshold <= 5'd8;
      win_base <= '0;
      poison <= '0;
      spare_device <= '0;
      win_base_write <= 1'b0;
      drop_clear <= 1'b0;
    end else begin
      win_base_write <= local_write && addr == ADDR_WIN_BASE;
      drop_clear <= local_write && addr == ADDR_LOG_DROPS;

      if (local_write) begin
        case (addr)
          ADDR_CTRL:       ctrl <= wdata[3:0];
          ADDR_LANE_CTRL:  lane_ctrl <= {wdata[7:4], 2'b00, wdata[1:0]};
          ADDR_RD_LATENCY: rd_latency_value <= wdata[5:0];
          ADDR_WR_LATENCY: wr_latency_value <= wdata[5:0];
          ADDR_THRESHOLD:  threshold <= wdata[4:0];
          ADDR_WIN_BASE:   win_base <= wdata[24:0];
          ADDR_POISON:     poison <= wdata;
          ADDR_SPARE:      spare_device <= wdata[3:0];
          default:         ;
        endcase
      end
    end
  end

  assign inject_en = ctrl[0];
  assign check_en = ctrl[1];
  assign rec_read_en = ctrl[2];
  assign rec_write_en = ctrl[3];
  assign lane_restart = lane_ctrl[1:0];
  assign trim0 = lane_ctrl[5:4];
  assign trim1 = lane_ctrl[7:6];
  assign win_row = win_base[16:0];
  assign win_region = win_base[24:17];
  assign rd_latency = rd_latency_value < MIN_LATENCY ? MIN_LATENCY : rd_latency_value;
  assign wr_latency = wr_latency_value < MIN_LATENCY ? MIN_LATENCY : wr_latency_value;

  // lane status, an event in the clearing cycle stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_sticky <= '0;
    end else if (local_write && addr == ADDR_LANE_STATUS) begin
      lane_sticky <= (lane_sticky & ~wdata[3:0]) | {lane_underflow[1], lane_overflow[1], lane_underflow[0], lane_overflow[0]};
    end else begin
      lane_sticky <= lane_sticky | {lane_underflow[1], lane_overflow[1], lane_underflow[0], lane_overflow[0]};
    end
  end

  // event counters, an event in the clearing cycle counts one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collision_count <= '0;
      overflow_count <= '0;
    end else if (local_write && addr == ADDR_EVENTS) begin
      collision_count <= {15'd0, collision};
      overflow_count <= {15'd0, queue_overflow};
    end else begin
      if (collision && collision_count != 16'hFFFF) begin
        collision_count <= collision_count + 16'd1;
      end
      if (queue_overflow && overflow_count != 16'hFFFF) begin
        overflow_count <= overflow_count + 16'd1;
      end
    end
  end

  // training capture, a software write in the same cycle wins over the hardware clear
  assign train_hit = train_arm && slot_valid && slot_read && !slot_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_arm <= 1'b0;
      capture <= 1'b0;
    end else begin
      capture <= train_hit;
      if (local_write && addr == ADDR_TRAIN) begin
        train_arm <= wdata[0];
      end else if (train_hit) begin
        train_arm <= 1'b0;
      end
    end
  end

endmodule
