// ============================================================================
// ldpc_dec_register_file.sv
// Control registers and retirement counters
// ============================================================================

module ldpc_dec_register_file (
  input  logic        clk,
  input  logic        rst_n,
  // access from the register port
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  // settings
  output logic        enable,
  output logic [4:0]  iteration_cap,
  output logic [2:0]  offset,
  // state
  input  logic [3:0]  engines_busy,
  input  logic [2:0]  channel_slots_used,
  input  logic [3:0]  decoded_slots_used,
  input  logic        retire_valid,
  input  logic        retire_decoded,
  input  logic        retire_stopped,
  input  logic        retire_flushed
);

  localparam logic [7:0]  ADDR_CTRL     = 8'h00;
  localparam logic [7:0]  ADDR_ITER_CAP = 8'h01;
  localparam logic [7:0]  ADDR_OFFSET   = 8'h02;
  localparam logic [7:0]  ADDR_STATUS   = 8'h03;
  localparam logic [7:0]  ADDR_DECODED  = 8'h04;
  localparam logic [7:0]  ADDR_FAILED   = 8'h05;
  localparam logic [7:0]  ADDR_STOPPED  = 8'h06;
  localparam logic [7:0]  ADDR_FLUSHED  = 8'h07;
  localparam logic [7:0]  ADDR_ID       = 8'h08;
  localparam logic [31:0] ID_VALUE      = 32'h4C44_5043;

  logic        write_strobe;
  logic [4:0]  cap_clamped;
  logic [31:0] decoded_count;
  logic [31:0] failed_count;
  logic [31:0] stopped_count;
  logic [31:0] flushed_count;

  assign write_strobe = access_valid & access_write;

  // cap writes are clamped to 1..16
  always_comb begin
    if (access_wdata == 32'd0) begin
      cap_clamped = 5'd1;
    end else if ((|access_wdata[31:5]) | (access_wdata[4] & (|access_wdata[3:0]))) begin
      cap_clamped = 5'd16;
    end else begin
      cap_clamped = access_wdata[4:0];
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable        <= 1'b1;
      iteration_cap <= 5'd8;
      offset        <= 3'd1;
    end else if (write_strobe) begin
      if (access_addr == ADDR_CTRL) begin
        enable <= access_wdata[0];
      end
      if (access_addr == ADDR_ITER_CAP) begin
        iteration_cap <= cap_clamped;
      end
      if (access_addr == ADDR_OFFSET) begin
        offset <= access_wdata[2:0];
      end
    end
  end

  // counters, a clear beats an increment in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_count <= '0;
      failed_count  <= '0;
      stopped_count <= '0;
      flushed_count <= '0;
    end else begin
      if (write_strobe & (access_addr == ADDR_DECODED)) begin
        decoded_count <= '0;
      end else if (retire_valid & retire_decoded) begin
        decoded_count <= decoded_count + 32'd1;
      end

      if (write_strobe & (access_addr == ADDR_FAILED)) begin
        failed_count <= '0;
      end else if (retire_valid & ~retire_decoded) begin
        failed_count <= failed_count + 32'd1;
      end

      if (write_strobe & (access_addr == ADDR_STOPPED)) begin
        stopped_count <= '0;
      end else if (retire_valid & retire_stopped) begin
        stopped_count <= stopped_count + 32'd1;
      end

      if (write_strobe & (access_addr == ADDR_FLUSHED)) begin
        flushed_count <= '0;
      end else if (retire_valid & retire_flushed) begin
        flushed_count <= flushed_count + 32'd1;
      end
    end
  end

  // read multiplexer
  always_comb begin
    case (access_addr)
      ADDR_CTRL:     access_rdata = {31'd0, enable};
      ADDR_ITER_CAP: access_rdata = {27'd0, iteration_cap};
      ADDR_OFFSET:   access_rdata = {29'd0, offset};
      ADDR_STATUS:   access_rdata = {21'd0, decoded_slots_used, channel_slots_used, engines_busy};
      ADDR_DECODED:  access_rdata = decoded_count;
      ADDR_FAILED:   access_rdata = failed_count;
      ADDR_STOPPED:  access_rdata = stopped_count;
      ADDR_FLUSHED:  access_rdata = flushed_count;
      ADDR_ID:       access_rdata = ID_VALUE;
      default:       access_rdata = '0;
    endcase
  end

endmodule
