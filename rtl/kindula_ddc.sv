// ============================================================================
// kindula_ddc.sv : dual-beam die-to-database comparator
// ============================================================================

module kindula_ddc #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  // beam 0 rendered
  input  logic [15:0] s_rend0_tdata,
  input  logic        s_rend0_tuser,
  input  logic        s_rend0_tlast,
  input  logic        s_rend0_tvalid,
  output logic        s_rend0_tready,
  // beam 0 captured
  input  logic [15:0] s_capt0_tdata,
  input  logic        s_capt0_tuser,
  input  logic        s_capt0_tlast,
  input  logic        s_capt0_tvalid,
  // beam 1 rendered
  input  logic [15:0] s_rend1_tdata,
  input  logic        s_rend1_tuser,
  input  logic        s_rend1_tlast,
  input  logic        s_rend1_tvalid,
  output logic        s_rend1_tready,
  // beam 1 captured
  input  logic [15:0] s_capt1_tdata,
  input  logic        s_capt1_tuser,
  input  logic        s_capt1_tlast,
  input  logic        s_capt1_tvalid,
  // defect records
  output logic [63:0] m_defect_tdata,
  output logic        m_defect_tvalid,
  input  logic        m_defect_tready,
  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_capture,
  input  logic        ring_shift,
  input  logic        ring_update,
  // scan
  input  logic        scan_en,
  // Read only by the chains stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  logic               rst;
  logic               ring_rst;

  logic [1:0]         header_take;
  logic [1:0][6:0]    header_kernel;
  logic [1:0][8:0]    header_line;
  logic [1:0]         line_enable;
  logic [1:0][7:0]    line_threshold;
  logic [1:0][3:0]    line_shift;
  logic [1:0][11:0]   line_init_bias;
  logic [1:0]         kernel_valid;
  logic [63:0]        kernel_set;

  logic [1:0]         pair_valid;
  logic [1:0][15:0]   pair_captured;
  logic [1:0][15:0]   pair_modeled;
  logic [1:0]         pair_first;
  logic [1:0]         pair_last;
  logic [1:0]         line_end;
  logic [1:0][11:0]   line_end_bias;
  logic [1:0][7:0]    line_end_threshold;
  logic [1:0]         line_end_enable;
  logic [1:0][8:0]    line_end_number;
  logic [1:0]         line_abort;
  logic [1:0]         event_fifo_overflow;
  logic [1:0]         event_line_dropped;
  logic [1:0]         event_header_mismatch;
  logic [1:0]         event_framing;

  logic [1:0]         record_valid;
  logic [1:0][63:0]   record_data;
  logic [1:0]         record_pop;
  logic [1:0]         overflow_valid;
  logic [1:0][63:0]   overflow_data;
  logic [1:0]         overflow_pop;
  logic [1:0]         event_run_dropped;

  logic               kernel_write_valid;
  logic [6:0]         kernel_write_address;
  logic [63:0]        kernel_write_data;
  logic               kernel_write_done;

  logic               transfer_request;
  logic [124:0]       transfer_frame;
  logic               transfer_acknowledge;
  logic               snapshot_request;
  logic [103:0]       snapshot_data;
  logic               snapshot_acknowledge;

  // ==========================================================================
  // Resets
  // ==========================================================================
  ddc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  ddc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst)
  );

  // ==========================================================================
  // Beam 0
  // ==========================================================================
  ddc_beam_front #(
    .TAPS (TAPS)
  ) u_front0 (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .s_rend_tdata          (s_rend0_tdata),
    .s_rend_tuser          (s_rend0_tuser),
    .s_rend_tlast          (s_rend0_tlast),
    .s_rend_tvalid         (s_rend0_tvalid),
    .s_rend_tready         (s_rend0_tready),
    .s_capt_tdata          (s_capt0_tdata),
    .s_capt_tuser          (s_capt0_tuser),
    .s_capt_tlast          (s_capt0_tlast),
    .s_capt_tvalid         (s_capt0_tvalid),
    .header_take           (header_take[0]),
    .header_kernel         (header_kernel[0]),
    .header_line           (header_line[0]),
    .line_enable           (line_enable[0]),
    .line_threshold        (line_threshold[0]),
    .line_shift            (line_shift[0]),
    .line_init_bias        (line_init_bias[0]),
    .kernel_valid          (kernel_valid[0]),
    .kernel_set            (kernel_set),
    .pair_valid            (pair_valid[0]),
    .pair_captured         (pair_captured[0]),
    .pair_modeled          (pair_modeled[0]),
    .pair_first            (pair_first[0]),
    .pair_last             (pair_last[0]),
    .line_end              (line_end[0]),
    .line_end_bias         (line_end_bias[0]),
    .line_end_threshold    (line_end_threshold[0]),
    .line_end_enable       (line_end_enable[0]),
    .line_end_number       (line_end_number[0]),
    .line_abort            (line_abort[0]),
    .event_fifo_overflow   (event_fifo_overflow[0]),
    .event_line_dropped    (event_line_dropped[0]),
    .event_header_mismatch (event_header_mismatch[0]),
    .event_framing         (event_framing[0])
  );

  ddc_beam_back #(
    .BEAM (1'b0)
  ) u_back0 (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .pair_valid         (pair_valid[0]),
    .pair_captured      (pair_captured[0]),
    .pair_modeled       (pair_modeled[0]),
    .pair_first         (pair_first[0]),
    .pair_last          (pair_last[0]),
    .line_end           (line_end[0]),
    .line_end_bias      (line_end_bias[0]),
    .line_end_threshold (line_end_threshold[0]),
    .line_end_enable    (line_end_enable[0]),
    .line_end_number    (line_end_number[0]),
    .line_abort         (line_abort[0]),
    .record_valid       (record_valid[0]),
    .record_data        (record_data[0]),
    .record_pop         (record_pop[0]),
    .overflow_valid     (overflow_valid[0]),
    .overflow_data      (overflow_data[0]),
    .overflow_pop       (overflow_pop[0]),
    .event_run_dropped  (event_run_dropped[0])
  );

  // ==========================================================================
  // Beam 1
  // ==========================================================================
  ddc_beam_front #(
    .TAPS (TAPS)
  ) u_front1 (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .s_rend_tdata          (s_rend1_tdata),
    .s_rend_tuser          (s_rend1_tuser),
    .s_rend_tlast          (s_rend1_tlast),
    .s_rend_tvalid         (s_rend1_tvalid),
    .s_rend_tready         (s_rend1_tready),
    .s_capt_tdata          (s_capt1_tdata),
    .s_capt_tuser          (s_capt1_tuser),
    .s_capt_tlast          (s_capt1_tlast),
    .s_capt_tvalid         (s_capt1_tvalid),
    .header_take           (header_take[1]),
    .header_kernel         (header_kernel[1]),
    .header_line           (header_line[1]),
    .line_enable           (line_enable[1]),
    .line_threshold        (line_threshold[1]),
    .line_shift            (line_shift[1]),
    .line_init_bias        (line_init_bias[1]),
    .kernel_valid          (kernel_valid[1]),
    .kernel_set            (kernel_set),
    .pair_valid            (pair_valid[1]),
    .pair_captured         (pair_captured[1]),
    .pair_modeled          (pair_modeled[1]),
    .pair_first            (pair_first[1]),
    .pair_last             (pair_last[1]),
    .line_end              (line_end[1]),
    .line_end_bias         (line_end_bias[1]),
    .line_end_threshold    (line_end_threshold[1]),
    .line_end_enable       (line_end_enable[1]),
    .line_end_number       (line_end_number[1]),
    .line_abort            (line_abort[1]),
    .event_fifo_overflow   (event_fifo_overflow[1]),
    .event_line_dropped    (event_line_dropped[1]),
    .event_header_mismatch (event_header_mismatch[1]),
    .event_framing         (event_framing[1])
  );

  ddc_beam_back #(
    .BEAM (1'b1)
  ) u_back1 (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .pair_valid         (pair_valid[1]),
    .pair_captured      (pair_captured[1]),
    .pair_modeled       (pair_modeled[1]),
    .pair_first         (pair_first[1]),
    .pair_last          (pair_last[1]),
    .line_end           (line_end[1]),
    .line_end_bias      (line_end_bias[1]),
    .line_end_threshold (line_end_threshold[1]),
    .line_end_enable    (line_end_enable[1]),
    .line_end_number    (line_end_number[1]),
    .line_abort         (line_abort[1]),
    .record_valid       (record_valid[1]),
    .record_data        (record_data[1]),
    .record_pop         (record_pop[1]),
    .overflow_valid     (overflow_valid[1]),
    .overflow_data      (overflow_data[1]),
    .overflow_pop       (overflow_pop[1]),
    .event_run_dropped  (event_run_dropped[1])
  );

  // ==========================================================================
  // Kernel table
  // ==========================================================================
  ddc_kernel_table u_kernel (
    .clk           (clk),
    .rst           (rst),
    .header_take   (header_take),
    .header_kernel (header_kernel),
    .kernel_valid  (kernel_valid),
    .kernel_set    (kernel_set),
    .write_valid   (kernel_write_valid),
    .write_address (kernel_write_address),
    .write_data    (kernel_write_data),
    .write_done    (kernel_write_done)
  );

  // ==========================================================================
  // Settings and status
  // ==========================================================================
  ddc_settings u_settings (
    .clk                   (clk),
    .rst                   (rst),
    .transfer_request      (transfer_request),
    .transfer_frame        (transfer_frame),
    .transfer_acknowledge  (transfer_acknowledge),
    .header_take           (header_take),
    .line_enable           (line_enable),
    .line_threshold        (line_threshold),
    .line_shift            (line_shift),
    .line_init_bias        (line_init_bias),
    .kernel_write_valid    (kernel_write_valid),
    .kernel_write_address  (kernel_write_address),
    .kernel_write_data     (kernel_write_data),
    .kernel_write_done     (kernel_write_done),
    .event_fifo_overflow   (event_fifo_overflow),
    .event_line_dropped    (event_line_dropped),
    .event_header_mismatch (event_header_mismatch),
    .event_framing         (event_framing),
    .event_run_dropped     (event_run_dropped),
    .line_end              (line_end),
    .line_end_bias         (line_end_bias),
    .snapshot_request      (snapshot_request),
    .snapshot_data         (snapshot_data),
    .snapshot_acknowledge  (snapshot_acknowledge)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================
  ddc_ring u_ring (
    .ring_clk             (ring_clk),
    .rst                  (ring_rst),
    .rst_n_pin            (ring_rst_n),
    .ring_si              (ring_si),
    .ring_capture         (ring_capture),
    .ring_shift           (ring_shift),
    .ring_update          (ring_update),
    .ring_so              (ring_so),
    .transfer_request     (transfer_request),
    .transfer_frame       (transfer_frame),
    .transfer_acknowledge (transfer_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_data        (snapshot_data),
    .snapshot_acknowledge (snapshot_acknowledge)
  );

  // ==========================================================================
  // Record merge
  // ==========================================================================
  ddc_record_merge u_merge (
    .clk             (clk),
    .rst             (rst),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_pop      (record_pop),
    .overflow_valid  (overflow_valid),
    .overflow_data   (overflow_data),
    .overflow_pop    (overflow_pop),
    .m_defect_tdata  (m_defect_tdata),
    .m_defect_tvalid (m_defect_tvalid),
    .m_defect_tready (m_defect_tready)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The chains are stitched after synthesis and replace this tie.
  assign scan_out = 8'd0;

endmodule
