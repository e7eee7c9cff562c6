// ============================================================================
// ldpc_dec_tb.sv
// Self-checking top-level testbench of the decoder
// ============================================================================

module ldpc_dec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          STIM_DEPTH        = 1 << 18;
  localparam int          EXP_DEPTH         = 1 << 18;
  localparam int          SCAN_WIDTH        = 4 * 64 + 16;
  localparam int          INPUT_BEATS       = 1080;
  localparam int          OUTPUT_BEATS      = 228;
  localparam int          CORE_RESET_CYCLES = 16;
  localparam int          DS_RESET_CYCLES   = 8;
  localparam int          CFG_RESET_CYCLES  = 8;
  localparam int          STALL_LIMIT       = 30000;
  localparam int          HOLDOFF_LIMIT     = 4000;
  localparam int          ACK_LIMIT         = 60;
  localparam int          WINDOW_SKIP       = 4;
  localparam int          WINDOW_MIN        = 8;
  localparam real         DS_PERIOD         = 1.286;
  localparam real         CFG_PERIOD        = 10.0;
  localparam logic [31:0] ID_VALUE          = 32'h4C44_5043;
  localparam logic [15:0] HEADER_TAG        = 16'hC0DE;
  localparam logic [63:0] END_WORD          = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [15:0] ENGINE_BITS       = 16'h1800;

  localparam logic [7:0]  REG_CTRL          = 8'h00;
  localparam logic [7:0]  REG_ITER_CAP      = 8'h01;
  localparam logic [7:0]  REG_OFFSET        = 8'h02;
  localparam logic [7:0]  REG_STATUS        = 8'h03;
  localparam logic [7:0]  REG_DECODED       = 8'h04;
  localparam logic [7:0]  REG_FLUSHED       = 8'h07;
  localparam logic [7:0]  REG_ID            = 8'h08;

  // ==========================================================================
  // Ports of the decoder
  // ==========================================================================
  logic                  clk_core;
  logic                  clk_ds;
  logic                  clk_cfg;
  logic                  rst_core_n;
  logic                  rst_ds_n;
  logic                  rst_cfg_n;
  logic [63:0]           sb_data;
  logic                  sb_valid;
  logic                  sb_flush;
  logic                  sb_ready;
  logic [63:0]           dec_data;
  logic                  dec_valid;
  logic                  dec_last;
  logic [15:0]           dec_status;
  logic                  dec_ready;
  logic                  cfg_req;
  logic                  cfg_write;
  logic [7:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic                  cfg_ack;
  logic [31:0]           cfg_rdata;
  logic [511:0]          ds_in_data;
  logic [7:0]            ds_in_parity;
  logic                  ds_in_valid;
  logic [511:0]          ds_out_data;
  logic [7:0]            ds_out_parity;
  logic                  ds_out_valid;
  logic                  scan_en;
  logic                  test_mode;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  ldpc_dec dut (
    .clk_core      (clk_core),
    .clk_ds        (clk_ds),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_ds_n      (rst_ds_n),
    .rst_cfg_n     (rst_cfg_n),
    .sb_data       (sb_data),
    .sb_valid      (sb_valid),
    .sb_flush      (sb_flush),
    .sb_ready      (sb_ready),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_status    (dec_status),
    .dec_ready     (dec_ready),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .ds_in_data    (ds_in_data),
    .ds_in_parity  (ds_in_parity),
    .ds_in_valid   (ds_in_valid),
    .ds_out_data   (ds_out_data),
    .ds_out_parity (ds_out_parity),
    .ds_out_valid  (ds_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================
  logic shift_clocks;
  int pass_errors;
  int pass_beats;
  int pass_resets;
  int pass_releases;

  ldpc_dec_tb_passthrough u_passthrough (
    .clk_ds           (clk_ds),
    .rst_ds_n         (rst_ds_n),
    .ds_in_data       (ds_in_data),
    .ds_in_parity     (ds_in_parity),
    .ds_in_valid      (ds_in_valid),
    .ds_out_data      (ds_out_data),
    .ds_out_parity    (ds_out_parity),
    .ds_out_valid     (ds_out_valid),
    .checking         (!shift_clocks),
    .errors           (pass_errors),
    .beats_checked    (pass_beats),
    .resets_seen      (pass_resets),
    .releases_checked (pass_releases)
  );

  // ==========================================================================
  // Run settings and case files
  // ==========================================================================
  string       test_name;
  string       cases_dir;
  int          seed;
  real         core_period;
  real         timeout_ns;
  logic [67:0] stim_mem [STIM_DEPTH];
  logic [63:0] exp_mem  [EXP_DEPTH];

  // script summary
  int          script_length;
  int          script_beats;
  int          script_codewords;
  longint      script_cycles;
  int          core_hooks;

  // ==========================================================================
  // Errors
  // ==========================================================================
  int    errors;
  string first_error;
  logic  finished;

  function automatic void fail(input string text);
    if (finished) begin
      return;
    end
    if (errors == 0) begin
      first_error = text;
    end
    errors = errors + 1;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The three functional clocks run free until the scan shift that ends a
  // run sets shift_clocks; from then on scan_shift() drives all three.
  real ds_last_edge;
  real cfg_last_edge;

  initial begin
    clk_core = 1'b0;
    clk_ds   = 1'b0;
    clk_cfg  = 1'b0;
    shift_clocks  = 1'b0;
    ds_last_edge  = 0.0;
    cfg_last_edge = 0.0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    fork
      forever begin
        #(core_period / 2.0);
        if (!shift_clocks) begin
          clk_core = ~clk_core;
        end
      end
      begin
        #(0.37);
        forever begin
          if (!shift_clocks) begin
            clk_ds = 1'b1;
            ds_last_edge = $realtime;
          end
          #(DS_PERIOD / 2.0);
          if (!shift_clocks) begin
            clk_ds = 1'b0;
          end
          #(DS_PERIOD / 2.0);
        end
      end
      begin
        #(2.61);
        forever begin
          if (!shift_clocks) begin
            clk_cfg = 1'b1;
            cfg_last_edge = $realtime;
          end
          #(CFG_PERIOD / 2.0);
          if (!shift_clocks) begin
            clk_cfg = 1'b0;
          end
          #(CFG_PERIOD / 2.0);
        end
      end
    join_none
  end

  // ==========================================================================
  // CRC-32 of output beats
  // ==========================================================================
  // zlib's CRC-32: reflected, byte 0 of a beat is bits [7:0], lowest bit first
  function automatic logic [31:0] crc_beat(input logic [31:0] crc, input logic [63:0] beat);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 64; i++) begin
      if (value[0] ^ beat[i]) begin
        value = (value >> 1) ^ 32'hEDB8_8320;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Register reference
  // ==========================================================================
  logic       shadow_enable;
  logic [4:0] shadow_cap;
  logic [2:0] shadow_offset;
  logic       enable_off;
  int         count_low       [4];
  int         count_high      [4];
  int         count_since     [4];
  logic       count_open      [4];
  logic       count_uncertain [4];
  int         snap_low        [4];
  int         snap_high       [4];
  logic       snap_uncertain  [4];

  function automatic void reset_registers();
    shadow_enable    = 1'b1;
    shadow_cap       = 5'd8;
    shadow_offset    = 3'd1;
    enable_off       = 1'b0;
    for (int c = 0; c < 4; c++) begin
      count_low[c]       = 0;
      count_high[c]      = 0;
      count_since[c]     = 0;
      count_open[c]      = 1'b0;
      count_uncertain[c] = 1'b0;
    end
  endfunction

  function automatic logic [4:0] clamp_cap(input logic [31:0] value);
    if (value == 0) begin
      return 5'd1;
    end
    if (value > 16) begin
      return 5'd16;
    end
    return value[4:0];
  endfunction

  // ==========================================================================
  // Core domain reference and output checks
  // ==========================================================================
  logic        core_sync_1;
  logic        core_sync_2;
  int          core_samples;
  logic        core_known;
  logic        core_reset_before;
  int          core_resets;
  logic        ready_due;
  logic        drop_pending;
  int          dropped_headers;

  // input side
  int          sb_accepts;
  int          in_partial;
  int          in_started;
  int          in_codewords;
  longint      in_beats;
  logic        started_alone [int];
  int          alone_checked;

  // output side
  logic [63:0] out_beats [OUTPUT_BEATS];
  int          out_index;
  logic [15:0] out_status;
  logic [31:0] out_crc;
  int          out_codewords;
  int          exp_ptr;
  longint      iteration_sum;
  int          retired;
  logic        pressure_allowed;

  // held output while stalled
  logic        hold_pending;
  logic [63:0] held_data;
  logic [15:0] held_status;
  logic        held_last;

  // throughput window
  int          window_first;
  int          window_last;
  real         window_start_ns;
  real         window_end_ns;
  longint      window_start_beats;
  longint      window_end_beats;
  logic        window_started;
  logic        window_closed;
  real         holdoff_ns;
  longint      holdoff_beats;
  int          holdoff_codeword;
  logic        input_held_off;
  int          retired_in_window;

  // progress
  logic        waiting_for_design;
  int          stall_cycles;
  int          holdoff_cycles;
  int          ready_mode;
  longint      ready_cycles_left;
  int          last_hold;
  int          last_held;

  // offered beat and register port edges
  longint      core_cycle;
  logic        offer_armed;
  logic        offer_pending;
  int          offer_accepts;
  longint      offer_taken_cycle;
  logic        request_high;
  logic        ack_high;
  longint      request_cycle;
  longint      ack_cycle;
  longint      write_request_cycle;
  longint      write_ack_cycle;
  logic [1:0]  engine_expected [int];

  function automatic logic status_matches(input logic [15:0] status, input logic [63:0] candidate);
    logic [15:0] mask;
    mask = candidate[31:16] & ~ENGINE_BITS;
    return (status & mask) == (candidate[15:0] & mask);
  endfunction

  function automatic void skip_to_drop_marker();
    logic [63:0] header;
    int          count;
    forever begin
      header = exp_mem[exp_ptr];
      if (header == END_WORD || header[63:48] != HEADER_TAG) begin
        fail("expectation file has no drop marker for a core reset");
        return;
      end
      count = int'(header[47:32]);
      if (count == 0) begin
        exp_ptr = exp_ptr + 1;
        dropped_headers = dropped_headers + 1;
        return;
      end
      exp_ptr = exp_ptr + 1 + count + (header[31] ? OUTPUT_BEATS : 0);
    end
  endfunction

  function automatic void apply_core_reset();
    core_resets  = core_resets + 1;
    in_partial   = 0;
    in_codewords = 0;
    in_started   = 0;
    out_index    = 0;
    out_codewords = 0;
    hold_pending = 1'b0;
    reset_registers();
    if (drop_pending) begin
      skip_to_drop_marker();
      drop_pending = 1'b0;
    end
  endfunction

  function automatic void finish_codeword();
    logic [63:0] header;
    int          count;
    int          matched;
    int          first_bad;
    logic        has_beats;
    logic [31:0] crc;

    crc = ~out_crc;

    // A codeword started with nothing else in the decoder finds every engine
    // idle, so the lowest-numbered engine decodes it.
    if (started_alone.exists(out_codewords) && started_alone[out_codewords]) begin
      alone_checked = alone_checked + 1;
      if (out_status[12:11] != 2'd0) begin
        fail($sformatf("codeword %0d was alone in the decoder but reports engine %0d", retired + 1, out_status[12:11]));
      end
    end

    if ((window_started || input_held_off) && !window_closed) begin
      retired_in_window = retired_in_window + 1;
    end
    out_codewords = out_codewords + 1;
    retired = retired + 1;
    iteration_sum = iteration_sum + longint'(out_status[4:0]);

    // counters follow the retired status bits
    for (int c = 0; c < 4; c++) begin
      logic counted;
      case (c)
        0:       counted = out_status[5];
        1:       counted = !out_status[5];
        2:       counted = out_status[8];
        default: counted = out_status[9];
      endcase
      if (counted) begin
        count_low[c]   = count_low[c] + 1;
        count_high[c]  = count_high[c] + 1;
        count_since[c] = count_since[c] + 1;
      end
    end

    // status fields that hold in every outcome
    if (out_status[5] && out_status[9]) begin
      fail($sformatf("status %h reports decoded and flushed", out_status));
    end
    if (out_status[4:0] > 16) begin
      fail($sformatf("status %h reports more than 16 iterations", out_status));
    end
    if ($countones(out_status[9:6]) != 1) begin
      fail($sformatf("status %h does not have exactly one of bits 6 to 9", out_status));
    end
    if (out_status[10] && !out_status[9]) begin
      fail($sformatf("status %h reports cut short without flushed", out_status));
    end
    if (out_status[8] && !pressure_allowed) begin
      fail($sformatf("status %h reports a pressure stop in a run without buffer pressure", out_status));
    end

    header = exp_mem[exp_ptr];
    if (header == END_WORD) begin
      fail($sformatf("codeword %0d was output, but no more were expected", retired));
      return;
    end
    if (header[63:48] != HEADER_TAG) begin
      fail($sformatf("expectation file: no header at word %0d", exp_ptr));
      return;
    end
    count     = int'(header[47:32]);
    has_beats = header[31];
    if (count == 0) begin
      fail("expectation file: drop marker met without a core reset");
      return;
    end
    if (engine_expected.exists(int'(header[30:0])) && out_status[12:11] != engine_expected[int'(header[30:0])]) begin
      fail($sformatf("codeword %0d reports engine %0d, expected engine %0d",
                     header[30:0], out_status[12:11], engine_expected[int'(header[30:0])]));
    end

    matched   = -1;
    first_bad = -1;
    if (has_beats) begin
      for (int i = 0; i < OUTPUT_BEATS; i++) begin
        if (first_bad < 0 && out_beats[i] !== exp_mem[exp_ptr + 1 + count + i]) begin
          first_bad = i;
        end
      end
      if (first_bad < 0 && status_matches(out_status, exp_mem[exp_ptr + 1])) begin
        matched = 0;
      end
    end
    for (int i = 0; i < count && matched < 0; i++) begin
      logic [63:0] candidate;
      candidate = exp_mem[exp_ptr + 1 + i];
      if (crc == candidate[63:32] && status_matches(out_status, candidate)) begin
        matched = i;
      end
    end
    if (matched >= 0) begin
      $display("codeword %0d matched candidate %0d of %0d, status %h", header[30:0], matched, count, out_status);
    end else begin
      logic [63:0] first;
      first = exp_mem[exp_ptr + 1];
      fail($sformatf("codeword %0d (output %0d): status %h crc %h match none of %0d candidates (first: status %h mask %h crc %h%s)",
                     header[30:0], retired, out_status, crc, count, first[15:0], first[31:16], first[63:32],
                     first_bad >= 0 ? $sformatf(", first data difference at beat %0d", first_bad) : ""));
    end
    exp_ptr = exp_ptr + 1 + count + (has_beats ? OUTPUT_BEATS : 0);
  endfunction

  always @(posedge clk_core) begin
    logic reset_now;
    logic input_taken;
    logic output_taken;

    // outputs set by the previous edge
    if (core_known) begin
      if ($isunknown(sb_ready) || $isunknown(dec_valid) || $isunknown(dec_last)) begin
        fail("sb_ready, dec_valid or dec_last is unknown");
      end
      if (core_reset_before) begin
        if (sb_ready !== 1'b0 || dec_valid !== 1'b0) begin
          fail("sb_ready or dec_valid high while the core reset is in effect");
        end
      end else if (hold_pending) begin
        if (dec_valid !== 1'b1 || dec_data !== held_data || dec_status !== held_status || dec_last !== held_last) begin
          fail("decoded output changed while dec_valid was high and dec_ready low");
        end
      end
      if (enable_off && sb_ready === 1'b1) begin
        fail("sb_ready high while the enable bit is 0");
      end
      if (ready_due && sb_ready !== 1'b1) begin
        fail("sb_ready not high from the third edge after the core reset release");
      end
    end

    // transfers at this edge
    input_taken  = core_known && sb_valid && (sb_ready === 1'b1);
    output_taken = core_known && (dec_valid === 1'b1) && dec_ready;

    // register port edges and the offered beat, in clk_core cycles
    core_cycle = core_cycle + 1;
    if (cfg_req === 1'b1 && !request_high) begin
      request_cycle = core_cycle;
    end
    if (cfg_ack === 1'b1 && !ack_high) begin
      ack_cycle = core_cycle;
    end
    request_high = (cfg_req === 1'b1);
    ack_high     = (cfg_ack === 1'b1);
    if (input_taken && offer_pending) begin
      offer_taken_cycle = core_cycle;
    end

    // Steady state starts when the buffers are full and the input is first
    // held off. A decoder that never holds the input off keeps up with it.
    if (core_known && !core_reset_before && sb_valid && !sb_flush && sb_ready === 1'b0 && !input_held_off
        && in_started > window_first && !window_closed) begin
      input_held_off    = 1'b1;
      holdoff_ns        = $realtime;
      holdoff_beats     = in_beats;
      holdoff_codeword  = in_started - 1;
      retired_in_window = 0;
    end

    if (input_taken) begin
      sb_accepts = sb_accepts + 1;
      if (sb_flush) begin
        if (in_partial > 0) begin
          in_codewords = in_codewords + 1;
          in_partial   = 0;
        end
      end else begin
        if (in_partial == 0) begin
          if (in_started == window_first && !window_started) begin
            window_started     = 1'b1;
            window_start_ns    = $realtime;
            window_start_beats = in_beats;
          end
          if (in_started == window_last && window_started && !window_closed) begin
            window_closed    = 1'b1;
            window_end_ns    = $realtime;
            window_end_beats = in_beats;
          end
          started_alone[in_started] = (out_codewords == in_started);
          in_started = in_started + 1;
        end
        in_beats   = in_beats + 1;
        in_partial = in_partial + 1;
        if (in_partial == INPUT_BEATS) begin
          in_codewords = in_codewords + 1;
          in_partial   = 0;
        end
      end
    end

    if (output_taken) begin
      if ($isunknown(dec_data) || $isunknown(dec_status)) begin
        fail("dec_data or dec_status is unknown on an accepted beat");
      end
      if (out_index == 0) begin
        out_status = dec_status;
        out_crc    = 32'hFFFF_FFFF;
      end else if (dec_status !== out_status) begin
        fail($sformatf("dec_status changed from %h to %h at beat %0d", out_status, dec_status, out_index));
      end
      if (dec_last !== (out_index == OUTPUT_BEATS - 1)) begin
        fail($sformatf("dec_last is %b on beat %0d of a codeword", dec_last, out_index + 1));
      end
      out_beats[out_index] = dec_data;
      out_crc   = crc_beat(out_crc, dec_data);
      out_index = out_index + 1;
      if (out_index == OUTPUT_BEATS) begin
        finish_codeword();
        out_index = 0;
      end
    end

    hold_pending = core_known && (dec_valid === 1'b1) && !dec_ready;
    held_data    = dec_data;
    held_status  = dec_status;
    held_last    = dec_last;

    // Both reset edges pass two flops without asynchronous clear, so the
    // logic is reset at the third edge after assertion and leaves reset at
    // the third edge after release.
    reset_now = (core_samples >= 2) && !core_sync_2;
    if (reset_now) begin
      if (!core_reset_before) begin
        apply_core_reset();
      end
      hold_pending = 1'b0;
      core_known   = 1'b1;
    end
    ready_due = core_reset_before && !reset_now;
    core_reset_before = reset_now;
    core_sync_2 = core_sync_1;
    core_sync_1 = rst_core_n;
    if (core_samples < 2) begin
      core_samples = core_samples + 1;
    end

    // With the output ready, buffer pressure stops the oldest codeword, and
    // the input waits for its syndrome pass, its unload and the next load,
    // about 1,380 cycles. The limit also allows for other engines' unloads
    // and a full decoded-data buffer.
    if (core_known && !core_reset_before && sb_valid && sb_ready === 1'b0 && !enable_off
        && ready_mode == 0 && dec_ready) begin
      holdoff_cycles = holdoff_cycles + 1;
      if (holdoff_cycles == HOLDOFF_LIMIT) begin
        fail($sformatf("input held off for %0d cycles with the output ready", HOLDOFF_LIMIT));
      end
    end else begin
      holdoff_cycles = 0;
    end

    // progress watchdog
    if (waiting_for_design && ready_mode != 1 && !input_taken && !output_taken) begin
      stall_cycles = stall_cycles + 1;
      if (stall_cycles == STALL_LIMIT) begin
        fail($sformatf("no beat moved for %0d cycles (%0d of %0d codewords out, %0d beats into the current one)",
                       STALL_LIMIT, out_codewords, in_codewords, in_partial));
      end
    end else begin
      stall_cycles = 0;
    end
  end

  // ==========================================================================
  // Offered beat
  // ==========================================================================
  always @(negedge clk_core) begin
    if (offer_pending && sb_accepts != offer_accepts) begin
      sb_valid      = 1'b0;
      offer_pending = 1'b0;
    end
  end

  // ==========================================================================
  // Output ready
  // ==========================================================================
  always @(negedge clk_core) begin
    if (ready_cycles_left > 0) begin
      ready_cycles_left = ready_cycles_left - 1;
      if (ready_cycles_left == 0) begin
        ready_mode = 0;
      end
    end
    case (ready_mode)
      1:       dec_ready = 1'b0;
      2:       dec_ready = 1'($urandom_range(1, 0));
      default: dec_ready = 1'b1;
    endcase

    // last beat held off for last_hold cycles, so that a codeword waiting
    // behind it must not move into the output stage before it is taken
    if (dec_valid === 1'b1 && dec_last === 1'b1 && last_held < last_hold) begin
      dec_ready = 1'b0;
      last_held = last_held + 1;
    end else if (dec_last !== 1'b1) begin
      last_held = 0;
    end
  end

  // ==========================================================================
  // Register port domain reference
  // ==========================================================================
  logic        cfg_sync_1;
  logic        cfg_sync_2;
  int          cfg_samples;
  logic        cfg_known;
  logic        cfg_reset_before;
  int          cfg_resets;
  logic        ack_before;
  logic        req_before;
  logic        write_before;
  logic [31:0] rdata_before;

  always @(posedge clk_cfg) begin
    logic reset_now;

    if (cfg_known) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end else if (cfg_reset_before) begin
        if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0) begin
          fail("cfg_ack or cfg_rdata not low while the register port reset is in effect");
        end
      end else if (cfg_sync_1 && cfg_sync_2) begin
        // An acknowledge already in flight may still arrive in the two
        // cycles before an asserted reset takes hold.
        if (cfg_ack && !ack_before && !req_before) begin
          fail("cfg_ack rose without a request");
        end
        if (!cfg_ack && ack_before && req_before) begin
          fail("cfg_ack fell while cfg_req was high");
        end
        if (cfg_ack && ack_before && !write_before && cfg_rdata !== rdata_before) begin
          fail("cfg_rdata changed while cfg_ack was high");
        end
        if ((!cfg_ack || write_before) && cfg_rdata !== 32'h0) begin
          fail($sformatf("cfg_rdata is %h outside the acknowledge of a read", cfg_rdata));
        end
      end
    end
    ack_before   = cfg_ack;
    req_before   = cfg_req;
    rdata_before = cfg_rdata;
    if (cfg_req) begin
      write_before = cfg_write;
    end

    reset_now = (cfg_samples >= 2) && !cfg_sync_2;
    if (reset_now) begin
      if (!cfg_reset_before) begin
        cfg_resets = cfg_resets + 1;
      end
      cfg_known  = 1'b1;
      ack_before = 1'b0;
    end
    cfg_reset_before = reset_now;
    cfg_sync_2 = cfg_sync_1;
    cfg_sync_1 = rst_cfg_n;
    if (cfg_samples < 2) begin
      cfg_samples = cfg_samples + 1;
    end
  end

  // ==========================================================================
  // Register transfers
  // ==========================================================================
  logic cfg_lock;
  int   cfg_transfers;

  task automatic cfg_acquire();
    while (cfg_lock) begin
      @(negedge clk_cfg);
    end
    cfg_lock = 1'b1;
  endtask

  task automatic cfg_release();
    cfg_lock = 1'b0;
  endtask

  function automatic void take_snapshot_low();
    for (int c = 0; c < 4; c++) begin
      snap_low[c]       = count_low[c];
      snap_uncertain[c] = count_uncertain[c] || count_open[c];
    end
  endfunction

  function automatic void take_snapshot_high();
    for (int c = 0; c < 4; c++) begin
      snap_high[c] = count_high[c];
    end
  endfunction

  function automatic void write_requested(input logic [7:0] addr, input logic [31:0] data);
    if (addr >= REG_DECODED && addr <= REG_FLUSHED) begin
      count_open[addr - REG_DECODED]  = 1'b1;
      count_since[addr - REG_DECODED] = 0;
    end
    if (addr == REG_CTRL && data[0]) begin
      enable_off = 1'b0;
    end
  endfunction

  function automatic void write_completed(input logic [7:0] addr, input logic [31:0] data);
    case (addr)
      REG_CTRL: begin
        shadow_enable = data[0];
        enable_off    = !data[0];
      end
      REG_ITER_CAP: begin
        shadow_cap = clamp_cap(data);
      end
      REG_OFFSET: begin
        shadow_offset = data[2:0];
      end
      default: begin
        if (addr >= REG_DECODED && addr <= REG_FLUSHED) begin
          count_low[addr - REG_DECODED]       = 0;
          count_high[addr - REG_DECODED]      = count_since[addr - REG_DECODED];
          count_open[addr - REG_DECODED]      = 1'b0;
          count_uncertain[addr - REG_DECODED] = 1'b0;
        end
      end
    endcase
  endfunction

  function automatic void write_abandoned(input logic [7:0] addr);
    if (addr >= REG_DECODED && addr <= REG_FLUSHED) begin
      count_open[addr - REG_DECODED]      = 1'b0;
      count_uncertain[addr - REG_DECODED] = 1'b1;
    end
  endfunction

  // The master holds the fields only while the request is high.
  function automatic void scramble_fields();
    cfg_write = 1'($urandom);
    cfg_addr  = 8'($urandom);
    cfg_wdata = $urandom;
  endfunction

  // One four-phase transfer, from a clk_cfg falling edge. The caller holds
  // the lock. With started set, the request is already high. A reset of the
  // port abandons the transfer.
  task automatic cfg_handshake(input logic write, input logic [7:0] addr, input logic [31:0] data,
                               input logic started, input int hold, output logic [31:0] rdata, output logic done);
    int waited;

    done  = 1'b0;
    rdata = 32'h0;
    if (!started) begin
      waited = 0;
      @(negedge clk_cfg);
      while (!rst_cfg_n || cfg_ack !== 1'b0) begin
        @(negedge clk_cfg);
        waited = waited + 1;
        if (waited == ACK_LIMIT) begin
          fail("register port did not become idle");
        end
      end
      // The fields may change on the edge that raises the request, so
      // they are driven together with it.
      cfg_write = write;
      cfg_addr  = addr;
      cfg_wdata = data;
      cfg_req   = 1'b1;
    end
    take_snapshot_low();
    if (write) begin
      write_requested(addr, data);
    end

    waited = 0;
    do begin
      @(negedge clk_cfg);
      if (!rst_cfg_n) begin
        cfg_req = 1'b0;
        if (write) begin
          write_abandoned(addr);
        end
        return;
      end
      waited = waited + 1;
      if (waited == ACK_LIMIT) begin
        fail($sformatf("no cfg_ack for register %h within %0d cycles", addr, ACK_LIMIT));
      end
    end while (cfg_ack !== 1'b1);

    rdata = cfg_rdata;
    if (write) begin
      write_completed(addr, data);
      write_request_cycle = request_cycle;
      write_ack_cycle     = ack_cycle;
    end

    // the master may keep the request high; it is still served only once
    repeat (hold) @(negedge clk_cfg);
    take_snapshot_high();
    cfg_req = 1'b0;
    scramble_fields();

    waited = 0;
    do begin
      @(negedge clk_cfg);
      if (!rst_cfg_n) begin
        return;
      end
      waited = waited + 1;
      if (waited == ACK_LIMIT) begin
        fail($sformatf("cfg_ack for register %h stayed high", addr));
      end
    end while (cfg_ack !== 1'b0);
    cfg_transfers = cfg_transfers + 1;
    done = 1'b1;
  endtask

  // read value against the reference; quiet means nothing is in flight
  function automatic void check_read(input logic [7:0] addr, input logic [31:0] value, input logic quiet);
    logic [31:0] expected;
    case (addr)
      REG_CTRL:     expected = {31'h0, shadow_enable};
      REG_ITER_CAP: expected = {27'h0, shadow_cap};
      REG_OFFSET:   expected = {29'h0, shadow_offset};
      REG_ID:       expected = ID_VALUE;
      default:      expected = 32'h0;
    endcase

    if (addr == REG_STATUS) begin
      if (quiet && value != 32'h0) begin
        fail($sformatf("STATUS reads %h with the decoder empty", value));
      end
      if (value[31:11] != 0 || value[6:4] > 6 || value[10:7] > 8) begin
        fail($sformatf("STATUS reads %h, a field is out of range", value));
      end
    end else if (addr >= REG_DECODED && addr <= REG_FLUSHED) begin
      int c;
      int low;
      c   = addr - REG_DECODED;
      low = snap_uncertain[c] ? 0 : snap_low[c];
      if (value < low || value > snap_high[c]) begin
        fail($sformatf("counter %h reads %0d, expected %0d to %0d", addr, value, low, snap_high[c]));
      end
    end else if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
    end
  endfunction

  task automatic cfg_read(input logic [7:0] addr, input logic quiet, input int hold = 0);
    logic [31:0] value;
    logic        done;
    cfg_handshake(1'b0, addr, 32'h0, 1'b0, hold, value, done);
    if (done) begin
      check_read(addr, value, quiet);
    end else begin
      fail($sformatf("read of register %h was cut off by a reset", addr));
    end
  endtask

  task automatic cfg_write_reg(input logic [7:0] addr, input logic [31:0] data, input int hold = 0);
    logic [31:0] value;
    logic        done;
    cfg_handshake(1'b1, addr, data, 1'b0, hold, value, done);
    if (!done) begin
      fail($sformatf("write of register %h was cut off by a reset", addr));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  int active_hooks;

  // An edge of another clock within this margin of the assertion would make
  // the edge count of that domain ambiguous.
  function automatic logic clear_of_edges();
    real since_ds;
    real since_cfg;
    since_ds  = $realtime - ds_last_edge;
    since_cfg = $realtime - cfg_last_edge;
    return since_ds > 0.05 && since_ds < DS_PERIOD - 0.05 && since_cfg > 0.05 && since_cfg < CFG_PERIOD - 0.05;
  endfunction

  task automatic release_ds();
    repeat (DS_RESET_CYCLES) @(posedge clk_ds);
    @(negedge clk_ds);
    rst_ds_n = 1'b1;
  endtask

  // register port reset, then a request in the first cycle after it
  task automatic release_cfg_with_request();
    logic [31:0] value;
    logic        done;
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_write = 1'b0;
    cfg_addr  = REG_ITER_CAP;
    cfg_wdata = 32'h0;
    rst_cfg_n = 1'b1;
    cfg_req   = 1'b1;
    cfg_handshake(1'b0, REG_ITER_CAP, 32'h0, 1'b1, 0, value, done);
    if (!done) begin
      fail("request after the register port reset was not completed");
    end else begin
      check_read(REG_ITER_CAP, value, 1'b0);
    end
  endtask

  task automatic all_after_release();
    fork
      release_ds();
      begin
        release_cfg_with_request();
        cfg_read(REG_ID, 1'b0);
        cfg_read(REG_OFFSET, 1'b0);
        cfg_read(REG_CTRL, 1'b0);
        cfg_read(REG_DECODED, 1'b0);
        cfg_read(REG_FLUSHED, 1'b0);
        cfg_release();
      end
    join
  endtask

  // the next script word, offered as soon as the core is in reset
  task automatic offer_next(input int pc);
    logic [67:0] word;
    word = stim_mem[pc + 1];
    if (word[67:64] == 4'h0) begin
      sb_data  = word[63:0];
      sb_flush = 1'b0;
      sb_valid = 1'b1;
    end else if (word[67:64] == 4'h1) begin
      sb_data  = 64'h0;
      sb_flush = 1'b1;
      sb_valid = 1'b1;
    end
  endtask

  // Core reset in mid-traffic, alone or with the other two, asserted and
  // released at a random point of the clk_core cycle. The next beat is offered
  // throughout, so beats taken before the internal reset are dropped with
  // everything else and the beat is there in the first cycle after the reset.
  task automatic reset_core(input int pc, input logic all);
    real asserted_ns;

    sb_valid = 1'b0;
    sb_flush = 1'b0;
    if (all) begin
      repeat ($urandom_range(1500, 0)) @(negedge clk_core);
      cfg_acquire();
    end
    do begin
      @(posedge clk_core);
      #(core_period * real'($urandom_range(95, 5)) / 100.0);
    end while (all && !clear_of_edges());
    offer_next(pc);
    asserted_ns  = $realtime;
    drop_pending = 1'b1;
    rst_core_n   = 1'b0;
    if (all) begin
      rst_ds_n  = 1'b0;
      rst_cfg_n = 1'b0;
      cfg_req   = 1'b0;
      active_hooks = active_hooks + 1;
      fork
        begin
          all_after_release();
          active_hooks = active_hooks - 1;
        end
      join_none
    end
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    if (!all) begin
      // a register request during the core reset waits and is served after it
      active_hooks = active_hooks + 1;
      fork
        begin
          cfg_acquire();
          cfg_read(REG_DECODED, 1'b0);
          cfg_read(REG_ITER_CAP, 1'b0);
          cfg_release();
          active_hooks = active_hooks - 1;
        end
      join_none
    end

    // minimum length, so the release falls at the same point of the cycle
    #(asserted_ns + real'(CORE_RESET_CYCLES) * core_period - $realtime);
    rst_core_n = 1'b1;
    core_hooks = core_hooks + 1;
  endtask

  task automatic reset_ds_alone();
    @(negedge clk_ds);
    rst_ds_n = 1'b0;
    release_ds();
  endtask

  // Register transfer with the port reset asserted in its given cycle (0:
  // none). The master abandons the transfer, and a request follows in the
  // first cycle after the reset. Every write here leaves the same register
  // contents whether or not it took effect.
  task automatic transfer_cut(input logic write, input logic [7:0] addr, input logic [31:0] data,
                              input int cut, output int length);
    int          step;
    int          phase;
    logic [31:0] value;
    logic        done;

    step   = 0;
    phase  = 0;
    length = 0;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    while ((cut == 0) ? (phase != 3) : (step != cut)) begin
      @(negedge clk_cfg);
      step = step + 1;
      if (step == cut) begin
        break;
      end
      case (phase)
        0: begin
          cfg_req = 1'b1;
          take_snapshot_low();
          if (write) begin
            write_requested(addr, data);
          end
          phase = 1;
        end
        1: begin
          if (cfg_ack === 1'b1) begin
            take_snapshot_high();
            if (write) begin
              write_completed(addr, data);
            end else begin
              check_read(addr, cfg_rdata, 1'b0);
            end
            cfg_req = 1'b0;
            scramble_fields();
            phase   = 2;
          end
        end
        2: begin
          if (cfg_ack === 1'b0) begin
            phase  = 3;
            length = step;
            cfg_transfers = cfg_transfers + 1;
          end
        end
        default: begin
        end
      endcase
      if (step > 4 * ACK_LIMIT) begin
        fail("register transfer did not finish");
        return;
      end
    end
    if (cut == 0) begin
      return;
    end

    if (phase == 1 && write) begin
      write_abandoned(addr);
    end
    rst_cfg_n = 1'b0;
    cfg_req   = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_write = 1'b0;
    cfg_addr  = REG_ITER_CAP;
    cfg_wdata = 32'h0;
    rst_cfg_n = 1'b1;
    cfg_req   = 1'b1;
    cfg_handshake(1'b0, REG_ITER_CAP, 32'h0, 1'b1, 0, value, done);
    if (!done) begin
      fail("request right after the register port reset was not completed");
      return;
    end
    check_read(REG_ITER_CAP, value, 1'b0);
    cfg_read(REG_ID, 1'b0);
  endtask

  task automatic reset_cfg_alone();
    int length;
    int unused;

    cfg_acquire();
    @(negedge clk_cfg);

    // an uninterrupted transfer gives the number of cycles to cover
    transfer_cut(1'b0, REG_ID, 32'h0, 0, length);
    for (int cut = 1; cut <= length + 1; cut++) begin
      transfer_cut(1'b0, REG_ID, 32'h0, cut, unused);
      transfer_cut(1'b1, REG_OFFSET, {29'h0, shadow_offset}, cut, unused);
      transfer_cut(1'b1, REG_FLUSHED, 32'h0, cut, unused);
    end
    cfg_read(REG_OFFSET, 1'b0);
    cfg_release();
    $display("register port reset in each of %0d cycles of a transfer", length + 1);
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================
  // an offered beat stays on the input until it is taken
  function automatic void input_idle();
    if (!offer_pending) begin
      sb_valid = 1'b0;
    end
  endfunction

  task automatic offer_beat(input logic [63:0] data);
    sb_data       = data;
    sb_flush      = 1'b0;
    sb_valid      = 1'b1;
    offer_accepts = sb_accepts;
    offer_pending = 1'b1;
    @(negedge clk_core);
  endtask

  task automatic send_beat(input logic [63:0] data, input logic flush);
    int start;
    waiting_for_design = 1'b1;
    while (offer_pending && errors == 0) begin
      @(negedge clk_core);
    end
    sb_data  = data;
    sb_flush = flush;
    sb_valid = 1'b1;
    start    = sb_accepts;
    do begin
      @(negedge clk_core);
    end while (sb_accepts == start && errors == 0);
    waiting_for_design = 1'b0;
    sb_valid = 1'b0;
    sb_flush = 1'b0;
  endtask

  task automatic drain();
    input_idle();
    waiting_for_design = 1'b1;
    while (out_codewords < in_codewords && errors == 0) begin
      @(negedge clk_core);
    end
    waiting_for_design = 1'b0;
  endtask

  task automatic wait_output(input int count);
    input_idle();
    waiting_for_design = 1'b1;
    while (out_codewords < count && errors == 0) begin
      @(negedge clk_core);
    end
    waiting_for_design = 1'b0;
  endtask

  task automatic script_write(input logic [7:0] addr, input logic [31:0] data);
    input_idle();
    cfg_acquire();
    cfg_write_reg(addr, data);
    cfg_read(addr, 1'b0);
    cfg_release();
    @(negedge clk_core);
  endtask

  task automatic script_read(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    logic        done;
    input_idle();
    cfg_acquire();
    cfg_handshake(1'b0, addr, 32'h0, 1'b0, 0, value, done);
    cfg_release();
    if (!done) begin
      fail($sformatf("read of register %h was cut off by a reset", addr));
    end else if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
    end else begin
      $display("register %h reads %h", addr, value);
    end
    @(negedge clk_core);
  endtask

  // offered beat taken within a window of the last register write
  task automatic check_taken(input int earliest, input int latest);
    longint after_request;
    longint after_ack;

    waiting_for_design = 1'b1;
    while (offer_pending && errors == 0) begin
      @(negedge clk_core);
    end
    waiting_for_design = 1'b0;

    after_request = offer_taken_cycle - write_request_cycle;
    after_ack     = offer_taken_cycle - write_ack_cycle;
    if (offer_taken_cycle < 0 || after_request < longint'(earliest) || after_ack > longint'(latest)) begin
      fail($sformatf("offered beat taken %0d cycles after the write request and %0d after its acknowledge, expected at least %0d and at most %0d",
                     after_request, after_ack, earliest, latest));
    end else begin
      $display("offered beat taken %0d cycles after the write request, %0d after its acknowledge", after_request, after_ack);
    end
  endtask

  task automatic run_script();
    int          pc;
    logic        running;
    logic [67:0] word;

    pc      = 0;
    running = 1'b1;
    while (running && errors == 0) begin
      word = stim_mem[pc];
      case (word[67:64])
        4'h0: begin
          if (offer_armed) begin
            offer_armed = 1'b0;
            offer_beat(word[63:0]);
          end else begin
            send_beat(word[63:0], 1'b0);
          end
        end
        4'h1: send_beat(64'h0, 1'b1);
        4'h2: begin
          input_idle();
          repeat (word[31:0]) @(negedge clk_core);
        end
        4'h3: script_write(word[39:32], word[31:0]);
        4'h4: drain();
        4'h5: begin
          ready_mode        = int'(word[1:0]);
          ready_cycles_left = longint'(word[47:16]);
        end
        4'h6: pressure_allowed = word[0];
        4'h7: begin
          case (word[1:0])
            2'd0: reset_core(pc, 1'b0);
            2'd1: begin
              active_hooks = active_hooks + 1;
              fork
                begin
                  reset_ds_alone();
                  active_hooks = active_hooks - 1;
                end
              join_none
            end
            2'd2: begin
              active_hooks = active_hooks + 1;
              fork
                begin
                  reset_cfg_alone();
                  active_hooks = active_hooks - 1;
                end
              join_none
            end
            default: reset_core(pc, 1'b1);
          endcase
        end
        4'h8: offer_armed = 1'b1;
        4'h9: wait_output(int'(word[31:0]));
        4'hA: script_read(word[39:32], word[31:0]);
        4'hB: check_taken(int'(word[63:32]), int'(word[31:0]));
        4'hC: engine_expected[int'(word[31:0])] = word[33:32];
        4'hF: running = 1'b0;
        default: begin
          fail($sformatf("stimulus word %0d has unknown command %h", pc, word[67:64]));
          running = 1'b0;
        end
      endcase
      pc = pc + 1;
    end
  endtask

  // ==========================================================================
  // Checks at the end of a run
  // ==========================================================================
  task automatic final_registers();
    logic [7:0] unmapped [8];
    logic [7:0] extra;

    extra    = 8'($urandom_range(254, 9));
    unmapped = '{8'h09, 8'h0A, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'hFF, extra};
    cfg_acquire();
    cfg_read(REG_ID, 1'b1);
    cfg_read(REG_CTRL, 1'b1);
    cfg_read(REG_ITER_CAP, 1'b1);
    cfg_read(REG_OFFSET, 1'b1);
    cfg_read(REG_STATUS, 1'b1);
    for (int c = 0; c < 4; c++) begin
      cfg_read(REG_DECODED + 8'(c), 1'b1);
      cfg_write_reg(REG_DECODED + 8'(c), 32'h0);
      cfg_read(REG_DECODED + 8'(c), 1'b1);
    end
    foreach (unmapped[i]) begin
      cfg_read(unmapped[i], 1'b1);
    end
    cfg_release();
  endtask

  // every register written and read with the decoder empty
  task automatic register_sweep();
    logic [4:0]  cap_before;
    logic [2:0]  offset_before;
    logic [31:0] cap_values [7];
    int          waited;

    cap_values    = '{32'd0, 32'd1, 32'd5, 32'd16, 32'd17, 32'd31, 32'h8000_0003};
    cap_before    = shadow_cap;
    offset_before = shadow_offset;
    cfg_acquire();

    foreach (cap_values[i]) begin
      cfg_write_reg(REG_ITER_CAP, cap_values[i]);
      cfg_read(REG_ITER_CAP, 1'b1);
    end
    cfg_write_reg(REG_ITER_CAP, {27'h0, cap_before});

    for (int value = 0; value < 8; value++) begin
      cfg_write_reg(REG_OFFSET, 32'hFFFF_FFF8 | value);
      cfg_read(REG_OFFSET, 1'b1);
    end
    cfg_write_reg(REG_OFFSET, {29'h0, offset_before});

    // read-only and unmapped writes change nothing
    cfg_write_reg(REG_STATUS, 32'hFFFF_FFFF);
    cfg_write_reg(REG_ID, 32'h0);
    cfg_write_reg(8'h09, 32'hFFFF_FFFF);
    cfg_write_reg(8'hFF, 32'hFFFF_FFFF);
    cfg_read(REG_STATUS, 1'b1);
    cfg_read(REG_ID, 1'b1);
    cfg_read(8'h09, 1'b1);
    cfg_read(8'hFF, 1'b1);
    cfg_read(REG_ITER_CAP, 1'b1);
    cfg_read(REG_OFFSET, 1'b1);
    cfg_read(REG_CTRL, 1'b1);

    for (int c = 0; c < 4; c++) begin
      cfg_write_reg(REG_DECODED + 8'(c), $urandom);
      cfg_read(REG_DECODED + 8'(c), 1'b1);
    end

    // enable off holds the input, enable on frees it
    cfg_write_reg(REG_CTRL, 32'hFFFF_FFFE);
    cfg_read(REG_CTRL, 1'b1);
    repeat (4) @(negedge clk_cfg);
    cfg_write_reg(REG_CTRL, 32'h0000_0001);
    cfg_read(REG_CTRL, 1'b1);
    cfg_release();
    waited = 0;
    @(negedge clk_core);
    while (sb_ready !== 1'b1 && waited < 100) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (sb_ready !== 1'b1) begin
      fail("sb_ready stayed low after the enable bit was set with the decoder empty");
    end
  endtask

  // register accesses meeting traffic
  logic poll_stop;

  task automatic poll_registers();
    logic [7:0] counter;
    while (!poll_stop && errors == 0) begin
      repeat (150) @(negedge clk_cfg);
      if (poll_stop) begin
        break;
      end
      counter = REG_DECODED + 8'($urandom_range(1, 0));
      cfg_acquire();
      cfg_read(REG_STATUS, 1'b0);
      cfg_write_reg(counter, 32'h0, 60);
      cfg_read(counter, 1'b0, 20);
      cfg_release();
    end
  endtask

  // ==========================================================================
  // Scan shift at the end of a run
  // ==========================================================================
  // The specification's section "Modes and scan": the scan ports stand in the
  // RTL with their outputs tied low, and once the chains are stitched, chain k
  // runs from scan_in[k] to scan_out[k] through at most 400 flops of one
  // clock. The scan flop has only an inverted output, so a pattern comes out
  // inverted once per flop. In shift every clock runs at 100 MHz, with
  // scan_en and test_mode at 1.
  //
  // Every run ends with SCAN_CYCLES cycles of shift on random scan inputs.
  // Each chain must read 0 in every cycle (tied low: the RTL, a synthesized
  // netlist, a hardened block's RTL model), or give back its input after some
  // number of stages from 1 to SCAN_LONGEST, inverted once a stage, in every
  // cycle after those stages. In a netlist the shift overwrites every scan
  // flop, so the functional checks end before it.
  localparam int  SCAN_LONGEST = 400;
  localparam int  SCAN_CYCLES  = SCAN_LONGEST + 80;
  localparam int  TOP_CHAINS   = 16;
  localparam real SHIFT_PERIOD = 10.0;

  int                     scan_errors;
  logic [SCAN_CYCLES-1:0] scan_sent [SCAN_WIDTH];
  logic [SCAN_CYCLES-1:0] scan_seen [SCAN_WIDTH];

  // Output of a stitched chain of the given length for the given input
  function automatic logic [SCAN_CYCLES-1:0] scan_shifted(input logic [SCAN_CYCLES-1:0] bits, input int length);
    logic [SCAN_CYCLES-1:0] result;
    result = bits << length;
    if (length % 2 == 1) begin
      result = ~result;
    end
    return result;
  endfunction

  // Cycles in which a stitched chain of the given length gives back its input
  function automatic logic [SCAN_CYCLES-1:0] scan_window(input int length);
    return {SCAN_CYCLES{1'b1}} << length;
  endfunction

  // Stage count at which a chain's output follows its input, or 0
  function automatic int scan_stages(input int k);
    for (int length = 1; length <= SCAN_LONGEST; length++) begin
      if (((scan_seen[k] ^ scan_shifted(scan_sent[k], length)) & scan_window(length)) == '0) begin
        return length;
      end
    end
    return 0;
  endfunction

  task automatic scan_shift();
    int    tied     [5];
    int    stitched [5];
    int    chains   [5];
    int    shortest;
    int    longest;
    int    group;
    int    length;
    string name;

    // the free-running clocks stop within a period of the slowest
    shift_clocks = 1'b1;
    #(CFG_PERIOD);
    clk_core  = 1'b0;
    clk_ds    = 1'b0;
    clk_cfg   = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;

    // Inputs change and outputs are sampled a quarter period before each
    // rising edge.
    for (int t = 0; t < SCAN_CYCLES; t++) begin
      #(SHIFT_PERIOD / 4.0);
      for (int k = 0; k < SCAN_WIDTH; k++) begin
        scan_seen[k][t] = scan_out[k];
        scan_in[k]      = 1'($urandom);
        scan_sent[k][t] = scan_in[k];
      end
      #(SHIFT_PERIOD / 4.0);
      clk_core = 1'b1;
      clk_ds   = 1'b1;
      clk_cfg  = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk_core = 1'b0;
      clk_ds   = 1'b0;
      clk_cfg  = 1'b0;
    end

    // Groups: the top's own chains, then each engine's
    shortest = SCAN_LONGEST + 1;
    longest  = 0;
    for (int g = 0; g < 5; g++) begin
      tied[g]     = 0;
      stitched[g] = 0;
      chains[g]   = 0;
    end
    for (int k = 0; k < SCAN_WIDTH; k++) begin
      group = k < TOP_CHAINS ? 0 : 1 + (k - TOP_CHAINS) / 64;
      chains[group]++;
      if (scan_seen[k] == '0) begin
        tied[group]++;
      end else begin
        length = scan_stages(k);
        if (length == 0) begin
          scan_errors++;
          if (scan_errors <= 8) begin
            $display("ERROR scan_out[%0d] is neither tied low nor its chain's input after 1 to %0d stages",
                     k, SCAN_LONGEST);
          end
        end else begin
          stitched[group]++;
          shortest = length < shortest ? length : shortest;
          longest  = length > longest ? length : longest;
        end
      end
    end
    for (int g = 0; g < 5; g++) begin
      name = g == 0 ? "top" : $sformatf("u_engine_%0d", g - 1);
      $display("scan shift %s: %0d chains, %0d tied low, %0d stitched, %0d neither", name, chains[g], tied[g], stitched[g],
               chains[g] - tied[g] - stitched[g]);
    end
    if (longest > 0) begin
      $display("scan shift: stitched chains of %0d to %0d stages", shortest, longest);
    end
    if (scan_errors > 0) begin
      $display("ERROR %0d scan outputs fail the scan shift", scan_errors);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  function automatic void scan_script();
    logic [67:0] word;

    script_length = 0;
    script_beats  = 0;
    script_cycles = 0;
    for (int pc = 0; pc < STIM_DEPTH; pc++) begin
      word = stim_mem[pc];
      script_length = pc + 1;
      case (word[67:64])
        4'h0: begin
          script_beats  = script_beats + 1;
          script_cycles = script_cycles + 1;
        end
        4'h1: script_cycles = script_cycles + 1;
        4'h2: script_cycles = script_cycles + longint'(word[31:0]);
        4'h3, 4'hA: script_cycles = script_cycles + 200;
        4'h5: script_cycles = script_cycles + longint'(word[47:16]);
        4'h7: script_cycles = script_cycles + 20000;
        4'hF: break;
        default: begin
        end
      endcase
    end
    script_codewords = script_beats / INPUT_BEATS;
  endfunction

  initial begin
    // bench state
    errors          = 0;
    first_error     = "";
    finished        = 1'b0;
    core_sync_1     = 1'b1;
    core_sync_2     = 1'b1;
    core_samples    = 0;
    core_known      = 1'b0;
    core_reset_before = 1'b0;
    core_resets     = 0;
    ready_due       = 1'b0;
    drop_pending    = 1'b0;
    dropped_headers = 0;
    sb_accepts      = 0;
    in_partial      = 0;
    in_started      = 0;
    in_codewords    = 0;
    in_beats        = 0;
    out_index       = 0;
    out_status      = 16'h0;
    out_crc         = 32'hFFFF_FFFF;
    out_codewords   = 0;
    exp_ptr         = 0;
    iteration_sum   = 0;
    retired         = 0;
    pressure_allowed = 1'b0;
    hold_pending    = 1'b0;
    held_data       = 64'h0;
    held_status     = 16'h0;
    held_last       = 1'b0;
    window_started  = 1'b0;
    window_closed   = 1'b0;
    window_start_ns = 0.0;
    window_end_ns   = 0.0;
    holdoff_ns      = 0.0;
    holdoff_beats   = 0;
    holdoff_codeword = 0;
    input_held_off  = 1'b0;
    retired_in_window = 0;
    window_start_beats = 0;
    window_end_beats   = 0;
    waiting_for_design = 1'b0;
    stall_cycles    = 0;
    holdoff_cycles  = 0;
    ready_mode      = 0;
    ready_cycles_left = 0;
    last_held       = 0;
    alone_checked   = 0;
    core_cycle      = 0;
    offer_armed     = 1'b0;
    offer_pending   = 1'b0;
    offer_accepts   = 0;
    offer_taken_cycle = -1;
    request_high    = 1'b0;
    ack_high        = 1'b0;
    request_cycle   = 0;
    ack_cycle       = 0;
    write_request_cycle = 0;
    write_ack_cycle = 0;
    cfg_sync_1      = 1'b1;
    cfg_sync_2      = 1'b1;
    cfg_samples     = 0;
    cfg_known       = 1'b0;
    cfg_reset_before = 1'b0;
    cfg_resets      = 0;
    ack_before      = 1'b0;
    req_before      = 1'b0;
    write_before    = 1'b0;
    rdata_before    = 32'h0;
    cfg_lock        = 1'b0;
    cfg_transfers   = 0;
    active_hooks    = 0;
    core_hooks      = 0;
    poll_stop       = 1'b0;
    scan_errors     = 0;
    reset_registers();

    // ports, with all three resets asserted from the start
    rst_core_n = 1'b0;
    rst_ds_n   = 1'b0;
    rst_cfg_n  = 1'b0;
    sb_data    = 64'h0;
    sb_valid   = 1'b0;
    sb_flush   = 1'b0;
    dec_ready  = 1'b1;
    cfg_req    = 1'b0;
    cfg_write  = 1'b0;
    cfg_addr   = 8'h0;
    cfg_wdata  = 32'h0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;

    // run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("last_hold=%d", last_hold)) begin
      last_hold = 0;
    end
    void'($urandom(seed));

    // case files; words left unread stay at the end marker
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_mem[i] = {4'hF, 64'h0};
    end
    for (int i = 0; i < EXP_DEPTH; i++) begin
      exp_mem[i] = END_WORD;
    end
    $readmemh({cases_dir, "/", test_name, "_stim.hex"}, stim_mem);
    $readmemh({cases_dir, "/", test_name, "_exp.hex"}, exp_mem);
    scan_script();
    if (script_length < 2 || exp_mem[0] == END_WORD) begin
      fail($sformatf("case files of run %s are missing or empty in %s", test_name, cases_dir));
    end
    window_first = WINDOW_SKIP;
    window_last  = script_codewords - 2;

    if (!$value$plusargs("timeout_ns=%f", timeout_ns)) begin
      timeout_ns = core_period * (4.0 * real'(script_cycles) + 6000.0 * real'(script_codewords) + 60000.0);
    end
    fork
      begin
        #(timeout_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, timeout_ns));
      end
      begin
        wait (errors > 0 || pass_errors > 0);
        repeat (20) @(posedge clk_core);
        if (errors == 0) begin
          first_error = "pass-through bus check";
        end
        $display("BENCH FAIL %s: %s", test_name, first_error);
        finished = 1'b1;
        $finish;
      end
    join_none

    // all three resets released after their minimum lengths
    cfg_acquire();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        active_hooks = active_hooks + 1;
        all_after_release();
        active_hooks = active_hooks - 1;
      end
    join_none
    wait (rst_core_n);

    if (test_name == "registers") begin
      fork
        poll_registers();
      join_none
    end

    run_script();

    while (active_hooks > 0 && errors == 0) begin
      @(negedge clk_core);
    end
    poll_stop = 1'b1;
    drain();
    repeat (50) @(negedge clk_core);
    if (errors == 0 && test_name == "registers") begin
      register_sweep();
    end
    if (errors == 0) begin
      final_registers();
    end
    repeat (20) @(negedge clk_core);

    // what every run must have seen
    if (exp_mem[exp_ptr] != END_WORD) begin
      fail($sformatf("expectation word %0d and later were never output", exp_ptr));
    end
    if (in_partial != 0) begin
      fail($sformatf("script ends %0d beats into a codeword", in_partial));
    end
    if (core_resets != core_hooks + 1 || dropped_headers != core_hooks) begin
      fail($sformatf("%0d core resets and %0d drop markers seen for %0d core reset hooks", core_resets, dropped_headers, core_hooks));
    end
    if (pass_beats < 100 || pass_releases != pass_resets) begin
      fail($sformatf("pass-through checked %0d beats and %0d of %0d releases", pass_beats, pass_releases, pass_resets));
    end
    if (cfg_transfers == 0) begin
      fail("no register transfer completed");
    end

    if (test_name == "workload") begin
      if (input_held_off) begin
        window_start_ns    = holdoff_ns;
        window_start_beats = holdoff_beats;
        window_first       = holdoff_codeword;
      end
      if (!window_closed || window_last - window_first < WINDOW_MIN) begin
        fail($sformatf("no steady state of %0d codewords before the input ends (held off from codeword %0d, %0d in all)",
                       WINDOW_MIN, input_held_off ? holdoff_codeword : window_first, script_codewords));
      end else begin
        real accepted_gbps;
        real retired_gbps;
        accepted_gbps = 16.0 * real'(window_end_beats - window_start_beats) / (window_end_ns - window_start_ns);
        retired_gbps  = 17280.0 * real'(retired_in_window) / (window_end_ns - window_start_ns);
        $display("throughput window: codewords %0d to %0d, %0.0f to %0.0f ns, input %s held off",
                 window_first, window_last, window_start_ns, window_end_ns, input_held_off ? "first" : "never");

        // An input that was never held off shows a steady state only if the
        // decoder kept up with it.
        if (!input_held_off && retired_gbps < 0.8 * accepted_gbps) begin
          fail($sformatf("no steady state: input never held off, %0.3f Gb/s accepted but %0.3f Gb/s retired",
                         accepted_gbps, retired_gbps));
        end else begin
          $display("FIGURE throughput_gbps %0.3f", accepted_gbps);
          $display("FIGURE retired_gbps %0.3f", retired_gbps);
        end
      end
      if (retired == 0) begin
        fail("no codeword retired");
      end else begin
        $display("FIGURE avg_iterations %0.3f", real'(iteration_sum) / real'(retired));
      end
    end

    $display("run %s: %0d codewords checked, %0d pass-through beats, %0d register transfers, resets %0d core %0d ds %0d cfg, %0.0f ns",
             test_name, retired, pass_beats, cfg_transfers, core_resets, pass_resets, cfg_resets, $realtime);
    $display("run %s: %0d codewords decoded alone, last beats held %0d cycles", test_name, alone_checked, last_hold);

    // The functional checks end here; the scan shift overwrites the flops
    // of a netlist.
    if (errors == 0 && pass_errors == 0) begin
      finished = 1'b1;
      scan_shift();
    end

    if (errors == 0 && pass_errors == 0 && scan_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      if (scan_errors > 0) begin
        first_error = "scan shift";
      end
      if (errors == 0 && scan_errors == 0) begin
        first_error = "pass-through bus check";
      end
      $display("BENCH FAIL %s: %s", test_name, first_error);
    end
    finished = 1'b1;
    $finish;
  end

endmodule
