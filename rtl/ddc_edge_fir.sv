// ============================================================================
// ddc_edge_fir.sv : edge model filter on the rendered pixel pairs
// ============================================================================

module ddc_edge_fir #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // kernel set of the next line
  input  logic        kernel_valid,
  input  logic [63:0] kernel_set,
  // pairs from the aligner
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_abort,
  input  logic [15:0] in_rendered,
  input  logic [15:0] in_captured,
  // pairs with their modeled pixels
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_abort,
  output logic [15:0] out_captured,
  output logic [15:0] out_modeled
);

  // The pixels wait LEAD stages before the multipliers, so that a kernel set
  // read one cycle late, at the fourth cycle after its header, still reaches
  // the active taps when the first pair of the line arrives one cycle after
  // the header. The lanes take LANE stages.
  localparam int LEAD   = 4;
  localparam int LANE   = 3;
  localparam int DEPTH  = LEAD + 1 + LANE;
  localparam int WINDOW = TAPS + 1;

  logic              valid_q [DEPTH];
  logic              abort_q [DEPTH];
  logic              first_q [DEPTH];
  logic              last_q [DEPTH];
  logic [15:0]       captured_q [DEPTH];
  logic [15:0]       rendered_q [LEAD];

  logic              window_load;
  logic              tap_load;
  logic [7:0]        window_q [WINDOW];
  logic [8*TAPS-1:0] lane0_pixels;
  logic [8*TAPS-1:0] lane1_pixels;

  logic              pending_clk;
  logic [8*TAPS-1:0] pending_taps_q;

  // ==========================================================================
  // Pair pipeline
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < DEPTH; s++) begin
        valid_q[s] <= 1'b0;
        abort_q[s] <= 1'b0;
      end
    end else begin
      valid_q[0] <= in_valid;
      abort_q[0] <= in_abort;
      for (int s = 1; s < DEPTH; s++) begin
        valid_q[s] <= valid_q[s-1];
        abort_q[s] <= abort_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    first_q[0]    <= in_first;
    last_q[0]     <= in_last;
    captured_q[0] <= in_captured;
    rendered_q[0] <= in_rendered;
    for (int s = 1; s < DEPTH; s++) begin
      first_q[s]    <= first_q[s-1];
      last_q[s]     <= last_q[s-1];
      captured_q[s] <= captured_q[s-1];
    end
    for (int s = 1; s < LEAD; s++) begin
      rendered_q[s] <= rendered_q[s-1];
    end
  end

  // ==========================================================================
  // Pixel window
  // ==========================================================================
  // Window entry 0 is the later pixel of the newest pair. Pixels before the
  // line start are read as zero.
  assign window_load = valid_q[LEAD-1];
  assign tap_load    = valid_q[LEAD-1] && first_q[LEAD-1];

  always_ff @(posedge clk) begin
    if (window_load) begin
      window_q[0] <= rendered_q[LEAD-1][15:8];
      window_q[1] <= rendered_q[LEAD-1][7:0];
      for (int k = 2; k < WINDOW; k++) begin
        window_q[k] <= first_q[LEAD-1] ? 8'd0 : window_q[k-2];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      lane1_pixels[8*j +: 8] = window_q[j];
      lane0_pixels[8*j +: 8] = window_q[j+1];
    end
  end

  // ==========================================================================
  // Pending taps
  // ==========================================================================
  ddc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (kernel_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_taps_q <= kernel_set[8*TAPS-1:0];
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  ddc_fir_lane #(
    .TAPS (TAPS)
  ) u_lane0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .tap_load     (tap_load),
    .pending_taps (pending_taps_q),
    .pixels       (lane0_pixels),
    .modeled      (out_modeled[7:0])
  );

  ddc_fir_lane #(
    .TAPS (TAPS)
  ) u_lane1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .tap_load     (tap_load),
    .pending_taps (pending_taps_q),
    .pixels       (lane1_pixels),
    .modeled      (out_modeled[15:8])
  );

  assign out_valid    = valid_q[DEPTH-1];
  assign out_abort    = abort_q[DEPTH-1];
  assign out_first    = first_q[DEPTH-1];
  assign out_last     = last_q[DEPTH-1];
  assign out_captured = captured_q[DEPTH-1];

endmodule
