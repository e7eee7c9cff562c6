// ============================================================================
// ldpc_engine_check_memory.sv
// Check-node memory: row states, edge signs, APP signs
// ============================================================================

// Macro m serves lanes 16m .. 16m + 15 with one byte a lane. Per layer l,
// words 16l + 0..7 hold the packed row states and words 16l + 8..15 the edge
// signs. Words 192 + 8 (l mod 2) + w hold the APP signs read in phase 1.
// Edge-sign reads, APP-sign and edge-sign writes of phase 1 fall on odd
// cycles and the write-back's APP-sign reads and state stores on even
// cycles, at fixed distances from their tokens, so they never meet. The
// old-state prefetch for the next layer takes the remaining cycles.
//
// Every macro input comes from a port register. The fixed accesses are
// decoded from the tokens one stage early so that they reach the macros in
// the same cycle as before; a prefetch read goes out in the cycle after it
// is counted.
module ldpc_engine_check_memory
  import ldpc_engine_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // read pipeline
  input  read_token_t        funnel_next_token,
  input  read_token_t        v2c_token,
  input  read_token_t        update_token,
  input  read_token_t        after_update_token,
  input  read_token_t        sign_token,
  input  logic [LANES-1:0]   hard,
  input  logic [LANES-1:0]   v2c_sign,
  output logic [8*LANES-1:0] edge_signs,

  // write-back, one cycle ahead
  input  logic               next_app_sign_read,
  input  logic               next_state_store,
  input  logic [2:0]         next_write_back_word,
  input  logic [3:0]         next_write_back_layer,
  input  logic [8*LANES-1:0] store_data,
  output logic [8*LANES-1:0] app_signs,

  // old-state prefetch
  input  logic               commit,
  input  logic [3:0]         commit_layer,
  input  logic               commit_need,
  output logic               prefetch_ready,
  output logic               old_write,
  output logic [2:0]         old_word,
  output logic [8*LANES-1:0] old_data
);

  // --------------------------------------------------------------------------
  // Sign capture
  // --------------------------------------------------------------------------

  logic [7*LANES-1:0] app_sign_capture;
  logic [7*LANES-1:0] edge_sign_capture;
  logic [LANES-1:0]   v2c_sign_delay [2];

  always_ff @(posedge clk) begin
    v2c_sign_delay[0] <= v2c_sign;
    v2c_sign_delay[1] <= v2c_sign_delay[0];
  end

  // One gated clock for each bit position of a lane's byte. Position 7 is
  // taken straight into the port register.
  logic [6:0] app_capture_clk;
  logic [6:0] edge_capture_clk;

  for (genvar p = 0; p < 7; p++) begin : g_capture
    ldpc_clock_gate u_app_gate (
      .clk         (clk),
      .enable      (update_token.valid && update_token.normal &&
                    ({update_token.index[0], update_token.group} == 3'(p))),
      .test_enable (test_mode),
      .gated_clk   (app_capture_clk[p])
    );

    ldpc_clock_gate u_edge_gate (
      .clk         (clk),
      .enable      (sign_token.valid && sign_token.normal &&
                    ({sign_token.index[0], sign_token.group} == 3'(p))),
      .test_enable (test_mode),
      .gated_clk   (edge_capture_clk[p])
    );

    logic [LANES-1:0] app_bits;
    logic [LANES-1:0] edge_bits;

    always_ff @(posedge app_capture_clk[p]) begin
      app_bits <= hard;
    end

    always_ff @(posedge edge_capture_clk[p]) begin
      edge_bits <= v2c_sign_delay[1];
    end

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign app_sign_capture[7*k + p]  = app_bits[k];
      assign edge_sign_capture[7*k + p] = edge_bits[k];
    end
  end

  // --------------------------------------------------------------------------
  // Fixed accesses of the next cycle
  // --------------------------------------------------------------------------

  // Each one is decoded from the token one stage ahead of the stage that
  // owns the access: the funnel token of the next cycle for the edge-sign
  // read, the update token for the APP-sign write and the sign token for
  // the edge-sign write.
  logic       edge_sign_read;
  logic       app_sign_write;
  logic       edge_sign_write;
  logic       app_sign_read;
  logic       state_store;
  logic [7:0] edge_sign_read_address;
  logic [7:0] app_sign_write_address;
  logic [7:0] edge_sign_write_address;
  logic [7:0] app_sign_read_address;
  logic [7:0] state_store_address;

  assign edge_sign_read  = funnel_next_token.valid && funnel_next_token.normal && funnel_next_token.use_old &&
                           funnel_next_token.index[0] && (funnel_next_token.group == 2'd2) &&
                           (funnel_next_token.index != 4'd15);
  assign app_sign_write  = update_token.valid && update_token.normal &&
                           update_token.index[0] && (update_token.group == 2'd3);
  assign edge_sign_write = sign_token.valid && sign_token.normal &&
                           sign_token.index[0] && (sign_token.group == 2'd3);
  assign app_sign_read   = next_app_sign_read;
  assign state_store     = next_state_store;

  assign edge_sign_read_address  = {funnel_next_token.layer, 4'd8} + 8'(4'(funnel_next_token.index + 4'd1) >> 1);
  assign app_sign_write_address  = {4'hC, update_token.layer[0], update_token.index[3:1]};
  assign edge_sign_write_address = {sign_token.layer, 1'b1, sign_token.index[3:1]};
  assign app_sign_read_address   = {4'hC, next_write_back_layer[0], next_write_back_word};
  assign state_store_address     = {next_write_back_layer, 1'b0, next_write_back_word};

  logic fixed_busy;

  assign fixed_busy = edge_sign_read || app_sign_write || edge_sign_write ||
                      app_sign_read || state_store;

  // Write data sources, selected two cycles ahead. The sign of row group 3
  // of the odd circulant arrives in the same edge as the port register, so
  // it is taken from the capture input.
  logic               write_app;
  logic               write_edge;
  logic [8*LANES-1:0] app_write_data;
  logic [8*LANES-1:0] edge_write_data;

  always_ff @(posedge clk) begin
    write_app  <= v2c_token.valid && v2c_token.normal && v2c_token.index[0] && (v2c_token.group == 2'd3);
    write_edge <= after_update_token.valid && after_update_token.normal &&
                  after_update_token.index[0] && (after_update_token.group == 2'd3);
  end

  for (genvar k = 0; k < LANES; k++) begin : g_write_byte
    assign app_write_data[8*k +: 8]  = {hard[k], app_sign_capture[7*k +: 7]};
    assign edge_write_data[8*k +: 8] = {v2c_sign_delay[1][k], edge_sign_capture[7*k +: 7]};
  end

  // --------------------------------------------------------------------------
  // Old-state prefetch
  // --------------------------------------------------------------------------

  // Order: states 0..4, edge signs 0, states 5..7. The next layer may start
  // once five reads are counted and 14 cycles have passed since its
  // predecessor committed. A counted read reaches the macro one cycle later,
  // in a cycle free of fixed accesses. The remaining reads still meet their
  // deadlines because the write-back takes at most two cycles in any six.
  logic       prefetch_active;
  logic [4:0] prefetch_since;
  logic [3:0] prefetch_items;
  logic [3:0] prefetch_layer;
  logic       prefetch_issue;
  logic [7:0] prefetch_address;
  logic       prefetch_edge;
  logic [2:0] prefetch_word;

  assign prefetch_issue = prefetch_active && (prefetch_since >= 5'd4) && !fixed_busy;
  assign prefetch_edge  = prefetch_items == 4'd5;
  assign prefetch_word  = (prefetch_items < 4'd5) ? prefetch_items[2:0] : 3'(prefetch_items - 4'd1);
  assign prefetch_address = prefetch_edge ? {prefetch_layer, 4'd8} : {prefetch_layer, 1'b0, prefetch_word};
  assign prefetch_ready = (prefetch_items >= 4'd5) && (prefetch_since >= 5'd14);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_active <= 1'b0;
      prefetch_since  <= 5'd0;
      prefetch_items  <= 4'd0;
      prefetch_layer  <= 4'd0;
    end else if (commit) begin
      prefetch_active <= commit_need;
      prefetch_since  <= 5'd1;
      prefetch_items  <= 4'd0;
      prefetch_layer  <= commit_layer;
    end else begin
      if (prefetch_since != 5'd31) begin
        prefetch_since <= prefetch_since + 5'd1;
      end
      if (prefetch_issue) begin
        prefetch_items <= prefetch_items + 4'd1;
        if (prefetch_items == 4'd8) begin
          prefetch_active <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  localparam logic [1:0] RETURN_NONE  = 2'd0;
  localparam logic [1:0] RETURN_EDGE  = 2'd1;
  localparam logic [1:0] RETURN_APP   = 2'd2;
  localparam logic [1:0] RETURN_STATE = 2'd3;

  logic               next_write_enable;
  logic [7:0]         next_address;
  logic [1:0]         next_kind;
  logic [8*LANES-1:0] next_write_data;

  always_comb begin
    next_write_enable = 1'b0;
    next_address      = prefetch_address;
    next_kind         = RETURN_NONE;
    if (edge_sign_read) begin
      next_address = edge_sign_read_address;
      next_kind    = RETURN_EDGE;
    end else if (app_sign_write) begin
      next_write_enable = 1'b1;
      next_address      = app_sign_write_address;
    end else if (edge_sign_write) begin
      next_write_enable = 1'b1;
      next_address      = edge_sign_write_address;
    end else if (app_sign_read) begin
      next_address = app_sign_read_address;
      next_kind    = RETURN_APP;
    end else if (state_store) begin
      next_write_enable = 1'b1;
      next_address      = state_store_address;
    end else if (prefetch_issue) begin
      next_kind = prefetch_edge ? RETURN_EDGE : RETURN_STATE;
    end
  end

  always_comb begin
    if (write_app) begin
      next_write_data = app_write_data;
    end else if (write_edge) begin
      next_write_data = edge_write_data;
    end else begin
      next_write_data = store_data;
    end
  end

  logic               chip_enable;
  logic               write_enable;
  logic [7:0]         address;
  logic [8*LANES-1:0] write_data;
  logic [8*LANES-1:0] read_data;
  logic [1:0]         port_kind;
  logic [2:0]         port_word;
  logic [1:0]         return_kind [2];
  logic [2:0]         return_word [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable  <= 1'b0;
      write_enable <= 1'b0;
      port_kind    <= RETURN_NONE;
    end else begin
      chip_enable  <= fixed_busy || prefetch_issue;
      write_enable <= next_write_enable;
      port_kind    <= next_kind;
    end
    address    <= next_address;
    write_data <= next_write_data;
    port_word  <= prefetch_word;
  end

  for (genvar m = 0; m < LANES / 16; m++) begin : g_macro
    ldpc_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (chip_enable),
      .we    (write_enable),
      .addr  (address),
      .wdata (write_data[128*m +: 128]),
      .rdata (read_data[128*m +: 128])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_kind[0] <= RETURN_NONE;
      return_kind[1] <= RETURN_NONE;
    end else begin
      return_kind[0] <= port_kind;
      return_kind[1] <= return_kind[0];
    end
    return_word[0] <= port_word;
    return_word[1] <= return_word[0];
  end

  logic edge_return_clk;
  logic app_return_clk;

  ldpc_clock_gate u_edge_return_gate (
    .clk         (clk),
    .enable      (return_kind[1] == RETURN_EDGE),
    .test_enable (test_mode),
    .gated_clk   (edge_return_clk)
  );

  ldpc_clock_gate u_app_return_gate (
    .clk         (clk),
    .enable      (return_kind[1] == RETURN_APP),
    .test_enable (test_mode),
    .gated_clk   (app_return_clk)
  );

  always_ff @(posedge edge_return_clk) begin
    edge_signs <= read_data;
  end

  always_ff @(posedge app_return_clk) begin
    app_signs <= read_data;
  end

  assign old_write = return_kind[1] == RETURN_STATE;
  assign old_word  = return_word[1];
  assign old_data  = read_data;

  // The checks start after the first reset, because the synchronised reset
  // is itself unknown for the first two edges of a simulation.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // fixed accesses are placed on distinct cycles
  logic [4:0] fixed_requests;

  assign fixed_requests = {edge_sign_read, app_sign_write, edge_sign_write, app_sign_read, state_store};

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (fixed_requests & (fixed_requests - 5'd1)) == 5'd0);

endmodule
