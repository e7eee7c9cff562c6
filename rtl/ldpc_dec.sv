// ============================================================================
// ldpc_dec.sv
// Decoder top level with four engine partitions
// ============================================================================

// LANES sizes the engines, which take it from their own default.
/* verilator lint_off UNUSEDPARAM */
module ldpc_dec #(
  parameter int LANES              = 64,
  parameter int ENGINE_SCAN_CHAINS = 64,
  parameter int TOP_SCAN_CHAINS    = 16
) (
  input  logic         clk_core,
  input  logic         clk_ds,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_ds_n,
  input  logic         rst_cfg_n,
  // soft-bit input
  input  logic [63:0]  sb_data,
  input  logic         sb_valid,
  input  logic         sb_flush,
  output logic         sb_ready,
  // decoded output
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  output logic [15:0]  dec_status,
  input  logic         dec_ready,
  // register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  // pass-through
  input  logic [511:0] ds_in_data,
  input  logic [7:0]   ds_in_parity,
  input  logic         ds_in_valid,
  output logic [511:0] ds_out_data,
  output logic [7:0]   ds_out_parity,
  output logic         ds_out_valid,
  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // the own chain inputs are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*ENGINE_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*ENGINE_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_out
);

  /* verilator lint_on UNUSEDPARAM */

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic ds_rst_n;
  logic cfg_rst_n;

  ldpc_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  ldpc_reset_sync u_ds_reset_sync (
    .clk       (clk_ds),
    .rst_in_n  (rst_ds_n),
    .rst_out_n (ds_rst_n)
  );

  ldpc_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (cfg_rst_n)
  );

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  ldpc_dec_passthrough u_passthrough (
    .clk        (clk_ds),
    .rst_n      (ds_rst_n),
    .in_data    (ds_in_data),
    .in_parity  (ds_in_parity),
    .in_valid   (ds_in_valid),
    .out_data   (ds_out_data),
    .out_parity (ds_out_parity),
    .out_valid  (ds_out_valid)
  );

  // ==========================================================================
  // Register port and register file
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        enable;
  logic [4:0]  iteration_cap;
  logic [2:0]  offset;
  logic [3:0]  engines_busy;
  logic [2:0]  channel_slots_used;
  logic [3:0]  decoded_slots_used;
  logic        retire_valid;
  logic        retire_decoded;
  logic        retire_stopped;
  logic        retire_flushed;

  ldpc_dec_config_port u_config_port (
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  ldpc_dec_register_file u_register_file (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .enable             (enable),
    .iteration_cap      (iteration_cap),
    .offset             (offset),
    .engines_busy       (engines_busy),
    .channel_slots_used (channel_slots_used),
    .decoded_slots_used (decoded_slots_used),
    .retire_valid       (retire_valid),
    .retire_decoded     (retire_decoded),
    .retire_stopped     (retire_stopped),
    .retire_flushed     (retire_flushed)
  );

  // ==========================================================================
  // Input and channel buffer
  // ==========================================================================

  logic         slot_release;
  logic [3:0]   slice_load;
  logic [63:0]  slice_data;
  logic         write_valid;
  logic [10:0]  write_address;
  logic         close_valid;
  logic [2:0]   close_slot;
  logic [8:0]   close_length;
  logic         close_cut;
  logic         marker_valid;
  logic         input_blocked;
  logic         load_start;
  logic [2:0]   load_slot;
  logic [8:0]   load_length;
  logic [3:0]   load_engine;
  logic         load_busy;
  logic         read_valid;
  logic         read_pad;
  logic [10:0]  read_address;
  logic [3:0]   read_engine;
  logic         read_grant;
  logic [255:0] ld_data;
  logic [3:0]   ld_valid;

  ldpc_dec_input_packer u_input_packer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .sb_data       (sb_data),
    .sb_valid      (sb_valid),
    .sb_flush      (sb_flush),
    .sb_ready      (sb_ready),
    .enable        (enable),
    .slot_release  (slot_release),
    .slice_load    (slice_load),
    .slice_data    (slice_data),
    .write_valid   (write_valid),
    .write_address (write_address),
    .close_valid   (close_valid),
    .close_slot    (close_slot),
    .close_length  (close_length),
    .close_cut     (close_cut),
    .marker_valid  (marker_valid),
    .slots_used    (channel_slots_used),
    .input_blocked (input_blocked)
  );

  ldpc_dec_channel_buffer u_channel_buffer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .slice_load    (slice_load),
    .slice_data    (slice_data),
    .write_valid   (write_valid),
    .write_address (write_address),
    .read_valid    (read_valid),
    .read_pad      (read_pad),
    .read_address  (read_address),
    .read_engine   (read_engine),
    .read_grant    (read_grant),
    .load_data     (ld_data),
    .load_valid    (ld_valid)
  );

  ldpc_dec_load_bus u_load_bus (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .start_valid  (load_start),
    .start_slot   (load_slot),
    .start_length (load_length),
    .start_engine (load_engine),
    .busy         (load_busy),
    .read_valid   (read_valid),
    .read_pad     (read_pad),
    .read_address (read_address),
    .read_engine  (read_engine),
    .read_grant   (read_grant),
    .slot_release (slot_release)
  );

  // ==========================================================================
  // Dispatch and retirement
  // ==========================================================================

  logic         decoded_slot_free;
  logic         allocate_valid;
  logic [1:0]   allocate_engine;
  logic         allocate_cut;
  logic         oldest_decoding;
  logic [1:0]   oldest_engine;
  logic [3:0]   job_start;
  logic [4:0]   job_cap;
  logic [2:0]   job_offset;
  logic [3:0]   job_stop;
  logic [3:0]   job_abort;
  logic [3:0]   job_busy;
  logic [3:0]   job_done;
  logic [3:0]   job_stopped;
  logic [39:0]  job_status;
  logic [3:0]   ul_req;
  logic [3:0]   ul_grant;
  logic [3:0]   ul_valid;
  logic [255:0] ul_data;
  logic         stream_ready;
  logic [1:0]   stream_quarter;
  logic [15:0]  stream_status;
  logic         stream_read_valid;
  logic [7:0]   stream_read_row;
  logic         stream_read_grant;
  logic [255:0] stream_read_data;
  logic         stream_read_data_valid;

  ldpc_dec_dispatcher u_dispatcher (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .enable            (enable),
    .iteration_cap     (iteration_cap),
    .offset            (offset),
    .close_valid       (close_valid),
    .close_slot        (close_slot),
    .close_length      (close_length),
    .close_cut         (close_cut),
    .marker_valid      (marker_valid),
    .input_blocked     (input_blocked),
    .load_busy         (load_busy),
    .load_target       (read_engine),
    .load_release      (slot_release),
    .load_start        (load_start),
    .load_slot         (load_slot),
    .load_length       (load_length),
    .load_engine       (load_engine),
    .decoded_slot_free (decoded_slot_free),
    .allocate_valid    (allocate_valid),
    .allocate_engine   (allocate_engine),
    .allocate_cut      (allocate_cut),
    .oldest_decoding   (oldest_decoding),
    .oldest_engine     (oldest_engine),
    .job_start         (job_start),
    .job_cap           (job_cap),
    .job_offset        (job_offset),
    .job_stop          (job_stop),
    .job_abort         (job_abort),
    .job_busy          (job_busy),
    .job_done          (job_done),
    .job_stopped       (job_stopped),
    .engines_busy      (engines_busy)
  );

  ldpc_dec_retirement u_retirement (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .allocate_valid  (allocate_valid),
    .allocate_engine (allocate_engine),
    .allocate_cut    (allocate_cut),
    .slot_free       (decoded_slot_free),
    .slots_used      (decoded_slots_used),
    .oldest_decoding (oldest_decoding),
    .oldest_engine   (oldest_engine),
    .job_done        (job_done),
    .job_status      (job_status),
    .ul_req          (ul_req),
    .ul_data         (ul_data),
    .ul_valid        (ul_valid),
    .ul_grant        (ul_grant),
    .stream_ready    (stream_ready),
    .stream_quarter  (stream_quarter),
    .stream_status   (stream_status),
    .stream_retire   (retire_valid),
    .read_valid      (stream_read_valid),
    .read_row        (stream_read_row),
    .read_grant      (stream_read_grant),
    .read_data       (stream_read_data),
    .read_data_valid (stream_read_data_valid)
  );

  ldpc_dec_output_streamer u_output_streamer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .stream_ready    (stream_ready),
    .stream_quarter  (stream_quarter),
    .stream_status   (stream_status),
    .stream_retire   (retire_valid),
    .retire_decoded  (retire_decoded),
    .retire_stopped  (retire_stopped),
    .retire_flushed  (retire_flushed),
    .read_valid      (stream_read_valid),
    .read_row        (stream_read_row),
    .read_grant      (stream_read_grant),
    .read_data       (stream_read_data),
    .read_data_valid (stream_read_data_valid),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid),
    .dec_last        (dec_last),
    .dec_status      (dec_status),
    .dec_ready       (dec_ready)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  // Status bits [15:10] of an engine are zero and are filled in here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] engine_status [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] engine_ul_data [4];
  logic [ENGINE_SCAN_CHAINS-1:0] engine_scan_out [4];

  ldpc_engine u_engine_0 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .job_start   (job_start[0]),
    .job_cap     (job_cap),
    .job_offset  (job_offset),
    .job_stop    (job_stop[0]),
    .job_abort   (job_abort[0]),
    .job_busy    (job_busy[0]),
    .job_done    (job_done[0]),
    .job_status  (engine_status[0]),
    .job_stopped (job_stopped[0]),
    .ld_data     (ld_data),
    .ld_valid    (ld_valid[0]),
    .ul_data     (engine_ul_data[0]),
    .ul_valid    (ul_valid[0]),
    .ul_req      (ul_req[0]),
    .ul_grant    (ul_grant[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 0*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (engine_scan_out[0])
  );

  ldpc_engine u_engine_1 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .job_start   (job_start[1]),
    .job_cap     (job_cap),
    .job_offset  (job_offset),
    .job_stop    (job_stop[1]),
    .job_abort   (job_abort[1]),
    .job_busy    (job_busy[1]),
    .job_done    (job_done[1]),
    .job_status  (engine_status[1]),
    .job_stopped (job_stopped[1]),
    .ld_data     (ld_data),
    .ld_valid    (ld_valid[1]),
    .ul_data     (engine_ul_data[1]),
    .ul_valid    (ul_valid[1]),
    .ul_req      (ul_req[1]),
    .ul_grant    (ul_grant[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 1*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (engine_scan_out[1])
  );

  ldpc_engine u_engine_2 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .job_start   (job_start[2]),
    .job_cap     (job_cap),
    .job_offset  (job_offset),
    .job_stop    (job_stop[2]),
    .job_abort   (job_abort[2]),
    .job_busy    (job_busy[2]),
    .job_done    (job_done[2]),
    .job_status  (engine_status[2]),
    .job_stopped (job_stopped[2]),
    .ld_data     (ld_data),
    .ld_valid    (ld_valid[2]),
    .ul_data     (engine_ul_data[2]),
    .ul_valid    (ul_valid[2]),
    .ul_req      (ul_req[2]),
    .ul_grant    (ul_grant[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 2*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (engine_scan_out[2])
  );

  ldpc_engine u_engine_3 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .job_start   (job_start[3]),
    .job_cap     (job_cap),
    .job_offset  (job_offset),
    .job_stop    (job_stop[3]),
    .job_abort   (job_abort[3]),
    .job_busy    (job_busy[3]),
    .job_done    (job_done[3]),
    .job_status  (engine_status[3]),
    .job_stopped (job_stopped[3]),
    .ld_data     (ld_data),
    .ld_valid    (ld_valid[3]),
    .ul_data     (engine_ul_data[3]),
    .ul_valid    (ul_valid[3]),
    .ul_req      (ul_req[3]),
    .ul_grant    (ul_grant[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 3*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (engine_scan_out[3])
  );

  assign job_status = {engine_status[3][9:0], engine_status[2][9:0],
                       engine_status[1][9:0], engine_status[0][9:0]};
  assign ul_data    = {engine_ul_data[3], engine_ul_data[2], engine_ul_data[1], engine_ul_data[0]};

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The own chains are stitched after synthesis and read zero until then; the
  // engine chains pass through to their pins.
  assign scan_out = {engine_scan_out[3], engine_scan_out[2], engine_scan_out[1],
                     engine_scan_out[0], {TOP_SCAN_CHAINS{1'b0}}};

endmodule
