// ============================================================================
// ldpc_dec_tb_passthrough.sv
// Pass-through bus driver and checker
// ============================================================================

module ldpc_dec_tb_passthrough (
  input  logic         clk_ds,
  input  logic         rst_ds_n,
  output logic [511:0] ds_in_data,
  output logic [7:0]   ds_in_parity,
  output logic         ds_in_valid,
  input  logic [511:0] ds_out_data,
  input  logic [7:0]   ds_out_parity,
  input  logic         ds_out_valid,
  input  logic         checking,
  output int           errors,
  output int           beats_checked,
  output int           resets_seen,
  output int           releases_checked
);

  timeunit 1ns;
  timeprecision 1ps;

  // Beats are offered in every cycle while the reset is asserted and for
  // this many cycles after its release, so that the first cycles after the
  // release always carry a beat.
  localparam int FORCED_CYCLES = 8;

  // reference of the two stages, updated on every clk_ds edge
  logic         sync_1;
  logic         sync_2;
  int           sync_samples;
  logic         valid_1;
  logic         valid_2;
  logic [511:0] data_1;
  logic [511:0] data_2;
  logic [7:0]   parity_1;
  logic [7:0]   parity_2;
  logic         model_known;
  logic         awaiting_first;
  int           forced;
  logic         reset_before;

  initial begin
    ds_in_data       = '0;
    ds_in_parity     = '0;
    ds_in_valid      = 1'b0;
    errors           = 0;
    beats_checked    = 0;
    resets_seen      = 0;
    releases_checked = 0;
    sync_1           = 1'b1;
    sync_2           = 1'b1;
    sync_samples     = 0;
    valid_1          = 1'b0;
    valid_2          = 1'b0;
    data_1           = '0;
    data_2           = '0;
    parity_1         = '0;
    parity_2         = '0;
    model_known      = 1'b0;
    awaiting_first   = 1'b0;
    forced           = 0;
    reset_before     = 1'b0;
  end

  // ==========================================================================
  // Driver
  // ==========================================================================
  always @(negedge clk_ds) begin
    if (!rst_ds_n) begin
      forced = FORCED_CYCLES;
    end else if (forced > 0) begin
      forced = forced - 1;
    end
    for (int w = 0; w < 16; w++) begin
      ds_in_data[32*w +: 32] = $urandom;
    end
    ds_in_parity = 8'($urandom);
    ds_in_valid  = (forced > 0) || ($urandom_range(3, 0) != 0);
  end

  // ==========================================================================
  // Checker
  // ==========================================================================
  // The outputs seen at an edge were set by the edge before, so they are
  // compared with the reference before it takes this edge. The bench lowers
  // checking for the scan shift that ends a run, when the pass-through flops
  // of a netlist carry scan data.
  always @(posedge clk_ds) begin
    logic reset_now;

    if (model_known && checking) begin
      if ($isunknown(ds_out_valid)) begin
        fail_message("ds_out_valid is unknown");
      end else if (ds_out_valid !== valid_2) begin
        fail_message($sformatf("ds_out_valid is %b, expected %b", ds_out_valid, valid_2));
      end else if (valid_2) begin
        if (ds_out_data !== data_2 || ds_out_parity !== parity_2) begin
          fail_message("ds_out data or parity differ from the beat sent two edges before");
        end else begin
          beats_checked = beats_checked + 1;
          if (awaiting_first) begin
            releases_checked = releases_checked + 1;
            awaiting_first   = 1'b0;
          end
        end
      end
    end

    // Both reset edges pass two flops without asynchronous clear, so the
    // valid bits are cleared at the third edge after assertion.
    reset_now = (sync_samples >= 2) && !sync_2;
    if (reset_now) begin
      if (!reset_before) begin
        resets_seen = resets_seen + 1;
      end
      valid_1        = 1'b0;
      valid_2        = 1'b0;
      model_known    = 1'b1;
      awaiting_first = 1'b1;
    end else begin
      valid_2 = valid_1;
      valid_1 = ds_in_valid;
    end
    reset_before = reset_now;
    data_2   = data_1;
    parity_2 = parity_1;
    data_1   = ds_in_data;
    parity_1 = ds_in_parity;

    sync_2 = sync_1;
    sync_1 = rst_ds_n;
    if (sync_samples < 2) begin
      sync_samples = sync_samples + 1;
    end
  end

  function automatic void fail_message(input string text);
    errors = errors + 1;
    $display("ERROR %0.3f ns pass-through: %s", $realtime, text);
  endfunction

endmodule
