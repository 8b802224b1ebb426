-- ============================================================================
-- ingress.m
-- Video port, ingress FIFO, resets and framing
-- ============================================================================

-- The FIFO is scaled to four words and the FPGA stop latency to one video
-- cycle. The pause threshold follows the rule derived for the chip: pause
-- when the words held, counting the capture register, reach
-- DEPTH - STOP - 2. Between two video edges there are two or three core edges.

const
  DEPTH     : 4;
  POINTERS  : 8;
  STOP      : 1;
  THRESHOLD : 1;
  MAX_DATA  : 2;
  SWEEPS    : 2;
  RESETS    : 2;

type
  pointer_t : 0..POINTERS-1;
  slot_t    : 0..DEPTH-1;
  count_t   : 0..STOP+1;
  sweep_t   : 0..SWEEPS-1;
  index_t   : 0..MAX_DATA-1;
  run_t     : 0..3;
  kind_t    : enum { HEADER0, HEADER1, DATA };

  word_t : record
    kind  : kind_t;
    sweep : sweep_t;
    index : index_t;
    last  : boolean;
  end;

  pointer_sync_t : record
    seen   : pointer_t;
    stage1 : pointer_t;
    stage2 : pointer_t;
  end;

  flag_sync_t : record
    seen   : boolean;
    stage1 : boolean;
    stage2 : boolean;
  end;

var
  -- reset control
  resets_left     : 0..RESETS;
  video_request   : boolean;
  core_request    : boolean;
  video_reset     : flag_sync_t;
  core_reset      : flag_sync_t;
  core_in_video   : flag_sync_t;
  video_in_core   : flag_sync_t;
  write_held      : boolean;
  read_held       : boolean;
  phase           : 0..3;

  -- FPGA
  next_kind       : kind_t;
  next_sweep      : sweep_t;
  next_index      : index_t;
  fpga_count      : count_t;

  -- write end, video domain
  capture_valid   : boolean;
  capture_word    : word_t;
  capture_late    : boolean;
  pause           : boolean;
  pause_count     : count_t;
  write_alive     : boolean;
  write_pointer   : pointer_t;
  write_gray      : pointer_t;
  read_gray_sync  : pointer_sync_t;
  read_alive_sync : flag_sync_t;
  storage         : array [slot_t] of word_t;

  -- read end, core domain
  read_pointer    : pointer_t;
  read_gray       : pointer_t;
  read_alive      : boolean;
  write_gray_sync : pointer_sync_t;
  write_alive_sync: flag_sync_t;

  -- projection framing
  run             : run_t;
  open            : boolean;
  first_word      : word_t;
  second_word     : word_t;
  current_sweep   : sweep_t;
  expected_index  : index_t;
  expect_header   : boolean;
  previous_sweep  : sweep_t;
  fresh           : boolean;
  sweep_started   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function gray(value : pointer_t) : pointer_t;
begin
  return value ^ (value >> 1);
end;

function binary(code : pointer_t) : pointer_t;
begin
  return code ^ (code >> 1) ^ (code >> 2);
end;

-- A bit that changed since the previous destination edge is captured either
-- before or after its change, chosen per bit by mask.
function capture(source : pointer_t; seen : pointer_t; mask : pointer_t) : pointer_t;
begin
  return source ^ ((source ^ seen) & mask);
end;

-- Only bits that changed can be captured late.
function changing(mask : pointer_t; source : pointer_t; seen : pointer_t) : boolean;
begin
  return ((source ^ seen) & mask) = mask;
end;

procedure step_pointer(var sync : pointer_sync_t; source : pointer_t; mask : pointer_t);
begin
  sync.stage2 := sync.stage1;
  sync.stage1 := capture(source, sync.seen, mask);
  sync.seen   := source;
end;

procedure step_flag(var sync : flag_sync_t; source : boolean; late : boolean);
begin
  sync.stage2 := sync.stage1;
  if source != sync.seen & late then
    sync.stage1 := sync.seen;
  else
    sync.stage1 := source;
  end;
  sync.seen := source;
end;

procedure clear_flag(var sync : flag_sync_t; value : boolean);
begin
  sync.stage1 := value;
  sync.stage2 := value;
end;

-- Each FIFO end is held by its own domain's reset directly and by the other
-- domain's reset through a synchronizer and one more register.
function write_reset() : boolean;
begin
  return video_reset.stage2 | write_held;
end;

function read_reset() : boolean;
begin
  return core_reset.stage2 | read_held;
end;

-- A reset is requested or has not yet finished at both FIFO ends.
function reset_window() : boolean;
begin
  return video_request | core_request | video_reset.stage2 | core_reset.stage2
       | write_reset() | read_reset() | !write_alive | !read_alive
       | !write_alive_sync.stage2 | !read_alive_sync.stage2;
end;

function fill() : pointer_t;
begin
  return (write_pointer + POINTERS - binary(read_gray_sync.stage2)) % POINTERS;
end;

-- ----------------------------------------------------------------------------
-- Projection framing
-- ----------------------------------------------------------------------------

procedure flush_projection();
begin
  run := 0;
  open := false;
  fresh := true;
  undefine first_word;
  undefine second_word;
  undefine current_sweep;
  undefine expected_index;
  undefine expect_header;
  undefine previous_sweep;
end;

procedure project(word : word_t);
begin
  if word.kind != DATA then
    if open then
      assert expect_header "data word lost inside a sweep";
    end;
    open := false;
    undefine current_sweep;
    undefine expected_index;
    undefine expect_header;
    if run = 0 then
      first_word := word;
    elsif run = 1 then
      second_word := word;
    else
      assert fresh "framing error without a reset";
      undefine first_word;
      undefine second_word;
    end;
    if run < 3 then
      run := run + 1;
    end;
  else
    if run = 2 then
      assert first_word.kind = HEADER0 & second_word.kind = HEADER1 "header words out of place";
      assert first_word.sweep = second_word.sweep "header words of two sweeps";
      assert word.sweep = first_word.sweep & word.index = 0 "first data word attributed to the wrong header";
      if !isundefined(previous_sweep) then
        assert first_word.sweep = (previous_sweep + 1) % SWEEPS "sweep lost";
      end;
      open := true;
      fresh := false;
      sweep_started := true;
      current_sweep := first_word.sweep;
      previous_sweep := first_word.sweep;
      expect_header := word.last;
      if word.last then
        undefine expected_index;
      else
        expected_index := 1;
      end;
    elsif run = 0 & open then
      assert !expect_header "data word after the last one of its sweep";
      assert word.sweep = current_sweep & word.index = expected_index "data word attributed to the wrong header";
      expect_header := word.last;
      if word.last then
        undefine expected_index;
      else
        expected_index := expected_index + 1;
      end;
    else
      assert fresh "data word discarded without a reset";
    end;
    undefine first_word;
    undefine second_word;
    run := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets of the two FIFO ends
-- ----------------------------------------------------------------------------

procedure reset_write_flops();
begin
  capture_valid := false;
  undefine capture_word;
  capture_late := false;
  pause := true;
  pause_count := STOP + 1;
  write_alive := false;
  read_gray_sync.stage1 := 0;
  read_gray_sync.stage2 := 0;
  clear_flag(read_alive_sync, false);
  write_pointer := 0;
end;

procedure discard_write_end();
var slot : pointer_t;
begin
  -- Words still ahead of a running read end may be read before it sees the
  -- reset. Everything else in the FIFO is gone.
  for i : slot_t do
    slot := (i + POINTERS - read_pointer) % DEPTH;
    if read_reset() | slot >= (write_pointer + POINTERS - read_pointer) % POINTERS then
      undefine storage[i];
    end;
  end;
end;

procedure reset_read_end();
begin
  read_pointer := 0;
  read_alive := false;
  write_gray_sync.stage1 := 0;
  write_gray_sync.stage2 := 0;
  clear_flag(write_alive_sync, false);
  for i : slot_t do
    undefine storage[i];
  end;

  -- A reset of either domain reaches the projection as a flush
  flush_projection();
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "power-up"
begin
  resets_left := RESETS;
  video_request := false;
  core_request := false;
  clear_flag(video_reset, false);   video_reset.seen := false;
  clear_flag(core_reset, false);    core_reset.seen := false;
  clear_flag(core_in_video, false); core_in_video.seen := false;
  clear_flag(video_in_core, false); video_in_core.seen := false;
  write_held := false;
  read_held := false;
  phase := 0;

  next_kind := HEADER0;
  next_sweep := 0;
  undefine next_index;
  fpga_count := 0;

  capture_valid := false;
  undefine capture_word;
  capture_late := false;
  pause := false;
  pause_count := 0;
  write_alive := true;
  write_pointer := 0;
  write_gray := 0;
  read_gray_sync.seen := 0;
  read_gray_sync.stage1 := 0;
  read_gray_sync.stage2 := 0;
  clear_flag(read_alive_sync, true); read_alive_sync.seen := true;
  undefine storage;

  read_pointer := 0;
  read_gray := 0;
  read_alive := true;
  write_gray_sync.seen := 0;
  write_gray_sync.stage1 := 0;
  write_gray_sync.stage2 := 0;
  clear_flag(write_alive_sync, true); write_alive_sync.seen := true;

  flush_projection();
  fresh := false;
  sweep_started := false;
end;

-- ----------------------------------------------------------------------------
-- Video clock edge: FPGA, capture register, FIFO write, pause
-- ----------------------------------------------------------------------------

ruleset offer : boolean; last : boolean; pointer_mask : pointer_t; alive_late : boolean do
rule "video edge"
  phase >= 2
  & (!offer | !pause | fpga_count <= STOP)
  & (!last | (offer & next_kind = DATA))
  & changing(pointer_mask, read_gray, read_gray_sync.seen)
  & (!alive_late | read_alive != read_alive_sync.seen)
==>
var
  reset_before : boolean;
  held         : pointer_t;
  word         : word_t;
  old_pause    : boolean;
  old_valid    : boolean;
  old_word     : word_t;
  old_late     : boolean;
begin
  sweep_started := false;
  reset_before := write_reset();
  held := fill();
  old_pause := pause;
  old_valid := capture_valid;
  if capture_valid then
    old_word := capture_word;
  end;
  old_late := capture_late;

  -- FPGA word of this edge
  if offer then
    word.kind := next_kind;
    word.sweep := next_sweep;
    if next_kind = DATA then
      word.index := next_index;
      word.last := last | next_index = MAX_DATA - 1;
    else
      undefine word.index;
      undefine word.last;
    end;
    switch next_kind
      case HEADER0:
        next_kind := HEADER1;
      case HEADER1:
        next_kind := DATA;
        next_index := 0;
      case DATA:
        if word.last then
          next_kind := HEADER0;
          next_sweep := (next_sweep + 1) % SWEEPS;
          undefine next_index;
        else
          next_index := next_index + 1;
        end;
    end;
    capture_valid := true;
    capture_word := word;
    capture_late := pause & pause_count = STOP + 1;
  else
    capture_valid := false;
    undefine capture_word;
    capture_late := false;
  end;

  if old_pause then
    if fpga_count <= STOP then fpga_count := fpga_count + 1; end;
  else
    fpga_count := 0;
  end;

  -- FIFO write
  if old_valid then
    if old_late | held = DEPTH then
      assert reset_window() "accepted word dropped";
    else
      storage[write_pointer % DEPTH] := old_word;
      write_pointer := (write_pointer + 1) % POINTERS;
    end;
  end;
  if reset_before then
    write_gray := 0;
  else
    write_gray := gray(write_pointer);
  end;

  -- pause and the count of edges it has been seen high
  if old_pause then
    if pause_count <= STOP then pause_count := pause_count + 1; end;
  else
    pause_count := 0;
  end;
  pause := !read_alive_sync.stage2 | held + (old_valid ? 1 : 0) >= THRESHOLD;
  write_alive := true;

  step_pointer(read_gray_sync, read_gray, pointer_mask);
  step_flag(read_alive_sync, read_alive, alive_late);
  write_held := core_in_video.stage2;
  step_flag(core_in_video, core_reset.stage2, false);
  step_flag(video_reset, video_request, false);
  if video_reset.stage2 then
    write_held := true;
  end;

  if write_reset() & !reset_before then
    discard_write_end();
  end;
  if write_reset() | reset_before then
    reset_write_flops();
  end;
  phase := 0;
end;
end;

-- ----------------------------------------------------------------------------
-- Core clock edge: FIFO read into the projection
-- ----------------------------------------------------------------------------

ruleset pop : boolean; pointer_mask : pointer_t; alive_late : boolean do
rule "core edge"
  phase < 3
  & changing(pointer_mask, write_gray, write_gray_sync.seen)
  & (!alive_late | write_alive != write_alive_sync.seen)
==>
var
  reset_before : boolean;
  word         : word_t;
begin
  sweep_started := false;
  reset_before := read_reset();

  if pop & !reset_before & write_alive_sync.stage2 & write_gray_sync.stage2 != gray(read_pointer) then
    assert !isundefined(storage[read_pointer % DEPTH].kind) "word read that was never written since the last reset";
    word := storage[read_pointer % DEPTH];
    undefine storage[read_pointer % DEPTH];
    read_pointer := (read_pointer + 1) % POINTERS;
    project(word);
  end;
  if reset_before then
    read_gray := 0;
  else
    read_gray := gray(read_pointer);
  end;
  read_alive := true;

  step_pointer(write_gray_sync, write_gray, pointer_mask);
  step_flag(write_alive_sync, write_alive, alive_late);
  read_held := video_in_core.stage2;
  step_flag(video_in_core, video_reset.stage2, false);
  step_flag(core_reset, core_request, false);
  if core_reset.stage2 then
    read_held := true;
  end;

  if read_reset() | reset_before then
    reset_read_end();
  end;
  phase := phase + 1;
end;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "video soft reset"
  resets_left > 0 & !video_request
==>
begin
  sweep_started := false;
  video_request := true;
  resets_left := resets_left - 1;
end;

rule "core soft reset"
  resets_left > 0 & !core_request
==>
begin
  sweep_started := false;
  core_request := true;
  resets_left := resets_left - 1;
end;

-- rst_n_i asserts every reset at once and is released through the same
-- synchronizers as the soft resets.
rule "chip reset"
  resets_left > 0
==>
begin
  sweep_started := false;
  video_request := true;
  core_request := true;
  resets_left := resets_left - 1;
  clear_flag(video_reset, true);
  clear_flag(core_reset, true);
  clear_flag(core_in_video, true);
  clear_flag(video_in_core, true);
  write_held := true;
  read_held := true;
  discard_write_end();
  reset_write_flops();
  reset_read_end();
end;

-- A soft reset lasts until both FIFO ends are in reset and the FPGA has seen
-- pause high for longer than its stop latency, as 200 ns guarantees.
rule "video reset release"
  video_request & write_reset() & read_reset() & fpga_count = STOP + 1
==>
begin
  sweep_started := false;
  video_request := false;
end;

rule "core reset release"
  core_request & write_reset() & read_reset() & fpga_count = STOP + 1
==>
begin
  sweep_started := false;
  core_request := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "FIFO never holds more than its depth"
  (write_pointer + POINTERS - read_pointer) % POINTERS <= DEPTH
  | reset_window();

liveness "sweeps keep starting" sweep_started;
