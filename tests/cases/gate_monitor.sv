// ============================================================================
// gate_monitor.sv : clock gate edge counts for the gate closing check
// ============================================================================

`timescale 1ns/1ps

module gate_monitor (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  longint open_edges    = 0;
  longint closed_edges  = 0;
  longint gated_edges   = 0;
  longint wrong_edges   = 0;
  longint checked_edges = 0;
  longint checked_gated = 0;
  logic   edge_enable   = 1'b0;

  // edge counts
  always @(posedge clk) begin
    edge_enable = enable;
    if (enable) begin
      open_edges++;
    end else begin
      closed_edges++;
    end
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // edge by edge
  // A gated edge belongs to the clk edge before it, so each clk edge is
  // judged at the falling edge that follows it, and the last one at the end.
  task automatic judge_edge();
    if (checked_edges != open_edges + closed_edges) begin
      if (gated_edges - checked_gated != longint'(edge_enable)) begin
        wrong_edges++;
      end
      checked_edges = open_edges + closed_edges;
      checked_gated = gated_edges;
    end
  endtask

  always @(negedge clk) begin
    judge_edge();
  end

  final begin
    judge_edge();
    $display("GATE %m %0d %0d %0d %0d", open_edges, closed_edges, gated_edges, wrong_edges);
  end

endmodule

module scan_monitor (
  input logic clk,
  input logic scan_en
);

  longint scan_edges = 0;
  longint scan_rises = 0;
  longint all_edges  = 0;

  always @(posedge clk) begin
    all_edges++;
    if (scan_en) begin
      scan_edges++;
    end
  end

  always @(posedge scan_en) begin
    scan_rises++;
  end

  final begin
    $display("SCAN %m %0d %0d %0d", scan_edges, scan_rises, all_edges);
  end

endmodule

bind ddc_clock_gate gate_monitor u_gate_monitor (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);

bind kindula_ddc scan_monitor u_scan_monitor (
  .clk     (clk),
  .scan_en (scan_en)
);
