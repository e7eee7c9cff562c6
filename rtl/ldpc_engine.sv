// ============================================================================
// ldpc_engine.sv
// Layered min-sum decoder engine partition
// ============================================================================

module ldpc_engine
  import ldpc_code_pkg::*;
  import ldpc_engine_pkg::*;
#(
  // Only 64 lanes are supported: the memory maps, the four row groups of a
  // layer and the 64-entry V2C buffer are built around 64.
  parameter int LANES       = 64,
  parameter int SCAN_CHAINS = 64
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   job_start,
  input  logic [4:0]             job_cap,
  input  logic [2:0]             job_offset,
  input  logic                   job_stop,
  input  logic                   job_abort,
  output logic                   job_busy,
  output logic                   job_done,
  output logic [15:0]            job_status,
  output logic                   job_stopped,
  input  logic [255:0]           ld_data,
  input  logic                   ld_valid,
  output logic [63:0]            ul_data,
  output logic                   ul_valid,
  output logic                   ul_req,
  input  logic                   ul_grant,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  if (LANES != 64) begin : g_lanes_unsupported
    $error("ldpc_engine supports LANES = 64 only");
  end

  logic clk;
  logic rst_n;

  assign clk = clk_core;

  // The reset port is registered like every other port, so the engine
  // enters and leaves reset one cycle after it.
  always_ff @(posedge clk) begin
    rst_n <= rst_core_n;
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic         start_q;
  logic [4:0]   cap_q;
  logic [2:0]   offset_q;
  logic         stop_q;
  logic         abort_q;
  logic         grant_q;
  logic         load_valid_q;
  logic [255:0] load_data_q;
  logic         done;
  logic [9:0]   status;
  logic         stopped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q      <= 1'b0;
      stop_q       <= 1'b0;
      abort_q      <= 1'b0;
      grant_q      <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      start_q      <= job_start;
      stop_q       <= job_stop;
      abort_q      <= job_abort;
      grant_q      <= ul_grant;
      load_valid_q <= ld_valid;
    end
    cap_q       <= job_cap;
    offset_q    <= job_offset;
    load_data_q <= ld_data;
  end

  // job_busy must rise in the cycle after job_start, so the start pulse
  // reaches the busy flop through one gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
    end else begin
      job_busy <= job_start || (job_busy && !done);
    end
  end

  assign job_done    = done;
  assign job_status  = {6'd0, status};
  assign job_stopped = stopped;

  // --------------------------------------------------------------------------
  // Clock gate of the lane array
  // --------------------------------------------------------------------------

  logic lane_clk;

  ldpc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (job_busy),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [2:0]   offset;
  logic         load_start;
  logic         load_done;
  logic         unload_start;
  logic         unload_last;
  logic         read_valid;
  logic [7:0]   read_address;
  logic         capture_low;
  logic         capture_block;
  logic [7:0]   funnel_next_distance;
  read_token_t  funnel_token;
  read_token_t  funnel_next_token;
  read_token_t  v2c_token;
  read_token_t  update_token;
  read_token_t  after_update_token;
  read_token_t  sign_token;
  logic         write_back_update;
  logic [6:0]   write_back_block;
  logic [7:0]   write_back_shift;
  logic         write_back_busy;
  logic         syndrome_start;
  logic         iteration_end;
  logic         iteration_early;
  logic         syndrome_end;
  logic         syndrome_ok;
  logic         commit;
  logic [3:0]   commit_layer;
  logic         commit_need;
  logic         prefetch_ready;
  logic         last_read;

  ldpc_engine_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .start              (start_q),
    .cap_in             (cap_q),
    .offset_in          (offset_q),
    .stop_in            (stop_q),
    .abort_in           (abort_q),
    .grant_raw          (ul_grant),
    .grant_in           (grant_q),
    .done               (done),
    .status             (status),
    .stopped            (stopped),
    .unload_request     (ul_req),
    .offset             (offset),
    .load_start         (load_start),
    .load_done          (load_done),
    .unload_start       (unload_start),
    .unload_last        (unload_last),
    .read_valid         (read_valid),
    .read_address       (read_address),
    .last_read          (last_read),
    .capture_low        (capture_low),
    .capture_block      (capture_block),
    .funnel_next_token    (funnel_next_token),
    .funnel_next_distance (funnel_next_distance),
    .funnel_token       (funnel_token),
    .v2c_token          (v2c_token),
    .update_token       (update_token),
    .after_update_token (after_update_token),
    .sign_token         (sign_token),
    .write_back_update  (write_back_update),
    .write_back_block   (write_back_block),
    .write_back_shift   (write_back_shift),
    .write_back_busy    (write_back_busy),
    .syndrome_start     (syndrome_start),
    .iteration_end      (iteration_end),
    .iteration_early    (iteration_early),
    .syndrome_end       (syndrome_end),
    .syndrome_ok        (syndrome_ok),
    .commit             (commit),
    .commit_layer       (commit_layer),
    .commit_need        (commit_need),
    .prefetch_ready     (prefetch_ready)
  );

  // --------------------------------------------------------------------------
  // APP memory, load and unload
  // --------------------------------------------------------------------------

  logic          load_write;
  logic          loading;
  logic [7:0]    load_address;
  logic [767:0]  load_word;
  logic          back_write;
  logic [7:0]    back_address;
  logic [767:0]  back_word;
  logic [1535:0] block;
  logic [383:0]  window;
  logic [63:0]   window_signs;

  // No write-back runs while a codeword loads, so the load flag (a flop)
  // selects the write source.
  ldpc_engine_app_memory u_app_memory (
    .clk           (clk),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .write_valid   (load_write || back_write),
    .write_address (loading ? load_address : back_address),
    .write_data    (loading ? load_word : back_word),
    .capture_low   (capture_low),
    .capture_block (capture_block),
    .test_mode     (test_mode),
    .block         (block)
  );

  ldpc_engine_funnel u_funnel (
    .clk           (clk),
    .block         (block),
    .next_distance (funnel_next_distance),
    .next_group    (funnel_next_token.group),
    .window        (window)
  );

  for (genvar k = 0; k < 64; k++) begin : g_sign
    assign window_signs[k] = window[6*k + 5];
  end

  ldpc_engine_load_unload u_load_unload (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_start    (load_start),
    .load_valid    (load_valid_q),
    .load_data     (load_data_q),
    .write_valid   (load_write),
    .loading       (loading),
    .write_address (load_address),
    .write_data    (load_word),
    .load_done     (load_done),
    .test_mode     (test_mode),
    .unload_start  (unload_start),
    .unload_valid  (v2c_token.valid && v2c_token.unload),
    .unload_bits   (window_signs),
    .ul_data       (ul_data),
    .ul_valid      (ul_valid),
    .unload_last   (unload_last)
  );

  // --------------------------------------------------------------------------
  // Write-back sequencing
  // --------------------------------------------------------------------------

  logic               v2c_read;
  logic [5:0]         v2c_address;
  write_token_t       magnitude_token;
  write_token_t       sum_token;
  write_token_t       write_token;
  logic [6*LANES-1:0] app_new;
  logic               next_app_sign_read;
  logic               next_state_store;
  logic [2:0]         next_memory_word;
  logic [3:0]         next_memory_layer;
  logic [7:0]         store_select;

  ldpc_engine_write_back #(
    .LANES (LANES)
  ) u_write_back (
    .clk             (clk),
    .rst_n           (rst_n),
    .funnel_token    (funnel_token),
    .v2c_token       (v2c_token),
    .app_new         (app_new),
    .v2c_read        (v2c_read),
    .v2c_address     (v2c_address),
    .magnitude_token (magnitude_token),
    .sum_token       (sum_token),
    .write_token     (write_token),
    .write_valid     (back_write),
    .write_address   (back_address),
    .write_data      (back_word),
    .update          (write_back_update),
    .update_block    (write_back_block),
    .update_shift    (write_back_shift),
    .next_app_sign_read (next_app_sign_read),
    .next_state_store   (next_state_store),
    .next_memory_word   (next_memory_word),
    .next_memory_layer  (next_memory_layer),
    .store_select       (store_select),
    .busy            (write_back_busy)
  );

  // --------------------------------------------------------------------------
  // V2C buffer and check-node memory
  // --------------------------------------------------------------------------

  logic [6*LANES-1:0] v2c;
  logic [6*LANES-1:0] v2c_read_data;
  logic [LANES-1:0]   hard;
  logic [LANES-1:0]   v2c_sign;
  logic [8*LANES-1:0] edge_signs;
  logic [8*LANES-1:0] app_signs;
  logic [8*LANES-1:0] store_data;
  logic               old_write;
  logic [2:0]         old_word;
  logic [8*LANES-1:0] old_data;
  logic [LANES-1:0]   check_fail;
  logic [LANES-1:0]   sign_change;

  ldpc_engine_v2c_buffer #(
    .LANES (LANES)
  ) u_v2c_buffer (
    .clk           (clk),
    .write_valid   (update_token.valid && update_token.normal),
    .write_address ({update_token.index, update_token.group}),
    .write_data    (v2c),
    .read_valid    (v2c_read),
    .read_address  (v2c_address),
    .read_data     (v2c_read_data)
  );

  ldpc_engine_check_memory #(
    .LANES (LANES)
  ) u_check_memory (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .funnel_next_token  (funnel_next_token),
    .v2c_token          (v2c_token),
    .update_token       (update_token),
    .after_update_token (after_update_token),
    .sign_token         (sign_token),
    .hard               (hard),
    .v2c_sign           (v2c_sign),
    .edge_signs         (edge_signs),
    .next_app_sign_read    (next_app_sign_read),
    .next_state_store      (next_state_store),
    .next_write_back_word  (next_memory_word),
    .next_write_back_layer (next_memory_layer),
    .store_data         (store_data),
    .app_signs          (app_signs),
    .commit             (commit),
    .commit_layer       (commit_layer),
    .commit_need        (commit_need),
    .prefetch_ready     (prefetch_ready),
    .old_write          (old_write),
    .old_word           (old_word),
    .old_data           (old_data)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Lane controls are decoded one stage early and registered, because each
  // one reaches every lane.
  logic       update_valid;
  logic       update_first;
  logic       update_last;
  logic       update_load_final;
  logic [7:0] edge_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid      <= 1'b0;
      update_load_final <= 1'b0;
    end else begin
      update_valid      <= v2c_token.valid && (v2c_token.normal || v2c_token.syndrome);
      update_load_final <= v2c_token.valid && v2c_token.normal && (v2c_token.index == 4'd15);
    end
    update_first <= v2c_token.index == 4'd0;
    update_last  <= v2c_token.index == 4'd15;
    edge_select  <= 8'b1 << {funnel_token.index[0], funnel_token.group};
  end

  // row-state bank clocks
  logic       building_clk;
  logic       final_clk;
  logic [7:0] old_clk;

  ldpc_clock_gate u_building_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (test_mode),
    .gated_clk   (building_clk)
  );

  ldpc_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (update_load_final || magnitude_token.valid),
    .test_enable (test_mode),
    .gated_clk   (final_clk)
  );

  for (genvar w = 0; w < 8; w++) begin : g_old_gate
    ldpc_clock_gate u_old_gate (
      .clk         (clk),
      .enable      (old_write && (old_word == 3'(w))),
      .test_enable (test_mode),
      .gated_clk   (old_clk[w])
    );
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ldpc_engine_lane u_lane (
      .clk               (lane_clk),
      .building_clk      (building_clk),
      .final_clk         (final_clk),
      .old_clk           (old_clk),
      .offset            (offset),
      .funnel_index      (funnel_token.index),
      .funnel_group      (funnel_token.group),
      .funnel_use_old    (funnel_token.use_old),
      .app               (window[6*k +: 6]),
      .edge_signs        (edge_signs[8*k +: 8]),
      .edge_select       (edge_select),
      .v2c               (v2c[6*k +: 6]),
      .hard              (hard[k]),
      .update_valid      (update_valid),
      .update_first      (update_first),
      .update_last       (update_last),
      .update_load_final (update_load_final),
      .update_index      (update_token.index),
      .check_fail        (check_fail[k]),
      .old_byte          (old_data[8*k +: 8]),
      .magnitude_index   (magnitude_token.index),
      .sum_valid         (sum_token.valid),
      .v2c_read          (v2c_read_data[6*k +: 6]),
      .app_signs         (app_signs[8*k +: 8]),
      .app_select        ({sum_token.index[0], sum_token.group}),
      .app_new           (app_new[6*k +: 6]),
      .sign_change       (sign_change[k]),
      .store_select      (store_select),
      .store_byte        (store_data[8*k +: 8])
    );
    assign v2c_sign[k] = v2c[6*k + 5];
  end

  // --------------------------------------------------------------------------
  // Termination
  // --------------------------------------------------------------------------

  ldpc_engine_termination #(
    .LANES (LANES)
  ) u_termination (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (load_start || syndrome_start),
    .check_token     (after_update_token),
    .check_fail      (check_fail),
    .change_token    (write_token),
    .sign_change     (sign_change),
    .iteration_end   (iteration_end),
    .iteration_early (iteration_early),
    .syndrome_end    (syndrome_end),
    .syndrome_ok     (syndrome_ok)
  );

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

  // reads and write-backs use alternate cycles of the APP port
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(read_valid && (back_write || load_write)));

  // A layer's first write-back follows its last APP read by at most 10
  // cycles (9 by construction).
  logic [3:0] since_last_read;
  logic       first_write;

  assign first_write = back_write && (write_token.index == 4'd0) && (write_token.group == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_last_read <= 4'd15;
    end else if (last_read) begin
      since_last_read <= 4'd1;
    end else if (since_last_read != 4'd15) begin
      since_last_read <= since_last_read + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !first_write || (since_last_read <= 4'd10));

endmodule
