// ============================================================================
// ldpc_dec_config_port.sv
// Four-phase register port between clk_cfg and clk_core
// ============================================================================

module ldpc_dec_config_port (
  // register port side
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  // register file side
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // ==========================================================================
  // clk_cfg domain
  // ==========================================================================

  logic        port_req;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic        request;
  logic        ack_synced;
  logic        request_synced;
  logic        request_seen;
  logic        acknowledge;
  logic [31:0] read_data;

  // port registers
  always_ff @(posedge clk_cfg) begin
    port_write <= cfg_write;
    port_addr  <= cfg_addr;
    port_wdata <= cfg_wdata;
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= cfg_req;
    end
  end

  // The request leaves one cycle after the port registers, so address and
  // data are stable before the core can see it.
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      request <= 1'b0;
    end else begin
      request <= port_req;
    end
  end

  ldpc_sync2 u_ack_sync (
    .clk      (clk_cfg),
    .rst_n    (rst_cfg_n),
    .async_in (acknowledge),
    .sync_out (ack_synced)
  );

  // acknowledge and read data, loaded only while the acknowledge is high
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= ack_synced;
      cfg_rdata <= ack_synced ? read_data : '0;
    end
  end

  // ==========================================================================
  // clk_core domain
  // ==========================================================================

  ldpc_sync2 u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (request),
    .sync_out (request_synced)
  );

  // capture address and data once per request; the port holds them stable
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      request_seen <= request_synced;
      access_valid <= request_synced & ~request_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_synced & ~request_seen) begin
      access_write <= port_write;
      access_addr  <= port_addr;
      access_wdata <= port_wdata;
    end
  end

  // read data and acknowledge after the access
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
      read_data   <= '0;
    end else begin
      acknowledge <= access_valid | (acknowledge & request_synced);
      if (access_valid) begin
        read_data <= access_write ? 32'd0 : access_rdata;
      end
    end
  end

endmodule
