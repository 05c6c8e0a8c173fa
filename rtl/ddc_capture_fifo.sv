// ============================================================================
// ddc_capture_fifo.sv : 16-beat captured beat FIFO, gated entries
// ============================================================================

module ddc_capture_fifo #(
  parameter int WIDTH = 18
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  // The head is a register of its own, so the pairing rules see no read mux.
  // The other 15 beats sit in a ring addressed by one-hot pointers.
  localparam int STORE = 15;

  logic             head_valid_q;
  logic [WIDTH-1:0] head_q;
  logic [STORE-1:0] write_pointer_q;
  logic [STORE-1:0] read_pointer_q;
  logic [3:0]       store_count_q;
  logic             store_empty_q;
  logic             store_full_q;
  logic [WIDTH-1:0] store_selected [STORE];

  logic             store_empty;
  logic             store_full;
  logic             store_grow;
  logic             store_shrink;
  logic             accept;
  logic             head_free;
  logic             head_load;
  logic             store_push;
  logic             entry_write;
  logic             store_pop;
  logic [WIDTH-1:0] store_read;
  logic [WIDTH-1:0] head_next;
  logic             head_clk;
  logic [STORE-1:0] entry_clk;

  // ==========================================================================
  // Occupancy
  // ==========================================================================
  // Empty and full are registers of their own, so the pop arrives late in
  // every occupancy update.
  assign store_empty = store_empty_q;
  assign store_full  = store_full_q;
  assign full        = head_valid_q && store_full;
  assign accept      = write && (!full || pop);
  assign head_free   = !head_valid_q || pop;
  assign head_load   = head_free && (!store_empty || accept);
  assign store_pop   = head_free && !store_empty;
  assign store_push  = accept && !(head_free && store_empty);

  // An entry is also written when the beat goes to the head, which leaves
  // the free entry unused. This keeps the pop out of the gate enables except
  // when the store is full.
  assign entry_write = write && (!store_full || pop);

  assign store_grow   = store_push && !store_pop;
  assign store_shrink = store_pop && !store_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q    <= 1'b0;
      store_count_q   <= 4'd0;
      store_empty_q   <= 1'b1;
      store_full_q    <= 1'b0;
      write_pointer_q <= STORE'(1);
      read_pointer_q  <= STORE'(1);
    end else begin
      head_valid_q <= head_load || (head_valid_q && !pop);
      if (store_grow) begin
        store_count_q <= store_count_q + 4'd1;
        store_empty_q <= 1'b0;
        store_full_q  <= store_count_q == 4'(STORE - 1);
      end else if (store_shrink) begin
        store_count_q <= store_count_q - 4'd1;
        store_empty_q <= store_count_q == 4'd1;
        store_full_q  <= 1'b0;
      end
      if (store_push) begin
        write_pointer_q <= {write_pointer_q[STORE-2:0], write_pointer_q[STORE-1]};
      end
      if (store_pop) begin
        read_pointer_q <= {read_pointer_q[STORE-2:0], read_pointer_q[STORE-1]};
      end
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================
  always_comb begin
    store_read = '0;
    for (int i = 0; i < STORE; i++) begin
      store_read = store_read | store_selected[i];
    end
  end

  assign head_next = store_empty ? write_data : store_read;

  ddc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_next;
  end

  assign head_valid = head_valid_q;
  assign head_data  = head_q;

  // ==========================================================================
  // Storage entries
  // ==========================================================================
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic [WIDTH-1:0] entry_q;

    ddc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write && write_pointer_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= write_data;
    end

    assign store_selected[i] = {WIDTH{read_pointer_q[i]}} & entry_q;
  end

endmodule
