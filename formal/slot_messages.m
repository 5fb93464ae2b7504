-- ===========================================================================
-- slot_messages.m : slot table protocol, message level
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  COUNT_MOD  : 8;       -- trigger count modulus, 2^32 in the design
  COUNT_HALF : 4;       -- serial-number limit, 2^31 in the design
  LAST_AGE   : 4;       -- last replayed count dropped at this distance
  SLOTS      : 3;
  LINES      : 3;
  NOW        : 0;       -- count of the latest trigger
  CURRENT    : 0;       -- slot of the latest trigger
  STALE      : 8;       -- line holding nothing the checker follows
  HELD       : 9;       -- line of the pair the replay held at a preset
  NO_PREV    : 4;       -- checker age meaning no earlier pair within reach

type
  count_t  : 0..COUNT_MOD-1;
  data_t   : 0..HELD;
  age_t    : 0..NO_PREV;
  slot_t   : 0..SLOTS-1;
  choice_t : 0..SLOTS;
  eye_t    : scalarset(2);
  line_t   : 0..LINES-1;
  lines_t  : 0..LINES;

  -- The design marks a dropped entry BAD for the status registers. No
  -- decision reads the difference from FREE, so the model keeps it FREE.
  entry_state_t : enum { FREE, WRITING, COMPLETE };

  entry_t : record
    state : entry_state_t;
    count : count_t;
  end;

  writer_phase_t : enum { W_IDLE, W_GUARD, W_WRITE };

  writer_t : record
    phase   : writer_phase_t;
    count   : count_t;
    slot    : slot_t;
    line    : line_t;
    dropped : boolean;
  end;

  reader_phase_t : enum { R_IDLE, R_READING, R_DRAINED };

  reader_t : record
    phase   : reader_phase_t;
    slot    : slot_t;
    count   : data_t;
    line    : line_t;
    aborted : boolean;
  end;

var
  -- slot table
  entry         : array [slot_t] of array [eye_t] of entry_t;
  replay_active : boolean;
  replay_slot   : slot_t;
  replay_lines  : lines_t;
  last_valid    : boolean;
  last          : count_t;

  -- agents
  armed  : array [eye_t] of boolean;
  writer : array [eye_t] of writer_t;
  reader : reader_t;

  -- checker state, not part of the design
  memory     : array [slot_t] of array [eye_t] of array [line_t] of data_t;
  frame_good : array [slot_t] of array [eye_t] of boolean;
  replayed   : array [slot_t] of boolean;
  prev_age   : age_t;
  calm       : boolean;
  fresh      : boolean;

-- ---------------------------------------------------------------------------
-- Serial arithmetic
-- ---------------------------------------------------------------------------

function distance(a: count_t; b: count_t): count_t;
begin
  return (a + COUNT_MOD - b) % COUNT_MOD;
end;

function newer(a: count_t; b: count_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < COUNT_HALF;
end;

function eligible(n: count_t): boolean;
begin
  return !last_valid
         | (distance(n, last) >= 2 & distance(n, last) < COUNT_HALF);
end;

function pair_complete(r: slot_t): boolean;
begin
  return (forall e: eye_t do entry[r][e].state = COMPLETE end)
         & (forall e: eye_t do
              forall f: eye_t do entry[r][e].count = entry[r][f].count end
            end);
end;

function pair_count(r: slot_t): count_t;
var n: count_t;
begin
  for e: eye_t do
    n := entry[r][e].count;
  end;
  return n;
end;

-- ---------------------------------------------------------------------------
-- Checks
-- ---------------------------------------------------------------------------

function reading(s: slot_t): boolean;
begin
  return reader.phase = R_READING & reader.slot = s;
end;

function being_written(s: slot_t; k: line_t): boolean;
begin
  return exists e: eye_t do
           writer[e].phase = W_WRITE & writer[e].slot = s & writer[e].line = k
         end;
end;

procedure check_write(s: slot_t; k: line_t);
begin
  assert !(reading(s) & !reader.aborted & k >= reader.line)
    "line overwritten before the replay read it";
  assert !(reading(s) & k = reader.line) "line written while being read";
end;

procedure check_read(s: slot_t; k: line_t; n: data_t);
begin
  assert !being_written(s, k) "line read while being written";
  for e: eye_t do
    assert memory[s][e][k] = n "replayed line not written for its count";
  end;
end;

procedure check_pair(r: slot_t; n: count_t);
var age: count_t;
begin
  assert !replayed[r] "pair taken twice";
  replayed[r] := true;
  for e: eye_t do
    assert frame_good[r][e] "pair formed from a frame that was not good";
    for k: line_t do
      assert memory[r][e][k] = n "pair holds a line of another count";
    end;
  end;
  age := distance(NOW, n);
  assert age + 2 <= NO_PREV "pair older than the checker can follow";
  assert prev_age = NO_PREV | age + 2 <= prev_age
    "replayed counts not increasing by at least 2";
  prev_age := age;
end;

-- The selection rule restated with ages, which the checker knows without
-- wrap, so that the modular arithmetic of the design is checked against it.
function expected_slot(): choice_t;
var best: choice_t;
begin
  best := SLOTS;
  for r: slot_t do
    if pair_complete(r)
       & (prev_age = NO_PREV
          | distance(NOW, pair_count(r)) + 2 <= prev_age) then
      if best = SLOTS then
        best := r;
      elsif distance(NOW, pair_count(r)) < distance(NOW, pair_count(best)) then
        best := r;
      end;
    end;
  end;
  return best;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

procedure writer_idle(e: eye_t);
begin
  writer[e].phase := W_IDLE;
  undefine writer[e].count;
  undefine writer[e].slot;
  undefine writer[e].line;
  writer[e].dropped := false;
end;

procedure reader_idle();
begin
  reader.phase := R_IDLE;
  undefine reader.slot;
  undefine reader.count;
  undefine reader.line;
  reader.aborted := false;
end;

procedure replay_release();
begin
  replay_active := false;
  undefine replay_slot;
  undefine replay_lines;
  reader_idle();
end;

procedure entry_drop(s: slot_t; e: eye_t; state: entry_state_t);
begin
  entry[s][e].state := state;
  undefine entry[s][e].count;
end;

procedure clear_all();
begin
  for s: slot_t do
    for e: eye_t do
      entry_drop(s, e, FREE);
      frame_good[s][e] := false;
      for k: line_t do
        memory[s][e][k] := STALE;
      end;
    end;
    replayed[s] := false;
  end;
  replay_active := false;
  undefine replay_slot;
  undefine replay_lines;
  last_valid := false;
  undefine last;
  for e: eye_t do
    armed[e] := false;
    writer_idle(e);
  end;
  reader_idle();
  prev_age := NO_PREV;
  fresh := false;
end;

startstate "power-on"
begin
  clear_all();
  calm := false;
end;

-- Lines still to be read
function replay_needs(s: slot_t; k: line_t): boolean;
begin
  return reader.phase = R_READING & reader.slot = s & k >= reader.line;
end;

-- The checker forgets line contents that no correct step can read any more,
-- which keeps the state space small. Forgotten lines fail every data check.
procedure settle();
begin
  fresh := false;
  for s: slot_t do
    if exists e: eye_t do entry[s][e].state != COMPLETE end then
      replayed[s] := false;
    end;
    for e: eye_t do
      if entry[s][e].state = FREE then
        frame_good[s][e] := false;
      end;
      for k: line_t do
        if entry[s][e].state != COMPLETE & !replay_needs(s, k)
           & (entry[s][e].state = FREE
              | memory[s][e][k] != entry[s][e].count) then
          memory[s][e][k] := STALE;
        end;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Trigger
-- ---------------------------------------------------------------------------

-- Counts and slots are kept relative to the latest trigger, so a trigger
-- moves every stored count and slot back by one. The design uses only
-- differences and equality of counts, so this covers every absolute count,
-- the wrap included, and removes a 24-fold symmetry from the state space.
function older(n: count_t): count_t;
begin
  return (n + COUNT_MOD - 1) % COUNT_MOD;
end;

function before(s: slot_t): slot_t;
begin
  return (s + SLOTS - 1) % SLOTS;
end;

procedure advance();
var
  old_entry  : array [slot_t] of array [eye_t] of entry_t;
  old_memory : array [slot_t] of array [eye_t] of array [line_t] of data_t;
  old_good   : array [slot_t] of array [eye_t] of boolean;
  old_taken  : array [slot_t] of boolean;
begin
  old_entry := entry;
  old_memory := memory;
  old_good := frame_good;
  old_taken := replayed;
  for s: slot_t do
    replayed[before(s)] := old_taken[s];
    for e: eye_t do
      entry[before(s)][e] := old_entry[s][e];
      if !isundefined(old_entry[s][e].count) then
        entry[before(s)][e].count := older(old_entry[s][e].count);
      end;
      frame_good[before(s)][e] := old_good[s][e];
      for k: line_t do
        if old_memory[s][e][k] >= STALE then
          memory[before(s)][e][k] := old_memory[s][e][k];
        else
          memory[before(s)][e][k] := older(old_memory[s][e][k]);
        end;
      end;
    end;
  end;
  for e: eye_t do
    if writer[e].phase != W_IDLE then
      if !writer[e].dropped then
        writer[e].count := older(writer[e].count);
      end;
      writer[e].slot := before(writer[e].slot);
    end;
  end;
  if reader.phase != R_IDLE then
    if reader.count != HELD then
      reader.count := older(reader.count);
    end;
    reader.slot := before(reader.slot);
  end;
  if replay_active then
    replay_slot := before(replay_slot);
  end;
  if last_valid then
    last := older(last);
  end;
end;

-- A frame ends, or is cut by the watchdog, before the second trigger after
-- its own, so a writer never falls two counts behind.
function writers_in_step(): boolean;
begin
  return forall e: eye_t do
           writer[e].phase = W_IDLE | writer[e].dropped | writer[e].count = NOW
         end;
end;

rule "table: trigger"
  writers_in_step()
==>
begin
  advance();
  for e: eye_t do
    if entry[CURRENT][e].state = COMPLETE then
      entry_drop(CURRENT, e, FREE);
    end;
    armed[e] := true;
  end;
  if last_valid & distance(NOW, last) >= LAST_AGE then
    last_valid := false;
    undefine last;
  end;
  if prev_age < NO_PREV then
    prev_age := prev_age + 1;
  end;
  settle();
end;

-- ---------------------------------------------------------------------------
-- Writers
-- ---------------------------------------------------------------------------

-- A frame start asks for line 0, and a guard request for a later line
-- also reports the line before it as written. A frame that a preset has
-- dropped finds its entry BAD and is denied.
procedure guard(e: eye_t);
begin
  alias w: writer[e] do
    if entry[w.slot][e].state != WRITING then
      writer_idle(e);
    elsif replay_active & replay_slot = w.slot & replay_lines <= w.line then
      entry_drop(w.slot, e, FREE);
      writer_idle(e);
    else
      check_write(w.slot, w.line);
      frame_good[w.slot][e] := false;
      w.phase := W_WRITE;
    end;
  end;
end;

ruleset e: eye_t do

  rule "table: frame start"
    writer[e].phase = W_IDLE & armed[e]
  ==>
  begin
    armed[e] := false;
    alias x: entry[CURRENT][e] do
      assert x.state != WRITING "frame start on an entry being written";
      x.state := WRITING;
      x.count := NOW;
    end;
    writer[e].count := NOW;
    writer[e].slot := CURRENT;
    writer[e].line := 0;
    guard(e);
    settle();
  end;

  rule "table: line guard"
    writer[e].phase = W_GUARD
  ==>
  begin
    alias w: writer[e]; x: entry[writer[e].slot][e] do
      assert w.dropped | (x.state = WRITING & x.count = w.count)
        "guard request for a line the table does not expect";
      assert !w.dropped | x.state != WRITING
        "frame dropped by a preset still written";
    end;
    guard(e);
    settle();
  end;

  -- The frame end follows the last line at once, which leaves out nothing
  -- that the table can tell apart.
  rule "writer: line written"
    writer[e].phase = W_WRITE
  ==>
  begin
    alias w: writer[e]; x: entry[writer[e].slot][e] do
      if w.dropped then
        memory[w.slot][e][w.line] := STALE;
      else
        memory[w.slot][e][w.line] := w.count;
      end;
      if w.line + 1 < LINES then
        w.line := w.line + 1;
        w.phase := W_GUARD;
      elsif w.dropped then
        assert x.state != WRITING "frame dropped by a preset completes";
        writer_idle(e);
      else
        assert x.state = WRITING & x.count = w.count
          "frame end that the table does not expect";
        x.state := COMPLETE;
        frame_good[w.slot][e] := true;
        writer_idle(e);
      end;
    end;
    settle();
  end;

  -- A malformed frame, a lost sensor and a pixel domain reset all reach
  -- the table as a bad frame end, the reset through the capture FIFO reset.
  -- A line in progress is left looking complete, so that only the entry
  -- state keeps the frame out of a pair.
  rule "table: frame end bad"
    !calm & writer[e].phase != W_IDLE
  ==>
  begin
    alias w: writer[e]; x: entry[writer[e].slot][e] do
      if w.dropped then
        assert x.state != WRITING "frame dropped by a preset still written";
        if w.phase = W_WRITE then
          memory[w.slot][e][w.line] := STALE;
        end;
      else
        assert x.state = WRITING & x.count = w.count
          "frame end that the table does not expect";
        if w.phase = W_WRITE then
          memory[w.slot][e][w.line] := w.count;
        end;
        entry_drop(w.slot, e, FREE);
      end;
    end;
    armed[e] := false;
    writer_idle(e);
    settle();
  end;

end;

-- ---------------------------------------------------------------------------
-- Preset
-- ---------------------------------------------------------------------------

-- The preset leaves no count in the table. Every entry is freed or, while
-- written, made BAD, and last is dropped, so the value loaded is never
-- compared with a count from before it and the model keeps the count as it
-- is. The checker marks the lines of the pair that the replay holds and
-- starts the order check afresh.
rule "table: preset"
  !calm
==>
begin
  for s: slot_t do
    for e: eye_t do
      if entry[s][e].state != FREE then
        entry_drop(s, e, FREE);
      end;
    end;
  end;
  last_valid := false;
  undefine last;
  for e: eye_t do
    armed[e] := false;
    if writer[e].phase != W_IDLE then
      writer[e].dropped := true;
      undefine writer[e].count;
    end;
  end;
  if reader.phase != R_IDLE then
    for e: eye_t do
      for k: line_t do
        if memory[reader.slot][e][k] = reader.count then
          memory[reader.slot][e][k] := HELD;
        end;
      end;
    end;
    reader.count := HELD;
  end;
  prev_age := NO_PREV;
  settle();
end;

-- ---------------------------------------------------------------------------
-- Reader
-- ---------------------------------------------------------------------------

rule "table: pair select"
  reader.phase = R_IDLE
==>
var
  best : choice_t;
begin
  assert !replay_active "pair select that the table does not expect";
  best := SLOTS;
  for r: slot_t do
    if pair_complete(r) & eligible(pair_count(r)) then
      if best = SLOTS then
        best := r;
      elsif newer(pair_count(r), pair_count(best)) then
        best := r;
      end;
    end;
  end;
  assert best = expected_slot() "pair select differs from the selection rule";
  if best != SLOTS then
    check_pair(best, pair_count(best));
    replay_active := true;
    replay_slot := best;
    replay_lines := 0;
    last := pair_count(best);
    last_valid := true;
    reader.phase := R_READING;
    reader.slot := best;
    reader.count := pair_count(best);
    reader.line := 0;
    assert !being_written(best, 0) "line read while being written";
  end;
  settle();
  fresh := calm & best != SLOTS;
end;

rule "table: line read done"
  reader.phase = R_READING
==>
begin
  check_read(reader.slot, reader.line, reader.count);
  assert replay_active & replay_slot = reader.slot & replay_lines = reader.line
    "line read done that the table does not expect";
  if reader.aborted then
    replay_release();
  else
    replay_lines := reader.line + 1;
    if reader.line + 1 < LINES then
      reader.line := reader.line + 1;
      assert !being_written(reader.slot, reader.line)
        "line read while being written";
    else
      undefine reader.line;
      reader.phase := R_DRAINED;
    end;
  end;
  settle();
end;

rule "table: frame done"
  reader.phase = R_DRAINED
==>
begin
  assert replay_active & replay_slot = reader.slot
    "frame done that the table does not expect";
  replay_release();
  settle();
end;

-- An underrun and a clk_core reset both abort the frame on the core side.
-- A line read already issued to the SDRAM runs to its end first.
rule "table: abort"
  !calm & !reader.aborted & reader.phase != R_IDLE
==>
begin
  if reader.phase = R_READING then
    reader.aborted := true;
  else
    assert replay_active & replay_slot = reader.slot
      "abort that the table does not expect";
    replay_release();
  end;
  settle();
end;

-- ---------------------------------------------------------------------------
-- Resets and faults
-- ---------------------------------------------------------------------------

rule "reset: clk_sys"
  !calm
==>
begin
  clear_all();
  settle();
end;

rule "faults stop"
  !calm
==>
begin
  calm := true;
  settle();
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

liveness "replay takes a new pair once faults stop" calm & fresh;
