// ============================================================================
// ldpc_dec_load_bus.sv
// Load sequencer: one channel slot to one engine
// ============================================================================

module ldpc_dec_load_bus
  import ldpc_code_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // command from the dispatcher
  input  logic        start_valid,
  input  logic [2:0]  start_slot,
  input  logic [8:0]  start_length,
  input  logic [3:0]  start_engine,
  output logic        busy,
  // channel buffer read
  output logic        read_valid,
  output logic        read_pad,
  output logic [10:0] read_address,
  output logic [3:0]  read_engine,
  input  logic        read_grant,
  // last word of the slot has been read
  output logic        slot_release
);

  localparam logic [8:0] LAST_WORD = 9'(LOAD_SLICES - 1);

  function automatic logic [10:0] slot_base(input logic [2:0] slot);
    case (slot)
      3'd1:    slot_base = 11'(1 * LOAD_SLICES);
      3'd2:    slot_base = 11'(2 * LOAD_SLICES);
      3'd3:    slot_base = 11'(3 * LOAD_SLICES);
      3'd4:    slot_base = 11'(4 * LOAD_SLICES);
      3'd5:    slot_base = 11'(5 * LOAD_SLICES);
      default: slot_base = 11'd0;
    endcase
  endfunction

  logic       active;
  logic [8:0] word_index;
  logic [8:0] words_stored;
  logic [3:0] engine;

  // words beyond the stored length of a cut-short codeword are sent as zeros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      slot_release <= 1'b0;
      if (start_valid) begin
        active <= 1'b1;
      end else if (read_grant & (word_index == LAST_WORD)) begin
        active       <= 1'b0;
        slot_release <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      word_index   <= 9'd0;
      words_stored <= start_length;
      read_address <= slot_base(start_slot);
      engine       <= start_engine;
    end else if (read_grant) begin
      word_index   <= word_index + 9'd1;
      read_address <= read_address + 11'd1;
      if (words_stored != 9'd0) begin
        words_stored <= words_stored - 9'd1;
      end
    end
  end

  assign busy        = active;
  assign read_valid  = active;
  assign read_pad    = (words_stored == 9'd0);
  assign read_engine = engine;

endmodule
