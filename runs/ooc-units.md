# Out-of-context timing of the units

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context`
against a clock a third faster than its own (100 MHz for 75 MHz logic,
133 MHz for 100 MHz logic, 166 MHz for 125 MHz logic). Seeds ran side by
side. Figures are the routed Fmax unless marked as a placement estimate.

| Unit | Script | Commit | Target | Seeds and Fmax (MHz) | Result |
|---|---|---|---|---|---|
| One lane, first arithmetic | `flow/ooc_lane.sh` | abcd40c | 100 | 112.4, 111.7, 112.0, 112.3 | met, 12% margin |
| One lane, 35-bit injections | `flow/ooc_lane.sh 1 solver_lane` | 20f2752 | 100 | 145.3, 144.3 | met |
| Injection assembler | `flow/ooc_lane.sh 1 solver_assembler` | 20f2752 | 100 | 107.7 | met, 8% margin |
| Compensation unit | `flow/ooc_lane.sh 1 solver_comp` | 20f2752 | 100 | 114.9 | met |
| Breaker logic | scratch script | a74303c | 100 | 113.3, 119.3 | met |
| Scheduler, supervisor, digital lines | scratch script | abcd40c | 100 | 119.8, 227.5, 174.1 (seed 1) | met |
| Whole solver core | scratch script | a74303c | 100 | 70.9 (placement estimate, not routed) | missed |
| Four engines | `flow/ooc_engine.sh` | ed40fcd | 100 | 117.4 (seed 1); seed 2 not routed | met on one seed |
| Four engines with STZ per engine and the port map | `SEEDS=1 flow/ooc_engine.sh` | 9daa612 | 100 | 103.2 (seed 1) | met, 3% margin |
| Four engines, script as committed (reset copies merged) | `SEEDS="1 2" flow/ooc_engine.sh`, seed 3 by its nextpnr command on the same netlist | 0115f8d | 100 | 103.7, 101.3, 104.2 | met, 1.3% margin on seed 2 |
| Four engines, operand select and host paths registered, reset copies kept | commands of `flow/ooc_engine.sh` | working tree on 0115f8d | 100 | seed 1 not routed, 116.5, 116.3 (seed 4 not routed) | met on both routed seeds, 16.3% margin |
| Four engines with the parked `P` write queue | `SEEDS=2 flow/ooc_engine.sh`, seed 3 by its nextpnr command on the same netlist | 553c1ed | 100 | 100.97 (seed 2), 91.35 (seed 3) | missed on seed 3, 1% margin on seed 2 |
| Four engines with the queue and `ENGINE_START` taken at the tick | same | working tree on 553c1ed | 100 | 93.35 (seed 2), 95.10 (seed 3) | missed |
| Link transmit core | `flow/ooc_link.sh` | b834784 | 133 | 172.3, 161.6, 166.9, 160.1 | met |
| Link receive core | `flow/ooc_link.sh` | b834784 | 133 | 156.6, 155.0, 158.0, 152.2 | met |
| SDRAM domain | `flow/ooc_sdram.sh` | 69d180d | 133 | 136.2, 147.0, 138.6, 149.6 | met, seed 1 by 2.4% |
| Host link, clk_eth_tx | `flow/ooc_eth.sh 1 2 3` | d5c4217 | 166 | 127.3, 124.2, 131.2 | missed after three attempts |
| Host link, clk_eth_rx | same | d5c4217 | 166 | 237.6, 249.0, 247.6 | met |
| Host link, clk_sdram | same | d5c4217 | 133 | 137.9, 140.6, 152.2 | met, seed 1 by 3.6% |
| Host link, clk_solver | same | d5c4217 | 100 | 157.6, 130.7, 145.2 | met |
| Host link, clk_eth_tx, fourth attempt | `flow/ooc_eth.sh 1 2 3` | working tree on a2255c6, `rtl/eth` as committed next | 166 | 187.3, 186.5, 188.3 (seeds 4 to 6: 188.6, 191.0, 198.4) | met, 12% margin |
| Host link, clk_eth_rx, fourth attempt | same | same | 166 | 240.0, 223.1, 225.8 | met |
| Host link, clk_sdram, fourth attempt | same | same | 133 | 151.0, 149.9, 138.2 | met, seed 3 by 3.9% |
| Host link, clk_solver, fourth attempt | same | same | 100 | 143.8, 138.4, 160.8 | met |
| Input demodulator, register files in LUT RAM | `flow/ooc_io.sh io_demod 1 2 3`, then seeds 4 to 6 | 6ec61b2 | 100 | 100.5, 95.2, 99.0, 94.7, 90.0, 95.9 | missed on five of six seeds |
| Input demodulator with three-phase sets, window sums read ahead | same | working tree on 6ec61b2 | 100 | 110.0, 106.5, 108.4, 108.8, 107.5, 105.9 | met, 5.9% margin |
| Output stage | `flow/ooc_io.sh io_out_stage 1 2 3` | working tree on 6ec61b2 | 100 | 108.3, 109.2, 114.1 | met |
| Output stage with its local reset copy | `flow/ooc_io.sh io_out_stage 1 2 3` as corrected, one seed a run | 0115f8d (script: working tree on 0115f8d) | 100 | 107.7, 109.5, 111.1 | met, 7.7% margin |
| Input demodulator | `flow/ooc_io.sh io_demod 1 2 3` as corrected, one seed a run | 0115f8d (script: working tree on 0115f8d) | 100 | 109.5, 112.1, 110.1 | met, 9.5% margin |

## Causes and fixes

- The lane's first critical path ran from the EBR output (5.05 ns
  clock-to-output without the output register) through a 3:1 read mux into
  the multiplier input register. The coefficient EBRs are now instantiated as
  DP16KD with REGMODE OUTREG, and the worst path is a register through the
  MULT18X18D into a register (6.88 ns).
- The link transmit core decoded the beat, word and channel and ran the
  16-way stage mux in one cycle (100.8 MHz). The word is now decoded two
  beats ahead and the sample staged a beat ahead. The receiver's four sync
  compares are registered with the bit history (131.4 to 156.6 MHz).
- The host link had unregistered EBR outputs and compares in the cycle that
  used them (116.0 MHz on clk_eth_tx), then an 11-bit byte-count compare ahead
  of the CRC in the transmit MAC, and a crossing FIFO that incremented,
  gray-coded and compared its pointer in one cycle (clk_eth_rx 163.0 MHz).
  After three attempts clk_eth_tx still misses 166 MHz, and on seed 2 it is
  just under its real 125 MHz. Its worst paths run six or seven logic levels
  from the one-hot controller into the reply buffer write registers and from
  the transmit buffer through the byte mux into the CRC, three quarters of the
  delay in routing. The next step is one registered write request per state
  and a register between the byte mux and the CRC.
- The whole solver core is far below its target. The breaker's wanted
  pattern and flip test were registered (whole core estimated at 62.3 MHz,
  then 70.9 MHz after placement), but no routed critical path of the whole
  core has been read yet.

- The fourth attempt on the host link registered what the third pass had
  named: each controller state loads its own write request and the write port
  merges them a cycle later, the header mux is decoded from a one-hot index in
  two stages, replies are compared in 16-bit halves over three stages,
  request fields are decoded as each word arrives, crossing busy flags only
  set a valid flag, the transmit MAC has a byte register ahead of a CRC split
  into its own step and a precomputed byte share, and the parser's position
  compares became one-hot flags. Replies and requests take one to three
  clk_eth_tx cycles longer, and no protocol rule or time-out changed. The
  worst remaining paths (5.31 to 5.36 ns) run from the parser's frame
  descriptor and the header write request into the controller's state enable,
  and from the transmit buffer into the CRC byte share, about 70% routing.
  Flip-flops rose from 3,165 to 3,960.

- The input demodulator read its window sum from LUT RAM, added the
  sample's product and wrote it back in one cycle. On seed 2 that path ran
  from the slot register through the 32-entry read tree, the fresh-flag
  select and the 40-bit carry chain into the RAM's write data:

      Info:   clk-to-q  0.46  0.46 Source slot_5_TRELLIS_FF_Q_2.Q
      Info:      setup  0.00  10.51 Source sums.1.19$DPRAM_COMB3.WD
      Info: 2.67 ns logic, 7.84 ns routing

  The sum, count and fresh flag are now read in stage 4 and written back in
  stage 5. Samples of one channel are 16 reads apart, so the stage 5 write
  never goes to the slot that stage 4 reads. With that, and a first form of
  the sets, seeds 1 to 3 reached 111.3, 103.1 and 109.4 MHz, seed 2 limited
  by the window read-out into the 40-bit rounding, which now has a register
  between them. The three-phase sets of the same change
  (analog I/O chapter) add their own stages and move the injection writes
  from cycles 1,023 + k to 1,030 + k, ahead of the column reads at
  1,040 + 10k, and the window closes and the latency budget stay as they were.
  The worst paths left are in the phase and sine units that the output stage
  shares, the sample offset product of `io_phase` and the sine table's EBR
  output (5.05 ns) into its sign change, 9.09 to 9.45 ns with two thirds of
  it logic:

      Info: 6.45 ns logic, 3.00 ns routing    (seed 6, sine_table DOB1 to sine_b)

  The demodulator grows from 2,300 to 2,912 logic cells, from 886 to 1,365
  flip-flops and from 9 to 11 MULT18X18D, with 84 RAM cells and one EBR as
  before. `flow/ooc_io.sh` is the first committed flow for the analog I/O
  units, and its output stage figure on seed 1 equals the chapter's 108.28 MHz.

- The engines had one routed seed (103.2 MHz at 9daa612). At 0115f8d the
  committed script routes seeds 1 to 3 at 103.72, 101.33 and 104.19 MHz, and
  all three have the same worst path, from the `D` bypass select of stage 2
  through the 72-bit bypass multiplexer, the narrowing of `D[b]` and the
  operand B select into `opb3`:

      Info:   clk-to-q  0.46  0.46 Source engine[2].core.hit_b2_TRELLIS_FF_Q.Q
      Info:    routing  3.52  5.44 Net engine[2].core.d_full_b[58] (54,19) -> (40,11)
      Info:      setup  0.00  9.87 Source engine[2].core.opb3_TRELLIS_FF_Q_4.DI
      Info: 1.71 ns logic, 8.16 ns routing    (seed 2)

  The bypass word of a `D` write is narrowed in stage 9 already (port A
  uses it), so stage 2 now narrows only the word read from the memory, and
  stage 1 decodes each operand's source one-hot, which leaves an AND-OR
  select between the narrowing and `opb3`. Several other signals that the
  array fans out to the four engines were registered at the same time:
  `BUSY` is registered from the next state of its terms, the host's entry
  address is decoded when the request is taken, the `P` and `D` write
  enables are registered per engine, the `INJ` decode that steers the port
  map read is registered with the issued word, and the stage 7 and stage 10
  port decodes are registered from stages 6 and 9. Stage 9 narrows the host
  word and the stored word separately ahead of their select. Every new
  register equals the logic it replaces in every cycle, so no instruction,
  host access or port slot moved, and the engine bench and `make tb-short`
  are unchanged (bit-exact).
- With these changes seeds 2 and 3 route at 116.50 and 116.33 MHz. Seed 1
  was stopped after 110 minutes of routing with 2,032 arcs still in the
  router's queue (92.63 MHz after placement, against 82.79 MHz for the same
  seed before the change), and seed 4, started as a replacement, was stopped
  as well. The
  bypass path is gone from the top, and the worst paths are now elsewhere:

      Info:   clk-to-q  0.46  0.46 Source engine[0].core.round_im8_TRELLIS_FF_Q_28.Q
      Info:      setup  0.00  8.58 Source engine[0].core.word_im9_TRELLIS_FF_Q_19.DI
      Info: 1.71 ns logic, 6.88 ns routing    (seed 2)

      Info:   clk-to-q  0.46  0.46 Source req_engine_TRELLIS_FF_Q_1.Q
      Info:      setup  0.00  8.60 Source reg_rdata_TRELLIS_FF_Q_24.DI
      Info: 1.71 ns logic, 6.89 ns routing    (seed 3)

  The first is the stage 8 saturation into the stored word. Its select
  cells carry the names of engine 3, because the op, real, dst and shift
  registers of the four engines have the same inputs and synthesis merges
  them, so one copy of each control stage drives all four datapaths. The
  second is the host read multiplexer, which picks one engine's `P`, `D` or
  map word by `req_engine` and the area in the cycle that loads
  `reg_rdata`. Both would take one more register each (a control copy per
  engine held apart like the reset copies, and the engine choice made a
  cycle earlier), which we have not done.
- Out-of-context synthesis had merged the five reset copies of the array,
  because the keep attribute that holds them apart is set in
  `flow/synth.sh` only. `flow/ooc_engine.sh` and `flow/ooc_io.sh` now set
  it too, read `rtl/common/reset_local.v` (the output stage's synthesis
  stopped without it), and place and route at most two seeds at a time.

- `make ooc` stopped at the output stage, because `flow/ooc_io.sh` did not
  read `rtl/common/reset_local.v`, which the output stage has instantiated
  since its local reset copy:

      ERROR: Module `\reset_local' referenced in module `\io_out_stage' in cell `\stage_reset' is not part of the design.

  With the file read, both units meet 100 MHz on seeds 1 to 3 at 0115f8d.
  Their worst paths are in the shared phase unit (`phase_track.sample_now`
  into `phase_track.phase` on four of the six runs), the sine table's EBR
  output into `sine_b`, and the held sample number into the read-ahead
  enable of the output stage. The target of the script and of the analog I/O
  chapter is 100 MHz, a third above `clk_solver`, as it should be.

## Not run

The whole solver core was not routed to the end. No unit was run with a floorplan. The demodulator with the three-phase sets has not been placed and routed with the whole design. The engine runs before and after the change differ in two ways at once, the registered paths and the kept reset copies, and neither was routed alone. The engine runs after the change, and seed 3 before it, were made with the script's synthesis and nextpnr commands, one seed at a time, so the script's own summary was not printed for them; the analog I/O runs went through the script itself.

## SDRAM unit and host link after their per-block reset copies

`flow/ooc_sdram.sh` and `flow/ooc_eth.sh` on the working tree of 0115f8d with
the reset copies per block (both scripts now keep the copies as
`flow/synth.sh` does), one nextpnr at a time on a loaded machine.

| Unit and clock | Target | Before, seeds 1 to 4 | After, seeds 1 to 4 |
|---|---|---|---|
| SDRAM domain, clk_sdram | 133 | 139.0, 145.0, 139.2, 144.3 | 131.7, 145.1, 143.8, 148.3 |
| Host link, clk_eth_tx | 166 | 175.44, 175.32 (seeds 1, 2) | 175.04, 170.47 |
| Host link, clk_eth_rx | 166 | 164.64, 173.52 | 190.55, 180.67 |

The SDRAM after-column also has the registered port select and the loader
reader's data without a reset. Its seed 1 misses 133 MHz by 0.07 ns on the
controller's column decision through `wr_take` into the capture writer's
drain enables, not a reset path; moving the ring-address update a cycle later
gained nothing and was left out. Out of context both units sit compact, so
these runs cannot show the fan-out across the device that limited the full
image; the full runs decide that.

## Engines after the parked `P` write queue

The engines were placed and routed again to check that taking
`ENGINE_START` at the tick costs no headroom. 553c1ed and its working tree
with the change ran side by side on seed 2 through `flow/ooc_engine.sh`, and
then on seed 3 by the script's nextpnr command on the same netlists, one core
each on a loaded host (100 to 125 minutes a seed).

| Design | Seed 2 | Seed 3 |
|---|---|---|
| 553c1ed | 100.97 MHz | 91.35 MHz |
| working tree on 553c1ed | 93.35 MHz | 95.10 MHz |

All four runs end on the same path, which no earlier engine run shows. The parked `P` write queue, added after the last engine runs above,
decides in one cycle whether a write parks or lands. The path runs from the
queue head through the LUT RAM read of the first parked entry, the entry
select (`land_next`), its compare with the issued word's operand fields, the
landing and parking decisions and into the queue's write enable:

    Info:   clk-to-q  0.46  0.46 Source park_head_TRELLIS_FF_Q_1.Q
    Info:      setup  0.33  10.95 Source park_word.0.10$DPRAM_COMB3.WRE
    Info: 2.66 ns logic, 8.29 ns routing    (553c1ed, seed 3)

The synthesized netlists of both trees have ten levels (LUT RAM read and
LUT4s) into that write enable, so the spread is placement, and the
difference between the trees is within it. The `ENGINE_START` change
itself moved the start decode from five LUT levels and a carry chain to four,
and the registers it feeds from six to five, counted in the same netlists.
It does not appear among the worst paths of any run.

The engines therefore no longer keep a third of headroom at 553c1ed. The
queue's head entry
could be held in a register of its own, loaded when the head moves or a
write enters an empty queue, which takes the LUT RAM read and the entry
select off the path. That has not been done.

Not run: seeds 1 and 4 of either tree.


## Whole solver core after the registered column reads

`flow/ooc_solver.sh` places and routes the whole solver core at 100 MHz with
router1, two seeds side by side, about ten minutes a pair. The figures below
are from the working tree on ed2ab1f. The "copies kept" rows of ed2ab1f ran
its RTL and floorplan through the script as it is now, and the first attempt
(multiplier input registers) and the intermediate runs through the same
commands from a copy of the script.

At ed2ab1f both seeds ended on the same path. The tick left the scheduler,
passed the column select of the datapath and the assembler's
device-under-test subtraction and range test, and ended on the reset pin of
`dut_1` that synthesis used for the zero term:

    Info:   clk-to-q  0.46  0.46 Source sched.step_tick_TRELLIS_FF_Q.Q
    Info:    routing  2.19  2.65 Net step_tick (72,68) -> (50,59)
    Info:      setup  0.36  10.77 Source datapath.assembler.dut_1_TRELLIS_FF_Q_13.LSR
    Info: 2.48 ns logic, 8.29 ns routing    (ed2ab1f, seed 1)

The script also let synthesis merge the per-unit copies that `flow/synth.sh`
keeps apart. On one intermediate seed the worst path ran from the breaker
logic's bus copy through the decode of the scheduler's, which the image does
not have. The script now keeps the copies (11 reset copies of two flops, and
50 flops for each bus copy in the netlist). With that alone ed2ab1f reaches
104.33 and 97.41 MHz, limited by the compensation unit's division of a port
node into lane and row, a chain of twelve compares and subtractions into
the port tables (10.27 ns on seed 2).

The fixes, none of which moves a result by a cycle:

- The scheduler decodes the last cycle of a step a cycle ahead and gives
  `tick_next`, and the datapath's column strobe and column are registers
  loaded from it, so column 0 is still read in the tick cycle.
- The assembler takes the device-under-test channel and written flag in the
  read cycle as before and applies the range test a cycle later. The static
  source EBR output gets a fabric register, and the static, device-under-test
  and tail terms meet in a carry-save stage ahead of one carry chain.
- The compensation unit's sixteen multipliers use the MULT18X18D output
  register as their product register. A first attempt also used the input
  registers and took the operand registers out of the fabric, which put six
  levels of operand select in front of a 3.9 ns route to a multiplier at the
  device's edge (82.37 and 85.08 MHz). The fabric operand registers are back.
- The compensation unit compares each port node with the multiples of ten as
  it registers the node.
- The breaker logic reads the setting of the next breaker a cycle ahead, with
  a host write passed through, and records a zero a cycle after finding it.

| Design | Seed 1 (MHz) | Seed 2 (MHz) | Worst path |
|---|---|---|---|
| ed2ab1f, script as committed there (copies merged) | 92.86 | 93.84 | `step_tick` into the device-under-test range test (10.77 ns) |
| ed2ab1f, copies kept | 104.33 | 97.41 | port node to lane and row in the compensation unit (10.27 ns) |
| multiplier input and output registers, copies merged | 82.37 | 85.08 | operand select into a multiplier input register (12.14 ns) |
| output registers only, copies merged | 103.82 | 106.35 | breaker zero lookup into `tail_build` (9.63 ns), merged bus decode |
| the same, copies kept | 98.25 | 106.70 | port node to lane and row (10.18 ns), breaker trip request (9.37 ns) |
| working tree, `flow/ooc_solver.sh` | 114.76 | 113.51 | compensation operand select into `mul_x` (8.71 ns), scheduler step cycle into the breaker's event flags (8.81 ns) |
| working tree, `SEEDS="3 4" flow/ooc_solver.sh` | 109.99 (seed 3) | 112.75 (seed 4) | scheduler step cycle into the breaker's event flags (9.09 and 8.87 ns) |

    seed 1: clk 114.76 MHz PASS at 100 MHz
    seed 2: clk 113.51 MHz PASS at 100 MHz
    seed 3: clk 109.99 MHz PASS at 100 MHz
    seed 4: clk 112.75 MHz PASS at 100 MHz

The worst paths left are ordinary logic depth with no block RAM or
multiplier in them. On seeds 2 to 4 the step cycle from the scheduler runs
through the breaker logic's decision start into the clear of its event
flags, and on seed 1 the compensation unit's operand select runs into its
fabric operand registers:

    Info:   clk-to-q  0.46  0.46 Source sched.step_cycle_TRELLIS_FF_Q_10.Q
    Info:      setup  0.36  8.81 Source breaker.event_trip_TRELLIS_FF_Q_8.LSR
    Info: 2.48 ns logic, 6.33 ns routing    (seed 2)

`make unit-solver` passes 9 of 9. Its parse step now reads the yosys
`cells_bb.v` beside `cells_sim.v`, which has no MULT18X18D. The logs of the
five testbenches equal those of ed2ab1f except for the source line of
`$finish`, so every compared value and measured cycle is unchanged. `tb_solver_datapath` drives
`tick_next` a cycle ahead of each tick and is otherwise unchanged. Each new
stage was seen to fail its bench in a faulty copy: the carry-save carry not
shifted (7,622 errors), the range test dropped (1,219), the column strobe
decoded at the wrong count (2,535), the last cycle decoded a cycle early
(`tb_solver_core`, 1 error), the lane and row taken from every multiple of ten
reached instead of the last (4,502), the multiplier's X part rotated by one (4,730), the breaker
setting read without the look-ahead (20) and the zero recorded at the next
position (1). Adding the static source before its fabric register passes,
because the column is held for ten cycles, so that fault is equivalent.

On the same tree `make tb-short` passes 46, 33, 34, 34 and 33 checks, as
before, `tests/solver/run_pps.sh` 15 of 15 and `make lint` passes. The
planted fault M007 in the compensation unit is still caught. `make pack` keeps every copy and
packs 62,059 `TRELLIS_COMB`, 45,929 `TRELLIS_FF`, 152 DP16KD and 145
MULT18X18D. The post-synthesis multiplier model now covers the output
register on `CLK0`, and `make gate-smoke` passes 7 of 7 with it. The smoke
test runs no step, so the registered multipliers are only parsed there. The
model alone matched 200 random signed products one cycle late, and an
instance with the pipeline register stopped the run with its error.

Not run: the whole image with these changes, so neither the routed
`clk_solver` figure nor the floorplan's binding of the compensation unit's
multipliers has been checked with the output registers. The full-length
top-level scenarios were not repeated.

## Engines with the head of the `P` write queue in a register

`flow/ooc_engine.sh` on the working tree of ed2ab1f with the change below,
seeds 1 and 2 by `SEEDS="1 2"`, then seeds 3 and 4 each by `SEEDS=3` and
`SEEDS=4` as seed 1 finished, so no more than two nextpnr runs shared the
host. The four synthesized netlists are identical (same MD5).

The parked writes of the queue stay in LUT RAM, and the entry at the head is
now also held in a register of its own (`park_first`). It is loaded with the
request when a write parks in an empty queue or in the cycle in which the
last parked write lands, and with the LUT RAM entry behind the head when the
head lands. The head's entry and the request's entry are each compared with
the issued word's `a` and `b` fields straight from flip-flops, so the LUT RAM
read and the entry select left the path. Every last `P` word is written into
the tail slot without waiting for the parking decision, because that slot is
either free or, with 64 writes parked, holds the head, whose copy is in the
register. A write is taken whenever the queue is not full, so the acknowledge
no longer waits for the compare either.

No write lands in another cycle than before. The new engine bench case
`park_queue` (87 writes, the queue full for 45 cycles) passes on both the
old and the new array, and `run_mutants.sh` catches four new faults in the
queue besides the two hold faults, which now act on both compares.

Logic levels into the registers of the array (LUT4 and LUT RAM read, a carry
chain counted once), from the synthesized netlists:

| Endpoint | 553c1ed working tree | This change |
|---|---|---|
| queue write enable | 10 | 3 |
| queue tail pointer | 10 | 6 |
| queue head pointer | 8 | 5 |
| head register (new) | | 5 |
| `reg_req` capture, `reg_rdata` | 8 | 6 |
| `reg_ack` | 7 | 5 |

| Seed | 553c1ed working tree | This change | Worst path now |
|---|---|---|---|
| 1 | not routed | 106.46 MHz | stage 9 narrowing of the stored word into `d_narrow10` (9.39 ns) |
| 2 | 93.35 MHz | not routed | router stopped after 5.6 hours, 4,504 arcs left |
| 3 | 95.10 MHz | 114.56 MHz | stage 8 saturation into `word_im9` (8.73 ns) |
| 4 | not routed | 115.47 MHz | `BUSY` through the assembler read grant and the ibus queue pop into the queue count (8.66 ns) |

    Info:   clk-to-q  0.46  0.46 Source engine[2].core.word_re9_TRELLIS_FF_Q_15.Q
    Info:      setup  0.00  9.39 Source engine[2].core.d_narrow10_TRELLIS_FF_Q_19.DI
    Info: 1.71 ns logic, 7.68 ns routing    (seed 1)

    Info:   clk-to-q  0.46  0.46 Source engine[1].core.round_im8_TRELLIS_FF_Q_38.Q
    Info:      setup  0.00  8.73 Source engine[1].core.word_im9_TRELLIS_FF_Q_22.DI
    Info: 1.71 ns logic, 7.02 ns routing    (seed 3)

No routed seed ends on the queue. The worst paths are routing: 3.49 ns of
seed 1's path is its first hop, from the stored word of engine 2 to
narrowing cells that synthesis named after the host's staged `D` word. The stage 8
and stage 9 paths are the ones that limited the engines at 116.5 MHz before
the queue was added. The router took 4,760, 4,925 and 221 seconds on seeds 1,
3 and 4.

Seed 2 placed with an estimate of 101.28 MHz, but router1 did not finish.
Its unrouted arcs fell from 59,190 to 5,526 in 4.4 hours and then only to
4,504 in the next 70 minutes, so it was stopped after 415,000 iterations
(20,195 seconds in the router). The script then printed:

    seed 1: clk 106.46 MHz PASS at 100 MHz
    seed 2: no timing report

and failed, as it must. Seed 2 is therefore not a pass. The earlier runs had
the same trouble on seed 1 (stopped after 110 minutes).

Not run: seed 2 to the end, and any seed with the engines placed in the
whole image.
