// ============================================================================
// ldpc_engine_v2c_buffer.sv
// Variable-to-check message buffer, six bit planes
// ============================================================================

module ldpc_engine_v2c_buffer #(
  parameter int LANES = 64
) (
  input  logic               clk,
  input  logic               write_valid,
  input  logic [5:0]         write_address,
  input  logic [6*LANES-1:0] write_data,
  input  logic               read_valid,
  input  logic [5:0]         read_address,
  output logic [6*LANES-1:0] read_data
);

  logic [LANES-1:0] plane_write [6];
  logic [LANES-1:0] plane_read  [6];

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      for (int k = 0; k < LANES; k++) begin
        plane_write[b][k]  = write_data[6*k + b];
        read_data[6*k + b] = plane_read[b][k];
      end
    end
  end

  for (genvar b = 0; b < 6; b++) begin : g_plane
    ldpc_rf_64x64 u_rf (
      .clk          (clk),
      .write_enable (write_valid),
      .write_addr   (write_address),
      .write_data   (plane_write[b]),
      .read_enable  (read_valid),
      .read_addr    (read_address),
      .read_data    (plane_read[b])
    );
  end

endmodule
