// ============================================================================
// ldpc_engine_row_state.sv
// Old, building and final row-state banks of one lane
// ============================================================================

// A row state is packed as {sign product, index, min2, min1} (15 bits). The
// building and final banks rotate by one row group per update, so the row
// group in use is always at a fixed position and no read multiplexer sits in
// the minimum-pair loop. Each bank runs on its own gated clock instead of
// load enables: building_clk ticks with every update, final_clk with every
// load or advance, and old_clk[w] with every write of byte w.
module ldpc_engine_row_state (
  input  logic        building_clk,
  input  logic        final_clk,
  input  logic [7:0]  old_clk,

  // building bank update
  input  logic        update_first,
  input  logic        update_load_final,
  input  logic [3:0]  update_index,
  input  logic [4:0]  update_magnitude,
  input  logic        update_sign,
  input  logic        update_hard,
  output logic        update_parity,

  // final bank
  output logic [14:0] final_head,
  input  logic [7:0]  store_select,
  output logic [7:0]  store_byte,

  // old bank
  input  logic [7:0]  old_byte,
  output logic [59:0] old_states
);

  logic [14:0] building [4];
  logic        parity   [4];
  logic [14:0] final_bank [4];
  logic [59:0] old_bank;

  // minimum-pair update of the head row group
  logic [4:0]  head_min1;
  logic [4:0]  head_min2;
  logic [3:0]  head_index;
  logic        head_sign;
  logic        head_parity;
  logic        below_min1;
  logic        below_min2;
  logic [14:0] updated;

  assign head_min1   = building[0][4:0] | {5{update_first}};
  assign head_min2   = building[0][9:5] | {5{update_first}};
  assign head_index  = building[0][13:10] & {4{~update_first}};
  assign head_sign   = building[0][14] & ~update_first;
  assign head_parity = parity[0] & ~update_first;

  assign below_min1 = update_magnitude < head_min1;
  assign below_min2 = update_magnitude < head_min2;

  assign updated[4:0]   = below_min1 ? update_magnitude : head_min1;
  assign updated[9:5]   = below_min1 ? head_min1 : (below_min2 ? update_magnitude : head_min2);
  assign updated[13:10] = below_min1 ? update_index : head_index;
  assign updated[14]    = head_sign ^ update_sign;
  assign update_parity  = head_parity ^ update_hard;

  always_ff @(posedge building_clk) begin
    building[0] <= building[1];
    building[1] <= building[2];
    building[2] <= building[3];
    building[3] <= updated;
    parity[0]   <= parity[1];
    parity[1]   <= parity[2];
    parity[2]   <= parity[3];
    parity[3]   <= update_parity;
  end

  // final bank, loaded from the last circulant of a layer
  always_ff @(posedge final_clk) begin
    final_bank[0] <= final_bank[1];
    final_bank[1] <= final_bank[2];
    final_bank[2] <= final_bank[3];
    final_bank[3] <= update_load_final ? updated : final_bank[0];
  end

  assign final_head = final_bank[3];

  // Stores reach the memory when row group 0 is at the head. The store byte
  // is registered one cycle earlier, one rotation before, when the bank
  // holds row groups 0 to 3 in order.
  logic [63:0] final_packed;

  assign final_packed = {4'd0, final_bank[3], final_bank[2], final_bank[1], final_bank[0]};

  always_comb begin
    store_byte = 8'd0;
    for (int w = 0; w < 8; w++) begin
      store_byte = store_byte | (final_packed[8*w +: 8] & {8{store_select[w]}});
    end
  end

  // old bank, written a byte at a time from the check-node memory
  for (genvar w = 0; w < 7; w++) begin : g_old_byte
    logic [7:0] value;

    always_ff @(posedge old_clk[w]) begin
      value <= old_byte;
    end

    assign old_bank[8*w +: 8] = value;
  end

  logic [3:0] old_top;

  always_ff @(posedge old_clk[7]) begin
    old_top <= old_byte[3:0];
  end

  assign old_bank[59:56] = old_top;

  assign old_states = old_bank;

endmodule
