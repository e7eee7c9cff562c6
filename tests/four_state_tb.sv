// ============================================================================
// four_state_tb.sv
// Unknown-value check of the top's outputs after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // Clocks and minimum reset lengths
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD = 1.0;
  localparam real DS_PERIOD   = 1.286;
  localparam real CFG_PERIOD  = 10.0;
  localparam int  CORE_RESET  = 16;
  localparam int  DS_RESET    = 8;
  localparam int  CFG_RESET   = 8;
  localparam int  TIME_LIMIT  = 8000;

  logic clk_core = 1'b0;
  logic clk_ds   = 1'b0;
  logic clk_cfg  = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(DS_PERIOD / 2.0) clk_ds = ~clk_ds;
  always #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;

  logic rst_core_n = 1'b0;
  logic rst_ds_n   = 1'b0;
  logic rst_cfg_n  = 1'b0;

  // --------------------------------------------------------------------------
  // Design, every input at a known value
  // --------------------------------------------------------------------------

  localparam int SCAN = 4 * 64 + 16;

  logic            sb_valid  = 1'b0;
  logic            cfg_req   = 1'b0;
  logic [7:0]      cfg_addr  = 8'd0;

  logic [63:0]     dec_data;
  logic            dec_valid;
  logic            dec_last;
  logic [15:0]     dec_status;
  logic            sb_ready;
  logic            cfg_ack;
  logic [31:0]     cfg_rdata;
  logic [511:0]    ds_out_data;
  logic [7:0]      ds_out_parity;
  logic            ds_out_valid;
  logic [SCAN-1:0] scan_out;

  ldpc_dec dut (
    .clk_core      (clk_core),
    .clk_ds        (clk_ds),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_ds_n      (rst_ds_n),
    .rst_cfg_n     (rst_cfg_n),
    .sb_data       (64'd0),
    .sb_valid      (sb_valid),
    .sb_flush      (1'b0),
    .sb_ready      (sb_ready),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_status    (dec_status),
    .dec_ready     (1'b1),
    .cfg_req       (cfg_req),
    .cfg_write     (1'b0),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .ds_in_data    ({512{1'b0}}),
    .ds_in_parity  (8'd0),
    .ds_in_valid   (1'b0),
    .ds_out_data   (ds_out_data),
    .ds_out_parity (ds_out_parity),
    .ds_out_valid  (ds_out_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SCAN{1'b0}}),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Resets at their minimum length, all asserted from the start
  // --------------------------------------------------------------------------

  // A reset has acted on the outputs of its domain three edges after assertion.
  localparam int ACTED = 3;

  logic core_acted    = 1'b0;
  logic ds_acted      = 1'b0;
  logic cfg_acted     = 1'b0;
  logic core_released = 1'b0;
  logic ds_released   = 1'b0;
  logic cfg_released  = 1'b0;

  initial begin
    repeat (ACTED) @(posedge clk_core);
    #0.1;
    core_acted = 1'b1;
    repeat (CORE_RESET - ACTED) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (ACTED) @(posedge clk_ds);
    #0.1;
    ds_acted = 1'b1;
    repeat (DS_RESET - ACTED) @(posedge clk_ds);
    @(negedge clk_ds);
    rst_ds_n    = 1'b1;
    ds_released = 1'b1;
  end

  initial begin
    repeat (ACTED) @(posedge clk_cfg);
    #0.1;
    cfg_acted = 1'b1;
    repeat (CFG_RESET - ACTED) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n    = 1'b1;
    cfg_released = 1'b1;
  end

  // --------------------------------------------------------------------------
  // One register read and one codeword of zero LLRs after the resets
  // --------------------------------------------------------------------------

  int input_beats  = 0;
  int output_beats = 0;

  always @(posedge clk_core) begin
    if (sb_valid && sb_ready) begin
      input_beats <= input_beats + 1;
    end
    if (dec_valid) begin
      output_beats <= output_beats + 1;
    end
  end

  initial begin
    wait (core_released && ds_released && cfg_released);

    @(negedge clk_cfg);
    cfg_addr = 8'h08;
    cfg_req  = 1'b1;
    wait (cfg_ack);
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    wait (!cfg_ack);

    @(negedge clk_core);
    sb_valid = 1'b1;
    wait (input_beats == 1080);
    @(negedge clk_core);
    sb_valid = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Checks, once each output's own reset has acted
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 8;

  // dec_data has no reset, so it is checked only with dec_valid
  string names [OUTPUTS] = '{"sb_ready", "dec_valid", "dec_last", "dec_status",
                             "dec_data with dec_valid", "cfg_ack", "cfg_rdata", "ds_out_valid"};
  int    unknown [OUTPUTS];
  int    samples [OUTPUTS];

  task automatic sample(input int number, input logic unknown_now);
    samples[number]++;
    if (unknown_now) begin
      if (unknown[number] == 0) begin
        $display("%0.3f ns: %s is unknown", $realtime, names[number]);
      end
      unknown[number]++;
    end
  endtask

  always @(posedge clk_core) begin
    if (core_acted) begin
      sample(0, $isunknown(sb_ready));
      sample(1, $isunknown(dec_valid));
      sample(2, $isunknown(dec_last));
      sample(3, $isunknown(dec_status));
      if (dec_valid === 1'b1) begin
        sample(4, $isunknown(dec_data));
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (cfg_acted) begin
      sample(5, $isunknown(cfg_ack));
      sample(6, $isunknown(cfg_rdata));
    end
  end

  always @(posedge clk_ds) begin
    if (ds_acted) begin
      sample(7, $isunknown(ds_out_valid));
    end
  end

  initial begin
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    fork
      wait (output_beats == 228);
      #(TIME_LIMIT);
    join_any
    repeat (20) @(posedge clk_cfg);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] > 0 && unknown[i] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d samples", names[i], unknown[i], samples[i]);
      end
    end
    if (output_beats == 228) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL codeword: %0d of 228 beats out after %0d ns", output_beats, TIME_LIMIT);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
