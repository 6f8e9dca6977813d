module cse_predictor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         c0_valid,
  input  logic         c0_read,
  input  logic         c0_half,
  input  logic [319:0] c0_hb,
  input  logic [319:0] c0_mask,
  input  logic [9:0]   p2_marks,
  output logic         p2_valid,
  output logic         p2_half,
  output logic [39:0]  p2_corrected,
  output logic [3:0]   p2_uncorrectable,
  output logic         p3_valid,
  output logic         p3_half,
  output logic [7:0]   p3_class,
  output logic [3:0]   p3_module_error,
  output logic [9:0]   p3_marks,
  output logic [255:0] p3_ref_data,
  output logic         p3_ref_uncorrectable
);

  // gf(2^8) tables, polynomial 0x11d
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ ({8{value[7]}} & 8'h1D);
  endfunction

  // row k of {s1, s0}: y1 = s1 * k + s0 * l with k = 1 / (a^i + a^j), l = a^j * k
  function automatic logic [9:0][9:0][127:0] pair_rows();
    logic [7:0] power [256];
    logic [7:0] logarithm [256];
    logic [7:0] scale;
    logic [7:0] column;
    power[0] = 8'h01;
    for (int n = 1; n < 256; n++) begin
      power[n] = times_alpha(power[n-1]);
    end
    for (int n = 0; n < 255; n++) begin
      logarithm[power[n]] = 8'(n);
    end
    for (int i = 0; i < 10; i++) begin
      for (int j = 0; j < 10; j++) begin
        pair_rows[i][j] = '0;
      end
    end
    for (int i = 0; i < 10; i++) begin
      for (int j = i + 1; j < 10; j++) begin
        scale = power[255 - int'(logarithm[power[i] ^ power[j]])];
        column = power[(int'(logarithm[scale]) + j) % 255];
        for (int b = 0; b < 8; b++) begin
          for (int k = 0; k < 8; k++) begin
            pair_rows[i][j][16*k+b] = column[k];
          end
          column = times_alpha(column);
        end
        column = scale;
        for (int b = 0; b < 8; b++) begin
          for (int k = 0; k < 8; k++) begin
            pair_rows[i][j][16*k+8+b] = column[k];
          end
          column = times_alpha(column);
        end
      end
    end
  endfunction

  localparam logic [9:0][9:0][127:0] PAIR_ROWS = pair_rows();

  // valid and half pipeline
  logic p1_valid;
  logic p1_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_half <= 1'b0;
      p2_valid <= 1'b0;
      p2_half <= 1'b0;
      p3_valid <= 1'b0;
      p3_half <= 1'b0;
    end else begin
      p1_valid <= c0_valid & c0_read;
      p1_half <= c0_half;
      p2_valid <= p1_valid;
      p2_half <= p1_half;
      p3_valid <= p2_valid;
      p3_half <= p2_half;
    end
  end

  // marks used by p2, held for p3
  logic [9:0] held_marks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_marks <= '0;
      p3_marks <= '0;
    end else begin
      held_marks <= p2_marks;
      p3_marks <= held_marks;
    end
  end

  // erasure selection for the reference decode
  logic [9:0]   held_lower;
  logic [9:0]   held_first;
  logic [9:0]   held_second;
  logic         held_single;
  logic         held_pair;
  logic [127:0] held_matrix;

  for (genvar d = 0; d < 10; d++) begin : g_order
    assign held_lower[d] = |(held_marks & ((10'b1 << d) - 10'b1));
  end

  assign held_first = held_marks & ~held_lower;
  assign held_second = held_marks & held_lower;
  assign held_pair = |held_second;
  assign held_single = |held_marks & ~held_pair;

  always_comb begin
    held_matrix = '0;
    for (int i = 0; i < 10; i++) begin
      for (int j = i + 1; j < 10; j++) begin
        held_matrix = held_matrix | ({128{held_marks[i] & held_marks[j]}} & PAIR_ROWS[i][j]);
      end
    end
  end

  // one slice per codeword
  for (genvar c = 0; c < 4; c++) begin : g_slice
    cse_predictor_slice u_slice (
      .clk              (clk),
      .rst_n            (rst_n),
      .c0_codeword      (c0_hb[80*c +: 80]),
      .c0_error         (c0_mask[80*c +: 80]),
      .p2_marks         (p2_marks),
      .held_marks       (held_marks),
      .held_first       (held_first),
      .held_second      (held_second),
      .held_single      (held_single),
      .held_pair        (held_pair),
      .held_matrix      (held_matrix),
      .p2_corrected     (p2_corrected[10*c +: 10]),
      .p2_uncorrectable (p2_uncorrectable[c]),
      .p3_class         (p3_class[2*c +: 2]),
      .p3_module_error  (p3_module_error[c]),
      .p3_ref_data      (p3_ref_data[64*c +: 64])
    );
  end

  assign p3_ref_uncorrectable = |p3_module_error;

endmodule
