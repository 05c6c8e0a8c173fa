// ============================================================================
// ddc_kernel_table.sv : shared kernel set table with header read arbitration
// ============================================================================

module ddc_kernel_table (
  input  logic            clk,
  input  logic            rst,
  // header reads
  input  logic [1:0]      header_take,
  input  logic [1:0][6:0] header_kernel,
  output logic [1:0]      kernel_valid,
  output logic [63:0]     kernel_set,
  // kernel write
  input  logic            write_valid,
  input  logic [6:0]      write_address,
  input  logic [63:0]     write_data,
  output logic            write_done
);

  logic            beam1_waiting_q;
  logic [6:0]      beam1_kernel_q;
  logic [6:0]      beam1_kernel;
  logic            read0;
  logic            read1;
  logic            access;
  logic [6:0]      address;
  logic [1:0]      read_macro_q;
  logic [1:0]      read_output_q;
  logic [1:0]      kernel_valid_q;

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  // Beam 0 reads first, beam 1 next, and a kernel write waits until no read
  // is requested. Beam 1 loses at most one cycle, because a beam takes no
  // two headers in consecutive cycles.
  assign read0      = header_take[0];
  assign read1      = !read0 && (header_take[1] || beam1_waiting_q);
  assign write_done = write_valid && !header_take[0] && !header_take[1] && !beam1_waiting_q;
  assign access     = read0 || read1 || write_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      beam1_waiting_q <= 1'b0;
    end else begin
      beam1_waiting_q <= read0 && (header_take[1] || beam1_waiting_q);
    end
  end

  always_ff @(posedge clk) begin
    if (header_take[1]) begin
      beam1_kernel_q <= header_kernel[1];
    end
  end

  assign beam1_kernel = beam1_waiting_q ? beam1_kernel_q : header_kernel[1];

  always_comb begin
    if (read0) begin
      address = header_kernel[0];
    end else if (read1) begin
      address = beam1_kernel;
    end else begin
      address = write_address;
    end
  end

  // ==========================================================================
  // Table
  // ==========================================================================
  ddc_sram_128x64 u_table (
    .clk        (clk),
    .rst        (rst),
    .enable     (access),
    .write      (write_done),
    .address    (address),
    .write_data (write_data),
    .read_data  (kernel_set)
  );

  // ==========================================================================
  // Read valid pipeline
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      read_macro_q   <= 2'b00;
      read_output_q  <= 2'b00;
      kernel_valid_q <= 2'b00;
    end else begin
      read_macro_q   <= {read1, read0};
      read_output_q  <= read_macro_q;
      kernel_valid_q <= read_output_q;
    end
  end

  assign kernel_valid = kernel_valid_q;

endmodule
