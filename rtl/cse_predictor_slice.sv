module cse_predictor_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [79:0]  c0_codeword,
  input  logic [79:0]  c0_error,
  input  logic [9:0]   p2_marks,
  input  logic [9:0]   held_marks,
  input  logic [9:0]   held_first,
  input  logic [9:0]   held_second,
  input  logic         held_single,
  input  logic         held_pair,
  input  logic [127:0] held_matrix,
  output logic [9:0]   p2_corrected,
  output logic         p2_uncorrectable,
  output logic [1:0]   p3_class,
  output logic         p3_module_error,
  output logic [63:0]  p3_ref_data
);

  // gf(2^8) tables, polynomial 0x11d
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ ({8{value[7]}} & 8'h1D);
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] result;
    result = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      result = times_alpha(result);
    end
    return result;
  endfunction

  function automatic logic [9:0][7:0][7:0] power_rows();
    logic [7:0] column;
    for (int shift = 0; shift < 10; shift++) begin
      for (int i = 0; i < 8; i++) begin
        column = alpha_power(shift + i);
        for (int k = 0; k < 8; k++) begin
          power_rows[shift][k][i] = column[k];
        end
      end
    end
  endfunction

  function automatic logic [7:0][79:0] sum_rows();
    sum_rows = '0;
    for (int d = 0; d < 10; d++) begin
      for (int k = 0; k < 8; k++) begin
        sum_rows[k][8*d+k] = 1'b1;
      end
    end
  endfunction

  function automatic logic [7:0][79:0] weighted_rows();
    logic [7:0] column;
    for (int d = 0; d < 10; d++) begin
      for (int i = 0; i < 8; i++) begin
        column = alpha_power(d + i);
        for (int k = 0; k < 8; k++) begin
          weighted_rows[k][8*d+i] = column[k];
        end
      end
    end
  endfunction

  localparam logic [9:0][7:0][7:0] POWER_ROWS = power_rows();
  localparam logic [7:0][79:0] SUM_ROWS = sum_rows();
  localparam logic [7:0][79:0] WEIGHTED_ROWS = weighted_rows();

  // p1: syndromes and locator matches
  logic [7:0] data_s0;
  logic [7:0] data_s1;
  logic [7:0] error_s0;
  logic [7:0] error_s1;
  logic [7:0] sent_s0;
  logic [7:0] sent_s1;
  logic [9:0][7:0] sent_gap;
  logic [9:0][7:0] data_gap;
  logic [9:0] sent_match;
  logic [9:0] data_match;

  for (genvar k = 0; k < 8; k++) begin : g_syndrome
    assign data_s0[k] = ^(c0_codeword & SUM_ROWS[k]);
    assign data_s1[k] = ^(c0_codeword & WEIGHTED_ROWS[k]);
    assign error_s0[k] = ^(c0_error & SUM_ROWS[k]);
    assign error_s1[k] = ^(c0_error & WEIGHTED_ROWS[k]);
  end

  assign sent_s0 = data_s0 ^ error_s0;
  assign sent_s1 = data_s1 ^ error_s1;

  for (genvar j = 0; j < 10; j++) begin : g_locator
    for (genvar k = 0; k < 8; k++) begin : g_bit
      assign sent_gap[j][k] = sent_s1[k] ^ (^(sent_s0 & POWER_ROWS[j][k]));
      assign data_gap[j][k] = data_s1[k] ^ (^(data_s0 & POWER_ROWS[j][k]));
    end
    assign sent_match[j] = ~|sent_gap[j];
    assign data_match[j] = ~|data_gap[j];
  end

  logic [9:0]  p1_sent_match;
  logic        p1_sent_nonzero;
  logic [9:0]  p1_data_match;
  logic        p1_data_nonzero;
  logic [7:0]  p1_data_s0;
  logic [7:0]  p1_data_s1;
  logic [7:0]  p1_error_s0;
  logic [7:0]  p1_error_s1;
  logic [63:0] p1_data;
  logic [63:0] p1_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_sent_match <= '0;
      p1_sent_nonzero <= 1'b0;
      p1_data_match <= '0;
      p1_data_nonzero <= 1'b0;
      p1_data_s0 <= '0;
      p1_data_s1 <= '0;
      p1_error_s0 <= '0;
      p1_error_s1 <= '0;
      p1_data <= '0;
      p1_error <= '0;
    end else begin
      p1_sent_match <= sent_match;
      p1_sent_nonzero <= |sent_s0;
      p1_data_match <= data_match;
      p1_data_nonzero <= |data_s0;
      p1_data_s0 <= data_s0;
      p1_data_s1 <= data_s1;
      p1_error_s0 <= error_s0;
      p1_error_s1 <= error_s1;
      p1_data <= c0_codeword[63:0];
      p1_error <= c0_error[63:0];
    end
  end

  // p2: host decision on the sent codeword
  // p2_marks arrives late through the mark loop, so it only gates flags that p1 prepared.
  logic [9:0] single_fit;
  logic [9:0] marked_other;
  logic [9:0] partner_fail;
  logic [9:0] corrected;
  logic       marked_any;
  logic       marked_two;
  logic       sent_clean;
  logic       uncorrectable;

  assign single_fit = {10{p1_sent_nonzero}} & p1_sent_match;
  assign marked_any = |p2_marks;
  assign sent_clean = ~p1_sent_nonzero & p1_sent_match[0];

  for (genvar d = 0; d < 10; d++) begin : g_decide
    assign marked_other[d] = |(p2_marks & ~(10'b1 << d));
    assign partner_fail[d] = |(p2_marks & ~p1_sent_match & ~(10'b1 << d));
    assign corrected[d] = (~marked_any & single_fit[d]) | (p2_marks[d] & ~marked_other[d] & single_fit[d]) | (p2_marks[d] & partner_fail[d]);
  end

  assign marked_two = |(p2_marks & marked_other);
  assign uncorrectable = ~sent_clean & ~marked_two & ~|(single_fit & (marked_any ? p2_marks : 10'h3FF));

  logic [9:0]  p2_data_match;
  logic        p2_data_nonzero;
  logic [7:0]  p2_data_s0;
  logic [7:0]  p2_data_s1;
  logic [7:0]  p2_error_s0;
  logic [7:0]  p2_error_s1;
  logic [63:0] p2_data;
  logic [63:0] p2_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_corrected <= '0;
      p2_uncorrectable <= 1'b0;
      p2_data_match <= '0;
      p2_data_nonzero <= 1'b0;
      p2_data_s0 <= '0;
      p2_data_s1 <= '0;
      p2_error_s0 <= '0;
      p2_error_s1 <= '0;
      p2_data <= '0;
      p2_error <= '0;
    end else begin
      p2_corrected <= corrected;
      p2_uncorrectable <= uncorrectable;
      p2_data_match <= p1_data_match;
      p2_data_nonzero <= p1_data_nonzero;
      p2_data_s0 <= p1_data_s0;
      p2_data_s1 <= p1_data_s1;
      p2_error_s0 <= p1_error_s0;
      p2_error_s1 <= p1_error_s1;
      p2_data <= p1_data;
      p2_error <= p1_error;
    end
  end

  // p3: reference decode of the uninjected codeword
  logic [9:0] ref_fit;
  logic [9:0] ref_allowed;
  logic [7:0] ref_corrected;
  logic       ref_clean;
  logic       ref_uncorrectable;
  logic       first_holds;
  logic       second_holds;

  assign ref_fit = {10{p2_data_nonzero}} & p2_data_match;
  assign ref_allowed = held_single ? held_marks : 10'h3FF;
  assign ref_clean = ~p2_data_nonzero & p2_data_match[0];
  assign first_holds = |(held_first & p2_data_match);
  assign second_holds = |(held_second & p2_data_match);
  assign ref_corrected = held_pair ? (held_first[7:0] & {8{~second_holds}}) | (held_second[7:0] & {8{~first_holds}}) : ref_fit[7:0] & ref_allowed[7:0];
  assign ref_uncorrectable = ~ref_clean & ~held_pair & ~|(ref_fit & ref_allowed);

  // two-erasure values, linear in the syndromes for fixed marks
  logic [7:0] data_first;
  logic [7:0] data_second;
  logic [7:0] error_first;
  logic [7:0] error_second;
  logic [7:0] sent_s0_held;

  for (genvar k = 0; k < 8; k++) begin : g_erasure
    assign data_first[k] = ^({p2_data_s1, p2_data_s0} & held_matrix[16*k +: 16]);
    assign error_first[k] = ^({p2_error_s1, p2_error_s0} & held_matrix[16*k +: 16]);
  end

  assign data_second = data_first ^ p2_data_s0;
  assign error_second = error_first ^ p2_error_s0;
  assign sent_s0_held = p2_data_s0 ^ p2_error_s0;

  // corrected data and class
  logic [7:0][7:0] ref_value;
  logic [7:0][7:0] residue;
  logic [63:0]     ref_data;
  logic            changed;
  logic            mismatch;
  logic [1:0]      class_code;

  for (genvar d = 0; d < 8; d++) begin : g_symbol
    assign ref_value[d] = held_pair ? ({8{held_first[d]}} & data_first) | ({8{held_second[d]}} & data_second) : {8{ref_corrected[d]}} & p2_data_s0;
    assign residue[d] = p2_error[8*d +: 8] ^ (held_pair ? ({8{held_first[d]}} & error_first) | ({8{held_second[d]}} & error_second) : ({8{p2_corrected[d]}} & sent_s0_held) ^ ({8{ref_corrected[d]}} & p2_data_s0));
    assign ref_data[8*d +: 8] = p2_data[8*d +: 8] ^ ref_value[d];
  end

  assign changed = |p2_corrected;
  assign mismatch = |residue;

  always_comb begin
    if (p2_uncorrectable) begin
      class_code = 2'd2;
    end else if (mismatch) begin
      class_code = 2'd3;
    end else if (changed) begin
      class_code = 2'd1;
    end else begin
      class_code = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_class <= '0;
      p3_module_error <= 1'b0;
      p3_ref_data <= '0;
    end else begin
      p3_class <= class_code;
      p3_module_error <= ref_uncorrectable;
      p3_ref_data <= ref_data;
    end
  end

endmodule
