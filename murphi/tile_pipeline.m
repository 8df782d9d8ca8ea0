-- Probe pipeline of one bank tile, one rule firing per clock edge

const
  ENTRY_COUNT: 10;
  KEY_COUNT: 7;
  REQUEST_COUNT: 8;
  BUCKETS: 2;
  SLOTS: 2;
  TILE_FIFO_DEPTH: 2;
  RET_CREDITS: 2;
  INSERT_COUNT: 5;
  MAX_SEQ: 3;

type
  entry_t: 0..ENTRY_COUNT-1;
  key_t: 0..KEY_COUNT-1;
  request_id_t: 0..REQUEST_COUNT-1;
  region_t: 0..1;
  bucket_t: 0..BUCKETS-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..MAX_SEQ;
  fifo_index_t: 0..TILE_FIFO_DEPTH-1;
  fifo_count_t: 0..TILE_FIFO_DEPTH;
  credit_t: 0..RET_CREDITS;
  beat_count_t: 0..SLOTS;
  insert_count_t: 0..INSERT_COUNT;

  op_t: enum {OP_INSERT, OP_MOVE_READ, OP_DRAIN};
  step_t: enum {STEP_PROBE, STEP_ADDED, STEP_MISSED, STEP_ROW};
  outcome_t: enum {OUT_ADDED, OUT_REPLACED, OUT_KEPT, OUT_DROPPED, OUT_MISSED};
  kind_t: enum {KIND_DRAIN, KIND_MOVE, KIND_MISSED};
  status_t: enum {AT_INGRESS, HELD, GONE, RETURNED};

  slots_t: array[slot_t] of boolean;
  data_t: array[slot_t] of entry_t;

  request_t: record
    op: op_t;
    replace_only: boolean;
    region: region_t;
    bucket: bucket_t;
    entry: entry_t;
  end;

  -- read and decision stage; data is the row as read from the SRAM, stale
  -- slots included, or as taken from the decision stage
  stage_t: record
    valid: boolean;
    step: step_t;
    drain: boolean;
    forward: boolean;
    read: boolean;
    replace_only: boolean;
    region: region_t;
    home: bucket_t;
    bucket: bucket_t;
    entry: entry_t;
    slots: slots_t;
    last: boolean;
    data: data_t;
  end;

  beat_t: record
    kind: kind_t;
    has_entry: boolean;
    done: boolean;
    entry: entry_t;
  end;

  decision_t: record
    write: boolean;
    add: boolean;
    recirculate: boolean;
    outcome: outcome_t;
    slot: slot_t;
    slots_next: slots_t;
    data: data_t;
  end;

var
  -- storage: the SRAM rows keep stale slots, the occupancy bitmap says which are valid
  sram: array[region_t] of array[bucket_t] of data_t;
  occupied: array[region_t] of array[bucket_t] of slots_t;

  -- request path
  ingress_credits: fifo_count_t;
  spine_valid: boolean;
  spine: request_t;
  fifo: array[fifo_index_t] of request_t;
  fifo_count: fifo_count_t;
  credit_pulse: boolean;
  credit_spine: boolean;
  head_known: boolean;
  head_slots: slots_t;

  -- scheduler
  second_beat: boolean;
  drain_turn: boolean;

  -- pipeline
  read_stage: stage_t;
  decision_stage: stage_t;

  -- pending move-read of region 0
  move_valid: boolean;
  move_bucket: bucket_t;
  move_slots: slots_t;

  -- drain sequencer of region 1
  drain_busy: boolean;
  drain_remaining: array[bucket_t] of slots_t;
  candidate_valid: boolean;
  candidate_bucket: bucket_t;
  candidate_slots: slots_t;
  candidate_last: boolean;

  -- return path
  move_available: credit_t;
  drain_available: credit_t;
  move_credit_pulse: boolean;
  drain_credit_pulse: boolean;
  ret_valid: boolean;
  ret: beat_t;
  pending_valid: boolean;
  pending: beat_t;
  top_drain: credit_t;
  top_move: credit_t;

  -- ghost
  sent: array[request_id_t] of boolean;
  status: array[entry_t] of status_t;
  outcome: array[entry_t] of outcome_t;
  results: insert_count_t;
  drain_done_seen: boolean;
  move_done_seen: 0..BUCKETS;

-- workload
-- Inserts 0, 1, 2 and 4 have home bucket 0 of region 0, so keys 0 and 1 fill
-- it. Insert 3 has home bucket 1, which starts with one or two entries (5, 6),
-- so probes recirculate both ways and a full region drops key 2. Insert 4 is
-- replace-only. Bucket 0 holds a stale slot of key 0 (entry 9) left by an
-- earlier map. Region 1 stands for the other context's map (entries 7 and 8
-- in two rows or in one, or empty), drained meanwhile.

function KeyOf(e: entry_t): key_t;
begin
  if e = 0 | e = 2 | e = 9 then return 0;
  elsif e = 1 | e = 4 then return 1;
  else return e - 1; endif;
end;

function SeqOf(e: entry_t): seq_t;
begin
  if e = 1 then return 2; elsif e = 2 | e = 4 | e = 9 then return 3; else return 1; endif;
end;

-- entries of the probed map: the inserts and the entries of bucket 1
function OfMap(e: entry_t): boolean;
begin
  return e <= 6;
end;

function RequestOf(id: request_id_t): request_t;
var request: request_t;
begin
  request.replace_only := false;
  if id < INSERT_COUNT then
    request.op := OP_INSERT;
    request.region := 0;
    if id = 3 then request.bucket := 1; else request.bucket := 0; endif;
    request.entry := id;
    request.replace_only := (id = 4);
  elsif id = 5 then
    request.op := OP_DRAIN;
    request.region := 1;
    undefine request.bucket;
    undefine request.entry;
  else
    request.op := OP_MOVE_READ;
    request.region := 0;
    request.bucket := id - 6;
    undefine request.entry;
  endif;
  return request;
end;

-- The ingress issues the move-reads of region 0 in row order, and only once
-- every insert to the region has its result.
function MaySend(id: request_id_t): boolean;
begin
  if sent[id] then return false; endif;
  if id = 6 then return results = INSERT_COUNT; endif;
  if id = 7 then return sent[6]; endif;
  return true;
end;

-- helpers

function Empty(slots: slots_t): boolean;
begin
  return !slots[0] & !slots[1];
end;

function Full(slots: slots_t): boolean;
begin
  return slots[0] & slots[1];
end;

function Beats(slots: slots_t): beat_count_t;
begin
  if Full(slots) then return 2; else return 1; endif;
end;

function RegionEmpty(r: region_t): boolean;
begin
  return forall b: bucket_t do Empty(occupied[r][b]) endforall;
end;

-- Copies a row as the SRAM holds it, stale slots included
procedure CopyRow(var target: data_t; source: data_t);
begin
  for s: slot_t do
    if isundefined(source[s]) then
      undefine target[s];
    else
      target[s] := source[s];
    endif;
  endfor;
end;

-- the occupancy and the valid slots of a stage match the row now
function SameRow(slots: slots_t; data: data_t; r: region_t; b: bucket_t): boolean;
begin
  return forall s: slot_t do
    slots[s] = occupied[r][b][s] & (slots[s] -> data[s] = sram[r][b][s])
  endforall;
end;

-- Replace decision of a probe on one row: a matching key wins over a free slot
function Decide(stage: stage_t): decision_t;
var decision: decision_t;
    hit: boolean;
    hit_slot: slot_t;
    free: boolean;
    free_slot: slot_t;
    replace: boolean;
begin
  hit := false;
  for s: slot_t do
    if !hit & stage.slots[s] & KeyOf(stage.data[s]) = KeyOf(stage.entry) then
      hit := true;
      hit_slot := s;
    endif;
  endfor;
  free := !Full(stage.slots);
  if stage.slots[0] then free_slot := 1; else free_slot := 0; endif;

  replace := hit & SeqOf(stage.entry) > SeqOf(stage.data[hit_slot]);
  decision.add := !hit & free & !stage.replace_only;
  decision.write := replace | decision.add;
  decision.recirculate := !hit & !free & !stage.last;
  if hit then
    if replace then decision.outcome := OUT_REPLACED; else decision.outcome := OUT_KEPT; endif;
  elsif stage.replace_only then
    decision.outcome := OUT_MISSED;
  elsif free then
    decision.outcome := OUT_ADDED;
  else
    decision.outcome := OUT_DROPPED;
  endif;

  if replace then
    decision.slot := hit_slot;
  elsif decision.add then
    decision.slot := free_slot;
  else
    undefine decision.slot;
  endif;
  decision.slots_next := stage.slots;
  CopyRow(decision.data, stage.data);
  if decision.write then
    decision.slots_next[decision.slot] := true;
    decision.data[decision.slot] := stage.entry;
  endif;
  return decision;
end;

procedure ClearStage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.step;
  undefine stage.drain;
  undefine stage.forward;
  undefine stage.read;
  undefine stage.replace_only;
  undefine stage.region;
  undefine stage.home;
  undefine stage.bucket;
  undefine stage.entry;
  undefine stage.slots;
  undefine stage.last;
  undefine stage.data;
end;

procedure MakeBeat(var beat: beat_t; kind: kind_t; has_entry: boolean; done: boolean; e: entry_t);
begin
  beat.kind := kind;
  beat.has_entry := has_entry;
  beat.done := done;
  if has_entry then beat.entry := e; else undefine beat.entry; endif;
end;

procedure PopFifo();
begin
  for i: fifo_index_t do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  credit_pulse := true;
end;

-- a probe carries its entry until it decides, a row read the slots it read
function StageCopies(stage: stage_t; e: entry_t): 0..SLOTS;
var copies: 0..SLOTS;
begin
  copies := 0;
  if stage.valid then
    if stage.step = STEP_PROBE | stage.step = STEP_MISSED then
      if stage.entry = e then copies := 1; endif;
    elsif stage.step = STEP_ROW then
      for s: slot_t do
        if stage.slots[s] & stage.data[s] = e then copies := copies + 1; endif;
      endfor;
    endif;
  endif;
  return copies;
end;

function CopiesOf(e: entry_t): 0..8;
var copies: 0..8;
begin
  copies := 0;
  for r: region_t do for b: bucket_t do for s: slot_t do
    if occupied[r][b][s] & sram[r][b][s] = e then copies := copies + 1; endif;
  endfor; endfor; endfor;
  -- rows the drain sequencer has taken from the bitmap but not yet read
  for b: bucket_t do for s: slot_t do
    if drain_busy & (drain_remaining[b][s] | (candidate_valid & candidate_bucket = b & candidate_slots[s])) &
       sram[1][b][s] = e then
      copies := copies + 1;
    endif;
  endfor; endfor;
  if spine_valid & spine.op = OP_INSERT & spine.entry = e then copies := copies + 1; endif;
  for i: fifo_index_t do
    if i < fifo_count & fifo[i].op = OP_INSERT & fifo[i].entry = e then copies := copies + 1; endif;
  endfor;
  copies := copies + StageCopies(read_stage, e) + StageCopies(decision_stage, e);
  if ret_valid & ret.has_entry & ret.entry = e then copies := copies + 1; endif;
  if pending_valid & pending.has_entry & pending.entry = e then copies := copies + 1; endif;
  return copies;
end;

-- credits of each return kind that are reserved or spent and not yet back
function StageCredits(stage: stage_t; kind: kind_t): beat_count_t;
begin
  if !stage.valid then return 0; endif;
  if stage.step = STEP_ROW then
    if stage.drain = (kind = KIND_DRAIN) then return Beats(stage.slots); endif;
  elsif kind = KIND_MOVE & stage.replace_only & (stage.step = STEP_PROBE | stage.step = STEP_MISSED) then
    return 1;
  endif;
  return 0;
end;

function BeatCredits(valid: boolean; beat: beat_t; kind: kind_t): 0..1;
begin
  if valid & ((beat.kind = KIND_DRAIN) = (kind = KIND_DRAIN)) then return 1; endif;
  return 0;
end;

function CreditsOut(kind: kind_t): 0..8;
begin
  return StageCredits(read_stage, kind) + StageCredits(decision_stage, kind) +
         BeatCredits(ret_valid, ret, kind) + BeatCredits(pending_valid, pending, kind);
end;

function Finished(): boolean;
begin
  return forall id: request_id_t do sent[id] endforall &
         !spine_valid & fifo_count = 0 & !read_stage.valid & !decision_stage.valid &
         !move_valid & !drain_busy & !ret_valid & !pending_valid &
         move_done_seen = BUCKETS & drain_done_seen;
end;

-- Stored value of each key is the newest of its accepted entries, one copy each
function DataCorrect(): boolean;
begin
  return forall e: entry_t do
    (status[e] = RETURNED & OfMap(e)) ->
      forall f: entry_t do
        (f != e & OfMap(f) & KeyOf(f) = KeyOf(e)) ->
          (status[f] = GONE & (SeqOf(f) < SeqOf(e) | outcome[f] = OUT_MISSED | outcome[f] = OUT_DROPPED))
      endforall
  endforall;
end;

function KeyKept(k: key_t): boolean;
begin
  return (exists e: entry_t do KeyOf(e) = k & OfMap(e) & status[e] != AT_INGRESS &
            !(status[e] = GONE & (outcome[e] = OUT_MISSED | outcome[e] = OUT_DROPPED)) endexists) ->
         (exists e: entry_t do KeyOf(e) = k & status[e] = RETURNED endexists);
end;

-- start: bucket 1 of region 0 half or fully occupied, region 1 empty, two
-- rows of one entry or one full row

ruleset full: boolean; other: 0..2 do
  startstate
  begin
    for r: region_t do for b: bucket_t do for s: slot_t do
      occupied[r][b][s] := false;
      undefine sram[r][b][s];
    endfor; endfor; endfor;
    for e: entry_t do
      status[e] := AT_INGRESS;
      undefine outcome[e];
    endfor;
    sram[0][1][0] := 5;
    occupied[0][1][0] := true;
    status[5] := HELD;
    if full then
      sram[0][1][1] := 6;
      occupied[0][1][1] := true;
      status[6] := HELD;
    endif;
    sram[0][0][0] := 9;
    status[9] := GONE;
    if other = 1 then
      sram[1][0][1] := 7;
      occupied[1][0][1] := true;
      sram[1][1][0] := 8;
      occupied[1][1][0] := true;
    elsif other = 2 then
      sram[1][0][0] := 7;
      occupied[1][0][0] := true;
      sram[1][0][1] := 8;
      occupied[1][0][1] := true;
    endif;
    if other != 0 then
      status[7] := HELD;
      status[8] := HELD;
    endif;

    ingress_credits := TILE_FIFO_DEPTH;
    spine_valid := false;
    undefine spine;
    undefine fifo;
    fifo_count := 0;
    credit_pulse := false;
    credit_spine := false;
    head_known := false;
    undefine head_slots;
    second_beat := false;
    drain_turn := false;
    ClearStage(read_stage);
    ClearStage(decision_stage);
    move_valid := false;
    undefine move_bucket;
    undefine move_slots;
    drain_busy := false;
    undefine drain_remaining;
    candidate_valid := false;
    undefine candidate_bucket;
    undefine candidate_slots;
    undefine candidate_last;
    move_available := RET_CREDITS;
    drain_available := RET_CREDITS;
    move_credit_pulse := false;
    drain_credit_pulse := false;
    ret_valid := false;
    undefine ret;
    pending_valid := false;
    undefine pending;
    top_drain := 0;
    top_move := 0;
    for id: request_id_t do sent[id] := false; endfor;
    results := 0;
    drain_done_seen := false;
    move_done_seen := 0;
  end;
endruleset;

-- One clock edge. The ingress may send one request, and the top may pop one
-- beat of each kind. Every signal of the cycle is worked out from the
-- registers first, and the registers are then written.
ruleset send: 0..REQUEST_COUNT; pop_drain: boolean; pop_move: boolean do
  rule "clock edge"
    (send = REQUEST_COUNT | (MaySend(send) & ingress_credits > 0)) &
    (!pop_drain | top_drain > 0) &
    (!pop_move | top_move > 0)
  ==>
  var head: request_t;
      head_valid: boolean;
      head_probe: boolean;
      head_move: boolean;
      head_drain: boolean;
      next_valid: boolean;
      next_row_valid: boolean;
      next: request_t;
      r_probe: boolean;
      d_probe: boolean;
      decision: decision_t;
      d_write: boolean;
      d_recirculate: boolean;
      d_final: boolean;
      d_next_bucket: bucket_t;
      override: boolean;
      head_in_window: boolean;
      recirculate_in_window: boolean;
      r_replace_only: boolean;
      move_ready: boolean;
      drain_ready: boolean;
      probe_ready: boolean;
      contested: boolean;
      grant_move: boolean;
      grant_drain: boolean;
      grant_probe: boolean;
      head_fast: boolean;
      grant_fast_add: boolean;
      grant_fast_missed: boolean;
      take_move: boolean;
      take_drain: boolean;
      take_probe: boolean;
      take_fast_add: boolean;
      region_in_flight: boolean;
      dispatch_move: boolean;
      dispatch_drain: boolean;
      pop: boolean;
      move_release: boolean;
      move_reserve: 0..SLOTS;
      drain_reserve: 0..SLOTS;
      missed_beat: boolean;
      row_beat: boolean;
      first_valid: boolean;
      second_valid: boolean;
      first: beat_t;
      second: beat_t;
      first_slot: slot_t;
      probe_lookup: slots_t;
      head_lookup: slots_t;
      next_lookup: slots_t;
      region_slots: array[bucket_t] of slots_t;
      head_changes: boolean;
      next_changes: boolean;
      move_bucket_next: bucket_t;
      move_sets: slots_t;
      read_data: data_t;
      stage: stage_t;
      found: boolean;
      credit_returning: boolean;
      move_bucket_taken: bucket_t;
      move_slots_taken: slots_t;
      drain_bucket_taken: bucket_t;
      drain_slots_taken: slots_t;
      drain_last_taken: boolean;
      next_read: stage_t;
  begin
    -- queue head and the entry behind it
    head_valid := fifo_count > 0;
    if head_valid then head := fifo[0]; else undefine head; endif;
    head_probe := head_valid & head.op = OP_INSERT;
    head_move := head_valid & head.op = OP_MOVE_READ;
    head_drain := head_valid & head.op = OP_DRAIN;
    next_valid := fifo_count > 1;
    if next_valid then next := fifo[1]; else undefine next; endif;
    next_row_valid := next_valid & next.op != OP_DRAIN;

    r_probe := read_stage.valid & read_stage.step = STEP_PROBE;
    d_probe := decision_stage.valid & decision_stage.step = STEP_PROBE;
    r_replace_only := r_probe & read_stage.replace_only;

    -- decision on the registered row
    d_write := false;
    d_recirculate := false;
    d_final := false;
    undefine decision;
    undefine d_next_bucket;
    if d_probe then
      assert SameRow(decision_stage.slots, decision_stage.data, decision_stage.region, decision_stage.bucket)
        "decision on a stale row";
      decision := Decide(decision_stage);
      d_write := decision.write;
      d_recirculate := decision.recirculate;
      d_final := !decision.recirculate;
      d_next_bucket := (decision_stage.bucket + 1) % BUCKETS;
    endif;
    override := d_write | d_recirculate;

    -- A probe to the row of the probe in the read stage takes that probe's
    -- merged row from the decision stage a cycle later.
    head_in_window := head_probe & r_probe & read_stage.region = head.region & read_stage.bucket = head.bucket;
    recirculate_in_window := d_recirculate & r_probe & read_stage.region = decision_stage.region &
                             read_stage.bucket = d_next_bucket;

    -- scheduler: write or recirculation, then move-read, then drain reads
    -- and new probes taking turns
    move_ready := move_valid & !(r_probe & read_stage.region = 0 & read_stage.bucket = move_bucket) &
                  Beats(move_slots) <= move_available & !second_beat &
                  !(Full(move_slots) & r_replace_only);
    drain_ready := candidate_valid & !(r_probe & read_stage.region = 1 & read_stage.bucket = candidate_bucket) &
                   Beats(candidate_slots) <= drain_available & !second_beat &
                   !(Full(candidate_slots) & r_replace_only);
    probe_ready := head_probe & (!head.replace_only | (move_available > 0 & !second_beat));
    contested := drain_ready & probe_ready;
    grant_move := move_ready;
    grant_drain := !move_ready & drain_ready & (!probe_ready | drain_turn);
    grant_probe := !move_ready & probe_ready & (!drain_ready | !drain_turn);

    -- an empty home bucket is written at the grant without a read
    head_fast := head_probe & head_known & Empty(head_slots) & !head_in_window;
    grant_fast_add := grant_probe & head_fast & !head.replace_only;
    grant_fast_missed := grant_probe & head_fast & head.replace_only;

    take_move := grant_move & !override;
    take_drain := grant_drain & !override;
    take_probe := grant_probe & !override;
    take_fast_add := grant_fast_add & !override;

    -- move-reads and drains leave the queue without the port
    region_in_flight := (r_probe & read_stage.region = 1) | (d_probe & decision_stage.region = 1);
    dispatch_move := head_move & !move_valid & head_known;
    dispatch_drain := head_drain & !drain_busy & !region_in_flight;
    pop := take_probe | dispatch_move | dispatch_drain;

    undefine move_bucket_taken;
    undefine move_slots_taken;
    if take_move then
      move_bucket_taken := move_bucket;
      move_slots_taken := move_slots;
    endif;
    undefine drain_bucket_taken;
    undefine drain_slots_taken;
    undefine drain_last_taken;
    if take_drain then
      drain_bucket_taken := candidate_bucket;
      drain_slots_taken := candidate_slots;
      drain_last_taken := candidate_last;
    endif;

    -- results and beats of the decision stage
    move_release := d_final & decision_stage.replace_only & decision.outcome != OUT_MISSED;
    missed_beat := (d_final & decision.outcome = OUT_MISSED) |
                   (decision_stage.valid & decision_stage.step = STEP_MISSED);
    row_beat := decision_stage.valid & decision_stage.step = STEP_ROW;
    first_valid := missed_beat | row_beat;
    second_valid := row_beat & Full(decision_stage.slots);
    assert !(pending_valid & first_valid) "return register taken twice";
    undefine first;
    undefine second;
    if row_beat then
      if decision_stage.slots[0] then first_slot := 0; else first_slot := 1; endif;
      if decision_stage.drain then
        MakeBeat(first, KIND_DRAIN, !Empty(decision_stage.slots), decision_stage.last & !second_valid,
                 decision_stage.data[first_slot]);
        if second_valid then MakeBeat(second, KIND_DRAIN, true, decision_stage.last, decision_stage.data[1]); endif;
      else
        if Empty(decision_stage.slots) then
          MakeBeat(first, KIND_MOVE, false, true, 0);
        else
          MakeBeat(first, KIND_MOVE, true, !second_valid, decision_stage.data[first_slot]);
        endif;
        if second_valid then MakeBeat(second, KIND_MOVE, true, true, decision_stage.data[1]); endif;
      endif;
    elsif missed_beat then
      MakeBeat(first, KIND_MISSED, true, false, decision_stage.entry);
    endif;

    -- lookups of this cycle, before the bitmap changes
    undefine probe_lookup;
    if r_probe then probe_lookup := occupied[read_stage.region][read_stage.bucket]; endif;
    undefine head_lookup;
    if head_probe | head_move then head_lookup := occupied[head.region][head.bucket]; endif;
    undefine next_lookup;
    if next_row_valid then next_lookup := occupied[next.region][next.bucket]; endif;
    region_slots := occupied[1];

    head_changes := (head_probe | head_move) &
                    ((d_probe & decision_stage.region = head.region & decision_stage.bucket = head.bucket) |
                     (grant_move & head.region = 0 & move_bucket = head.bucket));
    next_changes := next_row_valid &
                    ((d_probe & decision_stage.region = next.region & decision_stage.bucket = next.bucket) |
                     (grant_move & next.region = 0 & move_bucket = next.bucket) |
                     (grant_probe & head.region = next.region & head.bucket = next.bucket) |
                     (dispatch_drain & next.region = 1));

    -- top: pops, and the router FIFOs take the return register
    if pop_drain then top_drain := top_drain - 1; endif;
    if pop_move then top_move := top_move - 1; endif;
    if ret_valid then
      if ret.kind = KIND_DRAIN then
        assert top_drain < RET_CREDITS "drain FIFO overflow in the top";
        top_drain := top_drain + 1;
        if ret.done then drain_done_seen := true; endif;
      else
        assert top_move < RET_CREDITS "move FIFO overflow in the top";
        top_move := top_move + 1;
        if ret.kind = KIND_MOVE & ret.done then move_done_seen := move_done_seen + 1; endif;
      endif;
      if ret.has_entry then
        if ret.kind = KIND_MISSED then
          status[ret.entry] := GONE;
        else
          status[ret.entry] := RETURNED;
        endif;
      endif;
    endif;

    -- return register, with room for the second beat of a full row
    ret_valid := pending_valid | first_valid;
    if pending_valid then
      ret := pending;
    elsif first_valid then
      ret := first;
    else
      undefine ret;
    endif;
    pending_valid := second_valid;
    if second_valid then pending := second; else undefine pending; endif;

    -- return credits, back through a register
    if take_move then move_reserve := Beats(move_slots_taken);
    elsif take_probe & head.replace_only then move_reserve := 1;
    else move_reserve := 0; endif;
    if take_drain then drain_reserve := Beats(drain_slots_taken); else drain_reserve := 0; endif;
    assert move_reserve <= move_available & drain_reserve <= drain_available "credit reserved twice";
    move_available := move_available + (move_credit_pulse ? 1 : 0) + (move_release ? 1 : 0) - move_reserve;
    drain_available := drain_available + (drain_credit_pulse ? 1 : 0) - drain_reserve;
    move_credit_pulse := pop_move;
    drain_credit_pulse := pop_drain;

    -- result bus
    if d_final then
      outcome[decision_stage.entry] := decision.outcome;
      results := results + 1;
    elsif decision_stage.valid & decision_stage.step = STEP_ADDED then
      outcome[decision_stage.entry] := OUT_ADDED;
      results := results + 1;
    elsif decision_stage.valid & decision_stage.step = STEP_MISSED then
      outcome[decision_stage.entry] := OUT_MISSED;
      results := results + 1;
    endif;

    -- SRAM port: the decision's write, the recirculation's read, a write
    -- without a read, or the granted read
    undefine read_data;
    if d_write then
      assert !(read_stage.valid & read_stage.read & read_stage.region = decision_stage.region &
               read_stage.bucket = decision_stage.bucket) "row written under a read";
      CopyRow(sram[decision_stage.region][decision_stage.bucket], decision.data);
      if decision.add then
        occupied[decision_stage.region][decision_stage.bucket][decision.slot] := true;
      else
        status[decision_stage.data[decision.slot]] := GONE;
        outcome[decision_stage.data[decision.slot]] := OUT_REPLACED;
      endif;
    elsif d_recirculate then
      if !recirculate_in_window then
        CopyRow(read_data, sram[decision_stage.region][d_next_bucket]);
      endif;
    elsif take_fast_add then
      sram[head.region][head.bucket][0] := head.entry;
      undefine sram[head.region][head.bucket][1];
      occupied[head.region][head.bucket][0] := true;
    elsif take_move then
      if !Empty(move_slots_taken) then CopyRow(read_data, sram[0][move_bucket_taken]); endif;
    elsif take_drain then
      if !Empty(drain_slots_taken) then CopyRow(read_data, sram[1][drain_bucket_taken]); endif;
    elsif take_probe & !head_fast & !head_in_window then
      CopyRow(read_data, sram[head.region][head.bucket]);
    endif;
    if d_final & (decision.outcome = OUT_KEPT | decision.outcome = OUT_DROPPED) then
      status[decision_stage.entry] := GONE;
    endif;

    -- bitmap: a move-read clears its row, a drain its region
    if take_move then
      for s: slot_t do occupied[0][move_bucket_taken][s] := false; endfor;
    endif;
    if dispatch_drain then
      for b: bucket_t do for s: slot_t do occupied[1][b][s] := false; endfor; endfor;
    endif;

    -- pending move-read; slots set while it waits are added to its copy
    for s: slot_t do move_sets[s] := false; endfor;
    if dispatch_move | move_valid then
      if dispatch_move then move_bucket_next := head.bucket; else move_bucket_next := move_bucket; endif;
      if d_write & decision.add & decision_stage.region = 0 & decision_stage.bucket = move_bucket_next then
        move_sets[decision.slot] := true;
      endif;
      if take_fast_add & head.region = 0 & head.bucket = move_bucket_next then
        move_sets[0] := true;
      endif;
    endif;
    if dispatch_move then
      move_valid := true;
      move_bucket := head.bucket;
      for s: slot_t do move_slots[s] := head_slots[s] | move_sets[s]; endfor;
    elsif take_move then
      move_valid := false;
      undefine move_bucket;
      undefine move_slots;
    elsif move_valid then
      for s: slot_t do move_slots[s] := move_slots[s] | move_sets[s]; endfor;
    endif;

    -- drain sequencer: the candidate is the lowest occupied row left
    if dispatch_drain then
      drain_busy := true;
      drain_remaining := region_slots;
      candidate_valid := false;
      undefine candidate_bucket;
      undefine candidate_slots;
      undefine candidate_last;
    elsif take_drain & candidate_last then
      drain_busy := false;
      undefine drain_remaining;
      candidate_valid := false;
      undefine candidate_bucket;
      undefine candidate_slots;
      undefine candidate_last;
    elsif drain_busy & (!candidate_valid | take_drain) then
      found := false;
      candidate_bucket := 0;
      for s: slot_t do candidate_slots[s] := false; endfor;
      for b: bucket_t do
        if !found & !Empty(drain_remaining[b]) then
          found := true;
          candidate_bucket := b;
          candidate_slots := drain_remaining[b];
        endif;
      endfor;
      for s: slot_t do drain_remaining[candidate_bucket][s] := false; endfor;
      candidate_last := forall b: bucket_t do Empty(drain_remaining[b]) endforall;
      candidate_valid := true;
    endif;

    -- a full row fills the return register two cycles running
    second_beat := (take_move & Full(move_slots_taken)) | (take_drain & Full(drain_slots_taken));
    if contested & (take_drain | take_probe) then drain_turn := !drain_turn; endif;

    -- read stage register
    ClearStage(next_read);
    if d_recirculate then
      next_read := decision_stage;
      next_read.bucket := d_next_bucket;
      next_read.forward := recirculate_in_window;
      next_read.read := !recirculate_in_window;
      undefine next_read.slots;
      undefine next_read.last;
      CopyRow(next_read.data, read_data);
    elsif take_move then
      next_read.valid := true;
      next_read.step := STEP_ROW;
      next_read.drain := false;
      next_read.forward := false;
      next_read.read := !Empty(move_slots_taken);
      next_read.region := 0;
      next_read.bucket := move_bucket_taken;
      next_read.slots := move_slots_taken;
      next_read.last := true;
      CopyRow(next_read.data, read_data);
    elsif take_drain then
      next_read.valid := true;
      next_read.step := STEP_ROW;
      next_read.drain := true;
      next_read.forward := false;
      next_read.read := !Empty(drain_slots_taken);
      next_read.region := 1;
      next_read.bucket := drain_bucket_taken;
      next_read.slots := drain_slots_taken;
      next_read.last := drain_last_taken;
      CopyRow(next_read.data, read_data);
    elsif take_probe then
      next_read.valid := true;
      if grant_fast_add then
        next_read.step := STEP_ADDED;
      elsif grant_fast_missed then
        next_read.step := STEP_MISSED;
      else
        next_read.step := STEP_PROBE;
      endif;
      next_read.forward := !head_fast & head_in_window;
      next_read.read := !head_fast & !head_in_window;
      next_read.replace_only := head.replace_only;
      next_read.region := head.region;
      next_read.home := head.bucket;
      next_read.bucket := head.bucket;
      next_read.entry := head.entry;
      CopyRow(next_read.data, read_data);
    endif;

    -- decision stage register, with the read data registered beside the macros
    stage := read_stage;
    if read_stage.valid & read_stage.step = STEP_PROBE then
      stage.last := (read_stage.bucket + 1) % BUCKETS = read_stage.home;
      if read_stage.forward then
        assert d_probe & decision_stage.region = read_stage.region & decision_stage.bucket = read_stage.bucket
          "forwarded row not in the decision stage";
        stage.slots := decision.slots_next;
        CopyRow(stage.data, decision.data);
      else
        stage.slots := probe_lookup;
      endif;
    endif;
    decision_stage := stage;
    read_stage := next_read;

    -- looked-up occupancy of the queue head, dropped when its row may change
    if pop then
      head_known := next_row_valid & !next_changes;
      if next_row_valid then head_slots := next_lookup; else undefine head_slots; endif;
    else
      head_known := (head_probe | head_move) & !head_changes;
      if head_probe | head_move then head_slots := head_lookup; else undefine head_slots; endif;
    endif;

    -- request path: FIFO, spine register, credit return
    credit_returning := credit_pulse;
    credit_pulse := false;
    if pop then PopFifo(); endif;
    if spine_valid then
      assert fifo_count < TILE_FIFO_DEPTH "tile input FIFO overflow";
      fifo[fifo_count] := spine;
      fifo_count := fifo_count + 1;
    endif;
    if credit_spine then ingress_credits := ingress_credits + 1; endif;
    credit_spine := credit_returning;
    if send < REQUEST_COUNT then
      spine := RequestOf(send);
      spine_valid := true;
      sent[send] := true;
      ingress_credits := ingress_credits - 1;
      if send < INSERT_COUNT then status[send] := HELD; endif;
    else
      spine_valid := false;
      undefine spine;
    endif;
  end;
endruleset;

rule "finished"
  Finished()
==>
begin
end;

-- properties

invariant "entry in exactly one place"
  forall e: entry_t do
    CopiesOf(e) = (status[e] = HELD ? 1 : 0)
  endforall;

invariant "last by sequence number wins"
  DataCorrect();

invariant "no accepted key lost"
  Finished() -> forall k: key_t do KeyKept(k) endforall;

invariant "request credits balanced"
  ingress_credits + (spine_valid ? 1 : 0) + fifo_count + (credit_pulse ? 1 : 0) + (credit_spine ? 1 : 0) = TILE_FIFO_DEPTH;

invariant "return credits balanced"
  move_available + CreditsOut(KIND_MOVE) + top_move + (move_credit_pulse ? 1 : 0) = RET_CREDITS &
  drain_available + CreditsOut(KIND_DRAIN) + top_drain + (drain_credit_pulse ? 1 : 0) = RET_CREDITS;

liveness "every request completes" Finished();
