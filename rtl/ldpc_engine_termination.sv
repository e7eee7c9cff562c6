// ============================================================================
// ldpc_engine_termination.sv
// Parity checks, sign changes and stop conditions
// ============================================================================

module ldpc_engine_termination
  import ldpc_code_pkg::*;
  import ldpc_engine_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // row parities after the last circulant of a layer
  input  read_token_t      check_token,
  input  logic [LANES-1:0] check_fail,

  // sign changes of the write-back
  input  write_token_t     change_token,
  input  logic [LANES-1:0] sign_change,

  output logic             iteration_end,
  output logic             iteration_early,
  output logic             syndrome_end,
  output logic             syndrome_ok
);

  logic any_fail;
  logic any_change;
  logic fail_pending;
  logic iteration_failed;
  logic change_pending;
  logic check_last;
  logic change_last;

  assign any_fail   = |check_fail;
  assign any_change = |sign_change;

  assign check_last  = check_token.valid && (check_token.index == 4'd15) &&
                       (check_token.group == 2'd3) && (check_token.layer == 4'(LAYERS - 1));
  assign change_last = change_token.valid && (change_token.index == 4'd15) &&
                       (change_token.group == 2'd3) && (change_token.layer == 4'(LAYERS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fail_pending     <= 1'b0;
      iteration_failed <= 1'b1;
      change_pending   <= 1'b0;
    end else begin
      if (check_last) begin
        fail_pending <= 1'b0;
        if (check_token.normal) begin
          iteration_failed <= fail_pending || any_fail;
        end
      end else if (check_token.valid) begin
        fail_pending <= fail_pending || any_fail;
      end

      if (change_last) begin
        change_pending <= 1'b0;
      end else if (change_token.valid) begin
        change_pending <= change_pending || any_change;
      end
    end
  end

  assign iteration_end   = change_last;
  assign iteration_early = !iteration_failed && !change_pending && !any_change;
  assign syndrome_end    = check_last && check_token.syndrome;
  assign syndrome_ok     = !fail_pending && !any_fail;

endmodule
