// ============================================================================
// ldpc_reset_sync.sv
// Reset synchroniser, both edges synchronous
// ============================================================================

module ldpc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // The raw reset feeds the first stage's D pin rather than an asynchronous
  // clear, so assertion and release both reach the domain on a clock edge
  // and are timed like ordinary data.
  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= rst_in_n;
    stage_2 <= stage_1;
  end

  assign rst_out_n = stage_2;

endmodule
