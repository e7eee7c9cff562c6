// ============================================================================
// ldpc_engine_app_memory.sv
// APP memory, six bit planes of 128 LLRs
// ============================================================================

// Word 2j holds slices 4j and 4j + 1 of block j, word 2j + 1 slices 4j + 2
// and 4j + 3. LLR p of a word is at [6p+5:6p] of the data buses; macro b
// holds bit b of every LLR.
module ldpc_engine_app_memory (
  input  logic          clk,

  input  logic          read_valid,
  input  logic [7:0]    read_address,
  input  logic          write_valid,
  input  logic [7:0]    write_address,
  input  logic [767:0]  write_data,

  // block register: word 0 then word 1 of a block read
  input  logic          capture_low,
  input  logic          capture_block,
  input  logic          test_mode,
  output logic [1535:0] block
);

  logic         chip_enable;
  logic [7:0]   address;
  logic [127:0] plane_write [6];
  logic [127:0] plane_read  [6];
  logic [767:0] read_word;
  logic [767:0] low_word;

  assign chip_enable = read_valid | write_valid;
  assign address     = write_valid ? write_address : read_address;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      for (int p = 0; p < 128; p++) begin
        plane_write[b][p] = write_data[6*p + b];
        read_word[6*p + b] = plane_read[b][p];
      end
    end
  end

  for (genvar b = 0; b < 6; b++) begin : g_plane
    ldpc_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (chip_enable),
      .we    (write_valid),
      .addr  (address),
      .wdata (plane_write[b]),
      .rdata (plane_read[b])
    );
  end

  logic low_clk;
  logic block_clk;

  ldpc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (capture_low),
    .test_enable (test_mode),
    .gated_clk   (low_clk)
  );

  ldpc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (capture_block),
    .test_enable (test_mode),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= read_word;
  end

  always_ff @(posedge block_clk) begin
    block <= {read_word, low_word};
  end

endmodule
