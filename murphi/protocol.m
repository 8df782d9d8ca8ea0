-- Message protocol of the map controller, the top and the bank tiles

const
  TILE_COUNT: 2;
  KEY_COUNT: 3;
  ENTRY_COUNT: 8;
  MAP_COUNT: 3;
  BUCKETS: 2;
  SLOTS: 2;
  TILE_FIFO_DEPTH: 2;
  RET_CREDITS: 2;
  ROUTER_DEPTH: 2;
  BUFFER_SIZE: 2;
  GROW_AT: 1;
  MAP_LIMIT: 2;
  MAX_SEQ: 3;
  ROW_COUNT: 4;
  COUNT_MAX: 5;

type
  tile_t: 0..TILE_COUNT-1;
  ctx_t: 0..1;
  region_t: 0..1;
  bucket_t: 0..BUCKETS-1;
  slot_t: 0..SLOTS-1;
  key_t: 0..KEY_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  map_t: 0..MAP_COUNT-1;
  seq_t: 0..MAX_SEQ;
  fifo_index_t: 0..TILE_FIFO_DEPTH-1;
  fifo_count_t: 0..TILE_FIFO_DEPTH;
  credit_t: 0..RET_CREDITS;
  router_index_t: 0..ROUTER_DEPTH-1;
  router_count_t: 0..ROUTER_DEPTH;
  buffer_index_t: 0..BUFFER_SIZE-1;
  buffer_count_t: 0..BUFFER_SIZE;
  row_index_t: 0..ROW_COUNT;
  count_t: 0..COUNT_MAX;
  pair_index_t: 0..1;
  pair_count_t: 0..2;

  op_t: enum {OP_INSERT, OP_MOVE_INSERT, OP_MOVE_READ, OP_DRAIN};
  outcome_t: enum {OUT_ADDED, OUT_REPLACED, OUT_KEPT, OUT_DROPPED, OUT_MISSED};
  kind_t: enum {KIND_DRAIN, KIND_MOVE, KIND_MISSED};
  phase_t: enum {PHASE_IDLE, PHASE_FILLING, PHASE_ENDED, PHASE_DRAINING};
  state_t: enum {STATE_FILL, STATE_GROW_WAIT, STATE_MOVE, STATE_SETTLE};
  status_t: enum {AT_LANE, LIVE, GONE, STREAMED};

  request_t: record
    op: op_t;
    replace_only: boolean;
    ctx: ctx_t;
    region: region_t;
    bucket: bucket_t;
    entry: entry_t;
  end;

  slot_state_t: record
    valid: boolean;
    entry: entry_t;
  end;

  beat_t: record
    kind: kind_t;
    has_entry: boolean;
    done: boolean;
    ctx: ctx_t;
    entry: entry_t;
  end;

  tile_state_t: record
    fifo: array[fifo_index_t] of request_t;
    fifo_count: fifo_count_t;
    rows: array[ctx_t] of array[region_t] of array[bucket_t] of array[slot_t] of slot_state_t;
    drain_credits: credit_t;
    move_credits: credit_t;
    draining: boolean;
    drain_ctx: ctx_t;
    drain_region: region_t;
  end;

  router_fifo_t: record
    beats: array[router_index_t] of beat_t;
    count: router_count_t;
  end;

  context_state_t: record
    phase: phase_t;
    state: state_t;
    map: map_t;
    region: region_t;
    count: count_t;
    in_flight: array[region_t] of count_t;
    missed_out: count_t;
    move_inserts: count_t;
    sealed: boolean;
    overflow: boolean;
  end;

  buffer_slot_t: record
    valid: boolean;
    missed: boolean;
    final: boolean;
    ctx: ctx_t;
    entry: entry_t;
  end;

var
  tiles: array[tile_t] of tile_state_t;
  drain_fifos: array[tile_t] of router_fifo_t;
  move_fifos: array[tile_t] of router_fifo_t;

  contexts: array[ctx_t] of context_state_t;
  credits: array[tile_t] of fifo_count_t;
  buffer: array[buffer_index_t] of buffer_slot_t;
  reserved: buffer_count_t;

  engine_active: boolean;
  engine_ctx: ctx_t;
  next_row: row_index_t;
  rows_out: row_index_t;
  tile_rows_out: array[tile_t] of row_index_t;
  row_entries: array[tile_t] of pair_count_t;

  drain_pending: array[tile_t] of boolean;
  end_queue: array[0..1] of ctx_t;
  end_count: 0..2;

  assembler_active: boolean;
  assembler_ctx: ctx_t;
  assembler_overflow: boolean;
  assembler_done: array[tile_t] of boolean;
  assembler_final: boolean;
  pack: array[pair_index_t] of entry_t;
  pack_count: pair_count_t;
  slice_valid: boolean;
  slice_last: boolean;
  slice: array[pair_index_t] of entry_t;
  slice_count: pair_count_t;
  pairs_sent: count_t;

  status: array[entry_t] of status_t;
  end_rank: array[map_t] of 0..MAP_COUNT;
  maps_ended: 0..MAP_COUNT;
  maps_streamed: 0..MAP_COUNT;

-- workload
-- Maps 0 and 2 follow each other on context 0, map 1 is on context 1. Entries
-- of one map race between lanes, so every arrival order is explored. Map 0
-- has three keys against a limit of two, with two entries each of keys 0
-- and 1.

function MapOf(e: entry_t): map_t;
begin
  if e <= 4 then return 0; elsif e <= 6 then return 1; else return 2; endif;
end;

function KeyOf(e: entry_t): key_t;
begin
  if e = 0 | e = 2 | e = 5 then return 0;
  elsif e = 3 then return 2;
  else return 1; endif;
end;

function SeqOf(e: entry_t): seq_t;
begin
  if e = 1 | e = 5 then return 2;
  elsif e = 2 then return 3;
  else return 1; endif;
end;

function CtxOf(m: map_t): ctx_t;
begin
  if m = 1 then return 1; else return 0; endif;
end;

function DistinctKeys(m: map_t): count_t;
begin
  if m = 0 then return 3; elsif m = 1 then return 2; else return 1; endif;
end;

-- hash
-- Keys 0 and 1 share tile 0 and its bucket 0 in both regions. Key 2 is on
-- tile 1, in bucket 1 of region 0 and bucket 0 of region 1.

function TileOf(k: key_t): tile_t;
begin
  if k = 2 then return 1; else return 0; endif;
end;

function HomeOf(k: key_t; r: region_t): bucket_t;
begin
  if k = 2 & r = 0 then return 1; else return 0; endif;
end;

function RowTile(row: row_index_t): tile_t;
begin
  return row / BUCKETS;
end;

function RowBucket(row: row_index_t): bucket_t;
begin
  return row % BUCKETS;
end;

-- ghost checks

function CopiesOf(e: entry_t): count_t;
var copies: count_t;
begin
  copies := 0;
  for t: tile_t do
    for c: ctx_t do
      for r: region_t do
        for b: bucket_t do
          for s: slot_t do
            if tiles[t].rows[c][r][b][s].valid & tiles[t].rows[c][r][b][s].entry = e then
              copies := copies + 1;
            endif;
          endfor;
        endfor;
      endfor;
    endfor;
    for i: fifo_index_t do
      if i < tiles[t].fifo_count then
        if (tiles[t].fifo[i].op = OP_INSERT | tiles[t].fifo[i].op = OP_MOVE_INSERT) & tiles[t].fifo[i].entry = e then
          copies := copies + 1;
        endif;
      endif;
    endfor;
    for i: router_index_t do
      if i < drain_fifos[t].count then
        if drain_fifos[t].beats[i].has_entry & drain_fifos[t].beats[i].entry = e then
          copies := copies + 1;
        endif;
      endif;
      if i < move_fifos[t].count then
        if move_fifos[t].beats[i].has_entry & move_fifos[t].beats[i].entry = e then
          copies := copies + 1;
        endif;
      endif;
    endfor;
  endfor;
  for i: buffer_index_t do
    if buffer[i].valid & buffer[i].entry = e then
      copies := copies + 1;
    endif;
  endfor;
  for i: pair_index_t do
    if i < pack_count & pack[i] = e then
      copies := copies + 1;
    endif;
    if slice_valid & i < slice_count & slice[i] = e then
      copies := copies + 1;
    endif;
  endfor;
  return copies;
end;

function NewestOfKey(e: entry_t): boolean;
begin
  return forall f: entry_t do
    (MapOf(f) = MapOf(e) & KeyOf(f) = KeyOf(e)) -> SeqOf(f) <= SeqOf(e)
  endforall;
end;

function StreamedKeys(m: map_t): count_t;
var keys: count_t;
begin
  keys := 0;
  for k: key_t do
    if exists e: entry_t do MapOf(e) = m & KeyOf(e) = k & status[e] = STREAMED endexists then
      keys := keys + 1;
    endif;
  endfor;
  return keys;
end;

-- ingress helpers

function BufferUsed(): buffer_count_t;
var used: buffer_count_t;
begin
  used := 0;
  for i: buffer_index_t do
    if buffer[i].valid then used := used + 1; endif;
  endfor;
  return used;
end;

function BufferFree(): buffer_count_t;
begin
  return BUFFER_SIZE - BufferUsed() - reserved;
end;

function MissedWaiting(c: ctx_t): boolean;
begin
  return exists i: buffer_index_t do buffer[i].valid & buffer[i].missed & buffer[i].ctx = c endexists;
end;

function MovedWaiting(c: ctx_t): boolean;
begin
  return exists i: buffer_index_t do buffer[i].valid & !buffer[i].missed & buffer[i].ctx = c endexists;
end;

-- The counts are exact at issue here, so the room flag and the limit flag of
-- the design, which differ by the margin for their latency, are one test.
function Room(c: ctx_t): boolean;
begin
  return contexts[c].count < MAP_LIMIT;
end;

function Quiet(c: ctx_t): boolean;
begin
  return contexts[c].in_flight[0] = 0 & contexts[c].in_flight[1] = 0 &
         contexts[c].missed_out = 0;
end;

function Open(c: ctx_t): boolean;
begin
  return contexts[c].phase = PHASE_FILLING | contexts[c].phase = PHASE_ENDED;
end;

function GrowHit(c: ctx_t): boolean;
begin
  return contexts[c].region = 0 & contexts[c].count >= GROW_AT;
end;

function AllowNormal(c: ctx_t): boolean;
begin
  return contexts[c].state != STATE_SETTLE & Room(c) & !GrowHit(c);
end;

function AllowReplaceOnly(c: ctx_t): boolean;
begin
  return contexts[c].state = STATE_FILL & contexts[c].region = 1 & !Room(c);
end;

-- A replace-only probe leaves room for the move-read the rehash engine is
-- waiting to issue, so that another context's probes cannot hold it off.
function ReplacePermit(): boolean;
begin
  if engine_active & next_row < ROW_COUNT then
    return BufferFree() >= 1 + SLOTS;
  else
    return BufferFree() >= 1;
  endif;
end;

function MissedGo(c: ctx_t): boolean;
begin
  return Open(c) & contexts[c].state = STATE_FILL & (Room(c) | contexts[c].sealed);
end;

function BufferReady(i: buffer_index_t): boolean;
begin
  if !buffer[i].valid then return false; endif;
  return !buffer[i].missed | MissedGo(buffer[i].ctx);
end;

procedure PushRequest(t: tile_t; request: request_t);
begin
  assert credits[t] > 0 "request sent without a credit";
  assert tiles[t].fifo_count < TILE_FIFO_DEPTH "tile input FIFO overflow";
  credits[t] := credits[t] - 1;
  tiles[t].fifo[tiles[t].fifo_count] := request;
  tiles[t].fifo_count := tiles[t].fifo_count + 1;
end;

-- Normal inserts count as added until their result says otherwise. A moved
-- entry stays in the count from its first insert, and replace-only probes
-- are not counted.
procedure IssueInsert(c: ctx_t; e: entry_t; op: op_t; replace_only: boolean);
var request: request_t;
    r: region_t;
begin
  r := contexts[c].region;
  request.op := op;
  request.replace_only := replace_only;
  request.ctx := c;
  request.region := r;
  request.bucket := HomeOf(KeyOf(e), r);
  request.entry := e;
  PushRequest(TileOf(KeyOf(e)), request);

  contexts[c].in_flight[r] := contexts[c].in_flight[r] + 1;
  if op = OP_MOVE_INSERT then
    contexts[c].move_inserts := contexts[c].move_inserts + 1;
  elsif !replace_only then
    assert contexts[c].count < COUNT_MAX "count overflow";
    contexts[c].count := contexts[c].count + 1;
  endif;
end;

procedure TakeResult(request: request_t; outcome: outcome_t);
var c: ctx_t;
    r: region_t;
begin
  c := request.ctx;
  r := request.region;
  assert Open(c) "result for a context with nothing in flight";
  assert contexts[c].in_flight[r] > 0 "result without an insert in flight";
  contexts[c].in_flight[r] := contexts[c].in_flight[r] - 1;
  if request.op = OP_MOVE_INSERT then
    assert contexts[c].move_inserts > 0 "move result without a move-insert";
    contexts[c].move_inserts := contexts[c].move_inserts - 1;
  endif;
  if request.replace_only then
    assert outcome != OUT_ADDED & outcome != OUT_DROPPED "replace-only probe added or dropped";
    if outcome = OUT_MISSED then
      contexts[c].missed_out := contexts[c].missed_out + 1;
    else
      assert reserved > 0 "replace-only result without a reservation";
      reserved := reserved - 1;
    endif;
  elsif outcome != OUT_ADDED then
    assert contexts[c].count > 0 "count underflow";
    contexts[c].count := contexts[c].count - 1;
  endif;
  if outcome = OUT_DROPPED then
    contexts[c].overflow := true;
  endif;
end;

procedure BufferPut(c: ctx_t; e: entry_t; missed: boolean);
var placed: boolean;
begin
  assert reserved > 0 "beat stored without reserved buffer space";
  reserved := reserved - 1;
  placed := false;
  for i: buffer_index_t do
    if !placed & !buffer[i].valid then
      buffer[i].valid := true;
      buffer[i].missed := missed;
      buffer[i].final := missed & contexts[c].sealed;
      buffer[i].ctx := c;
      buffer[i].entry := e;
      placed := true;
    endif;
  endfor;
  assert placed "rehash buffer overflow";
end;

procedure BufferClear(i: buffer_index_t);
begin
  buffer[i].valid := false;
  undefine buffer[i].missed;
  undefine buffer[i].final;
  undefine buffer[i].ctx;
  undefine buffer[i].entry;
end;

-- Beats on the mv bus, in the order of one tile's move FIFO
procedure TakeMoveBeat(t: tile_t; beat: beat_t);
var c: ctx_t;
begin
  c := beat.ctx;
  assert Open(c) "move beat for an idle or draining context";
  if beat.kind = KIND_MISSED then
    assert beat.has_entry "missed beat without its entry";
    assert contexts[c].missed_out > 0 "missed beat without a MISSED result";
    contexts[c].missed_out := contexts[c].missed_out - 1;
    BufferPut(c, beat.entry, true);
  else
    assert engine_active & engine_ctx = c & contexts[c].state = STATE_MOVE "move beat outside a rehash";
    assert tile_rows_out[t] > 0 "move beat without a move-read";
    if beat.has_entry then
      assert row_entries[t] < SLOTS "more move beats than slots";
      row_entries[t] := row_entries[t] + 1;
      BufferPut(c, beat.entry, false);
    endif;
    if beat.done then
      reserved := reserved - (SLOTS - row_entries[t]);
      row_entries[t] := 0;
      tile_rows_out[t] := tile_rows_out[t] - 1;
      assert rows_out > 0 "done beat without a move-read";
      rows_out := rows_out - 1;
    endif;
  endif;
end;

procedure Release(c: ctx_t);
var m: map_t;
begin
  m := contexts[c].map;
  assert contexts[c].in_flight[0] = 0 & contexts[c].in_flight[1] = 0 "context released with inserts in flight";
  contexts[c].region := 0;
  contexts[c].count := 0;
  contexts[c].sealed := false;
  contexts[c].overflow := false;
  if m = 0 then
    contexts[c].map := 2;
    contexts[c].phase := PHASE_FILLING;
  else
    contexts[c].phase := PHASE_IDLE;
  endif;
  if end_count = 2 then
    end_queue[0] := end_queue[1];
  else
    undefine end_queue[0];
  endif;
  undefine end_queue[1];
  end_count := end_count - 1;
end;

-- tile helpers

procedure PushReturn(var fifo: router_fifo_t; beat: beat_t);
begin
  assert fifo.count < ROUTER_DEPTH "return FIFO overflow";
  fifo.beats[fifo.count] := beat;
  fifo.count := fifo.count + 1;
end;

procedure PopReturn(var fifo: router_fifo_t);
begin
  for i: router_index_t do
    if i + 1 < fifo.count then
      fifo.beats[i] := fifo.beats[i + 1];
    endif;
  endfor;
  fifo.count := fifo.count - 1;
  undefine fifo.beats[fifo.count];
end;

procedure PopRequest(t: tile_t);
begin
  for i: fifo_index_t do
    if i + 1 < tiles[t].fifo_count then
      tiles[t].fifo[i] := tiles[t].fifo[i + 1];
    endif;
  endfor;
  tiles[t].fifo_count := tiles[t].fifo_count - 1;
  undefine tiles[t].fifo[tiles[t].fifo_count];
  credits[t] := credits[t] + 1;
end;

procedure SendMove(t: tile_t; kind: kind_t; has_entry: boolean; done: boolean; c: ctx_t; e: entry_t);
var beat: beat_t;
begin
  assert tiles[t].move_credits > 0 "move beat without a move credit";
  tiles[t].move_credits := tiles[t].move_credits - 1;
  beat.kind := kind;
  beat.has_entry := has_entry;
  beat.done := done;
  beat.ctx := c;
  if has_entry then beat.entry := e; else undefine beat.entry; endif;
  PushReturn(move_fifos[t], beat);
end;

procedure SendDrain(t: tile_t; has_entry: boolean; done: boolean; c: ctx_t; e: entry_t);
var beat: beat_t;
begin
  assert tiles[t].drain_credits > 0 "drain beat without a drain credit";
  tiles[t].drain_credits := tiles[t].drain_credits - 1;
  beat.kind := KIND_DRAIN;
  beat.has_entry := has_entry;
  beat.done := done;
  beat.ctx := c;
  if has_entry then beat.entry := e; else undefine beat.entry; endif;
  PushReturn(drain_fifos[t], beat);
end;

procedure ClearSlot(t: tile_t; c: ctx_t; r: region_t; b: bucket_t; s: slot_t);
begin
  tiles[t].rows[c][r][b][s].valid := false;
  undefine tiles[t].rows[c][r][b][s].entry;
end;

function RowOccupied(t: tile_t; c: ctx_t; r: region_t; b: bucket_t): boolean;
begin
  return exists s: slot_t do tiles[t].rows[c][r][b][s].valid endexists;
end;

function RegionEmpty(c: ctx_t; r: region_t): boolean;
begin
  return forall t: tile_t do forall b: bucket_t do !RowOccupied(t, c, r, b) endforall endforall;
end;

-- Linear probe from the home bucket, one bucket at a time, wrapping in the region
procedure Probe(t: tile_t; request: request_t);
var b: bucket_t;
    c: ctx_t;
    r: region_t;
    e: entry_t;
    decided: boolean;
    matched: boolean;
    free: boolean;
    hit: slot_t;
    outcome: outcome_t;
begin
  c := request.ctx;
  r := request.region;
  e := request.entry;
  b := request.bucket;
  decided := false;
  while !decided do
    matched := false;
    free := false;
    for s: slot_t do
      if !matched & tiles[t].rows[c][r][b][s].valid & KeyOf(tiles[t].rows[c][r][b][s].entry) = KeyOf(e) then
        matched := true;
        hit := s;
      endif;
    endfor;
    if !matched then
      for s: slot_t do
        if !free & !tiles[t].rows[c][r][b][s].valid then
          free := true;
          hit := s;
        endif;
      endfor;
    endif;

    if matched then
      if SeqOf(e) > SeqOf(tiles[t].rows[c][r][b][hit].entry) then
        status[tiles[t].rows[c][r][b][hit].entry] := GONE;
        tiles[t].rows[c][r][b][hit].entry := e;
        outcome := OUT_REPLACED;
      else
        status[e] := GONE;
        outcome := OUT_KEPT;
      endif;
      decided := true;
    elsif free then
      if request.replace_only then
        outcome := OUT_MISSED;
      else
        tiles[t].rows[c][r][b][hit].valid := true;
        tiles[t].rows[c][r][b][hit].entry := e;
        outcome := OUT_ADDED;
      endif;
      decided := true;
    else
      b := (b + 1) % BUCKETS;
      if b = request.bucket then
        if request.replace_only then
          outcome := OUT_MISSED;
        else
          status[e] := GONE;
          outcome := OUT_DROPPED;
        endif;
        decided := true;
      endif;
    endif;
  endwhile;

  -- The result carries the request's replace-only bit. Only a miss sends
  -- the entry back, on the move credit the probe was granted with.
  TakeResult(request, outcome);
  if outcome = OUT_MISSED then
    SendMove(t, KIND_MISSED, true, false, c, e);
  endif;
end;

procedure MoveRead(t: tile_t; request: request_t);
var c: ctx_t;
    r: region_t;
    b: bucket_t;
    left: 0..SLOTS;
begin
  c := request.ctx;
  r := request.region;
  b := request.bucket;
  left := 0;
  for s: slot_t do
    if tiles[t].rows[c][r][b][s].valid then left := left + 1; endif;
  endfor;
  if left = 0 then
    SendMove(t, KIND_MOVE, false, true, c, 0);
  else
    for s: slot_t do
      if tiles[t].rows[c][r][b][s].valid then
        left := left - 1;
        SendMove(t, KIND_MOVE, true, left = 0, c, tiles[t].rows[c][r][b][s].entry);
        ClearSlot(t, c, r, b, s);
      endif;
    endfor;
  endif;
end;

-- assembler helpers

procedure Stream(e: entry_t);
begin
  assert status[e] = LIVE "streamed entry is not live";
  assert MapOf(e) = contexts[assembler_ctx].map "entry streamed in another map";
  assert NewestOfKey(e) "streamed value is not the last by sequence number";
  assert !exists f: entry_t do f != e & MapOf(f) = MapOf(e) & KeyOf(f) = KeyOf(e) & status[f] = STREAMED endexists
    "key streamed twice";
  status[e] := STREAMED;
end;

function AllDone(): boolean;
begin
  return maps_streamed = MAP_COUNT;
end;

startstate
begin
  for t: tile_t do
    for i: fifo_index_t do undefine tiles[t].fifo[i]; endfor;
    tiles[t].fifo_count := 0;
    for c: ctx_t do
      for r: region_t do
        for b: bucket_t do
          for s: slot_t do ClearSlot(t, c, r, b, s); endfor;
        endfor;
      endfor;
    endfor;
    tiles[t].drain_credits := RET_CREDITS;
    tiles[t].move_credits := RET_CREDITS;
    tiles[t].draining := false;
    undefine tiles[t].drain_ctx;
    undefine tiles[t].drain_region;
    for i: router_index_t do
      undefine drain_fifos[t].beats[i];
      undefine move_fifos[t].beats[i];
    endfor;
    drain_fifos[t].count := 0;
    move_fifos[t].count := 0;
    credits[t] := TILE_FIFO_DEPTH;
    tile_rows_out[t] := 0;
    row_entries[t] := 0;
    drain_pending[t] := false;
    assembler_done[t] := false;
  endfor;

  for c: ctx_t do
    contexts[c].phase := PHASE_FILLING;
    contexts[c].state := STATE_FILL;
    contexts[c].map := c;
    contexts[c].region := 0;
    contexts[c].count := 0;
    for r: region_t do
      contexts[c].in_flight[r] := 0;
    endfor;
    contexts[c].missed_out := 0;
    contexts[c].move_inserts := 0;
    contexts[c].sealed := false;
    contexts[c].overflow := false;
  endfor;

  for i: buffer_index_t do BufferClear(i); endfor;
  reserved := 0;
  engine_active := false;
  undefine engine_ctx;
  next_row := 0;
  rows_out := 0;
  undefine end_queue;
  end_count := 0;

  assembler_active := false;
  undefine assembler_ctx;
  assembler_overflow := false;
  assembler_final := false;
  undefine pack;
  pack_count := 0;
  slice_valid := false;
  slice_last := false;
  undefine slice;
  slice_count := 0;
  pairs_sent := 0;

  for e: entry_t do status[e] := AT_LANE; endfor;
  for m: map_t do end_rank[m] := 0; endfor;
  maps_ended := 0;
  maps_streamed := 0;
end;

-- ingress: lane entries
-- A lane entry goes as a normal insert while the map has room, and as a
-- replace-only probe against one reserved buffer entry once the map is at
-- its limit in its last region. During a rehash or while the count settles
-- after one, an entry that would go replace-only waits at its lane.

ruleset e: entry_t do
  rule "lane entry issued"
    status[e] = AT_LANE &
    contexts[CtxOf(MapOf(e))].map = MapOf(e) &
    contexts[CtxOf(MapOf(e))].phase = PHASE_FILLING &
    credits[TileOf(KeyOf(e))] > 0 &
    (AllowNormal(CtxOf(MapOf(e))) | (AllowReplaceOnly(CtxOf(MapOf(e))) & ReplacePermit()))
  ==>
  var c: ctx_t;
      m: map_t;
  begin
    c := CtxOf(MapOf(e));
    m := MapOf(e);
    status[e] := LIVE;
    if AllowNormal(c) then
      IssueInsert(c, e, OP_INSERT, false);
    else
      reserved := reserved + 1;
      IssueInsert(c, e, OP_INSERT, true);
    endif;
    if !exists f: entry_t do MapOf(f) = m & status[f] = AT_LANE endexists then
      contexts[c].phase := PHASE_ENDED;
      end_queue[end_count] := c;
      end_count := end_count + 1;
      maps_ended := maps_ended + 1;
      end_rank[m] := maps_ended;
    endif;
  end;
endruleset;

-- ingress: growth and rehash

ruleset c: ctx_t do
  rule "map grows"
    contexts[c].phase = PHASE_FILLING &
    contexts[c].state = STATE_FILL &
    GrowHit(c)
  ==>
  begin
    contexts[c].region := 1;
    contexts[c].state := STATE_GROW_WAIT;
  end;

  -- one rehash engine serves both contexts
  rule "rehash engine starts"
    contexts[c].state = STATE_GROW_WAIT &
    contexts[c].in_flight[0] = 0 &
    !engine_active
  ==>
  begin
    engine_active := true;
    engine_ctx := c;
    next_row := 0;
    contexts[c].state := STATE_MOVE;
  end;

  rule "count settled"
    contexts[c].state = STATE_SETTLE & Quiet(c)
  ==>
  begin
    contexts[c].state := STATE_FILL;
  end;

  -- From the seal on, the count cannot change, because every later insert
  -- of the map is a replace-only probe.
  rule "map sealed at the limit"
    !contexts[c].sealed &
    Open(c) &
    contexts[c].state = STATE_FILL &
    contexts[c].region = 1 &
    Quiet(c) &
    !Room(c)
  ==>
  begin
    assert contexts[c].count = MAP_LIMIT "map holds more than the limit";
    contexts[c].sealed := true;
  end;
endruleset;

rule "move-read issued"
  engine_active &
  next_row < ROW_COUNT &
  credits[RowTile(next_row)] > 0 &
  BufferFree() >= SLOTS
==>
var request: request_t;
    t: tile_t;
begin
  t := RowTile(next_row);
  request.op := OP_MOVE_READ;
  request.replace_only := false;
  request.ctx := engine_ctx;
  request.region := 0;
  request.bucket := RowBucket(next_row);
  undefine request.entry;
  PushRequest(t, request);
  reserved := reserved + SLOTS;
  tile_rows_out[t] := tile_rows_out[t] + 1;
  rows_out := rows_out + 1;
  next_row := next_row + 1;
end;

rule "rehash done"
  engine_active &
  next_row = ROW_COUNT &
  rows_out = 0 &
  contexts[engine_ctx].move_inserts = 0 &
  !MovedWaiting(engine_ctx)
==>
var c: ctx_t;
begin
  c := engine_ctx;
  assert contexts[c].in_flight[0] = 0 "old region insert after the rehash";
  assert RegionEmpty(c, 0) "old region not empty after the rehash";
  if Room(c) then
    contexts[c].state := STATE_FILL;
  else
    contexts[c].state := STATE_SETTLE;
  endif;
  engine_active := false;
  undefine engine_ctx;
  next_row := 0;
end;

-- A moved entry goes into the new region. A missed entry goes back as a
-- normal insert while the map has room. Once the map is sealed, a missed
-- entry stored before the seal is probed once more as replace-only, and one
-- stored after it is dropped.
ruleset i: buffer_index_t do
  rule "buffer entry issued"
    BufferReady(i) &
    (credits[TileOf(KeyOf(buffer[i].entry))] > 0 | (buffer[i].missed & buffer[i].final & contexts[buffer[i].ctx].sealed))
  ==>
  var c: ctx_t;
      e: entry_t;
  begin
    c := buffer[i].ctx;
    e := buffer[i].entry;
    if !buffer[i].missed then
      BufferClear(i);
      IssueInsert(c, e, OP_MOVE_INSERT, false);
    elsif contexts[c].sealed then
      if buffer[i].final then
        BufferClear(i);
        status[e] := GONE;
        contexts[c].overflow := true;
      else
        -- the entry's buffer slot becomes the reservation of its probe
        BufferClear(i);
        reserved := reserved + 1;
        IssueInsert(c, e, OP_INSERT, true);
      endif;
    else
      BufferClear(i);
      IssueInsert(c, e, OP_INSERT, false);
    endif;
  end;
endruleset;

-- ingress: drain

rule "drain started"
  end_count > 0 &
  contexts[end_queue[0]].phase = PHASE_ENDED &
  contexts[end_queue[0]].state = STATE_FILL &
  Quiet(end_queue[0]) &
  !MissedWaiting(end_queue[0]) &
  !assembler_active
==>
var c: ctx_t;
begin
  c := end_queue[0];
  contexts[c].phase := PHASE_DRAINING;
  assembler_active := true;
  assembler_ctx := c;
  assembler_overflow := contexts[c].overflow;
  assembler_final := false;
  pairs_sent := 0;
  for t: tile_t do
    drain_pending[t] := true;
    assembler_done[t] := false;
  endfor;
end;

ruleset t: tile_t do
  rule "drain request issued"
    drain_pending[t] & credits[t] > 0
  ==>
  var request: request_t;
      c: ctx_t;
  begin
    c := end_queue[0];
    request.op := OP_DRAIN;
    request.replace_only := false;
    request.ctx := c;
    request.region := contexts[c].region;
    undefine request.bucket;
    undefine request.entry;
    PushRequest(t, request);
    drain_pending[t] := false;
  end;
endruleset;

-- tile: head of the input FIFO

ruleset t: tile_t do
  rule "tile takes a request"
    tiles[t].fifo_count > 0 &
    (tiles[t].fifo[0].op != OP_MOVE_READ | tiles[t].move_credits >= SLOTS) &
    (!tiles[t].fifo[0].replace_only | tiles[t].move_credits >= 1)
  ==>
  var request: request_t;
  begin
    request := tiles[t].fifo[0];
    PopRequest(t);
    if request.op = OP_INSERT | request.op = OP_MOVE_INSERT then
      Probe(t, request);
    elsif request.op = OP_MOVE_READ then
      MoveRead(t, request);
    else
      assert !tiles[t].draining "drain request while a drain runs";
      tiles[t].draining := true;
      tiles[t].drain_ctx := request.ctx;
      tiles[t].drain_region := request.region;
    endif;
  end;

  -- A drain row read reserves a drain credit per slot. The last beat of the
  -- last occupied row carries done, and an empty region gives a lone done.
  rule "tile drain row"
    tiles[t].draining & tiles[t].drain_credits >= SLOTS
  ==>
  var c: ctx_t;
      r: region_t;
      found: boolean;
      row: bucket_t;
      later: boolean;
      left: 0..SLOTS;
  begin
    c := tiles[t].drain_ctx;
    r := tiles[t].drain_region;
    found := false;
    for b: bucket_t do
      if !found & RowOccupied(t, c, r, b) then
        found := true;
        row := b;
      endif;
    endfor;
    if !found then
      SendDrain(t, false, true, c, 0);
      later := false;
    else
      later := exists b: bucket_t do b > row & RowOccupied(t, c, r, b) endexists;
      left := 0;
      for s: slot_t do
        if tiles[t].rows[c][r][row][s].valid then left := left + 1; endif;
      endfor;
      for s: slot_t do
        if tiles[t].rows[c][r][row][s].valid then
          left := left - 1;
          SendDrain(t, true, left = 0 & !later, c, tiles[t].rows[c][r][row][s].entry);
          ClearSlot(t, c, r, row, s);
        endif;
      endfor;
    endif;
    if !later then
      tiles[t].draining := false;
      undefine tiles[t].drain_ctx;
      undefine tiles[t].drain_region;
    endif;
  end;
endruleset;

-- top: move merge and drain assembler

ruleset t: tile_t do
  rule "move merge"
    move_fifos[t].count > 0
  ==>
  var beat: beat_t;
  begin
    beat := move_fifos[t].beats[0];
    PopReturn(move_fifos[t]);
    tiles[t].move_credits := tiles[t].move_credits + 1;
    TakeMoveBeat(t, beat);
  end;

  -- The packed beat is held until another pair or the final done arrives,
  -- so that tlast always rides on a beat with data unless the map is empty.
  rule "assembler takes a drain beat"
    drain_fifos[t].count > 0 &
    (pack_count < 2 | !slice_valid)
  ==>
  var beat: beat_t;
  begin
    beat := drain_fifos[t].beats[0];
    PopReturn(drain_fifos[t]);
    tiles[t].drain_credits := tiles[t].drain_credits + 1;
    assert assembler_active & !assembler_final "drain beat with no map draining";
    assert beat.ctx = assembler_ctx "drain beat of another context";
    assert !assembler_done[t] "drain beat after the tile's done";
    if beat.has_entry then
      if pack_count = 2 then
        slice := pack;
        slice_count := 2;
        slice_last := false;
        slice_valid := true;
        undefine pack;
        pack_count := 0;
      endif;
      pack[pack_count] := beat.entry;
      pack_count := pack_count + 1;
    endif;
    if beat.done then
      assembler_done[t] := true;
      if forall u: tile_t do assembler_done[u] endforall then
        assembler_final := true;
      endif;
    endif;
  end;
endruleset;

rule "assembler last beat"
  assembler_final & !slice_valid
==>
begin
  assert pack_count > 0 | pairs_sent = 0 "empty tlast beat after data";
  slice := pack;
  slice_count := pack_count;
  slice_last := true;
  slice_valid := true;
  undefine pack;
  pack_count := 0;
  assembler_final := false;
end;

rule "stream beat accepted"
  slice_valid
==>
var c: ctx_t;
    m: map_t;
begin
  for i: pair_index_t do
    if i < slice_count then
      Stream(slice[i]);
      pairs_sent := pairs_sent + 1;
    endif;
  endfor;
  if slice_last then
    c := end_queue[0];
    m := contexts[c].map;
    assert contexts[c].phase = PHASE_DRAINING "tlast without a draining map";
    assert end_rank[m] = maps_streamed + 1 "maps streamed out of end order";
    assert forall e: entry_t do MapOf(e) = m -> (status[e] = GONE | status[e] = STREAMED) endforall
      "tlast before every entry of the map";
    if DistinctKeys(m) > MAP_LIMIT then
      assert assembler_overflow "map over the limit not flagged";
      assert StreamedKeys(m) = MAP_LIMIT "flagged map does not hold the limit";
    else
      assert !assembler_overflow "map flagged without an overflow";
      assert StreamedKeys(m) = DistinctKeys(m) "key lost";
    endif;
    maps_streamed := maps_streamed + 1;
    pairs_sent := 0;
    assembler_active := false;
    assembler_overflow := false;
    undefine assembler_ctx;
    for t: tile_t do assembler_done[t] := false; endfor;
    Release(c);
  endif;
  slice_valid := false;
  slice_last := false;
  undefine slice;
  slice_count := 0;
end;

rule "all maps streamed"
  AllDone()
==>
begin
end;

-- properties

invariant "entry in exactly one place"
  forall e: entry_t do
    CopiesOf(e) = (status[e] = LIVE ? 1 : 0)
  endforall;

invariant "credit loops balanced"
  forall t: tile_t do
    credits[t] + tiles[t].fifo_count = TILE_FIFO_DEPTH &
    tiles[t].drain_credits + drain_fifos[t].count = RET_CREDITS &
    tiles[t].move_credits + move_fifos[t].count = RET_CREDITS
  endforall;

invariant "buffer within its size"
  BufferUsed() + reserved <= BUFFER_SIZE;

invariant "one copy of a key per region"
  forall t: tile_t do forall c: ctx_t do forall r: region_t do
    forall b1: bucket_t do forall s1: slot_t do forall b2: bucket_t do forall s2: slot_t do
      (tiles[t].rows[c][r][b1][s1].valid & tiles[t].rows[c][r][b2][s2].valid & (b1 != b2 | s1 != s2)) ->
        KeyOf(tiles[t].rows[c][r][b1][s1].entry) != KeyOf(tiles[t].rows[c][r][b2][s2].entry)
    endforall endforall endforall endforall
  endforall endforall endforall;

liveness "every map streams" AllDone();
