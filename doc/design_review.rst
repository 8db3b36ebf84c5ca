Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and once more by a second reading of the same
documents. Each row gives the failing case, its severity, the fix now in the
design (or the reason for none) and the test or run that covers it. A row
whose check does not exist yet, or does not pass, says so. Later changes of
the architecture add rows here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A three-pole breaker parts on a bolted fault. One standby bank holds
       one guess of which pole clears first, so the first pole conducts for
       up to 19 steps past its zero and is opened at about 18% of peak fault
       current.
     - high
     - The state flips at contact parting to the open state, which loads
       during the opening time. Poles still carrying current are held closed
       by compensation until their own zero. A pole whose zero comes before
       its state is resident conducts to its next zero and is counted.
     - Model: three-pole clearing at several inception angles (open).
       Top-level testbench comparison through the fault (open).
   * - R2
     - A line cleared at both ends reaches all 2^6 pole subsets with the
       fault on, 65 patterns, more than the 64 slots.
     - high
     - The library holds breaker-level states only. The case compiler
       enumerates reachable patterns and refuses a case that needs more than
       64.
     - Compiler test with 65 reachable patterns (open).
   * - R3
     - An SDRAM-domain reset in mid-load resets the write pointer of the
       loader crossing but not the read pointer, and a corrupt matrix is
       marked complete. A long reset also stops refresh.
     - high
     - A reset of either side resets the whole crossing, both sides in reset
       before either leaves. A cut load clears the standby tag and restarts.
       An SDRAM-domain reset marks the library invalid.
     - Crossing-cell testbenches with one-sided resets in mid-traffic (open).
       Loader resets in mid-load (open).
   * - R4
     - An unplugged output card goes unseen, because the output links have
       no return path.
     - high
     - Each output card returns a heartbeat on one single-ended line, and
       each card ramps its own outputs when frames stop.
     - Testbench with a stopped heartbeat (open).
   * - R5
     - Linear extrapolation of the envelope overshoots a switching step to
       -0.96 pu at the fault and 1.96 pu at clearing.
     - high
     - The outputs hold the envelope. No extrapolation is offered.
     - Output stage comparison around the fault and clearing (open).
   * - R6
     - Scalar branches make Z0 equal to Z1 on a transposed line, so a
       single-line-to-ground fault current is 67% high.
     - medium
     - The engines hold coupled three-phase RL sections and two-winding
       transformers.
     - Compiler test against the sequence-network current (open).
   * - R7
     - A delayed register request re-executes after newer ones and re-arms
       the outputs. An Ethernet-domain reset loses the stored number.
     - medium
     - Only last+1 executes, a repeat of last gets its stored reply, any
       other number is dropped with the expected number. After reset only a
       session-open request is accepted.
     - Register-bus protocol model (open). Testbench replay (open).
   * - R8
     - The safe-state ramp of 20 samples leaves the output card under 1 us,
       and a PLL lock loss stops the ramp.
     - medium
     - The ramp takes 10 samples in each TX link's own domain. The card has
       8 us and ramps by itself when frames stop.
     - Link testbench measuring last good frame to zero frame (open).
   * - R9
     - CLKOS3 cannot drive the left edge clock.
     - medium
     - CLKOP at 200 MHz drives ECLKSYNCB. The 75 and 100 MHz clocks use
       CLKOS, CLKOS2 and CLKOS3.
     - Routed design's clock report (open).
   * - R10
     - The latency table leaves out element-current outputs, so the cards
       have 14 us and not 18 us.
     - medium
     - The budget lists both kinds of output. Engines update elements next
       to the device-under-test nodes first.
     - Full-length latency measurement (open).
   * - R11
     - A 64 KiB slot cannot hold the 126-node matrix.
     - medium
     - 128 KiB slots.
     - Compiler test of a 126-node slot against the pitch (open).
   * - R12
     - Capture readback at line rate stretches a load to 37 steps.
     - medium
     - The arbiter serves refresh, capture writes, the loader and bulk
       transfers in that order.
     - Load time measured with bulk reads at full rate (open).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A pole released at its waveform current zero still carries a complex
       envelope current of magnitude Ipk, so removing it in one step gives a
       trapezoidal voltage spike of (2L/h) Ipk that rings undamped. The
       double-precision run shares the error.
     - high
     - Open.
     - Comparison with an independent real-valued time-domain model (open).
   * - S2
     - One set of six compensation columns cannot serve a pattern that two
       events reach with different arcing breakers.
     - high
     - Open.
     - Compiler test with three breakers (open).
   * - S3
     - Two breakers operating within one load time switch late, because the
       second state can load only after the first flip.
     - high
     - Open.
     - Bank-ownership protocol model (open).
   * - S4
     - A delayed bulk write overwrites newer library data without error.
     - high
     - Open.
     - Register-bus protocol model with bulk writes (open).
   * - S5
     - The output sample strobe and the frame counter are not aligned, so a
       sample set can wait a whole frame and the two-step budget is missed.
     - medium
     - Open.
     - Latency budget and link testbench (open).
