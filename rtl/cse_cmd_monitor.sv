module cse_cmd_monitor #(
  parameter int DESCRIPTORS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cmd_valid,
  input  logic [55:0]            cmd_data,
  input  logic [5:0]             rd_latency,
  input  logic [5:0]             wr_latency,
  input  logic [7:0]             win_region,
  input  logic [16:0]            win_row,
  input  logic                   win_base_write,
  output logic                   cmd_read,
  output logic                   cmd_queued,
  output logic [7:0]             cmd_region,
  output logic [17:0]            cmd_row,
  input  logic [DESCRIPTORS-1:0] cmd_match,
  input  logic                   desc_commit,
  input  logic [4:0]             desc_commit_index,
  output logic                   slot_valid,
  output logic                   slot_read,
  output logic                   slot_write,
  output logic                   slot_half,
  output logic [7:0]             slot_region,
  output logic [7:0]             slot_line,
  output logic [14:0]            slot_tag,
  output logic [DESCRIPTORS-1:0] slot_match,
  output logic                   slot_hit,
  output logic                   collision,
  output logic                   queue_overflow
);

  localparam int DEPTH = 32;
  localparam int LAST = 61;
  localparam int CONTEXT = 31;

  // pin registers
  logic        pin_valid;
  logic [3:0]  pin_opcode;
  logic [7:0]  pin_region;
  logic [17:0] pin_row;
  logic [6:0]  pin_column;
  logic [14:0] pin_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_opcode <= cmd_data[3:0];
    pin_region <= {cmd_data[6:4], cmd_data[9:7], cmd_data[11:10]};
    pin_row    <= cmd_data[29:12];
    pin_column <= cmd_data[40:34];
    pin_tag    <= cmd_data[55:41];
  end

  logic unused_bits;

  assign unused_bits = ^cmd_data[33:30];

  // command decode
  logic               cmd_write;
  logic               cmd_hit;
  logic [CONTEXT-1:0] cmd_context;

  assign cmd_read    = pin_valid & (pin_opcode == 4'h1);
  assign cmd_write   = pin_valid & (pin_opcode == 4'h2);
  assign cmd_region  = pin_region;
  assign cmd_row     = pin_row;
  assign cmd_hit     = (pin_region == win_region) & (pin_row[17:1] == win_row) & ~win_base_write;
  assign cmd_context = {pin_tag, pin_row[0], pin_column, pin_region};

  // match bits dropped by a descriptor commit
  logic [DESCRIPTORS-1:0] match_keep;

  always_comb begin
    match_keep = '1;
    for (int n = 0; n < DESCRIPTORS; n++) begin
      if (desc_commit && desc_commit_index == 5'(n)) begin
        match_keep[n] = 1'b0;
      end
    end
  end

  // schedule position of a new burst
  // read_start[j] and write_start[j] mark a half A slot j cycles from now. A new command
  // lands at j = latency - 2 of the next cycle, so its half A slot is E + latency - 1.
  logic [5:0] read_latency;
  logic [5:0] write_latency;
  logic [5:0] read_place;
  logic [5:0] write_place;

  assign read_latency  = (rd_latency < 6'd4) ? 6'd4 : rd_latency;
  assign write_latency = (wr_latency < 6'd4) ? 6'd4 : wr_latency;
  assign read_place    = read_latency - 6'd2;
  assign write_place   = write_latency - 6'd2;

  logic [LAST:1] read_start;
  logic [LAST:1] write_start;
  logic [LAST:1] write_kill;
  logic [LAST:1] read_shift;
  logic [LAST:1] write_shift;
  logic [LAST:1] kill_shift;

  assign read_shift  = {1'b0, read_start[LAST:2]};
  assign write_shift = {1'b0, write_start[LAST:2]};
  assign kill_shift  = {1'b0, write_kill[LAST:2]};

  // conflicts with bursts already scheduled
  // A burst at j occupies j and j + 1, so a new one at p overlaps starts at p - 1 .. p + 1.
  // A start of the same kind at or after p - 1 would also reorder the queue.
  logic [LAST:1] read_at;
  logic [LAST:1] write_at;
  logic [LAST:1] read_span;
  logic [LAST:1] write_span;
  logic [LAST:1] read_after;
  logic [LAST:1] write_after;

  always_comb begin
    for (int j = 1; j <= LAST; j++) begin
      read_at[j]     = (read_place == 6'(j));
      write_at[j]    = (write_place == 6'(j));
      read_span[j]   = (6'(j) + 6'd1 >= read_place) & (6'(j) <= read_place + 6'd1);
      write_span[j]  = (6'(j) + 6'd1 >= write_place) & (6'(j) <= write_place + 6'd1);
      read_after[j]  = (6'(j) + 6'd1 >= read_place);
      write_after[j] = (6'(j) + 6'd1 >= write_place);
    end
  end

  logic read_full;
  logic write_full;
  logic read_late;
  logic write_late;
  logic write_blocked;
  logic write_displaced;
  logic push_read;
  logic push_write;

  assign read_late       = |(read_shift & read_after);
  assign write_late      = |(write_shift & ~kill_shift & write_after);
  assign write_blocked   = |(read_shift & write_span);
  assign write_displaced = |(write_shift & ~kill_shift & read_span);

  assign push_read  = cmd_read & ~read_late & ~read_full;
  assign push_write = cmd_write & ~write_late & ~write_blocked & ~write_full;
  assign cmd_queued = push_read;

  // A displaced write keeps its start to free its entry at its slot, and a later write can
  // fall before it, so each start carries its entry and entries leave in slot order. No
  // write lands on a displaced start, because the read that displaced it blocks that slot.
  logic [4:0] write_entry [LAST:1];
  logic [4:0] write_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_start  <= '0;
      write_start <= '0;
      write_kill  <= '0;
    end else begin
      read_start  <= read_shift | (read_at & {LAST{push_read}});
      write_start <= write_shift | (write_at & {LAST{push_write}});
      write_kill  <= kill_shift | (read_span & {LAST{push_read}});
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 1; j <= LAST; j++) begin
      if (push_write && write_at[j]) begin
        write_entry[j] <= write_tail;
      end else if (j < LAST) begin
        write_entry[j] <= write_entry[j+1];
      end else begin
        write_entry[j] <= '0;
      end
    end
  end

  // dropped commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collision      <= 1'b0;
      queue_overflow <= 1'b0;
    end else begin
      collision      <= (cmd_read & (read_late | (~read_full & write_displaced))) | (cmd_write & (write_late | write_blocked));
      queue_overflow <= (cmd_read & ~read_late & read_full) | (cmd_write & ~write_late & ~write_blocked & write_full);
    end
  end

  // queue pointers
  // Heads are one-hot so that the head select is a flat and-or. Write entries carry a busy
  // bit, since a displaced write frees its entry after a later write that falls before it.
  logic             pop_read;
  logic             pop_write;
  logic [DEPTH-1:0] read_head;
  logic [4:0]       read_tail;
  logic [5:0]       read_count;
  logic [DEPTH-1:0] write_busy;
  logic [DEPTH-1:0] write_head;

  assign pop_read   = read_start[1];
  assign pop_write  = write_start[1];
  assign read_full  = (read_count == 6'(DEPTH));
  assign write_full = write_busy[write_tail];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_head[i] = (write_entry[1] == 5'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head   <= DEPTH'(1);
      read_tail   <= '0;
      read_count  <= '0;
      write_tail  <= '0;
    end else begin
      read_head   <= pop_read ? {read_head[DEPTH-2:0], read_head[DEPTH-1]} : read_head;
      read_tail   <= read_tail + 5'(push_read);
      read_count  <= read_count + 6'(push_read) - 6'(pop_read);
      write_tail  <= write_tail + 5'(push_write);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_write && write_tail == 5'(i)) begin
          write_busy[i] <= 1'b1;
        end else if (pop_write && write_head[i]) begin
          write_busy[i] <= 1'b0;
        end
      end
    end
  end

  // queue entries
  // The entry at the tail is free, so every read or write is written there before the
  // conflict check settles. Only the tail pointer waits for the check, which keeps the check
  // off the path into the entry enables.
  // Region, line and tag sit behind a clock gate per entry. Match and hit bits stay on the
  // free clock because commits and window writes clear them in place.
  logic [CONTEXT-1:0]     read_context [DEPTH];
  logic [DESCRIPTORS-1:0] read_match [DEPTH];
  logic [DEPTH-1:0]       read_hit;
  logic [CONTEXT-1:0]     write_context [DEPTH];
  logic [DEPTH-1:0]       write_hit;

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic                   read_load;
    logic                   write_load;
    logic                   read_gclk;
    logic                   write_gclk;
    logic [CONTEXT-1:0]     read_fields;
    logic [CONTEXT-1:0]     write_fields;
    logic [DESCRIPTORS-1:0] read_bits;
    logic                   read_hit_bit;
    logic                   write_hit_bit;

    assign read_load  = cmd_read & ~read_full & (read_tail == 5'(i));
    assign write_load = cmd_write & ~write_full & (write_tail == 5'(i));

    cse_clock_gate read_gate (
      .clk         (clk),
      .enable      (read_load | ~rst_n),
      .test_enable (scan_en),
      .gclk        (read_gclk)
    );

    cse_clock_gate write_gate (
      .clk         (clk),
      .enable      (write_load | ~rst_n),
      .test_enable (scan_en),
      .gclk        (write_gclk)
    );

    always_ff @(posedge read_gclk) begin
      read_fields <= cmd_context;
    end

    always_ff @(posedge write_gclk) begin
      write_fields <= cmd_context;
    end

    always_ff @(posedge clk) begin
      if (read_load) begin
        read_bits    <= cmd_match & match_keep;
        read_hit_bit <= cmd_hit;
      end else begin
        read_bits    <= read_bits & match_keep;
        read_hit_bit <= read_hit_bit & ~win_base_write;
      end
    end

    always_ff @(posedge clk) begin
      if (write_load) begin
        write_hit_bit <= cmd_hit;
      end else begin
        write_hit_bit <= write_hit_bit & ~win_base_write;
      end
    end

    assign read_context[i]  = read_fields;
    assign read_match[i]    = read_bits;
    assign read_hit[i]      = read_hit_bit;
    assign write_context[i] = write_fields;
    assign write_hit[i]     = write_hit_bit;
  end

  // slot register
  logic                   write_live;
  logic                   half_b_next;
  logic [CONTEXT-1:0]     read_head_context;
  logic [DESCRIPTORS-1:0] read_head_match;
  logic                   read_head_hit;
  logic [CONTEXT-1:0]     write_head_context;
  logic                   write_head_hit;

  assign write_live  = pop_write & ~write_kill[1];
  assign half_b_next = slot_valid & ~slot_half;

  always_comb begin
    read_head_context  = '0;
    read_head_match    = '0;
    read_head_hit      = 1'b0;
    write_head_context = '0;
    write_head_hit     = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      read_head_context  = read_head_context | (read_context[i] & {CONTEXT{read_head[i]}});
      read_head_match    = read_head_match | (read_match[i] & {DESCRIPTORS{read_head[i]}});
      read_head_hit      = read_head_hit | (read_hit[i] & read_head[i]);
      write_head_context = write_head_context | (write_context[i] & {CONTEXT{write_head[i]}});
      write_head_hit     = write_head_hit | (write_hit[i] & write_head[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid  <= 1'b0;
      slot_read   <= 1'b0;
      slot_write  <= 1'b0;
      slot_half   <= 1'b0;
      slot_region <= '0;
      slot_line   <= '0;
      slot_tag    <= '0;
      slot_match  <= '0;
      slot_hit    <= 1'b0;
    end else if (pop_read) begin
      slot_valid                          <= 1'b1;
      slot_read                           <= 1'b1;
      slot_write                          <= 1'b0;
      slot_half                           <= 1'b0;
      {slot_tag, slot_line, slot_region}  <= read_head_context;
      slot_match                          <= read_head_match & match_keep;
      slot_hit                            <= read_head_hit & ~win_base_write;
    end else if (write_live) begin
      slot_valid                          <= 1'b1;
      slot_read                           <= 1'b0;
      slot_write                          <= 1'b1;
      slot_half                           <= 1'b0;
      {slot_tag, slot_line, slot_region}  <= write_head_context;
      slot_match                          <= '0;
      slot_hit                            <= write_head_hit & ~win_base_write;
    end else if (half_b_next) begin
      slot_half <= 1'b1;
      slot_hit  <= slot_hit & ~win_base_write;
    end else begin
      slot_valid <= 1'b0;
      slot_read  <= 1'b0;
      slot_write <= 1'b0;
      slot_half  <= 1'b0;
      slot_match <= '0;
      slot_hit   <= 1'b0;
    end
  end

endmodule
