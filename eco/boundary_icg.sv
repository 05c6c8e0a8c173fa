// ============================================================================
// boundary_icg.sv : ICGx1_ASAP7_75t_R for the Verilator bench of
//                   eco/boundary_check.py
// ============================================================================
// The latch follows the cell's Liberty state table: transparent while CLK is
// low, enable ENA | SE. Written with always_latch, which Verilator orders
// ahead of the gated clock; the event-list form of tb/four_state/icg_model.v
// gave the full patched limits run 420 errors under Verilator.

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
