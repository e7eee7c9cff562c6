// ============================================================================
// ldpc_dec_passthrough.sv
// Two-stage register pipeline of the downstream bus
// ============================================================================

module ldpc_dec_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_parity,
  input  logic         in_valid,
  output logic [511:0] out_data,
  output logic [7:0]   out_parity,
  output logic         out_valid
);

  logic [511:0] stage_1_data;
  logic [7:0]   stage_1_parity;
  logic         stage_1_valid;
  logic [511:0] stage_2_data;
  logic [7:0]   stage_2_parity;
  logic         stage_2_valid;

  // data and parity, no reset
  always_ff @(posedge clk) begin
    stage_1_data   <= in_data;
    stage_1_parity <= in_parity;
    stage_2_data   <= stage_1_data;
    stage_2_parity <= stage_1_parity;
  end

  // valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
    end else begin
      stage_1_valid <= in_valid;
      stage_2_valid <= stage_1_valid;
    end
  end

  assign out_data   = stage_2_data;
  assign out_parity = stage_2_parity;
  assign out_valid  = stage_2_valid;

endmodule
