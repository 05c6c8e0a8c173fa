// ============================================================================
// ddc_comparator.sv : residual magnitude and threshold test per column
// ============================================================================

module ddc_comparator (
  input  logic        clk,
  input  logic        rst,
  // columns 2j and 2j+1 with their line record
  input  logic        column_valid,
  input  logic        column_first,
  input  logic        column_last,
  input  logic [15:0] column_captured,
  input  logic [15:0] column_modeled,
  input  logic [11:0] column_bias,
  input  logic [7:0]  column_threshold,
  input  logic        column_enable,
  input  logic [8:0]  column_number,
  // flags and magnitudes, three cycles later
  output logic        flag_valid,
  output logic        flag_first,
  output logic        flag_last,
  output logic        flag_enable,
  output logic [8:0]  flag_number,
  output logic        flag_even,
  output logic        flag_odd,
  output logic [12:0] magnitude_even,
  output logic [12:0] magnitude_odd,
  output logic [12:0] magnitude_pair
);

  logic signed [13:0] bias;
  logic signed [13:0] residual_even;
  logic signed [13:0] residual_odd;
  logic signed [13:0] residual_even_q;
  logic signed [13:0] residual_odd_q;
  logic [7:0]         threshold_q;
  logic signed [13:0] limit;
  logic signed [13:0] limit_low;
  logic [12:0]        magnitude_even_q;
  logic [12:0]        magnitude_odd_q;
  logic               flag_even_q;
  logic               flag_odd_q;
  logic [12:0]        magnitude_even_out_q;
  logic [12:0]        magnitude_odd_out_q;
  logic [12:0]        magnitude_pair_q;
  logic               flag_even_out_q;
  logic               flag_odd_out_q;

  logic               residual_valid_q;
  logic               residual_first_q;
  logic               residual_last_q;
  logic               residual_enable_q;
  logic [8:0]         residual_number_q;
  logic               test_valid_q;
  logic               test_first_q;
  logic               test_last_q;
  logic               test_enable_q;
  logic [8:0]         test_number_q;
  logic               flag_valid_q;
  logic               flag_first_q;
  logic               flag_last_q;
  logic               flag_enable_q;
  logic [8:0]         flag_number_q;

  // ==========================================================================
  // Residual
  // ==========================================================================
  // e = 16c - 16m - b lies in -6128 to 6128 and fits 14 bits signed.
  assign bias          = {{2{column_bias[11]}}, column_bias};
  assign residual_even = $signed({2'b00, column_captured[7:0], 4'b0000}) - $signed({2'b00, column_modeled[7:0], 4'b0000}) - bias;
  assign residual_odd  = $signed({2'b00, column_captured[15:8], 4'b0000}) - $signed({2'b00, column_modeled[15:8], 4'b0000}) - bias;

  always_ff @(posedge clk) begin
    residual_even_q <= residual_even;
    residual_odd_q  <= residual_odd;
    threshold_q     <= column_threshold;
  end

  // ==========================================================================
  // Threshold test and magnitude
  // ==========================================================================
  assign limit     = $signed({2'b00, threshold_q, 4'b0000});
  assign limit_low = -limit;

  always_ff @(posedge clk) begin
    flag_even_q      <= (residual_even_q > limit) || (residual_even_q < limit_low);
    flag_odd_q       <= (residual_odd_q > limit) || (residual_odd_q < limit_low);
    magnitude_even_q <= residual_even_q[13] ? 13'(-residual_even_q) : residual_even_q[12:0];
    magnitude_odd_q  <= residual_odd_q[13] ? 13'(-residual_odd_q) : residual_odd_q[12:0];
  end

  // ==========================================================================
  // Pair maximum
  // ==========================================================================
  always_ff @(posedge clk) begin
    flag_even_out_q      <= flag_even_q;
    flag_odd_out_q       <= flag_odd_q;
    magnitude_even_out_q <= magnitude_even_q;
    magnitude_odd_out_q  <= magnitude_odd_q;
    magnitude_pair_q     <= (magnitude_odd_q > magnitude_even_q) ? magnitude_odd_q : magnitude_even_q;
  end

  // ==========================================================================
  // Column tags
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid_q <= 1'b0;
      test_valid_q     <= 1'b0;
      flag_valid_q     <= 1'b0;
    end else begin
      residual_valid_q <= column_valid;
      test_valid_q     <= residual_valid_q;
      flag_valid_q     <= test_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    residual_first_q  <= column_first;
    residual_last_q   <= column_last;
    residual_enable_q <= column_enable;
    residual_number_q <= column_number;
    test_first_q      <= residual_first_q;
    test_last_q       <= residual_last_q;
    test_enable_q     <= residual_enable_q;
    test_number_q     <= residual_number_q;
    flag_first_q      <= test_first_q;
    flag_last_q       <= test_last_q;
    flag_enable_q     <= test_enable_q;
    flag_number_q     <= test_number_q;
  end

  assign flag_valid     = flag_valid_q;
  assign flag_first     = flag_first_q;
  assign flag_last      = flag_last_q;
  assign flag_enable    = flag_enable_q;
  assign flag_number    = flag_number_q;
  assign flag_even      = flag_even_out_q;
  assign flag_odd       = flag_odd_out_q;
  assign magnitude_even = magnitude_even_out_q;
  assign magnitude_odd  = magnitude_odd_out_q;
  assign magnitude_pair = magnitude_pair_q;

endmodule
