-- SWITCHES

const
  LAP_BITS: 2;             -- lap bits above the slot index in issue, retire and hold numbers
  MATCH_LATCH: true;       -- the match register latches a pass of its sequence like a hold entry

-- SIZES

  BLOCKS: 1;
  WIN: 2;
  WAITS: 2;
  HOLDS: 2;
  RETIRE_QUEUE: 2;
  RESERVE: 2;              -- words reserved by a grant, more than one operation can write
  FIFO_WORDS: 2;           -- dispatch and GC FIFOs, one reservation each

  SEQS: WIN << LAP_BITS;
  MASKS: (1 << BLOCKS) - 1;
  MATCH: HOLDS;            -- read index of the match register

-- TYPES

type
  BlockT: 0..BLOCKS-1;
  MaskT: 1..MASKS;
  SlotT: 0..WIN-1;
  WaitT: 0..WAITS-1;
  WaitCountT: 0..WAITS;
  HoldT: 0..HOLDS-1;
  ReadT: 0..HOLDS;
  QueueT: 0..RETIRE_QUEUE-1;
  QueueCountT: 0..RETIRE_QUEUE;
  SeqT: 0..SEQS-1;
  DistanceT: 0..SEQS;
  WordsT: 0..FIFO_WORDS;
  CommandT: enum { CMD_NONE, CMD_READ, CMD_WRITE };
  AheadT: array [ReadT] of boolean;

  WriteT: record
    valid: boolean;
    mask: MaskT;
    seq: SeqT;
    answered: boolean;
    ahead: AheadT;   -- accepted before that read and overlapping it
  end;

  IntakeT: record
    kind: CommandT;
    mask: MaskT;
  end;

  MatchT: record
    valid: boolean;
    mask: MaskT;
    found: boolean;
    seq: SeqT;
    passed: boolean;
  end;

  HoldRecT: record
    valid: boolean;
    mask: MaskT;
    seq: SeqT;
    released: boolean;
  end;

  RetireRecT: record
    valid: boolean;
    seq: SeqT;
    mask: MaskT;
  end;

  SlotOpT: record
    valid: boolean;
    retire: boolean;
    seq: SeqT;
    mask: MaskT;
  end;

  CompletionT: record
    valid: boolean;
    slot: SlotT;
  end;

-- STATE

var
  intake: IntakeT;
  match: MatchT;
  window: array [SlotT] of WriteT;
  done: array [SlotT] of boolean;
  waiting: array [WaitT] of WriteT;
  wait_count: WaitCountT;
  holds: array [HoldT] of HoldRecT;
  retire_queue: array [QueueT] of RetireRecT;
  queue_count: QueueCountT;
  prefetch_seq: SeqT;
  issue_seq: SeqT;
  retire_seq: SeqT;
  slot: SlotOpT;
  completion: CompletionT;
  retire_turn: boolean;
  mapped: array [BlockT] of boolean;
  disp_words: WordsT;
  disp_reserved: WordsT;
  gc_words: WordsT;
  gc_reserved: WordsT;

-- HELPERS

function has_block(m: MaskT; b: BlockT): boolean;
begin
  return (m / (1 << b)) % 2 = 1;
end;

function overlaps(m1: MaskT; m2: MaskT): boolean;
begin
  return exists b: BlockT do has_block(m1, b) & has_block(m2, b) endexists;
end;

function blocks(m: MaskT): WordsT;
var n: WordsT;
begin
  n := 0;
  for b: BlockT do
    if has_block(m, b) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function passed(h: SeqT; r: SeqT): boolean;
var d: DistanceT;
begin
  d := (r + SEQS - h) % SEQS;
  return d != 0 & d < SEQS / 2;
end;

function distance(first: SeqT; last: SeqT): DistanceT;
begin
  return (last + SEQS - first) % SEQS;
end;

procedure free_write(var w: WriteT);
begin
  undefine w;
  w.valid := false;
end;

-- Sequence numbers are only compared with each other, so every one is moved back by WIN once the retire
-- number reaches WIN. This folds states that differ only in the lap.
procedure rotate();
begin
  if retire_seq = WIN then
    retire_seq := 0;
    issue_seq := (issue_seq + SEQS - WIN) % SEQS;
    prefetch_seq := (prefetch_seq + SEQS - WIN) % SEQS;
    for s: SlotT do
      if window[s].valid then
        window[s].seq := (window[s].seq + SEQS - WIN) % SEQS;
      endif;
    endfor;
    for h: HoldT do
      if holds[h].valid then
        holds[h].seq := (holds[h].seq + SEQS - WIN) % SEQS;
      endif;
    endfor;
    if match.valid & match.found then
      match.seq := (match.seq + SEQS - WIN) % SEQS;
    endif;
    for q: QueueT do
      if retire_queue[q].valid then
        retire_queue[q].seq := (retire_queue[q].seq + SEQS - WIN) % SEQS;
      endif;
    endfor;
    if slot.valid & slot.retire then
      slot.seq := (slot.seq + SEQS - WIN) % SEQS;
    endif;
  endif;
end;

procedure move_ahead(source: ReadT; target: ReadT);
begin
  for s: SlotT do
    if window[s].valid then
      window[s].ahead[target] := window[s].ahead[source];
      window[s].ahead[source] := false;
    endif;
  endfor;
  for w: WaitT do
    if w < wait_count then
      waiting[w].ahead[target] := waiting[w].ahead[source];
      waiting[w].ahead[source] := false;
    endif;
  endfor;
end;

procedure assert_read_current(r: ReadT);
begin
  for s: SlotT do
    if window[s].valid then
      assert !window[s].ahead[r] "read passed an earlier write in the window";
    endif;
  endfor;
  for w: WaitT do
    if w < wait_count then
      assert !waiting[w].ahead[r] "read passed an earlier waiting write";
    endif;
  endfor;
end;

-- A read is held only on a write that has not yet updated the map.
procedure assert_hold_target(h: SeqT);
var live: boolean;
begin
  live := false;
  if window[h % WIN].valid then
    if window[h % WIN].seq = h then
      live := true;
    endif;
  endif;
  if distance(issue_seq, h) < wait_count then
    live := true;
  endif;
  assert live "read held on a write that has already retired";
end;

-- START

startstate "reset"
begin
  intake.kind := CMD_NONE;
  undefine intake.mask;
  undefine match;
  match.valid := false;
  for s: SlotT do
    free_write(window[s]);
    done[s] := false;
  endfor;
  undefine waiting;
  wait_count := 0;
  for h: HoldT do
    undefine holds[h];
    holds[h].valid := false;
  endfor;
  for q: QueueT do
    undefine retire_queue[q];
    retire_queue[q].valid := false;
  endfor;
  queue_count := 0;
  prefetch_seq := 0;
  issue_seq := 0;
  retire_seq := 0;
  undefine slot;
  slot.valid := false;
  undefine completion;
  completion.valid := false;
  retire_turn := true;
  for b: BlockT do
    mapped[b] := false;
  endfor;
  disp_words := 0;
  disp_reserved := 0;
  gc_words := 0;
  gc_reserved := 0;
end;

-- CYCLE

-- Every stage reads the registers as they stood at the start of the cycle (the old_ copies) and writes
-- the registers that the edge at its end loads.
ruleset kind: CommandT; block: BlockT; c: 0..WIN; disp_ready: boolean; gc_ready: boolean do
  rule "cycle"
    (kind != CMD_NONE | block = 0) &
    (c < WIN -> (window[c].valid & !window[c].answered))
  ==>
  var old_window: array [SlotT] of WriteT;
  var old_waiting: array [WaitT] of WriteT;
  var old_wait_count: WaitCountT;
  var old_holds: array [HoldT] of HoldRecT;
  var old_match: MatchT;
  var old_intake: IntakeT;
  var old_slot: SlotOpT;
  var old_done: array [SlotT] of boolean;
  var old_issue: SeqT;
  var old_retire: SeqT;
  var old_queue_count: QueueCountT;
  var old_completion: CompletionT;
  var read_waiting: boolean;
  var retire_waiting: boolean;
  var grant_retire: boolean;
  var grant_read: boolean;
  var reader: ReadT;
  var match_needs_hold: boolean;
  var match_leaves: boolean;
  var intake_leaves: boolean;
  var free_hold: HoldT;
  var hold_found: boolean;
  var s: SlotT;
  var k: WordsT;
  var head_moves: boolean;
  begin
    old_window := window;
    old_waiting := waiting;
    old_wait_count := wait_count;
    old_holds := holds;
    old_match := match;
    old_intake := intake;
    old_slot := slot;
    old_done := done;
    old_issue := issue_seq;
    old_retire := retire_seq;
    old_queue_count := queue_count;
    old_completion := completion;

    -- ARBITER
    match_needs_hold := false;
    if old_match.valid & old_match.found then
      match_needs_hold := !(old_match.passed | passed(old_match.seq, old_retire));
    endif;
    reader := MATCH;
    read_waiting := false;
    for h: HoldT do
      if !read_waiting & old_holds[h].valid then
        if old_holds[h].released then
          read_waiting := true;
          reader := h;
        endif;
      endif;
    endfor;
    if !read_waiting & old_match.valid & !match_needs_hold then
      read_waiting := true;
    endif;
    read_waiting := read_waiting & disp_words + disp_reserved + RESERVE <= FIFO_WORDS;
    retire_waiting := old_queue_count > 0 & gc_words + gc_reserved + RESERVE <= FIFO_WORDS;
    grant_retire := false;
    grant_read := false;
    if !old_slot.valid then
      if retire_waiting & (retire_turn | !read_waiting) then
        grant_retire := true;
        retire_turn := false;
      elsif read_waiting then
        grant_read := true;
        retire_turn := true;
      endif;
    endif;

    -- MAP READ EDGE
    if grant_read then
      assert_read_current(reader);
      slot.valid := true;
      slot.retire := false;
      undefine slot.seq;
      disp_reserved := disp_reserved + RESERVE;
      if reader = MATCH then
        slot.mask := old_match.mask;
        undefine match;
        match.valid := false;
      else
        slot.mask := old_holds[reader].mask;
        undefine holds[reader];
        holds[reader].valid := false;
      endif;
    elsif grant_retire then
      slot.valid := true;
      slot.retire := true;
      slot.seq := retire_queue[0].seq;
      slot.mask := retire_queue[0].mask;
      gc_reserved := gc_reserved + RESERVE;
      for q: QueueT do
        if q + 1 < queue_count then
          retire_queue[q] := retire_queue[q + 1];
        endif;
      endfor;
      queue_count := queue_count - 1;
      undefine retire_queue[queue_count];
      retire_queue[queue_count].valid := false;
    else
      undefine slot;
      slot.valid := false;
    endif;

    -- HOLD ENTRIES
    for h: HoldT do
      if holds[h].valid then
        if !holds[h].released & passed(holds[h].seq, old_retire) then
          holds[h].released := true;
        endif;
      endif;
    endfor;

    -- HOLD DECISION
    match_leaves := grant_read & reader = MATCH;
    if old_match.valid & !match_leaves then
      if match_needs_hold then
        hold_found := false;
        for h: HoldT do
          if !hold_found & !old_holds[h].valid then
            hold_found := true;
            free_hold := h;
          endif;
        endfor;
        if hold_found then
          assert_hold_target(old_match.seq);
          holds[free_hold].valid := true;
          holds[free_hold].mask := old_match.mask;
          holds[free_hold].seq := old_match.seq;
          holds[free_hold].released := false;
          move_ahead(MATCH, free_hold);
          undefine match;
          match.valid := false;
          match_leaves := true;
        endif;
      endif;
      if !match_leaves & MATCH_LATCH & match.found then
        match.passed := match.passed | passed(old_match.seq, old_retire);
      endif;
    endif;

    -- INTAKE AND WINDOW
    head_moves := old_wait_count > 0 & !old_window[old_issue % WIN].valid;
    if head_moves then
      window[old_issue % WIN] := waiting[0];
      window[old_issue % WIN].valid := true;
      window[old_issue % WIN].seq := old_issue;
      window[old_issue % WIN].answered := false;
      done[old_issue % WIN] := false;
      issue_seq := (old_issue + 1) % SEQS;
      for w: WaitT do
        if w + 1 < wait_count then
          waiting[w] := waiting[w + 1];
        endif;
      endfor;
      wait_count := wait_count - 1;
      undefine waiting[wait_count];
    endif;

    intake_leaves := false;
    if old_intake.kind = CMD_WRITE then
      if old_wait_count = 0 & !old_window[old_issue % WIN].valid then
        s := old_issue % WIN;
        window[s].valid := true;
        window[s].mask := old_intake.mask;
        window[s].seq := old_issue;
        window[s].answered := false;
        for r: ReadT do
          window[s].ahead[r] := false;
        endfor;
        done[s] := false;
        issue_seq := (old_issue + 1) % SEQS;
        intake_leaves := true;
      elsif wait_count < WAITS then
        waiting[wait_count].valid := true;
        waiting[wait_count].mask := old_intake.mask;
        for r: ReadT do
          waiting[wait_count].ahead[r] := false;
        endfor;
        wait_count := wait_count + 1;
        intake_leaves := true;
      endif;
    elsif old_intake.kind = CMD_READ then
      if !old_match.valid | match_leaves then
        match.valid := true;
        match.mask := old_intake.mask;
        match.found := false;
        undefine match.seq;
        undefine match.passed;
        for w: WaitT do
          if w < old_wait_count then
            if overlaps(old_intake.mask, old_waiting[w].mask) then
              match.found := true;
              match.seq := (old_issue + w) % SEQS;
            endif;
          endif;
        endfor;
        for j: SlotT do
          if !match.found & j < distance(old_retire, old_issue) then
            s := (old_issue + SEQS - 1 - j) % SEQS % WIN;
            if overlaps(old_intake.mask, old_window[s].mask) then
              match.found := true;
              match.seq := (old_issue + SEQS - 1 - j) % SEQS;
            endif;
          endif;
        endfor;
        if match.found then
          match.passed := false;
        endif;
        for j: SlotT do
          if old_window[j].valid then
            window[j].ahead[MATCH] := overlaps(old_intake.mask, old_window[j].mask);
          endif;
        endfor;
        for w: WaitT do
          if w < wait_count then
            waiting[w].ahead[MATCH] := overlaps(old_intake.mask, waiting[w].mask);
          endif;
        endfor;
        if head_moves then
          window[old_issue % WIN].ahead[MATCH] := overlaps(old_intake.mask, window[old_issue % WIN].mask);
        endif;
        intake_leaves := true;
      endif;
    endif;

    if old_intake.kind = CMD_NONE | intake_leaves then
      intake.kind := kind;
      if kind = CMD_NONE then
        undefine intake.mask;
      else
        intake.mask := 1 << block;
      endif;
    endif;

    -- COMPLETIONS
    if old_completion.valid then
      s := old_completion.slot;
      assert window[s].valid & !old_done[s] "completion that the slot does not expect";
      done[s] := true;
    endif;
    if c < WIN then
      completion.valid := true;
      completion.slot := c;
      window[c].answered := true;
    else
      undefine completion;
      completion.valid := false;
    endif;

    -- RETIRE PREFETCH
    s := prefetch_seq % WIN;
    if old_queue_count < RETIRE_QUEUE & distance(old_retire, prefetch_seq) < 2 & old_done[s] then
      assert old_window[s].valid & old_window[s].seq = prefetch_seq "prefetch of a slot that is not next";
      done[s] := false;
      retire_queue[queue_count].valid := true;
      retire_queue[queue_count].seq := prefetch_seq;
      retire_queue[queue_count].mask := old_window[s].mask;
      queue_count := queue_count + 1;
      prefetch_seq := (prefetch_seq + 1) % SEQS;
    endif;

    -- MAP WRITE EDGE
    if old_slot.valid then
      if old_slot.retire then
        s := old_slot.seq % WIN;
        assert old_slot.seq = old_retire & window[s].valid & window[s].seq = old_retire "slot retired out of order or twice";
        k := 0;
        for b: BlockT do
          if has_block(old_slot.mask, b) then
            if mapped[b] then
              k := k + 1;
            endif;
            mapped[b] := true;
          endif;
        endfor;
        assert gc_words + k <= FIFO_WORDS "GC FIFO overflow";
        gc_words := gc_words + k;
        gc_reserved := gc_reserved - RESERVE;
        free_write(window[s]);
        retire_seq := (old_retire + 1) % SEQS;
      else
        k := blocks(old_slot.mask);
        assert disp_words + k <= FIFO_WORDS "dispatch FIFO overflow";
        disp_words := disp_words + k;
        disp_reserved := disp_reserved - RESERVE;
      endif;
    endif;

    -- OUTPUT PORTS
    if disp_ready & disp_words > 0 then
      disp_words := disp_words - 1;
    endif;
    if gc_ready & gc_words > 0 then
      gc_words := gc_words - 1;
    endif;

    rotate();
  end;
end;

-- PROPERTIES

invariant "window holds exactly the unretired issue numbers"
  forall s: SlotT do
    (window[s].valid = ((s + WIN - retire_seq % WIN) % WIN < distance(retire_seq, issue_seq))) &
    (window[s].valid -> (window[s].seq % WIN = s & distance(retire_seq, window[s].seq) < distance(retire_seq, issue_seq)))
  endforall;

invariant "done only on a completed, unprefetched slot"
  forall s: SlotT do
    done[s] -> (window[s].valid & window[s].answered & distance(retire_seq, window[s].seq) >= distance(retire_seq, prefetch_seq))
  endforall;

invariant "reservations cover the words in flight"
  disp_words + disp_reserved <= FIFO_WORDS & gc_words + gc_reserved <= FIFO_WORDS;

liveness "every held read is released"
  forall h: HoldT do !holds[h].valid | holds[h].released endforall;
