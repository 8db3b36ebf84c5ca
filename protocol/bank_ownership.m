-- Matrix bank ownership between the breaker logic, the loader and the lanes.

-- SIZES
const
  BREAKERS      : 2;
  PATTERNS      : 4;   -- bit b set when breaker b is closed
  WORDS         : 2;   -- words of one slot
  FIFO_DEPTH    : 2;
  LOAD_TICKS    : 2;   -- a healthy load ends within this many steps
  OPERATE_TICKS : 4;   -- shortest opening or closing time, two load times
  DISTURBANCES  : 1;   -- resets, stops and faults in one run

  -- 0 is the design. The others are seeded faults kept for make mutants.
  --   1 flip without the complete check
  --   2 one-sided crossing reset
  --   3 overlap rule of the plan, one breaker change per load
  --   4 loader bank select not taken from the tag
  VARIANT : 0;

  GARBAGE : PATTERNS * WORDS;

type
  breaker_t : 0 .. BREAKERS - 1;
  pattern_t : 0 .. PATTERNS - 1;
  bank_t    : 0 .. 1;
  word_t    : 0 .. WORDS - 1;
  count_t   : 0 .. WORDS;
  data_t    : 0 .. GARBAGE;
  ptr_t     : 0 .. 2 * FIFO_DEPTH - 1;
  slot_t    : 0 .. FIFO_DEPTH - 1;
  timer_t   : 0 .. OPERATE_TICKS;
  age_t     : 0 .. LOAD_TICKS;

  contact_t : enum { CLOSED, ARCING, OPEN };
  command_t : enum { NONE, TRIP, CLOSE };
  case_t    : enum { STOPPED, STARTING, RUNNING, PAUSED };

var
  -- CASE AND BREAKERS
  case_state : case_t;
  contact    : array [breaker_t] of contact_t;
  command    : array [breaker_t] of command_t;
  timer      : array [breaker_t] of timer_t;     -- steps to the operating instant
  comp       : array [breaker_t] of boolean;     -- poles held closed by compensation
  fault      : boolean;                          -- configuration fault latched

  -- LANE BANKS
  active     : bank_t;
  tag_valid  : array [bank_t] of boolean;
  tag        : array [bank_t] of pattern_t;
  complete   : array [bank_t] of boolean;        -- standby_valid
  content    : array [bank_t] of array [word_t] of data_t;

  -- LOADER, SOLVER SIDE
  writer_busy  : boolean;
  writer_bank  : bank_t;
  writer_count : count_t;
  load_age     : age_t;

  -- REQUEST CROSSING AND SDRAM SIDE
  request_valid : boolean;
  request_slot  : pattern_t;
  reader_busy   : boolean;
  reader_slot   : pattern_t;
  reader_count  : count_t;
  library_valid : boolean;

  -- DATA CROSSING
  fifo : array [slot_t] of data_t;
  wp   : ptr_t;
  rp   : ptr_t;

  -- GHOSTS
  late        : boolean;   -- a pole conducted past a zero
  disturbed   : boolean;   -- reset, stop or fault since the last quiet state
  disturbance : 0 .. DISTURBANCES;

-- PATTERN HELPERS

function closed_in(p : pattern_t; b : breaker_t) : boolean;
begin
  if b = 0 then return p % 2 = 1; else return (p / 2) % 2 = 1; endif;
end;

function conducting(b : breaker_t) : boolean;
begin
  return contact[b] != OPEN;
end;

function active_closed(b : breaker_t) : boolean;
begin
  return tag_valid[active] & closed_in(tag[active], b);
end;

function word_of(p : pattern_t; w : word_t) : data_t;
begin
  return p * WORDS + w;
end;

function bank_holds(i : bank_t; p : pattern_t) : boolean;
begin
  for w : word_t do
    if content[i][w] != word_of(p, w) then return false; endif;
  endfor;
  return true;
end;

function occupancy() : ptr_t;
begin
  return (wp + 2 * FIFO_DEPTH - rp) % (2 * FIFO_DEPTH);
end;

function loading() : boolean;
begin
  return writer_busy | request_valid | reader_busy;
end;

-- BREAKER LOGIC TARGET

-- A breaker is closed in the target only while its contacts are closed and no
-- command is pending, so a matrix never shows a pole closed that does not
-- conduct. A made close is held by compensation until its state flips in.
function design_target() : pattern_t;
var p : pattern_t;
begin
  p := 0;
  if contact[0] = CLOSED & command[0] = NONE then p := p + 1; endif;
  if contact[1] = CLOSED & command[1] = NONE then p := p + 2; endif;
  return p;
end;

function wanted_closed(b : breaker_t) : boolean;
begin
  if command[b] = TRIP then return false; endif;
  if command[b] = CLOSE then return true; endif;
  return contact[b] = CLOSED;
end;

-- The plan loads one breaker change at a time on top of the active pattern,
-- taking a breaker whose contacts have already moved first.
function plan_target() : pattern_t;
var p : pattern_t;
var chosen : boolean;
begin
  p := tag[active];
  chosen := false;
  for b : breaker_t do
    if !chosen & command[b] = NONE & wanted_closed(b) != closed_in(p, b) then
      chosen := true;
      if wanted_closed(b) then p := p + (b + 1); else p := p - (b + 1); endif;
    endif;
  endfor;
  for b : breaker_t do
    if !chosen & wanted_closed(b) != closed_in(p, b) then
      chosen := true;
      if wanted_closed(b) then p := p + (b + 1); else p := p - (b + 1); endif;
    endif;
  endfor;
  return p;
end;

function target() : pattern_t;
begin
  if case_state = STARTING then return PATTERNS - 1; endif;
  if VARIANT = 3 then return plan_target(); endif;
  return design_target();
end;

-- A load in progress or a resident standby is replaced only if the new load
-- can still be resident at every pending operating instant.
function restart_allowed() : boolean;
begin
  if !tag_valid[1 - active] then return true; endif;
  if VARIANT = 3 then return false; endif;
  for b : breaker_t do
    if command[b] != NONE & timer[b] < LOAD_TICKS then return false; endif;
  endfor;
  return true;
end;

-- A standby state is worth keeping while every breaker it changes moves
-- towards the target.
function useful(p : pattern_t) : boolean;
var goal : pattern_t;
begin
  if tag_valid[active] & p = tag[active] then return false; endif;
  goal := target();
  for b : breaker_t do
    if closed_in(p, b) != active_closed(b) & closed_in(p, b) != closed_in(goal, b) then
      return false;
    endif;
  endfor;
  return true;
end;

function realizable(p : pattern_t) : boolean;
begin
  for b : breaker_t do
    if closed_in(p, b) & !conducting(b) then return false; endif;
  endfor;
  return true;
end;

function flip_due() : boolean;
begin
  if case_state = STARTING then return true; endif;
  for b : breaker_t do
    if active_closed(b) & contact[b] != CLOSED then return true; endif;
    if !active_closed(b) & contact[b] = CLOSED & command[b] = NONE then return true; endif;
  endfor;
  return false;
end;

function quiet() : boolean;
begin
  if case_state != RUNNING | loading() then return false; endif;
  if !tag_valid[active] then return false; endif;
  if tag[active] != design_target() then return false; endif;
  for b : breaker_t do
    if command[b] != NONE | contact[b] = ARCING | comp[b] then return false; endif;
  endfor;
  return true;
end;

-- CROSSING RESET

-- Either side's reset holds both sides, so the pointers and the request
-- mailbox return to zero together and the cut load loses its standby tag.
procedure reset_crossing(sdram_side_only : boolean);
begin
  wp := 0;
  request_valid := false;
  undefine request_slot;
  reader_busy := false;
  undefine reader_slot;
  undefine reader_count;
  if VARIANT = 2 & sdram_side_only then return; endif;

  rp := 0;
  if writer_busy then
    tag_valid[writer_bank] := false;
    undefine tag[writer_bank];
    complete[writer_bank] := false;
  endif;
  writer_busy := false;
  undefine writer_bank;
  undefine writer_count;
  undefine load_age;
end;

procedure clear_standby();
begin
  tag_valid[1 - active] := false;
  undefine tag[1 - active];
  complete[1 - active] := false;
end;

procedure reset_breakers();
begin
  for b : breaker_t do
    contact[b] := CLOSED;
    command[b] := NONE;
    undefine timer[b];
    comp[b] := false;
  endfor;
end;

procedure disturb();
begin
  disturbed := true;
  disturbance := disturbance + 1;
end;

-- LOAD REQUEST

-- The breaker logic requests in the same cycle as the change that calls for
-- a load, so every rule ends with this check.
procedure request_load();
begin
  if case_state != RUNNING & case_state != STARTING | fault then return; endif;

  if tag_valid[1 - active] & !useful(tag[1 - active]) & restart_allowed() then
    reset_crossing(false);
    clear_standby();
  endif;

  if !(tag_valid[active] & tag[active] = target())
     & !(tag_valid[1 - active] & tag[1 - active] = target())
     & restart_allowed() then
    if !library_valid then
      fault := true;
      disturbed := true;
    else
      reset_crossing(false);
      clear_standby();
      tag_valid[1 - active] := true;
      tag[1 - active] := target();
      writer_busy := true;
      if VARIANT = 4 then writer_bank := 0; else writer_bank := 1 - active; endif;
      writer_count := 0;
      load_age := 0;
      request_valid := true;
      request_slot := target();
    endif;
  endif;
end;

-- START

startstate "stopped"
begin
  case_state := STOPPED;
  reset_breakers();
  fault := false;
  active := 0;
  for i : bank_t do
    tag_valid[i] := false;
    undefine tag[i];
    complete[i] := false;
    for w : word_t do content[i][w] := GARBAGE; endfor;
  endfor;
  writer_busy := false;
  undefine writer_bank;
  undefine writer_count;
  undefine load_age;
  request_valid := false;
  undefine request_slot;
  reader_busy := false;
  undefine reader_slot;
  undefine reader_count;
  library_valid := true;
  for s : slot_t do fifo[s] := GARBAGE; endfor;
  wp := 0;
  rp := 0;
  late := false;
  disturbed := false;
  disturbance := 0;
end;

-- HOST

rule "host start"
  case_state = STOPPED & library_valid
==>
begin
  reset_breakers();
  case_state := STARTING;
  request_load();
end;

rule "host library reload"
  case_state = STOPPED & !library_valid
==>
begin
  library_valid := true;
  request_load();
end;

rule "host stop"
  case_state = RUNNING & disturbance < DISTURBANCES
==>
begin
  disturb();
  case_state := PAUSED;
  reset_crossing(false);
  clear_standby();
  request_load();
end;

rule "host run"
  case_state = PAUSED
==>
begin
  case_state := RUNNING;
  request_load();
end;

rule "host end after fault"
  fault & case_state != STOPPED
==>
begin
  case_state := STOPPED;
  reset_crossing(false);
  reset_breakers();
  for i : bank_t do
    tag_valid[i] := false;
    undefine tag[i];
    complete[i] := false;
  endfor;
  fault := false;
  request_load();
end;

-- COMMANDS

ruleset b : breaker_t do
  rule "trip command"
    case_state = RUNNING & contact[b] = CLOSED & command[b] = NONE
  ==>
  begin
    command[b] := TRIP;
    timer[b] := OPERATE_TICKS;
    request_load();
  end;

  rule "close command"
    case_state = RUNNING & contact[b] = OPEN & command[b] = NONE
  ==>
  begin
    command[b] := CLOSE;
    timer[b] := OPERATE_TICKS;
    request_load();
  end;
endruleset;

-- SDRAM READER

rule "reader accepts request"
  request_valid & !reader_busy
==>
begin
  reader_busy := true;
  reader_slot := request_slot;
  reader_count := 0;
  request_valid := false;
  undefine request_slot;
  request_load();
end;

rule "reader pushes word"
  reader_busy & occupancy() < FIFO_DEPTH
==>
begin
  if library_valid then
    fifo[wp % FIFO_DEPTH] := word_of(reader_slot, reader_count);
  else
    fifo[wp % FIFO_DEPTH] := GARBAGE;
  endif;
  wp := (wp + 1) % (2 * FIFO_DEPTH);
  if reader_count = WORDS - 1 then
    reader_busy := false;
    undefine reader_slot;
    undefine reader_count;
  else
    reader_count := reader_count + 1;
  endif;
  request_load();
end;

-- SOLVER-SIDE WRITER

rule "writer stores word"
  writer_busy & occupancy() != 0
==>
begin
  assert writer_bank != active "loader wrote the active bank";
  content[writer_bank][writer_count] := fifo[rp % FIFO_DEPTH];
  rp := (rp + 1) % (2 * FIFO_DEPTH);
  if writer_count = WORDS - 1 then
    complete[writer_bank] := true;
    writer_busy := false;
    undefine writer_bank;
    undefine writer_count;
    undefine load_age;
  else
    writer_count := writer_count + 1;
  endif;
  request_load();
end;

-- RESETS

rule "sdram domain reset"
  disturbance < DISTURBANCES
==>
begin
  disturb();
  library_valid := false;
  reset_crossing(true);
  request_load();
end;

rule "solver domain reset"
  disturbance < DISTURBANCES & case_state != STOPPED
==>
begin
  disturb();
  reset_crossing(false);
  case_state := STOPPED;
  reset_breakers();
  fault := false;
  for i : bank_t do
    tag_valid[i] := false;
    undefine tag[i];
    complete[i] := false;
  endfor;
  request_load();
end;

-- STEP TICK

-- Contacts move first, then the flip is decided, then the step's arcing
-- currents show which poles reached a zero. A load that no reset, stop or
-- fault has touched must end within its load time, which the SDRAM arbiter
-- guarantees, so the tick waits for it.
ruleset zero0 : boolean; zero1 : boolean do
  rule "step tick"
    (case_state = RUNNING | case_state = STARTING)
    & !(writer_busy & load_age = LOAD_TICKS - 1 & !disturbed)
    & (case_state = RUNNING | (!zero0 & !zero1))
  ==>
  var standby : bank_t;
  var zero : array [breaker_t] of boolean;
  begin
    zero[0] := zero0;
    zero[1] := zero1;

    -- OPERATING INSTANTS
    for b : breaker_t do
      if command[b] != NONE then
        timer[b] := timer[b] - 1;
        if timer[b] = 0 then
          if command[b] = TRIP then contact[b] := ARCING; else contact[b] := CLOSED; endif;
          command[b] := NONE;
          undefine timer[b];
        endif;
      endif;
    endfor;

    -- FLIP
    standby := 1 - active;
    if tag_valid[standby] & (complete[standby] | VARIANT = 1)
       & useful(tag[standby]) & realizable(tag[standby]) & flip_due() then
      assert complete[standby] & bank_holds(standby, tag[standby]) "flip to an incomplete or stale bank";
      active := standby;
      tag_valid[1 - active] := false;
      undefine tag[1 - active];
      complete[1 - active] := false;
      if case_state = STARTING then case_state := RUNNING; endif;
    endif;

    -- COMPENSATION
    for b : breaker_t do
      comp[b] := case_state = RUNNING & conducting(b) & !active_closed(b);
    endfor;

    -- CURRENT ZEROS
    for b : breaker_t do
      if zero[b] & contact[b] = ARCING then
        if comp[b] then
          contact[b] := OPEN;
          comp[b] := false;
        else
          late := true;
        endif;
      endif;
    endfor;

    if writer_busy & load_age < LOAD_TICKS - 1 then load_age := load_age + 1; endif;

    request_load();
    if quiet() & library_valid & !fault then
      late := false;
      disturbed := false;
    endif;
  end;
endruleset;

-- PROPERTIES

invariant "active bank holds its tagged state"
  case_state != RUNNING | (tag_valid[active] & bank_holds(active, tag[active]));

invariant "active bank never owned by the loader"
  !writer_busy | writer_bank != active;

invariant "network matches the breakers"
  case_state != RUNNING
  | forall b : breaker_t do
      conducting(b) = (active_closed(b) | comp[b]) & !(comp[b] & active_closed(b))
    endforall;

invariant "no pole conducts past a zero unless disturbed"
  !late | disturbed;

liveness "every command is served"
  quiet() | disturbance < DISTURBANCES;
