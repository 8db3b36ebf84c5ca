Mirabilite real-time simulator: interface
=========================================

The device is seen from outside at its pins and through the UDP register bus.
This note collects what a host, a card or a testbench can observe and gives
the outcome wherever two requests can meet on one address or resource. Each
format is defined once, in the chapter named in the tables, and is not
repeated here.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Defined in
   * - RGMII and PHY management
     - 15
     - host link chapter, "MAC and frames", "Interface timing budget" and
       "PHY management and supervision"
   * - SDRAM
     - 39
     - SDRAM chapter, "Controller", "Domain reset at the pins" and
       "Interface timing budget"
   * - Output links (two) and input link
     - 18
     - links chapter, "Frame", "Output link", "Input link" and "Interface
       timing budget"
   * - Output card heartbeats
     - 2
     - links chapter, "Input link"
   * - Isolated lines
     - 64
     - solver chapter, "Digital lines"
   * - Oscillator and PPS
     - 2
     - clocks chapter and solver chapter, "PPS discipline"

Every pin with its ball, bank and I/O standard is listed in the pin and bank
plan.

Host protocol
-------------

The host reaches the device over UDP on two ports, one for the register bus
and one for bulk transfers. The packet layouts, the operation codes, the
status codes, the two sessions (solver and SDRAM domains) and the sequence
and replay rules are in the host link chapter. The rules were model-checked
before the RTL was written and are summarized here because a host must follow
them.

* A request executes only if its number is one above the last executed
  number of its session. A repeat of the last number gets the stored reply
  again without a second bus access. Any other number is dropped with a reply
  that gives the expected number.
* After an Ethernet-domain reset only a session open is accepted. The replay
  state sits in the domain that executes the writes, so the last executed
  number survives an Ethernet-domain reset. Every open carries a fresh
  opening number, and the host uses only the reply that echoes it.
* A bulk transfer is opened by a sequenced request with a transfer number.
  A bulk packet writes only if it carries the open transfer number, and
  packets of other transfers are dropped without a reply.
* The host is declared lost, and the outputs go to their safe state, when no
  register-port request of either session has been accepted for
  ``HOST_TIMEOUT`` microseconds (0x0013, 100,000 after a solver-domain reset).
  Every request that passes the frame checks counts, whatever its number or
  status, so a host that talks only to the SDRAM session stays alive. Bulk
  packets do not count (solver chapter, "Host loss").

Register map
------------

The register bus addresses 32-bit words. The upper four bits of the 16-bit
word address select a block.

.. list-table::
   :header-rows: 1

   * - Block
     - Unit
     - Domain
     - Registers defined in
   * - 0x0
     - identification, scheduler, PPS discipline, supervisor
     - solver
     - solver chapter, "Registers"
   * - 0x1
     - breaker logic and digital I/O
     - solver
     - solver chapter, "Registers"
   * - 0x2
     - unused, reads 0
     - solver
     -
   * - 0x3
     - injection assembler
     - solver
     - solver chapter, "Registers"
   * - 0x4 to 0x7
     - machine engines
     - solver
     - engine chapter, "Register map"
   * - 0x8, 0x9
     - output stages 0 and 1
     - solver
     - analog I/O chapter, "Registers"
   * - 0xA
     - input demodulator
     - solver
     - analog I/O chapter, "Registers"
   * - 0xB
     - capture
     - solver
     - SDRAM chapter, "Capture"
   * - 0xC
     - SDRAM controller and bulk port
     - SDRAM
     - SDRAM chapter, "Registers"
   * - 0xD, 0xE
     - unused, read 0
     - solver
     -
   * - 0xF
     - reset control
     - solver
     - below

A request to an unused block is acknowledged by the register fabric and
reads 0.

.. list-table:: Block 0xF, reset control
   :header-rows: 1

   * - Word
     - Bits
     - Access
     - Function
   * - 0x000
     - 5:0
     - write 1 to start, read busy
     - timed reset request of one domain each: bit 0 solver, 1 SDRAM,
       2 output links (``sclk_tx``), 3 Ethernet transmit, 4 Ethernet receive,
       5 input link

A request bit holds its domain in reset for 256 solver cycles (3.4 us). It
rises 10 cycles after block 0xF sees the write, which is 6 cycles after the
acknowledge reaches the host link's sequencer (8 cycles before the register
fabric was pipelined). The sequencer has therefore taken the acknowledge and
recorded the write as executed before a solver or Ethernet-domain reset
begins. The reply is sent after that and takes longer than the lead, so such
a reset cuts it. For a solver-domain reset the controller answers port reset.
For an Ethernet transmit reset the reply is lost, and a repeat of the request
gets no session and, after an open, the stored reply, without a second reset.
The block itself is reset only by power-up and PLL_SYS lock. The effect of
each domain's reset is given in the clocks chapter, "Effect of one domain's
reset".

Register bus timing
-------------------

The host link's solver sequencer issues one register access at a time. The
register fabric registers the request at its root and decodes the block
there. Each unit then gets its own copy of the request, write bit, address
and write data through two register stages, and returns its acknowledge and
read data through two stages of its own. A reply stage passes read data only
beside an acknowledge, so an idle unit returns zero, and the root ORs the
replies of all units into a registered reply. No timed path runs from the
sequencer into a unit's decode or from a unit's read data into the
sequencer. A unit that serves several blocks has one copy, whose request is
set for any of them.

.. list-table:: One access, request in cycle 0
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``reg_req`` at the sequencer
   * - 1
     - request at the fabric root, block decoded
   * - 2
     - first stage of the unit's copy
   * - 3
     - ``reg_req`` at the unit
   * - 3 + L
     - ``reg_ack`` at the unit, L being the unit's own latency
   * - 4 + L, 5 + L
     - reply stages
   * - 6 + L
     - ``reg_ack`` and ``reg_rdata`` at the sequencer
   * - 2
     - ``reg_ack`` at the sequencer for a block with no unit, read data 0

The fabric adds 5 cycles to every access of a unit and 1 to an access of an
unused block. Inside the solver core the scheduler, the supervisor and the
breaker logic decode a registered copy of the bus of their own, which is
included in their L of 2. Their direct decode answered in 2 cycles. The sequencer takes an acknowledge up to cycle 255
(``ACK_TIMEOUT``) and otherwise ends the request with no ack. The table
gives each access's acknowledge with the direct decode used before and with
the pipeline.

.. list-table:: Acknowledge at the sequencer, cycles after the request
   :header-rows: 1
   :widths: 16 40 10 17 17

   * - Block
     - Access
     - L
     - Direct
     - Pipelined
   * - 0x0
     - every register
     - 2
     - 2
     - 8
   * - 0x1
     - words 0x000 to 0x002 and 0x500 to 0x51F (digital I/O)
     - 1
     - 2
     - 7
   * - 0x1
     - every other word (breaker logic)
     - 2
     - 2
     - 8
   * - 0x3
     - every register
     - 1
     - 2
     - 7
   * - 0x4 to 0x7
     - ``CONTROL``, ``ENGINE_START``, ``STATUS``, offsets that read zero,
       and every word of an entry before its last one
     - 2
     - 3
     - 8
   * - 0x4 to 0x7
     - last word of a ``P`` entry, parked while its entry is read
     - 2
     - 3
     - 8
   * - 0x4 to 0x7
     - last word of a program entry
     - 2 + hold
     - 3 + hold
     - 8 + hold
   * - 0x4 to 0x7
     - last word of a ``D`` entry, port map write
     - 2 + wait
     - 3 + wait
     - 8 + wait
   * - 0x4 to 0x7
     - read of the port map, ``P``, ``D`` or the program
     - 5 + wait
     - 6 + wait
     - 11 + wait
   * - 0x8, 0x9, 0xA, 0xB, 0xF
     - every register
     - 1
     - 2
     - 7
   * - 0x2, 0xD, 0xE
     - unused (0xC never reaches this bus)
     -
     - 1
     - 2

Without a hold or a wait every access is acknowledged by cycle 11, 244
cycles inside the time-out. The hold and the wait are the engines' (engine
chapter, "Register map"). The wait for ``BUSY`` low lasts up to the program's
length plus its 11-stage drain, about 500 cycles with the reference program,
whose ``END`` issues at step cycle 1,836, so such an access made while the
engines run can end with no ack, with either decode. The access still
completes in the engines, and the host's next access can then meet it there
(Contention). The host therefore makes these accesses only while no step can
start: with the scheduler stopped (``CONTROL`` 0x0002 bit 0 clear), as in the
case start, or from 26 us after the reply to the write that cleared the
engines' ``RUN``, once ``STATUS`` reads ``BUSY`` low. ``RUN`` clear alone is
not enough, because a step armed before the write still runs its program,
and a step lasts up to 1,877 cycles (25.03 us).

The order of accesses is the sequencer's, as before. It issues an access only
after the previous one has been acknowledged or has timed out, and a write
has taken effect in its unit when its acknowledge reaches the sequencer. A
read issued after a write therefore returns the written value, in the same
request or a later one.

The fabric is in the solver domain. A solver-domain reset clears every
request and acknowledge in it, so an access in flight is dropped wherever it
is. Its unit executes it only if the reset comes after cycle 3, and no
acknowledge from before the reset reaches the sequencer. The sequencer is
reset with the fabric, so the access is ended neither by an acknowledge nor
by the time-out, and the controller answers the request with port reset
(host link chapter, "Resets"). The fabric and the sequencer each take their
own copy of ``rst_solver``, which falls on the second edge after
``rst_solver`` itself. The first cycle after the reset is the first cycle
after the fabric's copy falls, and an access in it is served with the
latencies above. An access presented while only ``rst_solver`` has fallen is
lost without an acknowledge, which the sequencer cannot do because it leaves
reset on the same edge as the fabric.

``tests/top/run.sh`` (``make unit-top``) checks these figures on the fabric
with stand-in units and the reset control block: a write and a read back of
a word of every block, write-then-read order across units, every unused
block, a unit at the time-out and one past it, a solver-domain reset in each
of cycles 0 to 9 of a write with an access in the first cycle after each
release, and the reset lead and pulse of block 0xF. It also synthesizes the
fabric with ``synth_ecp5`` and checks with ``tools/check_fabric_copies.py``
that every unit keeps its own copy of the bus, and it fails unless four
faulty copies are caught (one request stage removed, read data not gated,
requests kept through a reset, and copies that synthesis merges).

Case start
----------

The host starts a case with the requests below, in this order, and never
restarts it. Requests to other blocks (capture, output stages, ``DOUT``) may
come between them. The image holds the case in a wait from ``START`` until the
tick that flips the initial state in. That tick is case step 0, the model's
step 0, and only from it are the engines armed and the steps counted. The
rules are in the solver chapter, "Breaker model", "Case start", and a load
that the SDRAM side refuses is in the SDRAM chapter, "Matrix loader".

.. list-table::
   :header-rows: 1
   :widths: 6 34 24 36

   * - Order
     - Host request
     - Waits for
     - Image
   * - 1
     - open on each session (0x0000 and 0xC000), then reads of 0xC000
     - 0xC000 bit 0 (``init_done``) set
     - SDRAM initialized, bulk port ready
   * - 2
     - with no case running, the library by bulk writes, then 0xC001 bit 0
       (library valid)
     - every bulk reply ok
     - 0xC000 bit 1 set, loads are served
   * - 3
     - the compiled case's register list, the engines' ``CONTROL`` words
       with ``RUN`` among them, while ``CONTROL`` (0x0002) bit 0 is clear
     - every write reply ok
     - tables written, no tick and no step
   * - 4
     - ``CASE_CONTROL`` (0x1007) bit 0, ``START``
     - reply ok
     - breakers in their initial state, event table rewound, tails ended,
       ``CASE`` bit 1 set, outputs safe, library writes refused from here
   * - 5
     - ``CONTROL`` (0x0002) bit 0 ``RUN``, with bit 1 ``PPS_ENABLE`` as
       needed
     - reply ok
     - ticks from the next cycle, the initial state asked for at the first
       decision and loading for about 16 steps, ``STEP_NUMBER`` 0,
       ``STATUS`` bit 3 set, engines idle, no overrun counted
   * - 6
     - reads of ``FAULT_NOW`` (0x0010), then ``REARM`` (0x0012), then a
       read of ``FAULT_LATCH`` (0x0011)
     - ``FAULT_NOW`` reads 0 before ``REARM``
     - ``FAULT_LATCH`` reads 0, ``fault_latched`` released, outputs still
       safe for the wait
   * - 7
     - reads of ``CASE`` (0x1006)
     - ``CASE`` bit 0 set
     - at the flip tick: case step 0 begins, the engines arm it if their
       ``RUN`` is set, ``STEP_NUMBER`` and the phase count from 0, ``CASE``
       bit 1 and ``STATUS`` bit 3 clear, and two cycles later the outputs
       follow the supervisor alone

The host may stop the case (``RUN`` clear) at any point of the wait, and the
load is asked for again when ``RUN`` is set. A load that the SDRAM side
refuses, or that an SDRAM-domain reset cuts, is a configuration fault at any
time: ``FAULT_LATCH`` (0x0011) bit 7 and bit 31 are set in the cycle after
``load_error``, the outputs are safe, and ``CASE`` bit 0 stays clear in the
wait. 0xC008 and 0xC009 give the count and the cause. The case must then be
ended (``RUN`` clear and ``CASE_CONTROL`` bit 1), the library rewritten and
the sequence taken up at order 2. The ``REARM`` of order 6 clears the
fault.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - Format
     - Defined in
   * - Number formats, solve and compensation arithmetic
     - data formats chapter
   * - Library slot layout and SDRAM map
     - data formats chapter and compiled case chapter
   * - Capture record
     - SDRAM chapter, "Capture"
   * - Link frame
     - links chapter, "Frame"
   * - Output sample code and demodulator injection
     - analog I/O chapter

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Requests that meet
     - Outcome
     - Defined in
   * - A library write from the host while a case runs
     - The bulk port refuses it and the reply carries status 7 (refused).
       Nothing is written.
     - host link chapter, "Bulk port"
   * - A host read of a capture record while it is being overwritten
     - The read returns the whole old record or the whole new one, never a
       mix. Which one is free. An SDRAM-domain reset in mid-write can leave
       one record torn, and the ring then restarts at record 0.
     - SDRAM chapter, "Capture"
   * - A capture record written while the host reads 0xC003 and 0xC004
     - Both move together when the record's last word is taken, so one read
       gives them for the same record. A bulk read sent after that read
       returns the record below 0xC004 whole.
     - SDRAM chapter, "Capture"
   * - A domain reset while a capture record is sent or written
     - The record is lost, and the ring carries no mark of it. After a
       solver-domain reset the ring runs on and no counter shows the loss.
       After an SDRAM-domain reset the ring restarts at record 0, and records
       lost in the crossing or during initialization are counted in 0xB004
       and 0xC005.
     - SDRAM chapter, "Capture"
   * - A node-select write (0xB001, 0xB002) while a capture record is sent
     - The record keeps the selects that its voltages were taken with, and
       the next record carries the new ones.
     - SDRAM chapter, "Capture"
   * - A ``SOLVE_SHIFT``, ``PORT_SHIFT`` or ``PHASE_STEP`` (0x0008) write
       while ``RUN`` is set
     - The write is refused and the register keeps its value. The reply
       carries status ok, and ``SHIFT_REFUSED`` (0x3002) records the refusal.
     - solver chapter, "Registers", "Shift writes while running"
   * - A register access while the logic behind it is in reset
     - The crossing refuses it and the reply carries status "port reset".
       After that domain's reset only a session open is accepted in its
       session.
     - host link chapter, "Resets"
   * - A breaker command while a load is in progress
     - The load in progress is replaced only if the new target can still be
       resident at every pending operating instant. Otherwise it completes,
       flips in at its instant, and the new target loads after the flip.
     - protocols chapter, "Bank ownership", "Rules decided"
   * - A host stop in mid-load
     - The whole loader crossing resets, the standby tag is cleared and the
       breaker logic requests its target again when the case resumes.
     - protocols chapter, "Bank ownership", "Rules decided"
   * - A host stop while a case waits for its initial state
     - The load is cut and asked for again once ``RUN`` is set. The steps stay
       at 0, and case step 0 is still the tick of the first flip.
     - solver chapter, "Breaker model", "Case start"
   * - A host stop while a decision is under way (step cycles 1,600 to
       about 1,775)
     - The decision runs to its end. It asks for its load only if ``RUN`` is
       set again before that end, and otherwise the first decision after
       ``RUN`` is set asks for it.
     - solver chapter, "Breaker model", "Flips and loads"
   * - A host stop from a decision that flips to its tick
     - The flip is dropped with the standby, and the decision's arcing set
       and conduct-on count are formed again for the active state. The first
       tick after ``RUN`` flips nothing. The load is asked for by that
       decision if ``RUN`` is set again before it ends, and otherwise by the
       first decision after ``RUN``, and the state flips in once that load is
       complete.
     - solver chapter, "Breaker model", "Flips and loads"
   * - A ``START`` while a decision is under way
     - The decision is dropped and writes back nothing that it read before
       ``START``. No fault is raised, and the next decision to start asks for
       the initial state.
     - solver chapter, "Breaker model", "Flips and loads"
   * - An input line enabled in the trip or close fields of two breakers
     - Both breakers weigh the command in the decision that takes the edge,
       each by its own rules, so one can take it while the other refuses it.
       Breakers with equal operating times move in the same step.
     - solver chapter, "Digital lines"
   * - An input edge while a case waits for its initial state
     - The edge stays latched and is taken by the decision for step 1, made
       in case step 0. The contacts move the operating time after step 1.
     - solver chapter, "Digital lines" and "Case start"
   * - Two breakers parting within one load time
     - One state with both breakers open is loaded, and every pole still
       carrying current is held by compensation until its own zero.
     - protocols chapter, "Bank ownership", "Rules decided"
   * - A bulk packet of an earlier transfer arriving late
     - It is dropped without a reply, so newer data is never overwritten.
     - host link chapter, "Bulk port"
   * - Two engines publishing element currents in the same cycle
     - Each word is queued and sent in engine order, engine 0 first.
     - engine chapter, "Element-current bus"
   * - A register request that reaches the engines while an earlier one is
       still pending there
     - The engines drop it. It is neither executed nor acknowledged, and
       the pending access completes and is acknowledged as it would alone.
       Behind the sequencer this happens only after a time-out on an access
       that waits for ``BUSY`` or the ``P`` queue (Register bus timing). If
       the pending access's acknowledge reaches the sequencer within the
       dropped access's 255 cycles, the sequencer takes it as the dropped
       access's own: the reply carries status ok, a read returns the pending
       access's read data (0 behind a write) and the request goes on with
       its next word. Otherwise the request ends with no ack (status 5) at
       that word. The host can't tell such an access from an executed one.
     - engine chapter, "Register map"
   * - An ``ENGINE_START`` or engine ``RUN`` write while a step is in
       progress
     - Both are taken at the next tick. The step in progress keeps its start
       and runs its program once, and every step uses the values that the
       registers hold in its tick cycle.
     - engine chapter, "Sequencer"
   * - A ``P`` or program write while the engines run
     - The entry is replaced whole in the first cycle in which no instruction
       reads it, so a step can use the old entry up to one instruction and
       the new one after it. A program write can land ahead of an earlier
       parked ``P`` write. ``D`` and port map writes wait for ``BUSY`` low,
       so no step sees them change.
     - engine chapter, "Register map"
   * - A ``DUT_BASE`` (0x3001) write while ``RUN`` (0x0002 bit 0) is set
     - Column ``j`` is read in step cycle ``10 j`` with ``DUT_BASE`` as it
       stands in that cycle, so the write applies from the next column read.
       In the step in which it lands, channel ``k`` is added at node
       old + ``k`` if that column is read before the write and at node
       new + ``k`` if that column is read after it, so for that step a
       channel can reach both nodes, one of them or neither. Every later
       step uses the new value. The host writes ``DUT_BASE`` only while
       ``RUN`` is clear, as in the case start.
     - solver chapter, "Injection assembler"
