// ============================================================================
// ldpc_engine_sequencer.sv
// Job control, layer sequencer and read pipeline tokens
// ============================================================================

module ldpc_engine_sequencer
  import ldpc_code_pkg::*;
  import ldpc_engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // job port, already registered
  input  logic        start,
  input  logic [4:0]  cap_in,
  input  logic [2:0]  offset_in,
  input  logic        stop_in,
  input  logic        abort_in,
  input  logic        grant_raw,
  input  logic        grant_in,
  output logic        done,
  output logic [9:0]  status,
  output logic        stopped,
  output logic        unload_request,
  output logic [2:0]  offset,

  // load and unload
  output logic        load_start,
  input  logic        load_done,
  output logic        unload_start,
  input  logic        unload_last,

  // APP reads and block register
  output logic        read_valid,
  output logic [7:0]  read_address,
  output logic        last_read,
  output logic        capture_low,
  output logic        capture_block,
  output read_token_t funnel_next_token,
  output logic [7:0]  funnel_next_distance,

  // read pipeline tokens by stage
  output read_token_t funnel_token,
  output read_token_t v2c_token,
  output read_token_t update_token,
  output read_token_t after_update_token,
  output read_token_t sign_token,

  // write-back
  input  logic        write_back_update,
  input  logic [6:0]  write_back_block,
  input  logic [7:0]  write_back_shift,
  input  logic        write_back_busy,

  // termination
  output logic        syndrome_start,
  input  logic        iteration_end,
  input  logic        iteration_early,
  input  logic        syndrome_end,
  input  logic        syndrome_ok,

  // old-state prefetch for the next layer
  output logic        commit,
  output logic [3:0]  commit_layer,
  output logic        commit_need,
  input  logic        prefetch_ready
);

  // --------------------------------------------------------------------------
  // Job state
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DECODE,
    DRAIN,
    SYNDROME,
    REQUEST,
    UNLOAD
  } job_state_t;

  job_state_t state;
  logic [4:0] cap;
  logic       halt;
  logic       stop_seen;
  logic       abort_seen;
  logic [4:0] iterations;
  logic       decoded;
  logic       early;
  logic       capped;
  logic       pressure;
  logic       flushed;

  assign status = {flushed, pressure, capped, early, decoded, iterations};

  // --------------------------------------------------------------------------
  // Issue counters, schedule ROM, scoreboard and rotation table
  // --------------------------------------------------------------------------

  logic       odd;
  logic       hold;
  logic [3:0] layer;
  logic [3:0] index;
  logic [4:0] iteration;
  logic       issue_done;
  logic       decision_pending;
  logic [7:0] rom_index;
  logic [7:0] syndrome_count;
  logic [5:0] unload_count;
  logic [6:0] rom_block;
  logic [7:0] rom_shift;
  logic       rom_first;
  logic       rom_last;
  logic [BLOCKS-1:0] scoreboard;
  logic [8*BLOCKS-1:0] rotation;

  ldpc_schedule_rom u_rom (
    .clk            (clk),
    .index          (rom_index),
    .block          (rom_block),
    .shift          (rom_shift),
    .first_in_layer (rom_first),
    .last_in_layer  (rom_last)
  );

  // Reads go out on even cycles and write-backs on odd ones; a decision is
  // taken on the odd cycle before its read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= ~odd;
    end
  end

  logic use_old;
  logic start_ok;
  logic commit_ok;
  logic decide_normal;
  logic decide_syndrome;
  logic decide_unload;
  logic decide;

  // A layer that needs its old state starts only once the prefetch allows
  // it. The last circulant of layer 0 waits for the early-stop decision of
  // the previous iteration, so a layer of an iteration that will be dropped
  // never reaches the write-back.
  assign use_old   = iteration >= 5'd2;
  assign start_ok  = (index != 4'd0) || !use_old || prefetch_ready;
  assign commit_ok = !((index == 4'd15) && (layer == 4'd0) && decision_pending);

  assign decide_normal   = (state == DECODE) && !halt && !issue_done && odd && !hold &&
                           !scoreboard[rom_block] && start_ok && commit_ok;
  assign decide_syndrome = (state == SYNDROME) && (syndrome_count < 8'(EDGES)) && odd && !hold;
  assign decide_unload   = (state == UNLOAD) && (unload_count < 6'(INFO_BLOCKS)) && odd && !hold;
  assign decide          = decide_normal || decide_syndrome || decide_unload;

  assign commit       = decide_normal && (index == 4'd15);
  assign commit_layer = (layer == 4'(LAYERS - 1)) ? 4'd0 : layer + 4'd1;
  assign commit_need  = (layer == 4'(LAYERS - 1)) ? (iteration < cap) : use_old;

  // --------------------------------------------------------------------------
  // Issue stage and block read tokens
  // --------------------------------------------------------------------------

  read_token_t issue_token;
  logic [6:0]  issue_block;
  logic [7:0]  issue_shift;
  logic [7:0]  issue_rotation;

  // block read stages 1 to 4 after the issue
  read_token_t stage_1_token;
  read_token_t stage_2_token;
  read_token_t stage_3_token;
  read_token_t stage_4_token;
  logic [6:0]  stage_1_block;
  logic [6:0]  stage_2_block;
  logic [7:0]  stage_1_distance;
  logic [7:0]  stage_2_distance;
  logic [7:0]  stage_3_distance;
  logic [7:0]  stage_4_distance;

  read_token_t current_token;
  logic [7:0]  current_distance;
  logic        funnel_active;
  logic [1:0]  funnel_group;

  logic [6:0]  decide_block;

  assign decide_block = decide_unload ? 7'(unload_count) : rom_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_token.valid <= 1'b0;
    end else begin
      issue_token.valid <= decide;
    end
    issue_token.normal   <= decide_normal;
    issue_token.syndrome <= decide_syndrome;
    issue_token.unload   <= decide_unload;
    issue_token.layer    <= layer;
    issue_token.index    <= index;
    issue_token.group    <= 2'd0;
    issue_token.use_old  <= use_old;
    issue_block          <= decide_block;
    issue_shift          <= decide_unload ? 8'd0 : rom_shift;
    issue_rotation       <= rotation[8*decide_block +: 8];
  end

  // Token fields carry no reset; only the valid bits are cleared.
  always_ff @(posedge clk) begin
    stage_1_token    <= issue_token;
    stage_2_token    <= stage_1_token;
    stage_3_token    <= stage_2_token;
    stage_4_token    <= stage_3_token;
    stage_1_block    <= issue_block;
    stage_2_block    <= stage_1_block;
    stage_1_distance <= issue_shift - issue_rotation;
    stage_2_distance <= stage_1_distance;
    stage_3_distance <= stage_2_distance;
    stage_4_distance <= stage_3_distance;
    if (!rst_n) begin
      stage_1_token.valid <= 1'b0;
      stage_2_token.valid <= 1'b0;
      stage_3_token.valid <= 1'b0;
      stage_4_token.valid <= 1'b0;
    end
  end

  assign read_valid    = issue_token.valid || stage_2_token.valid;
  assign read_address  = issue_token.valid ? {issue_block, 1'b0} : {stage_2_block, 1'b1};
  assign capture_low   = stage_2_token.valid;
  assign last_read     = stage_2_token.valid && stage_2_token.normal && (stage_2_token.index == 4'd15);
  assign capture_block = stage_4_token.valid;

  // Four row groups come from one block read. The funnel token of the next
  // cycle is also given out, so that its users can register decoded selects.
  read_token_t next_token;
  logic        next_active;
  logic [1:0]  next_group;
  logic [7:0]  next_distance;

  always_comb begin
    next_token    = current_token;
    next_active   = funnel_active;
    next_group    = funnel_group;
    next_distance = current_distance;
    if (stage_4_token.valid) begin
      next_token    = stage_4_token;
      next_active   = 1'b1;
      next_group    = 2'd0;
      next_distance = stage_4_distance;
    end else if (funnel_active) begin
      next_active = funnel_group != 2'd3;
      next_group  = funnel_group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      funnel_active <= 1'b0;
      funnel_group  <= 2'd0;
    end else begin
      funnel_active <= next_active;
      funnel_group  <= next_group;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_4_token.valid) begin
      current_token    <= stage_4_token;
      current_distance <= stage_4_distance;
    end
  end

  always_comb begin
    funnel_token       = current_token;
    funnel_token.valid = funnel_active;
    funnel_token.group = funnel_group;
  end

  always_comb begin
    funnel_next_token       = next_token;
    funnel_next_token.valid = next_active && rst_n;
    funnel_next_token.group = next_group;
  end

  assign funnel_next_distance = next_distance;

  // row-group tokens behind the funnel
  read_token_t sign_write_token;

  always_ff @(posedge clk) begin
    v2c_token          <= funnel_token;
    update_token       <= v2c_token;
    after_update_token <= update_token;
    sign_token         <= after_update_token;
    sign_write_token   <= sign_token;
    if (!rst_n) begin
      v2c_token.valid          <= 1'b0;
      update_token.valid       <= 1'b0;
      after_update_token.valid <= 1'b0;
      sign_token.valid         <= 1'b0;
      sign_write_token.valid   <= 1'b0;
    end
  end

  logic read_busy;

  assign read_busy = issue_token.valid || stage_1_token.valid || stage_2_token.valid ||
                     stage_3_token.valid || stage_4_token.valid || funnel_active ||
                     v2c_token.valid || update_token.valid || after_update_token.valid ||
                     sign_token.valid || sign_write_token.valid;

  // --------------------------------------------------------------------------
  // Scoreboard and rotation table
  // --------------------------------------------------------------------------

  logic clear_tables;
  logic clear_scoreboard;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_scoreboard) begin
      scoreboard <= '0;
    end else begin
      if (write_back_update) begin
        scoreboard[write_back_block] <= 1'b0;
      end
      if (decide_normal) begin
        scoreboard[rom_block] <= 1'b1;
      end
    end
  end

  // each rotation entry runs on its own gated clock, ticking at load and at
  // the write-back of its block
  for (genvar j = 0; j < BLOCKS; j++) begin : g_rotation
    logic rotation_clk;

    ldpc_clock_gate u_rotation_gate (
      .clk         (clk),
      .enable      (clear_tables || (write_back_update && write_back_block == 7'(j))),
      .test_enable (test_mode),
      .gated_clk   (rotation_clk)
    );

    logic [7:0] entry;

    always_ff @(posedge rotation_clk) begin
      entry <= write_back_shift & {8{~clear_tables}};
    end

    assign rotation[8*j +: 8] = entry;
  end

  // --------------------------------------------------------------------------
  // Layer, iteration and ROM counters
  // --------------------------------------------------------------------------

  logic enter_decode;
  logic enter_syndrome;
  logic enter_unload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer            <= 4'd0;
      index            <= 4'd0;
      iteration        <= 5'd1;
      issue_done       <= 1'b0;
      decision_pending <= 1'b0;
      rom_index        <= 8'd0;
      syndrome_count   <= 8'd0;
      unload_count     <= 6'd0;
      hold             <= 1'b0;
    end else begin
      if (decide) begin
        hold <= 1'b1;
      end else if (odd) begin
        hold <= 1'b0;
      end

      if (enter_decode || enter_syndrome) begin
        layer          <= 4'd0;
        index          <= 4'd0;
        iteration      <= 5'd1;
        issue_done     <= 1'b0;
        rom_index      <= 8'd0;
        syndrome_count <= 8'd0;
        hold           <= 1'b1;
      end else if (decide_normal || decide_syndrome) begin
        rom_index <= (rom_index == 8'(EDGES - 1)) ? 8'd0 : rom_index + 8'd1;
        if (index == 4'd15) begin
          index <= 4'd0;
          if (layer == 4'(LAYERS - 1)) begin
            layer     <= 4'd0;
            iteration <= iteration + 5'd1;
            if (decide_normal && iteration == cap) begin
              issue_done <= 1'b1;
            end
          end else begin
            layer <= layer + 4'd1;
          end
        end else begin
          index <= index + 4'd1;
        end
        if (decide_syndrome) begin
          syndrome_count <= syndrome_count + 8'd1;
        end
      end

      if (enter_unload) begin
        unload_count <= 6'd0;
        hold         <= 1'b1;
      end else if (decide_unload) begin
        unload_count <= unload_count + 6'd1;
      end

      if (commit && layer == 4'(LAYERS - 1)) begin
        decision_pending <= 1'b1;
      end else if (iteration_end || enter_syndrome || enter_decode) begin
        decision_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Job state machine
  // --------------------------------------------------------------------------

  logic stop_now;
  logic abort_now;
  logic drained;

  assign stop_now  = stop_in && !stopped;
  assign abort_now = abort_in && !stopped;
  assign drained   = !read_busy && !write_back_busy && !decide;

  assign load_start     = (state == IDLE) && start;
  assign clear_tables   = load_start;
  assign unload_start   = enter_unload;
  assign syndrome_start = enter_syndrome;

  logic go_decode;
  logic go_syndrome;
  logic go_request;

  always_comb begin
    go_decode   = 1'b0;
    go_syndrome = 1'b0;
    go_request  = 1'b0;
    if (state == LOAD && load_done) begin
      if (abort_seen || abort_in || cap == 5'd0) begin
        go_request = 1'b1;
      end else if (stop_seen || stop_in) begin
        go_syndrome = 1'b1;
      end else begin
        go_decode = 1'b1;
      end
    end else if (state == DRAIN && drained) begin
      if (early) begin
        go_request = 1'b1;
      end else if (capped) begin
        go_syndrome = 1'b1;
      end else if (abort_seen) begin
        go_request = 1'b1;
      end else begin
        go_syndrome = 1'b1;
      end
    end else if (state == SYNDROME && syndrome_end) begin
      go_request = 1'b1;
    end
  end

  assign enter_decode     = go_decode;
  assign enter_syndrome   = go_syndrome;
  assign enter_unload     = (state == REQUEST) && grant_in;
  assign clear_scoreboard = load_start || go_syndrome || go_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      cap            <= 5'd0;
      offset         <= 3'd1;
      halt           <= 1'b0;
      stop_seen      <= 1'b0;
      abort_seen     <= 1'b0;
      stopped        <= 1'b0;
      iterations     <= 5'd0;
      decoded        <= 1'b0;
      early          <= 1'b0;
      capped         <= 1'b0;
      pressure       <= 1'b0;
      flushed        <= 1'b0;
      done           <= 1'b0;
      unload_request <= 1'b0;
    end else begin
      done           <= (state == UNLOAD) && unload_last;
      unload_request <= (state == REQUEST) && !grant_raw && !grant_in;

      // stop and abort are taken until the engine has stopped
      if (state != IDLE && !stopped) begin
        if (stop_in) begin
          stop_seen <= 1'b1;
        end
        if (abort_in) begin
          abort_seen <= 1'b1;
        end
      end

      // complete iterations, early stop and cap
      if (iteration_end) begin
        iterations <= iterations + 5'd1;
        if (!halt && !stop_now && !abort_now && !stop_seen && !abort_seen) begin
          if (iteration_early) begin
            early   <= 1'b1;
            decoded <= 1'b1;
            stopped <= 1'b1;
            halt    <= 1'b1;
          end else if (iterations + 5'd1 == cap) begin
            capped  <= 1'b1;
            stopped <= 1'b1;
            halt    <= 1'b1;
          end
        end
      end

      case (state)
        IDLE: begin
          if (start) begin
            state      <= LOAD;
            cap        <= cap_in;
            offset     <= offset_in;
            halt       <= 1'b0;
            stop_seen  <= 1'b0;
            abort_seen <= 1'b0;
            stopped    <= 1'b0;
            iterations <= 5'd0;
            decoded    <= 1'b0;
            early      <= 1'b0;
            capped     <= 1'b0;
            pressure   <= 1'b0;
            flushed    <= 1'b0;
          end
        end

        LOAD: begin
          if (go_request) begin
            state   <= REQUEST;
            stopped <= 1'b1;
            flushed <= abort_seen || abort_in;
          end else if (go_syndrome) begin
            state    <= SYNDROME;
            stopped  <= 1'b1;
            pressure <= 1'b1;
          end else if (go_decode) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (stop_now || abort_now) begin
            halt <= 1'b1;
          end
          if (halt) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (go_request) begin
            state <= REQUEST;
            if (!early) begin
              stopped <= 1'b1;
              flushed <= 1'b1;
            end
          end else if (go_syndrome) begin
            state <= SYNDROME;
            if (!capped) begin
              stopped  <= 1'b1;
              pressure <= 1'b1;
            end
          end
        end

        SYNDROME: begin
          if (syndrome_end) begin
            state   <= REQUEST;
            decoded <= syndrome_ok;
          end
        end

        REQUEST: begin
          if (grant_in) begin
            state <= UNLOAD;
          end
        end

        UNLOAD: begin
          if (unload_last) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks start after the first reset, because the synchronised reset
  // is itself unknown for the first two edges of a simulation.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // no phase-1 read of a block with a write-back pending
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !decide_normal || !scoreboard[rom_block]);

endmodule
