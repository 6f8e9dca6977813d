module cse_outcome_log #(
  parameter int DESCRIPTORS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rec_read_en,
  input  logic                   rec_write_en,
  input  logic                   slot_valid,
  input  logic                   slot_read,
  input  logic                   slot_half,
  input  logic [7:0]             slot_region,
  input  logic [14:0]            slot_tag,
  input  logic [DESCRIPTORS-1:0] slot_match,
  input  logic                   p3_valid,
  input  logic                   p3_half,
  input  logic [7:0]             p3_class,
  input  logic [3:0]             p3_module_error,
  input  logic [9:0]             p3_marks,
  input  logic                   wc_valid,
  input  logic [1:0]             wc_class,
  input  logic [7:0]             wc_devices,
  input  logic [7:0]             wc_line,
  input  logic [7:0]             wc_region,
  input  logic [14:0]            wc_tag,
  output logic                   rec_valid,
  output logic [63:0]            rec_data,
  input  logic                   rec_ready,
  output logic [15:0]            drop_count,
  output logic [6:0]             level,
  input  logic                   drop_clear
);

  localparam int         CONTEXT_STAGES = 4;
  localparam logic [4:0] NO_MATCH = 5'h1F;
  localparam logic [6:0] CAPACITY = 7'd64;

  logic [4:0]  slot_index;
  logic [28:0] context_stage [CONTEXT_STAGES];
  logic        context_valid;
  logic [14:0] context_tag;
  logic [7:0]  context_region;
  logic [4:0]  context_index;
  logic [7:0]  held_class;
  logic [3:0]  held_error;
  logic        read_fire;
  logic [63:0] read_record;
  logic        write_fire;
  logic [63:0] write_record;
  logic        entry_valid;
  logic [63:0] entry_record;
  logic        hold_valid;
  logic [63:0] hold_record;
  logic        next_entry_valid;
  logic [63:0] next_entry_record;
  logic        next_hold_valid;
  logic [63:0] next_hold_record;
  logic        extra_drop;
  logic        extra_dropped;
  logic        full;
  logic        store;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        read_valid;
  logic        advance;
  logic        fetch;
  logic        take;
  logic        rec_valid_reg;
  logic [63:0] read_data;
  logic [1:0]  drop_increment;
  logic [16:0] drop_sum;

  // lowest matching descriptor
  always_comb begin
    slot_index = NO_MATCH;
    for (int n = DESCRIPTORS - 1; n >= 0; n--) begin
      if (slot_match[n]) begin
        slot_index = 5'(n);
      end
    end
  end

  // half B context, slot M to P3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < CONTEXT_STAGES; s++) begin
        context_stage[s] <= '0;
      end
    end else begin
      context_stage[0] <= {slot_valid && slot_read && slot_half, slot_tag, slot_region, slot_index};
      for (int s = 1; s < CONTEXT_STAGES; s++) begin
        context_stage[s] <= context_stage[s-1];
      end
    end
  end

  assign context_valid = context_stage[CONTEXT_STAGES-1][28];
  assign context_tag = context_stage[CONTEXT_STAGES-1][27:13];
  assign context_region = context_stage[CONTEXT_STAGES-1][12:5];
  assign context_index = context_stage[CONTEXT_STAGES-1][4:0];

  // half A outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_class <= '0;
      held_error <= '0;
    end else if (p3_valid && !p3_half) begin
      held_class <= p3_class;
      held_error <= p3_module_error;
    end
  end

  // records
  assign read_fire = rec_read_en && p3_valid && p3_half && context_valid && (context_index != NO_MATCH || |{p3_class, held_class} || |{p3_module_error, held_error});
  assign read_record = {2'b01, context_tag, context_region, p3_class, held_class, p3_module_error, held_error, p3_marks, context_index};
  assign write_fire = rec_write_en && wc_valid;
  assign write_record = {2'b10, wc_tag, wc_region, 1'b0, wc_class, wc_line, wc_devices, 20'd0};

  // ordering, held record first, then read, then write
  always_comb begin
    next_entry_valid = 1'b0;
    next_entry_record = write_record;
    next_hold_valid = 1'b0;
    next_hold_record = write_record;
    extra_drop = 1'b0;

    if (hold_valid) begin
      next_entry_valid = 1'b1;
      next_entry_record = hold_record;
      next_hold_valid = read_fire || write_fire;
      next_hold_record = read_fire ? read_record : write_record;
      extra_drop = read_fire && write_fire;
    end else if (read_fire) begin
      next_entry_valid = 1'b1;
      next_entry_record = read_record;
      next_hold_valid = write_fire;
    end else begin
      next_entry_valid = write_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_record <= '0;
      hold_valid <= 1'b0;
      hold_record <= '0;
      extra_dropped <= 1'b0;
    end else begin
      entry_valid <= next_entry_valid;
      hold_valid <= next_hold_valid;
      extra_dropped <= extra_drop;
      if (next_entry_valid) begin
        entry_record <= next_entry_record;
      end
      if (next_hold_valid) begin
        hold_record <= next_hold_record;
      end
    end
  end

  // record memory
  assign full = level == CAPACITY;
  assign store = entry_valid && !full;
  assign take = rec_valid && rec_ready;
  assign advance = read_valid && (!rec_valid || rec_ready);
  assign fetch = write_pointer != read_pointer && (!read_valid || advance);

  cse_rf_64x64 records (
    .clk        (clk),
    .write_en   (store),
    .write_addr (write_pointer[5:0]),
    .write_data (entry_record),
    .read_en    (fetch),
    .read_addr  (read_pointer[5:0]),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
      level <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 7'd1;
      end
      read_valid <= fetch || (read_valid && !advance);
      level <= level + 7'(store) - 7'(take);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid_reg <= 1'b0;
      rec_data <= '0;
    end else if (advance) begin
      rec_valid_reg <= 1'b1;
      rec_data <= read_data;
    end else if (take) begin
      rec_valid_reg <= 1'b0;
    end
  end

  // gated so that no record is offered in the cycle a core reset asserts
  assign rec_valid = rec_valid_reg && rst_n;

  // drops
  assign drop_increment = 2'(entry_valid && full) + 2'(extra_dropped);
  assign drop_sum = {1'b0, drop_count} + 17'(drop_increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= 16'(drop_increment);
    end else if (drop_sum[16]) begin
      drop_count <= 16'hFFFF;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

endmodule
