Top-level testbench
===================

The top-level testbench runs ``mirabilite_top`` in Verilator with behavioural
models of the ECP5 primitives and of everything on the board: the oscillator,
the SDRAM, the three card links, the PHY with its host and the PPS source. A
C++ harness drives the pins at their own times, decodes what the design sends
and compares the node voltages and output samples with the bit-exact model.
It was written from the specification, not from the RTL.

Running it
----------

::

    tb/run.sh short     # CI scenario
    tb/run.sh full      # full-length scenario, outside CI

The script builds the model library, compiles the reference case with the case
compiler, builds the testbench with ``verilator --timing`` and runs the
scenario from ``tests/cases/tb/``. Everything is written under
``build/tb/``. ``TB_RTL`` and ``TB_BUILD`` point the script at a copy of the
RTL and a separate build folder, which is how a deliberately broken unit is
tried. The run ends with one line per check and ``N passed, N failed``, and
exits non-zero on any failure.

Unit folders are read as Verilator libraries (``-y``), so only the modules that
the top instantiates are compiled. The harness finds each unit at run time by
the names of its ports (the probe list is ``tb/probes.vlt``), so it builds
against any state of the top. A unit that is not found turns its checks into
``NOT RUN`` lines, which count as failures.

Time and clocks
---------------

Time is kept in femtoseconds. The harness advances to the earliest of its own
next events and the design's next time slot, drives the pins, evaluates the
design and then lets every board model look at the outputs.

The EHXPLLL model measures the reference period and builds each output from
it. With internal feedback from CLKOP the VCO runs at
``f_ref / CLKI_DIV * CLKFB_DIV * CLKOP_DIV``, each output at the VCO frequency
over its divider, and each output is delayed by ``CPHASE - (DIV - 1)`` VCO
cycles plus ``FPHASE`` eighths of one. Lock comes 16 steady reference edges
after the first, which is far quicker than the silicon. A reference that stops
for three periods drops the lock and stops the outputs. ECLKSYNCB, CLKDIVF
(ratios 2.0 and 4.0), DCCA, the DDR cells, BB, DELAYG (zero delay) and the I/O
registers are modelled in ``tb/ecp5_models.v``.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - ODDRX2F
     - the word taken at one SCLK rise leaves from the next, D0 first, one bit
       on each edge-clock edge
   * - IDDRX2F
     - four bits taken on the edge-clock edges of one SCLK cycle, Q0 the
       earliest
   * - ODDRX1F
     - D0 during the high half of SCLK, D1 during the low half
   * - IDDRX1F
     - Q0 from the rising edge and Q1 from the following falling edge

Board models
------------

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - oscillator
     - 25 MHz on ``clk25``
   * - input card
     - one frame a microsecond of its own clock on ``ain_clk`` and ``ain_d``,
       clock centred in the data eye, programmable drift in ppm, frames with a
       bad CRC and drop-outs of clock and data on request; samples are
       sinusoids at 60 Hz with a different amplitude and phase per channel
   * - output cards
     - take one bit per pair at every edge of the forwarded clock, find the
       sync word at any bit offset, check CRC, idle words and sequence, and
       toggle the heartbeat once per good frame unless stopped
   * - SDRAM
     - 256 Mbit x16, four banks of 8,192 rows of 512 columns, CAS latency and
       burst length from the mode register, read data valid from ``tAC`` after
       clock ``CL - 1`` to ``tOH`` after clock ``CL``, preloaded with
       ``library.bin`` with the SDRAM chapter's word address split (row, bank,
       column)
   * - PHY
     - RGMII at 1 Gb/s with the receive clock centred in the data, preamble,
       SFD and FCS on both sides, and a Clause 22 MDIO slave whose status
       register reports the link
   * - PPS
     - 10 µs pulses, the first at 40 µs, with a selectable period error in ppm

The SDRAM model checks every command against the figures below, which are the
part values that the SDRAM chapter assumes (the -75 grade at CAS latency 2). It also requires the power-up
wait, a precharge and two refreshes before the mode register is set, and a
fresh initialization after the controller drops CKE.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
   * - power-up wait
     - 100,000
   * - tRCD, tRP
     - 20
   * - tRAS, tRC, tRFC
     - 44, 66, 66
   * - tWR, tRRD
     - 15, 15
   * - refresh, average and longest gap
     - 7,812.5 and nine times that
   * - tAC, tOH
     - 6, 3

Domain resets are requested by forcing the request wires of the top level
(``solver_reset_request`` and the others of the clocks chapter), because the
register map does not yet give their addresses.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - clock frequencies
     - the output-link clock pins run at 200 MHz, ``sdram_clk`` at 100 MHz,
       ``eth_txc`` at 125 MHz, and the internal ``clk_solver``, ``clk_sdram``,
       ``sclk_tx`` and ``clk_eth_tx`` at 75, 100, 100 and 125 MHz, each
       within 0.1% over 5 to 7 µs
   * - PLL lock
     - both PLLs are locked at the end
   * - domain resets alone
     - every requested reset asserts its own domain, and no domain reset
       rises without its request after 10 µs
   * - output card frames
     - each card decodes at least 10 good frames with no CRC, idle or
       sequence error; frames cut by an ``sclk_tx`` reset are counted apart
   * - input link samples
     - every 16 words read by the demodulator, in channel order, are the
       samples of a good frame that the input card sent, in sending order
   * - SDRAM protocol and timing
     - the device is initialized and refreshed with no timing violation
   * - RGMII frames and MDIO
     - the board sends frames with a good FCS
   * - host session and case registers
     - the host opens a session, writes ``registers.txt`` and starts the case
   * - matrix load and flip
     - a load ends with ``load_done`` within 556 µs
   * - bank ownership rules
     - ``bank_flip`` only with ``step_tick`` and ``standby_valid``,
       ``coef_we`` only while ``load_busy``, and no ``load_done`` for a load cut
       by ``load_abort`` or a solver or SDRAM reset
   * - node voltages against the model
     - every node on the V bus equals the model's voltage in every step
   * - output samples against the model
     - every code written to the link FIFOs equals the model's code
   * - output frames carry the samples
     - every live frame at the cards holds a set written by the output stage
   * - cycles per step
     - steps are 1,873 to 1,877 cycles and every engine reaches ``END``
       before cycle 1,873 of its step
   * - safe state and ramp
     - ``dout`` is 0 while ``fault_latched`` is asserted, ``hb_ok`` drops
       within 3.5 µs of a stopped heartbeat
   * - access after each reset
     - a request in the first cycle after each domain reset is refused or
       served as the clocks chapter states

The first mismatch of every check is printed with its time, and the
node-voltage check names the step, the node and both values.

Scenarios
---------

A scenario file has a ``length`` line in microseconds, an optional ``wall``
limit in seconds, and ``at`` lines that act at a given microsecond. A line
that does not parse stops the run as a failure.

.. list-table::
   :header-rows: 1

   * - Action
     - Arguments
   * - ``input-drift``
     - ppm of the input card's clock
   * - ``input-error``
     - number of frames sent with a bad CRC
   * - ``input-dropout``
     - microseconds without clock and data
   * - ``heartbeat``
     - card (0 or 1), ``stop`` or ``start``
   * - ``reset``
     - domain (``solver``, ``sdram``, ``sclk_tx``, ``eth_tx``, ``eth_rx``),
       nanoseconds
   * - ``phy-link``
     - ``up`` or ``down``
   * - ``pps-error``
     - ppm of the PPS period
   * - ``din``
     - isolated inputs in hex
   * - ``host``, ``host-stall``
     - host step (``open``, ``load-case``, ``start``) or stall in
       microseconds

The short scenario simulates 1.5 ms, enough for the SDRAM power-up, a case
load, the all-closed load and one flip, with drift, two bad frames, a drop-out,
a stopped heartbeat, a host stall and a reset of each domain alone. The full
scenario simulates 125 ms, which is meant to take the reference run through
its fault and clearing and to reach the host time-out.

What it leaves out
------------------

* The host's register-bus packets. The MAC framing, FCS and MDIO are modelled,
  but the request and reply layout belongs to the host-link chapter, which is
  not yet written. Every check that needs the host reports ``NOT RUN``.
* Latency from the input pins to the output pins and the safe-state ramp
  timing for each loss cause are not yet measured, because they need the case
  running.
* The directed bank and register-bus cases of the protocol chapter are covered
  only by the bank rules above. The timed trip sequences need the host's event
  schedule.
* Pad delays, jitter and setup and hold at the pins are not modelled. Interface
  timing is left to the timing budgets.
* The PLL locks in 16 reference cycles, and PPS discipline is not checked in
  the short scenario because its first edge only starts the search.
