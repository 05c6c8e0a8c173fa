// ============================================================================
// kindula_ddc_xcheck_tb.sv : four-state check of the control outputs
// ============================================================================

`timescale 1ns/1ps

module kindula_ddc_xcheck_tb;

  localparam int CORE_IDLE_CYCLES = 64;
  localparam int SNAPSHOT_WAIT    = 16;
  localparam int MAX_MESSAGES     = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================

  reg         clk      = 1'b0;
  reg         ring_clk = 1'b0;
  reg         rst_n;
  reg         ring_rst_n;

  reg  [15:0] s_rend0_tdata;
  reg         s_rend0_tuser;
  reg         s_rend0_tlast;
  reg         s_rend0_tvalid;
  wire        s_rend0_tready;
  reg  [15:0] s_capt0_tdata;
  reg         s_capt0_tuser;
  reg         s_capt0_tlast;
  reg         s_capt0_tvalid;
  reg  [15:0] s_rend1_tdata;
  reg         s_rend1_tuser;
  reg         s_rend1_tlast;
  reg         s_rend1_tvalid;
  wire        s_rend1_tready;
  reg  [15:0] s_capt1_tdata;
  reg         s_capt1_tuser;
  reg         s_capt1_tlast;
  reg         s_capt1_tvalid;

  wire [63:0] m_defect_tdata;
  wire        m_defect_tvalid;
  reg         m_defect_tready;

  reg         ring_si;
  wire        ring_so;
  reg         ring_capture;
  reg         ring_shift;
  reg         ring_update;

  reg         scan_en;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  kindula_ddc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_rend0_tdata   (s_rend0_tdata),
    .s_rend0_tuser   (s_rend0_tuser),
    .s_rend0_tlast   (s_rend0_tlast),
    .s_rend0_tvalid  (s_rend0_tvalid),
    .s_rend0_tready  (s_rend0_tready),
    .s_capt0_tdata   (s_capt0_tdata),
    .s_capt0_tuser   (s_capt0_tuser),
    .s_capt0_tlast   (s_capt0_tlast),
    .s_capt0_tvalid  (s_capt0_tvalid),
    .s_rend1_tdata   (s_rend1_tdata),
    .s_rend1_tuser   (s_rend1_tuser),
    .s_rend1_tlast   (s_rend1_tlast),
    .s_rend1_tvalid  (s_rend1_tvalid),
    .s_rend1_tready  (s_rend1_tready),
    .s_capt1_tdata   (s_capt1_tdata),
    .s_capt1_tuser   (s_capt1_tuser),
    .s_capt1_tlast   (s_capt1_tlast),
    .s_capt1_tvalid  (s_capt1_tvalid),
    .m_defect_tdata  (m_defect_tdata),
    .m_defect_tvalid (m_defect_tvalid),
    .m_defect_tready (m_defect_tready),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_si         (ring_si),
    .ring_so         (ring_so),
    .ring_capture    (ring_capture),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.444 clk = ~clk;

  initial begin
    #3.717;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer errors       = 0;
  integer core_checks  = 0;
  integer ring_checks  = 0;
  integer core_cycles  = 0;
  integer ring_cycles  = 0;
  reg     done         = 1'b0;

  task report(input [8*24-1:0] name, input [7:0] value);
    begin
      errors = errors + 1;
      if (errors <= MAX_MESSAGES) begin
        $display("ERROR %0.3f ns: %0s is %b after reset", $realtime, name, value);
      end
    end
  endtask

  // Core outputs are checked from the third edge on, once the reset has
  // reached the logic, so a missing reset shows as X from the start.
  always @(negedge clk) begin
    core_cycles = core_cycles + 1;
    if (core_cycles > 3 && !done) begin
      core_checks = core_checks + 1;
      if (^s_rend0_tready === 1'bx) report("s_rend0_tready", {7'd0, s_rend0_tready});
      if (^s_rend1_tready === 1'bx) report("s_rend1_tready", {7'd0, s_rend1_tready});
      if (^m_defect_tvalid === 1'bx) report("m_defect_tvalid", {7'd0, m_defect_tvalid});
      if (^scan_out === 1'bx) report("scan_out", scan_out);
    end
  end

  always @(negedge ring_clk) begin
    ring_cycles = ring_cycles + 1;
    if (ring_cycles > 3 && !done) begin
      ring_checks = ring_checks + 1;
      if (^ring_so === 1'bx) report("ring_so", {7'd0, ring_so});
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer i;

  initial begin
    s_rend0_tdata   = 16'bx;
    s_rend0_tuser   = 1'bx;
    s_rend0_tlast   = 1'bx;
    s_rend0_tvalid  = 1'bx;
    s_capt0_tdata   = 16'bx;
    s_capt0_tuser   = 1'bx;
    s_capt0_tlast   = 1'bx;
    s_capt0_tvalid  = 1'bx;
    s_rend1_tdata   = 16'bx;
    s_rend1_tuser   = 1'bx;
    s_rend1_tlast   = 1'bx;
    s_rend1_tvalid  = 1'bx;
    s_capt1_tdata   = 16'bx;
    s_capt1_tuser   = 1'bx;
    s_capt1_tlast   = 1'bx;
    s_capt1_tvalid  = 1'bx;
    m_defect_tready = 1'bx;
    ring_si         = 1'bx;
    ring_capture    = 1'bx;
    ring_shift      = 1'bx;
    ring_update     = 1'bx;
    scan_en         = 1'b0;
    scan_in         = 8'bx;

    // both resets, ring released first
    if ($test$plusargs("skip_reset")) begin
      $display("resets skipped");
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
    end
    repeat (6) @(negedge ring_clk);
    ring_rst_n   = 1'b1;
    ring_capture = 1'b0;
    ring_shift   = 1'b0;
    ring_update  = 1'b0;
    repeat (3) @(negedge ring_clk);
    @(negedge clk);
    rst_n           = 1'b1;
    s_rend0_tvalid  = 1'b0;
    s_capt0_tvalid  = 1'b0;
    s_rend1_tvalid  = 1'b0;
    s_capt1_tvalid  = 1'b0;
    m_defect_tready = 1'b1;

    // idle core
    repeat (CORE_IDLE_CYCLES) @(negedge clk);

    // capture after the first snapshot and shift the frame out
    repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift   = 1'b1;
    for (i = 0; i < 127; i = i + 1) begin
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    repeat (4) @(negedge ring_clk);

    done = 1'b1;
    $display("%0d core and %0d ring cycles checked, %0d errors", core_checks, ring_checks, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
