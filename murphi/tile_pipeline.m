-- Probe pipeline of one bank tile, one rule firing per clock edge

const
  ENTRY_COUNT: 9;
  KEY_COUNT: 7;
  REQUEST_COUNT: 8;
  BUCKETS: 2;
  SLOTS: 2;
  TILE_FIFO_DEPTH: 2;
  RET_CREDITS: 2;
  RET_QUEUE_DEPTH: 4;
  RECIRC_DEPTH: 1;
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
  ret_index_t: 0..RET_QUEUE_DEPTH-1;
  ret_count_t: 0..RET_QUEUE_DEPTH;
  recirc_index_t: 0..RECIRC_DEPTH-1;
  recirc_count_t: 0..RECIRC_DEPTH;
  insert_count_t: 0..INSERT_COUNT;

  op_t: enum {OP_INSERT, OP_MOVE_READ, OP_DRAIN};
  stage_op_t: enum {STAGE_PROBE, STAGE_MOVE_READ, STAGE_DRAIN_READ};
  outcome_t: enum {OUT_ADDED, OUT_REPLACED, OUT_KEPT, OUT_DROPPED, OUT_MISSED};
  kind_t: enum {KIND_DRAIN, KIND_MOVE, KIND_MISSED};
  status_t: enum {AT_INGRESS, HELD, GONE, RETURNED};
  grant_t: enum {GRANT_NONE, GRANT_RECIRC, GRANT_MOVE_READ, GRANT_DRAIN, GRANT_PROBE};

  slot_state_t: record
    valid: boolean;
    entry: entry_t;
  end;

  row_t: array[slot_t] of slot_state_t;

  request_t: record
    op: op_t;
    replace_only: boolean;
    region: region_t;
    bucket: bucket_t;
    entry: entry_t;
  end;

  -- one pipeline stage: the operation and the row it read
  stage_t: record
    valid: boolean;
    op: stage_op_t;
    replace_only: boolean;
    region: region_t;
    home: bucket_t;
    bucket: bucket_t;
    entry: entry_t;
    fast: boolean;
    last: boolean;
    row: row_t;
  end;

  probe_t: record
    replace_only: boolean;
    home: bucket_t;
    bucket: bucket_t;
    entry: entry_t;
  end;

  beat_t: record
    kind: kind_t;
    has_entry: boolean;
    done: boolean;
    entry: entry_t;
  end;

var
  -- storage: the SRAM rows keep stale slots, the occupancy bitmap says which are valid
  sram: array[region_t] of array[bucket_t] of array[slot_t] of entry_t;
  occupied: array[region_t] of array[bucket_t] of array[slot_t] of boolean;

  -- request path
  ingress_credits: fifo_count_t;
  spine_valid: boolean;
  spine: request_t;
  fifo: array[fifo_index_t] of request_t;
  fifo_count: fifo_count_t;
  credit_pulse: boolean;
  credit_spine: boolean;

  -- pipeline
  grant_stage: stage_t;
  read_stage: stage_t;
  recirc: array[recirc_index_t] of probe_t;
  recirc_count: recirc_count_t;
  drain_last: boolean;

  -- drain engine
  draining: boolean;

  -- return path
  drain_credits: credit_t;
  move_credits: credit_t;
  ret_queue: array[ret_index_t] of beat_t;
  ret_count: ret_count_t;
  top_drain: credit_t;
  top_move: credit_t;
  drain_credit_pulse: boolean;
  move_credit_pulse: boolean;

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
-- replace-only. Region 1 stands for the other context's map (entries 7 and 8,
-- or empty), drained meanwhile.

function KeyOf(e: entry_t): key_t;
begin
  if e = 0 | e = 2 then return 0;
  elsif e = 1 | e = 4 then return 1;
  else return e - 1; endif;
end;

function SeqOf(e: entry_t): seq_t;
begin
  if e = 1 then return 2; elsif e = 2 | e = 4 then return 3; else return 1; endif;
end;

function OtherMap(e: entry_t): boolean;
begin
  return e >= 7;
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

function RowEmpty(r: region_t; b: bucket_t): boolean;
begin
  return forall s: slot_t do !occupied[r][b][s] endforall;
end;

function ReadRow(r: region_t; b: bucket_t): row_t;
var row: row_t;
begin
  for s: slot_t do
    row[s].valid := occupied[r][b][s];
    if occupied[r][b][s] then row[s].entry := sram[r][b][s]; else undefine row[s].entry; endif;
  endfor;
  return row;
end;

function SameRow(a: row_t; b: row_t): boolean;
begin
  return forall s: slot_t do
    a[s].valid = b[s].valid & (a[s].valid -> a[s].entry = b[s].entry)
  endforall;
end;

-- A probe waits while its row is between read grant and write. The write
-- happens at the decision edge, so the window is the grant stage. Taking the
-- row data from the window instead of waiting is not modelled.
function InWindow(r: region_t; b: bucket_t): boolean;
begin
  return grant_stage.valid & grant_stage.op = STAGE_PROBE & !grant_stage.fast &
         grant_stage.region = r & grant_stage.bucket = b;
end;

procedure ClearStage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.op;
  undefine stage.replace_only;
  undefine stage.region;
  undefine stage.home;
  undefine stage.bucket;
  undefine stage.entry;
  undefine stage.fast;
  undefine stage.last;
  undefine stage.row;
end;

procedure PushBeat(kind: kind_t; has_entry: boolean; done: boolean; e: entry_t);
var beat: beat_t;
begin
  assert ret_count < RET_QUEUE_DEPTH "return queue overflow";
  beat.kind := kind;
  beat.has_entry := has_entry;
  beat.done := done;
  if has_entry then beat.entry := e; else undefine beat.entry; endif;
  ret_queue[ret_count] := beat;
  ret_count := ret_count + 1;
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

-- a probe carries its entry, a row read carries the row it emptied
function StageCopies(stage: stage_t; e: entry_t): 0..SLOTS;
var copies: 0..SLOTS;
begin
  copies := 0;
  if stage.valid then
    if stage.op = STAGE_PROBE then
      if stage.entry = e & !stage.fast then copies := 1; endif;
    else
      for s: slot_t do
        if stage.row[s].valid & stage.row[s].entry = e then copies := copies + 1; endif;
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
  if spine_valid & spine.op = OP_INSERT & spine.entry = e then copies := copies + 1; endif;
  for i: fifo_index_t do
    if i < fifo_count & fifo[i].op = OP_INSERT & fifo[i].entry = e then copies := copies + 1; endif;
  endfor;
  copies := copies + StageCopies(grant_stage, e) + StageCopies(read_stage, e);
  for i: recirc_index_t do
    if i < recirc_count & recirc[i].entry = e then copies := copies + 1; endif;
  endfor;
  for i: ret_index_t do
    if i < ret_count & ret_queue[i].has_entry & ret_queue[i].entry = e then copies := copies + 1; endif;
  endfor;
  return copies;
end;

function Finished(): boolean;
begin
  return forall id: request_id_t do sent[id] endforall &
         !spine_valid & fifo_count = 0 & !grant_stage.valid & !read_stage.valid &
         recirc_count = 0 & !draining & ret_count = 0 & move_done_seen = BUCKETS & drain_done_seen;
end;

-- Stored value of each key is the newest of its accepted entries, one copy each
function DataCorrect(): boolean;
begin
  return forall e: entry_t do
    (status[e] = RETURNED & !OtherMap(e)) ->
      forall f: entry_t do
        (f != e & KeyOf(f) = KeyOf(e)) ->
          (status[f] = GONE & (SeqOf(f) < SeqOf(e) | outcome[f] = OUT_MISSED | outcome[f] = OUT_DROPPED))
      endforall
  endforall;
end;

function KeyKept(k: key_t): boolean;
begin
  return (exists e: entry_t do KeyOf(e) = k & !OtherMap(e) & status[e] != AT_INGRESS &
            !(status[e] = GONE & (outcome[e] = OUT_MISSED | outcome[e] = OUT_DROPPED)) endexists) ->
         (exists e: entry_t do KeyOf(e) = k & status[e] = RETURNED endexists);
end;

-- start: bucket 1 of region 0 half or fully occupied, region 1 empty or two rows

ruleset full: boolean; other: boolean do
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
    if other then
      sram[1][0][1] := 7;
      occupied[1][0][1] := true;
      status[7] := HELD;
      sram[1][1][0] := 8;
      occupied[1][1][0] := true;
      status[8] := HELD;
    endif;

    ingress_credits := TILE_FIFO_DEPTH;
    spine_valid := false;
    undefine spine;
    undefine fifo;
    fifo_count := 0;
    credit_pulse := false;
    credit_spine := false;
    ClearStage(grant_stage);
    ClearStage(read_stage);
    undefine recirc;
    recirc_count := 0;
    drain_last := false;
    draining := false;
    drain_credits := RET_CREDITS;
    move_credits := RET_CREDITS;
    undefine ret_queue;
    ret_count := 0;
    top_drain := 0;
    top_move := 0;
    drain_credit_pulse := false;
    move_credit_pulse := false;
    for id: request_id_t do sent[id] := false; endfor;
    results := 0;
    drain_done_seen := false;
    move_done_seen := 0;
  end;
endruleset;

-- One clock edge. The ingress may send one request, and the top may pop one
-- beat of each kind. Later stages are updated first.
ruleset send: 0..REQUEST_COUNT; pop_drain: boolean; pop_move: boolean do
  rule "clock edge"
    (send = REQUEST_COUNT | (MaySend(send) & ingress_credits > 0)) &
    (!pop_drain | top_drain > 0) &
    (!pop_move | top_move > 0)
  ==>
  var port_busy: boolean;
      result_sent: boolean;
      recirc_in: boolean;
      recirc_probe: probe_t;
      grant: grant_t;
      stage: stage_t;
      matched: boolean;
      free: boolean;
      hit: slot_t;
      result: outcome_t;
      e: entry_t;
      left: 0..SLOTS;
      found: boolean;
      row: bucket_t;
      head: request_t;
      next_bucket: bucket_t;
      probe_ready: boolean;
      drain_ready: boolean;
      credit_returning: boolean;
  begin
    credit_returning := credit_pulse;
    credit_pulse := false;
    port_busy := false;
    result_sent := false;
    recirc_in := false;

    -- top: pop beats, credits come back through a register
    if drain_credit_pulse then drain_credits := drain_credits + 1; endif;
    if move_credit_pulse then move_credits := move_credits + 1; endif;
    drain_credit_pulse := pop_drain;
    move_credit_pulse := pop_move;
    if pop_drain then top_drain := top_drain - 1; endif;
    if pop_move then top_move := top_move - 1; endif;

    -- return bus: one beat an edge
    if ret_count > 0 then
      if ret_queue[0].kind = KIND_DRAIN then
        assert top_drain < RET_CREDITS "drain FIFO overflow in the top";
        top_drain := top_drain + 1;
        if ret_queue[0].done then drain_done_seen := true; endif;
      else
        assert top_move < RET_CREDITS "move FIFO overflow in the top";
        top_move := top_move + 1;
        if ret_queue[0].kind = KIND_MOVE & ret_queue[0].done then move_done_seen := move_done_seen + 1; endif;
      endif;
      if ret_queue[0].has_entry then
        if ret_queue[0].kind = KIND_MISSED then
          status[ret_queue[0].entry] := GONE;
        else
          status[ret_queue[0].entry] := RETURNED;
        endif;
      endif;
      for i: ret_index_t do
        if i + 1 < ret_count then ret_queue[i] := ret_queue[i + 1]; endif;
      endfor;
      ret_count := ret_count - 1;
      undefine ret_queue[ret_count];
    endif;

    -- decision on the registered read data, write at this edge
    if read_stage.valid then
      stage := read_stage;
      if stage.op = STAGE_PROBE & stage.fast then
        outcome[stage.entry] := OUT_ADDED;
        results := results + 1;
        result_sent := true;
      elsif stage.op = STAGE_PROBE then
        assert SameRow(stage.row, ReadRow(stage.region, stage.bucket)) "decision on a stale row";
        e := stage.entry;
        matched := false;
        free := false;
        for s: slot_t do
          if !matched & stage.row[s].valid & KeyOf(stage.row[s].entry) = KeyOf(e) then
            matched := true;
            hit := s;
          endif;
        endfor;
        if !matched then
          for s: slot_t do
            if !free & !stage.row[s].valid then
              free := true;
              hit := s;
            endif;
          endfor;
        endif;

        undefine result;
        if matched then
          if SeqOf(e) > SeqOf(stage.row[hit].entry) then
            status[stage.row[hit].entry] := GONE;
            outcome[stage.row[hit].entry] := OUT_REPLACED;
            sram[stage.region][stage.bucket][hit] := e;
            port_busy := true;
            result := OUT_REPLACED;
            status[e] := HELD;
          else
            status[e] := GONE;
            result := OUT_KEPT;
          endif;
        elsif free & !stage.replace_only then
          sram[stage.region][stage.bucket][hit] := e;
          occupied[stage.region][stage.bucket][hit] := true;
          port_busy := true;
          result := OUT_ADDED;
          status[e] := HELD;
        elsif free then
          result := OUT_MISSED;
        else
          next_bucket := (stage.bucket + 1) % BUCKETS;
          if next_bucket = stage.home then
            if stage.replace_only then
              result := OUT_MISSED;
            else
              status[e] := GONE;
              result := OUT_DROPPED;
            endif;
          else
            recirc_in := true;
            recirc_probe.replace_only := stage.replace_only;
            recirc_probe.home := stage.home;
            recirc_probe.bucket := next_bucket;
            recirc_probe.entry := e;
          endif;
        endif;

        if !recirc_in then
          outcome[e] := result;
          results := results + 1;
          result_sent := true;
          if stage.replace_only then
            PushBeat(KIND_MISSED, result = OUT_MISSED, false, e);
          endif;
        endif;
      elsif stage.op = STAGE_MOVE_READ then
        left := 0;
        for s: slot_t do
          if stage.row[s].valid then left := left + 1; endif;
        endfor;
        if left = 0 then
          PushBeat(KIND_MOVE, false, true, 0);
          move_credits := move_credits + 1;
        else
          if left = 1 then move_credits := move_credits + 1; endif;
          for s: slot_t do
            if stage.row[s].valid then
              left := left - 1;
              PushBeat(KIND_MOVE, true, left = 0, stage.row[s].entry);
            endif;
          endfor;
        endif;
      else
        left := 0;
        for s: slot_t do
          if stage.row[s].valid then left := left + 1; endif;
        endfor;
        if left = 1 then drain_credits := drain_credits + 1; endif;
        for s: slot_t do
          if stage.row[s].valid then
            left := left - 1;
            PushBeat(KIND_DRAIN, true, left = 0 & stage.last, stage.row[s].entry);
          endif;
        endfor;
      endif;
    endif;

    -- a drain request goes from the FIFO head to the drain engine
    if fifo_count > 0 then
      if fifo[0].op = OP_DRAIN & !draining then
        draining := true;
        PopFifo();
      endif;
    endif;

    -- An empty region ends with a lone done beat, which needs no read.
    if draining & drain_credits >= 1 then
      if forall b: bucket_t do RowEmpty(1, b) endforall then
        drain_credits := drain_credits - 1;
        PushBeat(KIND_DRAIN, false, true, 0);
        draining := false;
      endif;
    endif;

    -- scheduler: write, recirculated probe, move-read, drain read, new probe
    grant := GRANT_NONE;
    if !port_busy then
      if recirc_count > 0 & !InWindow(0, recirc[0].bucket) then
        grant := GRANT_RECIRC;
      elsif fifo_count > 0 then
        head := fifo[0];
        if head.op = OP_MOVE_READ & move_credits >= SLOTS then
          grant := GRANT_MOVE_READ;
        endif;
      endif;

      if grant = GRANT_NONE then
        drain_ready := draining & drain_credits >= SLOTS;
        probe_ready := false;
        if fifo_count > 0 then
          head := fifo[0];
          probe_ready := head.op = OP_INSERT & !InWindow(head.region, head.bucket) &
                         (!head.replace_only | move_credits >= 1);
        endif;
        -- drain reads and new probes take turns when both are ready
        if drain_ready & (!probe_ready | !drain_last) then
          grant := GRANT_DRAIN;
        elsif probe_ready then
          grant := GRANT_PROBE;
        endif;
      endif;
    endif;
    if grant = GRANT_DRAIN then
      drain_last := true;
    elsif grant = GRANT_PROBE then
      drain_last := false;
    endif;

    -- read grant, or a write without a read for an empty bucket
    ClearStage(stage);
    if grant = GRANT_RECIRC | grant = GRANT_PROBE then
      stage.op := STAGE_PROBE;
      if grant = GRANT_RECIRC then
        stage.replace_only := recirc[0].replace_only;
        stage.region := 0;
        stage.home := recirc[0].home;
        stage.bucket := recirc[0].bucket;
        stage.entry := recirc[0].entry;
        for i: recirc_index_t do
          if i + 1 < recirc_count then recirc[i] := recirc[i + 1]; endif;
        endfor;
        recirc_count := recirc_count - 1;
        undefine recirc[recirc_count];
      else
        stage.replace_only := head.replace_only;
        stage.region := head.region;
        stage.home := head.bucket;
        stage.bucket := head.bucket;
        stage.entry := head.entry;
        if head.replace_only then move_credits := move_credits - 1; endif;
        PopFifo();
      endif;
      -- An empty bucket is written at the grant without a read. The
      -- result still leaves from the decision stage, two edges later,
      -- because that stage may be sending another probe's result now.
      stage.valid := true;
      undefine stage.last;
      if !stage.replace_only & RowEmpty(stage.region, stage.bucket) then
        stage.fast := true;
        sram[stage.region][stage.bucket][0] := stage.entry;
        occupied[stage.region][stage.bucket][0] := true;
      else
        stage.fast := false;
        stage.row := ReadRow(stage.region, stage.bucket);
      endif;
    elsif grant = GRANT_MOVE_READ then
      stage.valid := true;
      stage.op := STAGE_MOVE_READ;
      stage.region := head.region;
      stage.bucket := head.bucket;
      stage.row := ReadRow(head.region, head.bucket);
      for s: slot_t do occupied[head.region][head.bucket][s] := false; endfor;
      move_credits := move_credits - SLOTS;
      PopFifo();
    elsif grant = GRANT_DRAIN then
      found := false;
      for b: bucket_t do
        if !found & !RowEmpty(1, b) then
          found := true;
          row := b;
        endif;
      endfor;
      assert found "drain read of an empty region";
      stage.valid := true;
      stage.op := STAGE_DRAIN_READ;
      stage.region := 1;
      stage.bucket := row;
      stage.row := ReadRow(1, row);
      for s: slot_t do occupied[1][row][s] := false; endfor;
      stage.last := forall b: bucket_t do RowEmpty(1, b) endforall;
      if stage.last then draining := false; endif;
      drain_credits := drain_credits - SLOTS;
    endif;

    if recirc_in then
      assert recirc_count < RECIRC_DEPTH "recirculation register overflow";
      recirc[recirc_count] := recirc_probe;
      recirc_count := recirc_count + 1;
    endif;

    -- registered read data
    read_stage := grant_stage;
    grant_stage := stage;

    -- request path: spine register, FIFO write, credit return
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

invariant "credit loops balanced"
  ingress_credits + (spine_valid ? 1 : 0) + fifo_count + (credit_pulse ? 1 : 0) + (credit_spine ? 1 : 0) = TILE_FIFO_DEPTH;

liveness "every request completes" Finished();
