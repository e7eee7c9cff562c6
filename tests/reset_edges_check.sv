// ============================================================================
// reset_edges_check.sv
// Synchronised resets change only on their clock edge
// ============================================================================

module reset_edges_check (
  input logic clk,
  input logic rst_out_n
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime last_edge;
  int      changes;
  int      off_edge;

  initial begin
    last_edge = -1.0;
    changes   = 0;
    off_edge  = 0;
  end

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  // The output is a flop, so it may only move in the time step of an edge.
  // Time 0 is left out because the initial values settle there.
  always @(rst_out_n) begin
    if ($realtime > 0.0) begin
      changes = changes + 1;
      if ($realtime != last_edge) begin
        off_edge = off_edge + 1;
        $error("reset %m changed to %b off the clock edge, last clock edge at %0.3f ns", rst_out_n, last_edge);
      end
    end
  end

  final begin
    $display("RESET EDGES %m: %0d changes, %0d off the clock edge", changes, off_edge);
  end

endmodule

// synchroniser outputs
bind ldpc_reset_sync reset_edges_check u_reset_edges_check (
  .clk       (clk),
  .rst_out_n (rst_out_n)
);

// engine reset port register
bind ldpc_engine reset_edges_check u_reset_edges_check (
  .clk       (clk),
  .rst_out_n (rst_n)
);
