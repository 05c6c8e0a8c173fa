// ============================================================================
// ddc_beam_front.sv : aligner, edge model and offset loop of one beam
// ============================================================================

module ddc_beam_front #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // rendered stream
  input  logic [15:0] s_rend_tdata,
  input  logic        s_rend_tuser,
  input  logic        s_rend_tlast,
  input  logic        s_rend_tvalid,
  output logic        s_rend_tready,
  // captured stream
  input  logic [15:0] s_capt_tdata,
  input  logic        s_capt_tuser,
  input  logic        s_capt_tlast,
  input  logic        s_capt_tvalid,
  // header pair and line settings
  output logic        header_take,
  output logic [6:0]  header_kernel,
  output logic [8:0]  header_line,
  input  logic        line_enable,
  input  logic [7:0]  line_threshold,
  input  logic [3:0]  line_shift,
  input  logic [11:0] line_init_bias,
  // kernel set
  input  logic        kernel_valid,
  input  logic [63:0] kernel_set,
  // pairs to the back end
  output logic        pair_valid,
  output logic [15:0] pair_captured,
  output logic [15:0] pair_modeled,
  output logic        pair_first,
  output logic        pair_last,
  // line record
  output logic        line_end,
  output logic [11:0] line_end_bias,
  output logic [7:0]  line_end_threshold,
  output logic        line_end_enable,
  output logic [8:0]  line_end_number,
  output logic        line_abort,
  // status events
  output logic        event_fifo_overflow,
  output logic        event_line_dropped,
  output logic        event_header_mismatch,
  output logic        event_framing
);

  logic        aligned_valid;
  logic [15:0] aligned_rendered;
  logic [15:0] aligned_captured;
  logic        aligned_first;
  logic        aligned_last;
  logic        aligned_abort;

  logic        modeled_valid;
  logic        modeled_first;
  logic        modeled_last;
  logic        modeled_abort;
  logic [15:0] modeled_captured;
  logic [15:0] modeled_pixels;

  logic        settings_enable_q;
  logic [7:0]  settings_threshold_q;
  logic [3:0]  settings_shift_q;
  logic [11:0] settings_init_bias_q;
  logic [8:0]  settings_number_q;

  // ==========================================================================
  // Aligner
  // ==========================================================================
  ddc_aligner u_aligner (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .s_rend_tdata          (s_rend_tdata),
    .s_rend_tuser          (s_rend_tuser),
    .s_rend_tlast          (s_rend_tlast),
    .s_rend_tvalid         (s_rend_tvalid),
    .s_rend_tready         (s_rend_tready),
    .s_capt_tdata          (s_capt_tdata),
    .s_capt_tuser          (s_capt_tuser),
    .s_capt_tlast          (s_capt_tlast),
    .s_capt_tvalid         (s_capt_tvalid),
    .header_take           (header_take),
    .header_kernel         (header_kernel),
    .header_line           (header_line),
    .pair_valid            (aligned_valid),
    .pair_rendered         (aligned_rendered),
    .pair_captured         (aligned_captured),
    .pair_first            (aligned_first),
    .pair_last             (aligned_last),
    .pair_abort            (aligned_abort),
    .event_fifo_overflow   (event_fifo_overflow),
    .event_line_dropped    (event_line_dropped),
    .event_header_mismatch (event_header_mismatch),
    .event_framing         (event_framing)
  );

  // ==========================================================================
  // Line settings
  // ==========================================================================
  // Sampled with the header pair, and held until the loop takes them at the
  // line's first pair.
  always_ff @(posedge clk) begin
    if (header_take) begin
      settings_enable_q    <= line_enable;
      settings_threshold_q <= line_threshold;
      settings_shift_q     <= line_shift;
      settings_init_bias_q <= line_init_bias;
      settings_number_q    <= header_line;
    end
  end

  // ==========================================================================
  // Edge model
  // ==========================================================================
  ddc_edge_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .kernel_valid (kernel_valid),
    .kernel_set   (kernel_set),
    .in_valid     (aligned_valid),
    .in_first     (aligned_first),
    .in_last      (aligned_last),
    .in_abort     (aligned_abort),
    .in_rendered  (aligned_rendered),
    .in_captured  (aligned_captured),
    .out_valid    (modeled_valid),
    .out_first    (modeled_first),
    .out_last     (modeled_last),
    .out_abort    (modeled_abort),
    .out_captured (modeled_captured),
    .out_modeled  (modeled_pixels)
  );

  // ==========================================================================
  // Offset loop
  // ==========================================================================
  ddc_offset_loop u_loop (
    .clk                (clk),
    .rst                (rst),
    .in_valid           (modeled_valid),
    .in_first           (modeled_first),
    .in_last            (modeled_last),
    .in_abort           (modeled_abort),
    .in_captured        (modeled_captured),
    .in_modeled         (modeled_pixels),
    .line_shift         (settings_shift_q),
    .line_enable        (settings_enable_q),
    .line_init_bias     (settings_init_bias_q),
    .line_threshold     (settings_threshold_q),
    .line_number        (settings_number_q),
    .pair_valid         (pair_valid),
    .pair_captured      (pair_captured),
    .pair_modeled       (pair_modeled),
    .pair_first         (pair_first),
    .pair_last          (pair_last),
    .line_abort         (line_abort),
    .line_end           (line_end),
    .line_end_bias      (line_end_bias),
    .line_end_threshold (line_end_threshold),
    .line_end_enable    (line_end_enable),
    .line_end_number    (line_end_number)
  );

endmodule
