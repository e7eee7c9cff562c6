// ============================================================================
// ldpc_rf_64x64.sv
// Two-port 64x64 register file with registered read data
// ============================================================================

module ldpc_rf_64x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic [63:0] macro_rdata;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (macro_rdata)
  );

  // read data register next to the macro
  always_ff @(posedge clk) begin
    read_data <= macro_rdata;
  end

endmodule
