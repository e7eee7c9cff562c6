// ============================================================================
// ldpc_dec_output_streamer.sv
// Decoded output port in sequence order
// ============================================================================

module ldpc_dec_output_streamer
  import ldpc_code_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // oldest codeword from retirement
  input  logic         stream_ready,
  input  logic [1:0]   stream_quarter,
  input  logic [15:0]  stream_status,
  output logic         stream_retire,
  output logic         retire_decoded,
  output logic         retire_stopped,
  output logic         retire_flushed,
  // decoded-data memory read
  output logic         read_valid,
  output logic [7:0]   read_row,
  input  logic         read_grant,
  input  logic [255:0] read_data,
  input  logic         read_data_valid,
  // decoded output port
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  output logic [15:0]  dec_status,
  input  logic         dec_ready
);

  localparam int         WORDS     = UNLOAD_BEATS / 4;
  localparam int         DEPTH     = 5;
  localparam logic [7:0] LAST_BEAT = 8'(UNLOAD_BEATS - 1);

  logic         running;
  logic         draining;
  logic         start;
  logic [7:0]   beats_read;
  logic [1:0]   read_beat;
  logic [1:0]   beat_tag_0;
  logic [1:0]   beat_tag_1;
  logic [1:0]   beat_tag_2;
  logic [2:0]   in_flight;
  logic [2:0]   count;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [63:0]  fifo [DEPTH];
  logic [63:0]  arrival;
  logic [7:0]   beats_sent;
  logic [15:0]  status;
  logic         pop;
  logic         stage_ready;
  logic         stage_empty;

  // ==========================================================================
  // Memory reads, one beat each
  // ==========================================================================

  // Each read returns one 64-bit beat of a word, so reads may run ahead by
  // the read latency and the FIFO never overflows. The credit ignores the
  // beat leaving in the same cycle to keep the pop out of the read request.
  assign start      = stream_ready & ~running & ~draining;
  assign read_valid = running & (beats_read != 8'(UNLOAD_BEATS)) & ({1'b0, count} + {1'b0, in_flight} < 4'(DEPTH));

  always_ff @(posedge clk) begin
    if (start) begin
      beats_read <= 8'd0;
      read_beat  <= 2'd0;
      read_row   <= 8'(stream_quarter) * 8'(WORDS);
      status     <= stream_status;
    end else if (read_grant) begin
      beats_read <= beats_read + 8'd1;
      read_beat  <= read_beat + 2'd1;
      if (read_beat == 2'd3) begin
        read_row <= read_row + 8'd1;
      end
    end
  end

  // beat select, aligned with the read pipeline of the memory
  always_ff @(posedge clk) begin
    beat_tag_0 <= read_beat;
    beat_tag_1 <= beat_tag_0;
    beat_tag_2 <= beat_tag_1;
  end

  assign arrival = read_data[64*beat_tag_2 +: 64];

  // ==========================================================================
  // Beat FIFO
  // ==========================================================================

  // The FIFO pops into the output stage whenever its skid entry is free,
  // so the pointers, count and beat counter never see dec_ready.
  assign pop = stage_ready & (count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      draining      <= 1'b0;
      in_flight     <= 3'd0;
      count         <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (pop & (beats_sent == LAST_BEAT)) begin
        running  <= 1'b0;
        draining <= 1'b1;
      end else if (stream_retire) begin
        draining <= 1'b0;
      end
      in_flight <= in_flight + {2'd0, read_grant} - {2'd0, read_data_valid};
      count     <= count + {2'd0, read_data_valid} - {2'd0, pop};
      if (read_data_valid) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (read_data_valid & (write_pointer == 3'(i))) begin
        fifo[i] <= arrival;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beats_sent <= 8'd0;
    end else if (pop) begin
      beats_sent <= beats_sent + 8'd1;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  ldpc_dec_output_skid u_output_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (count != 3'd0),
    .beat_data   (fifo[read_pointer]),
    .beat_last   (beats_sent == LAST_BEAT),
    .beat_status (status),
    .beat_ready  (stage_ready),
    .stage_empty (stage_empty),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_last    (dec_last),
    .dec_status  (dec_status),
    .dec_ready   (dec_ready)
  );

  // The last beat has been taken once the stage is empty while draining,
  // because no beat of the next codeword is read before retirement.
  assign stream_retire  = draining & stage_empty;
  assign retire_decoded = status[5];
  assign retire_stopped = status[8];
  assign retire_flushed = status[9];

endmodule
