// ============================================================================
// ldpc_dec_input_packer.sv
// Soft-bit input port, LLR clamp and slice packing
// ============================================================================

module ldpc_dec_input_packer
  import ldpc_code_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // soft-bit input port
  input  logic [63:0]  sb_data,
  input  logic         sb_valid,
  input  logic         sb_flush,
  output logic         sb_ready,
  // control
  input  logic         enable,
  input  logic         slot_release,
  // channel buffer write
  output logic [3:0]   slice_load,
  output logic [63:0]  slice_data,
  output logic         write_valid,
  output logic [10:0]  write_address,
  // codeword events
  output logic         close_valid,
  output logic [2:0]   close_slot,
  output logic [8:0]   close_length,
  output logic         close_cut,
  output logic         marker_valid,
  // occupancy
  output logic [2:0]   slots_used,
  output logic         input_blocked
);

  localparam int          SLOTS     = 6;
  localparam logic [8:0]  LAST_WORD = 9'(LOAD_SLICES - 1);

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

  logic [63:0]  port_data;
  logic         port_valid;
  logic         port_flush;
  logic         port_ready;
  logic         data_beat;
  logic         marker;
  logic [63:0]  clamped;
  logic         partial;
  logic [1:0]   beat_index;
  logic [8:0]   word_index;
  logic [2:0]   fill_slot;
  logic [2:0]   next_slot;
  logic [10:0]  address;
  logic [2:0]   used;
  logic [2:0]   used_next;
  logic         partial_next;
  logic         word_done;
  logic         codeword_done;
  logic         cut_short;
  logic         codeword_open;

  // port registers
  always_ff @(posedge clk) begin
    port_data  <= sb_data;
    port_flush <= sb_flush;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= sb_valid;
      port_ready <= sb_ready;
    end
  end

  assign data_beat = port_valid & port_ready & ~port_flush;
  assign marker    = port_valid & port_ready & port_flush;

  // clamp -8 to -7
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      clamped[4*i +: 4] = (port_data[4*i +: 4] == 4'b1000) ? 4'b1001 : port_data[4*i +: 4];
    end
  end

  // codeword events
  assign word_done     = data_beat & (beat_index == 2'd3);
  assign codeword_done = word_done & (word_index == LAST_WORD);
  assign cut_short     = marker & partial;
  assign codeword_open = data_beat & ~partial;
  assign next_slot     = (fill_slot == 3'(SLOTS - 1)) ? 3'd0 : fill_slot + 3'd1;

  assign close_valid  = codeword_done | cut_short;
  assign close_slot   = fill_slot;
  assign close_length = codeword_done ? 9'(LOAD_SLICES) : word_index + {8'd0, beat_index != 2'd0};
  assign close_cut    = cut_short;
  assign marker_valid = marker;

  // Beats go straight into the write data register of the buffer. A marker
  // fills the rest of a partial slice with zeros and writes it.
  assign write_valid   = word_done | (cut_short & (beat_index != 2'd0));
  assign write_address = address;
  assign slice_data    = marker ? 64'd0 : clamped;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slice_load[b] = (data_beat & (beat_index == 2'(b))) | (write_valid & marker & (beat_index <= 2'(b)));
    end
  end

  // beat and word position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial    <= 1'b0;
      beat_index <= 2'd0;
      word_index <= 9'd0;
      fill_slot  <= 3'd0;
      address    <= 11'd0;
    end else if (close_valid) begin
      partial    <= 1'b0;
      beat_index <= 2'd0;
      word_index <= 9'd0;
      fill_slot  <= next_slot;
      address    <= slot_base(next_slot);
    end else if (data_beat) begin
      partial    <= 1'b1;
      beat_index <= beat_index + 2'd1;
      if (word_done) begin
        word_index <= word_index + 9'd1;
        address    <= address + 11'd1;
      end
    end
  end

  // slot occupancy, the slot being filled counts as used
  assign used_next    = used + {2'd0, codeword_open} - {2'd0, slot_release};
  assign partial_next = data_beat ? ~codeword_done : (partial & ~marker);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 3'd0;
    end else begin
      used <= used_next;
    end
  end

  // A beat taken in this cycle is not seen until the next one, so while
  // sb_ready was high two beats may arrive before the count catches up. With
  // the last slot holding a partial codeword a marker followed by a data beat
  // would need a seventh slot, so sb_ready is then high every other cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_ready <= 1'b0;
    end else begin
      sb_ready <= enable & ((used_next != 3'(SLOTS)) | (~sb_ready & partial_next));
    end
  end

  assign slots_used    = used;
  assign input_blocked = port_valid & ~port_ready & (used == 3'(SLOTS)) & ~partial;

  // checks
  no_slot_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(codeword_open && (used == 3'(SLOTS)) && !slot_release));

endmodule
