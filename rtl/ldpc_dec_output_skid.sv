// ============================================================================
// ldpc_dec_output_skid.sv
// Two-entry output stage of the decoded output port
// ============================================================================

module ldpc_dec_output_skid (
  input  logic         clk,
  input  logic         rst_n,
  // beats from the streamer
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic         beat_last,
  input  logic [15:0]  beat_status,
  output logic         beat_ready,
  output logic         stage_empty,
  // decoded output port
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  output logic [15:0]  dec_status,
  input  logic         dec_ready
);

  logic         skid_valid;
  logic [63:0]  skid_data;
  logic         skid_last;
  logic         push;
  logic         load_output;

  // A beat is offered only while the skid entry is free, so the streamer
  // sees a ready that comes from a flop and never from dec_ready.
  assign beat_ready  = ~skid_valid;
  assign push        = beat_valid & ~skid_valid;
  assign load_output = ~dec_valid | dec_ready;
  assign stage_empty = ~dec_valid & ~skid_valid;

  // ==========================================================================
  // Skid entry
  // ==========================================================================

  // The entry's data loads with every beat pushed and is used only when its
  // valid is set, so dec_ready reaches the valid bit alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~dec_ready;
    end else begin
      skid_valid <= push & ~load_output;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // dec_ready reaches only these load enables: the register must change on
  // the edge where its beat is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_last  <= 1'b0;
    end else if (load_output) begin
      dec_valid <= skid_valid | push;
      dec_last  <= skid_valid ? skid_last : push & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output & (skid_valid | push)) begin
      dec_data <= skid_valid ? skid_data : beat_data;
    end
  end

  // The status is constant over a codeword and the stage is empty between
  // codewords, so it loads with every beat pushed and needs no skid copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_status <= 16'd0;
    end else if (push) begin
      dec_status <= beat_status;
    end
  end

endmodule
