// ============================================================================
// ldpc_engine_funnel.sv
// 64-LLR window out of two adjacent slices
// ============================================================================

// Window g of a block read with distance d holds stored positions
// 64g + d .. 64g + d + 63 (cyclic). The shifter works on whole LLRs in four
// radix-4 stages (steps of 64, 16, 4 and 1), each an AND-OR of one-hot
// selects, and each stage keeps only the LLRs that later stages can still
// reach (127, 79, 67, then 64). The selects are decoded from the distance
// and row group of the next cycle and registered, so that their wide fanout
// starts at a flop.
module ldpc_engine_funnel (
  input  logic          clk,
  input  logic [1535:0] block,
  input  logic [7:0]    next_distance,
  input  logic [1:0]    next_group,
  output logic [383:0]  window
);

  function automatic logic [3:0] one_hot(input logic [1:0] value);
    return 4'b0001 << value;
  endfunction

  function automatic logic [5:0] pick(input logic [3:0] select,
                                      input logic [5:0] a,
                                      input logic [5:0] b,
                                      input logic [5:0] c,
                                      input logic [5:0] d);
    return ({6{select[0]}} & a) | ({6{select[1]}} & b) |
           ({6{select[2]}} & c) | ({6{select[3]}} & d);
  endfunction

  logic [7:0]   start;
  logic [3:0]   select_64;
  logic [3:0]   select_16;
  logic [3:0]   select_4;
  logic [3:0]   select_1;
  logic [5:0]   stage_64 [127];
  logic [5:0]   stage_16 [79];
  logic [5:0]   stage_4  [67];
  logic [383:0] selected;

  assign start = {next_distance[7:6] + next_group, next_distance[5:0]};

  always_ff @(posedge clk) begin
    select_64 <= one_hot(start[7:6]);
    select_16 <= one_hot(start[5:4]);
    select_4  <= one_hot(start[3:2]);
    select_1  <= one_hot(start[1:0]);
  end

  for (genvar i = 0; i < 127; i++) begin : g_stage_64
    assign stage_64[i] = pick(select_64,
                              block[6*i +: 6],
                              block[6*((i + 64) % 256) +: 6],
                              block[6*((i + 128) % 256) +: 6],
                              block[6*((i + 192) % 256) +: 6]);
  end

  for (genvar i = 0; i < 79; i++) begin : g_stage_16
    assign stage_16[i] = pick(select_16, stage_64[i], stage_64[i + 16], stage_64[i + 32], stage_64[i + 48]);
  end

  for (genvar i = 0; i < 67; i++) begin : g_stage_4
    assign stage_4[i] = pick(select_4, stage_16[i], stage_16[i + 4], stage_16[i + 8], stage_16[i + 12]);
  end

  for (genvar i = 0; i < 64; i++) begin : g_stage_1
    assign selected[6*i +: 6] = pick(select_1, stage_4[i], stage_4[i + 1], stage_4[i + 2], stage_4[i + 3]);
  end

  always_ff @(posedge clk) begin
    window <= selected;
  end

endmodule
