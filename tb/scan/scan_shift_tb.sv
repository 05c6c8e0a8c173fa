// ============================================================================
// scan_shift_tb.sv : shifts a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 8;
  localparam int PATTERN = 1024;
  localparam int PERIOD  = 10;

  logic             clk      = 1'b0;
  logic             ring_clk = 1'b0;
  logic [7:0]       scan_in  = 8'd0;
  wire  [7:0]       scan_out;

  int               length   [CHAINS];
  logic             inverts  [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  int               errors   [CHAINS];
  int               compared [CHAINS];

  // Functional inputs are held at 0 and shift mode at 1.
  kindula_ddc dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .s_rend0_tdata   (16'd0),
    .s_rend0_tuser   (1'b0),
    .s_rend0_tlast   (1'b0),
    .s_rend0_tvalid  (1'b0),
    .s_rend0_tready  (),
    .s_capt0_tdata   (16'd0),
    .s_capt0_tuser   (1'b0),
    .s_capt0_tlast   (1'b0),
    .s_capt0_tvalid  (1'b0),
    .s_rend1_tdata   (16'd0),
    .s_rend1_tuser   (1'b0),
    .s_rend1_tlast   (1'b0),
    .s_rend1_tvalid  (1'b0),
    .s_rend1_tready  (),
    .s_capt1_tdata   (16'd0),
    .s_capt1_tuser   (1'b0),
    .s_capt1_tlast   (1'b0),
    .s_capt1_tvalid  (1'b0),
    .m_defect_tdata  (),
    .m_defect_tvalid (),
    .m_defect_tready (1'b0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b0),
    .ring_si         (1'b0),
    .ring_so         (),
    .ring_capture    (1'b0),
    .ring_shift      (1'b0),
    .ring_update     (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets its own 16-bit Galois LFSR sequence.
  initial begin
    int          maximum;
    int          value;
    logic [15:0] lfsr;

    maximum = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] < 1 || length[chain] >= PATTERN) begin
        $display("SCAN FAIL: chain %0d length %0d outside 1 to %0d", chain, length[chain], PATTERN - 1);
        $finish;
      end
      inverts[chain]  = length[chain] % 2;
      errors[chain]   = 0;
      compared[chain] = 0;
      maximum = (length[chain] > maximum) ? length[chain] : maximum;
      lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = lfsr[0] ? ((lfsr >> 1) ^ 16'hB400) : (lfsr >> 1);
      end
    end

    // ========================================================================
    // Shift
    // ========================================================================
    // In cycle c, scan_in takes bit c at 1 ns, scan_out is compared at 3 ns,
    // both clocks rise at 5 ns and fall at 10 ns. Rising-edge flops capture
    // bit c at the rise and falling-edge ones at the fall of the same cycle,
    // so bit c leaves a chain of n flops in cycle c + n.
    for (int cycle = 0; cycle < maximum + PATTERN; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      end
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - length[chain];
        if (position >= 0 && position < PATTERN) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][position] ^ inverts[chain])) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: cycle %0d bit %0d: scan_out %b, expected %b", chain, cycle, position,
                       scan_out[chain], pattern[chain][position] ^ inverts[chain]);
            end
            errors[chain]++;
          end
        end
      end
      #2;
      clk      = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk      = 1'b0;
      ring_clk = 1'b0;
    end

    // ========================================================================
    // Result
    // ========================================================================
    begin
      int failed;
      failed = 0;
      $display("chain  flops  inverting  compared  errors");
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("%5d  %5d  %9s  %8d  %6d", chain, length[chain], inverts[chain] ? "yes" : "no",
                 compared[chain], errors[chain]);
        if (errors[chain] != 0 || compared[chain] != PATTERN) failed++;
      end
      if (failed) $display("SCAN FAIL: %0d chains", failed);
      else        $display("SCAN PASS");
    end
    $finish;
  end

endmodule
