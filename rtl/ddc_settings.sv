// ============================================================================
// ddc_settings.sv : core-side settings, status and ring crossings
// ============================================================================

module ddc_settings (
  input  logic               clk,
  input  logic               rst,
  // settings transfer from the ring
  input  logic               transfer_request,
  input  logic [124:0]       transfer_frame,
  output logic               transfer_acknowledge,
  // line settings, valid in the cycle of header_take
  input  logic [1:0]         header_take,
  output logic [1:0]         line_enable,
  output logic [1:0][7:0]    line_threshold,
  output logic [1:0][3:0]    line_shift,
  output logic [1:0][11:0]   line_init_bias,
  // kernel write
  output logic               kernel_write_valid,
  output logic [6:0]         kernel_write_address,
  output logic [63:0]        kernel_write_data,
  input  logic               kernel_write_done,
  // status events
  input  logic [1:0]         event_fifo_overflow,
  input  logic [1:0]         event_line_dropped,
  input  logic [1:0]         event_header_mismatch,
  input  logic [1:0]         event_framing,
  input  logic [1:0]         event_run_dropped,
  input  logic [1:0]         line_end,
  input  logic [1:0][11:0]   line_end_bias,
  // status and applied settings snapshot to the ring
  output logic               snapshot_request,
  output logic [103:0]       snapshot_data,
  input  logic               snapshot_acknowledge
);

  logic                request_sync;
  logic                acknowledge_q;
  logic [1:0]          settle_q;
  logic                request_low_seen_q;
  logic                take;
  logic                clear_status;

  logic [1:0]          pending_valid_q;
  logic [1:0]          pending_enable_q;
  logic [1:0][7:0]     pending_threshold_q;
  logic [1:0][3:0]     pending_shift_q;
  logic [1:0][11:0]    pending_init_bias_q;
  logic [1:0]          applied_enable_q;
  logic [1:0][7:0]     applied_threshold_q;
  logic [1:0][3:0]     applied_shift_q;
  logic [1:0][11:0]    applied_init_bias_q;
  logic [1:0]          frame_valid;
  logic [1:0]          frame_enable;
  logic [1:0][7:0]     frame_threshold;
  logic [1:0][3:0]     frame_shift;
  logic [1:0][3:0]     frame_shift_clamped;
  logic [1:0][11:0]    frame_init_bias;

  logic                kernel_write_q;
  logic [6:0]          kernel_address_q;
  logic [63:0]         kernel_data_q;

  logic [1:0][3:0]     events;
  logic [1:0][3:0]     flags_q;
  logic [1:0][3:0]     frame_flags;
  logic [1:0][10:0]    frame_count;
  logic [1:0][10:0]    count_q;
  logic [1:0][10:0]    count_cleared;
  logic [1:0][10:0]    count_next;
  logic [1:0][11:0]    line_bias_q;

  logic                snapshot_request_q;
  logic                snapshot_acknowledge_sync;
  logic                snapshot_start;
  logic [103:0]        snapshot_q;
  logic [1:0][24:0]    applied_fields;

  // ==========================================================================
  // Transfer receive
  // ==========================================================================
  ddc_sync u_request_sync (
    .clk (clk),
    .d   (transfer_request),
    .q   (request_sync)
  );

  // After a core reset a request is acknowledged but not taken until it has
  // been seen low, so a transfer open across the reset is discarded. Only
  // samples taken after the reset count, so the low is awaited until the
  // synchronizer has flushed, two cycles after the reset ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_low_seen_q <= 1'b0;
    end else if (settle_q[1] && !request_sync) begin
      request_low_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign take                 = request_sync && !acknowledge_q && request_low_seen_q;
  assign transfer_acknowledge = acknowledge_q;

  // ==========================================================================
  // Frame fields
  // ==========================================================================
  assign frame_valid[0]     = transfer_frame[0];
  assign frame_enable[0]    = transfer_frame[1];
  assign frame_threshold[0] = transfer_frame[9:2];
  assign frame_shift[0]     = transfer_frame[13:10];
  assign frame_init_bias[0] = transfer_frame[25:14];
  assign frame_valid[1]     = transfer_frame[26];
  assign frame_enable[1]    = transfer_frame[27];
  assign frame_threshold[1] = transfer_frame[35:28];
  assign frame_shift[1]     = transfer_frame[39:36];
  assign frame_init_bias[1] = transfer_frame[51:40];
  assign frame_flags[0]     = transfer_frame[56:53];
  assign frame_flags[1]     = transfer_frame[60:57];
  assign frame_count[0]     = transfer_frame[95:85];
  assign frame_count[1]     = transfer_frame[106:96];

  assign clear_status = take && transfer_frame[124] && !transfer_frame[52];

  // ==========================================================================
  // Beam settings
  // ==========================================================================
  for (genvar b = 0; b < 2; b++) begin : g_beam

    // shift clamp
    always_comb begin
      if (frame_shift[b] < 4'd3) begin
        frame_shift_clamped[b] = 4'd3;
      end else if (frame_shift[b] > 4'd10) begin
        frame_shift_clamped[b] = 4'd10;
      end else begin
        frame_shift_clamped[b] = frame_shift[b];
      end
    end

    // pending settings
    always_ff @(posedge clk) begin
      if (rst) begin
        pending_valid_q[b] <= 1'b0;
      end else if (take && frame_valid[b]) begin
        pending_valid_q[b] <= 1'b1;
      end else if (header_take[b]) begin
        pending_valid_q[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take && frame_valid[b]) begin
        pending_enable_q[b]    <= frame_enable[b];
        pending_threshold_q[b] <= frame_threshold[b];
        pending_shift_q[b]     <= frame_shift_clamped[b];
        pending_init_bias_q[b] <= frame_init_bias[b];
      end
    end

    // settings of the line that starts
    assign line_enable[b]    = pending_valid_q[b] ? pending_enable_q[b]    : applied_enable_q[b];
    assign line_threshold[b] = pending_valid_q[b] ? pending_threshold_q[b] : applied_threshold_q[b];
    assign line_shift[b]     = pending_valid_q[b] ? pending_shift_q[b]     : applied_shift_q[b];
    assign line_init_bias[b] = pending_valid_q[b] ? pending_init_bias_q[b] : applied_init_bias_q[b];

    // applied settings
    always_ff @(posedge clk) begin
      if (rst) begin
        applied_enable_q[b]    <= 1'b0;
        applied_threshold_q[b] <= 8'd0;
        applied_shift_q[b]     <= 4'd3;
        applied_init_bias_q[b] <= 12'd0;
      end else if (header_take[b]) begin
        applied_enable_q[b]    <= line_enable[b];
        applied_threshold_q[b] <= line_threshold[b];
        applied_shift_q[b]     <= line_shift[b];
        applied_init_bias_q[b] <= line_init_bias[b];
      end
    end

    // ========================================================================
    // Status
    // ========================================================================
    assign events[b] = {event_framing[b], event_header_mismatch[b], event_line_dropped[b], event_fifo_overflow[b]};

    // sticky flags
    always_ff @(posedge clk) begin
      if (rst) begin
        flags_q[b] <= 4'd0;
      end else if (clear_status) begin
        flags_q[b] <= (flags_q[b] & ~frame_flags[b]) | events[b];
      end else begin
        flags_q[b] <= flags_q[b] | events[b];
      end
    end

    // dropped-run count
    always_comb begin
      if (!clear_status) begin
        count_cleared[b] = count_q[b];
      end else if (count_q[b] > frame_count[b]) begin
        count_cleared[b] = count_q[b] - frame_count[b];
      end else begin
        count_cleared[b] = 11'd0;
      end
    end

    always_comb begin
      if (event_run_dropped[b] && count_cleared[b] != 11'd2047) begin
        count_next[b] = count_cleared[b] + 11'd1;
      end else begin
        count_next[b] = count_cleared[b];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q[b] <= 11'd0;
      end else begin
        count_q[b] <= count_next[b];
      end
    end

    // bias of the last completed line
    always_ff @(posedge clk) begin
      if (rst) begin
        line_bias_q[b] <= 12'd0;
      end else if (line_end[b]) begin
        line_bias_q[b] <= line_end_bias[b];
      end
    end

    assign applied_fields[b] = {applied_init_bias_q[b], applied_shift_q[b], applied_threshold_q[b], applied_enable_q[b]};

  end

  // ==========================================================================
  // Kernel write
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_write_q <= 1'b0;
    end else if (take && transfer_frame[52]) begin
      kernel_write_q <= 1'b1;
    end else if (kernel_write_done) begin
      kernel_write_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && transfer_frame[52]) begin
      kernel_address_q <= transfer_frame[59:53];
      kernel_data_q    <= transfer_frame[123:60];
    end
  end

  assign kernel_write_valid   = kernel_write_q;
  assign kernel_write_address = kernel_address_q;
  assign kernel_write_data    = kernel_data_q;

  // ==========================================================================
  // Snapshot send
  // ==========================================================================
  ddc_sync u_snapshot_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_sync)
  );

  // A new snapshot is loaded only when the handshake is at rest: the request
  // is low and the ring has answered it low. The ring copies only on a rising
  // synchronized request, so from the load until the acknowledge is seen high
  // the ring may copy the snapshot, and nothing else changes it then.
  assign snapshot_start = !snapshot_request_q && !snapshot_acknowledge_sync;

  // The request is left out of the core reset: a reset that dropped an
  // unanswered request could not tell whether the ring will still copy, so
  // the handshake runs on through a core reset and ends as it would without
  // one. Its power-up state is resolved by the ring reset, during which the
  // ring shows the acknowledge high and so clears the request.
  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      snapshot_request_q <= 1'b1;
    end else if (snapshot_acknowledge_sync) begin
      snapshot_request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      snapshot_q <= {count_q[1], count_q[0], line_bias_q[1], line_bias_q[0], flags_q[1], flags_q[0],
                     applied_fields[1], applied_fields[0]};
    end
  end

  assign snapshot_request = snapshot_request_q;
  assign snapshot_data    = snapshot_q;

endmodule
