module mfm_ingress
  import mfm_pkg::*;
#(
  parameter int BANK_QUEUE_DEPTH = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // parse lanes
  input  logic                      lane0_valid,
  input  logic [LANE_W-1:0]         lane0_data,
  output logic                      lane0_ready,
  input  logic                      lane1_valid,
  input  logic [LANE_W-1:0]         lane1_data,
  output logic                      lane1_ready,
  input  logic                      lane2_valid,
  input  logic [LANE_W-1:0]         lane2_data,
  output logic                      lane2_ready,
  input  logic                      lane3_valid,
  input  logic [LANE_W-1:0]         lane3_data,
  output logic                      lane3_ready,

  // message descriptors
  input  logic                      desc_valid,
  input  logic [DESC_W-1:0]         desc_data,
  output logic                      desc_ready,

  // request buses, one per tile
  output logic                      req0_valid,
  output logic [1:0]                req0_op,
  output logic                      req0_replace_only,
  output logic                      req0_ctx,
  output logic                      req0_region,
  output logic [1:0]                req0_size,
  output logic [BUCKET_W-1:0]       req0_bucket,
  output logic [KEY_W-1:0]          req0_key,
  output logic [VALUE_W-1:0]        req0_value,
  output logic [SEQ_W-1:0]          req0_seq,
  output logic [TAG_W-1:0]          req0_tag,
  input  logic                      req0_credit,
  output logic                      req1_valid,
  output logic [1:0]                req1_op,
  output logic                      req1_replace_only,
  output logic                      req1_ctx,
  output logic                      req1_region,
  output logic [1:0]                req1_size,
  output logic [BUCKET_W-1:0]       req1_bucket,
  output logic [KEY_W-1:0]          req1_key,
  output logic [VALUE_W-1:0]        req1_value,
  output logic [SEQ_W-1:0]          req1_seq,
  output logic [TAG_W-1:0]          req1_tag,
  input  logic                      req1_credit,
  output logic                      req2_valid,
  output logic [1:0]                req2_op,
  output logic                      req2_replace_only,
  output logic                      req2_ctx,
  output logic                      req2_region,
  output logic [1:0]                req2_size,
  output logic [BUCKET_W-1:0]       req2_bucket,
  output logic [KEY_W-1:0]          req2_key,
  output logic [VALUE_W-1:0]        req2_value,
  output logic [SEQ_W-1:0]          req2_seq,
  output logic [TAG_W-1:0]          req2_tag,
  input  logic                      req2_credit,
  output logic                      req3_valid,
  output logic [1:0]                req3_op,
  output logic                      req3_replace_only,
  output logic                      req3_ctx,
  output logic                      req3_region,
  output logic [1:0]                req3_size,
  output logic [BUCKET_W-1:0]       req3_bucket,
  output logic [KEY_W-1:0]          req3_key,
  output logic [VALUE_W-1:0]        req3_value,
  output logic [SEQ_W-1:0]          req3_seq,
  output logic [TAG_W-1:0]          req3_tag,
  input  logic                      req3_credit,

  // insert results, one bus per tile
  input  logic                      res0_valid,
  input  logic [2:0]                res0_outcome,
  input  logic                      res0_ctx,
  input  logic                      res0_region,
  input  logic                      res0_move,
  input  logic                      res0_replace_only,
  input  logic                      res1_valid,
  input  logic [2:0]                res1_outcome,
  input  logic                      res1_ctx,
  input  logic                      res1_region,
  input  logic                      res1_move,
  input  logic                      res1_replace_only,
  input  logic                      res2_valid,
  input  logic [2:0]                res2_outcome,
  input  logic                      res2_ctx,
  input  logic                      res2_region,
  input  logic                      res2_move,
  input  logic                      res2_replace_only,
  input  logic                      res3_valid,
  input  logic [2:0]                res3_outcome,
  input  logic                      res3_ctx,
  input  logic                      res3_region,
  input  logic                      res3_move,
  input  logic                      res3_replace_only,

  // moved and missed entries from the top's merge
  input  logic                      mv_valid,
  input  logic                      mv_missed,
  input  logic                      mv_has_entry,
  input  logic                      mv_done,
  input  logic [1:0]                mv_tile,
  input  logic                      mv_ctx,
  input  logic [KEY_W-1:0]          mv_key,
  input  logic [VALUE_W-1:0]        mv_value,
  input  logic [SEQ_W-1:0]          mv_seq,
  input  logic [TAG_W-1:0]          mv_tag,

  // drain hand-shake with the drain assembler
  output logic                      drn_valid,
  output logic                      drn_ctx,
  output logic                      drn_overflow,
  input  logic                      drn_done,

  // scan
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [INGRESS_CHAINS-1:0] scan_in,
  output logic [INGRESS_CHAINS-1:0] scan_out
);

  localparam int REQ_W = 2 + 1 + 1 + 1 + 2 + BUCKET_W + KEY_W + VALUE_W + SEQ_W + TAG_W;
  localparam int ENTRY_W = KEY_W + VALUE_W + SEQ_W + TAG_W;
  localparam int CTX_BIT = KEY_W + VALUE_W + SEQ_W;
  localparam int REHASH_ENTRIES = 24;

  // local copy of the core reset
  logic                          reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // ---------------------------------------------------------------------
  // input registers of the tile side
  logic [3:0]                    res_valid;
  logic [3:0][2:0]               res_outcome;
  logic [3:0]                    res_ctx;
  logic [3:0]                    res_region;
  logic [3:0]                    res_move;
  logic [3:0]                    res_replace_only;
  logic [3:0]                    credit;
  logic                          drain_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= '0;
      credit <= '0;
      drain_done <= 1'b0;
    end else begin
      res_valid <= {res3_valid, res2_valid, res1_valid, res0_valid};
      credit <= {req3_credit, req2_credit, req1_credit, req0_credit};
      drain_done <= drn_done;
    end
  end

  always_ff @(posedge clk) begin
    res_outcome <= {res3_outcome, res2_outcome, res1_outcome, res0_outcome};
    res_ctx <= {res3_ctx, res2_ctx, res1_ctx, res0_ctx};
    res_region <= {res3_region, res2_region, res1_region, res0_region};
    res_move <= {res3_move, res2_move, res1_move, res0_move};
    res_replace_only <= {res3_replace_only, res2_replace_only, res1_replace_only, res0_replace_only};
  end

  // ---------------------------------------------------------------------
  // descriptor register
  logic                          desc_fresh;
  logic [DESC_W-1:0]             desc_word;
  logic                          desc_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_fresh <= 1'b0;
    end else begin
      desc_fresh <= desc_valid & desc_ready;
    end
  end

  mfm_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (desc_valid & desc_ready),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_word <= desc_data;
  end

  // ---------------------------------------------------------------------
  // lanes
  logic [3:0]                    lane_valid;
  logic [3:0][LANE_W-1:0]        lane_data;
  logic [3:0]                    lane_ready;
  logic [3:0]                    fresh_valid;
  logic [3:0]                    fresh_ctx;
  logic [1:0][1:0]               fresh_epoch;
  logic [3:0][3:0]               slot_valid;
  logic [3:0][3:0]               slot_ctx;
  logic [3:0][3:0][1:0]          slot_epoch;
  logic [3:0]                    word_valid;
  logic [3:0][LANE_W-1:0]        word_data;
  logic [3:0][7:0]               word_hash;
  logic [3:0][1:0]               word_epoch;
  logic [3:0]                    word_pop;
  logic [3:0]                    word_ctx;
  logic [3:0][1:0]               word_bank;
  logic [3:0]                    word_issue;
  logic [3:0]                    word_replace_only;
  logic [1:0]                    word_far;
  logic [1:0]                    held_released;

  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane0_ready = lane_ready[0];
  assign lane1_ready = lane_ready[1];
  assign lane2_ready = lane_ready[2];
  assign lane3_ready = lane_ready[3];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    mfm_ingress_lane u_lane (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .in_valid      (lane_valid[lane]),
      .in_data       (lane_data[lane]),
      .in_ready      (lane_ready[lane]),
      .word_far      (word_far),
      .held_released (held_released),
      .fresh_valid   (fresh_valid[lane]),
      .fresh_ctx     (fresh_ctx[lane]),
      .fresh_epoch   (fresh_epoch[fresh_ctx[lane]]),
      .slot_valid    (slot_valid[lane]),
      .slot_ctx      (slot_ctx[lane]),
      .slot_epoch    (slot_epoch[lane]),
      .word_valid    (word_valid[lane]),
      .word_data     (word_data[lane]),
      .word_hash     (word_hash[lane]),
      .word_epoch    (word_epoch[lane]),
      .word_pop      (word_pop[lane])
    );

    assign word_ctx[lane] = word_data[lane][CTX_BIT];
    assign word_bank[lane] = word_hash[lane][1:0];
  end

  // ---------------------------------------------------------------------
  // rehash buffer
  logic                          beat_valid;
  logic                          beat_missed;
  logic                          beat_has_entry;
  logic                          beat_done;
  logic [1:0]                    beat_tile;
  logic                          beat_ctx;
  logic [1:0]                    sealed;
  logic [1:0]                    missed_go;
  logic                          rehash_valid;
  logic                          rehash_missed;
  logic                          rehash_final;
  logic                          rehash_ctx;
  logic [ENTRY_W-1:0]            rehash_data;
  logic [7:0]                    rehash_hash;
  logic                          rehash_issue;
  logic [1:0]                    rehash_op;
  logic                          rehash_replace_only;
  logic                          rehash_pop;

  mfm_ingress_rehash #(
    .ENTRIES (REHASH_ENTRIES)
  ) u_rehash (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .mv_valid       (mv_valid),
    .mv_missed      (mv_missed),
    .mv_has_entry   (mv_has_entry),
    .mv_done        (mv_done),
    .mv_tile        (mv_tile),
    .mv_ctx         (mv_ctx),
    .mv_key         (mv_key),
    .mv_value       (mv_value),
    .mv_seq         (mv_seq),
    .mv_tag         (mv_tag),
    .beat_valid     (beat_valid),
    .beat_missed    (beat_missed),
    .beat_has_entry (beat_has_entry),
    .beat_done      (beat_done),
    .beat_tile      (beat_tile),
    .beat_ctx       (beat_ctx),
    .sealed         (sealed),
    .missed_go      (missed_go),
    .word_valid     (rehash_valid),
    .word_missed    (rehash_missed),
    .word_final     (rehash_final),
    .word_ctx       (rehash_ctx),
    .word_data      (rehash_data),
    .word_hash      (rehash_hash),
    .word_pop       (rehash_pop)
  );

  // ---------------------------------------------------------------------
  // map controller
  logic [1:0]                    ctx_region;
  logic [1:0][1:0]               ctx_size;
  logic                          move_read_valid;
  logic [1:0]                    move_read_bank;
  logic                          move_read_ctx;
  logic                          move_read_region;
  logic [1:0]                    move_read_size;
  logic [BUCKET_W-1:0]           move_read_row;
  logic [3:0]                    drain_valid;
  logic                          drain_ctx;
  logic                          drain_region;
  logic [3:0]                    can_write;
  logic [3:0]                    rehash_grant;
  logic [3:0]                    move_read_grant;
  logic [3:0]                    drain_grant;
  logic [3:0][3:0]               lane_grant;

  mfm_ingress_map #(
    .REHASH_ENTRIES (REHASH_ENTRIES)
  ) u_map (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .fresh_valid         (fresh_valid),
    .fresh_ctx           (fresh_ctx),
    .fresh_epoch         (fresh_epoch),
    .slot_valid          (slot_valid),
    .slot_ctx            (slot_ctx),
    .slot_epoch          (slot_epoch),
    .word_valid          (word_valid),
    .word_ctx            (word_ctx),
    .word_bank           (word_bank),
    .word_epoch          (word_epoch),
    .word_issue          (word_issue),
    .word_replace_only   (word_replace_only),
    .word_far            (word_far),
    .held_released       (held_released),
    .desc_take           (desc_valid & desc_ready),
    .desc_fresh          (desc_fresh),
    .desc_ctx            (desc_word[COUNT_W]),
    .desc_count          (desc_word[COUNT_W-1:0]),
    .desc_end            (desc_word[DESC_W-1]),
    .desc_ready          (desc_ready),
    .ctx_region          (ctx_region),
    .ctx_size            (ctx_size),
    .beat_valid          (beat_valid),
    .beat_missed         (beat_missed),
    .beat_has_entry      (beat_has_entry),
    .beat_done           (beat_done),
    .beat_tile           (beat_tile),
    .beat_ctx            (beat_ctx),
    .sealed              (sealed),
    .missed_go           (missed_go),
    .rehash_valid        (rehash_valid),
    .rehash_missed       (rehash_missed),
    .rehash_final        (rehash_final),
    .rehash_ctx          (rehash_ctx),
    .rehash_bank         (rehash_hash[1:0]),
    .rehash_issue        (rehash_issue),
    .rehash_op           (rehash_op),
    .rehash_replace_only (rehash_replace_only),
    .rehash_pop          (rehash_pop),
    .move_read_valid     (move_read_valid),
    .move_read_bank      (move_read_bank),
    .move_read_ctx       (move_read_ctx),
    .move_read_region    (move_read_region),
    .move_read_size      (move_read_size),
    .move_read_row       (move_read_row),
    .drain_valid         (drain_valid),
    .drain_ctx           (drain_ctx),
    .drain_region        (drain_region),
    .can_write           (can_write),
    .rehash_grant        (rehash_grant),
    .move_read_grant     (move_read_grant),
    .drain_grant         (drain_grant),
    .lane_grant          (lane_grant),
    .res_valid           (res_valid),
    .res_outcome         (res_outcome),
    .res_ctx             (res_ctx),
    .res_region          (res_region),
    .res_move            (res_move),
    .res_replace_only    (res_replace_only),
    .drn_valid           (drn_valid),
    .drn_ctx             (drn_ctx),
    .drn_overflow        (drn_overflow),
    .drn_done            (drain_done)
  );

  // ---------------------------------------------------------------------
  // request words; region and size are those of the context at issue
  logic [3:0][REQ_W-1:0]         lane_request;
  logic [REQ_W-1:0]              rehash_request;
  logic [REQ_W-1:0]              move_read_request;
  logic [REQ_W-1:0]              drain_request;

  function automatic logic [BUCKET_W-1:0] home_bucket(input logic [7:2] hash, input logic [1:0] size);
    return hash[7:2] & {size == SIZE_64, size[1], size != SIZE_8, 3'b111};
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_request
    logic [1:0] size;

    assign size = ctx_size[word_ctx[lane]];
    assign lane_request[lane] = {OP_INSERT, word_replace_only[lane], word_ctx[lane], ctx_region[word_ctx[lane]], size,
                                 home_bucket(word_hash[lane][7:2], size),
                                 word_data[lane][KEY_W-1:0],
                                 word_data[lane][KEY_W +: VALUE_W],
                                 word_data[lane][KEY_W + VALUE_W +: SEQ_W],
                                 word_data[lane][LANE_W-1 -: TAG_W]};
  end

  assign rehash_request = {rehash_op, rehash_replace_only, rehash_ctx, ctx_region[rehash_ctx], ctx_size[rehash_ctx],
                           home_bucket(rehash_hash[7:2], ctx_size[rehash_ctx]),
                           rehash_data[KEY_W-1:0],
                           rehash_data[KEY_W +: VALUE_W],
                           rehash_data[KEY_W + VALUE_W +: SEQ_W],
                           rehash_data[ENTRY_W-1 -: TAG_W]};
  assign move_read_request = {OP_MOVE_READ, 1'b0, move_read_ctx, move_read_region, move_read_size, move_read_row,
                              (KEY_W + VALUE_W + SEQ_W + TAG_W)'(0)};
  assign drain_request = {OP_DRAIN, 1'b0, drain_ctx, drain_region, ctx_size[drain_ctx], BUCKET_W'(0),
                          (KEY_W + VALUE_W + SEQ_W + TAG_W)'(0)};

  // ---------------------------------------------------------------------
  // banks
  logic [3:0]                    req_valid;
  logic [3:0][REQ_W-1:0]         req;
  logic [3:0][3:0]               lane_to_bank;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_valid
      assign lane_to_bank[bank][lane] = word_issue[lane] & (word_bank[lane] == 2'(bank));
    end

    mfm_ingress_bank #(
      .DEPTH (BANK_QUEUE_DEPTH),
      .REQ_W (REQ_W)
    ) u_bank (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .rehash_valid      (rehash_issue & (rehash_hash[1:0] == 2'(bank))),
      .rehash_request    (rehash_request),
      .move_read_valid   (move_read_valid & (move_read_bank == 2'(bank))),
      .move_read_request (move_read_request),
      .drain_valid       (drain_valid[bank]),
      .drain_request     (drain_request),
      .lane_valid        (lane_to_bank[bank]),
      .lane_request      (lane_request),
      .rehash_grant      (rehash_grant[bank]),
      .move_read_grant   (move_read_grant[bank]),
      .drain_grant       (drain_grant[bank]),
      .lane_grant        (lane_grant[bank]),
      .can_write         (can_write[bank]),
      .credit            (credit[bank]),
      .req_valid         (req_valid[bank]),
      .req               (req[bank])
    );
  end

  always_comb begin
    word_pop = '0;
    for (int bank = 0; bank < 4; bank++) begin
      word_pop = word_pop | lane_grant[bank];
    end
  end

  // request ports
  assign req0_valid = req_valid[0];
  assign {req0_op, req0_replace_only, req0_ctx, req0_region, req0_size, req0_bucket,
          req0_key, req0_value, req0_seq, req0_tag} = req[0];
  assign req1_valid = req_valid[1];
  assign {req1_op, req1_replace_only, req1_ctx, req1_region, req1_size, req1_bucket,
          req1_key, req1_value, req1_seq, req1_tag} = req[1];
  assign req2_valid = req_valid[2];
  assign {req2_op, req2_replace_only, req2_ctx, req2_region, req2_size, req2_bucket,
          req2_key, req2_value, req2_seq, req2_tag} = req[2];
  assign req3_valid = req_valid[3];
  assign {req3_op, req3_replace_only, req3_ctx, req3_region, req3_size, req3_bucket,
          req3_key, req3_value, req3_seq, req3_tag} = req[3];

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
