// Dosso-MFM top level. Besides the ingress and the four bank tiles it holds
// one spine register stage on every bus between them, the return router with
// the move merge, the drain assembler with its stream slice at the east edge,
// and the AHB-Lite register block on fclk with its crossings.
module mfm
  import mfm_pkg::*;
(
  input  logic                   clk,
  input  logic                   fclk,
  input  logic                   rst_n,
  input  logic                   frst_n,

  // parse lanes
  input  logic                   lane0_valid,
  input  logic [LANE_W-1:0]      lane0_data,
  output logic                   lane0_ready,
  input  logic                   lane1_valid,
  input  logic [LANE_W-1:0]      lane1_data,
  output logic                   lane1_ready,
  input  logic                   lane2_valid,
  input  logic [LANE_W-1:0]      lane2_data,
  output logic                   lane2_ready,
  input  logic                   lane3_valid,
  input  logic [LANE_W-1:0]      lane3_data,
  output logic                   lane3_ready,

  // message descriptors
  input  logic                   desc_valid,
  input  logic [DESC_W-1:0]      desc_data,
  output logic                   desc_ready,

  // AXI4-Stream to the host writer
  output logic                   m_axis_tvalid,
  output logic [255:0]           m_axis_tdata,
  output logic [31:0]            m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic [30:0]            m_axis_tuser,
  input  logic                   m_axis_tready,

  // AHB-Lite register slave on fclk
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int REQ_W = 2 + 1 + 1 + 1 + 2 + BUCKET_W + KEY_W + VALUE_W + SEQ_W + TAG_W;
  localparam int RES_W = 1 + 3 + 1 + 1 + 1 + 1;
  localparam int RET_W = 2 + 1 + 1 + 1 + KEY_W + VALUE_W + SEQ_W + TAG_W;
  localparam int MV_W = 1 + 1 + 1 + 2 + 1 + KEY_W + VALUE_W + SEQ_W + TAG_W;

  // scan bits: tiles first, then the ingress, then the top's own chains
  localparam int INGRESS_SCAN = 4 * TILE_CHAINS;
  localparam int TOP_SCAN = INGRESS_SCAN + INGRESS_CHAINS;

  // resets
  logic                           core_rst_n;
  logic                           top_rst_n;

  // request buses
  logic [BANKS-1:0]               ingress_req_valid;
  logic [BANKS-1:0][REQ_W-1:0]    ingress_req;
  logic [BANKS-1:0]               tile_req_valid;
  logic [BANKS-1:0][REQ_W-1:0]    tile_req;
  logic [BANKS-1:0]               tile_req_credit;
  logic [BANKS-1:0]               ingress_req_credit;

  // result buses
  logic [BANKS-1:0][RES_W-1:0]    tile_res;
  logic [BANKS-1:0][RES_W-1:0]    ingress_res;

  // return buses
  logic [BANKS-1:0]               tile_ret_valid;
  logic [BANKS-1:0][RET_W-1:0]    tile_ret;
  logic [BANKS-1:0]               router_ret_valid;
  logic [BANKS-1:0][RET_W-1:0]    router_ret;
  logic [BANKS-1:0][1:0]          router_ret_kind;
  logic [BANKS-1:0]               router_ret_has_entry;
  logic [BANKS-1:0]               router_ret_done;
  logic [BANKS-1:0]               router_ret_ctx;
  logic [BANKS-1:0][KEY_W-1:0]    router_ret_key;
  logic [BANKS-1:0][VALUE_W-1:0]  router_ret_value;
  logic [BANKS-1:0][SEQ_W-1:0]    router_ret_seq;
  logic [BANKS-1:0][TAG_W-1:0]    router_ret_tag;
  logic [BANKS-1:0]               ret_drain_credit;
  logic [BANKS-1:0]               ret_move_credit;

  // drain FIFO heads
  logic [BANKS-1:0]               drain_not_empty;
  logic [BANKS-1:0]               drain_has_entry;
  logic [BANKS-1:0]               drain_done;
  logic [BANKS-1:0][KEY_W-1:0]    drain_key;
  logic [BANKS-1:0][VALUE_W-1:0]  drain_value;
  logic [BANKS-1:0][TAG_W-1:0]    drain_tag;
  logic [BANKS-1:0]               drain_pop;

  // move FIFO heads
  logic [BANKS-1:0]               move_not_empty;
  logic [BANKS-1:0]               move_missed;
  logic [BANKS-1:0]               move_has_entry;
  logic [BANKS-1:0]               move_done;
  logic [BANKS-1:0]               move_ctx;
  logic [BANKS-1:0][KEY_W-1:0]    move_key;
  logic [BANKS-1:0][VALUE_W-1:0]  move_value;
  logic [BANKS-1:0][SEQ_W-1:0]    move_seq;
  logic [BANKS-1:0][TAG_W-1:0]    move_tag;
  logic [BANKS-1:0]               move_pop;

  // merged moves
  logic                           merge_valid;
  logic [MV_W-1:0]                merge_beat;
  logic                           mv_valid;
  logic                           mv_missed;
  logic                           mv_has_entry;
  logic                           mv_done;
  logic [1:0]                     mv_tile;
  logic                           mv_ctx;
  logic [KEY_W-1:0]               mv_key;
  logic [VALUE_W-1:0]             mv_value;
  logic [SEQ_W-1:0]               mv_seq;
  logic [TAG_W-1:0]               mv_tag;

  // drain hand-shake
  logic                           ingress_drn_valid;
  logic                           ingress_drn_overflow;
  logic                           map_start;
  logic                           map_overflow;
  logic                           last_accepted;
  logic                           overflow_accepted;
  logic [1:0]                     pairs_accepted;
  logic                           ingress_drn_done;

  // stream
  logic                           beat_valid;
  logic                           beat_ready;
  logic [255:0]                   beat_data;
  logic [1:0]                     beat_keep;
  logic                           beat_last;
  logic [30:0]                    beat_user;

  // registers and crossings
  logic                           ctrl_stream_hold;
  logic                           stream_hold;
  logic [15:0]                    maps_gray;
  logic [15:0]                    overflow_maps_gray;
  logic [15:0]                    pairs_gray;

  // core reset: synchronized at the pin, then registered once here as in
  // every partition, so that all core logic leaves reset in the same cycle
  mfm_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= core_rst_n;
  end

  // ingress partition
  mfm_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lane0_valid       (lane0_valid),
    .lane0_data        (lane0_data),
    .lane0_ready       (lane0_ready),
    .lane1_valid       (lane1_valid),
    .lane1_data        (lane1_data),
    .lane1_ready       (lane1_ready),
    .lane2_valid       (lane2_valid),
    .lane2_data        (lane2_data),
    .lane2_ready       (lane2_ready),
    .lane3_valid       (lane3_valid),
    .lane3_data        (lane3_data),
    .lane3_ready       (lane3_ready),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .req0_valid        (ingress_req_valid[0]),
    .req0_op           (ingress_req[0][REQ_W-1 -: 2]),
    .req0_replace_only (ingress_req[0][REQ_W-3]),
    .req0_ctx          (ingress_req[0][REQ_W-4]),
    .req0_region       (ingress_req[0][REQ_W-5]),
    .req0_size         (ingress_req[0][REQ_W-6 -: 2]),
    .req0_bucket       (ingress_req[0][REQ_W-8 -: BUCKET_W]),
    .req0_key          (ingress_req[0][SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .req0_value        (ingress_req[0][SEQ_W+TAG_W +: VALUE_W]),
    .req0_seq          (ingress_req[0][TAG_W +: SEQ_W]),
    .req0_tag          (ingress_req[0][0 +: TAG_W]),
    .req0_credit       (ingress_req_credit[0]),
    .req1_valid        (ingress_req_valid[1]),
    .req1_op           (ingress_req[1][REQ_W-1 -: 2]),
    .req1_replace_only (ingress_req[1][REQ_W-3]),
    .req1_ctx          (ingress_req[1][REQ_W-4]),
    .req1_region       (ingress_req[1][REQ_W-5]),
    .req1_size         (ingress_req[1][REQ_W-6 -: 2]),
    .req1_bucket       (ingress_req[1][REQ_W-8 -: BUCKET_W]),
    .req1_key          (ingress_req[1][SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .req1_value        (ingress_req[1][SEQ_W+TAG_W +: VALUE_W]),
    .req1_seq          (ingress_req[1][TAG_W +: SEQ_W]),
    .req1_tag          (ingress_req[1][0 +: TAG_W]),
    .req1_credit       (ingress_req_credit[1]),
    .req2_valid        (ingress_req_valid[2]),
    .req2_op           (ingress_req[2][REQ_W-1 -: 2]),
    .req2_replace_only (ingress_req[2][REQ_W-3]),
    .req2_ctx          (ingress_req[2][REQ_W-4]),
    .req2_region       (ingress_req[2][REQ_W-5]),
    .req2_size         (ingress_req[2][REQ_W-6 -: 2]),
    .req2_bucket       (ingress_req[2][REQ_W-8 -: BUCKET_W]),
    .req2_key          (ingress_req[2][SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .req2_value        (ingress_req[2][SEQ_W+TAG_W +: VALUE_W]),
    .req2_seq          (ingress_req[2][TAG_W +: SEQ_W]),
    .req2_tag          (ingress_req[2][0 +: TAG_W]),
    .req2_credit       (ingress_req_credit[2]),
    .req3_valid        (ingress_req_valid[3]),
    .req3_op           (ingress_req[3][REQ_W-1 -: 2]),
    .req3_replace_only (ingress_req[3][REQ_W-3]),
    .req3_ctx          (ingress_req[3][REQ_W-4]),
    .req3_region       (ingress_req[3][REQ_W-5]),
    .req3_size         (ingress_req[3][REQ_W-6 -: 2]),
    .req3_bucket       (ingress_req[3][REQ_W-8 -: BUCKET_W]),
    .req3_key          (ingress_req[3][SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .req3_value        (ingress_req[3][SEQ_W+TAG_W +: VALUE_W]),
    .req3_seq          (ingress_req[3][TAG_W +: SEQ_W]),
    .req3_tag          (ingress_req[3][0 +: TAG_W]),
    .req3_credit       (ingress_req_credit[3]),
    .res0_valid        (ingress_res[0][7]),
    .res0_outcome      (ingress_res[0][6:4]),
    .res0_ctx          (ingress_res[0][3]),
    .res0_region       (ingress_res[0][2]),
    .res0_move         (ingress_res[0][1]),
    .res0_replace_only (ingress_res[0][0]),
    .res1_valid        (ingress_res[1][7]),
    .res1_outcome      (ingress_res[1][6:4]),
    .res1_ctx          (ingress_res[1][3]),
    .res1_region       (ingress_res[1][2]),
    .res1_move         (ingress_res[1][1]),
    .res1_replace_only (ingress_res[1][0]),
    .res2_valid        (ingress_res[2][7]),
    .res2_outcome      (ingress_res[2][6:4]),
    .res2_ctx          (ingress_res[2][3]),
    .res2_region       (ingress_res[2][2]),
    .res2_move         (ingress_res[2][1]),
    .res2_replace_only (ingress_res[2][0]),
    .res3_valid        (ingress_res[3][7]),
    .res3_outcome      (ingress_res[3][6:4]),
    .res3_ctx          (ingress_res[3][3]),
    .res3_region       (ingress_res[3][2]),
    .res3_move         (ingress_res[3][1]),
    .res3_replace_only (ingress_res[3][0]),
    .mv_valid          (mv_valid),
    .mv_missed         (mv_missed),
    .mv_has_entry      (mv_has_entry),
    .mv_done           (mv_done),
    .mv_tile           (mv_tile),
    .mv_ctx            (mv_ctx),
    .mv_key            (mv_key),
    .mv_value          (mv_value),
    .mv_seq            (mv_seq),
    .mv_tag            (mv_tag),
    .drn_valid         (ingress_drn_valid),
    // the stream carries no context
    .drn_ctx           (),
    .drn_overflow      (ingress_drn_overflow),
    .drn_done          (ingress_drn_done),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[INGRESS_SCAN +: INGRESS_CHAINS]),
    .scan_out          (scan_out[INGRESS_SCAN +: INGRESS_CHAINS])
  );
  // bank tile 0
  mfm_tile u_tile0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req_valid        (tile_req_valid[0]),
    .req_op           (tile_req[0][REQ_W-1 -: 2]),
    .req_replace_only (tile_req[0][REQ_W-3]),
    .req_ctx          (tile_req[0][REQ_W-4]),
    .req_region       (tile_req[0][REQ_W-5]),
    .req_size         (tile_req[0][REQ_W-6 -: 2]),
    .req_bucket       (tile_req[0][REQ_W-8 -: BUCKET_W]),
    .req_key          (tile_req[0][SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .req_value        (tile_req[0][SEQ_W+TAG_W +: VALUE_W]),
    .req_seq          (tile_req[0][TAG_W +: SEQ_W]),
    .req_tag          (tile_req[0][0 +: TAG_W]),
    .req_credit       (tile_req_credit[0]),
    .ret_valid        (tile_ret_valid[0]),
    .ret_kind         (tile_ret[0][RET_W-1 -: 2]),
    .ret_has_entry    (tile_ret[0][RET_W-3]),
    .ret_done         (tile_ret[0][RET_W-4]),
    .ret_ctx          (tile_ret[0][RET_W-5]),
    .ret_key          (tile_ret[0][SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .ret_value        (tile_ret[0][SEQ_W+TAG_W +: VALUE_W]),
    .ret_seq          (tile_ret[0][TAG_W +: SEQ_W]),
    .ret_tag          (tile_ret[0][0 +: TAG_W]),
    .ret_drain_credit (ret_drain_credit[0]),
    .ret_move_credit  (ret_move_credit[0]),
    .res_valid        (tile_res[0][7]),
    .res_outcome      (tile_res[0][6:4]),
    .res_ctx          (tile_res[0][3]),
    .res_region       (tile_res[0][2]),
    .res_move         (tile_res[0][1]),
    .res_replace_only (tile_res[0][0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[0 * TILE_CHAINS +: TILE_CHAINS])
  );
  // bank tile 1
  mfm_tile u_tile1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req_valid        (tile_req_valid[1]),
    .req_op           (tile_req[1][REQ_W-1 -: 2]),
    .req_replace_only (tile_req[1][REQ_W-3]),
    .req_ctx          (tile_req[1][REQ_W-4]),
    .req_region       (tile_req[1][REQ_W-5]),
    .req_size         (tile_req[1][REQ_W-6 -: 2]),
    .req_bucket       (tile_req[1][REQ_W-8 -: BUCKET_W]),
    .req_key          (tile_req[1][SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .req_value        (tile_req[1][SEQ_W+TAG_W +: VALUE_W]),
    .req_seq          (tile_req[1][TAG_W +: SEQ_W]),
    .req_tag          (tile_req[1][0 +: TAG_W]),
    .req_credit       (tile_req_credit[1]),
    .ret_valid        (tile_ret_valid[1]),
    .ret_kind         (tile_ret[1][RET_W-1 -: 2]),
    .ret_has_entry    (tile_ret[1][RET_W-3]),
    .ret_done         (tile_ret[1][RET_W-4]),
    .ret_ctx          (tile_ret[1][RET_W-5]),
    .ret_key          (tile_ret[1][SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .ret_value        (tile_ret[1][SEQ_W+TAG_W +: VALUE_W]),
    .ret_seq          (tile_ret[1][TAG_W +: SEQ_W]),
    .ret_tag          (tile_ret[1][0 +: TAG_W]),
    .ret_drain_credit (ret_drain_credit[1]),
    .ret_move_credit  (ret_move_credit[1]),
    .res_valid        (tile_res[1][7]),
    .res_outcome      (tile_res[1][6:4]),
    .res_ctx          (tile_res[1][3]),
    .res_region       (tile_res[1][2]),
    .res_move         (tile_res[1][1]),
    .res_replace_only (tile_res[1][0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[1 * TILE_CHAINS +: TILE_CHAINS])
  );
  // bank tile 2
  mfm_tile u_tile2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req_valid        (tile_req_valid[2]),
    .req_op           (tile_req[2][REQ_W-1 -: 2]),
    .req_replace_only (tile_req[2][REQ_W-3]),
    .req_ctx          (tile_req[2][REQ_W-4]),
    .req_region       (tile_req[2][REQ_W-5]),
    .req_size         (tile_req[2][REQ_W-6 -: 2]),
    .req_bucket       (tile_req[2][REQ_W-8 -: BUCKET_W]),
    .req_key          (tile_req[2][SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .req_value        (tile_req[2][SEQ_W+TAG_W +: VALUE_W]),
    .req_seq          (tile_req[2][TAG_W +: SEQ_W]),
    .req_tag          (tile_req[2][0 +: TAG_W]),
    .req_credit       (tile_req_credit[2]),
    .ret_valid        (tile_ret_valid[2]),
    .ret_kind         (tile_ret[2][RET_W-1 -: 2]),
    .ret_has_entry    (tile_ret[2][RET_W-3]),
    .ret_done         (tile_ret[2][RET_W-4]),
    .ret_ctx          (tile_ret[2][RET_W-5]),
    .ret_key          (tile_ret[2][SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .ret_value        (tile_ret[2][SEQ_W+TAG_W +: VALUE_W]),
    .ret_seq          (tile_ret[2][TAG_W +: SEQ_W]),
    .ret_tag          (tile_ret[2][0 +: TAG_W]),
    .ret_drain_credit (ret_drain_credit[2]),
    .ret_move_credit  (ret_move_credit[2]),
    .res_valid        (tile_res[2][7]),
    .res_outcome      (tile_res[2][6:4]),
    .res_ctx          (tile_res[2][3]),
    .res_region       (tile_res[2][2]),
    .res_move         (tile_res[2][1]),
    .res_replace_only (tile_res[2][0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[2 * TILE_CHAINS +: TILE_CHAINS])
  );
  // bank tile 3
  mfm_tile u_tile3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req_valid        (tile_req_valid[3]),
    .req_op           (tile_req[3][REQ_W-1 -: 2]),
    .req_replace_only (tile_req[3][REQ_W-3]),
    .req_ctx          (tile_req[3][REQ_W-4]),
    .req_region       (tile_req[3][REQ_W-5]),
    .req_size         (tile_req[3][REQ_W-6 -: 2]),
    .req_bucket       (tile_req[3][REQ_W-8 -: BUCKET_W]),
    .req_key          (tile_req[3][SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .req_value        (tile_req[3][SEQ_W+TAG_W +: VALUE_W]),
    .req_seq          (tile_req[3][TAG_W +: SEQ_W]),
    .req_tag          (tile_req[3][0 +: TAG_W]),
    .req_credit       (tile_req_credit[3]),
    .ret_valid        (tile_ret_valid[3]),
    .ret_kind         (tile_ret[3][RET_W-1 -: 2]),
    .ret_has_entry    (tile_ret[3][RET_W-3]),
    .ret_done         (tile_ret[3][RET_W-4]),
    .ret_ctx          (tile_ret[3][RET_W-5]),
    .ret_key          (tile_ret[3][SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .ret_value        (tile_ret[3][SEQ_W+TAG_W +: VALUE_W]),
    .ret_seq          (tile_ret[3][TAG_W +: SEQ_W]),
    .ret_tag          (tile_ret[3][0 +: TAG_W]),
    .ret_drain_credit (ret_drain_credit[3]),
    .ret_move_credit  (ret_move_credit[3]),
    .res_valid        (tile_res[3][7]),
    .res_outcome      (tile_res[3][6:4]),
    .res_ctx          (tile_res[3][3]),
    .res_region       (tile_res[3][2]),
    .res_move         (tile_res[3][1]),
    .res_replace_only (tile_res[3][0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[3 * TILE_CHAINS +: TILE_CHAINS])
  );
  // spine stages between the ingress and the tiles
  for (genvar tile = 0; tile < BANKS; tile++) begin : g_spine
    mfm_spine_stage #(
      .WIDTH (REQ_W)
    ) u_request (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .in_valid  (ingress_req_valid[tile]),
      .in_data   (ingress_req[tile]),
      .out_valid (tile_req_valid[tile]),
      .out_data  (tile_req[tile])
    );

    mfm_spine_stage #(
      .WIDTH (RET_W)
    ) u_return (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .in_valid  (tile_ret_valid[tile]),
      .in_data   (tile_ret[tile]),
      .out_valid (router_ret_valid[tile]),
      .out_data  (router_ret[tile])
    );

    mfm_spine_register #(
      .WIDTH (RES_W)
    ) u_result (
      .clk      (clk),
      .rst_n    (top_rst_n),
      .in_data  (tile_res[tile]),
      .out_data (ingress_res[tile])
    );

    assign router_ret_kind[tile] = router_ret[tile][RET_W-1 -: 2];
    assign router_ret_has_entry[tile] = router_ret[tile][RET_W-3];
    assign router_ret_done[tile] = router_ret[tile][RET_W-4];
    assign router_ret_ctx[tile] = router_ret[tile][RET_W-5];
    assign router_ret_key[tile] = router_ret[tile][SEQ_W+TAG_W+VALUE_W +: KEY_W];
    assign router_ret_value[tile] = router_ret[tile][SEQ_W+TAG_W +: VALUE_W];
    assign router_ret_seq[tile] = router_ret[tile][TAG_W +: SEQ_W];
    assign router_ret_tag[tile] = router_ret[tile][0 +: TAG_W];
  end

  mfm_spine_register #(
    .WIDTH (BANKS)
  ) u_request_credit (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .in_data  (tile_req_credit),
    .out_data (ingress_req_credit)
  );

  // return router and move merge
  mfm_return_router u_return_router (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .ret_valid        (router_ret_valid),
    .ret_kind         (router_ret_kind),
    .ret_has_entry    (router_ret_has_entry),
    .ret_done         (router_ret_done),
    .ret_ctx          (router_ret_ctx),
    .ret_key          (router_ret_key),
    .ret_value        (router_ret_value),
    .ret_seq          (router_ret_seq),
    .ret_tag          (router_ret_tag),
    .ret_drain_credit (ret_drain_credit),
    .ret_move_credit  (ret_move_credit),
    .drain_not_empty  (drain_not_empty),
    .drain_has_entry  (drain_has_entry),
    .drain_done       (drain_done),
    .drain_key        (drain_key),
    .drain_value      (drain_value),
    .drain_tag        (drain_tag),
    .drain_pop        (drain_pop),
    .move_not_empty   (move_not_empty),
    .move_missed      (move_missed),
    .move_has_entry   (move_has_entry),
    .move_done        (move_done),
    .move_ctx         (move_ctx),
    .move_key         (move_key),
    .move_value       (move_value),
    .move_seq         (move_seq),
    .move_tag         (move_tag),
    .move_pop         (move_pop)
  );

  mfm_move_merge u_move_merge (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .move_not_empty (move_not_empty),
    .move_missed    (move_missed),
    .move_has_entry (move_has_entry),
    .move_done      (move_done),
    .move_ctx       (move_ctx),
    .move_key       (move_key),
    .move_value     (move_value),
    .move_seq       (move_seq),
    .move_tag       (move_tag),
    .move_pop       (move_pop),
    .mv_valid       (merge_valid),
    .mv_missed      (merge_beat[MV_W-1]),
    .mv_has_entry   (merge_beat[MV_W-2]),
    .mv_done        (merge_beat[MV_W-3]),
    .mv_tile        (merge_beat[MV_W-4 -: 2]),
    .mv_ctx         (merge_beat[MV_W-6]),
    .mv_key         (merge_beat[SEQ_W+TAG_W+VALUE_W +: KEY_W]),
    .mv_value       (merge_beat[SEQ_W+TAG_W +: VALUE_W]),
    .mv_seq         (merge_beat[TAG_W +: SEQ_W]),
    .mv_tag         (merge_beat[0 +: TAG_W])
  );

  mfm_spine_stage #(
    .WIDTH (MV_W)
  ) u_move_spine (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .in_valid  (merge_valid),
    .in_data   (merge_beat),
    .out_valid (mv_valid),
    .out_data  ({mv_missed, mv_has_entry, mv_done, mv_tile, mv_ctx, mv_key, mv_value, mv_seq, mv_tag})
  );

  // drain hand-shake
  mfm_spine_register #(
    .WIDTH (2)
  ) u_drain_start (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .in_data  ({ingress_drn_valid, ingress_drn_overflow}),
    .out_data ({map_start, map_overflow})
  );

  mfm_spine_register #(
    .WIDTH (1)
  ) u_drain_done (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .in_data  (last_accepted),
    .out_data (ingress_drn_done)
  );

  // drain assembler and stream slice
  mfm_sync u_stream_hold_sync (
    .clk      (clk),
    .data_in  (ctrl_stream_hold),
    .data_out (stream_hold)
  );

  mfm_drain_assembler u_drain_assembler (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .stream_hold     (stream_hold),
    .map_start       (map_start),
    .map_overflow    (map_overflow),
    .drain_not_empty (drain_not_empty),
    .drain_has_entry (drain_has_entry),
    .drain_done      (drain_done),
    .drain_key       (drain_key),
    .drain_value     (drain_value),
    .drain_tag       (drain_tag),
    .drain_pop       (drain_pop),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_last       (beat_last),
    .beat_user       (beat_user)
  );

  mfm_stream_slice u_stream_slice (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .stream_hold       (stream_hold),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_last         (beat_last),
    .beat_user         (beat_user),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tready     (m_axis_tready),
    .last_accepted     (last_accepted),
    .overflow_accepted (overflow_accepted),
    .pairs_accepted    (pairs_accepted)
  );

  // stream counters and registers
  mfm_stream_counters #(
    .WIDTH (16)
  ) u_stream_counters (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .last_accepted      (last_accepted),
    .overflow_accepted  (overflow_accepted),
    .pairs_accepted     (pairs_accepted),
    .maps_gray          (maps_gray),
    .overflow_maps_gray (overflow_maps_gray),
    .pairs_gray         (pairs_gray)
  );

  mfm_regs #(
    .COUNT_W (16)
  ) u_regs (
    .fclk               (fclk),
    .frst_n             (frst_n),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .core_rst_n         (top_rst_n),
    .maps_gray          (maps_gray),
    .overflow_maps_gray (overflow_maps_gray),
    .pairs_gray         (pairs_gray),
    .stream_hold        (ctrl_stream_hold)
  );

  // the top's own chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN] = '0;

endmodule
