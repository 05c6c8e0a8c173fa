// ============================================================================
// ddc_aligner.sv : pairs the rendered and captured streams of one beam
// ============================================================================

module ddc_aligner (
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
  // header pair
  output logic        header_take,
  output logic [6:0]  header_kernel,
  output logic [8:0]  header_line,
  // pixel pairs
  output logic        pair_valid,
  output logic [15:0] pair_rendered,
  output logic [15:0] pair_captured,
  output logic        pair_first,
  output logic        pair_last,
  output logic        pair_abort,
  // status events
  output logic        event_fifo_overflow,
  output logic        event_line_dropped,
  output logic        event_header_mismatch,
  output logic        event_framing
);

  // Beats are held as {tlast, tuser, tdata}.
  localparam int BEAT = 18;
  localparam int USER = 16;
  localparam int LAST = 17;

  logic            capture_valid_q;
  logic [BEAT-1:0] capture_beat_q;

  logic            fifo_pop;
  logic            fifo_full;
  logic            c_valid;
  logic [BEAT-1:0] c_beat;

  logic            rend_ready_q;
  logic            rend_head_valid_q;
  logic [BEAT-1:0] rend_head_q;
  logic            rend_skid_valid_q;
  logic [BEAT-1:0] rend_skid_q;
  logic            rend_transfer;
  logic            rend_head_free;
  logic            rend_skid_valid_next;
  logic            rend_pop;
  logic            rend_head_load;
  logic            rend_head_clk;

  logic            pairing_q;
  logic [8:0]      beat_index_q;
  logic            first_expected_q;
  logic            last_expected_q;
  logic [8:0]      line_number_q;
  logic            noted_valid_q;
  logic [8:0]      noted_line_q;

  logic            r_valid;
  logic [BEAT-1:0] r_beat;
  logic [8:0]      c_line;
  logic [8:0]      r_line;
  logic            c_header;
  logic            r_header;
  logic            c_pixel;
  logic            r_pixel;
  logic            both_headers;
  logic            low_borrow;
  logic            distance_sign;
  logic [8:0]      noted_distance;
  logic            low_equal;
  logic            lines_equal;
  logic            c_after_r;
  logic            c_before_r;
  logic            r_after_noted;

  logic            rule_match;
  logic            rule_rendered_late;
  logic            rule_captured_late;
  logic            rule_noted;
  logic            rule_full;
  logic            seek_pop_c;
  logic            seek_pop_r;

  logic            expect_last;
  logic            c_bad;
  logic            r_bad;
  logic            framing;
  logic            pair_fire;
  logic            beat_lost;
  logic            abort;

  // ==========================================================================
  // Captured pin register and FIFO
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= s_capt_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    capture_beat_q <= {s_capt_tlast, s_capt_tuser, s_capt_tdata};
  end

  ddc_capture_fifo #(
    .WIDTH (BEAT)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (capture_valid_q),
    .write_data (capture_beat_q),
    .pop        (fifo_pop),
    .head_valid (c_valid),
    .head_data  (c_beat),
    .full       (fifo_full)
  );

  // ==========================================================================
  // Rendered head and skid
  // ==========================================================================
  assign rend_transfer        = s_rend_tvalid && rend_ready_q;
  assign rend_head_free       = !rend_head_valid_q || rend_pop;
  assign rend_skid_valid_next = rend_skid_valid_q ? !rend_head_free : (rend_transfer && !rend_head_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      rend_ready_q      <= 1'b0;
      rend_head_valid_q <= 1'b0;
      rend_skid_valid_q <= 1'b0;
    end else begin
      rend_ready_q      <= !rend_skid_valid_next;
      rend_head_valid_q <= !rend_head_free || rend_skid_valid_q || rend_transfer;
      rend_skid_valid_q <= rend_skid_valid_next;
    end
  end

  // The head is clock gated, so the pop drives one gate enable instead of
  // the select of every head bit.
  assign rend_head_load = rend_head_free && (rend_skid_valid_q || rend_transfer);

  ddc_clock_gate u_rend_head_gate (
    .clk         (clk),
    .enable      (rend_head_load),
    .test_enable (scan_en),
    .gated_clk   (rend_head_clk)
  );

  always_ff @(posedge rend_head_clk) begin
    if (rend_skid_valid_q) begin
      rend_head_q <= rend_skid_q;
    end else begin
      rend_head_q <= {s_rend_tlast, s_rend_tuser, s_rend_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (!rend_skid_valid_q) begin
      rend_skid_q <= {s_rend_tlast, s_rend_tuser, s_rend_tdata};
    end
  end

  assign s_rend_tready = rend_ready_q;
  assign r_valid       = rend_head_valid_q;
  assign r_beat        = rend_head_q;

  // ==========================================================================
  // Head decode
  // ==========================================================================
  assign c_line         = c_beat[8:0];
  assign r_line         = r_beat[8:0];
  assign c_header       = c_valid && c_beat[USER];
  assign r_header       = r_valid && r_beat[USER];
  assign c_pixel        = c_valid && !c_beat[USER];
  assign r_pixel        = r_valid && !r_beat[USER];
  assign both_headers   = c_header && r_header;

  // Line numbers run modulo 512, and a is after b when a - b is 1 to 255.
  // Only the top bit of c - r is formed, and its low bits are zero exactly
  // when the low bits of the two numbers agree. Lines 256 apart count as c
  // before r, so that one of the two headers always leaves.
  assign noted_distance = r_line - noted_line_q;
  assign low_equal      = c_line[7:0] == r_line[7:0];
  assign low_borrow     = c_line[7:0] < r_line[7:0];
  assign distance_sign  = c_line[8] ^ r_line[8] ^ low_borrow;
  assign lines_equal    = low_equal && (c_line[8] == r_line[8]);
  assign c_after_r      = !distance_sign && !low_equal;
  assign c_before_r     = distance_sign;
  assign r_after_noted  = !noted_distance[8] && (noted_distance[7:0] != 8'd0);

  // ==========================================================================
  // SEEK rules
  // ==========================================================================
  assign rule_match         = both_headers && lines_equal;
  assign rule_rendered_late = both_headers && c_after_r;
  assign rule_captured_late = both_headers && c_before_r;
  // A line is noted when SEEK drops a captured line or PAIR aborts one, and
  // forgotten when rule 3 starts a line, so only a rendered line whose
  // captured line is gone is drained.
  assign rule_noted         = r_header && !c_header && noted_valid_q && !r_after_noted;
  // A full FIFO drops the waiting captured line also while rule 4 drops a
  // rendered one, since the incoming captured beat would be lost otherwise.
  assign rule_full          = c_header && fifo_full && capture_valid_q && !rule_match && !rule_captured_late;

  assign seek_pop_c = c_pixel || rule_match || rule_captured_late || rule_full;
  assign seek_pop_r = r_pixel || rule_match || rule_rendered_late || rule_noted;

  // ==========================================================================
  // PAIR checks
  // ==========================================================================
  assign expect_last = last_expected_q;
  assign c_bad       = c_valid && (c_beat[USER] || (c_beat[LAST] != expect_last));
  assign r_bad       = r_valid && (r_beat[USER] || (r_beat[LAST] != expect_last));
  assign framing     = c_bad || r_bad;
  assign pair_fire   = c_valid && r_valid && !framing;
  assign beat_lost   = capture_valid_q && fifo_full && !pair_fire;
  assign abort       = framing || beat_lost;

  assign fifo_pop = pairing_q ? pair_fire : seek_pop_c;
  assign rend_pop = pairing_q ? pair_fire : seek_pop_r;

  // ==========================================================================
  // State
  // ==========================================================================
  // The first and last beat flags are kept as registers beside the index,
  // because they gate every pop.
  always_ff @(posedge clk) begin
    if (rst) begin
      pairing_q        <= 1'b0;
      beat_index_q     <= 9'd0;
      first_expected_q <= 1'b1;
      last_expected_q  <= 1'b0;
      noted_valid_q    <= 1'b0;
    end else if (pairing_q) begin
      if (abort) begin
        pairing_q        <= 1'b0;
        beat_index_q     <= 9'd0;
        first_expected_q <= 1'b1;
        last_expected_q  <= 1'b0;
        noted_valid_q    <= 1'b1;
      end else if (pair_fire) begin
        pairing_q        <= !expect_last;
        beat_index_q     <= beat_index_q + 9'd1;
        first_expected_q <= expect_last;
        last_expected_q  <= beat_index_q == 9'd510;
      end
    end else begin
      pairing_q <= rule_match;
      if (rule_captured_late || rule_full) begin
        noted_valid_q <= 1'b1;
      end else if (rule_match) begin
        noted_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pairing_q && rule_match) begin
      line_number_q <= c_line;
    end
  end

  always_ff @(posedge clk) begin
    if (pairing_q && abort) begin
      noted_line_q <= line_number_q;
    end else if (!pairing_q && (rule_captured_late || rule_full)) begin
      noted_line_q <= c_line;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  // An abort before the first pair presents nothing, so no abort is sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid            <= 1'b0;
      pair_abort            <= 1'b0;
      header_take           <= 1'b0;
      event_fifo_overflow   <= 1'b0;
      event_line_dropped    <= 1'b0;
      event_header_mismatch <= 1'b0;
      event_framing         <= 1'b0;
    end else begin
      pair_valid            <= pairing_q && pair_fire;
      pair_abort            <= pairing_q && abort && !first_expected_q;
      header_take           <= !pairing_q && rule_match;
      event_fifo_overflow   <= pairing_q && beat_lost;
      event_line_dropped    <= !pairing_q && (rule_captured_late || rule_full);
      event_header_mismatch <= !pairing_q && (rule_rendered_late || rule_captured_late);
      event_framing         <= pairing_q && framing;
    end
  end

  always_ff @(posedge clk) begin
    pair_rendered <= r_beat[15:0];
    pair_captured <= c_beat[15:0];
    pair_first    <= first_expected_q;
    pair_last     <= expect_last;
    header_kernel <= r_beat[15:9];
    header_line   <= c_line;
  end

endmodule
