module cse_fault_injector #(
  parameter int DESCRIPTORS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   inject_en,
  input  logic [7:0]             cmd_region,
  input  logic [17:0]            cmd_row,
  input  logic                   cmd_queued,
  output logic [DESCRIPTORS-1:0] cmd_match,
  output logic                   desc_commit,
  output logic [4:0]             desc_commit_index,
  input  logic                   slot_valid,
  input  logic                   slot_read,
  input  logic                   slot_half,
  input  logic [DESCRIPTORS-1:0] slot_match,
  input  logic [319:0]           c0_hb,
  output logic [319:0]           tx_hb,
  output logic [319:0]           c0_mask,
  input  logic [11:0]            bus_addr,
  input  logic [31:0]            bus_wdata,
  input  logic                   bus_write,
  input  logic                   desc_req,
  output logic                   desc_ack,
  output logic [31:0]            desc_rdata
);

  // register decode
  logic stage0_hit;
  logic stage1_hit;
  logic commit_hit;
  logic table_hit;
  logic commit_start;

  assign stage0_hit   = (bus_addr == 12'h040);
  assign stage1_hit   = (bus_addr == 12'h041);
  assign commit_hit   = (bus_addr == 12'h042);
  assign table_hit    = (bus_addr[11:7] == 5'b00010);
  assign commit_start = desc_req & bus_write & commit_hit & (bus_wdata[4:0] < 5'(DESCRIPTORS));

  // staging words
  // stage0 = {enable, row_any, region, row}, stage1 = {device, dq_mask, beat_mask}
  logic [27:0] stage0;
  logic [23:0] stage1;
  logic        stage_once;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0 <= '0;
      stage1 <= '0;
      stage_once <= 1'b0;
    end else if (desc_req && bus_write) begin
      if (stage0_hit) begin
        stage0 <= {bus_wdata[31:30], bus_wdata[25:0]};
        stage_once <= bus_wdata[26];
      end
      if (stage1_hit) begin
        stage1 <= bus_wdata[23:0];
      end
    end
  end

  logic unused_bits;

  assign unused_bits = ^bus_wdata[29:27];

  // commit
  // The request stays open until the ack, so the index is taken from the bus. A commit waits
  // while a read half A is in the slot, so that both halves of a burst see one version.
  logic commit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_start) begin
      commit_pending <= 1'b1;
    end else if (desc_commit) begin
      commit_pending <= 1'b0;
    end
  end

  assign desc_commit       = commit_pending & ~(slot_valid & slot_read & ~slot_half);
  assign desc_commit_index = bus_wdata[4:0];
  assign desc_ack          = (desc_req & ~commit_start) | desc_commit;

  // descriptors
  // word0 = {enable, row_any, once, region, row}
  logic [28:0]            word0 [DESCRIPTORS];
  logic [23:0]            word1 [DESCRIPTORS];
  logic [DESCRIPTORS-1:0] fire;

  for (genvar n = 0; n < DESCRIPTORS; n++) begin : descriptor
    logic        load;
    logic        gclk;
    logic        enabled;
    logic        once;
    logic [26:0] fields0;
    logic [23:0] fields1;

    assign load = desc_commit & (desc_commit_index == 5'(n));

    cse_clock_gate gate (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    // Reset clears a descriptor through the staging words, which reset clears, while the gate
    // is held open. Core reset lasts at least two edges, so no reset mux is needed here.
    always_ff @(posedge gclk) begin
      fields0 <= stage0[26:0];
      fields1 <= stage1;
      once    <= stage_once;
    end

    // one-shot clear
    // The enable stays on the free clock so that the clear needs no gate. A commit to the same
    // index in the cycle of the clear wins, and the new contents are loaded as written.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enabled <= 1'b0;
      end else if (load) begin
        enabled <= stage0[27];
      end else if (fire[n]) begin
        enabled <= 1'b0;
      end
    end

    assign word0[n] = {enabled, fields0[26], once, fields0[25:0]};
    assign word1[n] = fields1;
  end

  // match at the command stage
  // Only a read that is queued uses up a one-shot descriptor. A dropped read leaves it armed.
  for (genvar n = 0; n < DESCRIPTORS; n++) begin : match
    logic        enable;
    logic        row_any;
    logic        once;
    logic [7:0]  region;
    logic [17:0] row;

    assign {enable, row_any, once, region, row} = word0[n];
    assign cmd_match[n] = enable & (region == cmd_region) & (row_any | (row == cmd_row));
    assign fire[n]      = once & cmd_match[n] & cmd_queued;
  end

  // mask of the half in slot M
  // Reset is folded into the gate term, so the mask register clears without its own reset mux.
  logic                   inject_on;
  logic [DESCRIPTORS-1:0] beat_select [8];
  logic [DESCRIPTORS-1:0] pin_select [40];
  logic [319:0]           mask;

  assign inject_on = rst_n & inject_en & slot_valid & slot_read;

  always_comb begin
    for (int n = 0; n < DESCRIPTORS; n++) begin
      for (int k = 0; k < 8; k++) begin
        beat_select[k][n] = (slot_half ? word1[n][8 + k] : word1[n][k]) & inject_on & slot_match[n];
      end
      for (int d = 0; d < 10; d++) begin
        for (int q = 0; q < 4; q++) begin
          pin_select[4*d + q][n] = (word1[n][23:20] == 4'(d)) & word1[n][16 + q];
        end
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : mask_pair
    for (genvar h = 0; h < 2; h++) begin : mask_beat
      for (genvar j = 0; j < 40; j++) begin : mask_pin
        assign mask[80*c + 8*(j/4) + 4*h + j%4] = |(beat_select[2*c + h] & pin_select[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    c0_mask <= mask;
  end

  assign tx_hb = c0_hb ^ c0_mask;

  // readback
  logic [5:0]  table_index;
  logic [28:0] read0;
  logic [23:0] read1;

  assign table_index = bus_addr[6:1];

  always_comb begin
    read0 = '0;
    read1 = '0;
    for (int n = 0; n < DESCRIPTORS; n++) begin
      if (table_index == 6'(n)) begin
        read0 = word0[n];
        read1 = word1[n];
      end
    end
  end

  always_comb begin
    desc_rdata = '0;
    if (stage0_hit) begin
      desc_rdata = {stage0[27:26], 3'h0, stage_once, stage0[25:0]};
    end else if (stage1_hit) begin
      desc_rdata = {8'h00, stage1};
    end else if (table_hit && !bus_addr[0]) begin
      desc_rdata = {read0[28:27], 3'h0, read0[26:0]};
    end else if (table_hit) begin
      desc_rdata = {8'h00, read1};
    end
  end

endmodule
