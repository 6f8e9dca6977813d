module cse_meso_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         scan_en,
  input  logic [159:0] write_word,
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic [1:0]   trim,
  output logic [159:0] read_word,
  output logic         running,
  output logic         overflow,
  output logic         underflow
);

  logic [2:0]   write_pointer;
  logic [2:0]   write_gray;
  logic [159:0] entries [8];
  logic [2:0]   synced_gray;
  logic [2:0]   write_count;
  logic [2:0]   base_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   read_index;
  logic [7:0]   read_select;
  logic [2:0]   distance;
  logic         started;
  logic         start;
  logic         write_ahead;
  logic         read_ahead;
  logic         overflow_seen;
  logic         underflow_seen;
  logic [159:0] selected_word;

  // write pointer
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // Launch the Gray copy on the falling edge. The half cycle it adds puts the
  // start residence at 2.5 to 3.5 cycles instead of 2 to 3.
  always_ff @(negedge write_clk) begin
    if (!write_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  // entries, one clock gate each
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic gated_clk;
    logic [159:0] word;

    cse_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_pointer == 3'(entry) || !write_rst_n),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    // no reset, every entry is written before it is read
    always_ff @(posedge gated_clk) begin
      word <= write_word;
    end

    assign entries[entry] = word;
  end

  // write pointer into the read domain
  cse_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (synced_gray)
  );

  assign write_count[2] = synced_gray[2];
  assign write_count[1] = synced_gray[2] ^ synced_gray[1];
  assign write_count[0] = synced_gray[2] ^ synced_gray[1] ^ synced_gray[0];

  // Start once four entries are written, so that even the largest trim
  // reads an entry written since the reset. The entry at the synchronised
  // count, the next one to be written, is loaded into C0 two edges later.
  assign start = !started && write_count[2];
  assign base_pointer = started ? read_pointer : write_count;
  assign read_index = base_pointer - 3'(trim);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      started <= 1'b0;
      read_pointer <= '0;
      read_select <= '0;
    end else if (started || start) begin
      started <= 1'b1;
      read_pointer <= base_pointer + 3'd1;
      read_select <= 8'd1 << read_index;
    end
  end

  // read mux and C0
  always_comb begin
    selected_word = '0;
    for (int entry = 0; entry < 8; entry++) begin
      selected_word = selected_word | (entries[entry] & {160{read_select[entry]}});
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= selected_word;
    end
  end

  // drift band, distance -1 to +1
  assign distance = write_count - read_pointer;
  assign write_ahead = started && (distance == 3'd2 || distance == 3'd3);
  assign read_ahead = started && (distance == 3'd4 || distance == 3'd5 || distance == 3'd6);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      overflow_seen <= 1'b0;
      underflow_seen <= 1'b0;
      overflow <= 1'b0;
      underflow <= 1'b0;
    end else begin
      overflow_seen <= write_ahead;
      underflow_seen <= read_ahead;
      overflow <= write_ahead && !overflow_seen;
      underflow <= read_ahead && !underflow_seen;
    end
  end

  assign running = started;

endmodule
