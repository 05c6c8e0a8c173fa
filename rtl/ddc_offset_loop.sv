// ============================================================================
// ddc_offset_loop.sv : per-pair charging bias loop of one beam
// ============================================================================

module ddc_offset_loop (
  input  logic        clk,
  input  logic        rst,
  // pairs with their modeled pixels
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_abort,
  input  logic [15:0] in_captured,
  input  logic [15:0] in_modeled,
  // settings of the line whose first pair arrives
  input  logic [3:0]  line_shift,
  input  logic        line_enable,
  input  logic [11:0] line_init_bias,
  input  logic [7:0]  line_threshold,
  input  logic [8:0]  line_number,
  // pairs to the back end
  output logic        pair_valid,
  output logic [15:0] pair_captured,
  output logic [15:0] pair_modeled,
  output logic        pair_first,
  output logic        pair_last,
  output logic        line_abort,
  // line record
  output logic        line_end,
  output logic [11:0] line_end_bias,
  output logic [7:0]  line_end_threshold,
  output logic        line_end_enable,
  output logic [8:0]  line_end_number
);

  logic signed [10:0] difference;
  logic signed [14:0] difference_scaled;
  logic [3:0]         shift;
  logic signed [10:0] step;
  logic signed [11:0] init_bias;
  logic signed [11:0] init_part;

  logic [3:0]         shift_q;
  logic [7:0]         select_q;
  logic               enable_q;
  logic [7:0]         threshold_q;
  logic [8:0]         number_q;
  logic signed [11:0] init_part_q;

  logic               valid_q;
  logic               first_q;
  logic               last_q;
  logic               abort_q;
  logic signed [10:0] step_q;
  logic [15:0]        captured_q;
  logic [15:0]        modeled_q;

  logic signed [11:0] bias_q;
  logic signed [11:0] saved_bias_q;
  logic               prev_enable_q;
  logic               saved_prev_enable_q;
  logic signed [11:0] bias_option [8];
  logic signed [11:0] bias_shifted;
  logic signed [12:0] bias_sum;
  logic signed [11:0] bias_updated;
  logic signed [12:0] load_sum;
  logic signed [11:0] load_value;
  logic               load;

  logic               end_pending_q;
  logic               line_end_q;
  logic [11:0]        line_end_bias_q;
  logic [7:0]         line_end_threshold_q;
  logic               line_end_enable_q;
  logic [8:0]         line_end_number_q;

  // ==========================================================================
  // Step precompute
  // ==========================================================================
  // 16(c0 + c1 - m0 - m1) >>> k, one stage ahead of the loop. A first pair
  // uses the shift of its own line.
  assign difference        = 11'(in_captured[7:0]) + 11'(in_captured[15:8]) - 11'(in_modeled[7:0]) - 11'(in_modeled[15:8]);
  assign difference_scaled = 15'(difference) <<< 4;
  assign shift             = in_first ? line_shift : shift_q;
  assign step              = 11'(difference_scaled >>> shift);

  assign init_bias = line_init_bias;
  assign init_part = init_bias - (init_bias >>> (line_shift - 4'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      abort_q <= in_abort;
    end
  end

  always_ff @(posedge clk) begin
    first_q    <= in_first;
    last_q     <= in_last;
    step_q     <= step;
    captured_q <= in_captured;
    modeled_q  <= in_modeled;
  end

  // ==========================================================================
  // Line settings
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      shift_q     <= line_shift;
      enable_q    <= line_enable;
      threshold_q <= line_threshold;
      number_q    <= line_number;
      init_part_q <= init_part;
      for (int s = 0; s < 8; s++) begin
        select_q[s] <= line_shift == 4'(s + 3);
      end
    end
  end

  // ==========================================================================
  // Bias loop
  // ==========================================================================
  // Only the shift of b, the three-input add and the saturation are in the
  // loop. The load of the initial bias takes a parallel path.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      bias_option[s] = bias_q >>> (s + 2);
    end
  end

  always_comb begin
    bias_shifted = 12'sd0;
    for (int s = 0; s < 8; s++) begin
      bias_shifted = bias_shifted | ({12{select_q[s]}} & bias_option[s]);
    end
  end

  assign bias_sum  = 13'(bias_q) + 13'(step_q) - 13'(bias_shifted);
  assign load_sum  = 13'(init_part_q) + 13'(step_q);
  assign load      = first_q && enable_q && !prev_enable_q;

  always_comb begin
    if (bias_sum > 13'sd2047) begin
      bias_updated = 12'sd2047;
    end else if (bias_sum < -13'sd2048) begin
      bias_updated = -12'sd2048;
    end else begin
      bias_updated = bias_sum[11:0];
    end
  end

  always_comb begin
    if (load_sum > 13'sd2047) begin
      load_value = 12'sd2047;
    end else if (load_sum < -13'sd2048) begin
      load_value = -12'sd2048;
    end else begin
      load_value = load_sum[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bias_q        <= 12'sd0;
      prev_enable_q <= 1'b0;
    end else if (abort_q) begin
      bias_q        <= saved_bias_q;
      prev_enable_q <= saved_prev_enable_q;
    end else if (valid_q) begin
      bias_q <= load ? load_value : bias_updated;
      if (first_q) begin
        prev_enable_q <= enable_q;
      end
    end
  end

  // The bias and enable history at the line start return on an abort.
  always_ff @(posedge clk) begin
    if (valid_q && first_q) begin
      saved_bias_q        <= bias_q;
      saved_prev_enable_q <= prev_enable_q;
    end
  end

  // ==========================================================================
  // Line record
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending_q <= 1'b0;
      line_end_q    <= 1'b0;
    end else begin
      end_pending_q <= valid_q && last_q;
      line_end_q    <= end_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (end_pending_q) begin
      line_end_bias_q      <= bias_q;
      line_end_threshold_q <= threshold_q;
      line_end_enable_q    <= enable_q;
      line_end_number_q    <= number_q;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign pair_valid         = valid_q;
  assign pair_captured      = captured_q;
  assign pair_modeled       = modeled_q;
  assign pair_first         = first_q;
  assign pair_last          = last_q;
  assign line_abort         = abort_q;
  assign line_end           = line_end_q;
  assign line_end_bias      = line_end_bias_q;
  assign line_end_threshold = line_end_threshold_q;
  assign line_end_enable    = line_end_enable_q;
  assign line_end_number    = line_end_number_q;

endmodule
