// ============================================================================
// ldpc_engine_load_unload.sv
// Channel load into APP words and hard-decision unload
// ============================================================================

// Slices 6..275 arrive in order; an even slice waits for its odd partner and
// the pair is written as word s / 2. Words 0..2 (the untransmitted slices)
// are written as zero in cycles without a data write.
module ldpc_engine_load_unload
  import ldpc_code_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // load
  input  logic         load_start,
  input  logic         load_valid,
  input  logic [255:0] load_data,
  output logic         write_valid,
  output logic         loading,
  output logic [7:0]   write_address,
  output logic [767:0] write_data,
  output logic         load_done,
  input  logic         test_mode,

  // unload
  input  logic         unload_start,
  input  logic         unload_valid,
  input  logic [63:0]  unload_bits,
  output logic [63:0]  ul_data,
  output logic         ul_valid,
  output logic         unload_last
);

  // --------------------------------------------------------------------------
  // Load
  // --------------------------------------------------------------------------

  logic [8:0]   beat_count;
  logic [1:0]   zero_count;
  logic [255:0] even_slice;
  logic [383:0] odd_slice;
  logic         data_write;
  logic         zero_write;

  function automatic logic [383:0] widen(input logic [255:0] slice);
    logic [383:0] wide;
    for (int k = 0; k < 64; k++) begin
      wide[6*k +: 6] = {{2{slice[4*k + 3]}}, slice[4*k +: 4]};
    end
    return wide;
  endfunction

  assign odd_slice  = widen(load_data);
  assign data_write = loading && load_valid && beat_count[0];
  assign zero_write = loading && !data_write && (zero_count != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading    <= 1'b0;
      beat_count <= 9'd0;
      zero_count <= 2'd0;
      load_done  <= 1'b0;
    end else if (load_start) begin
      loading    <= 1'b1;
      beat_count <= 9'd0;
      zero_count <= 2'd0;
      load_done  <= 1'b0;
    end else begin
      load_done <= 1'b0;
      if (loading && load_valid) begin
        beat_count <= beat_count + 9'd1;
      end
      if (zero_write) begin
        zero_count <= zero_count + 2'd1;
      end
      if (loading && beat_count == 9'(LOAD_SLICES) && zero_count == 2'd3) begin
        loading   <= 1'b0;
        load_done <= 1'b1;
      end
    end
  end

  logic even_clk;

  ldpc_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (loading && load_valid && !beat_count[0]),
    .test_enable (test_mode),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_slice <= load_data;
  end

  assign write_valid   = data_write || zero_write;
  assign write_address = data_write ? 8'(beat_count[8:1] + 8'd3) : 8'(zero_count);
  assign write_data    = data_write ? {odd_slice, widen(even_slice)} : 768'd0;

  // --------------------------------------------------------------------------
  // Unload
  // --------------------------------------------------------------------------

  // Two register stages, so that the output flops can sit at the pins.
  logic [7:0]  unload_count;
  logic        staged_valid;
  logic [63:0] staged_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      ul_valid     <= 1'b0;
      unload_count <= 8'd0;
    end else begin
      staged_valid <= unload_valid;
      ul_valid     <= staged_valid;
      if (unload_start) begin
        unload_count <= 8'd0;
      end else if (ul_valid) begin
        unload_count <= unload_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    staged_bits <= unload_bits;
    ul_data     <= staged_bits;
  end

  assign unload_last = ul_valid && (unload_count == 8'(UNLOAD_BEATS - 1));

endmodule
