-- SWITCHES

const
  LAP_BITS: 2;                -- lap bits above the slot index in issue, retire and hold numbers
  OVERLAP_IS_POWER_ON: false; -- true treats rst_n and reg_rst_n low together as power-on
  EPOCH_GUARD: true;          -- hold appends after a reset until the reused epoch is drained
  RESETS: true;               -- false checks flush and liveness without resets

-- SIZES

  LINES: 2;
  BLOCKS: 1;
  WIN: 2;
  WAITS: RESETS ? 1 : 2;  -- the reset run is cut down to finish in time
  HOLDS: RESETS ? 1 : 2;
  VICTIMS: 2;
  EPOCHS: 4;
  APP_DEPTH: 2;  -- appends the backends hold at once
  NOC_DEPTH: 2;  -- requests the NoC stop holds at once

  SEQS: WIN << LAP_BITS;
  CPL_SEQS: WIN * 2;
  MASKS: (1 << BLOCKS) - 1;

-- TYPES

type
  LineT: scalarset(LINES);
  BlockT: 0..BLOCKS-1;
  MaskT: 1..MASKS;
  SlotT: 0..WIN-1;
  WaitT: 0..WAITS-1;
  WaitCountT: 0..WAITS;
  HoldT: 0..HOLDS-1;
  ReadT: 0..HOLDS;  -- HOLDS is the new-read register
  VictimT: scalarset(VICTIMS);
  SeqT: 0..SEQS-1;
  CplSeqT: 0..CPL_SEQS-1;
  EpochT: 0..EPOCHS-1;
  AppT: 0..APP_DEPTH-1;
  AppCountT: 0..APP_DEPTH;
  NocT: 0..NOC_DEPTH-1;
  NocCountT: 0..NOC_DEPTH;
  FlushT: enum { FLUSH_IDLE, FLUSH_DRAIN, FLUSH_DONE };
  MissT: enum { MISS_START, MISS_FILL };
  AheadT: array [ReadT] of boolean;
  InFlightT: 0..WIN;
  DistanceT: 0..SEQS;

  WriteT: record
    valid: boolean;
    line: LineT;
    mask: MaskT;
    seq: SeqT;
    done: boolean;
    failed: boolean;
    ahead: AheadT;  -- accepted before that read and overlapping it
  end;

  ReadRecT: record
    valid: boolean;
    line: LineT;
    mask: MaskT;
    seq: SeqT;
    released: boolean;
  end;

  CacheT: record
    valid: boolean;
    line: LineT;
    dirty: boolean;
    fresh: boolean;
  end;

  VictimRecT: record
    valid: boolean;
    line: LineT;
    newest: boolean;
    fresh: boolean;
  end;

  NocReqT: record
    write: boolean;
    line: LineT;
    flush: boolean;
    victim: VictimT;
    fresh: boolean;
    old: boolean;  -- sent before the last core reset
  end;

  AppRecT: record
    epoch: EpochT;
    seq: CplSeqT;
    old: boolean;
  end;

  OpT: record
    busy: boolean;
    retire: boolean;
    reader: ReadT;
    line: LineT;
    state: MissT;
  end;

-- STATE

var
  window: array [SlotT] of WriteT;
  waiting: array [WaitT] of WriteT;
  wait_count: WaitCountT;
  reads: array [ReadT] of ReadRecT;
  issue_seq: SeqT;
  retire_seq: SeqT;
  cache: CacheT;
  victims: array [VictimT] of VictimRecT;
  op: OpT;
  noc: array [NocT] of NocReqT;
  noc_count: NocCountT;
  owed: NocCountT;
  stale: NocCountT;
  dram_fresh: array [LineT] of boolean;
  app: array [AppT] of AppRecT;
  app_count: AppCountT;
  epoch: EpochT;
  owed_app: array [EpochT] of AppCountT;
  app_blocked: boolean;
  flush: FlushT;

-- HELPERS

function has_block(m: MaskT; b: BlockT): boolean;
begin
  return (m / (1 << b)) % 2 = 1;
end;

function overlaps(l1: LineT; m1: MaskT; l2: LineT; m2: MaskT): boolean;
begin
  if l1 != l2 then
    return false;
  endif;
  for b: BlockT do
    if has_block(m1, b) & has_block(m2, b) then
      return true;
    endif;
  endfor;
  return false;
end;

-- The held sequence has retired when the retire number is ahead of it by less than half the range.
function passed(h: SeqT): boolean;
var d: DistanceT;
begin
  d := (retire_seq + SEQS - h) % SEQS;
  return d != 0 & d < SEQS / 2;
end;

function in_flight(): InFlightT;
begin
  return (issue_seq + SEQS - retire_seq) % SEQS;
end;

function slot_free(): boolean;
begin
  return !window[issue_seq % WIN].valid;
end;

function append_ok(): boolean;
begin
  return app_count < APP_DEPTH & !app_blocked;
end;

function victim_free(): boolean;
begin
  return exists v: VictimT do !victims[v].valid endexists;
end;

function victim_hit(l: LineT): boolean;
begin
  return exists v: VictimT do victims[v].valid & victims[v].newest & victims[v].line = l endexists;
end;

-- Youngest overlapping write, in the wait buffer first, then in the window.
function hold_seq(l: LineT; m: MaskT; var found: boolean): SeqT;
var s: SeqT;
begin
  s := 0;
  found := false;
  for k: WaitT do
    if !found & WAITS - 1 - k < wait_count then
      if overlaps(l, m, waiting[WAITS - 1 - k].line, waiting[WAITS - 1 - k].mask) then
        found := true;
        s := (issue_seq + WAITS - 1 - k) % SEQS;
      endif;
    endif;
  endfor;
  for k: SlotT do
    if !found & k < in_flight() then
      s := (issue_seq + SEQS - 1 - k) % SEQS;
      if overlaps(l, m, window[s % WIN].line, window[s % WIN].mask) then
        found := true;
      endif;
    endif;
  endfor;
  return s;
end;

function hold_free(): boolean;
begin
  return exists h: HoldT do !reads[h].valid endexists;
end;

function read_ok(l: LineT; m: MaskT): boolean;
var found: boolean;
var h: SeqT;
begin
  h := hold_seq(l, m, found);
  if found then
    if !passed(h) then
      return hold_free();
    endif;
  endif;
  return !reads[HOLDS].valid;
end;

-- WINDOW AND RETIRE

procedure latch_releases();
begin
  for h: HoldT do
    if reads[h].valid then
      if !reads[h].released & passed(reads[h].seq) then
        reads[h].released := true;
      endif;
    endif;
  endfor;
end;

-- Sequence numbers are only compared with each other, so every one is moved back by WIN once the retire
-- number reaches WIN. This folds states that differ only in the lap and changes no slot or completion format.
procedure rotate();
begin
  if retire_seq = WIN then
    retire_seq := 0;
    issue_seq := (issue_seq + SEQS - WIN) % SEQS;
    for s: SlotT do
      if window[s].valid then
        window[s].seq := (window[s].seq + SEQS - WIN) % SEQS;
      endif;
    endfor;
    for h: HoldT do
      if reads[h].valid then
        reads[h].seq := (reads[h].seq + SEQS - WIN) % SEQS;
      endif;
    endfor;
    for a: AppT do
      if a < app_count then
        app[a].seq := (app[a].seq + CPL_SEQS - WIN) % CPL_SEQS;
      endif;
    endfor;
  endif;
end;

procedure retire_head();
var s: SlotT;
begin
  s := retire_seq % WIN;
  assert window[s].valid & window[s].seq = retire_seq & window[s].done "slot retired out of order or twice";
  undefine window[s];
  window[s].valid := false;
  retire_seq := (retire_seq + 1) % SEQS;
  latch_releases();
  rotate();
end;

procedure issue_write(l: LineT; m: MaskT; before: AheadT);
var s: SlotT;
begin
  s := issue_seq % WIN;
  window[s].valid := true;
  window[s].line := l;
  window[s].mask := m;
  window[s].seq := issue_seq;
  window[s].done := false;
  undefine window[s].failed;
  window[s].ahead := before;
  app[app_count].epoch := epoch;
  app[app_count].seq := issue_seq % CPL_SEQS;
  app[app_count].old := false;
  app_count := app_count + 1;
  owed_app[epoch] := owed_app[epoch] + 1;
  issue_seq := (issue_seq + 1) % SEQS;
end;

-- MAP CACHE

procedure newest_in_cache(l: LineT);
begin
  dram_fresh[l] := false;
  for v: VictimT do
    if victims[v].valid then
      if victims[v].line = l then
        victims[v].fresh := false;
      endif;
    endif;
  endfor;
  for n: NocT do
    if n < noc_count then
      if noc[n].line = l & noc[n].write then
        noc[n].fresh := false;
      endif;
    endif;
  endfor;
end;

procedure perform(retire: boolean; r: ReadT);
begin
  assert cache.valid "map operation without its line";
  if retire then
    assert cache.fresh & cache.line = window[retire_seq % WIN].line "update merged into a stale line";
    cache.dirty := true;
    newest_in_cache(cache.line);
    retire_head();
  else
    for s: SlotT do
      if window[s].valid then
        assert !window[s].ahead[r] "read served before an earlier write in the window";
      endif;
    endfor;
    for w: WaitT do
      if w < wait_count then
        assert !waiting[w].ahead[r] "read served before an earlier waiting write";
      endif;
    endfor;
    assert cache.fresh & cache.line = reads[r].line "read returned a stale mapping";
    undefine reads[r];
    reads[r].valid := false;
  endif;
end;

procedure clear_op();
begin
  undefine op;
  op.busy := false;
end;

procedure noc_push(write: boolean; l: LineT; fl: boolean);
begin
  noc[noc_count].write := write;
  noc[noc_count].line := l;
  noc[noc_count].flush := fl;
  noc[noc_count].old := false;
  undefine noc[noc_count].victim;
  undefine noc[noc_count].fresh;
  if write then
    noc[noc_count].fresh := cache.fresh;
  endif;
  noc_count := noc_count + 1;
  owed := owed + 1;
end;

procedure noc_pop();
begin
  for n: NocT do
    if n + 1 < noc_count then
      noc[n] := noc[n + 1];
    endif;
  endfor;
  noc_count := noc_count - 1;
  undefine noc[noc_count];
end;

procedure start(retire: boolean; r: ReadT; l: LineT);
begin
  if cache.valid & cache.line = l then
    perform(retire, r);
  else
    op.busy := true;
    op.retire := retire;
    op.reader := r;
    op.line := l;
    op.state := MISS_START;
  endif;
end;

-- RESETS

procedure clear_core();
begin
  for s: SlotT do
    undefine window[s];
    window[s].valid := false;
  endfor;
  undefine waiting;
  wait_count := 0;
  for r: ReadT do
    undefine reads[r];
    reads[r].valid := false;
  endfor;
  issue_seq := 0;
  retire_seq := 0;
  undefine cache;
  cache.valid := false;
  for v: VictimT do
    undefine victims[v];
    victims[v].valid := false;
  endfor;
  clear_op();
  flush := FLUSH_IDLE;
end;

procedure power_on();
begin
  clear_core();
  undefine noc;
  noc_count := 0;
  owed := 0;
  stale := 0;
  for l: LineT do
    dram_fresh[l] := true;
  endfor;
  undefine app;
  app_count := 0;
  epoch := 0;
  for e: EpochT do
    owed_app[e] := 0;
  endfor;
  app_blocked := false;
end;

startstate "power on"
begin
  power_on();
end;

rule "power-on reset"
  RESETS
==>
begin
  power_on();
end;

-- The cache copy is lost, so the youngest write still queued at the NoC stop becomes the newest copy of its line.
ruleset with_reg_reset: boolean do
  rule "core reset"
    RESETS
  ==>
  var youngest: boolean;
  begin
    for l: LineT do
      youngest := true;
      for k: NocT do
        if NOC_DEPTH - 1 - k < noc_count then
          if noc[NOC_DEPTH - 1 - k].write & noc[NOC_DEPTH - 1 - k].line = l then
            noc[NOC_DEPTH - 1 - k].fresh := youngest;
            youngest := false;
          endif;
        endif;
      endfor;
      dram_fresh[l] := youngest;
    endfor;
    for n: NocT do
      if n < noc_count then
        noc[n].old := true;
      endif;
    endfor;
    for a: AppT do
      if a < app_count then
        app[a].old := true;
      endif;
    endfor;
    clear_core();

    if with_reg_reset & OVERLAP_IS_POWER_ON then
      epoch := 0;
      owed := 0;
      stale := 0;
      for e: EpochT do
        owed_app[e] := 0;
      endfor;
    else
      epoch := (epoch + 1) % EPOCHS;
      stale := owed;
    endif;
    app_blocked := EPOCH_GUARD & owed_app[epoch] > 0;
  end;
end;

-- HOST COMMANDS

-- A write waits when the window is full or appends are held. Zones are taken to have room.
ruleset l: LineT; m: MaskT do
  rule "write command"
    flush = FLUSH_IDLE & wait_count < WAITS
  ==>
  var before: AheadT;
  begin
    for r: ReadT do
      before[r] := false;
    endfor;
    if wait_count = 0 & slot_free() & append_ok() then
      issue_write(l, m, before);
    else
      waiting[wait_count].valid := true;
      waiting[wait_count].line := l;
      waiting[wait_count].mask := m;
      waiting[wait_count].ahead := before;
      wait_count := wait_count + 1;
    endif;
  end;
end;

ruleset l: LineT; m: MaskT do
  rule "read command"
    flush = FLUSH_IDLE & read_ok(l, m)
  ==>
  var found: boolean;
  var h: SeqT;
  var r: ReadT;
  begin
    h := hold_seq(l, m, found);
    r := HOLDS;
    if found then
      if !passed(h) then
        for k: HoldT do
          if !reads[k].valid then
            r := k;
          endif;
        endfor;
      endif;
    endif;
    reads[r].valid := true;
    reads[r].line := l;
    reads[r].mask := m;
    if r != HOLDS then
      reads[r].seq := h;
      reads[r].released := false;
    endif;
    for s: SlotT do
      if window[s].valid then
        window[s].ahead[r] := overlaps(l, m, window[s].line, window[s].mask);
      endif;
    endfor;
    for w: WaitT do
      if w < wait_count then
        waiting[w].ahead[r] := overlaps(l, m, waiting[w].line, waiting[w].mask);
      endif;
    endfor;
  end;
end;

rule "waiting write takes a slot"
  wait_count > 0 & slot_free() & append_ok()
==>
begin
  issue_write(waiting[0].line, waiting[0].mask, waiting[0].ahead);
  for w: WaitT do
    if w + 1 < wait_count then
      waiting[w] := waiting[w + 1];
    endif;
  endfor;
  wait_count := wait_count - 1;
  undefine waiting[wait_count];
end;

-- BACKEND COMPLETIONS

ruleset a: AppT; failed: boolean do
  rule "completion"
    a < app_count
  ==>
  var e: EpochT;
  var c: CplSeqT;
  var old: boolean;
  var s: SlotT;
  begin
    e := app[a].epoch;
    c := app[a].seq;
    old := app[a].old;
    for k: AppT do
      if k >= a & k + 1 < app_count then
        app[k] := app[k + 1];
      endif;
    endfor;
    app_count := app_count - 1;
    undefine app[app_count];

    assert owed_app[e] > 0 "completion with none owed in its epoch";
    owed_app[e] := owed_app[e] - 1;
    if e != epoch | app_blocked then
      if app_blocked & owed_app[epoch] = 0 then
        app_blocked := false;
      endif;
    else
      assert !old "completion from before the core reset accepted";
      s := c % WIN;
      assert window[s].valid "completion for a free slot";
      assert !window[s].done & window[s].seq % CPL_SEQS = c "completion that the slot does not expect";
      window[s].done := true;
      window[s].failed := failed;
    endif;
  end;
end;

-- MAP SLOT ARBITER

rule "grant retire"
  !op.busy & window[retire_seq % WIN].valid & window[retire_seq % WIN].done
==>
var s: SlotT;
begin
  s := retire_seq % WIN;
  if window[s].failed then
    retire_head();
  else
    start(true, 0, window[s].line);
  endif;
end;

ruleset r: ReadT do
  rule "grant read"
    !op.busy & reads[r].valid & (r = HOLDS | reads[r].released)
  ==>
  begin
    start(false, r, reads[r].line);
  end;
end;

-- MISS, EVICTION AND FILL

rule "miss requests"
  op.busy & op.state = MISS_START &
  (cache.valid & cache.dirty -> victim_free()) &
  noc_count + (cache.valid & cache.dirty ? 1 : 0) + (victim_hit(op.line) ? 0 : 1) <= NOC_DEPTH
==>
var v: VictimT;
var hit: boolean;
begin
  hit := victim_hit(op.line);
  if cache.valid & cache.dirty then
    for u: VictimT do
      if victims[u].valid then
        if victims[u].line = cache.line then
          victims[u].newest := false;
        endif;
      else
        v := u;
      endif;
    endfor;
    victims[v].valid := true;
    victims[v].line := cache.line;
    victims[v].newest := true;
    victims[v].fresh := cache.fresh;
    noc_push(true, cache.line, false);
    noc[noc_count - 1].victim := v;
  endif;
  undefine cache;
  cache.valid := false;

  if hit then
    for u: VictimT do
      if victims[u].valid then
        if victims[u].newest & victims[u].line = op.line then
          cache.fresh := victims[u].fresh;
        endif;
      endif;
    endfor;
    cache.valid := true;
    cache.line := op.line;
    cache.dirty := false;
    assert cache.fresh "victim buffer served a line older than its eviction";
    perform(op.retire, op.reader);
    clear_op();
  else
    noc_push(false, op.line, false);
    op.state := MISS_FILL;
  endif;
end;

-- NOC STOP

-- The stop serves requests in order and answers each with one beat, so a request is served when its response leaves.
rule "noc response"
  noc_count > 0
==>
var v: VictimT;
begin
  if noc[0].write then
    dram_fresh[noc[0].line] := noc[0].fresh;
  else
    noc[0].fresh := dram_fresh[noc[0].line];
  endif;
  assert owed > 0 "NoC response with none owed";
  owed := owed - 1;
  if stale > 0 then
    stale := stale - 1;
  else
    assert !noc[0].old "NoC response from before the core reset accepted";
    if noc[0].write then
      if !noc[0].flush then
        v := noc[0].victim;
        assert victims[v].valid & victims[v].line = noc[0].line "write response for a free victim entry";
        undefine victims[v];
        victims[v].valid := false;
      endif;
    else
      assert op.busy & op.state = MISS_FILL & op.line = noc[0].line "fill data that no miss waits for";
      cache.valid := true;
      cache.line := op.line;
      cache.dirty := false;
      cache.fresh := noc[0].fresh;
      assert cache.fresh "fill returned a line older than its last eviction";
      perform(op.retire, op.reader);
      clear_op();
    endif;
  endif;
  noc_pop();
end;

-- FLUSH

rule "flush request"
  flush = FLUSH_IDLE & !RESETS
==>
begin
  flush := FLUSH_DRAIN;
end;

rule "flush writeback"
  flush = FLUSH_DRAIN & wait_count = 0 & in_flight() = 0 & !op.busy &
  cache.valid & cache.dirty & noc_count < NOC_DEPTH
==>
begin
  noc_push(true, cache.line, true);
  cache.dirty := false;
end;

rule "flush done"
  flush = FLUSH_DRAIN & wait_count = 0 & in_flight() = 0 &
  !(cache.valid & cache.dirty) & owed = 0
==>
begin
  flush := FLUSH_DONE;
end;

rule "flush release"
  flush = FLUSH_DONE
==>
begin
  flush := FLUSH_IDLE;
end;

-- PROPERTIES

invariant "window holds exactly the unretired issue numbers"
  forall s: SlotT do
    (window[s].valid = ((s + WIN - retire_seq % WIN) % WIN < in_flight())) &
    (window[s].valid -> (window[s].seq % WIN = s & (window[s].seq + SEQS - retire_seq) % SEQS < in_flight()))
  endforall;

invariant "flush done leaves every line current in DRAM"
  flush = FLUSH_DONE -> forall l: LineT do dram_fresh[l] endforall;

invariant "stale responses are a subset of owed ones"
  stale <= owed;

liveness "every held read is released"
  RESETS | forall h: HoldT do !reads[h].valid | reads[h].released endforall;
