// ============================================================================
// ldpc_engine_lane.sv
// Check-node lane: message arithmetic and row state
// ============================================================================

module ldpc_engine_lane (
  input  logic       clk,
  input  logic       building_clk,
  input  logic       final_clk,
  input  logic [7:0] old_clk,
  input  logic [2:0] offset,

  // funnel stage: old check-to-variable magnitude
  input  logic [3:0] funnel_index,
  input  logic [1:0] funnel_group,
  input  logic       funnel_use_old,

  // variable-to-check stage
  input  logic [5:0] app,
  input  logic [7:0] edge_signs,
  input  logic [7:0] edge_select,
  output logic [5:0] v2c,
  output logic       hard,

  // row-state update stage
  input  logic       update_valid,
  input  logic       update_first,
  input  logic       update_last,
  input  logic       update_load_final,
  input  logic [3:0] update_index,
  output logic       check_fail,

  // old state load
  input  logic [7:0] old_byte,

  // write-back: magnitude stage
  input  logic [3:0] magnitude_index,

  // write-back: sum stage
  input  logic       sum_valid,
  input  logic [5:0] v2c_read,
  input  logic [7:0] app_signs,
  input  logic [2:0] app_select,
  output logic [5:0] app_new,
  output logic       sign_change,

  // state store
  input  logic [7:0] store_select,
  output logic [7:0] store_byte
);

  // --------------------------------------------------------------------------
  // Row state
  // --------------------------------------------------------------------------

  logic [4:0]  magnitude;
  logic        update_parity;
  logic [14:0] final_head;
  logic [59:0] old_states;

  ldpc_engine_row_state u_row_state (
    .building_clk      (building_clk),
    .final_clk         (final_clk),
    .old_clk           (old_clk),
    .update_first      (update_first),
    .update_load_final (update_load_final),
    .update_index      (update_index),
    .update_magnitude  (magnitude),
    .update_sign       (v2c[5]),
    .update_hard       (hard),
    .update_parity     (update_parity),
    .final_head        (final_head),
    .store_select      (store_select),
    .store_byte        (store_byte),
    .old_byte          (old_byte),
    .old_states        (old_states)
  );

  // --------------------------------------------------------------------------
  // Check-to-variable magnitude from a row state
  // --------------------------------------------------------------------------

  // The clip limits are compared in parallel with the subtraction.
  function automatic logic [3:0] clip(input logic [4:0] chosen,
                                      input logic [2:0] beta);
    logic [4:0] reduced;
    reduced = chosen - {2'd0, beta};
    if (chosen <= {2'd0, beta}) begin
      return 4'd0;
    end else if (chosen > {2'b01, beta}) begin
      return 4'd8;
    end else begin
      return reduced[3:0];
    end
  endfunction

  function automatic logic [4:0] choose(input logic [14:0] state,
                                        input logic [3:0]  index);
    return (state[13:10] == index) ? state[9:5] : state[4:0];
  endfunction

  function automatic logic [3:0] c2v_magnitude(input logic [14:0] state,
                                               input logic [3:0]  index,
                                               input logic [2:0]  beta);
    return clip(choose(state, index), beta);
  endfunction

  function automatic logic [5:0] sat31(input logic [6:0] value);
    if (!value[6] && value[5]) begin
      return 6'sd31;
    end else if (value[6] && !value[5]) begin
      return -6'sd31;
    end else begin
      return value[5:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Funnel stage
  // --------------------------------------------------------------------------

  // The minimum of every row group is chosen before the row-group select,
  // so the select fans out to five bits instead of fifteen.
  logic [3:0] old_magnitude;
  logic       old_sign_product;
  logic [4:0] old_chosen [4];
  logic [4:0] old_minimum;

  for (genvar g = 0; g < 4; g++) begin : g_old_choose
    assign old_chosen[g] = choose(old_states[15*g +: 15], funnel_index);
  end

  assign old_minimum = old_chosen[funnel_group];

  always_ff @(posedge clk) begin
    old_magnitude    <= funnel_use_old ? clip(old_minimum, offset) : 4'd0;
    old_sign_product <= old_states[15*funnel_group + 14];
  end

  // --------------------------------------------------------------------------
  // Variable-to-check stage
  // --------------------------------------------------------------------------

  // Both signs of the old message are worked out ahead of the edge-sign
  // select, which arrives late from its one-hot register.
  logic       old_negative;
  logic [6:0] app_wide;
  logic [6:0] magnitude_wide;
  logic [5:0] v2c_plus;
  logic [5:0] v2c_minus;
  logic [5:0] plus_negated;
  logic [5:0] minus_negated;
  logic [4:0] magnitude_plus;
  logic [4:0] magnitude_minus;

  assign old_negative    = old_sign_product ^ (|(edge_signs & edge_select));
  assign app_wide        = {app[5], app};
  assign magnitude_wide  = {3'd0, old_magnitude};
  assign v2c_plus        = sat31(app_wide + magnitude_wide);
  assign v2c_minus       = sat31(app_wide - magnitude_wide);
  assign plus_negated    = -v2c_plus;
  assign minus_negated   = -v2c_minus;
  assign magnitude_plus  = v2c_plus[5] ? plus_negated[4:0] : v2c_plus[4:0];
  assign magnitude_minus = v2c_minus[5] ? minus_negated[4:0] : v2c_minus[4:0];

  always_ff @(posedge clk) begin
    v2c       <= old_negative ? v2c_plus : v2c_minus;
    magnitude <= old_negative ? magnitude_plus : magnitude_minus;
    hard      <= app[5];
  end

  // --------------------------------------------------------------------------
  // Row-state update stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    check_fail <= update_valid & update_last & update_parity;
  end

  // --------------------------------------------------------------------------
  // Write-back magnitude stage
  // --------------------------------------------------------------------------

  logic [3:0] new_magnitude;
  logic       new_sign_product;

  always_ff @(posedge clk) begin
    new_magnitude    <= c2v_magnitude(final_head, magnitude_index, offset);
    new_sign_product <= final_head[14];
  end

  // --------------------------------------------------------------------------
  // Write-back sum stage
  // --------------------------------------------------------------------------

  logic       new_negative;
  logic [6:0] read_wide;
  logic [6:0] new_wide;
  logic [6:0] sum;

  assign new_negative = new_sign_product ^ v2c_read[5];
  assign read_wide    = {v2c_read[5], v2c_read};
  assign new_wide     = new_negative ? -{3'd0, new_magnitude} : {3'd0, new_magnitude};
  assign sum          = read_wide + new_wide;

  always_ff @(posedge clk) begin
    app_new     <= sat31(sum);
    sign_change <= sum_valid & (sum[6] ^ app_signs[app_select]);
  end

endmodule
