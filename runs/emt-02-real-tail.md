# EMT comparison 02: the tails' real part ended after one step

Working tree on 0115f8d. Same EMT runs and limit as `runs/emt-01-clearing.md` (analog I/O chapter, Accuracy against an EMT run).

## Cause

A zero is decided at the tick after it, so in the step of its zero a pole still conducts a small real current of the opposite sign, at most `|A| w0 h` (0.28 pu on a 30 pu arc). The tail carried that current on and let it fall over 16 steps (`H_d = 2^24 - 196608 d^2 + 8192 d^3`). In the EMT run the current stops at the zero and the recovery voltage at the source-side bus rises at once, while the model built it up over the 16 steps. After the filter that left S1.a and S1.b of the reference case at 1.40 and 1.11 times the limit, 7 to 14 steps after the zeros, two of the six `test_tail` circuits at 1.89 and 1.40, and the compiler's run of the live-end case at 1.17 at the open line end.

## Fix

The real part now takes `H_1 = 2^23` and `H_d = 0` from `d = 2`: half of the real current in the first tail step and none after (data formats chapter, Pole current and interruption). The quadrature part keeps its 256-step window. The compensation unit's fade table became one flag a position, set when the position's next `d` is 1, and the fade pair multiplies `I_k` by `2^32` or 0, so the unit's timeline and bit-exact path are those of the 16-step window. The model (`real_window`), the contract arithmetic of the model tests and the compiler's run (`real_window`, `REAL_TAIL_STEPS = 2`) take the same `H_d`. The compiled reference and live-end images are the same to the last bit as before.

We compared three shapes of the real part on the model (the cut on a scratch copy):

| Real part after the zero | reference S1, S2 (worst, of the limit) | `test_tail` worst | unfiltered at S1 and S2, +7 steps to the tail's end | `test_live_end` at the ticks, +2 to +20 | fixed - double: reference, live-end case, `test_live_end` |
|---|---|---|---|---|---|
| falls over 16 steps (before) | 1.40 | 1.89 | 0.11 to 0.18 pu | 0.112 pu | 0.339%, 0.069%, 0.17% |
| cut at the zero | 0.47 | 0.96 | 0.24 to 0.42 pu | 0.371 pu | 0.341%, 1.132%, 2.84% |
| half in the first step (now) | 0.58 | 0.90 | 0.09 to 0.14 pu | 0.056 pu | 0.339%, 0.567%, 1.42% |

A cut starts the trapezoidal alternation with the whole real current, and the filter hides it from the limit but not from the analog outputs. Two equal steps one step apart start it with opposite signs, so it cancels, and the alternation after the zeros is smaller than with the 16-step window. At an open line end that keeps a tail, the line's `2L/h` turns the difference between the fixed and double real currents at the zero (0.0722 against 0.0668 pu on a 9.2 pu arc in `test_live_end`) into a voltage difference in the first tail step. The half step halves it against a cut, but it stays above the bar there.

```
$ make emt BUILD=build
PASS reference S2.b fixed: 0.572 of the limit, +0.0123 pu against 0.0216 pu at step 3552.92
PASS reference LF1.a fixed: 0.680 of the limit, +0.3832 pu against 0.5633 pu at step 1656.52
TAIL reference S1.a fixed: sample departure 0.1049 pu, sawtooth 0.0049 pu, averaged 0.314 of the limit at step 3325.20
30 passed, 0 failed
TAIL live_end LN.a fixed: sample departure 0.0759 pu, sawtooth 0.0415 pu, averaged 0.530 of the limit at step 1852.28
6 passed, 0 failed
known misses: 0, listed with reasons in tests/known_misses/emt.txt
$ build/emt/model/mrts_model build/emt/live_end
max |V_fixed - V_double| 0.5667 % of nominal at node 3, step 1847
```

## Results

Worst departure after the filter, of the limit, fixed run (double within 0.01 of it):

| Output | Before | Now |
|---|---|---|
| reference S1.a | 1.400 (step 3331.88) | 0.323 (step 1656.52, the fault) |
| reference S1.b | 1.109 | 0.257 |
| reference S1.c | 0.530 | 0.343 |
| reference S2.a | 0.763 | 0.220 |
| reference S2.b | 0.697 | 0.572 |
| reference S2.c | 0.382 | 0.195 |
| reference F1.a to F1.c | 0.005 | 0.005 |
| reference LF1.a, LF1.b, LF1.c | 0.680, 0.166, 0.223 | 0.680, 0.166, 0.223 |
| reference LF2.a, LF2.b, LF2.c | 0.643, 0.242, 0.253 | 0.643, 0.239, 0.250 |
| live end S1.a | 0.474 | 0.023 |
| live end S4.a | 0.699 | 0.299 |
| live end LN.a | 0.773 | 0.530 |
| `test_tail`, six circuits (fixed/double) | 1.40/1.40, 0.55/0.56, 0.37, 0.47, 1.89/1.91, 0.10/0.11 | 0.07, 0.12, 0.07, 0.12, 0.83/0.90, 0.10 |
| `test_live_end`, X, Y, Z, line current | 0.55, 0.95, 0.46, 0.56 | 0.23, 0.04, 0.02, 0.26 |
| `test_live_far_end_against_emt` (ticks) | fails, L4.a at 1.17 | passes, 0.065 at worst (S4.b), L4.a 0.024 |

The test `test_live_far_end_against_emt` prints no figure, so its ratios were printed by a scratch copy of its computation.

The held quadrature tail's sawtooth is now reported by `make emt` for every channel, from seven steps after each zero to the tail's end: the swing of the departure within one hold, and the filtered departure against the limit. The live-end line current, which carries a 9.2 pu tail, swings by 0.041 pu and stays within 0.53 of the limit. The reference case has no output on an element that carries a tail, so a scratch copy of its case file with PL01.a, LR3.a and LR3.b as three more 64 pu outputs was compiled and run. They swing by 0.085, 0.108 and 0.092 pu (the same before the change, since the quadrature part is unchanged) and stay within 0.57, 0.75 and 0.60 of the limit, from 0.72, 0.90 and 0.90 before. The limit is met.

Other checks on the same tree:

| Check | Result |
|---|---|
| `make unit-model` | `test_tail` 115 of 115, `test_interrupt` 34 of 34, `test_clearing` 43 of 43; `test_live_end` 27 of 28, the widths' check listed |
| `make unit-compiler` | 58 of 60, the two listed series-clear misses |
| `make unit-solver` | 9 of 9, the compensation unit's tails against the contract in `datapath_small` and `datapath_group` |
| `make tb-short` | short 43 of 44 (the listed host time-out miss), first step 32 of 32, 0 mismatches against the model |
| `make tb-full` | 0 node, injection and code mismatches over 4,837 steps through the fault, the six zeros and their tails; 23 passed and the same 9 not run as in runs 02 to 05 |
| `make tb-separate-trips` | 0 mismatches over 4,838 steps through both partings, the six zeros and their tails; 23 passed and the same 9 not run |
| reference case against the bar | 0.3390% (`runs/accuracy.md`, thirteenth run) |

Each new or changed check was seen to fail on a fault:

- nine faults in copies of the compensation unit or its testbench (solver chapter, Tests);
- the model's `H_d` at `d == 2`, the row `real-window-late` of `tests/model/mutants.py`, built and run by hand: 4 checks of `test_interrupt` and 1 of `test_clearing` fail;
- `REAL_TAIL_STEPS = 3` in a copy of the compiler: `test_tail_windows_are_the_integer_smoothsteps` fails;
- the EMT checks on 0115f8d itself, with the 16-step window: `make emt` failed 4 of 30 and `make unit-model` 4 of 115 (`test_tail`).

## Not done or not checked

- The widths' bar at an open line end that keeps a tail: 0.567% in the live-end case and 1.42% in `test_live_end` (listed in `tests/known_misses/model.txt`). No check runs the bar on the live-end case.
- The compensation unit was synthesized alone (`synth_ecp5 -nowidelut`, 4,372 LUT4, 68 RAM cells, 5,277 flip-flops, 12 DP16KD and 16 MULT18X18D, against 4,389, 71 and 5,279 before) but not placed or routed again. The fade table shrank from 11 bits to one flag a position, and the datapath and timeline are unchanged.
- The testbench's tail plan no longer saturates `im(T_k)` or clamps `I_k` at its lower end, because the real part lasts one step. Both are listed under Not covered in the solver chapter.
- The 50 Hz reference case was not run again, nor were `make mutants`, `make coverage` and the out-of-context route of the compensation unit.
- The scratch reference case with three more outputs is not in the repository.
