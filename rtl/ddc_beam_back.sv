// ============================================================================
// ddc_beam_back.sv : line buffers, comparator and defect packer of one beam
// ============================================================================

module ddc_beam_back #(
  parameter bit BEAM = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // pixel pairs and line ends from the beam front end
  input  logic        pair_valid,
  input  logic [15:0] pair_captured,
  input  logic [15:0] pair_modeled,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic        line_end,
  input  logic [11:0] line_end_bias,
  input  logic [7:0]  line_end_threshold,
  input  logic        line_end_enable,
  input  logic [8:0]  line_end_number,
  input  logic        line_abort,
  // records to the merge
  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_pop,
  output logic        overflow_valid,
  output logic [63:0] overflow_data,
  input  logic        overflow_pop,
  output logic        event_run_dropped
);

  logic        column_valid;
  logic        column_first;
  logic        column_last;
  logic [15:0] column_captured;
  logic [15:0] column_modeled;
  logic [11:0] column_bias;
  logic [7:0]  column_threshold;
  logic        column_enable;
  logic [8:0]  column_number;

  logic        flag_valid;
  logic        flag_first;
  logic        flag_last;
  logic        flag_enable;
  logic [8:0]  flag_number;
  logic        flag_even;
  logic        flag_odd;
  logic [12:0] magnitude_even;
  logic [12:0] magnitude_odd;
  logic [12:0] magnitude_pair;

  logic        fifo_write;
  logic [42:0] fifo_data;
  logic        fifo_full;
  logic [42:0] head_data;

  // ==========================================================================
  // Line buffers
  // ==========================================================================
  // An aborted line needs no action here, because it never sends its last
  // pair. Its buffer is neither toggled nor read, and the next line rewrites it.
  ddc_line_buffer u_line_buffer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .pair_valid         (pair_valid),
    .pair_captured      (pair_captured),
    .pair_modeled       (pair_modeled),
    .pair_first         (pair_first),
    .pair_last          (pair_last),
    .line_end           (line_end),
    .line_end_bias      (line_end_bias),
    .line_end_threshold (line_end_threshold),
    .line_end_enable    (line_end_enable),
    .line_end_number    (line_end_number),
    .column_valid       (column_valid),
    .column_first       (column_first),
    .column_last        (column_last),
    .column_captured    (column_captured),
    .column_modeled     (column_modeled),
    .column_bias        (column_bias),
    .column_threshold   (column_threshold),
    .column_enable      (column_enable),
    .column_number      (column_number)
  );

  // ==========================================================================
  // Comparator
  // ==========================================================================
  ddc_comparator u_comparator (
    .clk              (clk),
    .rst              (rst),
    .column_valid     (column_valid),
    .column_first     (column_first),
    .column_last      (column_last),
    .column_captured  (column_captured),
    .column_modeled   (column_modeled),
    .column_bias      (column_bias),
    .column_threshold (column_threshold),
    .column_enable    (column_enable),
    .column_number    (column_number),
    .flag_valid       (flag_valid),
    .flag_first       (flag_first),
    .flag_last        (flag_last),
    .flag_enable      (flag_enable),
    .flag_number      (flag_number),
    .flag_even        (flag_even),
    .flag_odd         (flag_odd),
    .magnitude_even   (magnitude_even),
    .magnitude_odd    (magnitude_odd),
    .magnitude_pair   (magnitude_pair)
  );

  // ==========================================================================
  // Defect packer
  // ==========================================================================
  ddc_defect_packer #(
    .BEAM (BEAM)
  ) u_packer (
    .clk               (clk),
    .rst               (rst),
    .flag_valid        (flag_valid),
    .flag_first        (flag_first),
    .flag_last         (flag_last),
    .flag_enable       (flag_enable),
    .flag_number       (flag_number),
    .flag_even         (flag_even),
    .flag_odd          (flag_odd),
    .magnitude_even    (magnitude_even),
    .magnitude_odd     (magnitude_odd),
    .magnitude_pair    (magnitude_pair),
    .fifo_write        (fifo_write),
    .fifo_data         (fifo_data),
    .fifo_full         (fifo_full),
    .overflow_valid    (overflow_valid),
    .overflow_data     (overflow_data),
    .overflow_pop      (overflow_pop),
    .event_run_dropped (event_run_dropped)
  );

  // ==========================================================================
  // Record FIFO
  // ==========================================================================
  ddc_record_fifo #(
    .WIDTH (43)
  ) u_record_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (fifo_write),
    .write_data (fifo_data),
    .full       (fifo_full),
    .read_valid (record_valid),
    .read_data  (head_data),
    .pop        (record_pop)
  );

  // {line, start column, run length, peak} in the defect record layout
  assign record_data = {1'b0, BEAM, head_data, 19'd0};

endmodule
