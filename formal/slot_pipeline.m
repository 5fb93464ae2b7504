-- ===========================================================================
-- slot_pipeline.m : slot table state machine, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  COUNT_MOD  : 8;       -- trigger count modulus, 2^32 in the design
  COUNT_HALF : 4;       -- serial-number limit, 2^31 in the design
  LAST_AGE   : 4;       -- last replayed count dropped at this distance
  SLOTS      : 3;
  LINES      : 2;
  NOW        : 0;       -- count of the latest trigger
  CURRENT    : 0;       -- slot of the latest trigger
  STALE      : 8;       -- line holding nothing the checker follows
  HELD       : 9;       -- line of the pair the replay held at a preset
  NO_PREV    : 4;       -- checker age meaning no earlier pair within reach

  -- Parts that the driver can leave out to keep a run short
  OVERLAP    : 1;       -- a frame may end after the next trigger
  BAD_ENDS   : 1;       -- a frame may end bad
  PRESETS    : 1;       -- the count may be preset
  PROGRESS   : 1;       -- check that the replay takes new pairs
  CHECKS     : 1;       -- follow line contents and replayed pairs

  -- A frame whose START the table has not taken by the preset is ended at
  -- once by its writer
  FENCE      : 1;

type
  count_t  : 0..COUNT_MOD-1;
  data_t   : 0..HELD;
  age_t    : 0..NO_PREV;
  slot_t   : 0..SLOTS-1;
  choice_t : 0..SLOTS;
  eye_t    : scalarset(2);
  line_t   : 0..LINES-1;
  lines_t  : 0..LINES;
  input_t  : 0..2;
  event_t  : 0..4;

  -- The design marks a dropped entry BAD for the status registers. No
  -- decision reads the difference from FREE, so the model keeps it FREE.
  entry_state_t : enum { FREE, WRITING, COMPLETE };

  entry_t : record
    state : entry_state_t;
    count : count_t;
  end;

  -- Requests, as the clients hold them and the update stage carries them
  operation_t : enum {
    OP_NONE, OP_TRIGGER, OP_PRESET, OP_START, OP_GUARD, OP_END_GOOD,
    OP_END_BAD, OP_SELECT, OP_LINE_DONE, OP_RELEASE
  };

  -- Checker view of a frame against the latest preset
  epoch_t : enum { E_CURRENT, E_BEFORE, E_DROPPED };

  update_t : record
    op     : operation_t;
    eye    : eye_t;
    line   : line_t;
    grant  : boolean;
    retire : array [eye_t] of boolean;
    age    : boolean;
    slot   : choice_t;
    count  : count_t;
    epoch  : epoch_t;
  end;

  writer_phase_t : enum {
    W_IDLE, W_TAGGED, W_START, W_GUARD, W_ANSWER, W_WRITE, W_END_GOOD,
    W_END_BAD
  };

  writer_t : record
    phase : writer_phase_t;
    count : count_t;
    slot  : slot_t;
    line  : line_t;
    epoch : epoch_t;
  end;

  reader_phase_t : enum {
    R_IDLE, R_SELECT, R_ANSWER, R_READING, R_LINE_DONE, R_DRAINED, R_RELEASE
  };

  reader_t : record
    phase   : reader_phase_t;
    slot    : slot_t;
    count   : data_t;
    line    : line_t;
    aborted : boolean;
  end;

  read_t : record
    busy  : boolean;
    slot  : slot_t;
    count : data_t;
    line  : line_t;
  end;

var
  -- slot table
  entry         : array [slot_t] of array [eye_t] of entry_t;
  replay_active : boolean;
  replay_slot   : slot_t;
  replay_lines  : lines_t;
  last_valid    : boolean;
  last          : count_t;

  -- update stage, written at the end of the decide cycle
  update : update_t;

  -- trigger generator and the registers of the arbiter. The count of the
  -- generator is NOW, or NOW + 1 from its step to the update of its
  -- trigger, and is unknown from a preset to the update of the preset.
  gen_ahead       : boolean;
  gen_unknown     : boolean;
  trigger_request : boolean;
  preset_request  : boolean;
  count_moved     : boolean;
  near_current    : boolean;
  near_staged     : boolean;
  selected        : boolean;

  -- agents
  armed           : array [eye_t] of boolean;
  writer          : array [eye_t] of writer_t;
  reader          : reader_t;

  -- checker state, not part of the design
  sdram_read : read_t;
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

-- Slot held by the replay
function replay_holds(s: slot_t): boolean;
begin
  return ((reader.phase = R_READING | reader.phase = R_LINE_DONE)
          & reader.slot = s)
         | (reader.phase = R_ANSWER & update.op = OP_SELECT
            & update.slot = s);
end;

function being_written(s: slot_t; k: line_t): boolean;
begin
  return exists e: eye_t do
           writer[e].phase = W_WRITE & writer[e].slot = s & writer[e].line = k
         end;
end;

procedure check_write(s: slot_t; k: line_t);
begin
  assert !(replay_holds(s) & !reader.aborted
           & (reader.phase = R_ANSWER
              | (reader.phase = R_READING & k >= reader.line)
              | (reader.phase = R_LINE_DONE & k > reader.line)))
    "line overwritten before the replay read it";
  assert !(sdram_read.busy & sdram_read.slot = s & sdram_read.line = k)
    "line written while being read";
end;

procedure check_read(s: slot_t; k: line_t; n: data_t);
begin
  assert !being_written(s, k) "line read while being written";
  if CHECKS = 0 then
    return;
  end;
  for e: eye_t do
    assert memory[s][e][k] = n "replayed line not written for its count";
  end;
end;

-- A line read runs in the SDRAM until its last word is back, whatever the
-- reader does meanwhile.
procedure read_begin();
begin
  assert !being_written(reader.slot, reader.line)
    "line read while being written";
  sdram_read.busy := true;
  sdram_read.slot := reader.slot;
  sdram_read.count := reader.count;
  sdram_read.line := reader.line;
end;

procedure read_end();
begin
  check_read(sdram_read.slot, sdram_read.line, sdram_read.count);
  sdram_read.busy := false;
  undefine sdram_read.slot;
  undefine sdram_read.count;
  undefine sdram_read.line;
end;

procedure check_pair(r: slot_t; n: count_t);
var age: count_t;
begin
  if CHECKS = 0 then
    return;
  end;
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

procedure update_clear(var u: update_t);
begin
  u.op := OP_NONE;
  undefine u.eye;
  undefine u.line;
  undefine u.grant;
  undefine u.retire;
  undefine u.age;
  undefine u.slot;
  undefine u.count;
  undefine u.epoch;
end;

procedure writer_idle(e: eye_t);
begin
  writer[e].phase := W_IDLE;
  undefine writer[e].count;
  undefine writer[e].slot;
  undefine writer[e].line;
  writer[e].epoch := E_CURRENT;
end;

procedure reader_idle();
begin
  reader.phase := R_IDLE;
  undefine reader.slot;
  undefine reader.count;
  undefine reader.line;
  reader.aborted := false;
end;

procedure entry_drop(s: slot_t; e: eye_t);
begin
  entry[s][e].state := FREE;
  undefine entry[s][e].count;
end;

procedure clear_all();
begin
  for s: slot_t do
    for e: eye_t do
      entry_drop(s, e);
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
  update_clear(update);
  gen_ahead := false;
  gen_unknown := false;
  trigger_request := false;
  preset_request := false;
  count_moved := true;
  near_current := false;
  near_staged := false;
  selected := false;
  for e: eye_t do
    armed[e] := false;
    writer_idle(e);
  end;
  reader_idle();
  sdram_read.busy := false;
  undefine sdram_read.slot;
  undefine sdram_read.count;
  undefine sdram_read.line;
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
  return (reader.phase = R_ANSWER & update.op = OP_SELECT & update.slot = s)
         | (reader.phase = R_READING & reader.slot = s & k >= reader.line)
         | (reader.phase = R_LINE_DONE & reader.slot = s & k > reader.line);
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
-- Trigger count
-- ---------------------------------------------------------------------------

-- Counts and slots are kept relative to the latest trigger that the table
-- has updated, so the update of a trigger moves every stored count and slot
-- back by one. The design uses only differences and equality of counts, so
-- this covers every absolute count, the wrap included.
function older(n: count_t): count_t;
begin
  return (n + COUNT_MOD - 1) % COUNT_MOD;
end;

function before(s: slot_t): slot_t;
begin
  return (s + SLOTS - 1) % SLOTS;
end;

function gen_count(): count_t;
begin
  if gen_ahead then
    return (NOW + 1) % COUNT_MOD;
  end;
  return NOW;
end;

function gen_slot(): slot_t;
begin
  if gen_ahead then
    return (CURRENT + 1) % SLOTS;
  end;
  return CURRENT;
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
      if !isundefined(writer[e].count) then
        writer[e].count := older(writer[e].count);
      end;
      writer[e].slot := before(writer[e].slot);
    end;
  end;
  if !isundefined(reader.count) then
    if reader.count != HELD then
      reader.count := older(reader.count);
    end;
    reader.slot := before(reader.slot);
  end;
  if sdram_read.busy then
    if sdram_read.count != HELD then
      sdram_read.count := older(sdram_read.count);
    end;
    sdram_read.slot := before(sdram_read.slot);
  end;
  if replay_active then
    replay_slot := before(replay_slot);
  end;
  if last_valid then
    last := older(last);
  end;
  if prev_age < NO_PREV then
    prev_age := prev_age + 1;
  end;
  gen_ahead := false;
end;

-- After a preset no field of the table holds a count, so the value loaded
-- is never compared with a count from before it, and the model takes the
-- count it has. The lines of the pair that the replay holds are marked,
-- and the order check starts afresh.
procedure rebase();
begin
  if !isundefined(reader.count) then
    for e: eye_t do
      for k: line_t do
        if memory[reader.slot][e][k] = reader.count then
          memory[reader.slot][e][k] := HELD;
        end;
      end;
    end;
    reader.count := HELD;
  end;
  if sdram_read.busy then
    for e: eye_t do
      if memory[sdram_read.slot][e][sdram_read.line] = sdram_read.count then
        memory[sdram_read.slot][e][sdram_read.line] := HELD;
      end;
    end;
    sdram_read.count := HELD;
  end;
  for e: eye_t do
    if writer[e].epoch = E_BEFORE then
      writer[e].epoch := E_DROPPED;
      undefine writer[e].count;
    end;
  end;
  prev_age := NO_PREV;
  gen_unknown := false;
  gen_ahead := trigger_request;
end;

-- ---------------------------------------------------------------------------
-- Decide stage
-- ---------------------------------------------------------------------------

function writer_request(e: eye_t): operation_t;
begin
  switch writer[e].phase
    case W_START:    return OP_START;
    case W_GUARD:    return OP_GUARD;
    case W_END_GOOD: return OP_END_GOOD;
    case W_END_BAD:  return OP_END_BAD;
  else
    return OP_NONE;
  end;
end;

function reader_request(): operation_t;
begin
  switch reader.phase
    case R_SELECT:    return OP_SELECT;
    case R_LINE_DONE: return OP_LINE_DONE;
    case R_RELEASE:   return OP_RELEASE;
  else
    return OP_NONE;
  end;
end;

-- Trigger, retire the slot of the stepped count and age last with the
-- comparison registered in the cycle before
procedure decide_trigger(var u: update_t);
var near: boolean;
begin
  u.op := OP_TRIGGER;
  for e: eye_t do
    assert entry[gen_slot()][e].state != WRITING
      "trigger reaches an entry being written";
    u.retire[e] := entry[gen_slot()][e].state = COMPLETE;
  end;
  if selected then
    near := near_staged;
  else
    near := near_current;
  end;
  u.age := last_valid & !near;
  trigger_request := false;
end;

procedure decide_preset(var u: update_t);
begin
  u.op := OP_PRESET;
  preset_request := false;
end;

procedure decide_writer(e: eye_t; var u: update_t);
begin
  u.op := writer_request(e);
  u.eye := e;
  u.slot := writer[e].slot;
  if !isundefined(writer[e].count) then
    u.count := writer[e].count;
  end;
  u.line := writer[e].line;
  u.epoch := writer[e].epoch;
  switch writer[e].phase
    case W_START:
      u.grant := !(replay_active & replay_slot = writer[e].slot
                   & replay_lines <= writer[e].line);
      writer[e].phase := W_ANSWER;
    case W_GUARD:
      u.grant := entry[writer[e].slot][e].state = WRITING
                 & !(replay_active & replay_slot = writer[e].slot
                     & replay_lines <= writer[e].line);
      writer[e].phase := W_ANSWER;
    case W_END_GOOD, W_END_BAD:
      u.grant := entry[writer[e].slot][e].state = WRITING;
      writer_idle(e);
  end;
end;

procedure decide_reader(var u: update_t);
var best: choice_t;
begin
  u.op := reader_request();
  switch reader.phase
    case R_SELECT:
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
      assert !(update.op = OP_PRESET & best != SLOTS)
        "pair completed before a preset taken after it";
      assert CHECKS = 0 | best = expected_slot()
        "pair select differs from the selection rule";
      u.slot := best;
      if best != SLOTS then
        check_pair(best, pair_count(best));
        u.count := pair_count(best);
      end;
      reader.phase := R_ANSWER;
    case R_LINE_DONE:
      u.line := reader.line;
      if reader.aborted then
        reader.phase := R_RELEASE;
      elsif reader.line + 1 < LINES then
        reader.line := reader.line + 1;
        reader.phase := R_READING;
        read_begin();
      else
        undefine reader.line;
        reader.phase := R_DRAINED;
      end;
    case R_RELEASE:
      reader_idle();
  end;
end;

-- ---------------------------------------------------------------------------
-- Update stage
-- ---------------------------------------------------------------------------

procedure apply(u: update_t);
begin
  switch u.op
    case OP_NONE:

    case OP_TRIGGER:
      advance();
      for e: eye_t do
        if u.retire[e] then
          entry_drop(CURRENT, e);
        end;
      end;
      if u.age then
        last_valid := false;
        undefine last;
      end;

    -- COMPLETE and BAD entries become FREE and WRITING ones BAD, which the
    -- model keeps as FREE
    case OP_PRESET:
      for s: slot_t do
        for e: eye_t do
          if entry[s][e].state != FREE then
            entry_drop(s, e);
          end;
        end;
      end;
      last_valid := false;
      undefine last;
      rebase();

    -- A granted guard writes WRITING again, as the state machine does
    case OP_START, OP_GUARD:
      alias x: entry[u.slot][u.eye] do
        if u.op = OP_START then
          assert FENCE = 1 | u.epoch != E_DROPPED
            "frame tagged before a preset started after it";
          assert x.state != WRITING "frame start on an entry being written";
          x.state := WRITING;
          if isundefined(u.count) then
            -- a frame from before a preset, ended at once, so any count
            x.count := NOW;
          else
            x.count := u.count;
          end;
        else
          assert u.epoch = E_DROPPED | (x.state = WRITING & x.count = u.count)
            "guard request for a line the table does not expect";
        end;
        if u.grant & u.op = OP_START & u.epoch = E_DROPPED then
          -- the writer ends the frame without writing a line
          x.state := WRITING;
          writer[u.eye].phase := W_END_BAD;
        elsif u.grant then
          assert u.epoch != E_DROPPED
            "frame dropped by a preset still written";
          check_write(u.slot, u.line);
          frame_good[u.slot][u.eye] := false;
          x.state := WRITING;
          writer[u.eye].phase := W_WRITE;
        else
          entry_drop(u.slot, u.eye);
          writer_idle(u.eye);
        end;
      end;

    case OP_END_GOOD, OP_END_BAD:
      alias x: entry[u.slot][u.eye] do
        assert u.epoch = E_DROPPED | (x.state = WRITING & x.count = u.count)
          "frame end that the table does not expect";
        if u.op = OP_END_GOOD & u.grant then
          assert u.epoch != E_DROPPED "frame dropped by a preset completes";
          x.state := COMPLETE;
        elsif u.grant then
          entry_drop(u.slot, u.eye);
        end;
      end;

    case OP_SELECT:
      if u.slot != SLOTS then
        replay_active := true;
        replay_slot := u.slot;
        replay_lines := 0;
        last := u.count;
        last_valid := true;
        reader.phase := R_READING;
        reader.slot := u.slot;
        reader.count := u.count;
        reader.line := 0;
        read_begin();
      else
        reader_idle();
      end;

    case OP_LINE_DONE:
      assert replay_active & replay_lines = u.line
        "line read done that the table does not expect";
      replay_lines := u.line + 1;

    case OP_RELEASE:
      assert replay_active "release that the table does not expect";
      replay_active := false;
      undefine replay_slot;
      undefine replay_lines;
  end;
end;

-- ---------------------------------------------------------------------------
-- Agents
-- ---------------------------------------------------------------------------

-- A frame ends, or is cut by the watchdog, before the second trigger after
-- its own, and triggers are far apart, so only one is ever in flight. A
-- trigger between a preset and its update is left out. A frame dropped by
-- a preset no longer counts once its entry is BAD.
function trigger_allowed(): boolean;
begin
  return !gen_ahead & !gen_unknown
         & (forall e: eye_t do
              writer[e].phase = W_IDLE
              | (writer[e].epoch = E_DROPPED
                 & writer[e].phase != W_START & writer[e].phase != W_ANSWER
                 & entry[writer[e].slot][e].state != WRITING)
              | (writer[e].epoch != E_DROPPED & OVERLAP = 1
                 & writer[e].count = NOW)
            end);
end;

function preset_allowed(): boolean;
begin
  return PRESETS = 1 & !calm & !gen_unknown;
end;

-- Inputs of one cycle: 0 nothing, 1 the next normal step, 2 a fault. A
-- frame start is tagged while the window of the latest trigger is open.
function writer_input_allowed(e: eye_t; input: input_t): boolean;
begin
  switch input
    case 0: return true;
    case 1: return (writer[e].phase = W_IDLE & armed[e])
                   | writer[e].phase = W_WRITE;
    case 2: return BAD_ENDS = 1 & !calm & writer[e].phase = W_WRITE;
  end;
end;

function reader_input_allowed(input: input_t): boolean;
begin
  switch input
    case 0: return true;
    case 1: return sdram_read.busy | reader.phase = R_IDLE
                   | reader.phase = R_DRAINED;
    case 2: return !calm & !reader.aborted
                   & (reader.phase = R_READING | reader.phase = R_DRAINED);
  end;
end;

-- A tagged frame reaches the writer a cycle later, and its START request a
-- cycle after that, with the count and slot of the cycle of the tag.
-- A malformed frame, a lost sensor and a pixel domain reset all end the
-- frame bad, the reset through the capture FIFO reset. The line in
-- progress is left looking complete, so that only the entry state keeps
-- the frame out of a pair.
procedure writer_input(e: eye_t; input: input_t);
begin
  alias w: writer[e] do
    if input = 1 & w.phase = W_IDLE then
      armed[e] := false;
      w.phase := W_TAGGED;
      w.count := gen_count();
      w.slot := gen_slot();
      w.line := 0;
      w.epoch := E_CURRENT;
    elsif input = 1 then
      if w.epoch = E_DROPPED | CHECKS = 0 then
        memory[w.slot][e][w.line] := STALE;
      else
        memory[w.slot][e][w.line] := w.count;
      end;
      if w.line + 1 < LINES then
        w.line := w.line + 1;
        w.phase := W_GUARD;
      else
        frame_good[w.slot][e] := CHECKS = 1;
        w.phase := W_END_GOOD;
      end;
    elsif input = 2 then
      if w.epoch = E_DROPPED | CHECKS = 0 then
        memory[w.slot][e][w.line] := STALE;
      else
        memory[w.slot][e][w.line] := w.count;
      end;
      w.phase := W_END_BAD;
    end;
  end;
end;

-- An underrun and a clk_core reset both abort the frame on the core side.
-- A line read already issued to the SDRAM runs to its end first.
procedure reader_input(input: input_t; phase: reader_phase_t);
begin
  if input = 1 then
    if sdram_read.busy then
      read_end();
    end;
    -- an input meets the phase at the start of the cycle only
    if reader.phase != phase then
      return;
    end;
    switch reader.phase
      case R_IDLE:
        reader.phase := R_SELECT;
      case R_READING:
        if reader.aborted then
          reader.phase := R_RELEASE;
        else
          reader.phase := R_LINE_DONE;
        end;
      case R_DRAINED:
        reader.phase := R_RELEASE;
    end;
  elsif input = 2 then
    if reader.phase = R_DRAINED then
      reader.phase := R_RELEASE;
    else
      reader.aborted := true;
    end;
  end;
end;

-- The preset loads the count and closes the window. Every frame tagged
-- until then is a frame before the preset. One that has not reached its
-- writer's request is dropped by the writer, and one whose START has not
-- been taken is ended with END_BAD once the START is answered.
procedure preset_input(handed: array [eye_t] of boolean);
begin
  for e: eye_t do
    armed[e] := false;
    if FENCE = 1 & (handed[e] | writer[e].phase = W_TAGGED) then
      writer_idle(e);
    elsif writer[e].phase != W_IDLE & writer[e].epoch = E_CURRENT then
      writer[e].epoch := E_BEFORE;
    end;
  end;
  gen_unknown := true;
end;

-- ---------------------------------------------------------------------------
-- Clock
-- ---------------------------------------------------------------------------

-- Whether a cycle has a free choice: the order of a trigger and a preset
-- that wait together, or the comparison of an unknown count with last
function choice_open(): boolean;
begin
  return (gen_unknown & trigger_request
          & (last_valid | update.op = OP_SELECT))
         | (trigger_request & preset_request & update.op = OP_NONE
            & !count_moved);
end;

-- One clk_sys cycle. The arbiter serves the trigger and the preset, then
-- the replay, then the writers. The decide stage works on the state at the
-- start of the cycle, and the update stage writes at its end. The update of
-- a trigger moves the newly decided counts and slots as well.
procedure cycle(first: eye_t; second: eye_t; tick: boolean; preset: boolean;
                choice: boolean; first_input: input_t; second_input: input_t;
                reader_in: input_t);
var
  current      : update_t;
  next         : update_t;
  new_select   : boolean;
  reader_phase : reader_phase_t;
  tagged       : array [eye_t] of boolean;
begin
  current := update;
  update_clear(next);
  reader_phase := reader.phase;
  for e: eye_t do
    tagged[e] := writer[e].phase = W_TAGGED;
  end;

  -- decide
  if trigger_request | preset_request then
    -- The trigger reads last through a comparison registered in the cycle
    -- before, so it waits for a cycle after one in which the count did not
    -- move, and for an empty update stage. The preset waits the same way.
    -- Nothing else is accepted meanwhile.
    if update.op = OP_NONE & !count_moved then
      if trigger_request & !(preset_request & choice) then
        decide_trigger(next);
      else
        decide_preset(next);
      end;
    end;
  elsif update.op = OP_TRIGGER | update.op = OP_PRESET then
    -- A select would still see the pairs that the update is retiring, and
    -- a request of a writer the entries that it is dropping, so nothing is
    -- decided in this cycle.
  elsif reader_request() != OP_NONE then
    decide_reader(next);
  elsif writer_request(first) != OP_NONE then
    decide_writer(first, next);
  elsif writer_request(second) != OP_NONE then
    decide_writer(second, next);
  end;

  -- Registered comparisons of the count with last. Only a waiting trigger
  -- reads them, so the model keeps them at zero otherwise.
  if trigger_request | tick then
    selected := update.op = OP_SELECT & update.slot != SLOTS;
    near_current := last_valid
                    & (gen_unknown & choice
                       | !gen_unknown
                         & distance(gen_count(), last) < LAST_AGE);
    near_staged := selected
                   & (gen_unknown & choice
                      | !gen_unknown
                        & distance(gen_count(), update.count) < LAST_AGE);
  else
    selected := false;
    near_current := false;
    near_staged := false;
  end;
  count_moved := tick | preset;

  -- inputs
  for e: eye_t do
    if tagged[e] then
      writer[e].phase := W_START;
    end;
  end;
  writer_input(first, first_input);
  writer_input(second, second_input);
  reader_input(reader_in, reader_phase);
  if tick then
    trigger_request := true;
    gen_ahead := true;
    for e: eye_t do
      armed[e] := true;
    end;
  end;
  if preset then
    preset_request := true;
    preset_input(tagged);
  end;

  -- update
  new_select := current.op = OP_SELECT & current.slot != SLOTS;
  apply(current);
  if current.op = OP_TRIGGER then
    if !isundefined(next.count) then
      next.count := older(next.count);
    end;
    if !isundefined(next.slot) then
      if next.slot != SLOTS then
        next.slot := before(next.slot);
      end;
    end;
  end;
  if current.op = OP_PRESET & !isundefined(next.epoch) then
    if next.epoch = E_BEFORE then
      next.epoch := E_DROPPED;
    end;
  end;
  update := next;
  settle();
  fresh := calm & new_select;
end;

-- Events of the generator and free choices of one cycle: 0 none, 1 a
-- trigger, 2 a preset, 3 both, 4 the choice. A choice is only ever open
-- while the count is unknown or both requests wait, when neither a trigger
-- nor a preset can come.
function event_allowed(event: event_t): boolean;
begin
  switch event
    case 0: return true;
    case 1: return trigger_allowed();
    case 2: return preset_allowed();
    case 3: return trigger_allowed() & preset_allowed();
    case 4: return choice_open();
  end;
end;

ruleset first: eye_t; second: eye_t; event: event_t;
        first_input: input_t; second_input: input_t; reader_in: input_t do
  rule "clk_sys cycle"
    first != second
    & event_allowed(event)
    & writer_input_allowed(first, first_input)
    & writer_input_allowed(second, second_input)
    & reader_input_allowed(reader_in)
  ==>
  begin
    cycle(first, second, event = 1 | event = 3, event = 2 | event = 3,
          event = 4, first_input, second_input, reader_in);
  end;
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
  PROGRESS = 1 & !calm
==>
begin
  calm := true;
  settle();
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

liveness "replay takes a new pair once faults stop"
  PROGRESS = 0 | (calm & fresh);
