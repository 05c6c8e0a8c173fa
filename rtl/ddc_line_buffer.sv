// ============================================================================
// ddc_line_buffer.sv : ping-pong line buffers, line records and read-back
// ============================================================================

module ddc_line_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // pixel pairs of the line being written
  input  logic        pair_valid,
  input  logic [15:0] pair_captured,
  input  logic [15:0] pair_modeled,
  input  logic        pair_first,
  input  logic        pair_last,
  // line record of the line just written
  input  logic        line_end,
  input  logic [11:0] line_end_bias,
  input  logic [7:0]  line_end_threshold,
  input  logic        line_end_enable,
  input  logic [8:0]  line_end_number,
  // columns of the line read back, two per cycle
  output logic        column_valid,
  output logic        column_first,
  output logic        column_last,
  output logic [15:0] column_captured,
  output logic [15:0] column_modeled,
  output logic [11:0] column_bias,
  output logic [7:0]  column_threshold,
  output logic        column_enable,
  output logic [8:0]  column_number
);

  logic [8:0]  pair_index;
  logic [8:0]  next_pair_q;
  logic [15:0] held_captured_q;
  logic [15:0] held_modeled_q;
  logic        write_word;
  logic        line_written;
  logic [63:0] write_data;
  logic        write_select_q;
  logic        filled_select_q;
  logic        record_select;

  logic [11:0] record_bias_q      [2];
  logic [7:0]  record_threshold_q [2];
  logic        record_enable_q    [2];
  logic [8:0]  record_number_q    [2];

  logic        start_q;
  logic        start_select_q;
  logic        launch_q;
  logic        launch_select_q;
  logic        read_active_q;
  logic        read_select_q;
  logic [8:0]  read_count_q;
  logic        read_request;

  logic        issue_valid_q;
  logic        issue_select_q;
  logic        issue_first_q;
  logic        issue_last_q;
  logic        access_valid_q;
  logic        access_select_q;
  logic        access_first_q;
  logic        access_last_q;
  logic        low_valid_q;
  logic        low_select_q;
  logic        low_first_q;
  logic        low_last_q;
  logic        high_valid_q;
  logic        high_select_q;
  logic        high_last_q;

  logic        buffer_a_write;
  logic        buffer_a_read;
  logic        buffer_a_enable;
  logic [7:0]  buffer_a_address;
  logic [63:0] buffer_a_data;
  logic        buffer_b_write;
  logic        buffer_b_read;
  logic        buffer_b_enable;
  logic [7:0]  buffer_b_address;
  logic [63:0] buffer_b_data;

  logic        half_select;
  logic [63:0] read_word;
  logic        column_valid_q;
  logic        column_first_q;
  logic        column_last_q;
  logic [15:0] column_captured_q;
  logic [15:0] column_modeled_q;
  logic [11:0] column_bias_q;
  logic [7:0]  column_threshold_q;
  logic        column_enable_q;
  logic [8:0]  column_number_q;

  // ==========================================================================
  // Write packing
  // ==========================================================================
  // An aborted line sends no further pairs and leaves the write buffer as it
  // is, so the next line's first pair restarts the same buffer at word 0.
  assign pair_index   = pair_first ? 9'd0 : next_pair_q;
  assign write_word   = pair_valid && pair_index[0];
  assign line_written = pair_valid && pair_last;
  assign write_data   = {pair_modeled, held_modeled_q, pair_captured, held_captured_q};

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      next_pair_q <= pair_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && !pair_index[0]) begin
      held_captured_q <= pair_captured;
      held_modeled_q  <= pair_modeled;
    end
  end

  // The buffer toggles when the last word of a line is written. The
  // selection needs no reset, because either buffer serves the first line.
  always_ff @(posedge clk) begin
    if (line_written) begin
      write_select_q  <= !write_select_q;
      filled_select_q <= write_select_q;
    end
  end

  // ==========================================================================
  // Line records
  // ==========================================================================
  // line_end follows the last pair by 0 to 3 cycles and names the buffer
  // that the last pair filled.
  assign record_select = line_written ? write_select_q : filled_select_q;

  always_ff @(posedge clk) begin
    if (line_end) begin
      record_bias_q[record_select]      <= line_end_bias;
      record_threshold_q[record_select] <= line_end_threshold;
      record_enable_q[record_select]    <= line_end_enable;
      record_number_q[record_select]    <= line_end_number;
    end
  end

  // ==========================================================================
  // Read-back sequencer
  // ==========================================================================
  // The first read reaches the macro three cycles after the last write, so
  // the line record is in place before word 0 reaches the comparator, and
  // word 255 is read two cycles before the line after next can write that
  // buffer at the 513-cycle line period.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q  <= 1'b0;
      launch_q <= 1'b0;
    end else begin
      start_q  <= line_written;
      launch_q <= start_q;
    end
  end

  always_ff @(posedge clk) begin
    start_select_q  <= write_select_q;
    launch_select_q <= start_select_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active_q <= 1'b0;
    end else if (launch_q) begin
      read_active_q <= 1'b1;
    end else if (read_count_q == 9'd511) begin
      read_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_q) begin
      read_select_q <= launch_select_q;
      read_count_q  <= 9'd0;
    end else if (read_active_q) begin
      read_count_q  <= read_count_q + 9'd1;
    end
  end

  assign read_request = read_active_q && !read_count_q[0];

  // ==========================================================================
  // Macro ports
  // ==========================================================================
  // Writes go to the write buffer and reads to the other one, so no macro is
  // read and written in one cycle.
  assign buffer_a_write   = write_word && !write_select_q;
  assign buffer_a_read    = read_request && !read_select_q;
  assign buffer_a_enable  = buffer_a_write || buffer_a_read;
  assign buffer_a_address = buffer_a_write ? pair_index[8:1] : read_count_q[8:1];

  assign buffer_b_write   = write_word && write_select_q;
  assign buffer_b_read    = read_request && read_select_q;
  assign buffer_b_enable  = buffer_b_write || buffer_b_read;
  assign buffer_b_address = buffer_b_write ? pair_index[8:1] : read_count_q[8:1];

  ddc_sram_256x64 u_buffer_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (buffer_a_enable),
    .write      (buffer_a_write),
    .address    (buffer_a_address),
    .write_data (write_data),
    .read_data  (buffer_a_data)
  );

  ddc_sram_256x64 u_buffer_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (buffer_b_enable),
    .write      (buffer_b_write),
    .address    (buffer_b_address),
    .write_data (write_data),
    .read_data  (buffer_b_data)
  );

  // ==========================================================================
  // Read tracking
  // ==========================================================================
  // A read passes the input registers (issue) and the macro (access), and
  // its word is then held in the output register for its low and high halves.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q  <= 1'b0;
      access_valid_q <= 1'b0;
      low_valid_q    <= 1'b0;
      high_valid_q   <= 1'b0;
    end else begin
      issue_valid_q  <= read_request;
      access_valid_q <= issue_valid_q;
      low_valid_q    <= access_valid_q;
      high_valid_q   <= low_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_select_q  <= read_select_q;
    issue_first_q   <= read_count_q == 9'd0;
    issue_last_q    <= read_count_q == 9'd510;
    access_select_q <= issue_select_q;
    access_first_q  <= issue_first_q;
    access_last_q   <= issue_last_q;
    low_select_q    <= access_select_q;
    low_first_q     <= access_first_q;
    low_last_q      <= access_last_q;
    high_select_q   <= low_select_q;
    high_last_q     <= low_last_q;
  end

  // ==========================================================================
  // Column register
  // ==========================================================================
  assign half_select = low_valid_q ? low_select_q : high_select_q;
  assign read_word   = half_select ? buffer_b_data : buffer_a_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid_q <= 1'b0;
    end else begin
      column_valid_q <= low_valid_q || high_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    column_first_q <= low_valid_q && low_first_q;
    column_last_q  <= high_valid_q && high_last_q;
  end

  always_ff @(posedge clk) begin
    if (low_valid_q) begin
      column_captured_q <= read_word[15:0];
      column_modeled_q  <= read_word[47:32];
    end else if (high_valid_q) begin
      column_captured_q <= read_word[31:16];
      column_modeled_q  <= read_word[63:48];
    end
  end

  // line record of the line read back, taken with its first columns
  always_ff @(posedge clk) begin
    if (low_valid_q && low_first_q) begin
      column_bias_q      <= record_bias_q[low_select_q];
      column_threshold_q <= record_threshold_q[low_select_q];
      column_enable_q    <= record_enable_q[low_select_q];
      column_number_q    <= record_number_q[low_select_q];
    end
  end

  assign column_valid     = column_valid_q;
  assign column_first     = column_first_q;
  assign column_last      = column_last_q;
  assign column_captured  = column_captured_q;
  assign column_modeled   = column_modeled_q;
  assign column_bias      = column_bias_q;
  assign column_threshold = column_threshold_q;
  assign column_enable    = column_enable_q;
  assign column_number    = column_number_q;

endmodule
