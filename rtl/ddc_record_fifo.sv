// ============================================================================
// ddc_record_fifo.sv : eight-entry defect record FIFO of one beam
// ============================================================================

module ddc_record_fifo #(
  parameter int WIDTH = 43
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             pop
);

  logic [2:0]       write_pointer_q;
  logic [2:0]       read_pointer_q;
  logic [2:0]       stored_q;
  logic [3:0]       count_q;
  logic             head_valid_q;
  logic [WIDTH-1:0] head_q;
  logic             stored_empty;
  logic             head_free;
  logic             head_load;
  logic             head_from_write;
  logic             store;
  logic             unstore;
  logic [WIDTH-1:0] head_next;
  logic             head_clk;
  logic [6:0]       entry_clk;
  logic [WIDTH-1:0] entry_data [7];

  // ==========================================================================
  // Head register
  // ==========================================================================
  // The oldest record sits in a register of its own, so the merge sees flop
  // outputs. Seven stored entries behind it make eight in all.
  assign stored_empty    = stored_q == 3'd0;
  assign head_free       = !head_valid_q || pop;
  assign head_from_write = head_free && stored_empty;
  assign unstore         = head_free && !stored_empty;
  assign head_load       = unstore || (head_from_write && write);
  assign store           = write && !head_from_write;
  assign head_next       = stored_empty ? write_data : entry_data[read_pointer_q];

  ddc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_next;
  end

  // ==========================================================================
  // Stored entries
  // ==========================================================================
  for (genvar i = 0; i < 7; i++) begin : g_entry
    logic [WIDTH-1:0] entry_q;

    ddc_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && (write_pointer_q == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= write_data;
    end

    assign entry_data[i] = entry_q;
  end

  // ==========================================================================
  // Pointers and counts
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 3'd0;
      read_pointer_q  <= 3'd0;
      stored_q        <= 3'd0;
      count_q         <= 4'd0;
      head_valid_q    <= 1'b0;
    end else begin
      if (store) begin
        write_pointer_q <= (write_pointer_q == 3'd6) ? 3'd0 : write_pointer_q + 3'd1;
      end
      if (unstore) begin
        read_pointer_q <= (read_pointer_q == 3'd6) ? 3'd0 : read_pointer_q + 3'd1;
      end
      if (store && !unstore) begin
        stored_q <= stored_q + 3'd1;
      end else if (unstore && !store) begin
        stored_q <= stored_q - 3'd1;
      end
      if (write && !pop) begin
        count_q <= count_q + 4'd1;
      end else if (pop && !write) begin
        count_q <= count_q - 4'd1;
      end
      if (head_free) begin
        head_valid_q <= !stored_empty || write;
      end
    end
  end

  assign full       = count_q[3];
  assign read_valid = head_valid_q;
  assign read_data  = head_q;

endmodule
