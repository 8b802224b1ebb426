-- ============================================================================
-- bank_pipeline_plan.m
-- Bank pipeline under the original read-skip rule
-- ============================================================================

-- Same pipeline as the bank pipeline model, except that an update skips its read
-- whenever its word is anywhere in the pipeline or the history. The check is
-- expected to fail with "cell merged out of order".

const
  WORDS:        2;
  LANES:        2;
  VALUE_MAX:    3;
  DEPTH:        4;
  UPDATES:      4;
  READS:        0;
  CLEARS:       0;
  POSITION:     0;
  STAGES:       4 + POSITION;
  BLEND_WEIGHT: 3;
  BLEND_SCALE:  4;

type
  word_t:     scalarset(WORDS);
  lane_t:     scalarset(LANES);
  value_t:    0..VALUE_MAX;
  mode_t:     enum { MAXIMUM, BLEND };
  data_t:     array [lane_t] of value_t;

  entry_t: record
    word:   word_t;
    lane:   lane_t;
    sample: value_t;
    mode:   mode_t;
    expect: value_t;
  end;

  hop_t: record
    valid: boolean;
    entry: entry_t;
  end;

  stage_t: record
    valid: boolean;
    entry: entry_t;
    read:  boolean;
  end;

  write_t: record
    valid: boolean;
    word:  word_t;
    lane:  lane_t;
    data:  data_t;
  end;

  history_t: record
    valid: boolean;
    word:  word_t;
    data:  data_t;
  end;

  phase_t: enum { RUNNING, HOLDING, CLEARING };

var
  -- projection and distribution
  credits:     0..DEPTH;
  issued:      0..UPDATES;
  update_hop:  hop_t;
  credit_hop:  boolean;

  -- bank queue and pipeline
  queue:       array [0..DEPTH - 1] of entry_t;
  queue_count: 0..DEPTH;
  stage_d:     stage_t;
  stage_m:     stage_t;
  stage_w:     write_t;
  history:     array [0..1] of history_t;
  announce:    array [1..STAGES] of boolean;
  clear_busy:  boolean;
  cleared:     array [word_t] of boolean;

  -- SRAM, its output pins and the D registers
  sram:        array [word_t] of data_t;
  sram_out:    data_t;
  capture:     data_t;

  -- readout and register sequencer
  reads_left:  0..READS;
  phase:       phase_t;
  idle_seen:   boolean;
  clears_left: 0..CLEARS;

  -- reference: every cell merged in issue order
  golden:      array [word_t] of data_t;

-- ============================================================================
-- Merge and status functions
-- ============================================================================

function merge(cell: value_t; sample: value_t; mode: mode_t): value_t;
begin
  if mode = MAXIMUM then
    if sample > cell then
      return sample;
    endif;
    return cell;
  endif;
  if sample >= cell then
    return cell + ((sample - cell) * BLEND_WEIGHT) / BLEND_SCALE;
  endif;
  return cell - ((cell - sample) * BLEND_WEIGHT) / BLEND_SCALE;
end;

function bank_idle(): boolean;
begin
  return queue_count = 0 & !stage_d.valid & !stage_m.valid & !stage_w.valid;
end;

function reads_pending(): boolean;
begin
  return exists k: 1..STAGES do announce[k] endexists;
end;

function drained(): boolean;
begin
  return phase = RUNNING & credits = DEPTH & !credit_hop & bank_idle()
         & !clear_busy;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

procedure cycle(send: boolean; word: word_t; lane: lane_t; sample: value_t;
                mode: mode_t; ask: boolean;
                hold_request: boolean; clear_word: word_t);
var
  clear_start: boolean;
  read_slot:   boolean;
  head:        entry_t;
  forward:     boolean;
  issue:       boolean;
  head_read:   boolean;
  clear_write: boolean;
  merging:     entry_t;
  source:      data_t;
  merged:      data_t;
  next_out:    data_t;
  entry:       entry_t;
  now_idle:    boolean;
  credit_sum:  0..DEPTH + 1;
begin
  -- register sequencer
  clear_start := phase = HOLDING & idle_seen;
  now_idle := credits = DEPTH & bank_idle() & !reads_pending();
  if clear_start then
    assert queue_count = 0 & !update_hop.valid & !credit_hop "clear with updates in flight";
    assert bank_idle() "clear with the pipeline busy";
    assert !reads_pending() "clear with readout reads announced";
  endif;

  -- port: W write, then reserved read, then clear or queue head
  read_slot := announce[4 + POSITION];
  assert !(read_slot & stage_w.valid) "merge write in a reserved read slot";

  forward := false;
  issue := false;
  if queue_count > 0 & !clear_busy then
    head := queue[0];
    if stage_d.valid then
      forward := forward | stage_d.entry.word = head.word;
    endif;
    if stage_m.valid then
      forward := forward | stage_m.entry.word = head.word;
    endif;
    if stage_w.valid then
      forward := forward | stage_w.word = head.word;
    endif;
    for h := 0 to 1 do
      if history[h].valid then
        forward := forward | history[h].word = head.word;
      endif;
    endfor;
    issue := !announce[1 + POSITION]
             & (forward | (!stage_w.valid & !read_slot));
  endif;
  head_read := issue & !forward;
  clear_write := clear_busy & !stage_w.valid & !read_slot;

  -- M: youngest older copy from W or history, else the D registers
  if stage_m.valid then
    merging := stage_m.entry;
    if stage_w.valid & stage_w.word = merging.word then
      source := stage_w.data;
    elsif history[0].valid & history[0].word = merging.word then
      source := history[0].data;
    elsif history[1].valid & history[1].word = merging.word then
      source := history[1].data;
    else
      source := capture;
    endif;
    merged := source;
    merged[merging.lane] := merge(source[merging.lane], merging.sample, merging.mode);
    assert merged[merging.lane] = merging.expect "cell merged out of order";
  endif;

  -- SRAM: a read returns the contents before this edge, A_DOUT holds it
  next_out := sram_out;
  if head_read then
    next_out := sram[head.word];
  endif;
  capture := sram_out;
  sram_out := next_out;

  if stage_w.valid then
    sram[stage_w.word][stage_w.lane] := stage_w.data[stage_w.lane];
    history[1] := history[0];
    history[0].valid := true;
    history[0].word := stage_w.word;
    history[0].data := stage_w.data;
  endif;

  -- clear
  if clear_write then
    for l: lane_t do
      sram[clear_word][l] := 0;
    endfor;
    cleared[clear_word] := true;
    if forall w: word_t do cleared[w] endforall then
      clear_busy := false;
      for w: word_t do
        cleared[w] := false;
      endfor;
    endif;
  endif;
  if clear_start then
    for h := 0 to 1 do
      undefine history[h];
      history[h].valid := false;
    endfor;
    clear_busy := true;
    for w: word_t do
      for l: lane_t do
        golden[w][l] := 0;
      endfor;
    endfor;
  endif;

  -- pipeline advance
  if stage_m.valid then
    stage_w.valid := true;
    stage_w.word := merging.word;
    stage_w.lane := merging.lane;
    stage_w.data := merged;
  else
    undefine stage_w;
    stage_w.valid := false;
  endif;
  stage_m := stage_d;
  if issue then
    stage_d.valid := true;
    stage_d.entry := head;
    stage_d.read := head_read;
  else
    undefine stage_d;
    stage_d.valid := false;
  endif;

  -- queue: pop the head, push the entry from the hop
  if update_hop.valid then
    assert queue_count < DEPTH "queue overflow";
  endif;
  if issue then
    for k := 0 to DEPTH - 2 do
      queue[k] := queue[k + 1];
    endfor;
    undefine queue[DEPTH - 1];
    queue_count := queue_count - 1;
  endif;
  if update_hop.valid then
    queue[queue_count] := update_hop.entry;
    queue_count := queue_count + 1;
  endif;

  -- credits: pop pulse, one hop back, counter at the projection
  credit_sum := credits;
  if credit_hop then
    credit_sum := credit_sum + 1;
  endif;
  if send then
    credit_sum := credit_sum - 1;
  endif;
  credits := credit_sum;
  credit_hop := issue;

  -- projection: one update a cycle against a credit, into the hop register
  if send then
    entry.word := word;
    entry.lane := lane;
    entry.sample := sample;
    entry.mode := mode;
    entry.expect := merge(golden[word][lane], sample, mode);
    golden[word][lane] := entry.expect;
    update_hop.valid := true;
    update_hop.entry := entry;
    issued := issued + 1;
  else
    undefine update_hop;
    update_hop.valid := false;
  endif;

  -- readout announcements, registered on arrival
  for k := 4 + POSITION to 2 by -1 do
    announce[k] := announce[k - 1];
  endfor;
  announce[1] := ask;
  if ask then
    reads_left := reads_left - 1;
  endif;

  -- register sequencer: hold, wait for idle, clear, resume
  idle_seen := phase = HOLDING & now_idle & !clear_start;
  switch phase
  case RUNNING:
    if hold_request then
      phase := HOLDING;
      clears_left := clears_left - 1;
    endif;
  case HOLDING:
    if clear_start then
      phase := CLEARING;
    endif;
  case CLEARING:
    if !clear_busy then
      phase := RUNNING;
    endif;
  endswitch;
end;

-- ============================================================================
-- Start state and rules
-- ============================================================================

procedure reset();
begin
  credits := DEPTH;
  issued := 0;
  undefine update_hop;
  update_hop.valid := false;
  credit_hop := false;
  undefine queue;
  queue_count := 0;
  undefine stage_d;
  stage_d.valid := false;
  undefine stage_m;
  stage_m.valid := false;
  undefine stage_w;
  stage_w.valid := false;
  for h := 0 to 1 do
    undefine history[h];
    history[h].valid := false;
  endfor;
  for k := 1 to STAGES do
    announce[k] := false;
  endfor;
  clear_busy := false;
  for w: word_t do
    cleared[w] := false;
  endfor;
  for w: word_t do
    for l: lane_t do
      sram[w][l] := 0;
      golden[w][l] := 0;
    endfor;
  endfor;
  for l: lane_t do
    sram_out[l] := 0;
    capture[l] := 0;
  endfor;
  reads_left := READS;
  phase := RUNNING;
  idle_seen := false;
  clears_left := CLEARS;
end;

startstate "reset"
begin
  reset();
end;

-- Each cycle the projection may send one update, the readout may announce a
-- read, and the sequencer may raise hold for a clear. The clear writes the
-- words in any order, which covers its counter. Arguments that a cycle does
-- not use are left undefined.
function can_send(): boolean;
begin
  return phase = RUNNING & credits > 0 & issued < UPDATES;
end;

function can_ask(ask: boolean): boolean;
begin
  return ask -> (phase = RUNNING & reads_left > 0);
end;

function can_hold(hold_request: boolean): boolean;
begin
  return !clear_busy & (hold_request -> (phase = RUNNING & clears_left > 0));
end;

ruleset ask: boolean; hold_request: boolean do
  rule "no update"
    can_ask(ask) & can_hold(hold_request)
  ==>
  var
    none:    word_t;
    no_lane: lane_t;
  begin
    undefine none;
    undefine no_lane;
    cycle(false, none, no_lane, 0, MAXIMUM, ask, hold_request, none);
  end;

  ruleset word: word_t; lane: lane_t; operation: 1..3 do
    rule "update"
      can_send() & can_ask(ask) & can_hold(hold_request)
    ==>
    var
      none: word_t;
    begin
      undefine none;
      cycle(true, word, lane, operation = 3 ? 0 : VALUE_MAX,
            operation = 1 ? MAXIMUM : BLEND, ask, hold_request, none);
    end;
  endruleset;
endruleset;

ruleset clear_word: word_t do
  rule "clear write"
    clear_busy & !cleared[clear_word]
  ==>
  var
    none:    word_t;
    no_lane: lane_t;
  begin
    undefine none;
    undefine no_lane;
    cycle(false, none, no_lane, 0, MAXIMUM, false, false, clear_word);
  end;
endruleset;

-- Once every update, read and clear has been used up and the bank has
-- drained, the run starts again, so the only stuttering state is a stuck bank.
rule "restart"
  drained() & !reads_pending() & issued = UPDATES & reads_left = 0
  & clears_left = 0
==>
begin
  reset();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credit conservation"
  credits + (update_hop.valid ? 1 : 0) + (credit_hop ? 1 : 0) + queue_count = DEPTH;

invariant "mosaic equals the in-order merge once drained"
  drained() -> sram = golden;
