-- UDP register bus with sequence numbers, replay and bulk transfers.

-- SIZES
const
  SEQ_MOD   : 4;   -- sequence numbers modulo this
  AGE_LIMIT : 2;   -- a packet outlives at most this many executed writes
  CHANNEL   : 2;   -- packets in flight each way
  OPS       : 6;
  RESETS    : 1;   -- Ethernet-domain resets in one run

  -- 0 is the design. The others are seeded faults kept for make mutants.
  --   1 bulk rule of the plan, every bulk packet writes
  --   2 replay rule before review, anything but the last number executes
  --   3 replay state kept in the Ethernet domain and lost at its reset
  VARIANT : 0;

type
  seq_t      : 0 .. SEQ_MOD - 1;
  op_t       : 0 .. OPS - 1;
  index_t    : 0 .. OPS;
  executed_t : -1 .. OPS - 1;
  transfer_t : 0 .. 2;
  age_t      : 0 .. AGE_LIMIT;
  slot_t     : 0 .. CHANNEL - 1;

  request_kind_t : enum { OPEN, WRITE, BULK };
  reply_kind_t   : enum { OPENED, DONE, EXPECT, NO_SESSION, BULK_DONE };
  phase_t        : enum { OPENING, WORKING, FINISHED };

  request_t : record
    valid    : boolean;
    kind     : request_kind_t;
    seq      : seq_t;
    number   : seq_t;       -- opening number
    transfer : transfer_t;
    op       : op_t;        -- payload, named by the host operation that sent it
    age      : age_t;
  end;

  reply_t : record
    valid    : boolean;
    kind     : reply_kind_t;
    seq      : seq_t;
    number   : seq_t;
    transfer : transfer_t;
    age      : age_t;
  end;

var
  -- HOST
  phase : phase_t;
  next  : index_t;             -- operation being sent
  opening : seq_t;             -- number of the latest session open

  -- NETWORK
  requests : array [slot_t] of request_t;
  replies  : array [slot_t] of reply_t;

  -- DEVICE
  session  : boolean;          -- Ethernet-domain front end
  last     : seq_t;            -- last executed number
  armed    : boolean;
  transfer : transfer_t;       -- open bulk transfer
  memory   : 0 .. 2;           -- 0 empty, 1 D1, 2 D2
  resets   : 0 .. RESETS;

  -- GHOSTS
  executed : executed_t;       -- last operation executed
  memory_op : executed_t;      -- operation whose data the memory holds

-- HOST PROGRAM

-- Operations 0, 1, 2 and 4 are register writes (arm, disarm, open transfer
-- 1, open transfer 2) and 3 and 5 are bulk writes of D1 and D2 to one
-- address.
function is_write(k : op_t) : boolean;
begin
  return k != 3 & k != 5;
end;

function seq_of(k : op_t) : seq_t;
begin
  if k <= 2 then return (k + 1) % SEQ_MOD; endif;
  return 4 % SEQ_MOD;
end;

function transfer_of(k : op_t) : transfer_t;
begin
  if k = 3 then return 1; endif;
  return 2;
end;

-- number of the last write before operation k
function seq_before(k : index_t) : seq_t;
begin
  if k = 0 then return 0; endif;
  if is_write(k - 1) then return seq_of(k - 1); endif;
  return seq_of(k - 2);
end;

function last_bulk_done() : executed_t;
begin
  if next > 5 then return 5; endif;
  if next > 3 then return 3; endif;
  return -1;
end;

function last_write_done() : executed_t;
begin
  if next = 0 then return -1; endif;
  if is_write(next - 1) then return next - 1; endif;
  return next - 2;
end;

-- NETWORK HELPERS

function request_space() : boolean;
begin
  return exists i : slot_t do !requests[i].valid endexists;
end;

function reply_space() : boolean;
begin
  return exists i : slot_t do !replies[i].valid endexists;
end;

procedure clear_request(i : slot_t);
begin
  undefine requests[i];
  requests[i].valid := false;
end;

procedure clear_reply(i : slot_t);
begin
  undefine replies[i];
  replies[i].valid := false;
end;

procedure send_reply(kind : reply_kind_t; seq : seq_t; number : seq_t; t : transfer_t);
var done : boolean;
begin
  done := false;
  for i : slot_t do
    if !done & !replies[i].valid then
      replies[i].valid := true;
      replies[i].kind := kind;
      if kind = DONE | kind = EXPECT | kind = OPENED then replies[i].seq := seq; endif;
      if kind = OPENED then replies[i].number := number; endif;
      if kind = BULK_DONE then replies[i].transfer := t; endif;
      replies[i].age := 0;
      done := true;
    endif;
  endfor;
end;

-- A sequence or opening number is used again only after every packet that
-- carried it has left the network. Packets age by one for each number the
-- host consumes.
procedure age_packets();
begin
  for i : slot_t do
    if requests[i].valid then
      if requests[i].age = AGE_LIMIT then clear_request(i);
      else requests[i].age := requests[i].age + 1; endif;
    endif;
    if replies[i].valid then
      if replies[i].age = AGE_LIMIT then clear_reply(i);
      else replies[i].age := replies[i].age + 1; endif;
    endif;
  endfor;
end;

procedure complete_op();
begin
  if is_write(next) then age_packets(); endif;
  next := next + 1;
  if next = OPS then phase := FINISHED; endif;
end;

-- DEVICE ACTIONS

procedure execute(k : op_t);
begin
  assert k = executed + 1 | (k = executed + 2 & !is_write(executed + 1))
    "write executed twice or out of order";
  executed := k;
  if k = 0 then armed := true; endif;
  if k = 1 then armed := false; endif;
  if k = 2 then transfer := 1; endif;
  if k = 4 then transfer := 2; endif;
end;

procedure receive(r : request_t);
begin
  if r.kind = OPEN then
    session := true;
    send_reply(OPENED, last, r.number, 0);

  elsif !session then
    send_reply(NO_SESSION, 0, 0, 0);

  elsif r.kind = WRITE then
    if VARIANT = 2 then
      if r.seq = last then
        send_reply(DONE, r.seq, 0, 0);
      else
        execute(r.op);
        last := r.seq;
        send_reply(DONE, r.seq, 0, 0);
      endif;
    elsif r.seq = (last + 1) % SEQ_MOD then
      execute(r.op);
      last := r.seq;
      send_reply(DONE, r.seq, 0, 0);
    elsif r.seq = last then
      send_reply(DONE, r.seq, 0, 0);
    else
      send_reply(EXPECT, (last + 1) % SEQ_MOD, 0, 0);
    endif;

  -- A bulk packet writes only inside the transfer that is open now. Repeats
  -- inside it write the same data again, and a late packet of an earlier
  -- transfer is dropped without a reply.
  elsif r.kind = BULK then
    if r.transfer = transfer | VARIANT = 1 then
      if r.op = 3 then memory := 1; else memory := 2; endif;
      memory_op := r.op;
      send_reply(BULK_DONE, 0, 0, r.transfer);
    endif;
  endif;
end;

-- START

startstate "idle"
begin
  phase := OPENING;
  next := 0;
  opening := 0;
  for i : slot_t do
    clear_request(i);
    clear_reply(i);
  endfor;
  session := false;
  last := 0;
  armed := false;
  transfer := 0;
  memory := 0;
  resets := 0;
  executed := -1;
  memory_op := -1;
end;

-- HOST

rule "host sends"
  phase != FINISHED & request_space()
==>
var done : boolean;
begin
  done := false;
  for i : slot_t do
    if !done & !requests[i].valid then
      requests[i].valid := true;
      requests[i].age := 0;
      if phase = OPENING then
        requests[i].kind := OPEN;
        requests[i].number := opening;
      elsif is_write(next) then
        requests[i].kind := WRITE;
        requests[i].seq := seq_of(next);
        requests[i].op := next;
      else
        requests[i].kind := BULK;
        requests[i].transfer := transfer_of(next);
        requests[i].op := next;
      endif;
      done := true;
    endif;
  endfor;
end;

ruleset i : slot_t do
  rule "host receives"
    replies[i].valid
  ==>
  var r : reply_t;
  begin
    r := replies[i];
    clear_reply(i);

    -- Every open carries a new number, and only the reply that echoes it
    -- counts, because a late reply to an earlier open gives an old number.
    if r.kind = NO_SESSION & phase = WORKING then
      phase := OPENING;
      opening := (opening + 1) % SEQ_MOD;
      age_packets();

    -- The opening reply tells whether the write in flight at a reset
    -- executed, so the host neither loses it nor sends it twice.
    elsif r.kind = OPENED & phase = OPENING & r.number = opening then
      phase := WORKING;
      if is_write(next) & r.seq = seq_of(next) then
        complete_op();
      else
        assert r.seq = seq_before(next) "host and device disagree after opening";
      endif;

    elsif r.kind = DONE & phase = WORKING then
      if is_write(next) & r.seq = seq_of(next) then complete_op(); endif;

    elsif r.kind = BULK_DONE & phase = WORKING then
      if !is_write(next) & r.transfer = transfer_of(next) then complete_op(); endif;
    endif;
  end;
endruleset;

-- NETWORK

ruleset i : slot_t do
  rule "request delivered"
    requests[i].valid & reply_space()
  ==>
  var r : request_t;
  begin
    r := requests[i];
    clear_request(i);
    receive(r);
  end;

  rule "request lost"
    requests[i].valid
  ==>
  begin
    clear_request(i);
  end;

  rule "reply lost"
    replies[i].valid
  ==>
  begin
    clear_reply(i);
  end;

  ruleset j : slot_t do
    rule "request duplicated"
      requests[i].valid & !requests[j].valid
    ==>
    begin
      requests[j] := requests[i];
    end;

    rule "reply duplicated"
      replies[i].valid & !replies[j].valid
    ==>
    begin
      replies[j] := replies[i];
    end;
  endruleset;
endruleset;

-- RESET

-- The last number and its reply sit beside the registers they guard, so an
-- Ethernet-domain reset closes the session but keeps them.
rule "ethernet domain reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  session := false;
  if VARIANT = 3 then last := 0; endif;
end;

-- PROPERTIES

invariant "host view matches the device"
  executed >= last_write_done() & executed <= next;

invariant "outputs follow the last executed write"
  armed = (executed = 0);

invariant "no stale bulk data"
  memory_op >= last_bulk_done();

liveness "host program finishes"
  phase = FINISHED;
