// ============================================================================
// scan_shift_tb.sv
// Flushes a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS    = `SCAN_CHAINS;
  localparam int CYCLES    = `SCAN_CYCLES;
  localparam int DIAGNOSED = 8;

  // Shift clock at 100 MHz
  // The clock starts high, so the first rising edge comes after the first
  // bit is driven. Scan inputs start unknown, so no earlier edge can make a
  // chain look shorter than it is.
  logic              shift_clock = 1'b1;
  logic [CHAINS-1:0] scan_data   = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #5 shift_clock = ~shift_clock;

  `include "dut.svh"

  // Pattern and record
  logic [15:0]       stages [CHAINS];
  logic [31:0]       state  [CHAINS];
  logic [CYCLES-1:0] sent   [CHAINS];
  logic [CYCLES-1:0] seen   [CHAINS];

  // Cycle from which a chain's output stays known
  function automatic int filled(input logic [CYCLES-1:0] bits);
    for (int t = CYCLES - 1; t >= 0; t--) begin
      if (bits[t] !== 1'b0 && bits[t] !== 1'b1) begin
        return t + 1;
      end
    end
    return 0;
  endfunction

  // Output of a chain of the given length for a given input
  function automatic logic [CYCLES-1:0] shifted(input logic [CYCLES-1:0] bits, input int length);
    logic [CYCLES-1:0] result;
    result = bits << length;
    if (length % 2) begin
      result = ~result;
    end
    return result;
  endfunction

  function automatic logic [CYCLES-1:0] window(input int length);
    return {CYCLES{1'b1}} << length;
  endfunction

  int passed   = 0;
  int failed   = 0;
  int searched = 0;

  initial begin
    $readmemh(`STAGES_FILE, stages);
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e3779b9 * (k + 1);
    end

    // Shift
    // Each input toggles in one cycle of four on average. Fewer toggles
    // shorten the run, and the window after the fill still holds about 30
    // of them on every chain. Outputs are sampled and inputs changed on the
    // falling edge, half a period away from the capturing edge.
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge shift_clock);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        state[k] ^= state[k] << 13;
        state[k] ^= state[k] >> 17;
        state[k] ^= state[k] << 5;
        scan_data[k] = t == 0 ? state[k][2] : scan_data[k] ^ (state[k][1:0] == 2'b00);
        sent[k][t]   = scan_data[k];
      end
    end

    // Check
    for (int k = 0; k < CHAINS; k++) begin
      int                length;
      int                known;
      logic [CYCLES-1:0] differ;
      string             verdict;

      length  = stages[k];
      known   = filled(seen[k]);
      differ  = (seen[k] ^ shifted(sent[k], length)) & window(length);
      verdict = "";

      if (length == 0 || length > CYCLES - 64) begin
        verdict = $sformatf("no usable stage count (%0d)", length);
      end else if (known > length) begin
        verdict = $sformatf("unknown at cycle %0d, after its %0d stages", known - 1, length);
      end else if (known < length) begin
        verdict = $sformatf("known from cycle %0d, before its %0d stages", known, length);
      end else if (differ !== '0) begin
        verdict = $sformatf("%0d of %0d bits wrong", $countones(differ), CYCLES - length);
      end

      if (verdict == "") begin
        passed++;
        $display("chain %3d  %3d stages  known from cycle %3d  pass", k, length, known);
      end else begin
        failed++;
        $display("chain %3d  %3d stages  known from cycle %3d  FAIL  %s", k, length, known, verdict);

        // Look for the input that the output does follow, at the length
        // seen, for the first few failures only.
        if (searched < DIAGNOSED && known < CYCLES - 64) begin
          searched++;
          for (int j = 0; j < CHAINS; j++) begin
            if (((seen[k] ^ shifted(sent[j], known)) & window(known)) === '0) begin
              $display("chain %3d  follows scan_in[%0d] through %0d stages", k, j, known);
            end
          end
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
