// ============================================================================
// ldpc_engine_write_back.sv
// Phase-2 sequencing and APP write-back of a layer
// ============================================================================

// Phase 2 of a layer starts a fixed distance behind its last block read.
// Count 0 is the cycle in which the V2C token of the last circulant's row
// group 0 is seen; count n reads V2C entry n - 1, so the entry's sum is
// formed at count n + 2 and row groups 0 and 1 (2 and 3) go out as one word
// at count 4c + 5 (4c + 7), always an odd cycle. The check-node memory
// accesses are given out one cycle ahead (from the funnel token and the
// next count) because the memory port registers them.
module ldpc_engine_write_back
  import ldpc_code_pkg::*;
  import ldpc_engine_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic               clk,
  input  logic               rst_n,

  input  read_token_t        funnel_token,
  input  read_token_t        v2c_token,
  input  logic [6*LANES-1:0] app_new,

  // V2C reads and lane tokens
  output logic               v2c_read,
  output logic [5:0]         v2c_address,
  output write_token_t       magnitude_token,
  output write_token_t       sum_token,
  output write_token_t       write_token,

  // APP writes, rotation and scoreboard
  output logic               write_valid,
  output logic [7:0]         write_address,
  output logic [767:0]       write_data,
  output logic               update,
  output logic [6:0]         update_block,
  output logic [7:0]         update_shift,

  // check-node memory, one cycle ahead
  output logic               next_app_sign_read,
  output logic               next_state_store,
  output logic [2:0]         next_memory_word,
  output logic [3:0]         next_memory_layer,
  output logic [7:0]         store_select,

  output logic               busy
);

  logic       trigger;
  logic       next_trigger;
  logic       active;
  logic [6:0] count;
  logic [3:0] layer;
  logic [5:0] entry;
  logic       next_active;
  logic [6:0] next_count;
  logic [3:0] next_layer;
  logic [5:0] next_entry;

  assign trigger      = v2c_token.valid && v2c_token.normal &&
                        (v2c_token.index == 4'd15) && (v2c_token.group == 2'd0);
  assign next_trigger = funnel_token.valid && funnel_token.normal &&
                        (funnel_token.index == 4'd15) && (funnel_token.group == 2'd0);

  always_comb begin
    next_active = active;
    next_count  = count;
    next_layer  = layer;
    next_entry  = entry;
    if (!rst_n) begin
      next_active = 1'b0;
      next_count  = 7'd0;
      next_layer  = 4'd0;
    end else if (trigger) begin
      next_active = 1'b1;
      next_count  = 7'd1;
      next_layer  = v2c_token.layer;
      next_entry  = 6'd0;
    end else if (active) begin
      next_active = count != 7'd64;
      next_count  = count + 7'd1;
      next_entry  = entry + 6'd1;
    end
  end

  // entry = count - 1 while active
  always_ff @(posedge clk) begin
    active <= next_active;
    count  <= next_count;
    layer  <= next_layer;
    entry  <= next_entry;
  end

  // --------------------------------------------------------------------------
  // Schedule ROM for the write addresses
  // --------------------------------------------------------------------------

  logic [7:0] rom_index;
  logic [6:0] rom_block;
  logic [7:0] rom_shift;
  logic       rom_first;
  logic       rom_last;
  logic [6:0] block;
  logic [7:0] shift;

  ldpc_schedule_rom u_rom (
    .clk            (clk),
    .index          (rom_index),
    .block          (rom_block),
    .shift          (rom_shift),
    .first_in_layer (rom_first),
    .last_in_layer  (rom_last)
  );

  always_ff @(posedge clk) begin
    if (active && count[1:0] == 2'd1) begin
      rom_index <= {layer, count[5:2]};
    end
    if (active && count[1:0] == 2'd0) begin
      block <= rom_block;
      shift <= rom_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Tokens
  // --------------------------------------------------------------------------

  write_token_t read_token;

  assign read_token.valid   = active;
  assign read_token.layer   = layer;
  assign read_token.index   = entry[5:2];
  assign read_token.group   = entry[1:0];

  assign v2c_read    = active;
  assign v2c_address = entry;

  always_ff @(posedge clk) begin
    magnitude_token <= read_token;
    sum_token       <= magnitude_token;
    write_token     <= sum_token;
    if (!rst_n) begin
      magnitude_token.valid <= 1'b0;
      sum_token.valid       <= 1'b0;
      write_token.valid     <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Write words
  // --------------------------------------------------------------------------

  logic [6*LANES-1:0] app_previous;

  always_ff @(posedge clk) begin
    app_previous <= app_new;
  end

  assign write_valid   = write_token.valid && write_token.group[0];
  assign write_address = {block, write_token.group[1]};
  assign write_data    = {app_new, app_previous};
  assign update        = write_token.valid && (write_token.group == 2'd3);
  assign update_block  = block;
  assign update_shift  = shift;

  // --------------------------------------------------------------------------
  // Check-node memory accesses
  // --------------------------------------------------------------------------

  // APP signs of word w are read at count 8w, states stored at count 8w + 6
  // while row group 0 is at the head of the final bank.
  assign next_app_sign_read = next_trigger || (next_active && next_count[2:0] == 3'd0 && !next_count[6]);
  assign next_state_store   = next_active && (next_count[2:0] == 3'd6);
  assign next_memory_word   = next_trigger ? 3'd0 : next_count[5:3];
  assign next_memory_layer  = next_trigger ? funnel_token.layer : next_layer;

  // The store word is taken from the final bank one cycle before the store,
  // at count 8w + 5, so its one-hot select is set at count 8w + 4.
  always_ff @(posedge clk) begin
    if (active && count[2:0] == 3'd4) begin
      store_select <= 8'b1 << count[5:3];
    end
  end

  assign busy = trigger || active || magnitude_token.valid || sum_token.valid || write_token.valid;

  // The checks start after the first reset, because the synchronised reset
  // is itself unknown for the first two edges of a simulation.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // the next layer's phase 2 starts no earlier than the last V2C read
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !trigger || !active || (count == 7'd64));

endmodule
