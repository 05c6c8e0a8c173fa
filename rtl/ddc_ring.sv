// ============================================================================
// ddc_ring.sv : register ring segment and its crossings, ring side
// ============================================================================

module ddc_ring (
  input  logic         ring_clk,
  input  logic         rst,
  input  logic         rst_n_pin,
  input  logic         ring_si,
  input  logic         ring_capture,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_so,
  // settings transfer
  output logic         transfer_request,
  output logic [124:0] transfer_frame,
  input  logic         transfer_acknowledge,
  // status and applied settings snapshot
  input  logic         snapshot_request,
  input  logic [103:0] snapshot_data,
  output logic         snapshot_acknowledge
);

  logic [127:0] shift_q;
  logic [127:0] capture_frame;
  logic         update_step_q;
  logic [124:0] update_q;
  logic         update_held_q;
  logic [124:0] transfer_q;
  logic         request_q;
  logic         acknowledge_sync;
  logic         transfer_idle;
  logic         transfer_start;
  logic         snapshot_request_sync;
  logic         snapshot_acknowledge_q;
  logic [103:0] snapshot_copy_q;

  // ==========================================================================
  // Capture frame
  // ==========================================================================
  // Settings valid, kernel write valid and status clear read back as 0, so a
  // captured frame shifted back and updated changes nothing.
  assign capture_frame = {21'b0,
                          snapshot_copy_q[103:50],
                          1'b0,
                          snapshot_copy_q[49:25],
                          1'b0,
                          snapshot_copy_q[24:0],
                          1'b0};

  // ==========================================================================
  // Shift register
  // ==========================================================================
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      shift_q <= '0;
    end else if (ring_capture) begin
      shift_q <= capture_frame;
    end else if (ring_shift) begin
      shift_q <= {ring_si, shift_q[127:1]};
    end
  end

  assign ring_so = shift_q[0];

  // ==========================================================================
  // Update register
  // ==========================================================================
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      update_step_q <= 1'b0;
    end else begin
      update_step_q <= ring_update;
    end
  end

  // The update register loads on the falling edge that follows an update
  // step, as the update stage of a test access port does, so it copies the
  // shift register as that rising edge left it.
  always_ff @(negedge ring_clk) begin
    if (update_step_q) begin
      update_q <= shift_q[124:0];
    end
  end

  // ==========================================================================
  // Settings transfer
  // ==========================================================================
  ddc_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (transfer_acknowledge),
    .q   (acknowledge_sync)
  );

  assign transfer_idle  = !request_q && !acknowledge_sync;
  assign transfer_start = transfer_idle && (update_step_q || update_held_q);

  // held update
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      update_held_q <= 1'b0;
    end else if (transfer_start) begin
      update_held_q <= 1'b0;
    end else if (update_step_q) begin
      update_held_q <= 1'b1;
    end
  end

  // four-phase request
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else if (transfer_start) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (transfer_start) begin
      transfer_q <= update_q;
    end
  end

  // The ring's flops run from their power-up state until the synchronized
  // reset acts, two edges after the clock starts. While the reset pin is low
  // the core is shown no request, so no transfer can start from that state,
  // whenever the ring clock starts.
  assign transfer_request = request_q && rst_n_pin;
  assign transfer_frame   = transfer_q;

  // ==========================================================================
  // Snapshot receive
  // ==========================================================================
  ddc_sync u_snapshot_sync (
    .clk (ring_clk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  // The acknowledge is high in reset, so the ring copies nothing while it is
  // reset and the core drops any open request; after the reset it follows
  // the synchronized request.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      snapshot_acknowledge_q <= 1'b1;
    end else begin
      snapshot_acknowledge_q <= snapshot_request_sync;
    end
  end

  // The copy is left out of the ring reset, so a capture after a ring reset
  // alone still returns the settings that the core applies.
  always_ff @(posedge ring_clk) begin
    if (snapshot_request_sync && !snapshot_acknowledge_q) begin
      snapshot_copy_q <= snapshot_data;
    end
  end

  // While the reset pin is low the core sees the acknowledge high, whatever
  // state the ring's flops power up in, so the core drops its request and
  // loads no new snapshot until the ring has left reset and answered low.
  assign snapshot_acknowledge = snapshot_acknowledge_q || !rst_n_pin;

endmodule
