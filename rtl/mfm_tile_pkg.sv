// Records that move through the bank tile
package mfm_tile_pkg;

  // one request as it arrives on the request bus
  typedef struct packed {
    logic [1:0]                   op;
    logic                         replace_only;
    logic                         ctx;
    logic                         region;
    logic [1:0]                   size;
    logic [mfm_pkg::BUCKET_W-1:0] bucket;
    logic [mfm_pkg::KEY_W-1:0]    key;
    logic [mfm_pkg::VALUE_W-1:0]  value;
    logic [mfm_pkg::SEQ_W-1:0]    seq;
    logic [mfm_pkg::TAG_W-1:0]    tag;
  } request_t;

  // one beat of the return bus
  typedef struct packed {
    logic [1:0]                  kind;
    logic                        has_entry;
    logic                        done;
    logic                        ctx;
    logic [mfm_pkg::KEY_W-1:0]   key;
    logic [mfm_pkg::VALUE_W-1:0] value;
    logic [mfm_pkg::SEQ_W-1:0]   seq;
    logic [mfm_pkg::TAG_W-1:0]   tag;
  } beat_t;

  // work of an operation in the decision stage
  typedef enum logic [1:0] {
    STEP_PROBE  = 2'd0,
    STEP_ADDED  = 2'd1,
    STEP_MISSED = 2'd2,
    STEP_ROW    = 2'd3
  } step_t;

  // metadata slot {valid, seq, tag}
  localparam int META_SLOT_W = 32;
  localparam int ROWS = 256;

endpackage
