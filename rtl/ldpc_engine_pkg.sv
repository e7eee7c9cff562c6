// ============================================================================
// ldpc_engine_pkg.sv
// Pipeline token types of the decoder engine
// ============================================================================

package ldpc_engine_pkg;

  // one row group of one circulant in the read pipeline
  typedef struct packed {
    logic       valid;
    logic       normal;
    logic       syndrome;
    logic       unload;
    logic [3:0] layer;
    logic [3:0] index;
    logic [1:0] group;
    logic       use_old;
  } read_token_t;

  // one row group of one circulant in the write-back pipeline
  typedef struct packed {
    logic       valid;
    logic [3:0] layer;
    logic [3:0] index;
    logic [1:0] group;
  } write_token_t;

endpackage
