Machine engines
===============

The four machine engines (``engine_array``) run the program of the engine
instruction set in the ``clk_solver`` domain. One sequencer and one program
memory feed four datapaths (``engine_core``) in lockstep, so the engines
differ only in their parameter, data and injection memories and in their
port maps. Every engine keeps its own copy of the 128 node voltages, snooped
from the V bus and indexed by node.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``clk``, ``rst``
     - 1, 1
     - in
     - ``clk_solver`` and its reset
   * - ``step_tick``, ``step_cycle``
     - 1, 11
     - in
     - step strobes; ``step_cycle`` is 0 in the ``step_tick`` cycle
   * - ``step_wait``
     - 1
     - in
     - the step waits for the case's initial state (solver core chapter,
       Case start)
   * - ``pole_zero``
     - 32
     - in
     - interrupted-pole flags from the breaker logic, read by ``STZ``
   * - ``vbus_valid``, ``vbus_node``, ``vbus_v0``, ``vbus_v1``
     - 1, 7, 36, 36
     - in
     - V bus
   * - ``pinj_rd``, ``pinj_addr``
     - 1, 7
     - in
     - partial injection read, shared by the four engines
   * - ``pinj_data0`` to ``pinj_data3``
     - 64 each
     - out
     - C32 partial of engines 0 to 3, one cycle after ``pinj_rd``
   * - ``ibus_valid``, ``ibus_index``, ``ibus_data``
     - 1, 8, 36
     - out
     - element-current bus
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 16, 32
     - in
     - register bus; ``reg_req`` is a one-cycle strobe
   * - ``reg_rdata``, ``reg_ack``
     - 32, 1
     - out
     - ``reg_rdata`` is valid in the ``reg_ack`` cycle
   * - ``overrun``
     - 1
     - out
     - one cycle, the cycle after a ``step_tick`` that found the program
       unfinished
   * - ``at_end``
     - 1
     - out
     - the step's ``END`` has issued, high until the next ``step_tick``
       (below)

The assembler reads the four partials of a node with one ``pinj_rd``, because
it adds them anyway. Requests outside blocks 0x4 to 0x7 are ignored.

Sequencer
---------

At every ``step_tick`` the sequencer arms the step if ``RUN`` is set and
``step_wait`` is low, so ``RUN`` written with the case's register list takes
effect at case step 0. In an armed step, instruction ``i`` is in the issue
register in step cycle ``ENGINE_START + i``, from where it goes to the four
engines. The fetch starts three cycles ahead, at step cycle
``ENGINE_START - 3``, so ``ENGINE_START`` must be at least 3. ``END`` stops
the fetch, and the two words fetched behind it are dropped. Codes 9 to 14 act
as ``NOP``.

``RUN`` and ``ENGINE_START`` are both taken at the tick. The sequencer copies
``ENGINE_START - 3`` at every ``step_tick`` and compares ``step_cycle`` with
the copy, so a step starts at the value held in its tick cycle, and a write
made during a step applies from the next tick on. A write therefore never
skips a step's start or starts its program a second time. A value of 3
starts the fetch in the tick cycle itself, from a flag that is set with the
register. Its copy is then 2,047, which ``step_cycle`` never reaches, because
a stopped scheduler holds ``step_cycle`` at 0 and a copy of 0 would restart
the program in every cycle of the stop.

A scheduler stop (``CONTROL`` 0x0002 bit 0 clear) holds ``step_cycle`` at 0
without a tick, so the step in progress stays armed. One that had not reached
its ``END`` is counted as an overrun at the first tick after the restart
(``overrun`` and ``STATUS`` bit 2), whatever ``RUN`` is by then, although the
scheduler counts none. The host clears the bit after such a restart.

``at_end`` is registered. With ``END`` at index ``i`` of the program it rises
in step cycle ``ENGINE_START + i + 1`` and stays high through the next
``step_tick`` cycle (``step_cycle`` 0), so a check made in the tick cycle sees
it. It falls in step cycle 1. A program that meets the instruction set's
``END`` limit of cycle 1,856 therefore raises ``at_end`` by cycle 1,856. In a
step that is not armed, and in a step that overruns, ``at_end`` stays low.
All four engines issue the same ``END``, so one output serves them.

``STZ`` samples the whole ``pole_zero`` word in its issue cycle, the cycle in
which it is in the issue register. The array registers the word there and
carries it two more stages, once for the four engines. Each engine reads its
pole number ``k = re(P[b])`` from port B of its own ``P``, which every ``STZ``
reads whatever its ``bsel``, and selects the flag in stage 2, where that read
arrives registered. The flag is ``pole_zero[k[4:0]]``, or low if ``k[5]`` is
set, and bits 17:6 of ``k`` and the ``a`` field are ignored. An ``STZ`` whose
flag is low leaves stage 2 of that engine as a ``NOP``, while the other
engines may clear their own words. Otherwise it goes down the pipeline as an
``STD`` of zero, so the cleared word obeys the same 10-cycle rule and the same
bypass as an ``STD``. The breaker logic raises a flag at the end of the
compensation phase, at step cycle 1,313 with 120 nodes, so every ``STZ`` of
a program that starts at the reset ``ENGINE_START`` of 1,356 sees it. With
126 nodes the flags rise at cycle 1,373, and ``ENGINE_START`` must be set
above it.

If ``step_tick`` comes before ``END`` has issued in an armed step, ``overrun``
is pulsed, the fetch stops, and the instructions already issued complete.
The new step starts from instruction 0 at its own ``ENGINE_START``. Clearing
``RUN`` lets the present step finish and arms no further step.

Port map
--------

The program names local ports, and each engine translates them through its
own port map of 128 entries of 7 bits. The map is held twice in distributed
RAM, because one instruction can read ``V`` on both operands. Both copies are
read in the issue cycle from the issue register, so the translation adds no
stage and the node arrives in stage 0 with the rest of the instruction.

* Copy A translates ``a[6:0]``, or ``dst[6:0]`` when the instruction is an
  ``INJ``, which reads no operand.
* Copy B translates ``b[6:0]``, and serves host reads while the array is
  idle.

The node addresses the ``V`` copy in stage 0. A node of 127 turns the ``V``
operand into the zero operand (``asel`` or ``bsel`` of 3) in stage 1, so the
V-bus word of node 127 is never read through the map. An ``INJ`` carries its
node in the ``dst`` field from stage 1, with bit 7 set when the node is 127.
Its ``PINJ`` read in stage 7 and its write in stage 10 use that node, and the
write of an engine whose node is 127 is suppressed. The other engines still
write their own entries. Two ports mapped to one node share its ``PINJ``
entry, so the instruction set's 10-cycle ``INJ`` rule applies per node.

The host writes and reads the map only while ``BUSY`` and ``CLEARING`` are
low, so every instruction of a step sees one map. A request that arrives
while the engines run waits, at most one program length.

Pipeline
--------

An instruction takes eleven stages after it issues. There is no stall and no
forwarding besides the D bypass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - issue
     - port map read
   * - 0
     - decode, P, D and V read addresses, D bypass compare
   * - 1
     - memory outputs registered, unmapped ``V`` operand turned to zero,
       ``INJ`` node into ``dst``, operand sources decoded one-hot
   * - 2
     - narrowing of the ``D[b]`` memory word (the bypass word arrives
       narrowed), operand select, ``STZ`` flag select
   * - 3
     - four 18 x 18 products, ``D[b] << shift`` for ``LDA`` and ``ADD``
   * - 4
     - product sums, with ``conj`` as a sign choice
   * - 5
     - ``ACC`` update with ``neg`` as a subtraction, ``ACC`` taken by
       ``STD``, ``INJ`` and ``PUB``, coarse shift by ``shift[5:3]``
   * - 6
     - fine shift by ``shift[2:0]``
   * - 7
     - rounding increment, ``PINJ`` read address of each engine's node
   * - 8
     - saturation to 36, 32 or 18 bits, zero word of ``STZ``, ``PINJ`` data
       registered
   * - 9
     - ``INJ`` sum, narrowed copy of the ``STD`` word
   * - 10
     - ``D``, ``PINJ`` and element-current queue written

The rounding uses ``rshr(x, s) = ((2x >>> s) + 1) >>> 1``, which equals the
format's definition for every ``s`` from 0 to 63. ``conj`` is applied by
choosing the signs of the ``b_im`` products, so ``b_im = -2^17`` is exact.
Because ``ACC`` is written and read in stage 5 only, instructions see it in
program order.

``neg`` acts the same way for ``MUL``, ``MAC``, ``LDA`` and ``ADD``. Stage 5
adds the inverted addend with a carry in, so the negation is taken over the
full 48 bits and wraps like the sum. The one case that can't be negated in
48 bits is ``LDA`` of ``D = -2^35`` at shift 12, which gives ``-2^47`` with or
without ``neg``.

The resulting latencies, against the instruction set's guarantees:

.. list-table::
   :header-rows: 1

   * - Case
     - Hardware
     - Instruction set
   * - ``D`` write (``STD``, ``STZ``) to read
     - seen at an issue distance of exactly 10 or more, older reads get
       the old word
     - 10
   * - ``INJ`` to ``INJ`` on one entry
     - 4 (read in stage 7, written in stage 10)
     - 10
   * - V-bus cycle of the mapped node to ``V`` read
     - 1 (written on the cycle after the bus)
     - 10
   * - ``END`` to last write
     - 11 cycles
     - ``END`` before cycle 1,856

The ``D`` read of an instruction issued exactly 10 cycles after a ``STD`` to
the same word falls on the edge of the write. A bypass then returns the new
word, because the EBR gives no defined value for that case. The memories are
marked ``no_rw_check`` so that yosys adds no collision logic of its own, and
their simulation model returns X on a collision, which the testbench would
see. A read issued earlier happens before the write, so the hardware keeps the
instruction set's rule that an earlier read returns the old value.

With ``END`` before cycle 1,856 the last ``PINJ`` write lands by cycle 1,866,
ahead of the shortest step of 1,873 cycles.

Operand fields wider than their memory use their low bits (``D`` 8, and 7
for the ports of ``V`` and ``INJ``). ``asel`` or ``bsel`` of 3 gives a zero operand.
``LDA`` and ``ADD`` use ``shift[3:0]``, and the shifted word wraps at 48 bits.

Element-current bus
-------------------

All four engines publish in the same cycle, so each ``PUB`` is queued and
sent as four bus words in engine order on consecutive cycles. The queue is
kept in the upper 256 entries of each engine's ``PINJ`` EBR, which has room
for it, and entry ``k`` of all four queues is written by the same ``PUB``.
A word for engine ``e`` carries ``index = (dst + 64*e) mod 256``.

A queued entry is read when the ``PINJ`` read port is free. With an empty
queue, the engine 0 word of a ``PUB`` issued in cycle ``c`` is on the bus in
cycle ``c + 15`` and the engine 3 word in ``c + 18``. The bus carries one
``PUB`` every four cycles. A program with at most 256 ``PUB`` never fills the
queue, because the queue drains in well under a step after ``END``. A
``PUB`` that finds the queue full is dropped and sets ``IBUS_OVERFLOW``.

Partial injection port
----------------------

The ``PINJ`` read port serves, in order of priority, an ``INJ`` in stage 7,
a ``pinj_rd`` and the element-current queue. The port is granted to all four
engines at once, and each engine puts its own node on the address of an
``INJ``. The write port serves the reset
clear, the zero written behind a ``pinj_rd``, and ``INJ`` or ``PUB`` in stage
10. The entry read by ``pinj_rd`` is cleared on the next edge. A second read
of it on that edge returns zero through a bypass.

A ``pinj_rd`` is served only while no instruction is in flight (``BUSY``
low). A read while busy returns zero, clears nothing and sets
``PINJ_REFUSED``. In a correct schedule the assembler reads between cycle
1,867 of one step and cycle 1,200 of the next, and the engines start after
the V bus, so the flag only shows a misconfigured ``ENGINE_START`` or a late
program.

Reset
-----

A reset stops the sequencer, empties the pipeline and the element-current
queue, clears ``ACC``, ``RUN``, ``at_end`` and the sticky flags, and loads
``ENGINE_START`` with 1,356. After the reset ends, ``PINJ`` is cleared and
every port map entry is loaded with 127, one entry a cycle, which takes 128
cycles (``CLEARING`` high). A ``pinj_rd`` in
that time returns zero, which is the value of every entry. No step may start
in that time, and in practice none can, because ``RUN`` is clear until the
host sets it.

``P``, ``D``, ``V`` and the program keep their contents through a reset, as
EBR contents can't be cleared without a walk of their own. The host reloads
``D`` with the initial states and the port maps before it sets ``RUN``
again. The array and each engine leave reset on the second edge after the
domain reset falls, through their own copies of it. A register request during
reset is lost, and one in the first cycle after the array leaves reset is
served.

Register map
------------

Blocks 0x4 to 0x7 belong to engines 0 to 3. The word offset within a block is
``reg_addr[11:0]``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ``CONTROL``
     - RW
     - bit 0 ``RUN``
   * - 0x001
     - ``ENGINE_START``
     - RW
     - bits 10:0, 3 to 2,047, reset 1,356, taken at each tick (Sequencer)
   * - 0x002
     - ``STATUS``
     - R, W1C
     - bit 0 ``BUSY``, 1 ``CLEARING``, 2 ``OVERRUN``, 3 ``PINJ_REFUSED``,
       4 ``IBUS_OVERFLOW``; bits 2 to 4 are sticky and cleared by writing 1
   * - 0x100 + k
     - ``PORT_MAP[k]``
     - RW
     - bits 6:0, node of local port ``k`` (0 to 127), reset 127
   * - 0x400 + 2k, 0x401 + 2k
     - ``P[k]``
     - RW
     - real, imaginary part, 18 bits sign-extended
   * - 0x800 + 4k to 0x803 + 4k
     - ``D[k]``
     - RW
     - real bits 31:0, real bits 35:32, imaginary bits 31:0, imaginary bits
       35:32; the upper words are sign-extended
   * - 0xC00 + 2k, 0xC01 + 2k
     - program word ``k``
     - RW
     - bits 31:0, bits 63:32

``CONTROL``, ``ENGINE_START``, ``STATUS`` and the program are common to the
four blocks, so a write through any block reaches the same register. The port
map, ``P`` and ``D`` belong to the block's own engine. Every other offset,
0x003 to 0x0FF and 0x180 to 0x3FF included, reads as zero and ignores
writes.

An entry of ``P``, ``D`` or the program is written whole by its last word
(``0x401 + 2k``, ``0x803 + 4k`` or ``0xC01 + 2k``), together with the words
of the same kind written just before it. The host therefore writes an
entry's words in increasing order.

Writes to ``P`` and the program are taken while the engines run, because the
write ports are free. A write lands in the first cycle in which no
instruction reads that entry, so every instruction sees the entry either
whole before or whole after the write. A ``P`` write that cannot land at once,
because stage 0 holds an instruction (``STZ`` included) whose ``a`` or ``b``
field equals the entry, is acknowledged at once and parked in a queue of 64
writes without a reset. Parked writes land in order, each in the first cycle
in which no instruction reads its entry. The program reads ``P`` for at most
511 cycles of a step and the host link needs at least 13 cycles an access, so
at most 40 writes can be waiting. With 64 writes parked, a further one waits
unacknowledged until a place frees. A program write is held while the same word
is being fetched. The order against the program is the host's, so a program
write can land ahead of a parked ``P`` write. Writes to ``D`` and all reads of ``P``, ``D`` and the
program wait until ``BUSY`` is low, at most one program length, and until the ``P`` queue is empty. Port map
accesses wait as well (see Port map).

The array serves one request at a time. A request is pending from the cycle
after it arrives up to the cycle in which its acknowledge is registered, so
a one-cycle control access is pending for one cycle and a read of an idle
array for four. A request that arrives while another is pending is dropped.
It is neither executed nor acknowledged, and its address and data are not
taken, so the pending request completes as it would alone and is
acknowledged once. A request that arrives in the cycle in which the pending
one's acknowledge is on ``reg_ack`` is served. The host link's sequencer
issues an access only after the previous one is acknowledged or has timed
out, so behind it requests meet only after a time-out, that is behind an
access that waits for ``BUSY`` or the ``P`` queue. What the host then sees
is in the interface description, "Contention".

Resources
---------

The instruction set lets both operands of one instruction come from the same
memory, so ``P``, ``D`` and ``V`` each need two read ports. An EBR in
512 x 36 mode has one read and one write port, so these memories are held
twice.

.. list-table::
   :header-rows: 1

   * - Memory
     - Organization
     - EBRs per engine
   * - ``P``
     - two copies of 512 x 36
     - 2
   * - ``D``
     - 256 x 72 for port B, narrowed 256 x 36 for port A
     - 3
   * - ``V``
     - two copies of 64 node pairs x 72
     - 4
   * - ``PINJ`` and element-current queue
     - 512 x 72
     - 2
   * - Port map
     - two copies of 128 x 7 in distributed RAM
     - 0
   * - Program, shared
     - 512 x 64
     - 2 for all four

This gives 46 EBRs for the four engines. The requirements' estimate of 12
does not allow for the second read ports, so the device total rises from 113
to 147 of the 208 EBRs (71%). Storing port A of ``D`` narrowed saves one EBR
per engine and takes the narrowing out of the port A read path.

Each engine has four MULT18X18D, 16 in all against the estimate of 24. An
instruction forms one exact complex product of C18 words, which is four real
18 x 18 products. ``conj`` and ``neg`` are sign choices in the adders, so no
operand grows past 18 bits, and the shift-frequency rotation is a ``MUL`` of
the program.

The out-of-context flow (``flow/ooc_engine.sh``) synthesizes the four
engines with ``synth_ecp5 -nowidelut``, keeping the five reset copies apart
as the full flow does, and places and routes them with
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context`` against
100 MHz, a third above the solver clock. It places and routes the seeds in
``SEEDS`` (1 and 2 unless set), two at a time, and fails if any seed misses
the target or leaves no timing report.

.. list-table::
   :header-rows: 1

   * - Resource (synthesis, working tree on ed2ab1f)
     - Four engines
     - Requirements' estimate
   * - LUT4 (CCU2C counted as two)
     - 12,722 (10,662 + 2 x 1,030)
     - 14,000
   * - ``TRELLIS_DPR16X4`` (port maps and ``P`` write queue, six LUT sites
       each)
     - 176 (128 + 48)
     -
   * - Flip-flops
     - 8,724
     -
   * - EBR
     - 46
     - 12
   * - MULT18X18D
     - 16
     - 24

With the 1,056 LUT sites of the distributed RAM the engines take about
13,800 LUT sites, inside the estimate of 14,000.

The slowest paths leave an EBR, whose clock-to-output time is 5.05 ns in the
speed 7 model, so every EBR output goes straight into a register, except the
``pinj_data`` outputs that the contract places one cycle after ``pinj_rd``.
Most signals that the array fans out to the four engines leave a register
of their own: the issued word with its ``INJ`` decode for the port map read,
``BUSY``, the host's entry address, which is decoded when the request is
taken, the ``P`` and ``D`` write enables of each engine, and the ``PINJ``
port decodes of stages 7 and 10, registered from stages 6 and 9. The issue
valid, the port map write and the ``PINJ`` port addresses and write strobe
still pass a gate or a multiplexer in the array. ``BUSY`` is
registered from the next state of each of its terms (fetch, program read,
issue and stages 0 to 9), so it equals their OR in every cycle. Stage 1
decodes each operand's source one-hot, and the bypass word of a ``D`` write
arrives narrowed from stage 9, so stage 2 narrows only the word read from
``D`` and ends in an AND-OR select. Stage 9 narrows the host's ``D`` word and
the stored word separately and selects between them afterwards. None of
this moves an instruction, a host access or a port slot. The step start
compares ``step_cycle`` with the copy taken at the tick in six kept slices of
two bits, so no subtractor is left ahead of it, and the start decode maps
into four LUT levels and the registers it feeds into five, against five and
six with a carry chain when the compare took ``ENGINE_START - 3`` directly
(``synth_ecp5 -nowidelut`` of the engines, working tree on 553c1ed).

.. list-table::
   :header-rows: 1

   * - Design
     - Routed
     - Worst path
   * - 0115f8d, reset copies merged by synthesis
     - seeds 1 to 3 103.72, 101.33, 104.19 MHz
     - ``D`` bypass select through the 72-bit bypass multiplexer and the
       narrowing of ``D[b]`` into ``opb3`` (9.60 to 9.87 ns, 1.50 to 1.71 ns logic)
   * - working tree on 0115f8d
     - seed 1 not routed (stopped after 110 minutes in the router), seeds 2
       and 3 116.50, 116.33 MHz
     - stage 8 saturation into the stored word (8.58 ns), host read
       multiplexer from ``req_engine`` into ``reg_rdata`` (8.60 ns)
   * - 553c1ed, parked ``P`` write queue
     - seed 2 100.97 MHz, seed 3 91.35 MHz
     - queue head through the first parked entry, its operand compare and
       the parking decision into the queue's write enable (9.90 and
       10.95 ns, ten levels)
   * - working tree on 553c1ed, ``ENGINE_START`` taken at the tick
     - seed 2 93.35 MHz, seed 3 95.10 MHz
     - the same path (10.71 and 10.52 ns)
   * - working tree on ed2ab1f, head of the ``P`` write queue in a register
     - seeds 1, 3 and 4 106.46, 114.56, 115.47 MHz, seed 2 not routed
       (router stopped after 5.6 hours)
     - stage 9 narrowing into ``d_narrow10`` (9.39 ns), stage 8 saturation
       into ``word_im9`` (8.73 ns), ``BUSY`` through the assembler read grant
       and the element-current queue pop into its count (8.66 ns)

The parked writes stay in LUT RAM, and the entry at the head of the queue is
also held in a register of its own. It takes the request when a write parks
in an empty queue or in the cycle in which the last parked write lands, and
the LUT RAM entry behind the head when the head lands. The head's entry and
the request's entry are compared with the issued word's ``a`` and ``b``
fields straight from flip-flops. Every last ``P`` word is written into the
tail slot without waiting for the parking decision, because that slot is free
or, with 64 writes parked, holds the head, whose copy is in the register. The
deepest path of the queue is then six LUT levels into the tail pointer,
against ten through the LUT RAM read into its write enable before, and no
write lands in another cycle (out-of-context run record, "Engines with the
head of the ``P`` write queue in a register").

Out of context the clock is routed on fabric. On a loaded host one seed
takes 15 minutes to well over an hour, most of it in the router. The estimate after
placement is not a verdict, because nextpnr's placer uses a coarse delay
model. Only the routed figure decides.

Verification
------------

``tests/engine/run_tests.sh`` lints the three files, builds the scripts from
the Python reference interpreter (``engine_ref.py``) and runs them in the
Icarus testbench side by side. The testbench drives the step strobes, the
V bus, ``pole_zero`` and the register bus from the script and compares every
element-current word, ``PINJ`` read, register read, ``at_end`` sample and
overrun count with the reference. It counts every acknowledge, and one that
no access of the script waits for fails the case. Every engine gets its own
random ``P`` and ``D`` contents and its own port map, so a lockstep fault
shows as a mismatch in one engine. The reference refuses a case that reads ``V`` before its
mapped node's first allowed cycle or that breaks the 10-cycle ``INJ`` rule on
a node.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``operands``
     - every ``asel``, ``bsel``, ``conj`` and ``neg``, narrowing edges, shifts
       above the valid range
   * - ``arithmetic``
     - rounding and saturation at every output width, the 48-bit wrap
   * - ``negate``
     - ``LDA`` and ``ADD`` with ``neg`` at shifts 0, 1, 11 and 12 from the
       extreme data words, ``-2^47 - 1`` and ``-2^47 - (-2^47)``
   * - ``timing``
     - ``D`` reads at every distance from a write, ``V`` at the first
       allowed cycle, ``INJ`` 10 apart, a ``PUB`` burst
   * - ``pole_zero``
     - ``STZ`` with a different pole in each engine, ``k[5]`` set in some,
       bits 17:6 of ``k``, ``a`` and ``bsel`` ignored, the flag changing in
       the issue cycle and one cycle either side, reads 9, 10 and 11
       instructions later on both ``D`` ports, ``STD`` and ``STZ`` to one
       word on consecutive instructions, four steps with different flag words
   * - ``random1`` to ``random3``
     - random programs of every code, ``STZ`` included, with random flag words
       changing during the step
   * - ``port_map``
     - a different map in each engine with entries of 127, each ``V`` read at
       the first cycle its mapped node allows, two ``V`` operands on
       different nodes, ``INJ`` of two engines into one node and of two ports
       into one node, map writes between steps, and writes to 0x100 to
       0x102 and to the unused offsets while ``RUN`` is set
   * - ``live_writes``
     - ``P`` and program writes while the engines run, with ``STZ`` reading
       the held ``P`` entry through ``b`` only
   * - ``park_queue``
     - ``P`` writes of all four engines before the start, in the fetch, at
       once in mid-run and after ``END``, a write parked in an empty queue,
       70 writes behind an entry that the first 300 instructions hold, so
       the queue fills and the next write waits for a place, the drain past
       instructions that hold and free entries, a write that parks in the
       cycle in which the only parked one lands, and ``NOP`` and code 9
       words whose fields name a parked entry; the reference lands each
       write by the rules of the register map, and the final ``P`` contents
       are read back
   * - ``control``
     - overrun, a refused ``pinj_rd``, a reset in mid-run and accesses in the
       first cycle after the array leaves it, the map loaded with 127 by the
       reset
   * - ``reset``
     - three resets one instruction apart while ``STD``, ``STZ`` and ``INJ``
       fill the issue register and every stage, each followed by a read of
       every ``D`` word and every ``PINJ`` entry and by a step that publishes
       and stores ``ACC`` before writing it
   * - ``overlap``
     - requests that meet a pending one, each checked by its acknowledges,
       the read data of the last and a read back: the next cycle after a
       control write and after a ``P`` read with the array idle, the last
       pending cycle of a ``D`` read and the acknowledge cycle of a ``D`` read
       and of a control write, a ``P`` write, a ``RUN`` clear and an
       ``ENGINE_START`` write while the last word of a ``D`` write waits for
       ``END``, and an ``ENGINE_START`` write and a map read while a map write
       waits for the reset walk; the memories are read back and steps run
       after them
   * - ``live_start``
     - ``ENGINE_START`` written before a step's start to a later and to an
       already passed cycle, after the start, in the cycles whose writes land
       in the tick cycle and one cycle after it, and to 3; the scheduler
       stopped in an armed step after its ``END`` with a start at 3, and
       before its start

``at_end`` is checked in the cycle of the ``END`` issue, in the cycle after
it, in the tick cycle and in step cycle 1 of every step, except in
``live_writes``, whose held ``P`` write returns only after ``END``, in the
first step of ``park_queue``, whose writes go on past ``END``, in
``reset``, whose steps never reach ``END``, and at the one tick of
``live_start`` that its write from step cycle 1,874 completes after.

The ``reset`` case takes an instruction as written once it has left stage 10
before the cycle in which the reset rises. The reset clears the write strobes
of stage 10 at once, so the instruction in stage 10 in that cycle does not
write, and neither does any younger one. The reference runs the program up to
the last instruction that left stage 10 and then applies the reset. Moving
that boundary one instruction either way makes the case fail on the RTL. ``PINJ`` reads zero
after the reset whatever was in flight, because the clear walk follows it.

The engines leave reset two edges after the domain reset falls. By then the
fetch has been stopped for several cycles, and the stage registers hold the
program word at the address of the host's last access, not an instruction of
the cut step. A stage whose valid bit came out of reset set would send that
word down the pipeline once. The host's last access before the three resets
therefore addresses an ``LDA`` (the ``RUN`` write), an ``STD`` and an ``STZ``
(a ``P`` entry rewritten with its own value while the engines run), and the
step after each reset publishes and stores ``ACC`` before any instruction
writes it. A stray word then shows as a changed ``ACC`` or as a ``D`` word
cleared to zero.

``tests/engine/run_mutants.sh`` plants 35 faults in copies of the RTL and
passes only if the tests catch each. Among them are ``neg`` ignored on
``LDA`` and ``ADD``, the negation without its carry, ``STZ`` ignoring its
flag or ``k[5]``, taking its pole from the wrong bits or from ``P[a]``, the
flag word sampled one cycle before or after the issue cycle, ``STZ`` left out
of the ``P`` write hold, ``STZ`` without its write, ``at_end`` rising at
the ``END`` issue or falling at the tick, a ``V`` read or an ``INJ`` that
skips the port map, an entry of 127 that reads node 127 or keeps its
injection, the old two-bit decode that let 0x100 to 0x102 reach the
control registers, a stage 1 valid bit set by the reset, which lets a
stale instruction write ``D`` after it, a dropped request that overwrites the
pending one's address and data or is acknowledged, ``ENGINE_START`` compared
as it stands instead of its copy, the copy taken one cycle after the tick,
a start at 3 ignored in the tick cycle, a copy of 0 for a start at 3, a
parked write that only ``b`` holds, a new write that lands ahead of parked
ones, a write that parks as the last parked one lands but is not taken into
the head register, and a full queue that takes another write. A fault counts as caught only when a testbench case fails, and one that stops
the run at lint fails the script.
