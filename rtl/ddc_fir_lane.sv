// ============================================================================
// ddc_fir_lane.sv : one edge model output pixel per cycle
// ============================================================================

module ddc_fir_lane #(
  parameter int TAPS = 8
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              tap_load,
  input  logic [8*TAPS-1:0] pending_taps,
  input  logic [8*TAPS-1:0] pixels,
  output logic [7:0]        modeled
);

  localparam int LOW_TERMS = (TAPS + 1) / 2;

  logic               active_clk;
  logic [8*TAPS-1:0]  active_taps_q;
  logic signed [15:0] product [TAPS];
  logic signed [15:0] product_q [TAPS];
  logic signed [17:0] sum_low;
  logic signed [17:0] sum_high;
  logic signed [17:0] sum_low_q;
  logic signed [17:0] sum_high_q;
  logic signed [18:0] total;
  logic signed [12:0] scaled;
  logic [7:0]         modeled_q;

  // ==========================================================================
  // Active taps
  // ==========================================================================
  ddc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_taps_q <= pending_taps;
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================
  // Unsigned pixel times signed coefficient, exact in 16 bits.
  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      product[j] = 16'($signed({1'b0, pixels[8*j +: 8]}) * $signed(active_taps_q[8*j +: 8]));
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      product_q[j] <= product[j];
    end
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================
  // The rounding constant of 32 joins the low half of the sum.
  always_comb begin
    sum_low  = 18'sd32;
    sum_high = 18'sd0;
    for (int j = 0; j < LOW_TERMS; j++) begin
      sum_low = sum_low + 18'(product_q[j]);
    end
    for (int j = LOW_TERMS; j < TAPS; j++) begin
      sum_high = sum_high + 18'(product_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    sum_low_q  <= sum_low;
    sum_high_q <= sum_high;
  end

  // ==========================================================================
  // Rounding and clamp
  // ==========================================================================
  assign total  = 19'(sum_low_q) + 19'(sum_high_q);
  assign scaled = 13'(total >>> 6);

  always_ff @(posedge clk) begin
    if (scaled < 13'sd0) begin
      modeled_q <= 8'd0;
    end else if (scaled > 13'sd255) begin
      modeled_q <= 8'd255;
    end else begin
      modeled_q <= scaled[7:0];
    end
  end

  assign modeled = modeled_q;

endmodule
