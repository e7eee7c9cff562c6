// ============================================================================
// ldpc_dec_channel_buffer.sv
// Channel LLR memory of seven macros and load bus register
// ============================================================================

module ldpc_dec_channel_buffer (
  input  logic         clk,
  input  logic         rst_n,
  // write from the packer
  input  logic [3:0]   slice_load,
  input  logic [63:0]  slice_data,
  input  logic         write_valid,
  input  logic [10:0]  write_address,
  // read from the load sequencer
  input  logic         read_valid,
  input  logic         read_pad,
  input  logic [10:0]  read_address,
  input  logic [3:0]   read_engine,
  output logic         read_grant,
  // load bus
  output logic [255:0] load_data,
  output logic [3:0]   load_valid
);

  localparam int MACROS = 7;

  logic [MACROS-1:0] write_hit;
  logic [MACROS-1:0] read_hit;
  logic              conflict;
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [7:0]        macro_addr [MACROS];
  logic [255:0]      macro_wdata;
  logic [255:0]      macro_rdata [MACROS];
  logic [MACROS-1:0] select_0;
  logic [MACROS-1:0] select_1;
  logic [MACROS-1:0] select_2;
  logic [3:0]        engine_0;
  logic [3:0]        engine_1;
  logic [3:0]        engine_2;
  logic [255:0]      read_word;

  // macro decode
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_hit[m] = write_valid & (write_address[10:8] == 3'(m));
      read_hit[m]  = read_valid & ~read_pad & (read_address[10:8] == 3'(m));
    end
  end

  // the write goes first and a read of the same macro waits one cycle
  assign conflict   = |(write_hit & read_hit);
  assign read_grant = read_valid & ~conflict;

  // macro control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      macro_ce <= write_hit | read_hit;
      macro_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (write_hit[m]) begin
        macro_addr[m] <= write_address[7:0];
      end else if (read_hit[m]) begin
        macro_addr[m] <= read_address[7:0];
      end
    end
  end

  // The write data register is filled a slice at a time and written with the
  // last slice. The first slice of the next word may load on the edge that
  // writes the macro, which still takes the old value.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (slice_load[b]) begin
        macro_wdata[64*b +: 64] <= slice_data;
      end
    end
  end

  // macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    ldpc_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (macro_wdata),
      .rdata (macro_rdata[m])
    );
  end

  // read pipeline: control register, macro, read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_0 <= '0;
      select_1 <= '0;
      select_2 <= '0;
      engine_0 <= '0;
      engine_1 <= '0;
      engine_2 <= '0;
    end else begin
      select_0 <= read_grant ? read_hit : '0;
      select_1 <= select_0;
      select_2 <= select_1;
      engine_0 <= read_grant ? read_engine : 4'd0;
      engine_1 <= engine_0;
      engine_2 <= engine_1;
    end
  end

  // read multiplexer, pad words select no macro and read as zero
  always_comb begin
    read_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_word = read_word | (macro_rdata[m] & {256{select_2[m]}});
    end
  end

  // load bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 4'd0;
    end else begin
      load_valid <= engine_2;
    end
  end

  always_ff @(posedge clk) begin
    if (|engine_2) begin
      load_data <= read_word;
    end
  end

endmodule
