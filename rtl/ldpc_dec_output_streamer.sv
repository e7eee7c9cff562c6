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
  logic         load_output;
  logic         pop;
  logic         take;

  // ==========================================================================
  // Memory reads, one beat each
  // ==========================================================================

  // Each read returns one 64-bit beat of a word, so reads may run ahead by
  // the read latency and the FIFO never overflows. The credit ignores the
  // beat leaving in the same cycle to keep dec_ready out of the read request.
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

  assign load_output = ~dec_valid | dec_ready;
  assign pop         = load_output & (count != 3'd0);
  assign take        = dec_valid & dec_ready;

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
  // Output registers
  // ==========================================================================

  // dec_ready reaches only the load enables of the output registers and the
  // FIFO read side: the register must change on the edge where its beat is
  // taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_last   <= 1'b0;
      dec_status <= 16'd0;
    end else if (load_output) begin
      dec_valid <= pop;
      dec_last  <= pop & (beats_sent == LAST_BEAT);
      if (pop) begin
        dec_status <= status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dec_data <= fifo[read_pointer];
    end
  end

  // retirement at the last beat taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_retire  <= 1'b0;
      retire_decoded <= 1'b0;
      retire_stopped <= 1'b0;
      retire_flushed <= 1'b0;
    end else begin
      stream_retire  <= take & dec_last;
      retire_decoded <= dec_status[5];
      retire_stopped <= dec_status[8];
      retire_flushed <= dec_status[9];
    end
  end

endmodule
