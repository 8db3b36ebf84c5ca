Analog outputs and input demodulator
====================================

Two output stages turn node voltages and element currents into 16 DAC codes
each per microsecond, and the input demodulator turns 16 measured currents
into device-under-test injections once per step. All three units run on
``clk_solver`` and exchange samples with their LVDS links (see the link
chapter) through ``cdc_async_fifo`` cells. The arithmetic below is exact, and
the bit-exact model implements it from the cycle numbers given here.

Shift-frequency phase
---------------------

Each unit keeps its own copy of ``theta_n = n * PHASE_STEP mod 2^32`` for the
step number ``n`` on ``step_number``. ``PHASE_STEP`` and ``PHASE_SAMPLE`` are
inputs from the scheduler's register block. When ``step_number`` moves to
``n + 1`` the copy is advanced by ``PHASE_STEP`` in the same cycle. After any
other change of ``step_number`` or of ``PHASE_STEP`` the copy is recomputed by
a 32-cycle serial multiply, and the phase is invalid until it is done. A unit
never starts an output sample set or takes an input sample while the phase is
invalid. This happens only after a scheduler reset or a register write.

A sample taken at a solver cycle in which ``step_number = n`` and
``step_cycle = c`` uses

``phi = theta_n + m * PHASE_SAMPLE mod 2^32`` with ``m = floor(c / 75)``.

The hardware forms ``m`` as ``(c * 874) >> 16``, which equals ``floor(c/75)``
for every 11-bit ``c``. ``m`` reaches 25 in the last cycles of a step longer
than 1,874 cycles, and that phase is used as it is.

The table ``T[k] = round(131071 * sin(2*pi*(k + 0.5)/4096))``, ``k = 0 .. 1023``,
is read with ``p = phi[31:20]``, ``q = p[11:10]`` and ``k = p[9:0]``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``S(p)``
   * - 0
     - ``T[k]``
   * - 1
     - ``T[1023 - k]``
   * - 2
     - ``-T[k]``
   * - 3
     - ``-T[1023 - k]``

The cosine is ``C(p) = S((p + 1024) mod 4096)``. Both are 18-bit signed.

Output stage
------------

Each stage keeps a snapshot of both buses: the latest value carried for every
node (``vbus_v0`` for node ``vbus_node`` and ``vbus_v1`` for the node after
it, while ``vbus_valid`` is set) and for every element current (``ibus_data``
for ``ibus_index``, in the ``ibus_valid`` cycle). The envelope ``E`` (C18) of a
channel is the snapshot entry that its ``SELECT`` register names. An entry that
has not been carried since the reset reads as zero. The envelope is held until
its source is carried again, and there is no extrapolation.

A sample set starts at the first cycle ``s`` after a frame request from the
TX link in which the phase is valid. Channel ``k`` reads its envelope in cycle
``s + 2 + k``, from the source that ``SELECT_k`` names in cycle ``s + k``, and
sees every update of that source carried up to cycle ``s + 1 + k``. An update
carried in cycle ``s + 1 + k`` is in the sample, and one carried in cycle
``s + 2 + k`` waits for the next set. Any number of channels can select the
same source. A new ``SELECT_k`` value shows the latest value of its own source
at the next read, not the envelope that the channel showed before. The whole
set uses the phase of cycle ``s``. For channel ``k`` with envelope ``(Er, Ei)``,
gain ``G`` (18-bit signed, 16,384 is unity) and ``p = phi[31:20]``:

``y = Er * C(p) - Ei * S(p)`` (exact, 37 bits)

``w = sat18(rshr(y, 17))``

``code = sat16(rshr(w * G, 14))``

A channel whose stage is disabled sends code 0. The 16 codes go into the TX
link's FIFO in channel order, one word a cycle (``{k[3:0], code[15:0]}``), so
the code of channel ``k`` is written in cycle ``s + 8 + k`` and a set is
exactly 16 words.

The model takes the start cycles ``s`` as input.

Snapshot memories
-----------------

The bus inputs are registered once, and the snapshot is written one cycle
after the bus carries it. Node pairs go into a 64 x 72 memory (two EBRs) and
element currents into a 256 x 36 memory (one EBR). Each bus has its own
memory, so both can be carried in the same cycle. Only the input registers
load from the buses, so every bus bit has a fanout of one in each stage.

The set sequencer runs two cycles ahead of the reads. In cycle ``s + k`` it
registers ``SELECT_k`` as the read address of both memories. The memory
output is registered once more in the fabric, because the EBR's own output is
slow. The memory then holds the bus cycles up to ``s + k - 1``, and the writes
of bus cycles ``s + k`` and ``s + 1 + k`` are compared with the address and
forwarded, the later one first. A read of an entry in the cycle in which it is
written is undefined in the EBR, and it is always one of the forwarded cases.

A memory cannot be reset, so every entry has a seen flag that its first write
sets, and an entry whose flag is clear reads as zero. The 320 flags sit in LUT
RAM words of 16 bits (4 words for the node pairs, 16 for the elements), which
are not reset either. Each word therefore has a valid bit, which the reset
clears. A word without its valid bit reads as zero, and its first write after
the reset stores only its own flag and sets the valid bit.

Register files
--------------

The ``SELECT_k`` and ``GAIN_k`` files of an output stage, and the ``GAIN_k``
and ``COUNT_k`` files of the demodulator, are held in LUT RAM
(``TRELLIS_DPR16X4``, one synchronous write and one asynchronous read). A file
read by both the host and the sample pipeline has two copies, written
together. As flip-flops every read was a 16:1 multiplexer per bit, and these
were among the hottest nets in the router's congestion map.

An asynchronous read returns the word as it was before a write in the same
cycle, exactly as the flip-flops did, so the read-back of a register that is
written by the same request is still its old value, and the pipeline sees a
write from the cycle after it is made. Because the RAM cannot be reset, each
file has a 16-bit written flag vector. The reset clears it, a write sets the
word's flag, and a word whose flag is clear reads as zero, to the host and to
the pipeline alike. The demodulator's 32 window counts need no flags of their
own, since a count is read only while its window's ``fresh`` flag is clear,
and only a count write clears it. The ``fresh`` flags stay in flip-flops
because a step jump sets all 32 in one cycle.

We synthesized each unit alone (``synth_ecp5 -nowidelut`` on the unit with
``io_phase`` and ``io_sine_rom``) and placed and routed it with
``nextpnr-ecp5 --out-of-context --freq 100``, a third above ``clk_solver``.
For the output stage the first row is dd6a42d, the second its working tree
with the snapshot memories (seeds 1 and 2), and the third the working tree on
99a403d with the register files in LUT RAM (seed 1):

.. list-table::
   :header-rows: 1

   * - Envelope hold
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - EBR
     - MULT18X18D
     - Routed
   * - One register per channel
     - 2,974
     - 140
     - 1,669
     - 0
     - 1
     - 6
     - 110.75, 108.55 MHz
   * - Snapshot memories
     - 1,757
     - 143
     - 1,415
     - 16
     - 4
     - 6
     - 106.61, 114.68 MHz
   * - Register files in LUT RAM
     - 1,169
     - 146
     - 1,015
     - 32
     - 4
     - 6
     - 108.28 MHz

For the demodulator both rows are seed 1, 99a403d and its working tree:

.. list-table::
   :header-rows: 1

   * - Register files
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - EBR
     - MULT18X18D
     - Routed
   * - Flip-flops
     - 1,846
     - 291
     - 1,382
     - 64
     - 1
     - 9
     - 89.09 MHz
   * - LUT RAM
     - 1,136
     - 275
     - 886
     - 84
     - 1
     - 9
     - 100.53 MHz

Packed for the device with the whole design (``flow/synth.sh`` and
``flow/pack.sh``), the working tree on 99a403d takes 61,026 TRELLIS_COMB and
44,455 TRELLIS_FF, against 62,423 and 45,751 at 99a403d. The 1,296
flip-flops saved are the 1,392 file bits of the three units less their 96
written flags.

Sample timing
-------------

The TX link sends a frame request at beat 50 of every frame (one beat is one
``sclk_tx`` cycle, 100 beats a frame). It crosses into ``clk_solver`` in a
``cdc_pulse`` cell and starts a sample set for the following frame. The link
takes the set into its frame at beat 3. From the request to the last code in
the link's staging registers takes at most about 42 beats:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (ns)
   * - Pulse crossing into ``clk_solver``
     - 50
   * - Request to the last code in the FIFO (24 cycles)
     - 320
   * - FIFO pointer crossing and read
     - 50
   * - Total, against 530 ns from beat 50 to beat 3
     - 420

Because the output sample strobe is derived from the TX frame counter, a set
can never just miss its frame, whatever the phase between the two clocks.

Input demodulator
-----------------

The RX link writes the 16 samples of every good frame into its FIFO, in
channel order, as ``{k[3:0], x[15:0]}`` with ``x`` 16-bit signed. The
demodulator reads one word a cycle whenever the FIFO is not empty and the
phase is valid. A sample is taken in the cycle in which it is read, and it
uses the phase of that cycle. With ``p = phi[31:20]`` its products are

``pr = x * C(p)`` and ``pi = -(x * S(p))`` (34 bits).

Each channel has a window that closes at step cycle ``E_k = 1013 + k``. A
sample of channel ``k`` read in step ``n`` at a cycle below ``E_k`` belongs to
the window used by step ``n``, and one read at or after ``E_k`` belongs to step
``n + 1``. A frame's 16 words are read on consecutive cycles, so the frame is
in the window exactly when its channel 15 is read before cycle 1,028. The
close is two cycles ahead of the plan's cycle 1,030, because 16 writes of one
channel a cycle must end before cycle 1,040.

The window sums ``Ar = sum pr``, ``Ai = sum pi`` (40 bits) and the count
``N``. The 32nd and later samples of a channel in one window are dropped and
flagged. At the close, with ``R[N] = round(2^20 / N)`` and the channel gain
``G`` (18-bit signed):

``ur = sat18(rshr(Ar, 20))``, ``ui = sat18(rshr(Ai, 20))``

``ar = sat18(rshr(ur * R[N], 16))``, ``ai = sat18(rshr(ui * R[N], 16))``

``Ir = sat32(rshr(ar * G, 4))``, ``Ii = sat32(rshr(ai * G, 4))``

For a card sample ``x = A cos(phi + alpha)``, ``(ar, ai)`` is close to
``A e^(j alpha) + A e^(-j(2 phi + alpha))`` in card codes, with ``phi`` at the
middle of the window. The second term turns at twice the shift frequency
(0.019 rad across a 25 µs window), and the demodulator has no filter for it.
It is the negative-frequency half of the real current. Linear elements answer
it with the conjugate of their answer to the first term, so the real waveforms
at the outputs are those of ``x`` once the envelope's real waveform,
``Re((ar + j ai) e^(j phi)) = 2x``, is scaled to the card current. The gain
therefore maps code 32,768 to half of the card's full scale. For a card whose
full scale is ``I_fs`` per unit, with the injection in C32 units of 2^-24 pu,

``G = 8 * 2^24 * I_fs / 32768 = 4096 I_fs``.

A window with ``N`` below 16 gives zero and is flagged. So does a disabled
demodulator. Normal windows hold 24 to 26 samples, because the card's frames
are not locked to the step.

Channel ``k`` is written on the device-under-test bus in cycle ``1023 + k``
(``dut_we``, ``dut_channel = k``, ``dut_current = {Ir, Ii}``), so the last
write is at cycle 1,038.

A window holds only samples read in its own step and the one before, in one
unbroken run of cycles. The demodulator compares ``step_number`` and
``step_cycle`` with their values in the cycle before. A cycle follows when
the step number is the same and the cycle one higher, or the step number is
one higher and the cycle 0. In any other cycle both windows of every channel
are emptied, and neither a sample read in that cycle nor one read earlier is
in any later window. With ``RUN`` clear the scheduler holds step 0 at cycle 0,
and its first tick repeats that cycle, so the samples read during a stop and
in cycle 0 of step 0 are dropped. The window of step 0 then holds the 13 or 14
samples of cycles 1 to ``E_k - 1`` and is short, so step 0 injects zero. A
scheduler reset and any other jump of ``step_number`` are handled alike.

The model takes the read cycles of the samples as input, and only the samples
that a window keeps by the rule above.

Reset
-----

A ``clk_solver`` reset returns every register to its reset value, so both
kinds of unit are disabled and every select, gain and count reads zero. Every
snapshot entry reads as zero, every window is empty, and a set, a sample or a
write in the pipeline is dropped. While the reset is asserted no unit reads a sample,
writes a code or an injection, or acknowledges a register request. A request
in the first cycle after the reset is acknowledged in the next cycle, and a
frame request in that cycle starts a set as soon as the phase is valid again.

Registers
---------

Word offsets within the unit's block (0x8 and 0x9 for the output stages, 0xA
for the demodulator). Unused bits read zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Meaning
   * - 0x000
     - ``CONTROL``
     - 0
     - RW
     - enable, reset value 0
   * - 0x001
     - ``STATUS``
     - 0, 1
     - R, write 1 to clear
     - output stage: late request (0). Demodulator: short window (0),
       window overflow (1)
   * - 0x010 + k
     - ``SELECT_k`` (output stage)
     - 8:0
     - RW
     - index (7:0) and source (8), 0 node voltage, 1 element current
   * - 0x010 + k
     - ``COUNT_k`` (demodulator)
     - 4:0
     - R
     - ``N`` of the last closed window
   * - 0x020 + k
     - ``GAIN_k``
     - 17:0
     - RW
     - signed gain ``G``

A request acknowledges in the next cycle.

Latency budget
--------------

The 50 µs limit from a measured current to the output pins is shared with the
cards. The input card takes 6 µs from sampling to the end of the CRC word of
its frame, and the output card 8 µs from the end of the CRC word of a frame to
the analog output. That leaves 36 µs inside the FPGA, from the input CRC word at
the pins to the output CRC word at the pins.

.. list-table::
   :header-rows: 1

   * - Worst case (µs)
     - Node voltage, budget
     - Node voltage, measured
     - Element current, budget
     - Element current, measured
   * - Input pins to channel 0 read (deserialize, CRC, FIFO)
     - 0.13
     - 0.09
     - 0.13
     - 0.09
   * - Frame just misses the window, one step of 1,877 cycles
     - 25.03
     - 25.03
     - 25.03
     - 25.03
   * - Window close (cycle 1,013) to value on the bus
     - 5.51 (cycle 1,426)
     - 5.20 (cycle 1,403)
     - 8.57 (cycle 1,656)
     - 5.84 (cycle 1,451)
   * - Wait for the channel's next read
     - 1.00
     - 1.00
     - 1.00
     - 1.00
   * - Read to the output CRC word at the pins
     - 0.88
     - 0.83
     - 0.88
     - 0.71
   * - Total
     - 32.55
     - 32.15
     - 35.61
     - 32.67
   * - Margin against 36 µs
     - 3.45
     - 3.85
     - 0.39
     - 3.33

The budget's read-to-pins figure is the 500 ns from the request at beat 50 to
the next frame, plus the 380 ns to the end of the CRC word at beat 37. Its
crossing figures were estimates from the cell latencies, and its computation
figures come from the step schedule.

The measured columns come from the latency scenario of the top-level
testbench (``runs/tb-latency-01.md``), which follows every input frame at the
pins to the first output frame that carries a value of its window. Each part
is taken at its own worst over the run, and the window wait at a step of
1,877 cycles, which the run does not reach (its longest steps have 1,876).
The largest latency seen in one event is 32.02 us for a node voltage and
32.56 us for an element current, both at the pins of the FPGA. Cycle by
cycle:

* the end of the input CRC word at the pins to the FIFO write of channel 0 is
  4.1 ``sclk_rx`` cycles, and the crossing and the demodulator's read take
  3.4 to 3.7 ``clk_solver`` cycles more;
* the last node is on the V bus at cycle 1,403, and the last element current
  of the reference case at cycle 1,451;
* the frame request at beat 50 starts a sample set 3.8 to 4.8 ``clk_solver``
  cycles later, and the CRC word of the frame loaded at beat 3 ends at the
  pins 38 ``sclk_tx`` cycles after that beat.

The bar holds for any output whose value is on its bus by cycle 1,691 of the
step, because the other parts take 26.95 us of the 36. Every node meets it.
An element current meets it only if its engine publishes it in time. The
case compiler orders the engine program by device-under-test slots and
height, not by published elements, and it does not check the publishing
cycle, while ``END`` may come as late as cycle 1,856. The reference case
publishes its last element current at cycle 1,451.

Tests
-----

``tb_io`` runs both units against an integer reference written in the
testbench, with random V-bus and element-current traffic, random frame
requests, steps of 1,873 to 1,876 cycles and card frames at three periods
(windows of 24, 25 and 26 samples). The reference follows the register writes,
the resets and the step rule above. Every code is compared, together with its
channel and its cycle ``s + 8 + k``, and every injection is compared with its
value and its cycle. The step strobes stop in cycle 300 of an odd step for 600
cycles and run again from step 0, as the scheduler does, and later skip 5
steps at a tick. ``COUNT_0`` must then read 12 to 15 in the first step and 24
to 26 in the next. The units are reset twice in mid-traffic, once during the
injection writes and once during a sample set, with the checks above on every
port.

Directed sets then drive the buses cycle by cycle. Each checked channel must
show one envelope where a wrong rule would show another, and the two must give
different codes:

- node 10 carried in cycles ``s + 3`` and ``s + 4`` and read by channels 2 and
  3, so channel 2 takes the first value and channel 3 the second
- element 7 carried in ``s + 6``, in the same cycle as a node pair, and again
  in ``s + 7``, read by channel 5, and both late values in the next set
- ``SELECT_6`` changed between sets to a node carried before the change, and
  ``SELECT_7`` to a node not carried since the reset
- a unit reset with nothing carried after it, and then one node carried
- ``SELECT_9`` written so that it is held from ``s + 9``, which is used, and
  ``SELECT_10`` held from ``s + 11``, which is not
- ``GAIN_9`` written so that it is held from ``s + 11``, which is used, and
  ``GAIN_10`` held from ``s + 13``, which is not

Further directed checks cover the register files:

- every ``SELECT_k``, ``GAIN_k`` and ``COUNT_k`` reads zero after a unit
  reset, with nonzero values held before it
- a write acknowledges with the value that it replaces (sign-extended for a
  gain), and a read then returns the new value
- ``COUNT_3`` read in its close cycle 1,021 gives the count of the window
  before, and in cycle 1,022 the new one, in the step after a restart where
  the two differ
- the demodulator's ``GAIN_4`` written in cycle 1,023 is used for injection
  4, and ``GAIN_6`` written in cycle 1,026 is not used for injection 6
