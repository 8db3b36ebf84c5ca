# mirabilite-rts

Production FPGA image of a real-time grid simulator on an LFE5U-85F (speed
grade 7, CABGA554). Twelve complex network-solve lanes and four machine
engines run a 25 µs step loop at 75 MHz, with matrices double-buffered from
SDRAM, 32 analog outputs and 16 measured currents over LVDS card links, a
gigabit UDP host link, 64 isolated digital lines and PPS-disciplined timing.

The design is described in `doc/specification.rst` (with its chapters in
`doc/spec/`), what is seen at the pins and registers in `doc/interface.rst`,
and the review findings with their checks in `doc/design_review.rst`. Run
records are in `runs/`.

## Test

    make test

This is what CI runs (`.ci/run`, which first installs what it uses). It lints
the whole design, checks the pin plan and flow settings, runs every unit's
testbench, the bit-exact model's and the case compiler's tests, the short
top-level scenarios, synthesizes the whole design, packs it for the device
and checks that every planted fault in `tests/mutants/table.csv` is caught.
Failing checks that are known misses are listed with their reasons in
`tests/known_misses/`, and any other failure fails the run.

Outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | full place and route on seeds 1 to 4 side by side, the placement's worst paths per clock (`placed_paths.txt`), timing check per seed, bitstream |
| `make ooc` | out-of-context place and route of a lane, the breaker logic, the engines, the links and the analog I/O units |
| `make model` | the two Murphi protocol models and their seeded faults (needs the rumur package) |
| `make tb-full` | the full-length top-level testbench |
| `make tb-separate-trips` | the full-length testbench on the reference case with BK2's trip in its own schedule entry |
| `make tb-pins` | the latency and loss scenarios of the top-level testbench and the full-length PPS bench |
| `make tb-breakers` | the top-level testbench on the breaker cases of the bank-ownership model, two line breakers making at 50.0 and 50.2 ms, and a case ended and started again, with and without static sources |
| `make emt` | the output samples of the reference and live-end cases against an EMT run of their case files |
| `make tb-din` | the digital-line scenarios `din` and `din_clearing`: breakers tripped and closed through their inputs, debounce at the reset value, one line for two breakers, an edge in the wait for the initial state, the registers, the contact outputs and the outputs at the pins |
| `make coverage` | line coverage of the RTL by the short, fault, 50 Hz fault and digital-input scenarios, against 90% |
| `make four-state` | a short Icarus run of the top level, checking that no control output is unknown after reset |
| `make gate-smoke` | the synthesized netlist in Verilator: PLL lock, resets, link frames, register reads, SDRAM initialization |
| `make release` | all of the above from a clean checkout |

`make pnr` needs `rsvg-convert` (Debian package librsvg2-bin) for the
placement picture.

## Status

The image is built end to end at full size (12 lanes, 120 nodes, 24
machines) and lands with the misses listed below. Figures name the commit
or working tree and the run record they come from.

### Met

| Item | Figure | Source |
|---|---|---|
| Pin and bank plan | 140 pins checked against the Trellis database, dedicated PLL input and edge-clock route confirmed | `tools/check_pins.py`, `tests/pins/check_clock_routes.sh` at f1c3faf |
| Protocol models | bank ownership (403,401 states) and register bus (416,499 states) pass, 7 seeded faults caught | `make model` at 3719863 (`runs/release-checks-09.md`), 07059a4 (`runs/release-checks-08.md`), f373269 (`runs/release-checks-07.md`), 8aa2bfd and 62345fc, protocols chapter |
| Review findings in the model and compiler | 65 patterns refused (R2), 126-node slot with 6 pole sets fits and a seventh is refused (R11), SLG fault 2.7127 pu against 2.7137 pu (R6), pole sets per event (S2, and the breaker logic loads the lowest set that holds the poles still conducting, the compiler refusing a case whose walk needs another set: `pole_sets_set1` and `pole_sets_set0` in `make unit-solver`, `three_breakers_b_first` in `make tb-short` at cb4a501), pole sets from the breaker logic's rules with tail positions kept (C2), an event at step 0 refused (C5); a line opened under load with a live far end keeps tails at both ends, compiles with a 1.22 pu peak instead of ringing to 37.7 pu, and meets the EMT limit at its outputs (C1); a machine's power and speed change with a 0.25 pu device current within 0.1% of a real-valued EMT with three-phase sets, 0.50 of it before (C3) | `tests/compiler` at 1e97267, C1, C2 and C5 on working trees of 6ec61b2 (`test_live_end`, `make emt`, `test_machine`) |
| Accuracy through the clearing | with each run deciding its own zeros all six fall in the same step, so aligned decisions give the same figures, and the error is at most 0.037% before the fault, 0.339% with it on, 0.253% through the clearing and 0.033% once settled (bar 0.5%); the narrowest decision (pole 0, 3.3% of a step past its tick) is 10 times its fixed-to-double difference; `test_tail` passes 115 of 115 | `runs/accuracy.md`, thirteenth run, working tree on 0115f8d; `make unit-model` |
| Bit-exact comparison through the clearing | the full scenario equals the model at every node, injection and output code for 4,880 steps, through the fault, the flips and all six pole zeros, with device-under-test injections live and the case started by the image at its first flip; with BK2's trip in its own entry 6.5 ms after BK1's, 4,879 steps with 0 mismatches through both partings, all six zeros and their tails; with the tails' real part ended after one step, 4,837 steps and 4,838 steps with BK2's separate trip, 0 mismatches, again at d7bf326 | `make tb-full` at 3719863 (4,837 steps, 0 mismatches, no configuration fault) and `make tb-separate-trips` at 3719863 (4,838 steps, 0 mismatches), `runs/release-checks-09.md`, the same at 07059a4 and f373269 in `runs/release-checks-08.md` and in `runs/release-checks-07.md`, `runs/release-checks-06.md` at cb4a501 and 8aa2bfd, `runs/release-checks-05.md` at d7bf326, `runs/emt-02-real-tail.md` on the working tree on 0115f8d, `runs/tb-full-03.md` at 7a58518, `runs/tb-full-04.md` at ca4430e (4,879 steps, capture records checked), `runs/tb-separate-trips-01.md` on the working tree on 6ec61b2, `doc/spec/testbench.rst` |
| Accuracy against an EMT run | every output of the reference and live-end cases within the limit at the 1 MS/s samples, fixed and double (36 of 36): 0.68 at worst (LF1.a after the fault), S1 and S2 after the zeros at 0.58 (1.40 before); the six `test_tail` circuits at 0.90 at worst (1.89 before) and `test_live_far_end_against_emt` passes; the held quadrature tail swings by up to 0.108 pu within a hold and stays within 0.75 of the limit after the filter | `make emt` at 3719863 (36 of 36, `runs/release-checks-09.md`), 07059a4 (`runs/release-checks-08.md`) and f373269 (`runs/release-checks-07.md`) and d7bf326 (0.681 at worst, `runs/release-checks-05.md`), `make unit-model` and `make unit-compiler` on the working tree on 0115f8d, `runs/emt-02-real-tail.md`, analog I/O chapter |
| Matrix load time | 395.6 µs at 120 nodes and 431.4 µs at 126 nodes with capture and bulk reads at full rate (limits 529 and 578 µs); 395.2 µs in the top-level full scenario with capture on (`runs/tb-full-04.md`) | `tb_sdram_subsystem` at 1e97267, `runs/tb-full-02.md` |
| Step schedule | V bus at cycles 1,344 to 1,403, injections ready at 1,644, margin 229 cycles (12.2%) to 1,873; 169 cycles (9.0%) at 126 nodes; the reference program's END issues at cycle 1,836 (limit 1,856) and the engines finish by cycle 1,837 in the full scenario | `tb_solver_datapath` (12 lanes, 120 and 126 nodes) and `tb/run.sh full` on the working tree of the shared rounders; `runs/tb-full-02.md` for the earlier schedule |
| Full place and route | run 13 (480ec37) routed every seed of four with unchanged settings, router2 in 75 to 156 minutes; runs 14, 15 and 17 to 24 did not repeat it (below). Every routed or placed figure here comes from a full `make pnr` run; no ECO, netlist patch or metal change exists | `runs/pnr-13-bus-and-resets.md` |
| Unit timing out of context | whole solver core 114.76/113.51 MHz on seeds 1 and 2 and 109.99/112.75 on seeds 3 and 4 with its per-unit copies kept (92.86/93.84 at ed2ab1f with them merged, 104.33/97.41 kept), lane 147.0/144.4 MHz and a group of four lanes with its two shared rounders 121.9/131.7 MHz, compensation unit 122.4/117.6 MHz, breaker logic with its map choice 124.5/121.5 MHz on seeds 1 and 2 (128.6/134.2 before, `runs/breaker-map-01.md`), engines 106.46, 114.56 and 115.47 MHz on seeds 1, 3 and 4 with the head of the `P` write queue in a register (seed 2 not routed, below), output stage 107.7 to 111.1 MHz and demodulator 109.5 to 112.1 MHz on three seeds each (clk_solver units, against 100 MHz), demodulator 108.0 and 106.8 MHz on seeds 1 and 2 with its registered FIFO read (`runs/demod-read-01.md`), link cores 160 to 172 and 152 to 158 MHz, SDRAM domain 131.7 to 148.3 MHz on four seeds after its per-block reset copies (seed 1 below 133 by 0.07 ns) and 137.9, 135.1, 132.0 and 137.9 MHz with the row guard set on a clock edge (seed 3 below 133, on the controller's column decision; `runs/sdram-reset-01.md`), host link clk_eth_tx 175.0/170.5 MHz after its reset copies, each against a clock a third faster than its own | `runs/ooc-units.md` (solver core on the working tree on ed2ab1f, engines and analog I/O on the working tree of 0115f8d), SDRAM and host link figures from their out-of-context scripts on the same tree, solver and analog I/O chapters |
| Engine headroom out of context | 106.46, 114.56 and 115.47 MHz against 100 MHz on seeds 1, 3 and 4 (`flow/ooc_engine.sh`), after the head of the `P` write queue was given a register of its own, which took the queue's decision from ten logic levels to six with every write landing in the same cycle as before (93.35 and 95.10 MHz on seeds 2 and 3 before); no seed ends on the queue, the worst paths are the stage 9 narrowing, the stage 8 saturation and the element-current queue count, mostly routing; seed 2 was stopped unrouted after 5.6 hours in the router with 4,504 arcs left, so it is not a pass | `runs/ooc-units.md`, "Engines with the head of the `P` write queue in a register", working tree of ed2ab1f; `make unit-engine` 15 of 15, `run_mutants.sh` 35 of 35 |
| Top-level testbench, short scenarios | six scenarios, 47, 34, 35, 35, 34 and 40 checks, all passing, each now also comparing the steps with a configuration fault against the model: `short` (every injection, node voltage and output code equal to the bit-exact model, capture records, clocks, resets of each domain alone and an access after each, link frames, host rules, the first load and flip, bank rules, the safe state, a host kept alive by either session), `first_step` (events at steps 1 and 2), `bank_overlapping_trips_short`, `line_closes_short` and `select_change` (a SELECT changed to a source already carried) and `three_breakers_b_first` (a compiled three-breaker case tripped through digital inputs in the order that needs a slot's second pole set), each equal to the model in every compared step | `make test` at cb4a501, `runs/tb-three-breakers-01.md`, `doc/spec/testbench.rst` |
| Current to output latency | worst case 32.27 us for a node voltage and 32.79 us for an element current from pin to pin, 46.27 and 46.79 us with the cards' 6 and 8 us (bar 50 us), each part measured at its worst offset over 23,597 frames, with the input FIFO showing whole frames and the demodulator's FIFO read registered; 32.29 and 32.81 us before | `runs/demod-read-01.md` (working tree on fbd403c), again at 3719863 (`make tb-pins`, `runs/release-checks-09.md`), 07059a4 (`runs/release-checks-08.md`) and f373269 (`runs/release-checks-07.md`), 32.29 and 32.81 us at d7bf326 (`runs/release-checks-05.md`), `runs/tb-latency-01.md` for the method |
| Loss and recovery | every output channel of both cards decoded at zero and the digital outputs at 0 within one step of the loss for each card link, the host time-out and the PHY link (analog zero by 21.38 us at worst against 25 us at d7bf326), the fault latched, and the link back and the outputs live after `REARM` without a reset or PLL re-lock | `runs/release-checks-05.md` at d7bf326, `runs/tb-loss-01.md`; a clock stop among the input FIFO writes leaves no partial frame (`runs/tb-pins-02-whole-input-frames.md`) |
| PPS discipline | lock at +-99.97 ppm with steps of 1,873 to 1,877 cycles and 40,000 ticks in every locked second, holdover and re-lock, unscaled | `runs/pps-01.md`, again at d7bf326 (+-99.970 ppm, `runs/release-checks-05.md`) |
| Review of the register fabric and reset copies | eight findings built as top-level checks on the whole image with host requests through the Ethernet pins (`tests/top/tb_top_bus.v`); the held P write (F1) is now acknowledged and queued, F7 passes since shift writes are refused while RUN is set, F2 to F6 corrected in the specification, F8 works as specified; `make unit-top` 20 of 20 | design review, Review of the register fabric and reset copies; `make unit-top` on the working tree of ef16600 |
| Line coverage | 90.7% of the RTL's lines (6,273 of 6,918) over the short, fault, 50 Hz fault and din scenarios (bar 90%); `din_clearing` is not among the coverage scenarios | `make coverage` at 3719863, `runs/release-checks-09.md`; 90.7% at 07059a4 (`runs/release-checks-08.md`), 90.7% at f373269 (`runs/release-checks-07.md`), 90.8% at cb4a501 (`runs/release-checks-06.md`), 90.7% at d7bf326 (`runs/release-checks-05.md`) |
| Breaker operations and case restart | `bank_overlapping_trips`, `bank_serial_commands`, `bank_stale_standby` and `bank_trip_close_overlap` (1.1 ms operating times), two line breakers making at 50.0 and 50.2 ms (review row S3), a case ended with END and started again, and one with static sources, each equal to the model in node voltages, injections, output codes and breaker state in every compared step (421 to 2,107 steps, at d7bf326 too); after a restart 114 and 604 codes of step 0 come from values the stages held before the flip, as the solver chapter gives | `make tb-breakers` at 3719863, every scenario passing with `three_breakers_a_first` 40 of 40 (`runs/release-checks-09.md`, at 07059a4 in `runs/release-checks-08.md`, at f373269 in `runs/release-checks-07.md` and at cb4a501 in `runs/release-checks-06.md`); at d7bf326, where `restart` and `restart_static` failed the frame check on a host stop's ramp, which the link chapter specifies; with the check brought to it both pass 33 of 33 at b6505aa (`runs/release-checks-05.md`); `runs/tb-breakers-01.md` |
| Breaker decisions met by START, a host stop or a PHASE_STEP write | START at every step cycle of a decision (1,590 to 1,680, to 1,720 in a running case) raises no configuration fault, writes back no breaker state read before it and loads and flips the initial state; a decision under way at a host stop asks for its load only if `RUN` is set again before its end, and otherwise the first decision after `RUN` asks for it; a host stop first seen in any cycle from a decision that flips to its tick, with `RUN` set again after 12, 40 or 700 cycles, in the wait, at a parting and with two partings (549 points, and 5 through the core's bus), flips nothing until the first decision after `RUN` has asked for the load and it is complete, and the arcing set, active slot and `CONDUCT_ON` of the steps between follow the active state; with two breakers parting and `RUN` cleared through the core's bus in any cycle from the decided flip to the tick and set again 1 to 10 cycles after that write's acknowledge (1,740 points), the capture arcing set of every step up to the flip, `ARCING` read back to back and the compensation unit's set in every cycle are the active state's (0), 0x3F from the flip, and the flip comes at the tick after the first decision that finds its load complete; `ARCING` gives the present step's set in every cycle of the steps around a parting (7,801 reads); a first tick after `RUN` anywhere from before the flip step to after the load step of a decision that flips nothing keeps the present set and conduct-on count or gives the decision's whole ones (135 points); a stop at a flip while the active state holds arcing poles, in every cycle from the decided flip to the tick with `RUN` clear 3 to 700 cycles (200 points), gives the active state's set (0x06) and conduct-on count to every step up to the flip, and the core-bus grid's conduct-on count rises by the two partings; a tick in the cycle `RUN` falls takes no capture status; a `PHASE_STEP` write while `RUN` is set is refused (`SHIFT_REFUSED` bit 2), so `step_phase` and the compensation unit's theta_(n+1) stay n x `PHASE_STEP`; 30 of 30 solver checks; the breaker logic alone reaches 121.7/117.9 MHz out of context at 3719863 (100 MHz target) | `make unit-solver` at cf6091b, `runs/arcing-set-01.md`, `runs/breaker-stop-01.md`, solver chapter, Flips and loads |
| Interface budgets | setup and hold slack at the pins: RGMII receive 0.48/0.48 ns with each receive pin delayed (`SCLK_CENTERED`; hold -0.50 ns without), RGMII transmit 0.25/0.25, output links 0.44/0.44, input link 0.63/0.63 with `ECLKBRIDGE_CENTERED` (0.18 ns hold before), each figure marked from a data sheet or assumed, recomputed against the RTL's delay modes, clock paths and PLL phases; the SDRAM budget rests on assumed figures | `python3 tools/check_io_budgets.py` in `make unit-pins` at 6abb002, `runs/io-budgets-01.md`, host link and links chapters |
| Digital lines | breakers tripped and closed through their inputs, with bounces shorter and longer than the debounce time, a chattering line, unmapped lines and refused commands; pulses of 249, 251 and 749 us ignored and 1,001 us taken at the reset `DEBOUNCE`; one line tripping BK1 and BK2 in one decision; an edge during the wait for the initial state taken for step 1; outputs carrying BK1's closed and open contacts 2 cycles after each tick of a move, equal to the model, and 0 with the safe state; `din` 42 of 42 over 592 steps (a load refused after the scenario's SDRAM-domain reset named, not compared) and `din_clearing` 42 of 42 over 278 steps | `make tb-din` at 3719863 (42 of 42 each, with the configuration-fault comparison, `runs/release-checks-09.md`; at 07059a4 in `runs/release-checks-08.md`; at f373269 in `runs/release-checks-07.md`; at 8aa2bfd in `runs/release-checks-06.md`) and at 8559f62, `runs/tb-din-01.md`, `runs/tb-din-02.md`; `make unit-solver` for the output sources |
| Capture ring | 16 records consecutive across the wrap at record 319,999 with 0xC003 and 0xC004 right after each; reads racing their overwrite return the whole old or new record (10 and 6); every tick after an SDRAM-domain reset is in the ring or counted; records compared after each domain reset in the five CI scenarios, one reset while poles arc; a node-select write in every cycle of a step (3,750 writes, 3,754 records at 120 nodes) leaves every entry with the select its voltage was taken with: a write before a step's V bus shows in that step's record, one during or after the bus in the next (3,035 of 30,032 entries wrong before, `tb_capture_select`) | `make unit-sdram` and `make tb-short` on the working tree of d9c6760, `runs/capture-01.md`; select pairing `make unit-sdram` at cb4a501 |
| SDRAM reset with a row open | a guard outside the domain reset closes an open row with PRECHARGE ALL before CKE falls (108.3 ns after the reset in the short scenario's open-row reset, which saw the row closed 203,478 ns after the reset before the fix). An independent review of the guard showed a command that the controller's asynchronous reset clear could tear (high, present before the guard too) and a tRFC margin good only to 106 MHz; the controller's reset copy is now set on a clock edge from the guard and the precharge comes 8 cycles after its last command (to 121 MHz), checked over 48 resets at 2.5 ns steps. No simulation tears a command, so the sweep passes with and without that fix. Out of context the SDRAM domain now reaches 137.9, 135.1, 132.0 and 137.9 MHz on seeds 1 to 4 (seed 3 misses 133 by 0.06 ns on the controller's column decision); not placed and routed in the image | `runs/sdram-reset-01.md`, design review, Review of the SDRAM row guard |
| Four-state run and post-synthesis smoke test | no unknown control output after reset in Icarus (5 of 5 groups); the synthesized netlist locks its PLLs, sends link frames, answers register reads and initializes the SDRAM (7 of 7) | `make four-state` and `make gate-smoke` at 3719863 (`runs/release-checks-09.md`), at 07059a4 (`runs/release-checks-08.md`), at f373269 (`runs/release-checks-07.md`), at 1c42884 (`runs/release-checks-06.md`), at d7bf326 (`runs/release-checks-05.md`) and at 8057246; `runs/release-checks-01.md` for the method |

### Open

| Item | State | Source |
|---|---|---|
| clk_solver at 75 MHz | missed: the last routed figures are run 15 (ef16600), 56.15 and 55.75 MHz on seeds 1 and 2; runs 17 to 24 routed no seed. Placement estimates are 59.92 to 64.29 MHz on four seeds of run 24 (3719863, the RTL of main), 62.03 to 65.79 on five seeds of run 23 (07059a4), 65.82 to 71.95 on five seeds of run 21 (4b32201) and 65.47 to 69.34 on four seeds of run 22 (b2a37ab), 59.08 to 63.18 in run 19 (add91dc) and 54.09 to 55.66 in run 20 (fbd403c). In runs 21 to 24 the worst estimated paths are the scheduler's step-cycle compare and run bit into the breaker logic's enables (19.1 to 20.7 ns in runs 21 and 22, 19.7 to 23.7 ns in runs 23 and 24, the scheduler 20 to 50 rows away), in runs 23 and 24 also the flip decision into `arc_mask` (19.9 ns) and the run bit into the conduct-on count (23.2 ns), the scheduler's phase into an output stage's phase tracker, the register bus into the assembler's decode and the engines' request data through the stage-word adder (`runs/pnr-21-host-stop-flip.md`, `runs/pnr-22-capture-status-gate.md`). Before them, `tools/placed_paths.py` on runs 19 and 20 named paths that cross units through logic: the breaker logic's `flip_next` through the loader writer's `bank_flip`, `load_abort` and the load FIFO's empty flag (about 10 LUTs between units 55 columns apart), the scheduler's tick through the solve column into the assembler, the scheduler's phase through the demodulator into the input FIFO, and the register bus into the assembler's decode. The tick and demodulator paths are registered on main (1b144cf, 8066a02) and the whole solver core reaches 114.76/113.51 MHz out of context on seeds 1 and 2 (109.99/112.75 on 3 and 4) with its copies kept; the paths between the breaker logic and the loader now start and end at registers, and a seed 1 placement of that working tree on cba9cba estimates 75.24 MHz with no path between the two units above 12.52 ns (`runs/loader-paths-01.md`, not routed); the assembler's bus decode is not fixed | `runs/pnr-24-conduct-on-count.md`, `runs/pnr-23-present-arcing-set.md`, `runs/pnr-22-capture-status-gate.md`, `runs/pnr-21-host-stop-flip.md`, `runs/loader-paths-01.md`, `runs/pnr-20-kept-bus-copies.md`, `runs/pnr-19-packed-multiplier-rows.md`, `runs/ooc-units.md`, `runs/demod-read-01.md` |
| Other clocks and crossings | run 15 (ef16600) seeds 1 and 2: clk_sdram 99.79 and 92.33 MHz against 100 (missed), clk_eth_tx 119.60 and 125.49 against 125 (missed on seed 1, met on seed 2), sclk_tx 133.07/126.98, sclk_rx 111.04/116.33 and eth_rxc 160.88/180.90 (met); no hold violation reported on any routed seed of runs 13 to 15. Placement estimates of runs 23 and 24 (07059a4, 3719863) are 84.31 to 104.03 MHz for clk_sdram and 107.99 to 149.52 for clk_eth_tx, those of runs 21 and 22 (4b32201, b2a37ab) 81.42 to 98.50 (worst path the SDRAM controller's request decode) and 125.45 to 147.73; run 18's were 98.31 to 102.13 and 114.19 to 115.13. `tools/check_crossings.py` mapped all 82 crossings of run 15's netlist and found each within its bound on seeds 1 and 2. From 6ad79e0 on it stopped on the compensation unit's registered multipliers, so every seed of `make pnr` failed its verdict; it now takes a multiplier with its output register, or both input registers, as a register on CLK0, as nextpnr times it, and maps 83 crossings on 331 pins of the image's netlist, every one listed and none through logic (`runs/crossings-01-registered-multipliers.md`, working tree on adace35); no routed bound is shown for that netlist, and no bitstream, because nextpnr stops on a failed clock | `runs/pnr-23-present-arcing-set.md`, `runs/pnr-24-conduct-on-count.md`, `runs/pnr-21-host-stop-flip.md`, `runs/pnr-22-capture-status-gate.md`, `runs/pnr-17-bus-copies.md`, `runs/pnr-15-shift-copies-and-block-resets.md`, clocks chapter |
| Routability | run 13 routed four seeds of four; runs 14 and 15 routed two of four; runs 17 to 24 converged on no seed. Run 23 (07059a4, the present step's arcing set) reached a lowest overuse of 1,015 wires on seed 3 (iteration 478 of 1,142, swinging between about 1,000 and 2,450 after it) and 1,426 to 3,035 on four more seeds (417 to 872 iterations); run 24 (3719863, the RTL of main) 3,337 to 5,590 after 173 to 246 iterations, somewhat worse than run 23 at equal iterations; the breaker logic stays the densest unit (82 overused wire-uses per thousand cells on run 23 seed 3 at iteration 1,141). Run 21 (4b32201, the first with the map choice and the host stop's mend) reached a lowest overuse of 1,031 wires on seed 1 (1,043 iterations) and 1,432 to 1,868 on four more seeds stopped after about 500 to 600 iterations; run 22 (b2a37ab) 1,642 to 2,630 after 306 to 409 iterations, alike at equal iterations. The breaker logic is now the densest unit with the engines' sequencer (48 and 56 overused wire-uses per thousand cells on run 21 seed 1 at iteration 719, 18 and 45 in run 20 at iteration 1,022), and the engines and lanes hold about half the overuse. Run 19 (add91dc) gave the compensation unit one block of multiplier sites, which took it from 22 to 3 overused wire-uses per thousand cells, and lowest overuse 579 to 2,009 wires; run 20 (fbd403c) kept the per-unit bus copies that synthesis had merged, lowest 513 and 940 on two seeds, and a HeAP placement at density 0.7 did worse (2,788). The settings-independent four-seed bar is not shown | `runs/pnr-23-present-arcing-set.md`, `runs/pnr-24-conduct-on-count.md`, `runs/pnr-21-host-stop-flip.md`, `runs/pnr-22-capture-status-gate.md`, `runs/pnr-20-kept-bus-copies.md`, `runs/pnr-19-packed-multiplier-rows.md`, `runs/pnr-17-bus-copies.md` |
| Size | 63,022 TRELLIS_COMB (75%), 48,191 flip-flops (57%), 152 DP16KD and 148 MULT18X18D after packing at 3f517ad (`make test`, the RTL of 3719863), with the present step's arcing set and the conduct-on count taken at once (85 LUTs and 25 flip-flops in the breaker logic alone against b2a37ab, `runs/breaker-stop-01.md`); 62,952, 48,172, 152 and 148 at 7ce5398 with the host stop's mend (80 flip-flops in the breaker logic); 62,716, 48,092, 152 and 148 at cb4a501 with the breaker logic's map choice (464 LUTs in a synthesis of the unit alone), the capture select copies and the RGMII receive delays; 61,991, 48,139, 152 and 145 at fbd403c (62,059, 45,929 and 145 on the working tree of the solver core's registers, 148 multipliers with the demodulator's registered inputs), against the 50,600-LUT estimate and 88 multipliers; LUT4 per unit from synthesis in `runs/unit-sizes.md` (6ec61b2) | `flow/pack.sh` in `make test` at 3f517ad, 7ce5398 and cb4a501 and in run 20, `runs/unit-sizes.md`, `runs/breaker-map-01.md` |
| Release checks not yet run | a bitstream and a four-seed route that meets timing; `make gate-smoke` does not run the solver's steps, so the registered multipliers and the map choice are only parsed at gate level. `make tb-full`, `make tb-separate-trips`, `make tb-breakers`, `make coverage`, `make tb-din`, `make tb-pins`, `make emt`, `make model`, `make four-state` and `make gate-smoke` were run on 3719863, the RTL of main (`runs/release-checks-09.md`); no top-level scenario stops a case between a decision and its tick | `runs/release-checks-06.md` |
| Weaknesses found with the last changes | two planted faults in the solver core's new pipelining are caught by one mismatch each (the scheduler's last-cycle decode and the breaker's zero record); forcing the demodulator's read enable high still passes `tb_io`; the output stages still take the scheduler's signals straight into their phase trackers (17 to 22 ns in the placement estimate); with a 72-cycle card period a demodulator window can hold 27 samples, outside the 24-to-26 check of `COUNT_0` that the present scenario does not reach; the top-level harness counts a `load_done` in an abort's cycle as a failure; a tick that comes before a running decision's flip step, after a host stop shorter than the decision, keeps the step before's arcing set although that decision has already opened the poles that reached their zeros, so such a pole is compensated, and its zeros watched, one step more, and no test reaches that case; a tick inside `MASK` of a decision that flips nothing is checked only with sets that change at positions 0 to 2, and the flip step's cycle in those benches is measured from the run's own parting decision, as the specification gives no cycle for it; a held-pole fault raised for a flip that a stop then drops stays latched, and the restore of its poles is exercised by no test; input edges that a decision took just before `START` dropped it are lost; the compiler's check of the pole-set choice follows its walks with the latest zeros and every earlier-zero subset of the arcing poles, not every timing; the map choice (464 LUTs, 124.5/121.5 MHz out of context) is placed only in runs 21 to 24, which routed no seed; a capture select of 120 to 127 at 120 nodes names no node on the V bus and keeps the old voltage, and the select hold relies on `vbus_valid` having no gaps, which no assertion checks; `PHASE_SAMPLE` can still be written while running (every unit applies it directly, so it does not drift), and the address compare that refuses `PHASE_STEP` now sits before the scheduler's bus copy, not timed out of context; `FLIP` now loads the active state's arcing set and adds its conduct-on count when it does not flip, so the flip decision drives `arc_mask` and the count's adder (19.9 ns from `flip_ready` in run 23's placement estimate), and the clk_solver estimates fell from 65.5 to 69.3 MHz (run 22) to 62.0 to 65.8 (run 23) and 59.9 to 64.3 (run 24), within the swing of one netlist but on every seed, and taking both a cycle later from registers alone is the next step; the compensation unit's scan now reads the breaker logic's `arc_set` across units (11.0 and 12.8 ns in run 23's estimate), not timed out of context; a configuration fault at `FLIP` leaves `arc_mask` at the step before's set although that decision's `APPLY` may have opened poles, and a flip dropped in the wait before the first flip since reset copies the never-reset active positions (unknown in four-state simulation, harmless as no pole is held); nextpnr 0.11.1 remaps CLK0 between two multipliers on different clocks that share a DSP tile, which the crossing check would refuse (the image's registered multipliers are all in the compensation unit on `clk_solver`); placement estimates of one base swing by about 5 MHz between placements, so a single seed's estimate is weak evidence | `runs/demod-read-01.md`, `runs/ooc-units.md`, `runs/loader-paths-01.md` |
| Accuracy of the 50 Hz case | with each run deciding its own zeros the 50 Hz reference case misses the 0.5% bar (54.37% at node 85, step 3,372), because pole 1's zero lies within 0.1% of a step of a tick and the fixed and double runs decide it a step apart; with shared zeros 0.362% | `runs/release-checks-03.md` on the working tree on 6ec61b2 |
| Element-current latency | an element current meets the 50 us bar only if its engine publishes it by step cycle 1,682, which the case compiler does not check; the reference case publishes by cycle 1,451 | analog I/O chapter, Latency budget |
| Widths' bar at an open line end with a tail | the tail's real part now ends after one step, and at an open line end that keeps a tail the line's 2L/h turns the difference between the fixed and double runs' real currents at the zero into a voltage difference: 0.567% of nominal at L4.a of the live-end case (0.069% before) and 1.42% in `test_live_end` (0.17% before, listed miss); the reference case clears its line sides and stays at 0.339% | `runs/emt-02-real-tail.md` on the working tree on 0115f8d, network models chapter, Known limits |
| Colliding engine requests and `DUT_BASE` | a request that reaches the engines while another is pending is dropped, and the sequencer can take the pending access's acknowledge as the dropped one's, so the host sees status ok and, for a read, the other access's data; the interface chapter gives this outcome and the rule that avoids it, and `make unit-engine` checks the engines' side (`overlap`), not the host's at the top level; `DUT_BASE` written while `RUN` is set can add a test current at both nodes or neither in that step, specified with the rule to write it only while `RUN` is clear, not refused by the design | interface chapter, Contention; engine chapter |
| Thirteenth lane | not built or closed | |
| Interface budget figures | the ECP5 DDRX1 rows were taken from a quotation of the data sheet table and must be confirmed against it; no PHY is chosen, so RGMII v2.0 figures stand in; the card figures are requirements on cards not yet designed; MDC/MDIO has no budget; nextpnr does not time the pad side, so no budget is checked against a routed image or a board; the SDRAM budget rests on assumed figures | host link, links and SDRAM chapters, Interface timing budget |

The 32-bit `pole_zero` vector serves poles 0 to 31 only, and the compiler
refuses a case that clears a higher pole. A case can have 48 poles, so this
is a limit of its own (solver chapter, Pole zero flags). A slot holds 7 pole
sets at 120 nodes and 6 at 126 (10 and 9 before the 35-bit port matrices).
The loader refuses a header whose pole sets do not all end inside the slot
and gives the cause in 0xC009. A refused load raises the configuration fault
(`FAULT_LATCH` bit 7), so the outputs stay safe until the host rewrites the
library and re-arms; the breaker logic itself keeps the standby tag. No
top-level scenario loads a corrupt header; the solver core bench checks the
fault and the SDRAM bench the refusal.

Planted faults are drawn by `tools/mutate.py` into `tests/mutants/table.csv`
before their first run and are run in CI: seven rows (one equivalent and not run), one in the pin table
and one in the pack step's device settings. M006 (a stage-1 valid register
set by reset in the engine core) survived after the engines took a registered
copy of their reset; the engine bench's reset case now checks ACC and D after
each release with host accesses in flight, and catches it again. M001 left the table when the reset loop that it
planted its fault in was taken off the output link's staging registers.
M007 (`NODES[8:0]` in place of `NODES[7:0]` in the compensation unit's
column count) cannot change any value, because `x_col` is eight bits wide and
`NODES` is at most 126 in every build. It is listed as equivalent and not run.
Before, it counted as caught only because the solver suite ran past the
150 s limit. A check that does not finish within the limit (now 600 s) no
longer counts as catching its fault; it fails as undecided. M008, drawn in
its place in the supervisor's register decode, is run by the solver suite.
