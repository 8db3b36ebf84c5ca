Solver core
===========

The solver core (``solver_core``) runs in the ``clk_solver`` domain at 75 MHz.
It contains the network-solve lanes, the injection assembler, the compensation
unit for arcing breaker poles, the drain onto the V bus, the step scheduler
with its PPS discipline, the breaker logic, the supervisor and the 64 digital
lines. The arithmetic is the integer arithmetic of the data formats chapter,
and a value seen at a unit boundary equals the bit-exact model's value.

The core is built for ``LANES`` lanes and ``NODES`` nodes, 12 and 120 in the
first release and 13 and 126 after it. The case's node count must equal
``NODES``, because the solve always streams ``NODES`` columns. Rows of the
last lane beyond ``NODES`` are computed but do not reach the V bus.

Every phase of the step starts at a fixed step cycle, whatever the arcing set,
so the schedule below is the worst case.

Lanes
-----

Lane ``l`` owns rows ``10l`` to ``10l + 9``. Column ``j`` is broadcast with
its injection ``X_j`` (X35, re and im), and the lane walks its ten rows in ten
cycles, reading coefficient ``(j, r)`` from bank address ``10j + r`` of its
active bank. Each lane has:

* one complex multiplier of eight MULT18X18D, with its input and output
  registers in the fabric beside it;
* six DP16KD in 1,024 x 18 mode as one 3,072 x 36 memory, bank 0 at
  addresses 0 to 1,535 and bank 1 at 1,536 to 3,071;
* ten accumulators (ACC64, re and im) in four 16 x 32 distributed RAMs;
* result RAMs holding ``V`` (V18) and ``W = sat32(rshr(acc, S))`` of every
  row.

The coefficient memory is instantiated as DP16KD with the port B output
register (``REGMODE_B = "OUTREG"``), because yosys does not infer that
register and the unregistered EBR output (5.05 ns) was the lane's critical
path. The read takes two cycles, and the three-to-one block select sits
between the output registers and the multiplier input registers. Simulation
without ``SYNTHESIS`` uses an equivalent two-stage array.

``X`` is split as ``X = Xh * 2^17 + Xl`` (``Xh`` signed, ``Xl`` zero-extended),
and the eight 18 x 18 products are summed into the exact 54-bit complex
product in two further stages. ``X`` enters the multiplier input register once
per column, with the coefficient of row 0.

The accumulators hold the lower and upper halves of the real and imaginary
sums in four distributed RAMs (TRELLIS_DPR16X4). A slot counter steps through
entries 0 to 9. Every cycle each half reads the sum at the present slot
through the asynchronous port, adds its product and writes the result back to
the same slot, so the sum of row ``r`` returns to the adder ten cycles later,
when the next product of that row arrives. An idle slot adds a zero product.
The 64-bit add is split into two 32-bit halves. The lower half adds bits 31:0
and registers the carry, and the upper half adds bits 63:32 with that carry
one cycle later. No forwarding is needed. Every pass must start a multiple of
ten cycles after the solve, or its rows meet the wrong slots.

The first column of a step carries a clear flag and its products replace the
stored sums. A cleared row is read from entry 15, which is never written and
holds zero from configuration, so no gate sits between the RAM and the adder.
The slot counter is never reset, so a solver reset leaves every sum in its
slot. The drain takes the lower half two cycles and the upper half one cycle
after its add, from 192 tap flip-flops. The accumulators then give the same
values in every cycle as the ten-register rings they replace (a424a52), and
``tb_solver_lane_ram`` checks this against that form of the lane, kept in the
tests, over random products, clears, drains and resets.

The last column of a pass carries a drain flag. Each row's sum then passes
through ``sat32(rshr(acc, S))`` (``S`` 0 to 63) into the W RAM, and
``sat18`` of that value into the V RAM, which equals ``sat18(rshr(acc, S))``.
The drain runs after the solve (open-circuit values) and after the
compensation columns (final ``V``). ``rshr`` is formed as
``(x >>> (S - 1) + 1) >>> 1``. The result is in range exactly when every bit of
the sum from bit ``S + 31`` up equals its sign, so that test is made on the
unshifted sum and the shifters produce only the 33 bits that are kept.

Lanes ``l`` and ``l + 2`` of a group of four (0 and 2, 1 and 3, 4 and 6, and
so on) share one drain rounder, which is busy for only ten cycles of a drain.
Lane ``l`` drains in the revolution that completes its sums, as a lane with
its own rounder would. Lane ``l + 2`` drains the same rows one revolution
(ten cycles) later from its own accumulators, because they keep adding zero
products to the finished sums until the next column arrives. The rounder
takes the sums of whichever lane is draining and carries a tag of the lane
and row, so each result is written into the W RAM of its own lane. The
results are the same, bit for bit, as with a rounder per lane.

Every rounder keeps its own registered copy of its shift, placed beside it.
``SOLVE_SHIFT`` reaches the drain rounders through a short tree: one copy per
row group, registered with the group's bus registers, feeds one copy per
rounder, so a write reaches the rounders two cycles after the register. The
arcing-current rounder of the compensation unit takes its own copy of
``PORT_SHIFT`` one cycle after the breaker logic's register. The copies are
equal, and synthesis merged the drain rounders' copies into one and shared
their decode between pairs, which put that copy on the worst clk_solver path
of routed runs 11 and 13. ``flow/synth.sh`` therefore keeps every copy, and
``tools/check_kept_copies.py`` fails the synthesis unless each copy is driven
by six flops that no other copy shares.

Neither shift register can change while ``RUN`` is set (Registers, "Shift
writes while running"), so the copies are static during steps and no step
uses two shifts. A write made with ``RUN`` clear reaches the copies well
before ``RUN`` can be set, because the next register access reaches the
scheduler at least seven cycles after it.

Two rules follow, and ``tb_solver_datapath`` asserts both. No product of the
next column may reach a row of lane ``l + 2`` between its drain column and
its late drain. The first compensation products reach the accumulators 50
cycles after the late drain of the solve ends, so this holds with margin. A W row
must also be written before any read of it. The first port read meets the
last open-circuit row of a late lane with no spare cycle, and the V bus reads
every row at least four cycles after its final write (lane 0 in the first
V-bus cycle, each further lane five cycles after the one before).

V is kept in two distributed RAMs (even and odd rows), so a V-bus node pair is
one address of both. W is read one row at a time by the compensation unit. The
array's read port returns ``{V[2p+1], V[2p]}`` for the V bus and
``{8'd0, W}`` (re in bits 63:32) when ``rd_wide`` is set. Both reach the
lane RAMs two cycles after the array's read strobe and the requester four
cycles after it.

The broadcast and the coefficient write bus are registered once per group of
four lanes (one multiplier row) and fan out from there. ``coef_addr`` is the
bank address, and the lane adds the base of its standby bank. ``bank_flip``
toggles the lane's bank tag. The broadcast carries 70 data bits, X35 re in
bits 69:35 and im in bits 34:0, in place of the 36 bits of the contract's
unit interface table, which predates the X35 format.

.. list-table:: Pipeline of column ``j``, read by the assembler in cycle ``c = 10j``
   :header-rows: 1

   * - Cycle (register output)
     - Stage
   * - ``c`` to ``c + 7``
     - injection assembler (below)
   * - ``c + 8``
     - row-group register
   * - ``c + 9 + r``
     - lane row counter at ``r``
   * - ``c + 10 + r``
     - bank address
   * - ``c + 11 + r``
     - EBR array read
   * - ``c + 12 + r``
     - EBR output register
   * - ``c + 13 + r``
     - block select and multiplier input registers
   * - ``c + 14 + r``
     - eight products, 36 bits
   * - ``c + 15 + r``
     - four partial sums, 37 bits
   * - ``c + 16 + r``
     - complex product, 54 bits
   * - ``c + 17 + r``
     - lower half written back, carry
   * - ``c + 18 + r``
     - upper half written back (sum complete)
   * - ``c + 19 + r`` to ``c + 21 + r``
     - drain shift, round and ``sat32`` (drain flag only), lanes 0 and 1
       of a group
   * - ``c + 22 + r``
     - ``V`` and ``W`` in the result RAMs, lanes 0 and 1 of a group
   * - ``c + 29 + r`` to ``c + 31 + r``
     - drain of lanes 2 and 3 of a group, one revolution later
   * - ``c + 32 + r``
     - ``V`` and ``W`` in the result RAMs, lanes 2 and 3 of a group

One lane alone and one group of four lanes with its two shared rounders,
synthesized with ``yosys synth_ecp5 -nowidelut`` and placed out of context at
100 MHz (``flow/ooc_lane.sh SEED`` and ``flow/ooc_lane.sh SEED solver_array``,
the latter at ``LANES = 4``), give these figures. A carry cell (CCU2C) counts
as two LUTs. The rows marked 48e2f71 were synthesized from that commit, with
a rounder in every lane, the rows marked a424a52 from that commit, with the
sums in flip-flop rings, and the others from the working tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUTs
     - RAM cells
     - Flip-flops
     - EBR
     - MULT18X18D
   * - Lane, 48e2f71
     - 1,246
     - 32
     - 2,558
     - 6
     - 8
   * - Lane, a424a52
     - 484
     - 32
     - 2,319
     - 6
     - 8
   * - Lane
     - 488
     - 64
     - 1,243
     - 6
     - 8
   * - Group of four lanes, 48e2f71
     - 5,324
     - 128
     - 10,125
     - 24
     - 32
   * - Group of four lanes, a424a52
     - 4,041
     - 128
     - 9,697
     - 24
     - 32
   * - Group of four lanes
     - 4,055
     - 256
     - 5,393
     - 24
     - 32
   * - 12 lanes (three groups)
     - 12,165
     - 768
     - 16,179
     - 72
     - 96

Placed and routed alone at 100 MHz, the lane with its own rounder reached
145.3 MHz on seed 1 and 144.3 MHz on seed 2 (112.4 and 111.7 MHz before the
EBR output register was used). The lane without a rounder reached 147.5 MHz
on seed 1, and the group of four 122.3 MHz on seed 1 and 129.6 MHz on seed 2
(a424a52). With the accumulators in distributed RAM the lane reaches 147.0
and 144.4 MHz on seeds 1 and 2, and the group 121.9 and 131.7 MHz (working
tree). In every run the critical path runs from a multiplier input register
through a MULT18X18D to a product register (8.20 ns in the group on seed 1,
4.25 ns of it in routing), so neither the select in front of a shared rounder
nor the accumulator loop is the worst path. The accumulator section alone,
extracted into a module of its own and placed out of context at 100 MHz
(outside the flow scripts), reaches 177.2 and 181.1 MHz on seeds 1 and 2.
Its worst path runs from a read address register through the RAM read and
the 32-bit carry chain to the RAM's write data (5.52 ns, 3.35 ns of it in
routing).

The twelve lanes take 12,165 LUTs against the requirements' estimate of
14,400, and 96 multipliers against 48, because the multipliers double with
the X35 format. The drain rounder
(64-bit shifter, range test and rounding) took 695 LUT4, 32 carry cells and
243 flip-flops of each lane in a hierarchical synthesis of 48e2f71, about 60%
of the lane's LUTs, for ten busy cycles a drain. Sharing it between two lanes
removes six of the twelve rounders, and packing the whole design gives 3,777
fewer logic cells (``TRELLIS_COMB``) and 1,296 fewer flip-flops than at
48e2f71.

The accumulator RAMs save 1,076 flip-flops a lane for 4 LUTs and 32 RAM cells.
A RAM cell fills six logic cells when packed, four in RAM mode and two under
its write slice, so the saving in flip-flops costs about 194 logic cells a
lane. Packing the whole design (``flow/synth.sh`` and ``flow/pack.sh``) gives
these figures.

.. list-table::
   :header-rows: 1

   * - Design
     - ``TRELLIS_COMB``
     - ``TRELLIS_FF``
     - ``TRELLIS_RAMW``
   * - a424a52, flip-flop rings
     - 60,149 (71%)
     - 58,663 (70%)
     - 897
   * - Working tree, accumulator RAMs
     - 62,477 (74%)
     - 45,751 (54%)
     - 1,281

Injection assembler
-------------------

The assembler forms ``X_j`` just ahead of column ``j`` from the four engine
partials, the static source table, the device-under-test injections and the
tail table of the compensation unit. The seven-term sum is 40 bits a part and
cannot wrap. The six C32 terms take at most 35 bits, and the tail entry of a
node (six tails of 35 bits at most) takes 38, so the sum needs 39.
``SOLVE_SHIFT`` holds ``S`` in bits 5:0.

.. list-table:: Assembler pipeline of column ``j``
   :header-rows: 1

   * - Cycle (register output)
     - Stage
   * - ``c``
     - ``pinj_rd``, static source, node shift, device-under-test and tail
       table reads
   * - ``c + 1``
     - ``pinj_data`` of the four engines, static source EBR output,
       device-under-test channel and range test
   * - ``c + 2``
     - engine pair sums, static source in its fabric register,
       device-under-test term, tail entry of node ``j`` (``tail_data``, 38
       bits a part)
   * - ``c + 3``
     - engine sum, and the static source, device-under-test and tail terms
       summed by one carry-save stage and one carry chain
   * - ``c + 4``
     - seven-term sum, 40 bits a part
   * - ``c + 5``, ``c + 6``
     - range test and shift by ``r_j - 1``
   * - ``c + 7``
     - ``X_j = sat35(rshr(I_j, r_j))`` on the broadcast register

The device-under-test columns ``DUT_BASE`` to ``N - 1`` are read from cycle
``10 * DUT_BASE`` (1,040 with 120 nodes, 1,100 with 126 nodes). The input
demodulator must write channel ``k`` before that read. Each column read takes
``DUT_BASE`` as it stands in its own cycle, and no copy is held for the step,
so the host writes ``DUT_BASE`` only while ``RUN`` is clear (interface
description, "Contention"). The 16 injection registers are cleared by reset
and hold their value until written again.

The read strobe ``col_rd`` and the column are registers of the datapath.
They are loaded from the scheduler's ``tick_next``, which is high in the cycle
before ``step_tick``, so column 0 is still read in the tick cycle. The tick
itself no longer passes a column select on its way to the static source,
node shift and tail table read ports and the device-under-test range test,
which was the worst path of the whole core at ed2ab1f. The static source
EBR output has a fabric register of its own, because its 5.05 ns
clock-to-output delay left too little of the cycle for the adder behind it.
The device-under-test channel and its written flag are still read in the
column's own cycle, and only the range test moves a cycle later, so a write
in the read cycle is not seen, as before.

Placed alone at 100 MHz with 126 nodes (``flow/ooc_lane.sh SEED
solver_assembler``, working tree with the tails), the assembler reaches 104.7
MHz on seed 1 and 102.8 MHz on seed 2 with 1,418 logic cells
(``TRELLIS_COMB``), 32 RAM write cells, 1,042 flip-flops and 2 EBR, against
108.7 MHz on seed 1, 1,330 logic cells and 1,030 flip-flops before the tail
term. The worst path runs from the static source EBR through the first
adder, as before.

Step schedule
-------------

The table gives the step cycles in which each phase's registers hold their
results, for ``N`` nodes. The V-bus, pole-sign, last ``T_k`` and tail table
cycles were measured in the unit testbench at 20, 120 and 126 nodes.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - 120 nodes
     - 126 nodes
   * - Assembler reads columns 0 to ``N - 1``
     - ``0`` to ``10N - 10``
     - 0 to 1,190
     - 0 to 1,250
   * - Solve products in the rings
     - ``17`` to ``10N + 17``
     - 17 to 1,217
     - 17 to 1,277
   * - Open-circuit ``V`` and ``W`` in every result RAM
     - ``10N + 31``
     - 1,231
     - 1,291
   * - Port voltage reads (12)
     - ``10N + 30`` to ``10N + 45``
     - 1,230 to 1,245
     - 1,290 to 1,305
   * - ``U_k`` ready
     - ``10N + 47``
     - 1,247
     - 1,307
   * - Port-matrix products issued (up to 36)
     - ``10N + 48`` to ``10N + 83``
     - 1,248 to 1,283
     - 1,308 to 1,343
   * - Fine rotations of ``theta_n`` and ``theta_(n+1)`` ready
     - 35 and 37
     - 35 and 37
     - 35 and 37
   * - Last ``A_k`` ready
     - ``10N + 95``
     - 1,295
     - 1,355
   * - Pole products issued (six pairs)
     - ``10N + 84`` to ``10N + 95``
     - 1,284 to 1,295
     - 1,344 to 1,355
   * - Pole current signs (``pole_valid``)
     - ``10N + 103``
     - 1,303
     - 1,363
   * - Tail products issued (eighteen pairs)
     - ``10N + 96`` to ``10N + 131``
     - 1,296 to 1,331
     - 1,356 to 1,391
   * - Last ``T_k`` ready
     - ``10N + 140``
     - 1,340
     - 1,400
   * - Compensation columns broadcast
     - ``10N + 67 + 10k``, ``k = 0 .. 5``
     - 1,267 to 1,317
     - 1,327 to 1,377
   * - Compensation products in the rings
     - ``10N + 77`` to ``10N + 137``
     - 1,277 to 1,337
     - 1,337 to 1,397
   * - Final ``V`` in every result RAM
     - ``10N + 151``
     - 1,351
     - 1,411
   * - V bus, ``N / 2`` cycles
     - ``10N + 144`` to ``10.5N + 143``
     - 1,344 to 1,403
     - 1,404 to 1,466
   * - Tail table cleared
     - ``10N + 30`` to ``10N + 157``
     - 1,230 to 1,357
     - 1,290 to 1,417
   * - Tail decision and table writes
     - 1,776, then 1,781 to 1,825
     - 1,776 to 1,825
     - 1,776 to 1,825

The first port read reaches the result RAMs in the first cycle that holds the
last open-circuit value (``10N + 31``, written by a late lane), with no spare
cycle. The compensation columns do
not wait for the last ``A_k``. Member ``i`` of an ``n``-pole set leaves its
arcing current at ``10N + 59 + n(i + 1)``, and its column (position ``k >= i``)
takes its data at ``10N + 66 + 10k``, so every column finds its current ready
with at least one cycle to spare (``n = 6``, ``i = k = 0``). This puts the V
bus 28 cycles earlier than the previous pipeline, although the lane and the
assembler gained three stages each. The 35-bit port-matrix entries added one
stage to the port products, which took one of the two spare cycles, so the V
bus and the pole signs did not move. The shared drain rounders moved the port
reads, and with them every later phase, by ten cycles.

The engines start from the first V-bus cycle and need 300 cycles, so their
injections are ready at cycle 1,644 with 120 nodes and 1,704 with 126 nodes.
Against the shortest disciplined step of 1,873 cycles the margin is 229
cycles (12.2%) with 12 lanes and 169 cycles (9.0%) with 13 lanes. The engine
instruction set requires ``END`` before cycle 1,856, so every partial
injection entry is complete at cycle 0. The assembler's last read of a step is
at cycle ``10N - 10``, so ``ENGINE_START`` must not let an ``INJ`` reach a
partial injection RAM before cycle ``10N - 9``. Engines that wait for the V bus
meet this.

The tail decision at cycle 1,776 needs the arcing set of the next step, which
the breaker decision fixes by cycle 1,775 (section Decision). The last
``T_k`` is stored at cycle 1,400 with 126 nodes, 376 cycles before the
decision. The last tail table write is at cycle 1,825, 48 cycles before the
shortest step ends, and the assembler reads the table from cycle 0 of the
next step.

Compensation
------------

The compensation unit runs in every step. Its inputs are the arcing set ``M``
(a 6-bit mask over the positions of the active pole set), the node pair of
each position and ``Sp`` (``PORT_SHIFT``, 0 to 63). Positions outside the mask
give ``A_k = 0``, so an empty set leaves ``V`` at the open-circuit value.

1. Port voltages. For each position ``k`` in ``M`` the unit reads ``W[p_k]``
   and ``W[q_k]`` from the lanes' W RAMs (node 127 reads 0) and forms
   ``U_k = sat25(W[p_k] - W[q_k])`` for each part.
2. Arcing currents. With ``n`` members, member ``i`` is the ``i``-th set bit
   of ``M`` counted from bit 0, and the block of the port-matrix table starts
   at entry ``sum of popcount(m)^2 for m = 1 .. M - 1``. ``A`` of member ``i``
   is ``sat35(rshr(sum over m of W[i*n + m] * U[m], Sp))``. ``W`` has 35-bit
   parts, so a product is at most 60 bits and the sum 63, which the 63-bit
   accumulator holds exactly.
3. Compensation columns. Column ``N + k`` is broadcast with ``X = A_k`` for
   ``k = 0 .. 5``, and the lanes add ``D_ik * A_k``.
4. Pole currents. For every position, ``i_k`` and ``q_k`` are the two parts
   of ``A_k R(theta_n)``, with ``R`` the contract's fine rotation, exact in 71
   bits. The unit reports ``i_k < 0`` and ``i_k = 0`` for each position, and
   a position without a running tail keeps ``I_k`` and ``Q_k`` in case its
   pole interrupts in this step.
5. Tails. For every position the unit forms ``a``, ``t`` and ``T_k`` of the
   next step with ``R(theta_(n+1))``, from the kept ``I_k``, ``Q_k`` and
   ``d + 1`` for a running tail and from the new ones and ``d = 1``
   otherwise. At step
   cycle 1,776 it decides which tails run in the next step and writes
   ``-T_k`` to node ``p_k`` and ``+T_k`` to node ``q_k`` of the tail table,
   each where the pole's tail flag is set and the node is not 127. The
   assembler adds the entry of node ``j`` to ``I_j`` in the next step.

The unit has two multiplier banks of eight MULT18X18D, each built like a
lane's multiplier, except that the product register is the MULT18X18D's own
output register (``REG_OUTPUT_CLK``). The placer puts these multipliers
wherever the lanes leave sites free, often far from the unit's logic, and the
output register keeps the multiplier delay and the route back to the adders
in different cycles. The operand registers stay in the fabric beside the
operand selects. Simulation without ``SYNTHESIS`` models the same registers,
and the post-synthesis model of the multiplier covers the output register.
A port product takes ``U`` (sign-extended to 35 bits) as
``X`` in both banks, ``Wh`` as the coefficient of the first bank and ``Wl``
(zero-extended) as that of the second. One further stage forms
``W U = (Wh U) 2^17 + Wl U`` from the two 54-bit results, so a port product
takes one pass. A product issued in cycle ``i`` reaches the accumulator at
``i + 8``, and its arcing current is stored at ``i + 12``. The rotation
products use the first bank alone. With one bank and two passes per port
product, the arcing currents of a six-pole set would have come 6 to 36
cycles later, each after its compensation column. The V bus would then have
moved by at least 15 cycles and the pole signs by about 36.

The port-matrix RAM holds two halves of 1,344 table entries. ``Wh`` and
``Wl`` of ``W`` entry ``e`` (``pm_addr`` ``2e`` and ``2e + 1``) are kept at
address ``e`` of two memories, so one read gives the whole entry. Each memory
is three EBRs in 512 x 36 mode with the halves at offsets 0 and 768, six EBRs
in all. ``pm_we`` writes the standby half and ``bank_flip`` swaps the halves
with the lanes' banks. Each EBR output is registered in the fabric on its
own, and the three-to-one block select sits between those registers and the
multiplier input registers, so no logic follows the EBR clock-to-output
delay. The arcing-set scan after the tick registers its tests on each scan
value before the block offset and member sums, and the port-read count
(``PORTS_READY``) is decoded one count ahead. Each port node is compared with
the twelve multiples of ten as it is registered, and its lane and row are
taken from the last multiple reached, which replaced a chain of twelve
compares and subtractions in front of the port tables.

Rotation products
~~~~~~~~~~~~~~~~~

Every product of the pole currents and the tails has a 35-bit coefficient,
which the 18-bit multiplier takes in a pair of passes: ``c >>> 17`` (signed)
first and ``c[16:0]`` (zero-extended) next. The first pass is held, and the
second is added to it shifted by 17, which gives the exact sum of up to 71
bits. Every kind is scaled so that the result is ``rshr(x, 33)`` of that sum.
A pair issued at count ``i`` leaves its result at ``i + 10``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Coefficient
     - ``X``
     - Result
   * - offset
     - 102,944
     - ``v * 2^16``
     - ``d``
   * - square
     - ``d``
     - ``d * 2^5``
     - ``e``
   * - correction
     - ``(2^27 - e) * 2^6 + j d * 2^6``
     - ``Fc + j Fs``
     - ``Rc + j Rs``
   * - pole
     - ``Rc + j Rs`` of ``theta_n``
     - ``A_k``
     - ``i_k`` (sign), ``I_k + j Q_k``
   * - window
     - ``G_d * 2^9``
     - ``Q_k``
     - ``t``
   * - fade
     - ``H_d * 2^9``
     - ``I_k``
     - ``a``
   * - turn
     - ``Rc + j Rs`` of ``theta_(n+1)``
     - ``t + j a``
     - ``im(T_k) + j re(T_k)``

The correction folds ``F`` into the product, because
``F + rshr(y, 27) = rshr(y + F * 2^27, 27)``. The turn product
``(t + j a)(Rc + j Rs)`` has ``t Rc - a Rs`` as its real part and
``a Rc + t Rs`` as its imaginary part, which are the two parts of ``T_k``
crosswise, so no operand is negated and the parts are swapped when they are
stored. ``I_k``, ``Q_k`` and both parts of ``T_k`` are clamped to 35 bits.
For ``d >= 1``, ``G_d`` and ``H_d`` are below ``2^24 - 2^9``, so ``a`` and
``t`` stay below ``2^34 - 2^19`` and the contract's ``sat35`` of them never
acts. ``T_k`` can pass ``2^34`` when ``a`` and ``t`` are both near full
scale. The sign of a pole current is the sign of the held-and-added part,
because the low 17 bits of the sum are not negative.

The fine rotations of ``theta_n`` and ``theta_(n+1)`` are formed from the
step tick, while the multiplier is idle during the solve: the table reads at
cycles 1 to 4, the offsets, squares and corrections at cycles 5 to 28, both
rotations ready at cycles 35 and 37. ``theta_(n+1)`` is ``step_phase +
phase_step`` taken at the tick. The pole pair of position ``k`` is issued at
count ``55 + 2k`` of the unit's timeline (count ``c`` is step cycle
``10N + 29 + c``) and reads ``A_k`` two cycles after its issue. Position
``k`` is member ``k`` or lower, whose arcing current is ready by count
``36 + 6k`` even after the last possible port product (count 54). The window
pairs follow at counts 67 to 78, the fade pairs at 79 to 90 and the turn
pairs at 91 to 102, and the last ``T_k`` is stored at count 111. The kind of
each pair is decoded one count ahead and registered.

The fine table (``solver_sine``, 1,024 entries of 33 bits in two EBRs) is
read with ``t = theta[31:20]`` and the contract's quadrant rule, ``a =
t[9:0]``: ``F[a]``, ``F[1023 - a]``, ``-F[a]`` and ``-F[1023 - a]`` in
quadrants 0 to 3, and the cosine at ``(t + 1024) mod 4096``. The window
table of 256 entries of 24 bits (one EBR) is built from its formula at
elaboration. ``H_d`` is ``2^23`` at ``d = 1`` and 0 after, so each position
keeps one flag, set when its next ``d`` is 1, and the fade coefficient is
``2^32`` or 0.

Tails
~~~~~

A tail belongs to a position. When the position has no running tail, it
takes the node pair and tail flags of its pole at step cycle ``10N + 28``,
so a running tail keeps the nodes and flags of the pole that stopped while
the pole set changes. The breaker logic gives the positions whose pole
interrupts in the step on ``tail_start`` from step cycle ``10N + 113``.

At step cycle 1,776 a position's tail is alive for the next step when it
runs now with ``d`` below 255, or when its pole interrupts now. An alive
tail runs in the next step unless the next arcing set holds its position, in
which case it ends early. The running set and the early ends take effect
with the next tick, so ``tail_running`` always shows the tails in the sums of
the present step, and ``tail_ended`` is high for one cycle after the tick of
the step that ends them. Reset, ``START`` and a clear ``RUN``
(``tail_clear``) end every tail at once and keep the table from the sums
until the next update.

The tail table holds 128 entries of 76 bits (38 bits a part, three EBRs),
enough for six tails at one node. The whole table is cleared at step cycles
``10N + 30`` to ``10N + 157``, after the assembler's last read. From cycle
1,776 each of the twelve ends (position ``k``, ``p`` end then ``q`` end)
takes four cycles: the entry is read through the assembler's read port,
``T_k`` is added (the ``p`` end adds its complement with a carry), and the
sum is written back, so tails that meet at one node sum. Outside a complete
update the read returns 0, so a table left from before a reset or a clear
never reaches the sums.

.. list-table:: Tail signals of ``solver_datapath``
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Use
   * - ``step_phase``, ``phase_step``
     - 32, 32
     - in
     - ``theta_n`` and ``PHASE_STEP`` for ``theta_(n+1)``
   * - ``pole_tails``
     - 12
     - in
     - position ``k``: tail at ``p`` in bit ``2k``, at ``q`` in bit ``2k + 1``
   * - ``tail_start``
     - 6
     - in
     - positions whose pole interrupts in the present step
   * - ``tail_clear``
     - 1
     - in
     - ``START`` or a clear ``RUN``
   * - ``tail_running``, ``tail_ended``
     - 6, 6
     - out
     - to the ``TAILS`` register

The unit was placed alone at 100 MHz (``flow/ooc_lane.sh SEED solver_comp``)
on seeds 1 and 2 side by side. The runs before the 35-bit port-matrix
entries have 8 MULT18X18D, the last two 16.

.. list-table::
   :header-rows: 1

   * - Working tree
     - Seed 1 (MHz)
     - Seed 2 (MHz)
     - Logic cells
     - RAM write cells
     - Flip-flops
     - EBR
   * - before the tails
     - 114.3
     -
     - 3,947
     - 3
     - 3,128
     - 4
   * - tails without a real part
     - 109.2
     - 109.4
     - 5,744
     - 59
     - 4,341
     - 9
   * - real part added
     - 108.6
     - 110.1
     - 6,042
     - 71
     - 4,355
     - 9
   * - pair kind decoded ahead
     - 107.7
     - 108.2
     - 5,993
     - 71
     - 4,363
     - 9
   * - port-matrix blocks registered apart, scan tests registered
     - 121.7
     - 124.5
     - 6,070
     - 71
     - 4,446
     - 9
   * - 35-bit port-matrix entries, second multiplier bank
     - 112.8
     - 104.5
     - 6,796
     - 71
     - 5,283
     - 12
   * - port-read count decoded ahead
     - 122.4
     - 117.6
     - 6,802
     - 71
     - 5,284
     - 12

With the real part the worst path on seed 1 ran from the timeline count
through the pair-kind decode into the issue registers (9.2 ns). With the
decode registered, the worst paths were older ones again: the port-matrix
EBR output through the block select (9.28 ns, 5.05 ns of it in the EBR) and
the arcing-set scan into the member count (9.24 ns). Both were then given a
register, as described above. The worst paths were then the tail age through
the window-table address (8.22 ns) and the timeline count into the issue
registers (8.03 ns).

With the second multiplier bank and the wider port-matrix RAM the unit
spread out, and on both seeds the worst path ran from the timeline count
through the compare with the port-read count to the arcing-current enables
(8.87 ns, seed 1) and the issue registers (9.57 ns, seed 2), three quarters
of it routing. That compare is now registered a count ahead
(``ports_ready``). The worst paths are again older ones: the tail age
through the window-table address (8.17 ns, seed 1) and the scan node into
the port row RAM (8.50 ns, seed 2).

Breaker model
-------------

The breaker logic follows the bank ownership rules of the protocol models
chapter. It handles up to 16 breakers of three poles (pole ``P = 3B +
phase``), and its state changes only at one decision per step.

Decision
~~~~~~~~

The decision for step ``n`` is made in step ``n - 1`` from step cycle 1,600,
after the pole current signs of step ``n - 1`` are known. It takes at most 175
cycles, so it ends by cycle 1,775 of the shortest step:

* 65 for the host events, two cycles for each event taken and one to stop;
* 32 for the breakers, two cycles each;
* 67 for the 64 map entries and the compare pipeline;
* 11 for the flip, the six positions, the check and the load.

Its results take effect with the tick of step ``n``. In this order it:

1. takes the host events whose step is ``n``, in table order;
2. for each breaker, opens the poles that reached a zero in step ``n - 1``
   (a breaker whose poles are all open is open), counts down a pending
   command and moves the contacts when it reaches 0 (a trip parts the
   contacts, a close makes them), then takes a new command from an event or
   a rising debounced input;
3. forms the target pattern (a breaker is closed only while its contacts are
   closed and no command is pending) and chooses the map entry that gives its
   slot and pole set (Map entries, below);
4. decides the flip;
5. forms the arcing set of step ``n``;
6. manages the load.

A trip is accepted only when the contacts are closed and no command is
pending, and a close only when they are open. The contacts move ``OPEN_STEPS``
or ``CLOSE_STEPS`` steps after the step in which the command is taken.

Flips and loads
~~~~~~~~~~~~~~~

* The bank flips with the tick of step ``n`` when the standby is complete
  (``standby_valid`` with the requested slot), still useful (every breaker it
  changes against the active state moves towards the target), has no breaker
  closed whose contacts are open, the active state is out of date (a
  breaker closed in it has parted, or a breaker open in it has made with no
  command pending), and at least ``LOAD_STEPS`` ticks have passed since the
  load was requested. The last condition keeps the flip on the step the
  bit-exact model uses, because compensation gives the same circuit only in
  exact arithmetic. The first flip of a case is not delayed.
* Every conducting pole that is open in the active state is held by
  compensation. A pole whose breaker has parted but whose open state is not
  yet active is closed in the active matrix and is not compensated. The
  conduct-on count is incremented once for each breaker that parts without a
  flip to a state with it open.
* A load is requested at a decision when ``RUN`` is set, no standby is
  tagged, the loader is not busy and the active state is not the target. The
  request carries the slot and pole set of the target's map entry.
* A tagged standby that is not the target is dropped with ``load_abort``
  when every pending command is more than ``LOAD_STEPS`` steps from its
  operating instant. The new load is then requested at the next decision, one
  step later. Otherwise the standby is kept and flips in at its instant.
* A host stop (``RUN`` clear) drops a tagged standby with ``load_abort``,
  and with it a flip decided for the coming tick, up to the tick's own
  cycle. The arcing set and conduct-on count of the state that stays active
  are taken at once, so the ticks before the next decision, one in the
  stop's own cycle among them, give them to the steps they start, however
  short the stop. The positions and held-pole check of the decision are
  formed again for that state about 9 cycles after the stop, before the
  compensation unit reads the positions. Neither a tick in the cycle ``RUN``
  falls nor the first tick after ``RUN`` flips, and the steps until the next
  flip are served as when a load is late. A held-pole fault already raised
  for the dropped flip stays in ``FAULT_LATCH``, and its poles conduct again.
* A decision under way at a host stop runs to its end. It asks for its load
  only if ``RUN`` is set again before that end, and otherwise the first
  decision after ``RUN`` is set asks for it. A tick that comes before its
  flip step keeps the arcing set and conduct-on count of the step before.
* A case start (``START``) puts every breaker in its initial state, loads the
  initial pattern and flips it in at the first decision that finds it
  complete. A decision under way when ``START`` reaches the breaker logic is
  dropped, and nothing that it read before ``START`` is written back. The
  initial load is asked for by the next decision to start, at step cycle
  1,600 of the same step if ``START`` comes before that cycle and of the next
  step otherwise. No command is taken before that flip, and the flip tick is
  step 0 of the case (Case start, below).
* A target pattern without a map entry raises a configuration fault and stops
  the decisions until the next ``START`` or ``END``.
* A load that ends with ``load_error`` leaves the standby untagged in the
  loader, so no flip follows. Such a load was refused by the SDRAM side (an
  invalid library, a bad header field, or pole sets past the slot end, SDRAM
  chapter, "Matrix loader") or cut by an SDRAM-domain reset. The breaker
  logic has no ``load_error`` input. It keeps its own tag (``CASE`` bit 2 and
  the tagged slot stay set) and asks for no other load while the target is
  unchanged. The supervisor takes ``load_error`` as a configuration fault
  (SDRAM chapter, "Matrix loader"), so ``FAULT_LATCH`` bit 7 is set. In
  the wait of a case start the wait goes on, with ``CASE`` bit 1 set,
  ``STEP_NUMBER`` at 0 and the outputs safe. In a running case the active
  state stays in use, and a breaker that parts meanwhile conducts on and is
  counted in ``CONDUCT_ON``. A host stop drops the tag, and ``RUN`` asks for
  the same load again. The host reads the refusal in 0xC008 and 0xC009.

Map entries
~~~~~~~~~~~

A slot with several pole sets has one ``MAP`` entry per set, each with the
slot's pattern, and the decision chooses one of them for the target. The
poles it needs are those that can still conduct in the breakers that the
target has open, as they stand once the breakers are applied: the poles of
such a breaker whose contacts are closed (its trip is pending), and its
parted poles that have not reached their zeros. The decision takes

* the first valid entry of the target pattern, in entry order, whose six
  positions name every needed pole, or
* the first valid entry of the pattern when no entry names them all.

The choice itself raises no fault. Once the state is active, a held pole
without a position in its set raises the held-pole configuration fault
(Arcing poles), and a pattern without a valid entry raises the fault of a
target without a map entry. A pole named at two positions of one
entry counts once. In the wait of a case start no pole is needed, so the
first entry of the initial pattern is loaded. A breaker with a close pending
has open contacts, so a pole that makes while an open state is active needs a
position in the set that was chosen when that state was asked for.

The case compiler writes the entries of a slot in set order, so the choice
is the lowest set that holds the needed poles, the rule by which its
``transition`` lines name a set. The compiler repeats the choice for every
state of its walks and refuses a case in which it is not the set that the
state needs (network models chapter, Breaker states).

Each entry is read into a register and copied into a second one, and its
pattern compare and the positions that name a needed pole are registered in
a third. The choice then compares the number of those positions with the
number of needed poles. The needed poles of each breaker are registered and
counted a cycle after the breaker walk applies it, from copies of what it
wrote. The last entry is chosen in the cycle in which the search ends, so the
search still takes the 67 cycles of the decision.

Case start
~~~~~~~~~~

A case waits for its initial state from the ``START`` write to the tick that
flips that state in, and it counts its steps from that tick. The wait lasts
one load time (about 16 steps, longer if ``RUN`` is cleared during it). In
every step of the wait:

* the scheduler ticks at its PPS-disciplined length, with ``step_cycle`` and
  the sample strobes as in any step, and holds ``step_number`` and
  ``step_phase`` at 0, so the output stages, the demodulator and capture see
  step 0 throughout;
* ``step_wait`` is high from the tick, and the engines arm no step whatever
  their own ``RUN``, so they add no partial injection, publish no element
  current and raise no overrun, and the scheduler counts no overrun at the
  tick that ends the step;
* the decision only looks up the initial pattern, asks for its load and
  flips it in, and leaves the input edges latched for the decision for step
  1;
* every tick repeats step 0 at cycle 0, which the demodulator takes as a jump,
  so every window is short and the device-under-test injections are zero;
* the solve runs on the bank that was active at ``START``, and its V bus is
  not part of the case. Its reads clear the partials that the engines left
  from an earlier case;
* ``outputs_safe`` is held high, so the output links ramp to zero and the
  digital outputs are 0, as for a latched fault, though nothing is latched.

The flip tick is step 0. ``step_number`` and ``step_phase`` are still 0,
``step_wait`` is low, the engines arm the step if their ``RUN`` is set, and
the solve uses the initial state with the zero partials that the idle engines
left. ``outputs_safe`` follows ``fault_latched`` again two cycles after the
tick. From there on the case runs as the rest of this chapter gives it, with
event steps and ``theta_n`` counted from step 0, and the tick that ends step 0
is the first one that can be an overrun.

A host read of ``STEP_NUMBER`` gives 0 during the wait and in step 0.
``STATUS`` bit 3 and ``CASE`` bit 1 tell the wait from step 0, and ``CASE``
bit 0 is set from the cycle after the flip tick. The host starts a case in this order:

#. with ``RUN`` clear, write the compiled case's register list, the engines'
   ``CONTROL`` words with ``RUN`` set among them;
#. write ``START`` (``CASE_CONTROL`` bit 0);
#. write ``CONTROL`` with ``RUN`` set, and ``PPS_ENABLE`` as needed;
#. once ``FAULT_NOW`` reads 0, write ``REARM`` and read ``FAULT_LATCH``,
   which must read 0;
#. poll ``CASE`` until bit 0 is set.

``START`` and ``RUN`` can also come in the other order, but then the steps
between them run without a case, numbered from the first tick. A host stop
during the wait cuts the load, which is asked for again once ``RUN`` is set,
and step 0 is still the flip tick. Without ``START`` the scheduler numbers
its steps from the first tick after ``RUN``, and the engines arm at every
tick with their ``RUN`` set, as after a host stop of a running case.

Arcing poles
~~~~~~~~~~~~

These rules decide the arcing set. Step ``n`` uses the set ``M_n`` and
computes ``i_k(n)`` for its positions.

* A position is in ``M_n`` when its pole conducts and its breaker is open in
  the state active in step ``n``. This covers poles whose contacts have parted
  and poles of a breaker that is closed (or has a trip pending) but is open in
  the new state.
* A pole whose contacts have parted interrupts in step ``n`` when it was also
  in ``M_{n-1}`` with its contacts parted and the sign of ``i_k(n)`` differs
  from that of ``i_k(n-1)``. A current of exactly 0 counts as positive. The
  pole carries its last current in step ``n`` and is open from step ``n + 1``.
* The datapath delivers one sign bit per position (``pole_negative``), the
  sign of the full 54-bit ``i_k``, with ``pole_valid``. Its zero flags are not
  used.
* The zeros of a held pole whose contacts are still closed are ignored. The
  sign history of a pole starts in the step in which its contacts part, so a
  sign change is first seen in the step after.
* A held pole without a position in the active pole set raises a
  configuration fault and is taken as open. It is open from the step that the
  decision is for, with no ``pole_zero`` flag and no tail. At most six poles
  are held.

The positions of a pole set, and the pole node pairs, come from host tables in
block 0x1 (below), because the contract gives the loader no path for the slot
header.

Pole zero flags
~~~~~~~~~~~~~~~

Bit ``P`` of ``pole_zero`` is high when pole ``P`` interrupts in the present
step. Every flag of a step rises in the same cycle, ten cycles after
``pole_valid`` (step cycle ``10N + 113``, 1,313 with 120 nodes and 1,373 with
126 nodes), and falls at the end of the next tick cycle, so it is low from
cycle 1 of the following step. Reset clears the flags, and they are low from
the cycle after the core acknowledges a ``START``, an ``END`` or a write that
clears ``RUN``, and while ``RUN`` stays clear. The engines need them before
their first ``STZ``, so with 126 nodes ``ENGINE_START`` must be above 1,373.
``tail_start`` carries the same interruptions by position, in the same
window, for poles of every number.

The bus has 32 bits and pole numbers run to 47, so poles 32 to 47 (breakers
11 to 15, and pole 32 of breaker 10) interrupt without a flag and cannot
clear an engine history. A case can have at most 48 poles, those of the 16
breakers that the breaker logic holds, and neither the library nor the
pole-set rules lower that figure:

* along a scenario each move of a breaker adds at most one breaker-level
  pattern, so a case whose 16 three-pole breakers trip one after another,
  each once its predecessor has cleared, reaches 17 patterns of the 64
  slots;
* the pole-set rules limit the poles held at once to six, and that case
  holds the three of one breaker at a time.

Only poles 0 to 31 (breakers 0 to 9, and phases 0 and 1 of breaker 10) can
have the history of their series port cleared, and the case compiler
refuses a case in which a higher pole needs a clear. Pole numbers follow
breaker order, so the case lists the breakers with a cleared line side
first. We keep the 32-bit bus, because a wider one would change the ``STZ``
pole field (``k[4:0]``, with ``k[5]`` for no pole) of every engine as well as
the breaker logic, the model and the compiler.

The position registers also hold the two tail flags of each position's pole
(``POLE`` bits 14 and 15) for ``pole_tails``. ``TAILS`` shows
``tail_running`` of the compensation unit and counts ``tail_ended``, up to
255. ``tail_clear`` is ``START`` or a clear ``RUN``, and ``END`` leaves the
tails running.

Capture status
~~~~~~~~~~~~~~

The breaker logic and the supervisor give the capture unit a status vector.
Every field except ``fault_flags`` and ``case_running`` is taken at each tick
and then describes the step that starts there. The capture record made at the
following tick therefore holds the step whose voltages it carries. A tick in
the cycle ``RUN`` falls takes none of them, so they keep the step before.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Content
   * - ``breaker_state``
     - 32
     - bit ``B`` set while breaker ``B``'s contacts are closed, bit ``16 + B``
       set while they have parted and a pole still conducts
   * - ``active_slot``
     - 6
     - slot of the state active in the step, 0 before the first flip
   * - ``arcing_set``
     - 6
     - ``M_n``, the positions compensated in the step
   * - ``fault_flags``
     - 16
     - bits 8:0 ``FAULT_LATCH``, bit 15 ``fault_latched``, live
   * - ``breaker_events``
     - 16
     - contact movements (partings and makes) since reset, wrapping
   * - ``late_zero_count``
     - 16
     - low half of ``CONDUCT_ON``
   * - ``case_running``
     - 1
     - high from a ``START`` write until an ``END`` write or a reset, live

``late_zero_count`` counts breakers that parted while the active state still
had them closed, once per parting. Their poles conduct on to a later zero that
the logic does not see, so the count is per breaker and not per pole.

PPS discipline
--------------

A step normally has 1,875 cycles. The scheduler sets the length of each step
at its tick as ``1875 + f + p``, with ``f`` and ``p`` each -1, 0 or +1, so
steps have 1,873 to 1,877 cycles.

* The PPS input passes a two-flop synchronizer, and its rising edge is taken
  in the cycle it leaves it. ``P0 = 75,000,000`` is the nominal period and the
  window is ``P0 - 7,500`` to ``P0 + 7,500`` cycles (100 ppm).
* Search. The first edge after reset, after ``PPS_ENABLE`` is set or in
  holdover starts the period counter and sets the phase error. It does not
  change the frequency trim.
* Tracking. An edge whose period from the last accepted edge is inside the
  window is accepted. It sets ``E = period - P0`` and the phase error. An edge
  outside the window is ignored.
* Holdover. When no edge is accepted within ``P0 + 7,500`` cycles of the last
  one, the scheduler returns to search, keeps ``E`` and clears the running
  phase error.
* Frequency. At each tick ``F = F + E``, with ``E`` as accepted at least three
  cycles before the tick. When ``F >= 40,000`` then ``f = +1``
  and ``F = F - 40,000``, when ``F <= -40,000`` then ``f = -1`` and
  ``F = F + 40,000``, otherwise ``f = 0``. ``F`` starts at 0.
* Phase. With ``c`` the step cycle in which the edge is taken and ``len`` the
  length of that step, the phase error is ``c`` when ``c <= 937`` and
  ``c - len`` otherwise. At each tick ``p`` is the sign of the phase error,
  and the error moves one step towards 0. A new edge replaces the remaining
  error. The length is set in the last cycle of the step before the tick. An
  edge taken in that cycle replaces the remaining error without a count and
  corrects from the following tick (for example an edge in cycle 1,874 of a
  1,875-cycle step).
* With ``PPS_ENABLE`` clear, ``f = p = 0``, ``F`` and the running phase error
  are held at 0 and the scheduler stays in search.

The tick is therefore aligned with the cycle in which the synchronized edge is
taken. That cycle begins at the second ``clk_solver`` edge after the edge at
the pin, one to two cycles after it, and once the phase error has run out
every tick begins a whole number of steps after that edge.

The specification states no tolerance for the 25 MHz oscillator. The design
assumes that the oscillator stays within 100 ppm of its nominal frequency over
temperature and ageing, which is the window. The window must also hold the
one-cycle sampling of the edge and the PPS source's own jitter, so an
oscillator at exactly 100 ppm can have an edge ignored now and then. ``F``
spreads ``E`` over the ticks of one second, so a locked second holds exactly
40,000 ticks. ``E`` is an integer, so in holdover the tick moves against
the lost PPS by at most the fraction of a cycle per second that ``E`` leaves
out.

``sample_strobe`` is asserted in step cycles ``75m`` with ``sample_index =
m`` for ``m = 0 .. 24``. At a tick, a step whose engines have not all reached
``END`` (``engine_done`` not all high) is an overrun, which is counted and
raises the overrun fault one cycle after the tick. The first tick after
``RUN`` is set is never an overrun, and neither is a tick that ends a step
of the wait for the initial state (Case start).

Digital lines
-------------

The 32 inputs pass a two-flop synchronizer and are sampled every
``DEBOUNCE`` microseconds. An input takes a new level at the fourth
consecutive sample that differs from its present level. ``DEBOUNCE`` is
therefore a sample period and not the filter time. A pulse shorter than three
periods never moves the level, and one longer than four always does, so at
the reset value of 250 a pulse under 750 µs is ignored and one over 1,000 µs is
taken.

The decision takes its commands from the rising edges of these levels
between two decisions. Each edge is latched per line in the cycle it comes,
and the decision takes the latch as it enters its breaker walk. An edge
during the walk goes to the next decision, and a pulse that rises and falls
between two decisions still gives its command.

A line can be enabled in the trip or close fields of several breakers. Every
breaker of the walk whose enabled field names the line sees the same latched
edge, so each of them weighs the command in that one decision by its own
rules (Decision). Breakers with equal operating times then move in the same
step.

The decisions of the wait for the initial state take no latch (Case start).
An edge that comes between ``START`` and the flip tick therefore stays
latched and is taken by the decision for step 1, which is made in case step
0. An edge before ``START`` is latched in the same way and is also taken for
step 1, unless a reset or ``END`` clears the latch first.

Each of the 32 outputs carries either its ``DOUT`` bit or the contact state
of one breaker, as ``DOUT_SOURCE`` of the line selects. A status output acts as
an auxiliary contact of its breaker. With the closed sense it is 1 while the
breaker's contacts are closed (a type a contact), with the open sense it is 1
from the step in which they part until the step in which they close again
(a type b contact). The contact state is the one taken at each tick with
``breaker_state``, so a status output follows its breaker's contacts in the
step they move, without a host access, and reaches ``dout`` 2 cycles after
the tick. A breaker that is not present counts as open. A write to ``DOUT`` or
``DOUT_SOURCE`` takes effect at ``dout`` 2 cycles after the core takes the
request, and both registers are 0 after a reset. Every output is registered once and is 0 while ``outputs_safe`` is
asserted, whatever its source.

Supervisor
----------

.. list-table::
   :header-rows: 1

   * - Bit
     - Fault
     - Condition
   * - 0
     - input link
     - ``rx_link_up`` low
   * - 1, 2
     - output card heartbeat
     - ``hb_ok[0]``, ``hb_ok[1]`` low
   * - 3
     - host
     - no register-port request for ``HOST_TIMEOUT`` microseconds
   * - 4
     - PHY link
     - ``phy_link_up`` low
   * - 5
     - PLL lock
     - ``pll_locked`` low
   * - 6
     - overrun
     - engine not at ``END`` at a tick (event)
   * - 7
     - configuration
     - no slot for the target, a held pole without a position, or
       ``load_error`` from the loader (event)
   * - 8
     - reset
     - ``clk_solver`` reset (event)

Bits 0 to 5 are conditions and bits 6 to 8 are events. Any of them sets its
bit in ``FAULT_LATCH`` and asserts ``fault_latched``. A write to ``REARM``
clears ``FAULT_LATCH`` and releases ``fault_latched`` only when no condition
is present in that cycle. Otherwise the write is ignored. The request that
carries the write counts as host activity, so a host timeout never blocks its
own re-arm. ``fault_latched`` is asserted from reset, so the outputs stay safe
until the host re-arms them. The host timer starts at reset with
``HOST_TIMEOUT = 100,000``. ``phy_link_up`` and ``pll_locked`` are
synchronized inside the supervisor, and ``rx_link_up`` and ``hb_ok`` arrive
synchronized from the links. The links and the digital outputs take
``outputs_safe``, which is high while ``fault_latched`` is and while a case
waits for its initial state. It is registered, because the links synchronize
it into ``sclk_tx``. The two synchronizers read low for two cycles after a
``clk_solver`` reset, so the PHY link and PLL lock bits are latched by every
such reset, next to bit 8.

Host loss
~~~~~~~~~

The board cannot see a host stop talking, only the silence that follows, so a
host loss counts from the moment the supervisor declares it. There are two
kinds:

* Session time-out (bit 3). The host timer restarts at every register-port
  request that the host link's parser accepts, in either session and
  whatever its number or status, and it counts whole microseconds of a
  free-running prescaler. The host link signals each such request with a
  one-cycle ``host_activity`` pulse when its controller takes the frame, and
  a request on the solver core's own register bus restarts the timer as
  well, so the request that carries ``REARM`` is always counted. Bulk packets
  do not restart it. The loss is therefore declared between
  ``HOST_TIMEOUT - 1`` and ``HOST_TIMEOUT`` microseconds after the last
  request, 99.999 to 100 ms with the reset value.
* PHY link down (bit 4). ``eth_mdio`` reads the PHY's basic status every
  poll interval (host link chapter, PHY management), and the loss is declared
  when a read finds the link bit low. The PHY latches the bit low until it is
  read, so a loss shorter than the interval is still seen. The declaration
  comes at most one poll period (1 ms of idle and a 33.3 us read) and three
  MDC periods after the PHY clears its link bit, 1.035 ms in all, plus four
  ``clk_solver`` cycles of synchronizers. The condition clears at the first
  read that finds the link up. That can be the second read after the link
  returns, because the read made while the link is down leaves the latch
  low. The time a PHY takes to clear its link bit after the cable fails is
  its own and is not part of these figures.

From the declaration on, a host loss takes the safe state like any other
condition. In the top-level testbench the zero frame leaves the pins 9.5 to
10.4 us after the declaration and the digital outputs are 0 two cycles after
it (``runs/tb-loss-01.md``).

Ports
-----

The contract's buses are not repeated here. ``solver_core`` adds these ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``pps``, ``din``
     - 1, 32
     - in
     - from the pins, synchronized inside
   * - ``dout``
     - 32
     - out
     - digital outputs
   * - ``engine_done``
     - 4
     - in
     - engine ``e`` has reached ``END`` in this step
   * - ``step_phase``
     - 32
     - out
     - ``theta_n`` of the present step
   * - ``phase_step``, ``phase_sample``
     - 32, 32
     - out
     - ``PHASE_STEP`` and ``PHASE_SAMPLE``
   * - ``phy_link_up``, ``pll_locked``
     - 1, 1
     - in
     - asynchronous status
   * - ``pole_zero``
     - 32
     - out
     - pole zero flags to the engines
   * - ``breaker_state``, ``active_slot``, ``arcing_set``, ``fault_flags``,
       ``breaker_events``, ``late_zero_count``, ``case_running``
     - 32, 6, 6, 16, 16, 16, 1
     - out
     - capture status
   * - ``step_wait``
     - 1
     - out
     - the present step waits for the case's initial state, set at its tick
   * - ``outputs_safe``
     - 1
     - out
     - ``fault_latched`` or a case waiting for its initial state, registered,
       to the output links and the digital outputs
   * - ``rst``
     - 1
     - in
     - ``clk_solver`` reset

A register request is taken in the cycle ``reg_req`` is high. The digital
I/O and the datapath answer with ``reg_ack`` one cycle later. The scheduler,
the supervisor and the breaker logic answer two cycles later, because each
takes a registered copy of the bus to keep the bus's routes out of its decode.
The blocks leave reset on the second edge after ``rst`` falls, so a request
in the first two cycles with ``rst`` low is not taken. The core's
``reg_ack`` and ``reg_rdata`` are the OR of its blocks (0x0, 0x1, 0x3), and
an address in block 0x0 or 0x1 that no register uses is acknowledged with 0.

Registers
---------

Addresses are word addresses on the register bus. Reserved bits and
write-only registers read 0.

.. list-table:: Block 0x0, scheduler and supervisor
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D525453
   * - 0x0001
     - ``SIZE``
     - RO
     - bits 7:0 ``LANES``, bits 15:8 ``NODES``
   * - 0x0002
     - ``CONTROL``
     - RW
     - bit 0 ``RUN``, bit 1 ``PPS_ENABLE``
   * - 0x0003
     - ``STATUS``
     - RO
     - bit 0 running, bit 1 PPS tracking (set by the first edge that search
       takes, cleared in holdover and while ``PPS_ENABLE`` is clear), bit 2
       holdover, bit 3 ``step_wait``
   * - 0x0004
     - ``STEP_NUMBER``
     - RO
     - step number
   * - 0x0005
     - ``PPS_PERIOD``
     - RO
     - last accepted period in cycles
   * - 0x0006
     - ``FREQ_TRIM``
     - RO
     - ``E``, signed
   * - 0x0007
     - ``PHASE_ERROR``
     - RO
     - phase error of the last edge taken, signed
   * - 0x0008
     - ``PHASE_STEP``
     - RW
     - reset 6,442,451, written only while ``RUN`` is clear
   * - 0x0009
     - ``OVERRUNS``
     - RO
     - overrun count
   * - 0x000A
     - ``PHASE_SAMPLE``
     - RW
     - reset 257,698
   * - 0x0010
     - ``FAULT_NOW``
     - RO
     - present conditions, bits as the supervisor table
   * - 0x0011
     - ``FAULT_LATCH``
     - RO
     - latched faults, bit 31 ``fault_latched``
   * - 0x0012
     - ``REARM``
     - WO
     - any write
   * - 0x0013
     - ``HOST_TIMEOUT``
     - RW
     - microseconds, bits 31:0, reset 100,000

With ``RUN`` clear the scheduler issues no tick and holds ``step_cycle``,
``step_number`` and ``step_phase`` at 0. ``RUN`` takes its new value in the
cycle in which the scheduler acknowledges the write, and the first tick (step
0) comes in the cycle after ``RUN`` is set. After ``RUN`` is cleared in
mid-step, the column reads and the V bus of that step may run to their end,
also into the first cycles after ``RUN`` is set again, so their values are
free until the next V bus. While a case waits for its initial state every
tick is step 0 (Case start).

.. list-table:: Block 0x1, breaker logic and digital I/O
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x1000
     - ``DIN``
     - RO
     - debounced inputs
   * - 0x1001
     - ``DOUT``
     - RW
     - outputs while no fault is latched
   * - 0x1002
     - ``DEBOUNCE``
     - RW
     - sample period in microseconds, bits 15:0, reset 250
   * - 0x1003
     - ``PORT_SHIFT``
     - RW
     - ``Sp``, bits 5:0, written only while ``RUN`` is clear
   * - 0x1004
     - ``ARCING``
     - RO
     - bits 5:0 arcing set of the present step, which ``START`` and
       ``END`` leave in place until the next tick
   * - 0x1005
     - ``CONDUCT_ON``
     - RO
     - conduct-on count, cleared by reset
   * - 0x1006
     - ``CASE``
     - RO
     - bit 0 started, bit 1 loading the initial state, bit 2 standby tagged,
       bit 3 no map entry for the target (decisions stopped, cleared by
       ``START`` and ``END``), bits 21:16 tagged slot, valid while bit 2 is
       set
   * - 0x1007
     - ``CASE_CONTROL``
     - WO
     - bit 0 ``START``, bit 1 ``END`` (every breaker open, standby dropped)
   * - 0x1008
     - ``LOAD_STEPS``
     - RW
     - load time in steps, bits 15:0, reset 23
   * - 0x1009
     - ``CONTACTS``
     - RO
     - bit ``B`` set while breaker ``B``'s contacts are closed, as the
       breaker logic holds them. They change in the breaker walk of a
       decision, before the tick at which its results take effect.
       ``START`` puts them in their initial state and ``END`` opens them,
       both at once.
   * - 0x100A
     - ``ACTIVE``
     - RO
     - pattern of the active state, valid from the first flip after a reset
   * - 0x100B
     - ``BREAKER_EVENTS``
     - RO
     - bits 15:0 contact movements, cleared by reset
   * - 0x100C
     - ``ACTIVE_SLOT``
     - RO
     - bits 5:0 slot of the active state
   * - 0x100D
     - ``TAILS``
     - RO
     - bits 5:0 positions whose tail is in the current sums of the present
       step, bits 15:8 tails ended early (saturating, cleared by reset and
       ``START``)
   * - 0x1100 + 4e
     - ``MAP`` word 0
     - WO
     - entry ``e`` (0 to 63): bit 31 valid, bits 27:24 pole set, bits 21:16
       slot, bits 15:0 pattern (bit ``B`` set when breaker ``B`` is closed)
   * - 0x1101 + 4e
     - ``MAP`` word 1
     - WO
     - pole numbers of positions 0 to 4, 6 bits each from bit 0 (63 unused)
   * - 0x1102 + 4e
     - ``MAP`` word 2
     - WO
     - bits 5:0 pole number of position 5, writes the entry
   * - 0x1200 + P
     - ``POLE``
     - WO
     - pole ``P`` (0 to 47): bits 6:0 node ``p``, bits 13:7 node ``q``,
       bit 14 tail at ``p``, bit 15 tail at ``q``
   * - 0x1300 + 2B
     - ``BREAKER`` word 0
     - WO
     - bit 31 closed at start, bit 30 present, bit 29 close input enable,
       bit 28 trip input enable, bits 12:8 close input line, bits 4:0 trip
       input line
   * - 0x1301 + 2B
     - ``BREAKER`` word 1
     - WO
     - bits 15:0 ``OPEN_STEPS``, bits 31:16 ``CLOSE_STEPS``, each at least 1
   * - 0x1400 + 2v
     - ``EVENT`` word 0
     - WO
     - event ``v`` (0 to 31): step number of the command
   * - 0x1401 + 2v
     - ``EVENT`` word 1
     - WO
     - bit 31 valid, bit 8 close (else trip), bits 3:0 breaker
   * - 0x1500 + n
     - ``DOUT_SOURCE``
     - RW
     - output ``n`` (0 to 31): bit 5 contact status (else ``DOUT`` bit ``n``),
       bit 4 open sense (else closed), bits 3:0 breaker, reset 0

Events are taken in table order, so they must be written in step order, and
an event whose step has passed holds back every later one. ``START`` rewinds
the event table. Step 0 has always passed, because its decision is made in
the last step of the wait for the initial state, which takes no command (Case
start). The first event can therefore be for step 1 at the earliest, and an
event for step 0 would hold back the whole table. The case compiler refuses a
schedule entry that rounds to step 0, and the bit-exact model refuses to load
one.

.. list-table:: Block 0x3, injection assembler
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x3000
     - ``SOLVE_SHIFT``
     - RW
     - ``S``, bits 5:0, written only while ``RUN`` is clear
   * - 0x3001
     - ``DUT_BASE``
     - RW
     - bits 6:0, reset ``NODES - 16``, written only while ``RUN`` is clear
   * - 0x3002
     - ``SHIFT_REFUSED``
     - RW1C
     - bit 0 a ``SOLVE_SHIFT`` write was refused, bit 1 a ``PORT_SHIFT``
       write was refused, bit 2 a ``PHASE_STEP`` write was refused, reset 0
   * - 0x3080 + j
     - ``NODE_SHIFT``
     - RW
     - ``r_j``, bits 3:0
   * - 0x3100 + 2j
     - ``STATIC_RE``
     - WO
     - ``re(Q_j)``, held until the ``STATIC_IM`` write
   * - 0x3101 + 2j
     - ``STATIC_IM``
     - WO
     - ``im(Q_j)``, writes ``Q_j``

The static source table is in an EBR whose one read port belongs to the
assembler, so it is write-only, and the node shift table has no reset. Tables
must be written while ``RUN`` is clear, because a write during a step can take
effect in that step or the next.

Shift writes while running
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``SOLVE_SHIFT``, ``PORT_SHIFT`` or ``PHASE_STEP`` while ``RUN`` is
set is refused. The register keeps its value, and the rounders' copies and
every unit's phase do not change. The write is acknowledged like any other,
so the host's reply carries status ok, and the refusal sets the register's
bit in ``SHIFT_REFUSED``. A write to ``SHIFT_REFUSED`` clears the bits that
are set in its data. The decode of the solver core makes the refusal, in the
cycle in which the write reaches it, by passing the write on to its unit as
a read. A write made with ``RUN`` clear lands as before. The host loads all
three with the case's register list while ``RUN`` is clear (interface, "Case
start") and reads ``SHIFT_REFUSED`` if it has to write them later.

``PHASE_STEP`` is refused because the scheduler advances ``step_phase`` by
``PHASE_STEP`` at each tick, the compensation unit takes ``theta_(n+1)`` as
``step_phase + PHASE_STEP`` at the tick, and the I/O units keep their own
``n * PHASE_STEP``. All three equal ``n * PHASE_STEP`` only while the
register holds from step 0. The shift frequency also belongs to the compiled
case, whose matrices and companion models are built for it, so a new value
comes only with a new case.

Verification
------------

The testbenches in ``tests/solver`` are self-checking and run with
``tests/solver/run.sh``.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Covers
   * - ``tb_solver_datapath``
     - assembler, lanes, compensation and V bus against an integer reference
       in the testbench, eight steps with different arcing sets, bank flips
       and shifts (``S`` = 0 and 31 among them), at 2 lanes and 20 nodes, at
       4 lanes and 40 nodes (one group, both rounders shared) and at both
       full sizes. Every port and V-bus read must find its W row written by
       the drain of its pass, every row must be written twice a step, and no
       product may reach a row of a late lane between its drain column and
       its late drain. The least spare cycles between a W write and its read
       are reported. Every ``X_j`` of the broadcast, both fine rotations
       of every step (phases at the ends of a table entry and of a quadrant
       among them) and pole currents turned to within a few LSB of zero.
       Port-matrix entries of 35 bits are loaded as ``Wh`` and ``Wl`` table
       entries with ``Wl`` over its whole unsigned range, and the testbench
       fails unless entries with ``Wh < 0`` and bit 16 of ``Wl`` set are
       used. ``Sp`` takes 0, 63 and values on both sides of 32. Every
       compensation column and pole product must read an ``A_k`` already
       stored, and the least spare cycles are reported.
       Then 265 steps of tails written from the contract's formulas: six
       interruptions, three of them with a saturated ``A_k``, ``I_k`` and
       ``Q_k`` and every ``T_k`` of every running tail, the real part at
       ``d = 1`` and zero from ``d = 2``, ``I_k`` clamped at the upper end and
       ``Q_k`` at both ends (the testbench fails if one of these is not
       reached), the injection at both ends with
       the flags, two tails meeting at a node, a ground end with its flag set
       (entry 127 stays 0), a pole set change under a running tail, two early
       ends (one in the step after the zero), the natural end after ``d =
       255``, ``tail_running`` and ``tail_ended``, a ``tail_clear``, every
       ``T_k`` stored before the tail decision and the table update over
       before the tick
   * - ``tb_solver_core``
     - reset values, supervisor latch and re-arm, host timeout, debounce, step
       lengths, sample strobes, PPS lock from a phase error of -5 cycles and a
       frequency error of 2 cycles, holdover, overrun, case start and one trip
       through the real datapath with a stand-in loader, whose 1,344-entry
       port-matrix table turns the three pole currents apart (one ``W`` with
       ``Wh < 0`` and bit 16 of ``Wl`` set), every arcing current against
       ``rshr(W U, 17)`` with ``PORT_SHIFT`` 17, ``pole_zero`` against the sign rule
       applied to the datapath's signs in every cycle, the capture status, the
       registered event lookup, a reset in the middle of the solve with a
       register read in the first cycle after the blocks leave reset, the
       running tails of the
       trip against its pole zeros in every step and ``TAILS`` after the
       clearing and after the reset, ``SOLVE_SHIFT`` and ``PORT_SHIFT``
       writes refused while ``RUN`` is set and landing while it is clear,
       ``SHIFT_REFUSED`` and its clear bit by bit, and an assertion in every
       cycle that no rounder's shift copy (group, pair and arcing copies)
       changes while ``RUN`` is set. ``DOUT_SOURCE`` at reset and after a
       reset that follows writes, its read-back, one acknowledge at each of
       0x1500 to 0x151F and at 0x1520, which reads 0, and ``dout`` in every
       cycle against ``DOUT``, ``DOUT_SOURCE`` and ``breaker_state``, through
       a second case that trips the breaker and closes it again: outputs in
       both senses move exactly 2 cycles after the tick, ``DOUT`` and one
       entry change while it runs, and the outputs are 0 through a latched
       fault and return after the re-arm
   * - ``tb_solver_breaker``
     - two breakers parting within one load time, one replaced load, sign
       changes, a zero current after either sign, ignored signs of held closed
       poles, ``pole_zero`` of each step and its window in every cycle, a made
       close held until its state flips in, a conduct-on with a late load, a
       host stop in mid-load, the capture status, the registered decision
       tests against their live values, ``tail_start`` and the tail flags of
       the positions, the ``TAILS`` count to its saturation and its clear by
       ``START`` (not ``END``), ``tail_clear``, no change of the arcing
       set after step cycle 1,775, and the six bits of ``PORT_SHIFT``
   * - ``tb_solver_pole_sets``
     - three breakers with the all-open pattern in slot 0 as two pole sets
       (set 0 with the poles of breakers 1 and 2, set 1 with those of
       breakers 0 and 2), run once with breaker 1 and once with breaker 0
       tripping first and the other two together 38 steps later: the slot
       and pole set of the load asked for the second trip, the positions at
       its parting, the held poles and ``pole_zero`` of every step against
       the partings and each pole's own zero, no configuration fault, and
       the end state
   * - ``tb_solver_restart``
     - ``START`` and a clear ``RUN`` reaching the core in every step cycle
       from 1,590 to 1,680 (to 1,720 in a running case): ``START`` in the
       wait with the initial load in progress, and with it complete and its
       flip due, ``START`` in a running case with breaker 0 open, and ``RUN``
       cleared in the wait. After each, the first load asked for must be the
       initial state's and it must flip in, with no configuration fault, no
       request in the cycle of an abort or while the loader is busy, and
       after a stop no request before the first decision after ``RUN`` is
       set, which must ask for it. The stand-in loader follows the request
       rules of the SDRAM chapter. The decision starts at step cycle 300 of
       500-cycle steps (``DECIDE``), and cycles are given as the core's
   * - ``tb_solver_stop_flip``
     - a clear ``RUN`` first seen by the breaker logic in every decision
       cycle from the one that decides a flip to the tick's own cycle, with
       ``RUN`` set again after 12, 40 and 700 cycles: in the wait with the
       initial load complete, at breaker 0's parting with its open state
       loaded, and with breaker 1 parting in the same decision (549 points).
       The decision starts at step cycle 250 of 400-cycle steps, and a run
       without a stop gives the cycle in which the flip is decided. Each
       point must give one ``load_abort`` in the cycle after the stop, no
       flip while ``RUN`` is clear or at the first tick after it, no load
       request before the first decision after ``RUN`` or in the cycle of an
       abort, a first request from that decision for the target's slot, and
       a flip at the tick after that load is complete. Until the flip the arc
       mask and the arcing set of every step must be 0, as the active state
       holds every pole closed, and the active slot must be the one before
       the stop. At the flip the arcing set must be 0x00, 0x07 and 0x3F in
       the three cases, with the target's slot, pattern and ``CASE``.
       ``CONDUCT_ON`` and ``late_zero_count`` must equal those of a run
       whose load comes too late for a flip. ``ARCING``, ``CONDUCT_ON`` and
       ``CASE`` are read during the long pause, and no configuration fault
       may be raised. At a tick in the cycle ``RUN`` falls, every capture
       output must keep the value taken at the tick before. A third scenario
       at full step length (``DECIDE`` 1,600, 1,875-cycle steps) trips
       breaker 0 so that its open state flips in at step 13 with the set
       0x07, and reads ``ARCING`` in every cycle of steps 12 to 14 and the
       first 300 of step 15, in two runs one cycle apart (7,801 reads). Each
       read must give the set of the step it stands for. Two more scenarios
       stop a decision that flips nothing but changes the set (breaker 0's
       poles interrupting, 0x07 to 0, and breaker 0 making with its open
       state still active, 0 to 0x07), with ``RUN`` clear for 3, 12 or 40
       cycles so that the first tick after ``RUN`` falls in every decision
       cycle from before ``FLIP`` to after ``LOAD`` (45 points each). A tick
       before the flip step must keep the present set and a later one must
       give the decision's whole set, in the capture status, the
       compensation unit's set and ``ARCING``, and the second step after
       ``RUN`` the decision's set. A third such scenario parts breaker 1
       without a flip, so the conduct-on count must rise by one from the
       flip step and not before. A last scenario stops a decided flip while
       breaker 0's open state holds poles 1 and 2 arcing (set 0x06 for the
       state that stays active, 0x3E for the dropped flip) in every cycle
       from the decided flip to the tick, with ``RUN`` clear for 3, 12, 40
       and 700 cycles (200 points). The capture status, the compensation
       unit's set, ``ARCING`` and the conduct-on count of every step up to
       the flip must be the active state's, and the load must be asked for
       by the decision the stop forms again when ``RUN`` returns before its
       end (taken as 9 to 11 cycles after the stop) and otherwise by the
       first decision after ``RUN``
   * - ``tb_solver_core_writes``
     - the same at the core's register bus, ``START`` at core cycles 1,600,
       1,603, 1,604 and 1,636 and ``RUN`` cleared at 1,600, 1,640 and 1,673,
       with ``FAULT_LATCH`` and ``CASE`` read after each; ``RUN`` cleared
       between a decision that flips and its tick, at core cycles 1,836 and
       1,873 in the wait with the initial load complete and at 1,700, 1,833
       and 1,873 at breaker 0's parting, with the checks of
       ``tb_solver_stop_flip`` at each point (only the requests at 1,873
       clear ``RUN`` in the tick's own cycle); ``PHASE_STEP`` written in
       steps 3 and 8 of a run, with ``step_phase`` in every cycle of the
       later steps against ``n`` times the value read back, the compensation
       unit's ``theta_(n+1)`` against ``n + 1`` times it, and a write with
       ``RUN`` clear. A grid with breakers 0 and 1 parting in one decision
       (set 0x3F at the flip) clears ``RUN`` by a request at every core cycle
       from 1,700, which clears it in the cycle the flip is decided, to the
       tick (1,873) and sets it again 1 to 10 cycles after that request's
       acknowledge (1,740 points, built with Verilator, the four corners
       also with Icarus). ``RUN`` must fall with the flip decided, and the
       flip after ``RUN`` must come at the tick after the first decision
       that finds the load complete and ``LOAD_STEPS`` ticks old.
       ``late_zero_count`` of every step from ``RUN`` to the flip and
       ``CONDUCT_ON`` after it must be two above their values before the
       stop, one for each parting. The capture
       arcing set of every step up to the flip must be 0 and 0x3F at it,
       ``ARCING`` read back to back must give the set of the step it is
       taken in, and the compensation unit's set must equal the capture
       status in every cycle, with the flip, abort, slot and fault checks
       of ``tb_solver_stop_flip``
   * - ``sine_table.py``
     - the fine table in ``solver_sine.v`` against the contract's formula
   * - ``tb_pps`` (outside CI)
     - the PPS discipline at full length, below

Every testbench passes except those listed with their reasons in
``tests/known_misses/solver.txt``. The default run of ``tb_solver_datapath``
gives its tail steps 460 cycles and moves the tail decision to cycle 400 (a
``defparam`` of ``COMMIT``), which keeps it near one minute. The run at 4
lanes uses steps of 620 cycles and 45 tail steps of 680 cycles, so the
breaker decision of the testbench falls after the last tail product. ``run.sh --full``
adds the datapath testbench at 12 lanes and 120 nodes and at 13 lanes and
126 nodes (four steps and 45 tail steps each), and the 265 tail steps at 20
nodes, all with 1,873-cycle steps and the decision at cycle 1,776. These runs
also measured the V-bus, pole-sign and tail cycles of the schedule table.
They were repeated with the 35-bit port-matrix entries (working tree) and
gave the same cycles, with one spare cycle before the first compensation
column and the last pole product read their ``A_k``.
With the shared drain rounders the runs at 12 and 13 lanes were repeated
(working tree) and gave the cycles of the schedule table, again with one
spare cycle before ``A_k`` is read. A port read met the last open-circuit W
write with no spare cycle at 12 lanes (4 at 13 lanes, whose port nodes
missed the last rows), and every V-bus read came four cycles or more after
its final write. The 265 tail steps at 1,873 cycles were not repeated.
Each check was seen to fail on a seeded fault: a rounding adder without its
carry-in (62 errors), a range test one bit off (74 errors), a re-arm without
the condition test, an inverted sign comparison in the breaker logic, an
inverted conduct-on test, one corrupted sine entry, pole zero flags moved to
the next pole number, flags held past the tick, a sign test without its
previous-step condition, and a wanted pattern registered only at the tick.
The tails were checked the same way, each fault in a copy of the design: the
``p`` end added instead of subtracted (514 errors), the tail term subtracted
in the assembler (3,285), no early end (2,894), no natural end (45), ``Q``
from the real part (2,087), a ground end written (256), the two tail flags
swapped (2,475), a running tail taking the new pole's nodes (741), the
positive clamp of ``Q`` one LSB low (371), the window with 767 for 768
(1,546), the correction with ``+e`` (1,881), the offset without its ``+1``
(1,734), a pole sign taken from the upper pass alone (1, seen only with the
pole current turned near zero), tails kept through ``tail_clear`` (4), the
table read without its guard (33), ``tail_start`` by pole index instead of
position (breaker 1, core 2), the ``TAILS`` count wrapping (2) and the tail
flags read from the wrong bits (1). These counts are from the tree before the
real part of the tails.

The ``DOUT_SOURCE`` checks of ``tb_solver_core`` were seen to fail on eleven
copies of the RTL, one fault each (working tree on 3718e18,
``runs/tb-din-02.md``): the sense bit ignored, the contact state one cycle
late, contact outputs kept through ``outputs_safe``, the breaker logic
acknowledging 0x1500 to 0x151F as well (two acknowledges), no reset of the
entries (X, and with a zero initial value the written entries after a
reset), the breaker field ignored, bit 5 dropped from the read-back, the
entries decoded up to 0x153F (0x1520 acknowledged twice), a write to an
entry at ``n mod 4 = 1`` landing in ``DOUT`` as well, and entry writes taken
only while the fault is latched. A copy of the testbench without the
heartbeat loss of the second case fails the safe-state checks.

With the real part, the default run of ``tb_solver_datapath`` was repeated
with one fault each in a copy of the compensation unit or of the testbench
(working tree). Every fault below was caught.

.. list-table::
   :header-rows: 1

   * - Fault
     - Errors
   * - ``H_d`` one step late (table read at ``d - 1``)
     - 187
   * - ``H_d`` without its end at ``d = 16`` (table index taken mod 16)
     - 3,542
   * - ``a`` negated in the turn product (sign of ``a Rs`` and ``a Rc``)
     - 3,752
   * - ``I_k`` taken from the quadrature part
     - 3,993
   * - ``I_k`` overwritten while its tail runs
     - 3,977
   * - ``Q_k`` taken from the real part
     - 4,206
   * - parts of ``T_k`` stored straight, not crosswise
     - 3,965
   * - no clamp on ``im(T_k)``
     - 112
   * - negative clamp one LSB high
     - 212
   * - positive clamp one LSB low
     - 620
   * - window with 767 for 768
     - 1,758
   * - ``p`` end adding ``re(T_k)`` instead of subtracting it
     - 3,150
   * - testbench: the decision moved ahead of the last ``T_k``
     - 3,540
   * - testbench: the decision moved so that the update runs past the step
     - 264
   * - testbench: no zero in step 50, so ``I_k`` is never clamped low
     - 1

With the real part ended after one step (working tree on 0115f8d), the
default run was repeated with one fault each in a copy of the compensation
unit or of the testbench. Every fault below was caught.

.. list-table::
   :header-rows: 1

   * - Fault
     - Errors
   * - ``H_d`` at ``d = 2`` instead of ``d = 1``
     - 44
   * - ``H_1 = 2^24`` (the whole real current in the first tail step)
     - 25
   * - ``H_d`` without its end (the flag set for every ``d``)
     - 3,482
   * - ``a`` negated in the turn product
     - 35
   * - ``I_k`` overwritten while its tail runs
     - 972
   * - parts of ``T_k`` stored straight, not crosswise
     - 3,723
   * - positive clamp one LSB low
     - 583
   * - negative clamp one LSB high
     - 356
   * - testbench: no zero in step 50, so ``I_k`` is never clamped
     - 1

A fault that drops the clamp on ``re(T_k)`` passes, because no tail of the
plan drives ``re(T_k)`` past 35 bits. That needs a saturated ``A_k`` with
parts of the same sign and a quadrature axis near the real axis, which the
six interruptions do not give. Since the real part lasts one step, the plan
no longer saturates ``im(T_k)`` either, and it clamps ``I_k`` only at its
upper end.

The 35-bit port-matrix entries were checked the same way, one fault at a
time in a copy of the compensation unit, the breaker logic or the testbench
(working tree). Each was caught.

.. list-table::
   :header-rows: 1

   * - Fault
     - Testbench
     - Errors
   * - ``Wl`` taken as signed (bit 16 extended)
     - datapath, core
     - 801, 12 of 16 arcing currents
   * - ``Wh`` and ``Wl`` table entries swapped
     - datapath, core
     - 3,108, 16 of 16 arcing currents
   * - ``Wl U`` joined one bit too high
     - datapath
     - 775
   * - accumulator cut to 48 bits
     - datapath
     - 4,226
   * - bit 5 of ``Sp`` dropped at the rounding stage
     - datapath
     - 21
   * - ``PORT_SHIFT`` register kept to 5 bits
     - breaker
     - 1
   * - testbench: reference with ``Wl`` signed
     - datapath
     - 802

The shared drain rounders were checked the same way, one fault at a time in
a copy of the datapath, the array or the lane, with the run at 4 lanes and 40
nodes cut to two tail steps (working tree). Each was caught by the check
named.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Errors
   * - ``VBUS_START`` ten cycles early (``10N + 129``)
     - V-bus read before the final drain
     - 220
   * - ``VOC_READY`` ten cycles early (``10N + 17``)
     - port read before the open-circuit drain
     - 11
   * - ``COMP_COLUMN`` at ``10N - 1``, ten cycles behind the solve
     - product in a late lane's ring before its late drain
     - 220
   * - late drain started by row 9 of every column, not of the drain column
     - late drain without a drain column
     - 8,800
   * - every lane draining in the drain revolution
     - rows written fewer than twice, product before the late drain
     - 200, 8,438

PPS discipline at full length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb_solver_core`` runs the discipline with ten steps to a second and a
window of 500 cycles, at which the 40,000-tick second and the 100 ppm window
do not hold. ``tests/solver/run_pps.sh`` therefore runs the scheduler unscaled:
``pps_bench`` holds the core's PPS synchronizer and ``solver_sched`` with
their default parameters, built by Verilator and driven by ``tb_pps.cpp``
with one unit of time a solver cycle and the PPS edges at fractional cycles.
Each case enables the discipline, sends edges at a period error, stops them
for a holdover and sends them again with their phase moved.

.. list-table::
   :header-rows: 1

   * - Case
     - Period error
     - Edges, holdover, returning edges
     - Phase moved by (cycles)
   * - ``fast``
     - +99.97 ppm (+7,497.75 cycles)
     - 6, 3 s, 4
     - 101,234.5
   * - ``slow``
     - -99.97 ppm
     - 6, 3 s, 4
     - -47,321.25
   * - ``nominal``
     - 0
     - 4, 2 s, 3
     - 900.5

The errors sit two cycles inside the window. The bench reads ``STATUS``,
``FREQ_TRIM`` and ``PHASE_ERROR`` 100 cycles after each edge, and a case
passes when:

* every step has 1,873 to 1,877 cycles;
* ``PHASE_ERROR`` after the first edge and after the first returning edge
  follows the phase rule above, with ``len`` taken from the ticks around the
  edge;
* after every edge ``STATUS`` shows tracking without holdover, ``FREQ_TRIM``
  from the second edge on is within one cycle of the period error, the
  nearest tick is within one cycle of the edge's cycle from the third edge on,
  and every second from the second edge holds 40,000 ticks, counted from half
  a step before one edge to half a step before the next;
* ``STATUS`` shows tracking 20 cycles before ``P0 + 7,500`` cycles after the
  last edge and holdover 20 cycles after it, ``FREQ_TRIM`` keeps its value,
  the tick stays within ``k + 3`` cycles of where the ``k``-th lost edge would
  have come, and every lost second holds 40,000 ticks;
* ``STATUS`` shows tracking after every returning edge, and from the second
  returning edge the tick is within one cycle of the edge and every second
  holds 40,000 ticks.

All three cases pass (working tree, ``tests/solver/run_pps.sh``, 3.4 minutes
on one core, ``runs/pps-01.md``). The tick lies within one cycle of every
locked edge and of every lost edge through the three seconds of holdover,
and within one cycle of the returning edges after the first, whose phase
pull takes 27 cycles at +99.97 ppm and 449 at -99.97 ppm. ``FREQ_TRIM``
reads 7,498 and -7,498. ``PPS_RTL`` points the script at a copy of the RTL,
and each check was seen to fail on a faulty copy of ``solver_sched.v``
(``runs/pps-01.md``).

Not covered yet: a ``clk_solver`` reset in mid-load (the stop case is
covered), a configuration fault from a held pole without a position, and
the interaction with the real loader and engines.
For the tails: the clamps on both parts of ``T_k`` and the ``I_k`` clamp at
its lower end (above), the 255-step window at full size (45 steps only), a
decision with 32 events that ends at cycle 1,773, a ``START`` or a clear ``RUN`` in
the middle of the assembler's reads, the refusal of a ``PHASE_STEP`` write
while ``RUN`` is set, and the tails against the bit-exact model at the top
level.

Resources and timing
--------------------

The figures are from ``yosys synth_ecp5 -nowidelut`` of each module alone,
one carry cell (CCU2C) counting as two LUTs.

.. list-table::
   :header-rows: 1

   * - Module
     - LUTs
     - Flip-flops
     - EBR
     - MULT18X18D
   * - ``solver_lane``, each, with half a shared rounder
     - 1,014 and 64 RAM cells
     - 1,348
     - 6
     - 8
   * - ``solver_assembler``, 126 nodes
     - 1,160 and 32 RAM cells
     - 1,042
     - 2
     - 0
   * - ``solver_comp``, 126 nodes
     - 6,082 and 71 RAM cells
     - 5,284
     - 12
     - 16
   * - ``solver_breaker``
     - 3,325 and 44 RAM cells
     - 2,054
     - 2
     - 0
   * - ``solver_sched``
     - 783
     - 416
     - 0
     - 0
   * - ``solver_supervisor`` and ``solver_dio``
     - 406
     - 416
     - 0
     - 0
   * - ``solver_core``, 12 lanes
     - 20,978 and 296 RAM cells
     - 23,893
     - 80
     - 52
   * - ``solver_core``, 13 lanes
     - 22,144 and 314 RAM cells
     - 25,463
     - 86
     - 56

The twelve lanes take 12,165 LUTs and 768 RAM cells against the
requirements' estimate of 14,400 LUTs (a quarter of the group of four above,
working tree). The V registers are distributed RAM
(even and odd rows apart), which saved 225 LUTs and 360 flip-flops a lane,
and so are the accumulators.
The breaker logic alone (3,325) is above the estimate of 2,500 for the breaker
logic, the matrix loader and the digital I/O together, and the compensation
unit (6,082) has no line of its own in the estimate. The tails take about
1,600 of its LUTs, 1,200 of its flip-flops and five of its EBRs (the tail
table three, the window table one, and the fine table one more than the
18-bit table it replaces). Of these, the real part of the tails took 189
LUTs, 12 RAM cells and 22 flip-flops with its 16-step window. Ending it
after one step left one flag a position for the fade table and saved 17
LUT4, 3 RAM cells and 2 flip-flops in a synthesis of the unit alone (4,372
LUT4, 68 RAM cells and 5,277 flip-flops, working tree on 0115f8d). The
port-matrix and scan registers take 77 LUTs and 83 flip-flops more. The 35-bit port-matrix entries take
700 LUTs, 838 flip-flops, three EBRs and eight MULT18X18D, most of it in the
second multiplier bank and the 63-bit product and accumulator. The
assembler and compensation rows are from the working tree with the tails,
the compensation row with their real part and the 35-bit entries. The
breaker row is from the working tree on adace35 with the map entry choice,
which takes 464 LUTs and 121 flip-flops of it (2,861 and 1,933 without), most
of them in the six 48-to-1 selects of the needed poles. The core rows predate
them, and their
EBR count adds the sine table (1) and the static source table (2) to the
plan's figures. Yosys maps each lane's memory as three pairs of 1,024 x 18
blocks, so the read multiplexer is three to one.

One lane placed and routed alone (``flow/ooc_lane.sh SEED``, nextpnr-ecp5
``--out-of-context`` at 100 MHz) reaches 112.4, 111.7, 112.0 and 112.3 MHz on
seeds 1 to 4, with 1,302 logic cells, 18 RAM cells and 1,789 flip-flops
placed. The critical path starts at an EBR output (5.05 ns clock to
output without the output register), passes the three-to-one read
multiplexer and ends at the multiplier input register.

The compensation unit and the assembler placed alone are given in their
sections. The control modules
were placed alone on seeds 1 and 2 side by side.

.. list-table::
   :header-rows: 1

   * - Module
     - Seed 1 (MHz)
     - Seed 2 (MHz)
   * - ``solver_breaker`` before
     - 115.8
     - 100.5
   * - ``solver_breaker`` after
     - 113.3
     - 119.3
   * - ``solver_breaker`` with the map entry choice
     - 124.5
     - 121.5
   * - ``solver_sched``
     - 119.8
     - 128.0
   * - ``solver_supervisor``
     - 227.5
     - 210.4
   * - ``solver_dio``
     - 174.1
     - 187.2

Before the change the breaker's worst path ran from the contact registers
through the wanted pattern and its compare with the tagged pattern to the
load request and the tag enables (7.6 ns of its 9.9 ns in routing). The
wanted pattern, its two compares and the flip test are now registered every
cycle. Contacts and commands change only while the breakers are applied,
more than 64 cycles before the flip and the load read these registers, and
the breaker testbench asserts that they equal their live values whenever
they are read. The next paths, the host event compare and the conduct-on
sum, were treated the same way, and an event taken now costs two cycles.
Two more paths of the whole core (below) were then taken apart without moving
any result. The setting of the breaker that ``APPLY`` takes next is read a
cycle ahead, with a host write to that entry passed through, so its input
line select starts from a register. A zero is found in one cycle and
recorded in ``zero_seen`` and the flag vectors in the next, which still falls
before the flags are published.

The map entry choice was placed the same way on the working tree on adace35
(synthesis and ``nextpnr-ecp5 --out-of-context`` at 100 MHz, as
``flow/ooc_lane.sh`` does for a lane, seeds 1 and 2,
``runs/breaker-map-01.md``). Without the choice that tree reaches 128.6 and
134.2 MHz. With it, it reaches 124.5 and 121.5 MHz. Seed 1
ends on the position select of ``MASK`` (8.0 ns) and seed 2 on the count of
an entry's positions into the found entry's enables (8.2 ns).

A first run of the whole core out of context at 75 MHz, before the breaker
logic's update was split over two cycles and its map compare was given a
register, reached 59.6 MHz with the breaker update as the critical path. The
core has no floorplan yet.

``flow/ooc_solver.sh`` places and routes the whole core at 100 MHz with the
lanes' sites bound and every per-unit copy kept as ``flow/synth.sh`` keeps
it. The copies were merged before, and the bus copies then shared their
decode logic. These figures come from the working tree on ed2ab1f
(``runs/ooc-units.md``).

.. list-table::
   :header-rows: 1

   * - Design
     - Seed 1 (MHz)
     - Seed 2 (MHz)
     - Worst path
   * - ed2ab1f, copies merged
     - 92.86
     - 93.84
     - tick through the column select into the device-under-test range test
   * - ed2ab1f, copies kept
     - 104.33
     - 97.41
     - port node to lane and row chain of the compensation unit
   * - working tree
     - 114.76
     - 113.51
     - compensation operand select, scheduler step cycle into the breaker's
       event flags

The changes are the registered column strobe and the static source register
of the assembler (Injection assembler), the multiplier output registers and
the port-node compare of the compensation unit (Compensation), and the two
breaker stages above. None of them moves a result by a cycle, and the
solver testbenches give the same logs as at ed2ab1f. Seeds 3 and 4 of the
working tree reach 109.99 and 112.75 MHz, both limited by the step cycle
into the breaker's event flags.
