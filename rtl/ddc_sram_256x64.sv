// ============================================================================
// ddc_sram_256x64.sv : 256x64 line buffer macro with registered ports
// ============================================================================

module ddc_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        write_load;
  logic        write_clk;
  logic        read_done_q;
  logic        read_clk;
  logic [63:0] macro_read;
  logic [63:0] read_data_q;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // The controls are not reset, because the line buffer drives them from
  // reset state. A stray access before the first reset edge hits no line.
  always_ff @(posedge clk) begin
    enable_q  <= enable;
    write_q   <= enable && write;
    address_q <= address;
  end

  assign write_load = enable && write;

  ddc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  fakeram_256x64 u_macro (
    .rd_out  (macro_read),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    read_done_q <= enable_q && !write_q;
  end

  ddc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= macro_read;
  end

  assign read_data = read_data_q;

endmodule
