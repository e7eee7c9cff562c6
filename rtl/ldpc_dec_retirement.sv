// ============================================================================
// ldpc_dec_retirement.sv
// Decoded-data slots, unload arbitration and codeword status
// ============================================================================

module ldpc_dec_retirement
  import ldpc_code_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // allocation at dispatch
  input  logic         allocate_valid,
  input  logic [1:0]   allocate_engine,
  input  logic         allocate_cut,
  output logic         slot_free,
  output logic [3:0]   slots_used,
  output logic         oldest_decoding,
  output logic [1:0]   oldest_engine,
  // engines
  input  logic [3:0]   job_done,
  input  logic [39:0]  job_status,
  input  logic [3:0]   ul_req,
  input  logic [255:0] ul_data,
  input  logic [3:0]   ul_valid,
  output logic [3:0]   ul_grant,
  // output streamer
  output logic         stream_ready,
  output logic [1:0]   stream_quarter,
  output logic [15:0]  stream_status,
  input  logic         stream_retire,
  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic         read_grant,
  output logic [255:0] read_data,
  output logic         read_data_valid
);

  localparam int         SLOTS     = 8;
  localparam int         WORDS     = UNLOAD_BEATS / 4;
  localparam logic [5:0] LAST_WORD = 6'(WORDS - 1);

  function automatic logic [7:0] slot_row(input logic [1:0] quarter);
    slot_row = 8'(quarter) * 8'(WORDS);
  endfunction

  logic [2:0]   allocate_slot;
  logic [2:0]   oldest_slot;
  logic [3:0]   used;
  logic [2:0]   engine_slot [4];
  logic [1:0]   slot_engine [SLOTS];
  logic [SLOTS-1:0] slot_cut;
  logic [SLOTS-1:0] slot_finished;
  logic [9:0]   slot_status [SLOTS];
  logic [3:0]   done_delayed;
  logic [9:0]   status_delayed [4];

  logic         unload_active;
  logic [1:0]   unload_engine;
  logic         unload_macro;
  logic [7:0]   unload_row;
  logic [1:0]   unload_beat;
  logic [5:0]   unload_word;
  logic [3:0]   request_pick;
  logic [1:0]   request_index;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         write_valid;

  logic [1:0]   write_hit;
  logic [1:0]   read_hit;
  logic [1:0]   macro_ce;
  logic [1:0]   macro_we;
  logic [7:0]   macro_addr [2];
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata [2];
  logic [1:0]   select_0;
  logic [1:0]   select_1;
  logic [1:0]   select_2;

  // ==========================================================================
  // Slot allocation and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_slot <= 3'd0;
      oldest_slot   <= 3'd0;
      used          <= 4'd0;
      slot_finished <= '0;
    end else begin
      if (allocate_valid) begin
        allocate_slot <= allocate_slot + 3'd1;
      end
      if (stream_retire) begin
        oldest_slot <= oldest_slot + 3'd1;
      end
      used <= used + {3'd0, allocate_valid} - {3'd0, stream_retire};
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate_valid & (allocate_slot == 3'(s))) begin
          slot_finished[s] <= 1'b0;
        end else if (stream_retire & (oldest_slot == 3'(s))) begin
          slot_finished[s] <= 1'b0;
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (done_delayed[k] & (engine_slot[k] == 3'(s))) begin
              slot_finished[s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // engine status is taken one cycle after job_done, after the last unload write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_delayed <= 4'd0;
    end else begin
      done_delayed <= job_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (job_done[k]) begin
        status_delayed[k] <= job_status[10*k +: 10];
      end
      if (allocate_valid & (allocate_engine == 2'(k))) begin
        engine_slot[k] <= allocate_slot;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate_valid & (allocate_slot == 3'(s))) begin
        slot_engine[s] <= allocate_engine;
        slot_cut[s]    <= allocate_cut;
      end
      for (int k = 0; k < 4; k++) begin
        if (done_delayed[k] & (engine_slot[k] == 3'(s))) begin
          slot_status[s] <= status_delayed[k];
        end
      end
    end
  end

  assign slot_free       = (used != 4'(SLOTS));
  assign slots_used      = used;
  assign oldest_decoding = (used != 4'd0) & ~slot_finished[oldest_slot];
  assign oldest_engine   = slot_engine[oldest_slot];
  assign stream_ready    = (used != 4'd0) & slot_finished[oldest_slot];
  assign stream_quarter  = oldest_slot[1:0];
  assign stream_status   = {oldest_slot, slot_engine[oldest_slot], slot_cut[oldest_slot],
                            slot_status[oldest_slot]};

  // ==========================================================================
  // Unload arbitration, one engine at a time, lowest number first
  // ==========================================================================

  always_comb begin
    request_pick  = 4'd0;
    request_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (ul_req[k]) begin
        request_pick    = 4'd0;
        request_pick[k] = 1'b1;
        request_index   = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_active <= 1'b0;
      ul_grant      <= 4'd0;
    end else begin
      ul_grant <= 4'd0;
      if (~unload_active & (|ul_req)) begin
        unload_active <= 1'b1;
        ul_grant      <= request_pick;
      end else if (beat_valid & (unload_beat == 2'd3) & (unload_word == LAST_WORD)) begin
        unload_active <= 1'b0;
      end
    end
  end

  // unload beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= unload_active & ul_valid[unload_engine];
    end
  end

  always_ff @(posedge clk) begin
    if (ul_valid[unload_engine]) begin
      beat_data <= ul_data[64*unload_engine +: 64];
    end
  end

  // beat and word position in the slot
  always_ff @(posedge clk) begin
    if (~unload_active & (|ul_req)) begin
      unload_engine <= request_index;
      unload_macro  <= engine_slot[request_index][2];
      unload_row    <= slot_row(engine_slot[request_index][1:0]);
      unload_beat   <= 2'd0;
      unload_word   <= 6'd0;
    end else if (beat_valid) begin
      unload_beat <= unload_beat + 2'd1;
      if (unload_beat == 2'd3) begin
        unload_row  <= unload_row + 8'd1;
        unload_word <= unload_word + 6'd1;
      end
    end
  end

  assign write_valid = beat_valid & (unload_beat == 2'd3);

  // ==========================================================================
  // Decoded-data memory, slot s in macro s/4 at rows 57*(s mod 4)
  // ==========================================================================

  // the unload write goes first and a streamer read of the same macro waits
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_hit[m] = write_valid & (unload_macro == 1'(m));
      read_hit[m]  = read_valid & (oldest_slot[2] == 1'(m));
    end
  end

  assign read_grant = read_valid & ~(|(write_hit & read_hit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 2'd0;
      macro_we <= 2'd0;
    end else begin
      macro_ce <= write_hit | read_hit;
      macro_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_hit[m]) begin
        macro_addr[m] <= unload_row;
      end else if (read_hit[m]) begin
        macro_addr[m] <= read_row;
      end
    end
  end

  // beats fill the write data register a slice at a time
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (beat_valid & (unload_beat == 2'(b))) begin
        macro_wdata[64*b +: 64] <= beat_data;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    ldpc_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (macro_wdata),
      .rdata (macro_rdata[m])
    );
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_0 <= 2'd0;
      select_1 <= 2'd0;
      select_2 <= 2'd0;
    end else begin
      select_0 <= read_grant ? read_hit : 2'd0;
      select_1 <= select_0;
      select_2 <= select_1;
    end
  end

  assign read_data       = (macro_rdata[0] & {256{select_2[0]}}) | (macro_rdata[1] & {256{select_2[1]}});
  assign read_data_valid = |select_2;

endmodule
