// ============================================================================
// ddc_sram_128x64.sv : 128x64 SRAM macro with registered ports
// ============================================================================

module ddc_sram_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_done_q;
  logic [63:0] macro_read;
  logic [63:0] read_data_q;

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q  <= enable && write;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      address_q    <= address;
      write_data_q <= write_data;
    end
  end

  // macro
  fakeram7_128x64 u_macro (
    .rd_out  (macro_read),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= enable_q && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done_q) begin
      read_data_q <= macro_read;
    end
  end

  assign read_data = read_data_q;

endmodule
