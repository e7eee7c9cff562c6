// ============================================================================
// ldpc_sync2.sv
// Two-flop synchroniser for one level signal
// ============================================================================

module ldpc_sync2 (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= async_in;
      stage_2 <= stage_1;
    end
  end

  assign sync_out = stage_2;

endmodule
