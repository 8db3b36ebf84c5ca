Protocol models
===============

Two protocols are model-checked with rumur before their RTL is written. The
first is the ownership of the lanes' two coefficient banks between the breaker
logic, the matrix loader and the lanes. The second is the UDP register bus with
its sequence numbers, replay and bulk transfers. Both models are in
``protocol/`` and run with ``make -C protocol``, which checks the design and
then the seeded faults. Each rule below that the RTL must follow has a directed
test case in ``tests/cases/protocol/``.

Bank ownership
--------------

The model (``bank_ownership.m``) has two breakers of one pole each, two banks
with a tag and a complete flag, a two-word slot, and the loader in three parts:
the SDRAM-side reader, a two-deep gray-pointer FIFO and the solver-side writer.
Time advances by step ticks. A healthy load ends within two steps, and a
command operates its contacts four steps after it arrives, which is the
shortest opening or closing time that the case compiler accepts (two load
times). Current zeros come at any step. The environment may also stop and
resume the case, reset either domain once, and end the case after a
configuration fault.

Rules decided
~~~~~~~~~~~~~

The plan leaves open what the loader does when commands overlap and when a
load is cut. We fixed the following, and the model passes with them.

* The target state has a breaker closed only while its contacts are closed and
  no command for it is pending. A matrix therefore never shows a pole closed
  that does not conduct. A close is loaded after its contacts make, and the
  pole is held closed by compensation until that state flips in.
* When the target changes, a load in progress or a resident standby state is
  replaced only if the new load can still be resident at every pending
  operating instant. Otherwise the standby is kept, it flips in at its
  instant, and the new target loads after that flip.
* A standby state that no longer moves every breaker it changes towards the
  target is discarded (``load_abort``) and is never flipped in.
* The flip comes at a step tick when the standby is complete, still useful,
  has no pole closed that does not conduct, and the active state is out of
  date (a closed pole has parted, or a made close is held by compensation).
* Every conducting pole that is open in the active state is held by
  compensation. With two three-pole breakers this is at most six poles.
* A load cut by a stop, a reset of either side of the crossing or a
  ``load_abort`` resets the whole crossing and clears the standby tag. The
  breaker logic then asks for its target again.
* After an SDRAM-domain reset the library is invalid. A load request then
  raises the configuration fault, and the host must end the case, reload the
  library and start again, because library writes are refused while a case
  runs.
* A case starts by loading the all-closed state and flipping it in at a tick.

With these rules two commands whose operating instants fall within one load
time (50.0 ms and 50.2 ms with a 0.5 ms load) load one state with both
breakers open, and both are served exactly. The plan's rule, one breaker
change per load, leaves the second state loading when the second breaker
parts, so a pole that reaches its zero in that window conducts on to its next
zero.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - the loader never writes the active bank
     - assertion on every write, invariant on the writer's bank
   * - a flip makes only a complete bank with the right data active
     - assertion at the flip
   * - the active bank holds the words of its tag
     - invariant
   * - every pole conducts exactly when the active state has it closed or
       compensation holds it
     - invariant
   * - no pole conducts past a zero unless a reset, stop or fault came since
       the last quiet state
     - invariant
   * - every command is served, the case reaching a quiet state (no command,
       arcing pole or compensation, active state equal to the target)
     - liveness, from every state after the one disturbance
   * - no state without a successor
     - deadlock detection (stuck)

A load that no reset, stop or fault has touched must end within its load time,
which the SDRAM arbiter guarantees, so the model holds the tick back for it.
A disturbed load gets no such bound.

Register bus
------------

The model (``register_bus.m``) has a host that runs a fixed program of six
operations: writes that arm and then disarm the outputs, a write that opens
bulk transfer 1, a bulk write of D1 to one address, a write that opens
transfer 2 and a bulk write of D2 to the same address. The host retries at
will. The network holds two packets each way and may lose, duplicate and
reorder any of them. One Ethernet-domain reset may come at any time.

The 32-bit sequence number is modelled modulo 4. A packet lives at most until
the host has consumed two more numbers (sequence or opening numbers), after
which it is lost. The review case needs exactly that lifetime, and with it a
delivered number lies between two behind and one ahead of the last executed
one, so modulo 4 keeps them apart. The real counter wraps only after
2^32 requests, far beyond any packet lifetime.

Rules decided
~~~~~~~~~~~~~

* Only the number one above the last executed one executes. A repeat of the
  last gets the stored reply, and any other number is dropped with a reply
  that gives the expected number.
* The last executed number and its reply are held beside the registers, in
  the domain that executes the write. An Ethernet-domain reset closes the
  session but keeps them, so a write in flight at the reset is neither lost
  nor executed twice.
* After an Ethernet-domain reset every request except a session open gets a
  no-session reply without effect. A session open has no side effect and its
  reply gives the last executed number, from which the host learns whether its
  write in flight executed.
* Every session open carries a new opening number, and the host uses only the
  reply that echoes it. Without this a delayed reply to an earlier open gave
  the host an old number.
* A bulk transfer is opened by a register write that sets its transfer
  number, so it is ordered with the writes. A bulk packet writes only if it
  carries the open transfer number, repeats inside the transfer write the
  same data again, and a packet of an earlier transfer is dropped without a
  reply. The host writes an address at most once per transfer.

The plan's bulk rule ("a repeated packet writes the same data again") fails:
a delayed D1 packet arriving after D2 is acknowledged overwrites D2.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - each write executes exactly once and in program order
     - assertion at execution
   * - the host's completed writes are executed, and at most the write in
       flight is executed beyond them
     - invariant
   * - the outputs are armed exactly while the arm write is the last executed
     - invariant
   * - the address never holds data older than the last bulk write the host
       saw acknowledged
     - invariant
   * - the host and the device agree on the last executed number after a
       session open
     - assertion in the host
   * - the host program can always finish
     - liveness, which also covers deadlock (deadlock detection is off because
       a finished run has no successor)

Results
-------

The runs below used rumur v2025.02.02 with the generated C compiled by
``cc -O2 -mcx16`` on 15 threads (``make -C protocol``).

.. list-table::
   :header-rows: 1

   * - Model
     - Variant
     - Result
     - States
     - Time
   * - bank ownership
     - design
     - pass
     - 403,401
     - 7 s
   * - register bus
     - design
     - pass
     - 416,499
     - 2 s
   * - bank ownership
     - 1, flip without the complete check
     - flip to an incomplete bank
     - 6
     - < 1 s
   * - bank ownership
     - 2, one-sided crossing reset (review case R3)
     - stale word counted, flip to a stale bank
     - 50
     - < 1 s
   * - bank ownership
     - 3, plan's overlap rule
     - pole conducts past a zero with no disturbance
     - 279
     - < 1 s
   * - bank ownership
     - 4, writer bank not taken from the tag
     - loader owns the active bank
     - 1
     - < 1 s
   * - register bus
     - 1, plan's bulk rule
     - stale bulk data
     - 51,117
     - < 1 s
   * - register bus
     - 2, anything but the last number executes (review case R7)
     - write executed out of order
     - 1,255
     - < 1 s
   * - register bus
     - 3, last number lost at the Ethernet-domain reset
     - write executed twice
     - 1,491
     - < 1 s

The verifier searches with several threads, so the state count at which a
seeded fault is found changes from run to run (for example 279 and 461 for
variant 3 of the bank model). The counts above are from one run.

``make -C protocol mutants`` fails if any seeded fault passes or fails for a
reason other than the one listed. A run past five minutes counts as a failure.

What the models leave out
-------------------------

* One pole per breaker and two breakers. The three poles of a breaker share its
  matrix state and differ only in their zeros, which the model covers with the
  one pole. The limit of six compensated poles is not exercised.
* One pole set per slot, covering every pole. The choice of ``load_poleset``
  and the port-matrix table are not modelled.
* A slot of two words and a FIFO two deep. Word order inside the slot is not
  checked beyond the word count, and the packing of nine 16-bit words is not
  modelled.
* Resets and stops are single atomic events with at most one per run. The
  cycle-level entry and release of the crossing reset is left to the
  testbench.
* A flip is decided and taken in the one step-tick rule, so a stop between a
  decision that flips and its tick is left to the solver testbench.
* The register bus has one register and one bulk address, a fixed host
  program, two packets in flight each way and a packet lifetime of two
  numbers. Reads, the solver and SDRAM register crossings, host restarts and
  the supervisor's host timeout are not modelled.
