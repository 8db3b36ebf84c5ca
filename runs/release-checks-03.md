# Release checks 03: line coverage with a 50 Hz case

Working tree on top of 6ec61b2, with the case compiler's `frequency_hz` key
and the case `tests/cases/reference_50hz`, the reference case at 50 Hz. The
scenario `fault_50hz` is the fault scenario on that case, compiled for 1,900
steps, and `make coverage` now runs it after the short and fault scenarios.
Command: `COVERAGE_JOBS=2 make coverage BUILD=build`, 532 s (the three cases
compiled, a 68 s build, runs of 15 s, 184 s and 210 s).

    coverage: fault_50hz scenario took 210 s, exit 1, testbench 23 passed, 9 failed
    coverage: 5911 of 6589 RTL lines hit in 49 files, 89.7% (minimum 90.0%)
    FAIL line coverage

The 9 failed checks of each fault scenario are the nine that it never
reaches, as in the 60 Hz run. In the 50 Hz run the model is the one that the
testbench compares with, so the fault inception and its flip at 50 Hz are
compared bit-exact like the 60 Hz ones (0 node, injection and code
mismatches in 1,759 steps in both, and the output codes equal to the stage
formula on the design's own envelopes with the 50 Hz `PHASE_SAMPLE`). The same build's data of the short and fault scenarios
alone, merged with `verilator_coverage` and counted by `line_coverage.py`,
give 5,807 lines, so the figures below compare one working tree.

| Scenarios | Lines hit | Coverage |
|---|---|---|
| short, fault | 5,807 / 6,589 | 88.1% |
| short, fault, fault_50hz | 5,911 / 6,589 | 89.7%, below the 90% bar |

Every added line is in `solver_sine.v`, which goes from 506 to 610 of 1,027
lines (49.3% to 59.4%). `PHASE_STEP` = 5,368,709 moves the table index by
5.12 a step, and the 800 phases of a 50 Hz cycle fall on 208 entries, 104 of
them outside the 504 that a 60 Hz case reads, as release checks 02 predicted.
The bar needs 5,931 lines, 20 more than this run.

The least covered files are otherwise those of release checks 02:

| File | Lines hit | Coverage |
|---|---|---|
| `solver_sine.v` | 610 / 1,027 | 59.4% |
| `solver_sched.v` | 96 / 128 | 75.0% |
| `reg_fabric.v` | 10 / 13 | 76.9% |
| `solver_dio.v` | 40 / 49 | 81.6% |
| `solver_breaker.v` | 370 / 448 | 82.6% |
| `eth_mac_rx.v` | 42 / 50 | 84.0% |

## The 50 Hz case against the 0.5% bar

We compiled the 50 Hz case over its whole run (`python3 -m tools.casecomp
tests/cases/reference_50hz/case.yaml DIR`) and ran `mrts_model DIR`. With
each run deciding its own zeros, the worst error is 54.37% of nominal at node
85 in step 3,372, with one step in which the arcing sets differ. Pole 1's
current crosses zero within 0.1% of a step of the tick of step 3,371. The
fixed run reads -21,492,097,617,859,516 in step 3,370 and +23,686,099,419,593
in step 3,371 and stops after step 3,371. The double run reads
-21,489,485,024,000 in step 3,371 and +21,572,432,432,016,064 in step 3,372
and stops after step 3,372. The two runs differ by about twice that margin,
so no width decides it the same way. With `--shared-zeros` the worst error is 0.362% at
node 2 in step 3,120, within the bar. The 60 Hz reference case's narrowest
decision is 3.3% of a step (`runs/accuracy.md`). The 50 Hz case therefore
misses the bar as the accuracy record measures it, from a zero on a tick and
not from a width, and nothing in this change addresses it.

| `mrts_model` on the 50 Hz case | Worst error | Where |
|---|---|---|
| each run decides its own zeros | 54.37%, above the bar | node 85, step 3,372 |
| `--shared-zeros` | 0.362% | node 2, step 3,120 |

## Seen to fail

A copy of the harness that keeps the 60 Hz `PHASE_STEP` and `PHASE_SAMPLE`
instead of the list's writes fails the short scenario on the 50 Hz case
(`TB_CASE` set to the fault_50hz case) with 30,798 failures of "output codes
from the design's own envelopes", first `stage 0 channel 12 step 0 cycle
1464: code -167, expected -166`.

## Not checked

No scenario drives the digital inputs (`solver_dio.v` and the input commands
of `solver_breaker.v`), because no chapter maps an input to a model command.
The 50 Hz scenario ends about 80 steps after the fault makes, so the 50 Hz
clearing is compared only in the compiler's own run. The testbench card sends
its currents at the case's shift frequency, 50 Hz here.
