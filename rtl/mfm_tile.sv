// Bank tile: one bank's share of both maps in three single-port SRAMs
//
// Requests queue in a six-entry FIFO, and a scheduler grants the shared SRAM
// port once a cycle. A granted operation has its row address at the macros in
// the grant cycle, reads in the next (data registered beside the macros), and
// decides from the registered row in the third: a probe writes its merged row,
// recirculates to the next bucket or ends there. A write or a recirculation
// takes the port over whatever the scheduler picked for that cycle.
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
  output logic                   res_replace_only,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  import mfm_tile_pkg::*;

  // local copy of the reset
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // request queue
  request_t port_request;
  logic     push;
  logic     pop;
  logic     head_valid;
  request_t head;
  logic     next_valid;
  logic [ROW_W-1:0] next_row;

  assign port_request.op = req_op;
  assign port_request.replace_only = req_replace_only;
  assign port_request.ctx = req_ctx;
  assign port_request.region = req_region;
  assign port_request.size = req_size;
  assign port_request.bucket = req_bucket;
  assign port_request.key = req_key;
  assign port_request.value = req_value;
  assign port_request.seq = req_seq;
  assign port_request.tag = req_tag;
  assign push = req_valid & reset_n_q;

  mfm_tile_fifo u_fifo (
    .clk          (clk),
    .reset_n      (reset_n_q),
    .scan_en      (scan_en),
    .push         (push),
    .push_request (port_request),
    .pop          (pop),
    .head_valid   (head_valid),
    .head         (head),
    .next_valid   (next_valid),
    .next_row     (next_row)
  );

  logic [ROW_W-1:0] head_row;
  logic             head_probe;
  logic             head_move;
  logic             head_drain;

  assign head_row = {head.ctx, head.region, head.bucket};
  assign head_probe = head_valid & (head.op == OP_INSERT || head.op == OP_MOVE_INSERT);
  assign head_move = head_valid & head.op == OP_MOVE_READ;
  assign head_drain = head_valid & head.op == OP_DRAIN;

  // read stage
  logic                r_valid;
  step_t               r_step;
  logic                r_forward;
  logic                r_read;
  logic [1:0]          r_slots;
  logic                r_last;
  request_t            r_request;
  logic [BUCKET_W-1:0] r_bucket;
  logic [ROW_W-1:0]    r_row;
  logic                r_probe;
  logic [BUCKET_W-1:0] r_next_bucket;
  logic                r_home_next;

  // decision stage
  logic                 d_valid;
  step_t                d_step;
  logic [1:0]           d_slots;
  logic                 d_last;
  request_t             d_request;
  logic [BUCKET_W-1:0]  d_bucket;
  logic [BUCKET_W-1:0]  d_next_bucket;
  logic [ROW_W-1:0]     d_row;
  logic [ROW_W-1:0]     d_next_row;
  logic                 d_probe;
  logic [2*KEY_W-1:0]   d_key_row;
  logic [2*VALUE_W-1:0] d_value_row;
  logic [63:0]          d_meta_row;

  assign r_row = {r_request.ctx, r_request.region, r_bucket};
  assign r_probe = r_valid & r_step == STEP_PROBE;
  assign d_row = {d_request.ctx, d_request.region, d_bucket};
  assign d_next_row = {d_request.ctx, d_request.region, d_next_bucket};
  assign d_probe = d_valid & d_step == STEP_PROBE;

  // replace decision
  logic                 decide_write;
  logic                 decide_add;
  logic                 decide_recirculate;
  logic [2:0]           decide_outcome;
  logic [1:0]           decide_write_slots;
  logic [1:0]           decide_slots_next;
  logic [2*KEY_W-1:0]   decide_key_data;
  logic [2*VALUE_W-1:0] decide_value_data;
  logic [63:0]          decide_meta_data;

  mfm_tile_decide u_decide (
    .key_row      (d_key_row),
    .value_row    (d_value_row),
    .meta_row     (d_meta_row),
    .slots        (d_slots),
    .key          (d_request.key),
    .value        (d_request.value),
    .seq          (d_request.seq),
    .tag          (d_request.tag),
    .replace_only (d_request.replace_only),
    .last_bucket  (d_last),
    .write        (decide_write),
    .add          (decide_add),
    .recirculate  (decide_recirculate),
    .outcome      (decide_outcome),
    .write_slots  (decide_write_slots),
    .slots_next   (decide_slots_next),
    .key_data     (decide_key_data),
    .value_data   (decide_value_data),
    .meta_data    (decide_meta_data)
  );

  logic d_write;
  logic d_recirculate;
  logic override;
  logic d_final;

  assign d_write = d_probe & decide_write;
  assign d_recirculate = d_probe & decide_recirculate;
  assign override = d_write | d_recirculate;
  assign d_final = d_probe & ~decide_recirculate;

  // In-flight window. A probe whose row is being read by the probe now in the
  // read stage takes that probe's merged row from the decision stage a cycle
  // later instead of reading the SRAM, which may not have the write yet. Row
  // reads of a move or drain wait instead, as they never meet a probe in
  // normal operation.
  logic head_in_window;
  logic recirculate_in_window;

  assign head_in_window = r_probe & r_row == head_row;
  assign recirculate_in_window = r_probe & r_row == d_next_row;

  // queue head occupancy, looked up a cycle ahead
  logic [1:0] head_lookup;
  logic [1:0] next_lookup;
  logic [1:0] head_slots;
  logic       head_known;

  // pending move-read
  logic                move_valid;
  logic                move_ctx;
  logic                move_region;
  logic [BUCKET_W-1:0] move_bucket;
  logic [1:0]          move_slots;
  logic [ROW_W-1:0]    move_row;

  assign move_row = {move_ctx, move_region, move_bucket};

  // drain sequencer
  logic             drain_busy;
  logic             drain_valid;
  logic [ROW_W-1:0] drain_row;
  logic [1:0]       drain_slots;
  logic             drain_last;
  logic [127:0]     region_slots;

  // credits
  logic [2:0] move_available;
  logic [2:0] drain_available;
  logic [1:0] move_reserve;
  logic [1:0] drain_reserve;
  logic       move_release;

  // scheduler
  logic       second_beat_q;
  logic       drain_turn;
  logic       r_replace_only;
  logic [1:0] move_beats;
  logic [1:0] drain_beats;
  logic       move_ready;
  logic       drain_ready;
  logic       probe_ready;
  logic       contested;
  logic       grant_move;
  logic       grant_drain;
  logic       grant_probe;
  logic       head_fast;
  logic       grant_fast_add;
  logic       grant_fast_missed;
  logic       take_move;
  logic       take_drain;
  logic       take_probe;
  logic       take_fast_add;
  logic       dispatch_move;
  logic       dispatch_drain;
  logic       region_in_flight;

  assign r_replace_only = r_probe & r_request.replace_only;
  assign move_beats = move_slots == 2'b11 ? 2'd2 : 2'd1;
  assign drain_beats = drain_slots == 2'b11 ? 2'd2 : 2'd1;

  // A row of two beats fills the return register two cycles running, so the
  // next grant must not give a beat, and no replace-only probe may be in the
  // read stage, where it could recirculate into that cycle.
  assign move_ready = move_valid & ~(r_probe & r_row == move_row)
                    & ({1'b0, move_beats} <= move_available) & ~second_beat_q
                    & ~(move_slots == 2'b11 & r_replace_only);
  assign drain_ready = drain_valid & ~(r_probe & r_row == drain_row)
                     & ({1'b0, drain_beats} <= drain_available) & ~second_beat_q
                     & ~(drain_slots == 2'b11 & r_replace_only);
  assign probe_ready = head_probe & (~head.replace_only | (move_available != 3'd0 & ~second_beat_q));

  // priority: move-read, then drain and new probes taking turns
  assign contested = drain_ready & probe_ready;
  assign grant_move = move_ready;
  assign grant_drain = ~move_ready & drain_ready & (~probe_ready | drain_turn);
  assign grant_probe = ~move_ready & probe_ready & (~drain_ready | ~drain_turn);

  // empty home bucket: write without a read
  assign head_fast = head_known & head_slots == 2'b00 & ~head_in_window;
  assign grant_fast_add = grant_probe & head_fast & ~head.replace_only;
  assign grant_fast_missed = grant_probe & head_fast & head.replace_only;

  assign take_move = grant_move & ~override;
  assign take_drain = grant_drain & ~override;
  assign take_probe = grant_probe & ~override;
  assign take_fast_add = grant_fast_add & ~override;

  // move-reads and drains leave the queue without the port
  assign region_in_flight = r_probe & {r_request.ctx, r_request.region} == {head.ctx, head.region}
                          | d_probe & {d_request.ctx, d_request.region} == {head.ctx, head.region}
                          | move_valid & {move_ctx, move_region} == {head.ctx, head.region};
  assign dispatch_move = head_move & ~move_valid & head_known;
  assign dispatch_drain = head_drain & ~drain_busy & ~region_in_flight;
  assign pop = take_probe | dispatch_move | dispatch_drain;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      second_beat_q <= 1'b0;
      drain_turn <= 1'b0;
    end else begin
      second_beat_q <= take_move & move_slots == 2'b11 | take_drain & drain_slots == 2'b11;
      if (contested && (take_drain || take_probe)) begin
        drain_turn <= ~drain_turn;
      end
    end
  end

  // SRAM port
  logic                 sched_read;
  logic [ROW_W-1:0]     sched_row;
  logic                 sram_enable;
  logic                 key_enable;
  logic                 sram_write;
  logic [ROW_W-1:0]     sram_address;
  logic [2*KEY_W-1:0]   sram_key_data;
  logic [2*VALUE_W-1:0] sram_value_data;
  logic [63:0]          sram_meta_data;
  logic [2*KEY_W-1:0]   sram_key_read;
  logic [2*VALUE_W-1:0] sram_value_read;
  logic [63:0]          sram_meta_read;

  assign sched_read = grant_move & move_slots != 2'b00
                    | grant_drain & drain_slots != 2'b00
                    | grant_probe & ~head_fast & ~head_in_window;
  assign sched_row = grant_move ? move_row : (grant_drain ? drain_row : head_row);
  assign sram_enable = d_write | d_recirculate & ~recirculate_in_window
                     | ~override & (sched_read | grant_fast_add);
  assign sram_write = d_write | ~override & grant_fast_add;

  // A replace leaves the key row as it is, so the key macro sits out its
  // write. Every probe still reads the value row, because a write carries
  // both slots and the macros have no write mask.
  assign key_enable = d_write & decide_add | d_recirculate & ~recirculate_in_window
                    | ~override & (sched_read | grant_fast_add);
  assign sram_address = override ? (d_write ? d_row : d_next_row) : sched_row;
  assign sram_key_data = d_write ? decide_key_data : {{KEY_W{1'b0}}, head.key};
  assign sram_value_data = d_write ? decide_value_data : {{VALUE_W{1'b0}}, head.value};
  assign sram_meta_data = d_write ? decide_meta_data : {32'd0, 1'b1, head.seq, head.tag};

  mfm_sram_256x128 u_key_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (key_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_key_data),
    .read_data  (sram_key_read)
  );

  mfm_sram_256x128 u_value_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_value_data),
    .read_data  (sram_value_read)
  );

  mfm_sram_256x64 u_meta_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_meta_data),
    .read_data  (sram_meta_read)
  );

  // occupancy bitmap
  logic       group_enable [4];
  logic [1:0] probe_lookup;

  // A group is clocked only in a cycle that sets or clears one of its rows.
  for (genvar group = 0; group < 4; group++) begin : g_group_enable
    assign group_enable[group] = d_write & decide_add & d_row[7:6] == 2'(group)
                               | take_fast_add & head_row[7:6] == 2'(group)
                               | take_move & move_row[7:6] == 2'(group)
                               | dispatch_drain & {head.ctx, head.region} == 2'(group);
  end

  mfm_tile_occupancy u_occupancy (
    .clk           (clk),
    .reset_n       (reset_n_q),
    .scan_en       (scan_en),
    .group_enable  (group_enable),
    .set_enable    (d_write & decide_add),
    .set_row       (d_row),
    .set_slots     (decide_write_slots),
    .fast_enable   (take_fast_add),
    .fast_row      (head_row),
    .clear_enable  (take_move),
    .clear_row     (move_row),
    .region_clear  (dispatch_drain),
    .region_select ({head.ctx, head.region}),
    .region_slots  (region_slots),
    .probe_row     (r_row),
    .probe_slots   (probe_lookup),
    .head_row      (head_row),
    .head_slots    (head_lookup),
    .next_row      (next_row),
    .next_slots    (next_lookup)
  );

  // A looked-up value is dropped when its row may change at this edge; the
  // entry is then looked up again in the next cycle.
  logic head_changes;
  logic next_changes;

  assign head_changes = d_probe & d_row == head_row
                      | grant_move & move_row == head_row;
  assign next_changes = d_probe & d_row == next_row
                      | grant_move & move_row == next_row
                      | grant_probe & head_row == next_row
                      | dispatch_drain & {head.ctx, head.region} == next_row[7:6];

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      head_known <= 1'b0;
      head_slots <= 2'b00;
    end else if (pop) begin
      head_known <= next_valid & ~next_changes;
      head_slots <= next_lookup;
    end else begin
      head_known <= head_valid & ~head_changes;
      head_slots <= head_lookup;
    end
  end

  // pending move-read
  logic             move_clk;
  logic [ROW_W-1:0] move_row_next;
  logic [1:0]       move_sets;

  assign move_row_next = dispatch_move ? head_row : move_row;
  assign move_sets = (d_write & decide_add & d_row == move_row_next ? decide_write_slots : 2'b00)
                   | (take_fast_add & head_row == move_row_next ? 2'b01 : 2'b00);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      move_valid <= 1'b0;
    end else if (dispatch_move) begin
      move_valid <= 1'b1;
    end else if (take_move) begin
      move_valid <= 1'b0;
    end
  end

  mfm_clock_gate u_move_gate (
    .clk       (clk),
    .enable    (dispatch_move | move_valid),
    .scan_en   (scan_en),
    .gated_clk (move_clk)
  );

  always_ff @(posedge move_clk) begin
    if (dispatch_move) begin
      move_ctx <= head.ctx;
      move_region <= head.region;
      move_bucket <= head.bucket;
      move_slots <= head_slots | move_sets;
    end else begin
      move_slots <= move_slots | move_sets;
    end
  end

  // drain sequencer
  mfm_tile_drain u_drain (
    .clk             (clk),
    .reset_n         (reset_n_q),
    .scan_en         (scan_en),
    .start           (dispatch_drain),
    .start_ctx       (head.ctx),
    .start_region    (head.region),
    .start_slots     (region_slots),
    .take            (take_drain),
    .busy            (drain_busy),
    .candidate_valid (drain_valid),
    .candidate_row   (drain_row),
    .candidate_slots (drain_slots),
    .candidate_last  (drain_last)
  );

  // return credits
  assign move_reserve = take_move ? move_beats : 2'(take_probe & head.replace_only);
  assign drain_reserve = take_drain ? drain_beats : 2'd0;
  assign move_release = d_final & d_request.replace_only & decide_outcome != OUT_MISSED;

  mfm_tile_credit #(
    .INITIAL (RET_MOVE_CREDITS)
  ) u_move_credit (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .returned    (ret_move_credit),
    .reserve     (move_reserve),
    .release_one (move_release),
    .available   (move_available)
  );

  mfm_tile_credit #(
    .INITIAL (RET_DRAIN_CREDITS)
  ) u_drain_credit (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .returned    (ret_drain_credit),
    .reserve     (drain_reserve),
    .release_one (1'b0),
    .available   (drain_available)
  );

  // read stage register
  logic r_clk;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= d_recirculate | take_move | take_drain | take_probe;
    end
  end

  // Only an operation that enters the stage loads it. A grant that the
  // decision's write or recirculation takes over leaves the stage as it is.
  mfm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (d_recirculate | take_move | take_drain | take_probe),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (d_recirculate) begin
      r_step <= STEP_PROBE;
      r_request <= d_request;
      r_bucket <= d_next_bucket;
      r_forward <= recirculate_in_window;
      r_read <= ~recirculate_in_window;
      r_slots <= 2'b00;
      r_last <= 1'b0;
    end else if (grant_move) begin
      r_step <= STEP_ROW;
      r_request <= '{op: OP_MOVE_READ, ctx: move_ctx, region: move_region, bucket: move_bucket, default: '0};
      r_bucket <= move_bucket;
      r_forward <= 1'b0;
      r_read <= move_slots != 2'b00;
      r_slots <= move_slots;
      r_last <= 1'b1;
    end else if (grant_drain) begin
      r_step <= STEP_ROW;
      r_request <= '{op: OP_DRAIN, ctx: drain_row[7], region: drain_row[6], bucket: drain_row[5:0], default: '0};
      r_bucket <= drain_row[5:0];
      r_forward <= 1'b0;
      r_read <= drain_slots != 2'b00;
      r_slots <= drain_slots;
      r_last <= drain_last;
    end else begin
      r_step <= grant_fast_add ? STEP_ADDED : (grant_fast_missed ? STEP_MISSED : STEP_PROBE);
      r_request <= head;
      r_bucket <= head.bucket;
      r_forward <= ~head_fast & head_in_window;
      r_read <= ~head_fast & ~head_in_window;
      r_slots <= 2'b00;
      r_last <= 1'b0;
    end
  end

  // next bucket of the probe, wrapping within the region
  assign r_next_bucket = (r_bucket + 6'd1) & 6'(size_buckets(r_request.size) - 7'd1);
  assign r_home_next = r_next_bucket == r_request.bucket;

  // decision stage register, with the read data registered beside the macros
  logic d_clk;
  logic row_data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_valid;
    end
  end

  mfm_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (r_valid),
    .scan_en   (scan_en),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_step <= r_step;
    d_request <= r_request;
    d_bucket <= r_bucket;
    d_next_bucket <= r_next_bucket;
    if (r_step == STEP_PROBE) begin
      d_last <= r_home_next;
      d_slots <= r_forward ? decide_slots_next : probe_lookup;
    end else begin
      d_last <= r_last;
      d_slots <= r_slots;
    end
  end

  mfm_clock_gate u_row_data_gate (
    .clk       (clk),
    .enable    (r_valid & (r_read | r_forward)),
    .scan_en   (scan_en),
    .gated_clk (row_data_clk)
  );

  always_ff @(posedge row_data_clk) begin
    d_key_row <= r_forward ? decide_key_data : sram_key_read;
    d_value_row <= r_forward ? decide_value_data : sram_value_read;
    d_meta_row <= r_forward ? decide_meta_data : sram_meta_read;
  end

  // result bus
  logic       result_valid;
  logic [2:0] result_outcome;

  assign result_valid = d_final | d_valid & (d_step == STEP_ADDED || d_step == STEP_MISSED);

  always_comb begin
    case (d_step)
      STEP_ADDED: result_outcome = OUT_ADDED;
      STEP_MISSED: result_outcome = OUT_MISSED;
      default: result_outcome = decide_outcome;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid;
    end
    res_outcome <= result_outcome;
    res_ctx <= d_request.ctx;
    res_region <= d_request.region;
    res_move <= d_request.op == OP_MOVE_INSERT;
    res_replace_only <= d_request.replace_only;
  end

  // return beats
  logic  missed_beat;
  logic  row_beat;
  logic  first_slot;
  beat_t first_beat;
  beat_t second_beat;
  beat_t return_beat;

  assign missed_beat = d_final & decide_outcome == OUT_MISSED | d_valid & d_step == STEP_MISSED;
  assign row_beat = d_valid & d_step == STEP_ROW;
  assign first_slot = ~d_slots[0];

  always_comb begin
    if (d_step == STEP_ROW) begin
      first_beat.kind = d_request.op == OP_DRAIN ? KIND_DRAIN : KIND_MOVE;
      first_beat.has_entry = d_slots != 2'b00;
      first_beat.done = d_last & d_slots != 2'b11;
      first_beat.key = d_key_row[KEY_W*first_slot +: KEY_W];
      first_beat.value = d_value_row[VALUE_W*first_slot +: VALUE_W];
      first_beat.seq = d_meta_row[META_SLOT_W*first_slot+TAG_W +: SEQ_W];
      first_beat.tag = d_meta_row[META_SLOT_W*first_slot +: TAG_W];
    end else begin
      first_beat.kind = KIND_MISSED;
      first_beat.has_entry = 1'b1;
      first_beat.done = 1'b0;
      first_beat.key = d_request.key;
      first_beat.value = d_request.value;
      first_beat.seq = d_request.seq;
      first_beat.tag = d_request.tag;
    end
    first_beat.ctx = d_request.ctx;

    second_beat.kind = first_beat.kind;
    second_beat.has_entry = 1'b1;
    second_beat.done = d_last;
    second_beat.ctx = d_request.ctx;
    second_beat.key = d_key_row[2*KEY_W-1:KEY_W];
    second_beat.value = d_value_row[2*VALUE_W-1:VALUE_W];
    second_beat.seq = d_meta_row[2*META_SLOT_W-2 -: SEQ_W];
    second_beat.tag = d_meta_row[META_SLOT_W +: TAG_W];
  end

  mfm_tile_return u_return (
    .clk          (clk),
    .reset_n      (reset_n_q),
    .scan_en      (scan_en),
    .first_enable (d_valid & (d_step != STEP_ADDED) & (d_step != STEP_PROBE | d_request.replace_only)),
    .first_valid  (missed_beat | row_beat),
    .first        (first_beat),
    .second_valid (row_beat & d_slots == 2'b11),
    .second       (second_beat),
    .ret_valid    (ret_valid),
    .ret          (return_beat)
  );

  assign ret_kind = return_beat.kind;
  assign ret_has_entry = return_beat.has_entry;
  assign ret_done = return_beat.done;
  assign ret_ctx = return_beat.ctx;
  assign ret_key = return_beat.key;
  assign ret_value = return_beat.value;
  assign ret_seq = return_beat.seq;
  assign ret_tag = return_beat.tag;

  // request credit
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= pop;
    end
  end

  // chains are stitched in the layout
  assign scan_out = '0;

  // checks start at the second reset sample, as gate-level runs begin in a random state
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // No row is read while a write to it is pending: a read of a row is never
  // followed by a write of that row in the next cycle.
  logic             read_q;
  logic [ROW_W-1:0] read_row_q;

  always_ff @(posedge clk) begin
    read_q <= reset_n_q & sram_enable & ~sram_write;
    read_row_q <= sram_address;
  end

  assert property (@(posedge clk) disable iff (!reset_n_q || !reset_seen[1]) read_q && sram_enable && sram_write |-> sram_address != read_row_q);
  assert property (@(posedge clk) disable iff (!reset_n_q || !reset_seen[1]) r_valid && r_forward |-> d_probe && d_row == r_row);
  assert property (@(posedge clk) disable iff (!reset_n_q || !reset_seen[1]) r_valid && r_read |-> !(d_write && d_row == r_row));

endmodule
