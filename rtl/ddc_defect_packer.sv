// ============================================================================
// ddc_defect_packer.sv : merges flagged columns into runs and counts drops
// ============================================================================

module ddc_defect_packer #(
  parameter bit BEAM = 0
) (
  input  logic        clk,
  input  logic        rst,
  // flagged columns 2j and 2j+1
  input  logic        flag_valid,
  input  logic        flag_first,
  input  logic        flag_last,
  input  logic        flag_enable,
  input  logic [8:0]  flag_number,
  input  logic        flag_even,
  input  logic        flag_odd,
  input  logic [12:0] magnitude_even,
  input  logic [12:0] magnitude_odd,
  input  logic [12:0] magnitude_pair,
  // record FIFO write port {line, start column, run length, peak}
  output logic        fifo_write,
  output logic [42:0] fifo_data,
  input  logic        fifo_full,
  // overflow register
  output logic        overflow_valid,
  output logic [63:0] overflow_data,
  input  logic        overflow_pop,
  output logic        event_run_dropped
);

  logic        active;
  logic        even;
  logic        odd;
  logic        first;
  logic        run_open;
  logic        line_enable;
  logic [8:0]  line_number;
  logic [9:0]  position;
  logic [12:0] peak_with_even;
  logic [12:0] peak_with_pair;
  logic        emit;

  logic        flush_q;
  logic        run_open_q;
  logic [9:0]  run_start_q;
  logic [12:0] run_peak_q;
  logic [9:0]  position_q;
  logic        line_enable_q;
  logic [8:0]  line_number_q;

  logic        emit_valid_q;
  logic [9:0]  emit_start_q;
  logic [10:0] emit_end_q;
  logic [12:0] emit_peak_q;
  logic [8:0]  emit_number_q;
  logic        line_done_q;
  logic [10:0] run_length;
  logic        drop;

  logic [9:0]  line_drops_q;
  logic [9:0]  ending_count_q;
  logic [8:0]  ending_number_q;
  logic        overflow_event;
  logic        overflow_keep;
  logic [11:0] overflow_sum;
  logic        overflow_valid_q;
  logic [10:0] overflow_count_q;
  logic [8:0]  overflow_first_q;
  logic [8:0]  overflow_last_q;
  logic        event_run_dropped_q;

  // ==========================================================================
  // Run tracking
  // ==========================================================================
  // The cycle after a line's last columns is free of columns. It acts as a
  // column pair 512 with no flags and closes a run that reaches column 1023.
  assign active      = flag_valid || flush_q;
  assign even        = flag_valid && flag_even;
  assign odd         = flag_valid && flag_odd;
  assign first       = flag_valid && flag_first;
  assign run_open    = run_open_q && !first;
  assign position    = first ? 10'd0 : position_q;
  assign line_enable = flag_valid ? flag_enable : line_enable_q;
  assign line_number = flag_valid ? flag_number : line_number_q;

  assign peak_with_even = (magnitude_even > run_peak_q) ? magnitude_even : run_peak_q;
  assign peak_with_pair = (magnitude_pair > run_peak_q) ? magnitude_pair : run_peak_q;

  // a run ends before column 2j, or at column 2j
  assign emit = active && line_enable && ((run_open && !even) || (even && !odd));

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flag_valid && flag_last;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      run_open_q <= odd;
    end
  end

  always_ff @(posedge clk) begin
    if (flag_valid) begin
      position_q    <= position + 10'd1;
      line_enable_q <= flag_enable;
      line_number_q <= flag_number;
    end
  end

  always_ff @(posedge clk) begin
    if (flag_valid && !(run_open && even)) begin
      run_start_q <= {position[8:0], !even};
    end
  end

  always_ff @(posedge clk) begin
    if (flag_valid) begin
      if (run_open && even) begin
        run_peak_q <= peak_with_pair;
      end else if (even) begin
        run_peak_q <= magnitude_pair;
      end else begin
        run_peak_q <= magnitude_odd;
      end
    end
  end

  // ==========================================================================
  // Record stage
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid_q <= 1'b0;
      line_done_q  <= 1'b0;
    end else begin
      emit_valid_q <= emit;
      line_done_q  <= flush_q;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      emit_start_q  <= run_open ? run_start_q : {position[8:0], 1'b0};
      emit_end_q    <= {position, even};
      emit_peak_q   <= run_open ? (even ? peak_with_even : run_peak_q) : magnitude_even;
      emit_number_q <= line_number;
    end
  end

  assign run_length = emit_end_q - {1'b0, emit_start_q};
  assign drop       = emit_valid_q && fifo_full;
  assign fifo_write = emit_valid_q && !fifo_full;
  assign fifo_data  = {emit_number_q, emit_start_q, run_length, emit_peak_q};

  // ==========================================================================
  // Dropped runs
  // ==========================================================================
  // The count of a line is closed one cycle after its last record, which can
  // itself be dropped, and is zero outside that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_drops_q   <= 10'd0;
      ending_count_q <= 10'd0;
    end else if (line_done_q) begin
      line_drops_q   <= 10'd0;
      ending_count_q <= line_drops_q + {9'd0, drop};
    end else begin
      line_drops_q   <= line_drops_q + {9'd0, drop};
      ending_count_q <= 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_done_q) begin
      ending_number_q <= emit_number_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_run_dropped_q <= 1'b0;
    end else begin
      event_run_dropped_q <= drop;
    end
  end

  assign event_run_dropped = event_run_dropped_q;

  // ==========================================================================
  // Overflow register
  // ==========================================================================
  // A count that finds the previous one unsent joins it, saturating at 2047.
  // One that arrives as the previous one leaves starts a new span.
  assign overflow_event = ending_count_q != 10'd0;
  assign overflow_keep  = overflow_valid_q && !overflow_pop;
  assign overflow_sum   = {1'b0, overflow_count_q} + {2'b00, ending_count_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_valid_q <= 1'b0;
    end else if (overflow_event) begin
      overflow_valid_q <= 1'b1;
    end else if (overflow_pop) begin
      overflow_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (overflow_event) begin
      overflow_last_q <= ending_number_q;
      if (overflow_keep) begin
        overflow_count_q <= overflow_sum[11] ? 11'd2047 : overflow_sum[10:0];
      end else begin
        overflow_count_q <= {1'b0, ending_count_q};
        overflow_first_q <= ending_number_q;
      end
    end
  end

  assign overflow_valid = overflow_valid_q;
  assign overflow_data  = {1'b1, BEAM, overflow_last_q, 10'd0, overflow_count_q, 13'd0, overflow_first_q, 10'd0};

endmodule
