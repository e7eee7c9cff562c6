// ============================================================================
// clock_gate_map.v
// Maps the clock gate wrapper onto the kit's ICG cell
// ============================================================================

module ldpc_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
