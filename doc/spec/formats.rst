Data formats and unit interfaces
================================

Every unit is built and checked against the formats in this chapter. The
bit-exact model implements the same integer rules, so a value seen at a unit
boundary in simulation must equal the model's value exactly.

Number formats
--------------

All fixed-point values are two's complement. A complex word keeps the real
part in the upper half.

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Layout
     - Meaning of one LSB
   * - C18
     - 36
     - re[35:18], im[17:0]
     - depends on use (below)
   * - C32
     - 64
     - re[63:32], im[31:0]
     - current, 2^-24 pu (range ±128 pu)
   * - X35
     - 2 x 35
     - separate re and im
     - lane injection and arcing current, C32 units shifted by ``r_j``
   * - V18
     - C18
     - as C18
     - node voltage, 2^-14 pu (range ±8 pu)
   * - ACC64
     - 2 x 64
     - separate re and im registers
     - lane accumulator, integer

Rounding is round half up on the arithmetic right shift,
``rshr(x, s) = (x + 2^(s-1)) >>> s`` for ``s > 0`` and ``x`` for ``s = 0``.
Saturation ``sat_n(x)`` clamps to ``[-2^(n-1), 2^(n-1)-1]``. Both parts of a
complex value are rounded and saturated independently.

The complex product of two words is exact, ``re = ar*br - ai*bi`` and
``im = ar*bi + ai*br``.

Network solve
-------------

For node ``i`` the lanes compute

``V_i = sat18(rshr(sum_j C_ij * X_j + sum_k D_ik * A_k, S))``

where ``C_ij`` is the matrix coefficient (C18), ``X_j`` the injection of node
``j`` (X35), ``D_ik`` the compensation column of arcing pole ``k`` (C18),
``A_k`` its arcing current (X35) and ``S`` the case's solve shift (register,
0 to 63). A product of C18 and X35 is 53 bits and its complex sum 54 bits. The
sum is formed in ACC64 and never wraps for a valid case, which the case
compiler checks.

Each lane forms the product with eight MULT18X18D. ``X`` is split as
``X = Xh * 2^17 + Xl`` with ``Xh = X >>> 17`` (signed, 18 bits) and ``Xl`` its
low 17 bits (unsigned, zero-extended to 18 bits), so both halves are signed
18-bit multiplier operands and the sum is exact.

The injection is formed from the C32 current sum of node ``j``,

``I_j = P0_j + P1_j + P2_j + P3_j + Q_j + U_j``

(four engine partials, the static source and the device-under-test
injection, summed in 40 bits per part) as
``X_j = sat35(rshr(I_j, r_j))`` with the node current shift ``r_j`` (0 to 15)
from the case table. The compiler therefore writes
``C_ij = round(Z_ij * 2^(r_j - 10 + S))`` for the nodal impedance ``Z_ij`` in
per unit.

Compensation
------------

For each arcing pole ``k`` between nodes ``p_k`` and ``q_k`` (``q_k`` may be
ground, whose voltage is 0) the open-circuit port voltage is taken from the
accumulators before any compensation column is added, without the V18 clamp,
because an open pole's port voltage can exceed 8 pu by far,

``U_k = sat25(W[p_k] - W[q_k])`` with ``W = sat32(rshr(acc, S))``,

and the arcing currents are

``A_k = sat35(rshr(sum_m W_km * U_m, Sp))``

where ``W`` is the inverse port matrix of the present arcing set (C18) and
``Sp`` the case's port shift. The lanes hold ``W`` beside ``V`` for every
node, so the compensation unit can read the port voltages at 32 bits. The
product sum is 46 bits and is formed exactly.
``A_k`` is in C32 units, and compensation column ``k`` is scaled as a node
column with ``r = 0``. The arcing set is an ordered list of up to six poles,
and ``W`` is the block of the slot's port-matrix table for that set.

Pole current and interruption
-----------------------------

With ``C`` and ``S`` the cosine and sine of the step phase ``theta_n``, the
real pole current is ``i_k = re(A_k) * C - im(A_k) * S`` (exact, 54 bits). A
pole interrupts in the first step ``n0`` in which ``i_k`` and the previous
step's value have opposite signs (a value of 0 counts as positive). In the
first step of its arcing a pole only records the sign. An interrupted pole
leaves the arcing set from step ``n0 + 1``.

An interrupted pole's envelope current is still of magnitude ``|A|``, nearly
all of it in quadrature, and the real voltage across the interrupted path's
inductance steps from about ``w0 L |A|`` to zero. The trapezoidal companions
answer either step with a ringing that alternates sign every step. The
engines therefore clear the histories of the elements in series with the pole
in step ``n0``: the breaker logic raises bit ``p`` of ``pole_zero[31:0]``
(``p`` the pole number of the breaker table) from the end of the compensation
phase of step ``n0`` until the next step tick, and the engine program clears
the affected data words with ``STZ``. Which words belong to which pole is the
case compiler's choice.

Shift-frequency phase
---------------------

The shift-frequency phase is a 32-bit unsigned turn count. At step ``n`` it is
``theta_n = n * PHASE_STEP mod 2^32``, and the output sample ``m`` of the step
(``m = 0 .. 24``) uses ``theta_n + m * PHASE_SAMPLE``. For 60 Hz the registers
hold ``PHASE_STEP = 6,442,451`` and ``PHASE_SAMPLE = 257,698``. The cosine and
sine are read from a quarter-wave table of 1,024 18-bit entries,
``round(131071 * sin(2*pi*(k + 0.5)/4096))``, indexed by ``theta[31:20]``.

Library slot layout
-------------------

A slot is 128 KiB of SDRAM at byte address ``slot * 0x20000``. A matrix entry
is C18 (36 bits). Four entries are packed into nine little-endian 16-bit words,
entry ``e`` of the group in bits ``[36e+35 : 36e]`` of the 144-bit group, and
word ``w`` holding bits ``[16w+15 : 16w]``.

.. list-table::
   :header-rows: 1

   * - Word offset
     - Content
   * - 0
     - header, 64 words (below)
   * - 64
     - matrix, ``N`` columns of ``N`` rows, column-major
   * - after the matrix
     - pole sets, each six compensation columns of ``N`` rows followed by the
       672-entry port-matrix table

The header holds the slot magic ``0x4D52``, the node count ``N``, the lane
count ``L``, the number of pole sets, and for each pole set the six pole
numbers and their node pairs. The loader copies the matrix and one pole set
into the standby bank. Entry ``(column j, row i)`` goes to lane ``i / 10`` at
bank address ``j*10 + i mod 10``. Compensation column ``k`` is stored as column
``N + k``.

The port-matrix table lists every non-empty subset of the six poles in the
order of its bit mask (1 to 63), each as a row-major ``k x k`` block.

SDRAM map
---------

.. list-table::
   :header-rows: 1

   * - Byte address
     - Size
     - Content
   * - 0x0000000
     - 64 x 128 KiB
     - matrix library
   * - 0x0800000
     - 320,000 x 64 B
     - capture ring, one record per step
   * - 0x1B88000
     - 4.68 MB
     - spare, host use

Unit interfaces
---------------

The units of the solver domain meet on the following buses, all on
``clk_solver``.

.. list-table::
   :header-rows: 1

   * - Bus
     - Signals
     - Rule
   * - injection broadcast
     - ``inj_valid``, ``inj_col[7:0]``, ``inj_data[69:0]`` (X35, re in
       bits 69:35)
     - one column each 10 cycles, registered once per multiplier row;
       columns ``N`` to ``N + 5`` carry the arcing currents
   * - coefficient write
     - ``coef_we``, ``coef_lane[3:0]``, ``coef_addr[10:0]``,
       ``coef_data[35:0]``
     - standby bank only; the bank is chosen by the lane's bank tag
   * - V bus
     - ``vbus_valid``, ``vbus_node[6:0]`` (even), ``vbus_v0[35:0]``,
       ``vbus_v1[35:0]``
     - two nodes a cycle, nodes ``vbus_node`` and ``vbus_node + 1``
   * - element-current bus
     - ``ibus_valid``, ``ibus_index[7:0]``, ``ibus_data[35:0]`` (C18, LSB
       2^-11 pu, range ±64 pu)
     - engines publish each element current they compute
   * - partial injection read
     - ``pinj_rd``, ``pinj_addr[6:0]``, ``pinj_data[63:0]`` (C32)
     - each engine's own 128-entry RAM; data one cycle after ``pinj_rd``, and
       the entry is cleared to zero by the read
   * - device-under-test injection
     - ``dut_we``, ``dut_channel[3:0]``, ``dut_current[63:0]`` (C32)
     - written by the input demodulator before step cycle 1,040; channel
       ``k`` feeds node ``DUT_BASE + k``
   * - load request
     - ``load_req``, ``load_slot[5:0]``, ``load_poleset[3:0]``,
       ``load_abort``
     - breaker logic to loader; ``load_req`` is one cycle, accepted when
       ``load_busy`` is low
   * - load status
     - ``load_busy``, ``load_done``, ``standby_valid``,
       ``standby_slot[5:0]``
     - loader to breaker logic; ``load_done`` is one cycle when the standby
       bank holds the whole slot
   * - bank flip
     - ``bank_flip``
     - breaker logic to lanes and loader, one cycle with ``step_tick``; the
       standby bank becomes active and its tag is cleared
   * - port-matrix write
     - ``pm_we``, ``pm_addr[9:0]``, ``pm_data[35:0]``
     - loader to breaker logic, standby half only
   * - supervision
     - ``fault_latched``, ``rx_link_up``, ``hb_ok[1:0]``
     - ``fault_latched`` from the supervisor starts the ramp in each TX link
       domain; the link status bits are synchronized into ``clk_solver`` by
       the links
   * - register bus
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]`` (word),
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``, ``reg_ack``
     - one request in flight; ``reg_ack`` may come any number of cycles later

Step strobes come from the scheduler: ``step_tick`` (one cycle at the start of
a step), ``step_cycle[10:0]`` (cycle within the step), ``step_number[31:0]``
and ``sample_strobe`` with ``sample_index[4:0]``.

Register blocks
---------------

The register bus addresses 32-bit words. The upper four bits of the word
address select the unit.

.. list-table::
   :header-rows: 1

   * - Block
     - Unit
   * - 0x0
     - identification, scheduler, PPS discipline, supervisor
   * - 0x1
     - breaker logic and digital I/O
   * - 0x2
     - matrix loader and library
   * - 0x3
     - injection assembler (node shifts, static sources)
   * - 0x4 to 0x7
     - machine engines 0 to 3 (program, parameters)
   * - 0x8, 0x9
     - output stages 0 and 1
   * - 0xA
     - input demodulator
   * - 0xB
     - capture
   * - 0xC
     - SDRAM controller and bulk port (SDRAM domain)

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``clk25``
     - 1
     - in
     - 25 MHz oscillator, dedicated PLL input
   * - ``pps``
     - 1
     - in
     - 1 PPS
   * - ``eth_txc``, ``eth_tx_ctl``, ``eth_txd``
     - 1, 1, 4
     - out
     - RGMII transmit
   * - ``eth_rxc``, ``eth_rx_ctl``, ``eth_rxd``
     - 1, 1, 4
     - in
     - RGMII receive
   * - ``eth_mdc``, ``eth_mdio``, ``eth_rst_n``
     - 1, 1, 1
     - out, inout, out
     - PHY management
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
       ``sdram_cas_n``, ``sdram_we_n``
     - 1 each
     - out
     - SDRAM control
   * - ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - 2, 13, 2
     - out
     - SDRAM address
   * - ``sdram_dq``
     - 16
     - inout
     - SDRAM data
   * - ``aout0_clk``, ``aout0_d``, ``aout1_clk``, ``aout1_d``
     - 1, 2, 1, 2
     - out
     - output links, true LVDS (P side; N is the pair's B pin)
   * - ``aout0_hb``, ``aout1_hb``
     - 1 each
     - in
     - output card heartbeats
   * - ``ain_clk``, ``ain_d``
     - 1, 2
     - in
     - input link, LVDS
   * - ``din``
     - 32
     - in
     - isolated trip and close inputs
   * - ``dout``
     - 32
     - out
     - isolated status and trip outputs, 0 is de-energized

Common cells
------------

Every clock crossing uses one of the cells in ``rtl/common``. Resets are
active high, asserted asynchronously and released synchronously.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Behaviour
   * - ``reset_sync``
     - ``clk``, ``rst_in``, ``rst_out``
     - asynchronous assertion, release after two ``clk`` edges
   * - ``cdc_sync2 #(WIDTH)``
     - ``clk``, ``rst``, ``d``, ``q``
     - two-flop synchronizer for quasi-static bits
   * - ``cdc_pulse``
     - ``src_clk``, ``src_rst``, ``src_pulse``, ``dst_clk``, ``dst_rst``,
       ``dst_pulse``
     - toggle handshake, one ``dst_pulse`` per ``src_pulse``; pulses must be
       at least four slower-clock cycles apart
   * - ``cdc_handshake #(WIDTH)``
     - ``src_clk``, ``src_rst``, ``src_valid``, ``src_data``, ``src_busy``,
       ``dst_clk``, ``dst_rst``, ``dst_valid``, ``dst_data``
     - one word at a time, ``src_busy`` high until the destination has taken
       it
   * - ``cdc_async_fifo #(WIDTH, DEPTH_LOG2)``
     - ``wr_clk``, ``wr_rst``, ``wr_en``, ``wr_data``, ``wr_full``,
       ``rd_clk``, ``rd_rst``, ``rd_en``, ``rd_data``, ``rd_empty``
     - gray-coded pointers, first-word fall-through

A reset of either side of ``cdc_async_fifo`` or ``cdc_handshake`` resets the
whole cell, and neither side leaves reset until both sides have entered it.
While either side is in reset the cell shows ``wr_full`` (``src_busy``) and
``rd_empty`` (no ``dst_valid``), so no transfer is accepted.
