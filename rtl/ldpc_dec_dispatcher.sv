// ============================================================================
// ldpc_dec_dispatcher.sv
// Codeword dispatch, flush and buffer pressure
// ============================================================================

module ldpc_dec_dispatcher (
  input  logic        clk,
  input  logic        rst_n,
  // settings
  input  logic        enable,
  input  logic [4:0]  iteration_cap,
  input  logic [2:0]  offset,
  // channel slot events
  input  logic        close_valid,
  input  logic [2:0]  close_slot,
  input  logic [8:0]  close_length,
  input  logic        close_cut,
  input  logic        marker_valid,
  input  logic        input_blocked,
  // load sequencer
  input  logic        load_busy,
  input  logic [3:0]  load_target,
  input  logic        load_release,
  output logic        load_start,
  output logic [2:0]  load_slot,
  output logic [8:0]  load_length,
  output logic [3:0]  load_engine,
  // decoded slots
  input  logic        decoded_slot_free,
  output logic        allocate_valid,
  output logic [1:0]  allocate_engine,
  output logic        allocate_cut,
  input  logic        oldest_decoding,
  input  logic [1:0]  oldest_engine,
  // engines
  output logic [3:0]  job_start,
  output logic [4:0]  job_cap,
  output logic [2:0]  job_offset,
  output logic [3:0]  job_stop,
  output logic [3:0]  job_abort,
  input  logic [3:0]  job_busy,
  input  logic [3:0]  job_done,
  input  logic [3:0]  job_stopped,
  output logic [3:0]  engines_busy
);

  localparam int SLOTS = 6;

  logic [SLOTS-1:0] slot_complete;
  logic [SLOTS-1:0] slot_flushed;
  logic [SLOTS-1:0] slot_cut;
  logic [8:0]       slot_length [SLOTS];
  logic [2:0]       head;
  logic [3:0]       busy;
  logic [3:0]       idle;
  logic [3:0]       pick;
  logic [1:0]       pick_index;
  logic             dispatch;
  logic             head_flushed;
  logic [3:0]       loading;
  logic [3:0]       oldest_hit;

  // lowest-numbered idle engine
  assign idle = ~busy & ~job_busy;

  always_comb begin
    pick       = 4'd0;
    pick_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (idle[k]) begin
        pick       = 4'd0;
        pick[k]    = 1'b1;
        pick_index = 2'(k);
      end
    end
  end

  // oldest complete codeword in arrival order
  assign head_flushed = slot_flushed[head];
  assign dispatch     = enable & slot_complete[head] & ~load_busy & (|idle) & decoded_slot_free;

  assign load_start      = dispatch;
  assign load_slot       = head;
  assign load_length     = slot_length[head];
  assign load_engine     = pick;
  assign allocate_valid  = dispatch;
  assign allocate_engine = pick_index;
  assign allocate_cut    = slot_cut[head];

  // channel slot table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_complete <= '0;
      slot_flushed  <= '0;
      slot_cut      <= '0;
      head          <= 3'd0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (close_valid & (close_slot == 3'(s))) begin
          slot_complete[s] <= 1'b1;
          slot_flushed[s]  <= close_cut;
          slot_cut[s]      <= close_cut;
        end else begin
          if (dispatch & (head == 3'(s))) begin
            slot_complete[s] <= 1'b0;
          end
          if (marker_valid & slot_complete[s]) begin
            slot_flushed[s] <= 1'b1;
          end
        end
      end
      if (dispatch) begin
        head <= (head == 3'(SLOTS - 1)) ? 3'd0 : head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (close_valid & (close_slot == 3'(s))) begin
        slot_length[s] <= close_length;
      end
    end
  end

  // Buffer pressure stops the engine of the oldest unretired codeword while
  // it is still decoding. A codeword under load is not decoding yet: its
  // engine is masked through the cycle of the slot release, because the
  // slot count falls one cycle later.
  assign loading = load_target & {4{load_busy | load_release}};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      oldest_hit[k] = input_blocked & oldest_decoding & (oldest_engine == 2'(k)) & ~loading[k] & ~job_stopped[k];
    end
  end

  // engine jobs; stop and abort are held until job_done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 4'd0;
      job_start <= 4'd0;
      job_stop  <= 4'd0;
      job_abort <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        job_start[k] <= dispatch & pick[k];
        if (dispatch & pick[k]) begin
          busy[k]      <= 1'b1;
          job_stop[k]  <= 1'b0;
          job_abort[k] <= head_flushed | marker_valid;
        end else if (job_done[k]) begin
          busy[k]      <= 1'b0;
          job_stop[k]  <= 1'b0;
          job_abort[k] <= 1'b0;
        end else if (busy[k]) begin
          job_stop[k]  <= job_stop[k] | oldest_hit[k];
          job_abort[k] <= job_abort[k] | marker_valid;
        end
      end
    end
  end

  // cap and offset sampled at dispatch; a flushed codeword gets cap 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_cap    <= 5'd0;
      job_offset <= 3'd0;
    end else if (dispatch) begin
      job_cap    <= head_flushed ? 5'd0 : iteration_cap;
      job_offset <= offset;
    end
  end

  assign engines_busy = busy;

endmodule
