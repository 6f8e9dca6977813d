module cse_mark_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  threshold,
  input  logic        slot_valid,
  input  logic        slot_read,
  input  logic        slot_half,
  input  logic [7:0]  slot_region,
  input  logic        p2_valid,
  input  logic        p2_half,
  input  logic [39:0] p2_corrected,
  output logic [9:0]  p2_marks,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        bus_write,
  input  logic        mt_req,
  output logic        mt_ack,
  output logic [31:0] mt_rdata
);

  // entry layout: counts [49:0] (device d at [5d +: 5]), marks [59:50]

  // software registers
  logic [7:0]  mt_region;
  logic [49:0] mt_counts;
  logic [9:0]  mt_marks;
  logic        write_pending;
  logic        read_pending;
  logic        cmd_write;
  logic [59:0] soft_entry;

  assign soft_entry = {mt_marks, mt_counts};

  // read ahead at slot m
  logic       burst_at_slot;
  logic       soft_read_issue;
  logic       read_issue;
  logic [7:0] read_region;

  assign burst_at_slot = slot_valid & slot_read & ~slot_half;
  assign soft_read_issue = read_pending & ~write_pending & ~burst_at_slot;
  assign read_issue = burst_at_slot | soft_read_issue;
  assign read_region = burst_at_slot ? slot_region : mt_region;

  // update register, written to the macros and kept one more cycle for bypass
  logic        upd_valid;
  logic [7:0]  upd_region;
  logic [59:0] upd_entry;
  logic        old_valid;
  logic [7:0]  old_region;
  logic [59:0] old_entry;
  logic [255:0] entry_valid;

  logic [63:0] even_data;
  logic [63:0] odd_data;

  cse_rf_128x64 u_rf_even (
    .clk           (clk),
    .write_enable  (upd_valid & ~upd_region[0]),
    .write_address (upd_region[7:1]),
    .write_data    ({4'b0, upd_entry}),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_issue & ~read_region[0]),
    .read_address  (read_region[7:1]),
    .read_data     (even_data)
  );

  cse_rf_128x64 u_rf_odd (
    .clk           (clk),
    .write_enable  (upd_valid & upd_region[0]),
    .write_address (upd_region[7:1]),
    .write_data    ({4'b0, upd_entry}),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_issue & read_region[0]),
    .read_address  (read_region[7:1]),
    .read_data     (odd_data)
  );

  // stage r: macro data, bypass of the two newest updates
  logic       rd_burst;
  logic       rd_soft;
  logic [7:0] rd_region;
  logic       rd_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_burst <= 1'b0;
      rd_soft <= 1'b0;
      rd_region <= '0;
      rd_present <= 1'b0;
    end else begin
      rd_burst <= burst_at_slot;
      rd_soft <= soft_read_issue;
      rd_region <= read_region;
      rd_present <= entry_valid[read_region];
    end
  end

  logic [63:0] macro_data;
  logic [59:0] stored_entry;
  logic [59:0] rd_entry;
  logic        unused_bits;

  assign macro_data = rd_region[0] ? odd_data : even_data;
  assign stored_entry = rd_present ? macro_data[59:0] : '0;
  assign unused_bits = ^{macro_data[63:60], bus_addr[11:3], bus_wdata[31:30]};

  always_comb begin
    if (upd_valid && upd_region == rd_region) begin
      rd_entry = upd_entry;
    end else if (old_valid && old_region == rd_region) begin
      rd_entry = old_entry;
    end else begin
      rd_entry = stored_entry;
    end
  end

  // stage e1: half a in p2 select
  logic        e1_burst;
  logic        e1_soft;
  logic [7:0]  e1_region;
  logic [59:0] e1_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_burst <= 1'b0;
      e1_soft <= 1'b0;
      e1_region <= '0;
      e1_entry <= '0;
    end else begin
      e1_burst <= rd_burst;
      e1_soft <= rd_soft;
      e1_region <= rd_region;
      e1_entry <= rd_entry;
    end
  end

  // stage e2: half b in p2 select, half a decisions in p2 registers
  logic        e2_burst;
  logic [7:0]  e2_region;
  logic [59:0] e2_entry;
  logic [9:0]  e2_marks;

  // stage l: half b decisions in p2 registers, update of the burst
  logic            l_valid;
  logic [7:0]      l_region;
  logic [9:0][4:0] l_count;
  logic [9:0]      l_marks;
  logic [9:0][4:0] l_ready;
  logic            l_free_one;
  logic            l_free_two;

  // the mark loop
  // l_ready[d][k] already holds threshold, mark and count + k, so only the pick is left here.
  logic            loop_now;
  logic [9:0][2:0] second_count;
  logic [9:0][4:0] second_reached;
  logic [9:0]      reach;
  logic [9:0]      lower_one;
  logic [9:0]      lower_two;
  logic [9:0]      pick;
  logic [9:0]      loop_marks;
  logic [9:0][4:0] loop_count;

  assign loop_now = l_valid;

  for (genvar d = 0; d < 10; d++) begin : g_loop
    logic [3:0] hits;
    logic [5:0] total;

    assign hits = {p2_corrected[30+d], p2_corrected[20+d], p2_corrected[10+d], p2_corrected[d]};
    assign second_count[d] = 3'(hits[0]) + 3'(hits[1]) + 3'(hits[2]) + 3'(hits[3]);
    assign second_reached[d][0] = 1'b1;
    assign second_reached[d][1] = |hits;
    assign second_reached[d][2] = (hits[0] & hits[1]) | (hits[0] & hits[2]) | (hits[0] & hits[3]) | (hits[1] & hits[2]) | (hits[1] & hits[3]) | (hits[2] & hits[3]);
    assign second_reached[d][3] = (hits[0] & hits[1] & hits[2]) | (hits[0] & hits[1] & hits[3]) | (hits[0] & hits[2] & hits[3]) | (hits[1] & hits[2] & hits[3]);
    assign second_reached[d][4] = &hits;
    assign reach[d] = |(l_ready[d] & second_reached[d]);
    assign lower_one[d] = |(reach & ((10'b1 << d) - 10'b1));
    assign lower_two[d] = |(reach & lower_one & ((10'b1 << d) - 10'b1));
    assign pick[d] = reach[d] & ((l_free_two & ~lower_two[d]) | (l_free_one & ~lower_one[d]));
    assign total = 6'(l_count[d]) + 6'(second_count[d]);
    assign loop_count[d] = (total > 6'd31) ? 5'd31 : total[4:0];
  end

  assign loop_marks = l_marks | pick;

  // update stage: one burst update or one software write per cycle
  logic        soft_write_now;
  logic        event_valid;
  logic [7:0]  event_region;
  logic [59:0] event_entry;

  assign soft_write_now = write_pending & ~loop_now;
  assign event_valid = loop_now | soft_write_now;
  assign event_region = loop_now ? l_region : mt_region;
  assign event_entry = loop_now ? {loop_marks, loop_count} : soft_entry;

  // marks in force for the half in p2 select
  logic        upd_hit_e1;
  logic        loop_hit_e1;
  logic        soft_hit_e1;
  logic [59:0] e1_merged;
  logic [59:0] e1_next;
  logic [9:0]  early_marks;

  assign upd_hit_e1 = upd_valid & (upd_region == e1_region);
  assign loop_hit_e1 = loop_now & (l_region == e1_region);
  assign soft_hit_e1 = soft_write_now & (mt_region == e1_region);
  assign e1_merged = upd_hit_e1 ? upd_entry : e1_entry;

  always_comb begin
    if (loop_hit_e1) begin
      e1_next = {loop_marks, loop_count};
    end else if (soft_hit_e1) begin
      e1_next = soft_entry;
    end else begin
      e1_next = e1_merged;
    end
  end

  always_comb begin
    if (e1_burst && !loop_hit_e1) begin
      early_marks = soft_hit_e1 ? mt_marks : e1_merged[59:50];
    end else if (e2_burst) begin
      early_marks = e2_marks;
    end else begin
      early_marks = '0;
    end
  end

  assign p2_marks = ({10{e1_burst & loop_hit_e1}} & loop_marks) | early_marks;

  // a software write due in the next cycle lands in the base of the update, not in the marks in force
  logic write_pending_next;
  logic soft_next_e1;

  assign write_pending_next = (cmd_write & bus_wdata[1]) | (write_pending & ~soft_write_now);
  assign soft_next_e1 = write_pending_next & ~e2_burst & (mt_region == e1_region);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_burst <= 1'b0;
      e2_region <= '0;
      e2_entry <= '0;
      e2_marks <= '0;
    end else begin
      e2_burst <= e1_burst;
      e2_region <= e1_region;
      e2_entry <= soft_next_e1 ? soft_entry : e1_next;
      e2_marks <= e1_next[59:50];
    end
  end

  // precompute for the loop: half a counts added, compares for every half b count
  logic            threshold_set;
  logic [9:0][4:0] base_count;
  logic [9:0]      base_marks;
  logic [9:0][4:0] first_count;
  logic [9:0][4:0] ready;
  logic            first_valid;

  assign base_count = e2_entry[49:0];
  assign base_marks = e2_entry[59:50];
  assign threshold_set = |threshold;
  assign first_valid = p2_valid & ~p2_half;

  for (genvar d = 0; d < 10; d++) begin : g_first
    logic [3:0] hits;
    logic [5:0] total;

    assign hits = {4{first_valid}} & {p2_corrected[30+d], p2_corrected[20+d], p2_corrected[10+d], p2_corrected[d]};
    assign total = 6'(base_count[d]) + 6'(hits[0]) + 6'(hits[1]) + 6'(hits[2]) + 6'(hits[3]);
    assign first_count[d] = (total > 6'd31) ? 5'd31 : total[4:0];

    for (genvar k = 0; k < 5; k++) begin : g_step
      assign ready[d][k] = threshold_set & ~base_marks[d] & (total + 6'(k) >= 6'(threshold));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
      l_region <= '0;
      l_count <= '0;
      l_marks <= '0;
      l_ready <= '0;
      l_free_one <= 1'b0;
      l_free_two <= 1'b0;
    end else begin
      l_valid <= e2_burst;
      l_region <= e2_region;
      l_count <= first_count;
      l_marks <= base_marks;
      l_ready <= ready;
      l_free_one <= ~|(base_marks & (base_marks - 10'b1));
      l_free_two <= ~|base_marks;
    end
  end

  // update and bypass registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_region <= '0;
      upd_entry <= '0;
      old_valid <= 1'b0;
      old_region <= '0;
      old_entry <= '0;
    end else begin
      upd_valid <= event_valid;
      upd_region <= event_region;
      upd_entry <= event_entry;
      old_valid <= upd_valid;
      old_region <= upd_region;
      old_entry <= upd_entry;
    end
  end

  // an entry reads as zero until its first update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (upd_valid) begin
      entry_valid[upd_region] <= 1'b1;
    end
  end

  // register access
  logic       plain_access;
  logic [9:0] written_marks;
  logic [9:0] first_mark;
  logic [9:0] other_marks;
  logic [31:0] read_value;

  assign cmd_write = mt_req & bus_write & (bus_addr[2:0] == 3'd4);
  assign plain_access = mt_req & ~(cmd_write & |bus_wdata[1:0]);

  // a software write keeps only the two lowest-numbered marks, the most the decoder can use
  assign first_mark = bus_wdata[9:0] & (~bus_wdata[9:0] + 10'b1);
  assign other_marks = bus_wdata[9:0] & ~first_mark;
  assign written_marks = first_mark | (other_marks & (~other_marks + 10'b1));

  always_comb begin
    case (bus_addr[2:0])
      3'd0: read_value = {24'b0, mt_region};
      3'd1: read_value = {2'b0, mt_counts[29:0]};
      3'd2: read_value = {12'b0, mt_counts[49:30]};
      3'd3: read_value = {22'b0, mt_marks};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_region <= '0;
      mt_counts <= '0;
      mt_marks <= '0;
    end else if (e1_soft) begin
      mt_counts <= e1_next[49:0];
      mt_marks <= e1_next[59:50];
    end else if (plain_access && bus_write) begin
      case (bus_addr[2:0])
        3'd0: mt_region <= bus_wdata[7:0];
        3'd1: mt_counts[29:0] <= bus_wdata[29:0];
        3'd2: mt_counts[49:30] <= bus_wdata[19:0];
        3'd3: mt_marks <= written_marks;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_pending <= write_pending_next;
      read_pending <= (cmd_write & bus_wdata[0]) | (read_pending & ~soft_read_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_ack <= 1'b0;
      mt_rdata <= '0;
    end else begin
      mt_ack <= plain_access | (soft_write_now & ~read_pending) | e1_soft;
      mt_rdata <= (plain_access & ~bus_write) ? read_value : '0;
    end
  end

endmodule
