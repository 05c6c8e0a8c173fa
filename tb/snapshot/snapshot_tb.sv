// ============================================================================
// snapshot_tb.sv : snapshot copy against minimum core resets
// ============================================================================

`timescale 1ns/1ps

module snapshot_tb;

  localparam real CORE_PERIOD_NS  = 0.88888;
  localparam real RING_PHASE_NS   = 3.717;
  localparam int  SWEEP_RESETS    = 2000;
  localparam real SWEEP_SPACING   = 500.0;
  localparam real SWEEP_STEP_NS   = 0.037;
  localparam int  STOPPED_RESETS  = 240;
  localparam real STOPPED_SPACING = 1200.0;
  localparam real STOPPED_STEP_NS = 0.211;
  localparam real RESTART_NS      = 400.0;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_run   = 1'b1;

  logic [15:0] rendered_data  = '0;
  logic        rendered_user  = 1'b0;
  logic        rendered_valid = 1'b0;
  wire         rendered_ready;
  logic [15:0] captured_data  = '0;
  logic        captured_user  = 1'b0;
  logic        captured_valid = 1'b0;
  wire         unused_ready;
  wire  [63:0] defect_data;
  wire         defect_valid;
  wire         ring_so;
  wire  [7:0]  scan_out;

  kindula_ddc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_rend0_tdata   (rendered_data),
    .s_rend0_tuser   (rendered_user),
    .s_rend0_tlast   (1'b0),
    .s_rend0_tvalid  (rendered_valid),
    .s_rend0_tready  (rendered_ready),
    .s_capt0_tdata   (captured_data),
    .s_capt0_tuser   (captured_user),
    .s_capt0_tlast   (1'b0),
    .s_capt0_tvalid  (captured_valid),
    .s_rend1_tdata   (16'h0000),
    .s_rend1_tuser   (1'b0),
    .s_rend1_tlast   (1'b0),
    .s_rend1_tvalid  (1'b0),
    .s_rend1_tready  (unused_ready),
    .s_capt1_tdata   (16'h0000),
    .s_capt1_tuser   (1'b0),
    .s_capt1_tlast   (1'b0),
    .s_capt1_tvalid  (1'b0),
    .m_defect_tdata  (defect_data),
    .m_defect_tvalid (defect_valid),
    .m_defect_tready (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_si         (1'b0),
    .ring_so         (ring_so),
    .ring_capture    (1'b0),
    .ring_shift      (1'b0),
    .ring_update     (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin : core_clock
    real edge_ns;
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + CORE_PERIOD_NS / 2.0;
      #(edge_ns - $realtime);
      clk = ~clk;
    end
  end

  // The ring clock keeps its 10 ns grid and skips its pulses while stopped,
  // so it always stops and restarts low.
  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      if (ring_run) begin
        ring_clk = 1'b1;
      end
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Snapshot monitor
  // ==========================================================================
  // A netlist names its flops after the RTL registers, and its run script
  // writes their outputs into the probe file.
`ifdef NETLIST
  `include "snapshot_probes.svh"
`else
  wire [103:0] snapshot_data_seen = dut.u_settings.snapshot_q;
  wire         request_sync_seen  = dut.u_ring.snapshot_request_sync;
  wire         acknowledge_seen   = dut.u_ring.snapshot_acknowledge_q;
`endif

  wire copy_enable = request_sync_seen && !acknowledge_seen;

  bit  checking;
  real last_change = -1.0e9;
  bit  copy_armed;
  int  copies;
  int  too_soon;
  int  changes;
  int  pending_changes;
  int  window_resets;
  int  messages;

  // Changes of the data while the ring has seen the request and not yet
  // copied are counted apart, since a stopped ring clock can hide them from
  // the timing test.
  always @(snapshot_data_seen) begin
    last_change = $realtime;
    if (checking) begin
      changes = changes + 1;
      if (copy_enable) begin
        pending_changes = pending_changes + 1;
        if (messages < 20) begin
          $display("ERROR %0.3f ns: snapshot data changed while the ring may copy it", $realtime);
          messages = messages + 1;
        end
      end
    end
  end

  // The ring flops change only at rising edges, so the enable seen at the
  // falling edge is the one that the next rising edge uses.
  always @(negedge ring_clk) begin
    copy_armed = copy_enable;
  end

  always @(posedge ring_clk) begin
    if (checking && copy_armed) begin
      copies = copies + 1;
      if ($realtime - last_change < CORE_PERIOD_NS) begin
        too_soon = too_soon + 1;
        if (messages < 20) begin
          $display("ERROR %0.3f ns: ring copied %0.3f ns after the snapshot data changed",
                   $realtime, $realtime - last_change);
          messages = messages + 1;
        end
      end
    end
    copy_armed = 1'b0;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // A captured header with a lower line number than the waiting rendered
  // header drops the captured line (rule 5), which sets line_dropped, so the
  // snapshot differs from the reset values when the next reset comes.
  task automatic drop_one_line(input int line);
    @(negedge clk);
    rendered_data  = 16'(line + 1);
    rendered_user  = 1'b1;
    rendered_valid = 1'b1;
    captured_data  = 16'(line);
    captured_user  = 1'b1;
    captured_valid = 1'b1;
    @(negedge clk);
    captured_valid = 1'b0;
    captured_user  = 1'b0;
    while (!rendered_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    rendered_valid = 1'b0;
    rendered_user  = 1'b0;
  endtask

  // rst_n is sampled low at exactly four rising edges of clk.
  task automatic core_reset_at(input real start_ns);
    #(start_ns - $realtime);
    @(negedge clk);
    if (copy_enable) begin
      window_resets = window_resets + 1;
    end
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin : sweep
    real base_ns;
    real reset_ns;
    int  sweep_copies;
    int  sweep_too_soon;
    int  sweep_pending;
    int  sweep_window;

    // power-up, ring reset released first
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    #300.0;
    checking = 1'b1;

    // minimum core resets across the handshake
    for (int i = 0; i < SWEEP_RESETS; i++) begin
      base_ns = $realtime;
      drop_one_line(i % 400);
      reset_ns = base_ns + 250.0 + SWEEP_STEP_NS * real'(i);
      core_reset_at(reset_ns);
      #(base_ns + SWEEP_SPACING + SWEEP_STEP_NS * real'(SWEEP_RESETS) - $realtime);
    end
    sweep_copies   = copies;
    sweep_too_soon = too_soon;
    sweep_pending  = pending_changes;
    sweep_window   = window_resets;
    $display("running ring clock: %0d resets, %0d of them in the copy window, copies checked %0d, too soon %0d, changes while a copy was pending %0d",
             SWEEP_RESETS, sweep_window, sweep_copies, sweep_too_soon, sweep_pending);

    // ring clock stopped over the reset, at a phase that moves from reset
    // to reset, and restarted long after it
    for (int i = 0; i < STOPPED_RESETS; i++) begin
      base_ns = $realtime;
      drop_one_line(i % 400);
      #(180.0 + STOPPED_STEP_NS * real'(i) - ($realtime - base_ns));
      ring_run = 1'b0;
      core_reset_at($realtime + 1.0 + 10.0 * real'(i % 6));
      #(RESTART_NS);
      ring_run = 1'b1;
      #(base_ns + STOPPED_SPACING - $realtime);
    end
    $display("stopped ring clock: %0d resets, %0d of them in the copy window, copies checked %0d, too soon %0d, changes while a copy was pending %0d",
             STOPPED_RESETS, window_resets - sweep_window, copies - sweep_copies, too_soon - sweep_too_soon,
             pending_changes - sweep_pending);

    $display("copies checked %0d, too soon %0d", copies, too_soon);
    $display("data changes %0d, changes while a copy was pending %0d", changes, pending_changes);
    if (too_soon == 0 && pending_changes == 0 && copies > SWEEP_RESETS && changes > SWEEP_RESETS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
