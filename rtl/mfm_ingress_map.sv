// Map controller of the ingress. Each context counts its entries per bank
// from issue to result, grows its map into the other region when a count
// reaches a threshold, runs the move-reads of a rehash against space reserved
// in the rehash buffer, and starts the drain of an ended map. Counts are
// estimates while requests are in flight, so decisions that need an exact
// count wait until the context is quiet.
module mfm_ingress_map
  import mfm_pkg::*;
#(
  parameter int REHASH_ENTRIES = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // lanes
  input  logic [3:0]             fresh_valid,
  input  logic [3:0]             fresh_ctx,
  output logic [1:0][1:0]        fresh_epoch,
  input  logic [3:0][3:0]        slot_valid,
  input  logic [3:0][3:0]        slot_ctx,
  input  logic [3:0][3:0][1:0]   slot_epoch,
  input  logic [3:0]             word_valid,
  input  logic [3:0]             word_ctx,
  input  logic [3:0][1:0]        word_bank,
  input  logic [3:0][1:0]        word_epoch,
  output logic [3:0]             word_issue,
  output logic [3:0]             word_replace_only,
  output logic [1:0]             word_far,
  output logic [1:0]             held_released,

  // descriptors
  input  logic                   desc_take,
  input  logic                   desc_fresh,
  input  logic                   desc_ctx,
  input  logic [COUNT_W-1:0]     desc_count,
  input  logic                   desc_end,
  output logic                   desc_ready,

  // context state sampled at issue
  output logic [1:0]             ctx_region,
  output logic [1:0][1:0]        ctx_size,

  // rehash buffer
  input  logic                   beat_valid,
  input  logic                   beat_missed,
  input  logic                   beat_has_entry,
  input  logic                   beat_done,
  input  logic [1:0]             beat_tile,
  input  logic                   beat_ctx,
  output logic [1:0]             sealed,
  output logic [1:0]             missed_go,
  input  logic                   rehash_valid,
  input  logic                   rehash_missed,
  input  logic                   rehash_final,
  input  logic                   rehash_ctx,
  input  logic [1:0]             rehash_bank,
  output logic                   rehash_issue,
  output logic [1:0]             rehash_op,
  output logic                   rehash_replace_only,
  output logic                   rehash_pop,

  // move-reads and drains
  output logic                   move_read_valid,
  output logic [1:0]             move_read_bank,
  output logic                   move_read_ctx,
  output logic                   move_read_region,
  output logic [1:0]             move_read_size,
  output logic [BUCKET_W-1:0]    move_read_row,
  output logic [3:0]             drain_valid,
  output logic                   drain_ctx,
  output logic                   drain_region,

  // bank arbiters
  input  logic [3:0]             can_write,
  input  logic [3:0]             rehash_grant,
  input  logic [3:0]             move_read_grant,
  input  logic [3:0]             drain_grant,
  input  logic [3:0][3:0]        lane_grant,

  // results, registered
  input  logic [3:0]             res_valid,
  input  logic [3:0][2:0]        res_outcome,
  input  logic [3:0]             res_ctx,
  input  logic [3:0]             res_region,
  input  logic [3:0]             res_move,
  input  logic [3:0]             res_replace_only,

  // drain hand-shake
  output logic                   drn_valid,
  output logic                   drn_ctx,
  output logic                   drn_overflow,
  input  logic                   drn_done
);

  localparam int FREE_W = $clog2(REHASH_ENTRIES + 1);

  // context states
  localparam logic [2:0] FILL = 3'd0;
  localparam logic [2:0] GROW_WAIT = 3'd1;
  localparam logic [2:0] MOVE = 3'd2;
  localparam logic [2:0] SETTLE = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  // limits on the map count; the margin covers the issues of the four
  // cycles between an issue and the flags that see it, four banks a cycle
  localparam int ROOM_LIMIT = MAP_LIMIT - 16;

  // ---------------------------------------------------------------------
  // per context registers
  logic [1:0][COUNT_W-1:0]   accept_sum;
  logic [1:0][COUNT_W-1:0]   accept_received;
  logic [1:0]                accept_end;
  logic [1:0][1:0]           accept_epoch;
  logic [1:0][1:0]           issue_epoch;
  logic [1:0][2:0]           state;
  logic [1:0]                region;
  logic [1:0][1:0]           size;
  logic [1:0]                overflow;
  logic [1:0][2:0]           switch_wait;
  logic [1:0][3:0][7:0]      bank_count;
  logic [1:0][9:0]           map_count;
  logic [1:0]                bank_hit;
  logic [1:0]                map_hit;
  logic [1:0]                room;
  logic [1:0]                below_limit;
  logic [1:0]                at_limit;
  logic [1:0][1:0][6:0]      in_flight;
  logic [1:0][5:0]           missed_out;
  logic [1:0][6:0]           move_inserts;
  logic [1:0][4:0]           missed_pending;
  logic [1:0]                quiet_early;
  logic [1:0]                quiet_late;
  logic [1:0]                old_quiet_early;
  logic [1:0]                old_quiet_late;
  logic [1:0][2:0]           issue_history;
  logic [1:0][3:0]           room_history;
  logic [1:0][3:0]           missed_normal_history;

  // rehash engine
  logic                      engine_active;
  logic                      engine_ctx;
  logic                      engine_region;
  logic [1:0]                engine_size;
  logic [BUCKET_W-1:0]       engine_row;
  logic [1:0]                engine_bank;
  logic                      engine_issued;
  logic                      engine_rows_done;
  logic [4:0]                move_reads_out;
  logic [4:0]                moves_pending;
  logic [3:0][1:0]           row_entries;

  // reservations in the rehash buffer
  logic [FREE_W-1:0]         free;

  // drain
  logic                      draining;
  logic [3:0]                drain_pending;
  logic [3:0]                end_order;
  logic [1:0]                end_write;
  logic [1:0]                end_read;
  logic [2:0]                end_count;

  // issue events, one cycle after the queue write
  logic [3:0]                event_insert;
  logic [3:0]                event_ctx;
  logic [3:0]                event_region;
  logic [3:0]                event_count;
  logic [3:0]                event_move_op;
  logic [3:0]                event_offer_return;
  logic                      event_move_read;
  logic                      event_move_read_last;
  logic                      event_rehash_release;
  logic                      event_move_left;
  logic [1:0]                event_missed_left;
  logic [1:0]                event_drop;

  // ---------------------------------------------------------------------
  // accepted entries and descriptors: a map ends once its end descriptor is
  // in and the entries accepted since it began equal the sum of its counts
  logic [1:0]                completed;
  logic [1:0][2:0]           fresh_count;
  logic [1:0][1:0]           pending;
  logic [1:0]                ended;
  logic [1:0]                words_left;

  always_comb begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      completed[ctx] = accept_end[ctx] & (accept_sum[ctx] == accept_received[ctx]);
      fresh_epoch[ctx] = accept_epoch[ctx] + 2'(completed[ctx]);
      fresh_count[ctx] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        fresh_count[ctx] = fresh_count[ctx] + 3'({fresh_valid[lane] & (fresh_ctx[lane] == 1'(ctx))});
      end
      pending[ctx] = accept_epoch[ctx] - issue_epoch[ctx];
      ended[ctx] = pending[ctx] != 2'd0;
      words_left[ctx] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          words_left[ctx] = words_left[ctx]
                          | (slot_valid[lane][slot] & (slot_ctx[lane][slot] == 1'(ctx))
                             & (slot_epoch[lane][slot] == issue_epoch[ctx]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // decisions of each context
  logic [1:0]                grow_hit;
  logic [1:0]                quiet;
  logic [1:0]                exact;
  logic [1:0]                allow_normal;
  logic [1:0]                allow_replace_only;
  logic [1:0]                replace_settled;
  logic [1:0]                grow_go;
  logic [1:0]                drain_go;
  logic [1:0]                engine_start;
  logic                      engine_done;
  logic [1:0]                release_ctx;
  logic [1:0]                sealed_next_ok;

  always_comb begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      grow_hit[ctx] = (bank_hit[ctx] | map_hit[ctx]) & (switch_wait[ctx] == '0);
      quiet[ctx] = quiet_late[ctx] & ~(|issue_history[ctx]);
      exact[ctx] = quiet[ctx] & (state[ctx] == FILL);
      allow_normal[ctx] = (state[ctx] == FILL || state[ctx] == GROW_WAIT || state[ctx] == MOVE)
                        & room[ctx] & ~grow_hit[ctx];
      allow_replace_only[ctx] = (state[ctx] == FILL) & (size[ctx] == SIZE_64) & ~room[ctx];
      replace_settled[ctx] = ~room[ctx] & ~(|room_history[ctx]) & ~(|missed_normal_history[ctx]);
      sealed_next_ok[ctx] = exact[ctx] & at_limit[ctx] & (size[ctx] == SIZE_64);
      drain_go[ctx] = (state[ctx] == FILL) & ended[ctx] & ~words_left[ctx] & exact[ctx]
                    & (missed_pending[ctx] == '0) & ~draining & (end_count != '0)
                    & (end_order[end_read] == 1'(ctx));
      grow_go[ctx] = (state[ctx] == FILL) & grow_hit[ctx] & ~(ended[ctx] & ~words_left[ctx]) & ~drain_go[ctx];
      missed_go[ctx] = (state[ctx] == FILL) & (room[ctx] | below_limit[ctx] | sealed[ctx]);
      release_ctx[ctx] = draining & drn_done & (drain_ctx == 1'(ctx));
      ctx_region[ctx] = region[ctx];
      ctx_size[ctx] = size[ctx];
    end
    engine_start[0] = (state[0] == GROW_WAIT) & (switch_wait[0] == '0) & old_quiet_late[0] & ~engine_active;
    engine_start[1] = (state[1] == GROW_WAIT) & (switch_wait[1] == '0) & old_quiet_late[1] & ~engine_active
                    & ~engine_start[0];
    engine_done = engine_active & engine_rows_done & (move_reads_out == '0) & (moves_pending == '0)
                & (move_inserts[engine_ctx] == '0);
  end

  // ---------------------------------------------------------------------
  // lane words: issue as normal inserts while the map has room, else as
  // replace-only probes, each against one reserved buffer entry
  logic                      move_read_want;
  logic [3:0]                replace_permit;
  logic [3:0]                rehash_request;
  logic [3:0]                replace_offer;
  logic                      move_read_offer;

  always_comb begin
    move_read_want = engine_active & ~engine_issued;
    for (int bank = 0; bank < 4; bank++) begin
      replace_permit[bank] = free >= FREE_W'(bank + 1 + (move_read_want ? 2 : 0));
    end
    for (int lane = 0; lane < 4; lane++) begin
      word_replace_only[lane] = ~allow_normal[word_ctx[lane]];
      word_issue[lane] = word_valid[lane] & (word_epoch[lane] == issue_epoch[word_ctx[lane]])
                       & (allow_normal[word_ctx[lane]]
                          | (allow_replace_only[word_ctx[lane]] & replace_permit[word_bank[lane]]));
    end
  end

  // ---------------------------------------------------------------------
  // rehash word: moved entries go into the new region; a missed entry goes
  // back as a normal insert once the count allows it, is dropped when the
  // map is sealed at its limit and its miss came after the seal, and is
  // otherwise probed again as replace-only
  logic                      rehash_drop;
  logic                      rehash_normal;

  always_comb begin
    rehash_drop = 1'b0;
    rehash_normal = 1'b0;
    rehash_replace_only = 1'b0;
    if (rehash_missed) begin
      if (sealed[rehash_ctx]) begin
        rehash_drop = rehash_final;
        rehash_replace_only = ~rehash_final;
      end else if (room[rehash_ctx] | (below_limit[rehash_ctx] & replace_settled[rehash_ctx])) begin
        rehash_normal = 1'b1;
      end else begin
        rehash_replace_only = 1'b1;
      end
    end
    rehash_op = rehash_missed ? OP_INSERT : OP_MOVE_INSERT;
    rehash_issue = rehash_valid & ~rehash_drop;
    for (int bank = 0; bank < 4; bank++) begin
      rehash_request[bank] = rehash_issue & (rehash_bank == 2'(bank));
    end
    rehash_pop = rehash_valid & (rehash_drop | (|rehash_grant));
  end

  // ---------------------------------------------------------------------
  // move-reads: every old row of every bank, two reserved entries each
  always_comb begin
    move_read_valid = move_read_want & (free >= FREE_W'(2));
    move_read_bank = engine_bank;
    move_read_ctx = engine_ctx;
    move_read_region = engine_region;
    move_read_size = engine_size;
    move_read_row = engine_row;
    drain_valid = drain_pending;
    drain_region = region[drain_ctx];
  end

  // reserved entries taken this cycle; a replace-only offer that loses its
  // bank's round robin is returned in the next cycle
  always_comb begin
    move_read_offer = move_read_valid & can_write[engine_bank] & ~rehash_request[engine_bank];
    for (int bank = 0; bank < 4; bank++) begin
      replace_offer[bank] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        replace_offer[bank] = replace_offer[bank]
                            | (word_issue[lane] & word_replace_only[lane] & (word_bank[lane] == 2'(bank)));
      end
      replace_offer[bank] = replace_offer[bank] & can_write[bank] & ~rehash_request[bank]
                          & ~(move_read_valid & (engine_bank == 2'(bank))) & ~drain_pending[bank];
    end
  end

  // ---------------------------------------------------------------------
  // issue events
  logic [3:0]                grant_insert;
  logic [3:0]                grant_ctx;
  logic [3:0]                grant_count;
  logic [3:0]                grant_move_op;
  logic [3:0]                grant_replace;
  logic [1:0]                issued_now;

  always_comb begin
    issued_now = '0;
    for (int bank = 0; bank < 4; bank++) begin
      grant_insert[bank] = rehash_grant[bank] | (|lane_grant[bank]);
      grant_ctx[bank] = rehash_grant[bank] ? rehash_ctx : 1'b0;
      grant_count[bank] = rehash_grant[bank] & rehash_normal;
      grant_move_op[bank] = rehash_grant[bank] & ~rehash_missed;
      grant_replace[bank] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_grant[bank][lane]) begin
          grant_ctx[bank] = word_ctx[lane];
          grant_count[bank] = ~word_replace_only[lane];
          grant_replace[bank] = word_replace_only[lane];
        end
      end
      issued_now[grant_ctx[bank]] = issued_now[grant_ctx[bank]] | grant_insert[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_insert <= '0;
      event_count <= '0;
      event_move_op <= '0;
      event_offer_return <= '0;
      event_move_read <= 1'b0;
      event_move_read_last <= 1'b0;
      event_rehash_release <= 1'b0;
      event_move_left <= 1'b0;
      event_missed_left <= '0;
      event_drop <= '0;
    end else begin
      event_insert <= grant_insert;
      event_count <= grant_count;
      event_move_op <= grant_move_op;
      event_offer_return <= replace_offer & ~grant_replace;
      event_move_read <= |move_read_grant;
      event_move_read_last <= (|move_read_grant) & (engine_bank == 2'd3)
                            & (engine_row == BUCKET_W'((8 << engine_size) - 1));
      event_rehash_release <= rehash_pop & ~rehash_replace_only;
      event_move_left <= rehash_pop & ~rehash_missed;
      event_missed_left <= {2{rehash_pop & rehash_missed}} & {rehash_ctx, ~rehash_ctx};
      event_drop <= {2{rehash_pop & rehash_drop}} & {rehash_ctx, ~rehash_ctx};
    end
  end

  always_ff @(posedge clk) begin
    event_ctx <= grant_ctx;
    for (int bank = 0; bank < 4; bank++) begin
      event_region[bank] <= region[grant_ctx[bank]];
    end
  end

  // ---------------------------------------------------------------------
  // results; replace-only probes are not in the counts
  logic [3:0]                res_not_added;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      res_not_added[tile] = res_valid[tile] & ~res_replace_only[tile] & (res_outcome[tile] != OUT_ADDED);
    end
  end

  // ---------------------------------------------------------------------
  // reservation count
  logic [3:0]                release_units;
  logic [2:0]                take_units;
  logic [1:0]                row_release;
  logic [FREE_W-1:0]         free_next;

  always_comb begin
    row_release = 2'd0;
    if (beat_valid & ~beat_missed & beat_done) begin
      row_release = 2'd2 - 2'(row_entries[beat_tile]) - 2'(beat_has_entry);
    end
    release_units = 4'(row_release) + 4'(event_rehash_release);
    for (int tile = 0; tile < 4; tile++) begin
      release_units = release_units + 4'({res_valid[tile] & res_replace_only[tile] & (res_outcome[tile] != OUT_MISSED)});
      release_units = release_units + 4'(event_offer_return[tile]);
    end
    take_units = move_read_offer ? 3'd2 : 3'd0;
    for (int bank = 0; bank < 4; bank++) begin
      take_units = take_units + 3'(replace_offer[bank]);
    end
    free_next = free - FREE_W'(take_units) + FREE_W'(release_units);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= FREE_W'(REHASH_ENTRIES);
    end else begin
      free <= free_next;
    end
  end

  // checks start at the second reset sample, as gate-level runs begin in a random state
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  reservation_bounds : assert property (@(posedge clk) disable iff (reset || !reset_seen[1])
    (FREE_W'(take_units) <= free) && (free <= FREE_W'(REHASH_ENTRIES))
    && ({1'b0, free} - (FREE_W + 1)'(take_units) + (FREE_W + 1)'(release_units) <= (FREE_W + 1)'(REHASH_ENTRIES)));

  // ---------------------------------------------------------------------
  // accept side
  logic [1:0][COUNT_W-1:0]   accept_sum_next;
  logic [1:0][COUNT_W-1:0]   accept_received_next;
  logic [1:0]                accept_end_next;
  logic [1:0]                completed_next;

  always_comb begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      accept_received_next[ctx] = accept_received[ctx] + COUNT_W'(fresh_count[ctx]);
      accept_sum_next[ctx] = accept_sum[ctx];
      if (desc_fresh & (desc_ctx == 1'(ctx))) begin
        accept_sum_next[ctx] = accept_sum[ctx] + desc_count;
      end
      accept_end_next[ctx] = (accept_end[ctx] & ~completed[ctx]) | (desc_fresh & (desc_ctx == 1'(ctx)) & desc_end);
      completed_next[ctx] = accept_end_next[ctx] & (accept_sum_next[ctx] == accept_received_next[ctx]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_end <= '0;
      accept_epoch <= '0;
    end else begin
      accept_end <= accept_end_next;
      accept_epoch <= fresh_epoch;
    end
  end

  // The counts of accepted entries move only with a captured word, so they
  // have a clock gate of their own; the sums of the descriptors' counts are
  // clocked with the rare counts below.
  logic received_clk;

  mfm_clock_gate u_received_gate (
    .clk       (clk),
    .enable    (reset | (|fresh_valid)),
    .scan_en   (scan_en),
    .gated_clk (received_clk)
  );

  always_ff @(posedge received_clk) begin
    if (reset) begin
      accept_received <= '0;
    end else begin
      accept_received <= accept_received_next;
    end
  end

  // A word taken at the coming edge belongs to a map two ahead of its
  // context's current one when both the held map and the next have been
  // taken in full. Its lane then closes at once, because a word of the other
  // context behind it could belong to a map that must leave first.
  always_comb begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      word_far[ctx] = 2'(fresh_epoch[ctx] + 2'(completed_next[ctx]) - issue_epoch[ctx] - 2'(release_ctx[ctx])) >= 2'd2;
      held_released[ctx] = release_ctx[ctx];
    end
  end

  // A descriptor of a held context is counted at once, so that the words
  // behind it keep to their own map, and the port then stays closed until
  // the held map drains. While a map may end, each descriptor closes the
  // port for a cycle, so that at most one such descriptor gets in.
  logic [1:0]                held;
  logic [1:0]                ends_now;
  logic                      desc_guard;
  logic                      desc_hold;
  logic                      desc_hold_ctx;
  logic                      desc_hold_next;

  always_comb begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      held[ctx] = fresh_epoch[ctx] != (issue_epoch[ctx] + 2'(release_ctx[ctx]));
      ends_now[ctx] = (completed[ctx] & (~ended[ctx] | release_ctx[ctx])) | (release_ctx[ctx] & (pending[ctx] == 2'd2));
    end
    desc_guard = (|ended) | (|accept_end) | (desc_fresh & desc_end);
    desc_hold_next = desc_hold ? ~release_ctx[desc_hold_ctx] : (desc_fresh & held[desc_ctx]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_ready <= 1'b0;
      desc_hold <= 1'b0;
      desc_hold_ctx <= 1'b0;
    end else begin
      desc_ready <= ~desc_hold_next & ~(desc_take & desc_guard);
      desc_hold <= desc_hold_next;
      if (~desc_hold) begin
        desc_hold_ctx <= desc_ctx;
      end
    end
  end

  descriptor_hold : assert property (@(posedge clk) disable iff (reset || !reset_seen[1])
    !(desc_hold && desc_fresh) && (pending[0] != 2'd3) && (pending[1] != 2'd3));

  // order in which maps ended; a map that completes behind an undrained one
  // of its context ends when that one drains
  always_ff @(posedge clk) begin
    if (reset) begin
      end_write <= '0;
      end_read <= '0;
      end_count <= '0;
    end else begin
      if (ends_now == 2'b11) begin
        end_order[end_write] <= 1'b0;
        end_order[2'(end_write + 1)] <= 1'b1;
      end else if (|ends_now) begin
        end_order[end_write] <= ends_now[1];
      end
      end_write <= end_write + 2'(ends_now[0]) + 2'(ends_now[1]);
      end_read <= end_read + 2'(|drain_go);
      end_count <= end_count + 3'(ends_now[0]) + 3'(ends_now[1]) - 3'(|drain_go);
    end
  end

  // ---------------------------------------------------------------------
  // counts and flags of each context
  logic [1:0][3:0]           bank_up;
  logic [1:0][3:0]           bank_down;
  logic [1:0][1:0][2:0]      flight_up;
  logic [1:0][1:0][2:0]      flight_down;
  logic [1:0][2:0]           missed_up;
  logic [1:0][2:0]           move_up;
  logic [1:0][2:0]           move_down;
  logic [1:0]                dropped_result;

  always_comb begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      missed_up[ctx] = '0;
      dropped_result[ctx] = 1'b0;
      move_up[ctx] = '0;
      move_down[ctx] = '0;
      flight_up[ctx] = '0;
      flight_down[ctx] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        bank_up[ctx][bank] = event_insert[bank] & event_count[bank] & (event_ctx[bank] == 1'(ctx));
        bank_down[ctx][bank] = res_not_added[bank] & (res_ctx[bank] == 1'(ctx));
        for (int side = 0; side < 2; side++) begin
          flight_up[ctx][side] = flight_up[ctx][side]
                               + 3'({event_insert[bank] & (event_ctx[bank] == 1'(ctx)) & (event_region[bank] == 1'(side))});
          flight_down[ctx][side] = flight_down[ctx][side]
                                 + 3'({res_valid[bank] & (res_ctx[bank] == 1'(ctx)) & (res_region[bank] == 1'(side))});
        end
        dropped_result[ctx] = dropped_result[ctx]
                            | (res_valid[bank] & (res_ctx[bank] == 1'(ctx)) & (res_outcome[bank] == OUT_DROPPED));
        missed_up[ctx] = missed_up[ctx] + 3'({res_valid[bank] & (res_ctx[bank] == 1'(ctx)) & (res_outcome[bank] == OUT_MISSED)});
        move_up[ctx] = move_up[ctx] + 3'({event_insert[bank] & event_move_op[bank] & (event_ctx[bank] == 1'(ctx))});
        move_down[ctx] = move_down[ctx] + 3'({res_valid[bank] & res_move[bank] & (res_ctx[bank] == 1'(ctx))});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_count <= '0;
      map_count <= '0;
      bank_hit <= '0;
      map_hit <= '0;
      room <= '1;
      below_limit <= '1;
      at_limit <= '0;
      in_flight <= '0;
      quiet_early <= '0;
      quiet_late <= '0;
      old_quiet_early <= '0;
      old_quiet_late <= '0;
      issue_history <= '0;
      room_history <= '1;
      missed_normal_history <= '0;
      overflow <= '0;
    end else begin
      for (int ctx = 0; ctx < 2; ctx++) begin
        for (int side = 0; side < 2; side++) begin
          in_flight[ctx][side] <= in_flight[ctx][side] + 7'(flight_up[ctx][side]) - 7'(flight_down[ctx][side]);
        end
        quiet_early[ctx] <= (in_flight[ctx] == '0) & (missed_out[ctx] == '0);
        quiet_late[ctx] <= quiet_early[ctx];
        old_quiet_early[ctx] <= in_flight[ctx][~region[ctx]] == '0;
        old_quiet_late[ctx] <= old_quiet_early[ctx];
        issue_history[ctx] <= {issue_history[ctx][1:0], issued_now[ctx]};
        missed_normal_history[ctx] <= {missed_normal_history[ctx][2:0],
                                       rehash_pop & rehash_normal & (rehash_ctx == 1'(ctx))};
        if (release_ctx[ctx]) begin
          bank_count[ctx] <= '0;
          map_count[ctx] <= '0;
          bank_hit[ctx] <= 1'b0;
          map_hit[ctx] <= 1'b0;
          room[ctx] <= 1'b1;
          below_limit[ctx] <= 1'b1;
          at_limit[ctx] <= 1'b0;
          room_history[ctx] <= '1;
          overflow[ctx] <= 1'b0;
        end else begin
          for (int bank = 0; bank < 4; bank++) begin
            bank_count[ctx][bank] <= bank_count[ctx][bank] + 8'(bank_up[ctx][bank]) - 8'(bank_down[ctx][bank]);
          end
          map_count[ctx] <= 10'(bank_count[ctx][0]) + 10'(bank_count[ctx][1])
                          + 10'(bank_count[ctx][2]) + 10'(bank_count[ctx][3]);
          bank_hit[ctx] <= (size[ctx] != SIZE_64)
                         & ((bank_count[ctx][0] >= (8'd12 << size[ctx])) | (bank_count[ctx][1] >= (8'd12 << size[ctx]))
                          | (bank_count[ctx][2] >= (8'd12 << size[ctx])) | (bank_count[ctx][3] >= (8'd12 << size[ctx])));
          map_hit[ctx] <= (size[ctx] != SIZE_64) & (map_count[ctx] >= (10'd48 << size[ctx]));
          room[ctx] <= map_count[ctx] <= 10'(ROOM_LIMIT);
          below_limit[ctx] <= map_count[ctx] < 10'(MAP_LIMIT);
          at_limit[ctx] <= map_count[ctx] >= 10'(MAP_LIMIT);
          room_history[ctx] <= {room_history[ctx][2:0], room[ctx]};
          overflow[ctx] <= overflow[ctx] | event_drop[ctx] | dropped_result[ctx];
        end
      end
    end
  end


  // The descriptor sums move only with a descriptor, and the missed entries
  // and move inserts rarely: one clock gate opens on any of those events.
  logic rare_clk;

  mfm_clock_gate u_rare_gate (
    .clk       (clk),
    .enable    (reset | desc_fresh | (|missed_up) | (beat_valid & beat_missed) | (|move_up) | (|move_down)
                | (|event_missed_left)),
    .scan_en   (scan_en),
    .gated_clk (rare_clk)
  );

  always_ff @(posedge rare_clk) begin
    if (reset) begin
      accept_sum <= '0;
      missed_out <= '0;
      move_inserts <= '0;
      missed_pending <= '0;
    end else begin
      accept_sum <= accept_sum_next;
      for (int ctx = 0; ctx < 2; ctx++) begin
        missed_out[ctx] <= missed_out[ctx] + 6'(missed_up[ctx])
                         - 6'({beat_valid & beat_missed & (beat_ctx == 1'(ctx))});
        move_inserts[ctx] <= move_inserts[ctx] + 7'(move_up[ctx]) - 7'(move_down[ctx]);
        missed_pending[ctx] <= missed_pending[ctx] + 5'({beat_valid & beat_missed & (beat_ctx == 1'(ctx))})
                             - 5'(event_missed_left[ctx]);
      end
    end
  end

  // ---------------------------------------------------------------------
  // context state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= '0;
      region <= '0;
      size <= '0;
      sealed <= '0;
      switch_wait <= '0;
      issue_epoch <= '0;
    end else begin
      for (int ctx = 0; ctx < 2; ctx++) begin
        if (switch_wait[ctx] != '0) begin
          switch_wait[ctx] <= switch_wait[ctx] - 1'b1;
        end
        case (state[ctx])
          FILL: begin
            if (drain_go[ctx]) begin
              state[ctx] <= DRAIN;
            end else if (grow_go[ctx]) begin
              state[ctx] <= GROW_WAIT;
              region[ctx] <= ~region[ctx];
              size[ctx] <= size[ctx] + 1'b1;
              switch_wait[ctx] <= 3'd4;
            end
            if (sealed_next_ok[ctx]) begin
              sealed[ctx] <= 1'b1;
            end
          end
          GROW_WAIT: begin
            if (engine_start[ctx]) begin
              state[ctx] <= MOVE;
            end
          end
          MOVE: begin
            if (engine_done & (engine_ctx == 1'(ctx))) begin
              state[ctx] <= (grow_hit[ctx] | ~room[ctx]) ? SETTLE : FILL;
            end
          end
          SETTLE: begin
            if (quiet[ctx]) begin
              state[ctx] <= FILL;
            end
          end
          default: begin
            if (release_ctx[ctx]) begin
              state[ctx] <= FILL;
              region[ctx] <= 1'b0;
              size[ctx] <= SIZE_8;
              sealed[ctx] <= 1'b0;
              issue_epoch[ctx] <= issue_epoch[ctx] + 1'b1;
            end
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------
  // rehash engine
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_active <= 1'b0;
      engine_issued <= 1'b0;
      engine_rows_done <= 1'b0;
      move_reads_out <= '0;
      moves_pending <= '0;
      row_entries <= '0;
    end else begin
      if (|engine_start) begin
        engine_active <= 1'b1;
        engine_ctx <= engine_start[1];
        engine_region <= ~region[engine_start[1]];
        engine_size <= size[engine_start[1]] - 1'b1;
        engine_row <= '0;
        engine_bank <= '0;
        engine_issued <= 1'b0;
        engine_rows_done <= 1'b0;
      end else if (engine_done) begin
        engine_active <= 1'b0;
      end
      if (|move_read_grant) begin
        engine_bank <= engine_bank + 1'b1;
        if (engine_bank == 2'd3) begin
          engine_row <= engine_row + 1'b1;
          if (engine_row == BUCKET_W'((8 << engine_size) - 1)) begin
            engine_issued <= 1'b1;
          end
        end
      end
      if (event_move_read_last) begin
        engine_rows_done <= 1'b1;
      end
      move_reads_out <= move_reads_out + 5'(event_move_read) - 5'({beat_valid & ~beat_missed & beat_done});
      moves_pending <= moves_pending + 5'({beat_valid & ~beat_missed & beat_has_entry}) - 5'(event_move_left);
      if (beat_valid & ~beat_missed) begin
        if (beat_done) begin
          row_entries[beat_tile] <= '0;
        end else if (beat_has_entry) begin
          row_entries[beat_tile] <= row_entries[beat_tile] + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // drain start and release
  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      drain_pending <= '0;
      drn_valid <= 1'b0;
      drn_ctx <= 1'b0;
      drn_overflow <= 1'b0;
      drain_ctx <= 1'b0;
    end else begin
      drn_valid <= |drain_go;
      if (|drain_go) begin
        draining <= 1'b1;
        drain_ctx <= drain_go[1];
        drain_pending <= '1;
        drn_ctx <= drain_go[1];
        drn_overflow <= overflow[drain_go[1]];
      end else begin
        drain_pending <= drain_pending & ~drain_grant;
        if (draining & drn_done) begin
          draining <= 1'b0;
        end
      end
    end
  end

endmodule
