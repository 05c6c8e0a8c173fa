// ============================================================================
// ddc_record_merge.sv : merges both beams' records into the output stream
// ============================================================================

module ddc_record_merge (
  input  logic             clk,
  input  logic             rst,
  // beam record FIFO heads and overflow registers
  input  logic [1:0]       record_valid,
  input  logic [1:0][63:0] record_data,
  output logic [1:0]       record_pop,
  input  logic [1:0]       overflow_valid,
  input  logic [1:0][63:0] overflow_data,
  output logic [1:0]       overflow_pop,
  // defect stream
  output logic [63:0]      m_defect_tdata,
  output logic             m_defect_tvalid,
  input  logic             m_defect_tready
);

  logic        turn_q;
  logic        record_beam;
  logic        move;
  logic [63:0] move_data;
  logic [63:0] entry0_q;
  logic [63:0] entry1_q;
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  occupied_q;
  logic        pop;

  // ==========================================================================
  // Source selection
  // ==========================================================================
  // The stage takes a record only while it holds fewer than two, so the
  // ready input reaches no more than the read pointer and the occupancy.
  assign move        = !occupied_q[1] && (overflow_valid != 2'b00 || record_valid != 2'b00);
  assign record_beam = (record_valid == 2'b11) ? turn_q : record_valid[1];

  always_comb begin
    overflow_pop = 2'b00;
    record_pop   = 2'b00;
    if (overflow_valid[0]) begin
      overflow_pop[0] = !occupied_q[1];
      move_data       = overflow_data[0];
    end else if (overflow_valid[1]) begin
      overflow_pop[1] = !occupied_q[1];
      move_data       = overflow_data[1];
    end else begin
      record_pop[record_beam] = move;
      move_data               = record_data[record_beam];
    end
  end

  // round robin
  always_ff @(posedge clk) begin
    if (rst) begin
      turn_q <= 1'b0;
    end else if (record_pop != 2'b00) begin
      turn_q <= !record_beam;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================
  assign pop = occupied_q[0] && m_defect_tready;

  always_ff @(posedge clk) begin
    if (move && !write_pointer_q) begin
      entry0_q <= move_data;
    end
  end

  always_ff @(posedge clk) begin
    if (move && write_pointer_q) begin
      entry1_q <= move_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 1'b0;
    end else if (move) begin
      write_pointer_q <= !write_pointer_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer_q <= 1'b0;
    end else if (pop) begin
      read_pointer_q <= !read_pointer_q;
    end
  end

  // Occupancy is kept as a thermometer code, so its low bit is the valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied_q <= 2'b00;
    end else if (move && !pop) begin
      occupied_q <= {occupied_q[0], 1'b1};
    end else if (pop && !move) begin
      occupied_q <= {1'b0, occupied_q[1]};
    end
  end

  assign m_defect_tdata  = read_pointer_q ? entry1_q : entry0_q;
  assign m_defect_tvalid = occupied_q[0];

endmodule
