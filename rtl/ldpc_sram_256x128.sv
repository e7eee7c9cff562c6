// ============================================================================
// ldpc_sram_256x128.sv
// Single-port 256x128 SRAM with registered read data
// ============================================================================

module ldpc_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // read data register next to the macro
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
