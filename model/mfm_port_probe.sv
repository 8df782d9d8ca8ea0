// Design-side port use, lane waits and placement checks of the top bench's
// runs, sampled by hierarchical reference from outside the bench
module mfm_port_probe;
  import mfm_pkg::*;
  import mfm_model_pkg::*;

  localparam int LANES = 4;

  mfm_tb tb ();

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, tb.test_name, tb.cycle);
    $fatal(1, "%s", reason);
  endfunction

  // the figure's span: from the first accepted entry, kept at the last
  logic port_counting;
  assign port_counting = tb.entries_accepted != 0;

  function automatic logic [5:0] bucket_mask(input logic [1:0] size);
    return 6'((8 << size) - 1);
  endfunction

  // Every lane and rehash word carries the package's hash, and every insert
  // reaches the tile of its bank at its masked home bucket.
  always @(posedge tb.clk) begin
    logic [LANE_W-1:0] word;
    logic [158:0]      moved;
    logic [31:0]       hash;
    if (tb.powered && tb.rst_n && !tb.test_mode) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (tb.dut.u_ingress.word_valid[lane]) begin
          word = tb.dut.u_ingress.word_data[lane];
          hash = entry_hash(word[KEY_W-1:0], word[LANE_W-1 -: TAG_W]);
          if (tb.dut.u_ingress.word_hash[lane] !== hash[7:0]) begin
            fail($sformatf("lane %0d hash %h of key %h, expected %h", lane, tb.dut.u_ingress.word_hash[lane],
                           word[KEY_W-1:0], hash[7:0]));
          end
        end
      end
      if (tb.dut.u_ingress.rehash_valid) begin
        moved = tb.dut.u_ingress.rehash_data;
        hash = entry_hash(moved[KEY_W-1:0], moved[158 -: TAG_W]);
        if (tb.dut.u_ingress.rehash_hash !== hash[7:0]) begin
          fail($sformatf("rehash hash %h of key %h, expected %h", tb.dut.u_ingress.rehash_hash, moved[KEY_W-1:0],
                         hash[7:0]));
        end
      end
    end
  end

  function automatic void check_request(input int tile, input logic [1:0] op, input logic [1:0] size,
                                        input logic [5:0] bucket, input logic [KEY_W-1:0] key,
                                        input logic [TAG_W-1:0] tag);
    logic [31:0] hash;
    if (op == OP_INSERT || op == OP_MOVE_INSERT) begin
      hash = entry_hash(key, tag);
      if (int'(hash[1:0]) != tile || bucket !== (hash[7:2] & bucket_mask(size))) begin
        fail($sformatf("insert of key %h at tile %0d bucket %0d size %0d, expected tile %0d bucket %0d", key, tile,
                       bucket, size, hash[1:0], hash[7:2] & bucket_mask(size)));
      end
    end
  endfunction

  always @(posedge tb.clk) begin
    if (tb.powered && tb.rst_n && !tb.test_mode) begin
      if (tb.dut.u_tile0.push) check_request(0, tb.dut.u_tile0.req_op, tb.dut.u_tile0.req_size, tb.dut.u_tile0.req_bucket,
                                          tb.dut.u_tile0.req_key, tb.dut.u_tile0.req_tag);
      if (tb.dut.u_tile1.push) check_request(1, tb.dut.u_tile1.req_op, tb.dut.u_tile1.req_size, tb.dut.u_tile1.req_bucket,
                                          tb.dut.u_tile1.req_key, tb.dut.u_tile1.req_tag);
      if (tb.dut.u_tile2.push) check_request(2, tb.dut.u_tile2.req_op, tb.dut.u_tile2.req_size, tb.dut.u_tile2.req_bucket,
                                          tb.dut.u_tile2.req_key, tb.dut.u_tile2.req_tag);
      if (tb.dut.u_tile3.push) check_request(3, tb.dut.u_tile3.req_op, tb.dut.u_tile3.req_size, tb.dut.u_tile3.req_bucket,
                                          tb.dut.u_tile3.req_key, tb.dut.u_tile3.req_tag);
    end
  end

  // one row of a tile's region: occupancy, keys and tags
  function automatic void tile_row(input int tile, input logic [7:0] row, output logic [1:0] slots,
                                   output logic [KEY_W-1:0] keys[2], output logic [TAG_W-1:0] tags[2]);
    logic [127:0] key_row;
    logic [63:0]  meta_row;
    case (tile)
      0: begin
        slots = tb.dut.u_tile0.u_occupancy.occupied[row];
        key_row = tb.dut.u_tile0.u_key_sram.u_macro.mem[row];
        meta_row = tb.dut.u_tile0.u_meta_sram.u_macro.mem[row];
      end
      1: begin
        slots = tb.dut.u_tile1.u_occupancy.occupied[row];
        key_row = tb.dut.u_tile1.u_key_sram.u_macro.mem[row];
        meta_row = tb.dut.u_tile1.u_meta_sram.u_macro.mem[row];
      end
      2: begin
        slots = tb.dut.u_tile2.u_occupancy.occupied[row];
        key_row = tb.dut.u_tile2.u_key_sram.u_macro.mem[row];
        meta_row = tb.dut.u_tile2.u_meta_sram.u_macro.mem[row];
      end
      default: begin
        slots = tb.dut.u_tile3.u_occupancy.occupied[row];
        key_row = tb.dut.u_tile3.u_key_sram.u_macro.mem[row];
        meta_row = tb.dut.u_tile3.u_meta_sram.u_macro.mem[row];
      end
    endcase
    for (int slot = 0; slot < 2; slot++) begin
      keys[slot] = key_row[KEY_W*slot +: KEY_W];
      tags[slot] = meta_row[32*slot +: TAG_W];
    end
  endfunction

  // Placement of a map as it starts to drain. Linear probing without
  // deletes leaves each bucket with min(2, what reaches it) entries whatever
  // the order of inserts, so each bucket's count and each bank's total
  // displacement follow from the home buckets alone.
  int placement_entries[2][BANKS];
  int placement_steps[2][BANKS][$];
  int placement_homes[2][BANKS][64];

  function automatic void check_placement(input int ctx);
    int               region;
    int               size;
    int               buckets;
    logic [1:0]       slots;
    logic [KEY_W-1:0] keys[2];
    logic [TAG_W-1:0] tags[2];
    logic [31:0]      hash;
    int               home;
    int               held[64];
    int               carry;
    int               expected;
    int               total;
    int               ideal;
    region = tb.dut.u_ingress.u_map.region[ctx];
    size = tb.dut.u_ingress.u_map.size[ctx];
    buckets = 8 << size;
    for (int tile = 0; tile < BANKS; tile++) begin
      placement_entries[ctx][tile] = 0;
      placement_steps[ctx][tile].delete();
      total = 0;
      for (int bucket = 0; bucket < 64; bucket++) begin
        placement_homes[ctx][tile][bucket] = 0;
        held[bucket] = 0;
      end
      for (int bucket = 0; bucket < buckets; bucket++) begin
        tile_row(tile, {1'(ctx), 1'(region), 6'(bucket)}, slots, keys, tags);
        for (int slot = 0; slot < 2; slot++) begin
          if (slots[slot]) begin
            hash = entry_hash(keys[slot], tags[slot]);
            home = int'(hash[7:2] & bucket_mask(2'(size)));
            placement_homes[ctx][tile][home]++;
            placement_steps[ctx][tile].push_back((bucket - home + buckets) % buckets);
            placement_entries[ctx][tile]++;
            held[bucket]++;
            total += (bucket - home + buckets) % buckets;
          end
        end
      end

      // twice round the region settles the carry into the first buckets
      carry = 0;
      for (int pass = 0; pass < 2; pass++) begin
        ideal = 0;
        for (int bucket = 0; bucket < buckets; bucket++) begin
          ideal += carry;
          carry += placement_homes[ctx][tile][bucket];
          expected = carry < 2 ? carry : 2;
          carry -= expected;
          if (pass == 1 && held[bucket] != expected) begin
            fail($sformatf("tile %0d bucket %0d holds %0d entries, linear probing gives %0d", tile, bucket,
                           held[bucket], expected));
          end
        end
      end
      if (placement_entries[ctx][tile] < 2 * buckets && total != ideal) begin
        fail($sformatf("tile %0d entries sit %0d buckets from home in all, linear probing gives %0d", tile, total,
                       ideal));
      end
    end
  endfunction

  bit placement_checked[2];

  always @(posedge tb.clk) begin
    if (tb.powered && tb.rst_n && !tb.test_mode) begin
      for (int ctx = 0; ctx < 2; ctx++) begin
        if (tb.dut.u_ingress.u_map.drain_go[ctx]) begin
          check_placement(ctx);
          placement_checked[ctx] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // SRAM port use by kind, per tile, sampled from the design

  typedef enum int {
    USE_PROBE_READ,
    USE_RECIRCULATION,
    USE_WRITE,
    USE_FAST_ADD,
    USE_MOVE_READ,
    USE_DRAIN_READ,
    USE_WINDOW_HIT,
    USE_FAST_MISS,
    USE_IDLE,
    USE_KINDS
  } port_use_t;

  localparam string USE_NAMES[USE_KINDS] = '{"probe read", "recirculation", "write", "fast add", "move-read",
                                             "drain read", "window hit", "fast miss", "idle"};

  // sources of a probe: lane or reissued insert, replace-only probe, move-insert
  localparam int SOURCES = 3;
  localparam string SOURCE_NAMES[SOURCES] = '{"insert", "replace-only", "move-insert"};

  longint port_use[BANKS][USE_KINDS][SOURCES];
  longint port_results[BANKS][8][SOURCES];
  longint port_use_at_last[BANKS][USE_KINDS][SOURCES];
  longint port_results_at_last[BANKS][8][SOURCES];

  function automatic int source_of(input logic [1:0] op, input logic replace_only);
    if (op == OP_MOVE_INSERT) begin
      return 2;
    end
    return replace_only ? 1 : 0;
  endfunction

  // The decision stage's write or recirculation takes the port first, then
  // the scheduler's grant; a window hit and a fast miss use no access.
  function automatic void count_port(input int tile, input logic override, input logic d_write,
                                     input logic d_recirculate, input logic recirculate_in_window,
                                     input int d_source, input logic grant_probe, input logic head_fast,
                                     input logic head_in_window, input int head_source, input logic grant_move,
                                     input logic [1:0] move_slots, input logic grant_drain,
                                     input logic [1:0] drain_slots, input logic res_valid, input logic [2:0] outcome,
                                     input int res_source);
    bit used;
    used = 1'b1;
    if (d_write) begin
      port_use[tile][USE_WRITE][d_source]++;
    end else if (d_recirculate) begin
      port_use[tile][recirculate_in_window ? USE_WINDOW_HIT : USE_RECIRCULATION][d_source]++;
      used = !recirculate_in_window;
    end else if (!override && grant_move) begin
      port_use[tile][USE_MOVE_READ][0] += move_slots != 2'b00;
      used = move_slots != 2'b00;
    end else if (!override && grant_drain) begin
      port_use[tile][USE_DRAIN_READ][0] += drain_slots != 2'b00;
      used = drain_slots != 2'b00;
    end else if (!override && grant_probe) begin
      if (head_fast) begin
        port_use[tile][head_source == 1 ? USE_FAST_MISS : USE_FAST_ADD][head_source]++;
        used = head_source != 1;
      end else if (head_in_window) begin
        port_use[tile][USE_WINDOW_HIT][head_source]++;
        used = 1'b0;
      end else begin
        port_use[tile][USE_PROBE_READ][head_source]++;
      end
    end else begin
      used = 1'b0;
    end
    if (!used) begin
      port_use[tile][USE_IDLE][0]++;
    end
    if (res_valid) begin
      port_results[tile][outcome][res_source]++;
    end
  endfunction

  `define MFM_TB_COUNT_PORT(TILE, PATH) \
    always @(posedge tb.clk) begin \
      if (port_counting) begin \
        count_port(TILE, PATH.override, PATH.d_write, PATH.d_recirculate, PATH.recirculate_in_window, \
                   source_of(PATH.d_request.op, PATH.d_request.replace_only), PATH.grant_probe, PATH.head_fast, \
                   PATH.head_in_window, source_of(PATH.head.op, PATH.head.replace_only), PATH.grant_move, \
                   PATH.move_slots, PATH.grant_drain, PATH.drain_slots, PATH.res_valid, PATH.res_outcome, \
                   PATH.res_move ? 2 : (PATH.res_replace_only ? 1 : 0)); \
      end \
    end

  `MFM_TB_COUNT_PORT(0, tb.dut.u_tile0)
  `MFM_TB_COUNT_PORT(1, tb.dut.u_tile1)
  `MFM_TB_COUNT_PORT(2, tb.dut.u_tile2)
  `MFM_TB_COUNT_PORT(3, tb.dut.u_tile3)

  // ---------------------------------------------------------------------
  // Bound on reads shared between probes in flight together. A probe's read
  // of a row counts as shareable when any access of the tile had that row at
  // the macros after the probe entered the tile's input FIFO, so that a probe
  // waiting in the FIFO could have compared the row as it went by. No row is
  // kept for later, and the saved reads would shorten the waits that make the
  // sharing, so the figure bounds any scheme of probes riding along with
  // others from above.

  longint share_reads[BANKS];
  longint share_seen[BANKS];
  longint share_reads_at_last[BANKS];
  longint share_seen_at_last[BANKS];
  longint share_row_cycle[BANKS][256];
  longint share_push_cycle[BANKS][logic [KEY_W+TAG_W:0]];

  // Narrower: a probe whose own key went by at the macros while it waited
  // would need only the read of that row, so its later reads count as saved.
  longint snoop_saved[BANKS];
  longint snoop_probes[BANKS];
  longint snoop_saved_at_last[BANKS];
  longint snoop_probes_at_last[BANKS];
  bit     snoop_hit[BANKS][logic [KEY_W+TAG_W:0]];

  // the row of the region that holds the key now, or -1
  function automatic int key_row(input int tile, input logic ctx, input logic region, input logic [1:0] size,
                                 input logic [5:0] home, input logic [KEY_W-1:0] key, input logic [TAG_W-1:0] tag);
    logic [1:0]       slots;
    logic [KEY_W-1:0] keys[2];
    logic [TAG_W-1:0] tags[2];
    int               buckets;
    logic [7:0]       row;
    buckets = 8 << size;
    for (int step = 0; step < buckets; step++) begin
      row = {ctx, region, 6'((int'(home) + step) % buckets)};
      tile_row(tile, row, slots, keys, tags);
      for (int slot = 0; slot < 2; slot++) begin
        if (slots[slot] && keys[slot] == key && tags[slot] == tag) begin
          return int'(row);
        end
      end
    end
    return -1;
  endfunction

  function automatic void share_access(input int tile, input logic push, input logic [1:0] push_op,
                                       input logic push_ctx, input logic [KEY_W-1:0] push_key,
                                       input logic [TAG_W-1:0] push_tag, input logic enable, input logic write,
                                       input logic [ROW_W-1:0] address, input logic probe_read,
                                       input logic recirculation_read, input logic owner_ctx,
                                       input logic [KEY_W-1:0] owner_key, input logic [TAG_W-1:0] owner_tag,
                                       input logic owner_region, input logic [1:0] owner_size,
                                       input logic [5:0] owner_bucket);
    logic [KEY_W+TAG_W:0] owner;
    int                   row;
    if (probe_read || recirculation_read) begin
      owner = {owner_ctx, owner_tag, owner_key};
      if (!share_push_cycle[tile].exists(owner)) begin
        fail($sformatf("tile %0d read for key %h, which no request brought in", tile, owner_key));
      end
      if (probe_read) begin
        row = key_row(tile, owner_ctx, owner_region, owner_size, owner_bucket, owner_key, owner_tag);
        snoop_hit[tile][owner] = row >= 0 && share_row_cycle[tile][row] > share_push_cycle[tile][owner];
        if (port_counting && snoop_hit[tile][owner]) begin
          snoop_probes[tile]++;
        end
      end
      if (port_counting) begin
        share_reads[tile]++;
        if (share_row_cycle[tile][address] > share_push_cycle[tile][owner]) begin
          share_seen[tile]++;
        end
        if (recirculation_read && snoop_hit[tile].exists(owner) && snoop_hit[tile][owner]) begin
          snoop_saved[tile]++;
        end
      end
    end
    if (enable) begin
      share_row_cycle[tile][address] = longint'(tb.cycle);
    end
    if (push && (push_op == OP_INSERT || push_op == OP_MOVE_INSERT)) begin
      share_push_cycle[tile][{push_ctx, push_tag, push_key}] = longint'(tb.cycle);
    end
  endfunction

  `define MFM_TB_SHARE(TILE, PATH) \
    always @(posedge tb.clk) begin \
      if (tb.powered && tb.rst_n && !tb.test_mode) begin \
        share_access(TILE, PATH.push, PATH.req_op, PATH.req_ctx, PATH.req_key, PATH.req_tag, PATH.sram_enable, \
                     PATH.sram_write, PATH.sram_address, \
                     PATH.sram_enable & ~PATH.sram_write & ~PATH.override & PATH.grant_probe, \
                     PATH.sram_enable & ~PATH.sram_write & PATH.override & PATH.d_recirculate, \
                     PATH.override ? PATH.d_request.ctx : PATH.head.ctx, \
                     PATH.override ? PATH.d_request.key : PATH.head.key, \
                     PATH.override ? PATH.d_request.tag : PATH.head.tag, PATH.head.region, PATH.head.size, \
                     PATH.head.bucket); \
      end \
    end

  `MFM_TB_SHARE(0, tb.dut.u_tile0)
  `MFM_TB_SHARE(1, tb.dut.u_tile1)
  `MFM_TB_SHARE(2, tb.dut.u_tile2)
  `MFM_TB_SHARE(3, tb.dut.u_tile3)

  // ---------------------------------------------------------------------
  // Lane words at the bank arbiters, by what holds each one

  typedef enum int {
    LANE_ISSUED,
    LANE_EMPTY,
    LANE_NEXT_MAP,
    LANE_GROWTH,
    LANE_REHASH,
    LANE_SETTLE,
    LANE_RESERVATION,
    LANE_QUEUE_FULL,
    LANE_BANK_TAKEN,
    LANE_TURN,
    LANE_KINDS
  } lane_wait_t;

  localparam string LANE_NAMES[LANE_KINDS] = '{"issued", "no word at the arbiter", "next map, previous not drained",
                                               "growth flag, switch", "grow wait or move", "settle",
                                               "rehash buffer reservation", "bank queue full",
                                               "bank taken by rehash, move-read or drain",
                                               "another lane's word for the bank"};

  longint lane_waits[LANE_KINDS];
  longint lane_waits_at_last[LANE_KINDS];

  always @(posedge tb.clk) begin
    int           ctx;
    int           bank;
    logic [3:0]   granted;
    logic [2:0]   state;
    if (port_counting) begin
      granted = '0;
      for (int index = 0; index < BANKS; index++) begin
        granted |= tb.dut.u_ingress.lane_grant[index];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        ctx = int'(tb.dut.u_ingress.word_ctx[lane]);
        bank = int'(tb.dut.u_ingress.word_bank[lane]);
        state = tb.dut.u_ingress.u_map.state[ctx];
        if (granted[lane]) begin
          lane_waits[LANE_ISSUED]++;
        end else if (!tb.dut.u_ingress.word_valid[lane]) begin
          lane_waits[LANE_EMPTY]++;
        end else if (tb.dut.u_ingress.word_epoch[lane] != tb.dut.u_ingress.u_map.issue_epoch[ctx]) begin
          lane_waits[LANE_NEXT_MAP]++;
        end else if (!tb.dut.u_ingress.word_issue[lane]) begin
          if (state == 3'd1 || state == 3'd2) begin
            lane_waits[LANE_REHASH]++;
          end else if (state == 3'd3) begin
            lane_waits[LANE_SETTLE]++;
          end else if (tb.dut.u_ingress.u_map.allow_replace_only[ctx]) begin
            lane_waits[LANE_RESERVATION]++;
          end else begin
            lane_waits[LANE_GROWTH]++;
          end
        end else if (!tb.dut.u_ingress.can_write[bank]) begin
          lane_waits[LANE_QUEUE_FULL]++;
        end else if (tb.dut.u_ingress.rehash_grant[bank] || tb.dut.u_ingress.move_read_grant[bank] ||
                     tb.dut.u_ingress.drain_grant[bank]) begin
          lane_waits[LANE_BANK_TAKEN]++;
        end else begin
          lane_waits[LANE_TURN]++;
        end
      end
    end
  end

  // rehash engine while it runs: issued move-reads and what holds the others
  typedef enum int {
    ENGINE_ACTIVE,
    ENGINE_MOVE_READ,
    ENGINE_NO_ENTRIES,
    ENGINE_QUEUE_FULL,
    ENGINE_BANK_TAKEN,
    ENGINE_ROWS_ISSUED,
    ENGINE_KINDS
  } engine_wait_t;

  localparam string ENGINE_NAMES[ENGINE_KINDS] = '{"active", "move-read issued", "waiting for two buffer entries",
                                                   "bank queue full", "bank taken by a rehash word",
                                                   "all rows issued"};

  longint engine_waits[ENGINE_KINDS];
  longint engine_waits_at_last[ENGINE_KINDS];

  always @(posedge tb.clk) begin
    int bank;
    if (port_counting && tb.dut.u_ingress.u_map.engine_active) begin
      bank = int'(tb.dut.u_ingress.u_map.engine_bank);
      engine_waits[ENGINE_ACTIVE]++;
      if (tb.dut.u_ingress.u_map.engine_issued) begin
        engine_waits[ENGINE_ROWS_ISSUED]++;
      end else if (tb.dut.u_ingress.move_read_grant != '0) begin
        engine_waits[ENGINE_MOVE_READ]++;
      end else if (tb.dut.u_ingress.u_map.free < 2) begin
        engine_waits[ENGINE_NO_ENTRIES]++;
      end else if (!tb.dut.u_ingress.can_write[bank]) begin
        engine_waits[ENGINE_QUEUE_FULL]++;
      end else begin
        engine_waits[ENGINE_BANK_TAKEN]++;
      end
    end
  end


  function automatic string mean_text(input int steps[$]);
    int total;
    total = 0;
    foreach (steps[index]) begin
      total += steps[index];
    end
    return $sformatf("%0d entries, %0.2f buckets from home", steps.size(),
                     steps.size() ? real'(total) / steps.size() : 0.0);
  endfunction

  function automatic void print_design_report(input string name);
    longint results;
    longint accesses;
    int     busiest;
    longint busiest_accesses;
    string  line;
    busiest = 0;
    busiest_accesses = -1;
    for (int tile = 0; tile < BANKS; tile++) begin
      results = 0;
      accesses = 0;
      for (int source = 0; source < SOURCES; source++) begin
        for (int outcome = 0; outcome < 8; outcome++) begin
          results += port_results_at_last[tile][outcome][source];
        end
        for (int kind = 0; kind < USE_FAST_MISS; kind++) begin
          accesses += kind == USE_WINDOW_HIT ? 0 : port_use_at_last[tile][kind][source];
        end
      end
      if (accesses > busiest_accesses) begin
        busiest = tile;
        busiest_accesses = accesses;
      end
      line = $sformatf("PORT %s design tile %0d: %0d results, %0d accesses", name, tile, results, accesses);
      for (int kind = 0; kind < USE_KINDS; kind++) begin
        for (int source = 0; source < SOURCES; source++) begin
          if (port_use_at_last[tile][kind][source] != 0) begin
            line = {line, $sformatf(", %s %s %0d", USE_NAMES[kind],
                                    kind < USE_MOVE_READ || kind == USE_WINDOW_HIT ? SOURCE_NAMES[source] : "",
                                    port_use_at_last[tile][kind][source])};
          end
        end
      end
      $display("%s", line);
      line = $sformatf("PORT %s design tile %0d outcomes:", name, tile);
      for (int source = 0; source < SOURCES; source++) begin
        for (int outcome = 0; outcome < 5; outcome++) begin
          if (port_results_at_last[tile][outcome][source] != 0) begin
            line = {line, $sformatf(" %s %0d %0d,", SOURCE_NAMES[source], outcome,
                                    port_results_at_last[tile][outcome][source])};
          end
        end
      end
      $display("%s", line);
      $display("PORT %s shared-read bound tile %0d: %0d of %0d probe and recirculation reads had their row at the macros after the probe came in; %0d accesses without them",
               name, tile, share_seen_at_last[tile], share_reads_at_last[tile],
               accesses - share_seen_at_last[tile]);
      $display("PORT %s own-key snoop tile %0d: %0d probes saw their key's row go by before their first read, %0d recirculation reads saved; %0d accesses without them",
               name, tile, snoop_probes_at_last[tile], snoop_saved_at_last[tile],
               accesses - snoop_saved_at_last[tile]);
    end
    line = $sformatf("PORT %s lane-cycles at the arbiters:", name);
    for (int kind = 0; kind < LANE_KINDS; kind++) begin
      line = {line, $sformatf(" %s %0d%s", LANE_NAMES[kind], lane_waits_at_last[kind],
                              kind == LANE_KINDS - 1 ? "" : ",")};
    end
    $display("%s", line);
    line = $sformatf("PORT %s rehash engine cycles:", name);
    for (int kind = 0; kind < ENGINE_KINDS; kind++) begin
      line = {line, $sformatf(" %s %0d%s", ENGINE_NAMES[kind], engine_waits_at_last[kind],
                              kind == ENGINE_KINDS - 1 ? "" : ",")};
    end
    $display("%s", line);
    for (int ctx = 0; ctx < 2; ctx++) begin
      if (placement_checked[ctx]) begin
        $display("PLACE %s ctx %0d design: %0d %0d %0d %0d entries a tile; tile %0d %s", name, ctx,
                 placement_entries[ctx][0], placement_entries[ctx][1], placement_entries[ctx][2],
                 placement_entries[ctx][3], busiest, mean_text(placement_steps[ctx][busiest]));
        $display("PLACE %s ctx %0d tile %0d homes %p", name, ctx, busiest, placement_homes[ctx][busiest]);
        $display("PLACE %s ctx %0d tile %0d steps %p", name, ctx, busiest, placement_steps[ctx][busiest]);
      end
    end
  endfunction

  always @(negedge tb.clk) begin
    if (port_counting && tb.last_accept_cycle == tb.cycle) begin
      port_use_at_last = port_use;
      port_results_at_last = port_results;
      lane_waits_at_last = lane_waits;
      engine_waits_at_last = engine_waits;
      share_reads_at_last = share_reads;
      share_seen_at_last = share_seen;
      snoop_saved_at_last = snoop_saved;
      snoop_probes_at_last = snoop_probes;
    end
  end

  final begin
    if (tb.entries_accepted != 0) begin
      print_design_report(tb.test_name);
    end
  end

endmodule
