module cse_rx_lane (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         rx_clk,
  input  logic [79:0]  rx_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         lane_restart,
  input  logic [1:0]   trim,
  output logic [159:0] c0_word,
  output logic         running,
  output logic         overflow,
  output logic         underflow,
  input  logic         capture,
  output logic [159:0] capture_word
);

  logic        lane_enable;
  logic        restart_seen;
  logic        read_enable;
  logic        rx_rst_n;
  logic [79:0] rise_capture;
  logic [79:0] fall_capture;

  // lane_enable drives only the asynchronous reset of the rx synchroniser.
  // The read side has its own reset, which enters with the rx side but
  // leaves a cycle later, so that the stale Gray pointer has cleared before
  // the read side samples it again.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_enable <= 1'b0;
      restart_seen <= 1'b1;
      read_enable <= 1'b0;
    end else begin
      lane_enable <= !lane_restart;
      restart_seen <= lane_restart;
      read_enable <= !lane_restart && !restart_seen;
    end
  end

  cse_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (lane_enable),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n)
  );

  // Capture flops carry no reset. Each word is rewritten every rx_clk cycle
  // and the FIFO is read only after it has been written since the reset.
  always_ff @(posedge rx_clk) begin
    rise_capture <= rx_data;
  end

  always_ff @(negedge rx_clk) begin
    fall_capture <= rx_data;
  end

  cse_meso_fifo u_fifo (
    .write_clk   (rx_clk),
    .write_rst_n (rx_rst_n),
    .scan_en     (scan_en),
    .write_word  ({fall_capture, rise_capture}),
    .read_clk    (core_clk),
    .read_rst_n  (read_enable),
    .trim        (trim),
    .read_word   (c0_word),
    .running     (running),
    .overflow    (overflow),
    .underflow   (underflow)
  );

  // training capture
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_word <= '0;
    end else if (capture) begin
      capture_word <= c0_word;
    end
  end

endmodule
