module mfm_tile
  import mfm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // request bus from the ingress, through the spine
  input  logic                   req_valid,
  input  logic [1:0]             req_op,
  input  logic                   req_replace_only,
  input  logic                   req_ctx,
  input  logic                   req_region,
  input  logic [1:0]             req_size,
  input  logic [BUCKET_W-1:0]    req_bucket,
  input  logic [KEY_W-1:0]       req_key,
  input  logic [VALUE_W-1:0]     req_value,
  input  logic [SEQ_W-1:0]       req_seq,
  input  logic [TAG_W-1:0]       req_tag,
  output logic                   req_credit,

  // return bus to the top's return router
  output logic                   ret_valid,
  output logic [1:0]             ret_kind,
  output logic                   ret_has_entry,
  output logic                   ret_done,
  output logic                   ret_ctx,
  output logic [KEY_W-1:0]       ret_key,
  output logic [VALUE_W-1:0]     ret_value,
  output logic [SEQ_W-1:0]       ret_seq,
  output logic [TAG_W-1:0]       ret_tag,
  input  logic                   ret_drain_credit,
  input  logic                   ret_move_credit,

  // result bus to the map controller
  output logic                   res_valid,
  output logic [2:0]             res_outcome,
  output logic                   res_ctx,
  output logic                   res_region,
  output logic                   res_move,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

endmodule
