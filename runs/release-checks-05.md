# Release checks 05: full-length runs at d7bf326

Commit d7bf326, which gives the scheduler, the supervisor and the breaker
logic a registered copy of the solver register bus each and registers the
SDRAM register bus and the bulk checks. Accesses to block 0x0, the breaker
words of block 0x1 and block 0xC are answered a cycle later. We ran the
full-length targets from a fresh worktree of that commit with an empty build
folder, each as `make TARGET BUILD=build`, with `TB_JOBS=2`, `COVERAGE_JOBS=2`
or `GATE_JOBS=2`. Every run was held to two cores with `taskset`, and two
targets shared them at a time, so the wall times are longer than on an idle
pair of cores.

| Target | Exit | Wall time | Result |
|---|---|---|---|
| `make tb-full` | 2 | 16 min 20 s | 24 passed, the 9 checks that the scenario never reaches failed as not run |
| `make tb-separate-trips` | 2 | 16 min 26 s | 24 passed, the same 9 not run |
| `make tb-pins` | 0 | 10 min 28 s | latency 36 of 36, loss 43 of 43, PPS bench 15 of 15 |
| `make tb-breakers` | 2 | 18 min 44 s | five scenarios 34 of 34, `restart` and `restart_static` 32 of 33, two unlisted failures |
| `make tb-din` | 2 | 3 min 5 s | 38 of 39, one unlisted failure |
| `make emt` | 0 | 1 min 53 s | 30 of 30 and 6 of 6 |
| `make coverage` | 0 | 12 min 49 s | 90.7%, pass |
| `make four-state` | 0 | 1 min 30 s | 5 of 5 |
| `make gate-smoke` | 0 | 19 min 2 s | 7 of 7 (synthesis 269 s, netlist build 848 s, run 24 s) |

`tb-full` ran beside `tb-separate-trips`, `tb-pins` beside `tb-breakers`,
`tb-din` beside the end of `tb-breakers`, and `gate-smoke` beside
`four-state`, `emt`, `coverage` and the diagnostic runs below.

## Full scenarios

    PASS    first matrix load and flip (3 loads, 3 done, 0 aborted, 3 flips, first load 395.160000 us, first flip at step 0)
    PASS    node voltages against the model (4837 steps compared, largest part 28707, 0 node mismatches)
    PASS    output codes against the model (0 code mismatches)
    PASS    injections against the model (largest part 1504592123, device under test 2336000, 0 node mismatches)
    PASS    cycles per step (step length 1875 to 1875, latest engine_done at cycle 1837)
    PASS    breaker logic against the model (4837 steps, timeline 1650 load 1, 1672 flip 1, 1800 load 3, 3120 flip 3, pole 1 at 3148, pole 3 at 3290, pole 0 at 3318, pole 2 at 3437, pole 5 at 3460, pole 4 at 3547)
    tb: simulated 125000.0 us in 825.8 s (151.4 us a second), 9374945 solver cycles, 4855 ticks
    24 passed, 9 failed

With BK2's trip in its own entry, the first load takes 395.027 µs, 4,838 steps
are compared with 0 node, code and injection mismatches, and the breaker
timeline is the one of `runs/tb-separate-trips-01.md` (2060 abort, 2061 load
3, 3120 flip 3, pole 5 at 3720). One check more passes than in runs 02 to 05,
"breaker logic against the model", which came in with the breaker scenarios.
The nine failures are the checks that the short scenario covers (domain
resets, the library write, access after each reset, the four bus cases,
`bank_stop_midload` and `bank_crossing_reset_midload`), each "never reached",
as in runs 02 to 05. Neither target reads a known-miss list, so both exit
non-zero on every run.

## Pins, PPS, EMT, coverage and the gate-level run

    PASS    current to output latency, node voltage (612950 outputs from 23597 frames, measured 32.17 us pin to pin, worst case 32.29 us, with the cards 46.29 us against 50 us)
    PASS    current to output latency, element current (141450 outputs from 23597 frames, measured 32.71 us pin to pin, worst case 32.81 us, with the cards 46.81 us against 50 us)
    PASS    host session time-out declared on time (HOST_TIMEOUT 500 us, declared 499.400 us after the last request)
    PASS    host kept alive by requests of either session
    coverage: 6139 of 6772 RTL lines hit in 52 files, 90.7% (minimum 90.0%)

The worst cases are 32.295 and 32.815 µs at the FPGA pins. Loss and recovery
passes every case of every cause, five of each and one clock stop in the FIFO
writes:

| Cause | Analog zero | `dout` at 0 | Cleared after the restore | Live after `REARM` or the ramp's end |
|---|---|---|---|---|
| input link drop-out | 21.30 µs | 3.09 µs | 0.93 µs | 1.27 µs |
| input clock stop | 18.58 µs | 0.29 µs | 0.95 µs | 1.32 µs |
| input clock stop in the FIFO writes | 18.27 µs | 0.26 µs | 0.98 µs | 0.52 µs |
| output card 0 heartbeat | 21.38 µs | 3.06 µs | 1.83 µs | 1.24 µs |
| output card 1 heartbeat | 21.38 µs | 3.06 µs | 1.83 µs | 1.27 µs |
| host session time-out | 18.39 µs | 0.03 µs | 0.86 µs | 1.41 µs |
| PHY link down | 18.28 µs | 0.03 µs | 164.37 µs | 0.89 µs |

The PPS bench locks at +99.970 and -99.970 ppm with `FREQ_TRIM` 7498 and
-7498, steps of 1,874 to 1,876 and 1,873 to 1,876 cycles, and its lock,
holdover and re-lock checks (40,000 ticks between locked edges among them)
pass in all three cases. `make emt` meets the limit on all 36 outputs, at
worst 0.681 of it (reference LF1.a, double run, 0.680 fixed), with S2.b the
largest bus output at 0.576 after the zeros and the live-end line current LN.a
at 0.530 with a 0.0415 pu sawtooth. The coverage run's testbench verdicts were
45 of 45 (short), 24 passed and the 9 not reached (fault and fault_50hz), and
38 of 39 (din, the failure below). The four-state run keeps all five groups
known after their first reset release, and the gate-level run reads ID
0x4D525453 over RGMII 9.07 µs into the run.

## Before and after

| Item | README today | d7bf326 |
|---|---|---|
| Full scenario | 4,837 steps, 0 mismatches (`runs/emt-02-real-tail.md`) | 4,837 steps, 0 node, code and injection mismatches |
| Separate trips | 4,838 steps, 0 mismatches | 4,838 steps, 0 mismatches |
| Matrix load, full scenario | 395.2 µs (`runs/tb-full-04.md`) | 395.16 µs (395.03 µs with separate trips) |
| Latest `engine_done` | cycle 1,837 | cycle 1,837 |
| Latency, node voltage | 32.29 µs, 46.29 µs with the cards, 23,597 frames | 32.29 µs, 46.29 µs, 23,597 frames |
| Latency, element current | 32.81 µs, 46.81 µs | 32.81 µs, 46.81 µs |
| Loss, analog zero at worst | 21.4 µs against 25 µs | 21.38 µs |
| PPS | +-99.97 ppm, steps 1,873 to 1,877, 40,000 ticks a locked second | +-99.970 ppm, steps 1,873 to 1,876, 15 of 15 |
| EMT | 36 of 36, 0.68 at worst (LF1.a), S1 and S2 at 0.58 | 36 of 36, 0.681 (LF1.a), S2.b 0.576 |
| Line coverage | 90.5%, 6,083 of 6,721 lines | 90.7%, 6,139 of 6,772 lines |
| Breaker operations | 7 scenarios pass, 421 to 2,107 steps, 117 and 610 held codes of step 0 | 5 of 7 pass, 421 to 2,107 steps with 0 mismatches in all 7, 114 and 604 held codes, `restart` and `restart_static` fail one check each |
| Digital inputs | 38 of 38, 592 steps | 38 of 39, 592 steps with 0 mismatches, debounce check fails |
| Four-state run | 5 of 5 groups (64 s) | 5 of 5 (90 s) |
| Post-synthesis smoke test | 7 of 7 (18 min) | 7 of 7 (19 min) |

## Restart: a ramp after the host stop

    FAIL    output frames carry the written codes: 18 failures, first at 5002.797 us: card 0 frame 5001 carries a set the stage never wrote

Both restart scenarios end the first case at 5,000 µs with `CONTROL` 0 and
then `END`. The `CONTROL` write reaches the solver core at 5,001.287 µs, in
cycle 1,782 of step 36. The scheduler takes it from its bus copy a cycle
later, and `step_number` reads 0 from 5,001.327 µs. That is the cycle in which
the output stages start the set that frame 5001 needs. The jump from step 36
to 0 starts the phase tracker's 33-cycle serial multiply, which holds
`cycle_valid` low, so the set starts 34 cycles late. Its channel 0 is written
at 5,001.887 µs and channel 15 at 5,002.087 µs, where it normally ends at
5,001.633 µs. No whole set is there for frame 5001, so both links leave live
operation and send the ramp of the link chapter (Output link) from the last
codes. Card 0 carries 12,446 on channel 0 in frame 5001, ramp frame 1 of
13,828, down to zero in frame 5010, and is live again from frame 5011. The 18
failures are ramp frames 1 to 9 of both cards.

The check wants every non-zero frame to hold a set that its stage wrote. It
excuses the frames within 11.5 µs of a latched fault or a `START`, those cut
by a link-domain reset and those of the first 50 µs after `RUN`, and nothing
after a host stop. The link chapter gives this ramp for a stopped solver
domain, so the ramp is the specified outcome and the harness rule leaves out a
host stop. With the RTL of 553c1ed and the same harness, `restart` passes 33
of 33 and `din` 39 of 39. There the `CONTROL` write reaches the core at
5,001.313 µs (cycle 1,830), `step_number` reads 0 from 5,001.340 µs, one cycle
after the set has started, and the set ends on time. The harness and the case
are the same in both runs, so the added cycles of d7bf326 alone moved the
host's timeline against the steps and the link frames. The stop and `RUN`
again of `bank_stop_midload` already come 0.608 µs later (3,653.702 against
3,653.094 µs). The outcome depends on where a host stop falls against a set
start, so it can come and go with any change of the host's timing. We traced
the cycles with a scratch copy of the harness outside the repository. Neither
failure is listed in `tests/known_misses/tb_breakers.txt`.

## Digital inputs: a sample in the 1 µs pulse

    FAIL    digital inputs debounced at the pins: 2 failures, first at 5516.793 us: line 0 took level 1 with the pin at 1 for 5.013 us, DEBOUNCE 2 us (16 level changes)

BK1's trip line is high from cycle 300.5 to 375.5 of step 59, low to 450.5,
and then high for 24 µs. The check wants the level to follow 3 to 4 sample
periods (6 to 8.08 µs) after the last pin change. Here it rose at cycle 827,
5.013 µs after it. The 2 µs sample, after the two-flop synchronizer, falls
about cycle 375, on the last cycles of the 1 µs pulse. The next one, 150
cycles later, comes after the 1 µs low, so four samples in a row read high and
the level rises 2.5 periods after the last change. This is the rule of the
solver core chapter (Digital lines), the fourth consecutive sample that
differs, and a bounce shorter than a period between two samples is never seen.
The second failure is the same pattern on BK1's close line at step 463 (a 1 µs
bounce, risen at cycle 827). The breaker status, load requests and model
checks still pass, because the command's step is unchanged.

At 553c1ed the same lines rose at cycle 1,012, 7.49 µs after the last change,
because the samples fell 35 cycles later in the step (1,012 against 827, less
one period). The sample prescaler runs free from the solver-domain reset and
the pin changes are timed from the ticks. The ticks start from `RUN` at the
host stop and run, which came 0.464 µs (35 cycles) later in this run
(3,656.942 against 3,656.478 µs). The scenario's 1 µs pulse covers half of the
150-cycle sample period, so the check passed or failed with that phase. The
coverage run's din scenario fails the same check. The failure is not listed in
`tests/known_misses/tb_din.txt`.

## Fix

Both rules were brought to the specification after this run, without a change
of the design:

- The frame check now excuses the frames of the 20 µs after a host stop
  (`CONTROL` with `RUN` clear at the solver core), as it does after a fault.
  The excuse is the checker's own. A first attempt reused the card model's
  window for a link-domain reset, which also stops the card's heartbeat, and
  the din scenario then latched a heartbeat fault at its `REARM` and failed
  its loss case; that was seen and replaced.
- The debounce check no longer wants a pin held 3 periods. It looks for four
  instants a period apart, 2 to 6 cycles before the level moved, with the pin
  at the new level, so a bounce that falls between two samples is allowed,
  and it still wants the level within 4 periods of a steady pin. On a copy of
  the RTL that takes a level at the third differing sample it fails with 20
  failures in the din scenario.
- `make tb-full` and `make tb-separate-trips` now read known-miss lists that
  hold the nine checks the full scenario never reaches, each run by the short
  scenario in CI, so a full run exits 0 when nothing else fails.

On the tree of 3718e18 with these changes, `make tb-din` passes 40 of 40
(din) and 41 of 41 (din_clearing), and `restart` and `restart_static` pass 33
of 33 each.

## Not checked

- The held quadrature tail's 0.108 pu swing of the README comes from a scratch
  case in `runs/emt-02-real-tail.md`, which `make emt` does not run. The
  largest sawtooth of `make emt` is 0.164 pu on LF1.a (fixed run), averaged to
  0.396 of the limit.
- `make tb-short`, `make pnr`, `make ooc` and `make model` were not part of
  this run, so no timing figure comes from d7bf326 here.
