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
  input  logic [2:0] edge_select,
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
  input  logic [2:0] store_word,
  output logic [7:0] store_byte
);

  // --------------------------------------------------------------------------
  // Row state
  // --------------------------------------------------------------------------

  logic [4:0]  magnitude;
  logic        update_parity;
  logic [14:0] final_head;
  logic [14:0] old_state;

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
    .store_word        (store_word),
    .store_byte        (store_byte),
    .old_byte          (old_byte),
    .old_group         (funnel_group),
    .old_state         (old_state)
  );

  // --------------------------------------------------------------------------
  // Check-to-variable magnitude from a row state
  // --------------------------------------------------------------------------

  function automatic logic [3:0] c2v_magnitude(input logic [14:0] state,
                                               input logic [3:0]  index,
                                               input logic [2:0]  beta);
    logic [4:0] chosen;
    logic [5:0] reduced;
    chosen  = (state[13:10] == index) ? state[9:5] : state[4:0];
    reduced = {1'b0, chosen} - {3'd0, beta};
    if (reduced[5]) begin
      return 4'd0;
    end else if (reduced[4:0] > 5'd8) begin
      return 4'd8;
    end else begin
      return reduced[3:0];
    end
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

  logic [3:0] old_magnitude;
  logic       old_sign_product;

  always_ff @(posedge clk) begin
    old_magnitude    <= funnel_use_old ? c2v_magnitude(old_state, funnel_index, offset) : 4'd0;
    old_sign_product <= old_state[14];
  end

  // --------------------------------------------------------------------------
  // Variable-to-check stage
  // --------------------------------------------------------------------------

  logic       old_negative;
  logic [6:0] app_wide;
  logic [6:0] c2v_wide;
  logic [6:0] difference;
  logic [5:0] v2c_next;
  logic [5:0] v2c_negated;

  assign old_negative = old_sign_product ^ edge_signs[edge_select];
  assign app_wide     = {app[5], app};
  assign c2v_wide     = old_negative ? -{3'd0, old_magnitude} : {3'd0, old_magnitude};
  assign difference   = app_wide - c2v_wide;
  assign v2c_next     = sat31(difference);
  assign v2c_negated  = -v2c_next;

  always_ff @(posedge clk) begin
    v2c       <= v2c_next;
    magnitude <= v2c_next[5] ? v2c_negated[4:0] : v2c_next[4:0];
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
