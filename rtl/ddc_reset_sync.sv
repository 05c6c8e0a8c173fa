// ============================================================================
// ddc_reset_sync.sv : two-flop reset synchronizer, active-high output
// ============================================================================

module ddc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_pin;
    stage2_q <= stage1_q;
  end

  assign rst = !stage2_q;

endmodule
