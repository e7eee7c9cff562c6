// ============================================================================
// reset_sync_async_bad.sv
// Reset synchroniser with an asynchronous clear, bad case
// ============================================================================

module ldpc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign rst_out_n = stage_2;

endmodule
