# Accuracy of the fixed-point widths

The bar is 0.5% of nominal for max |V_fixed - V_double| over every node and every step, through a bolted fault and its clearing, measured with `mrts_model`. Before the first interruption it is now met with margin: 0.039% before the fault and 0.30% with the fault on. The run through the clearing was not made, because the reference case no longer compiles through it (below). The bar therefore stays open.

## Run

Working tree on top of d5c4217912131a9f082c036d90f3f4e2d8a9a917, with the revised contract (full-width pole sign test, `STZ` on `pole_zero`, negated `LDA` and `ADD`, no tails).

```
$ python3 -m tools.casecomp tests/cases/reference/case.yaml build/numerics2/reference
casecomp: error: LF1, LF2 must be cleared by STZ at their poles' zeros, and STZ clears a word in all
four engines, so they need engine slots of their own: the engine program needs more than 511
instructions before END (22 slots, 614 instructions of work); ...
$ python3 -m tools.casecomp tests/cases/reference/case.yaml build/numerics2/damped --steps 3140
engine program 487 of 512 words, END at step cycle 1830
solve shift 24, port shift 8, node shifts 0 to 4, columns use 18 to 18 of 18 bits
warning: no history clears for LF1, LF2: their own slots do not fit, and the run has no interruption
$ build/model/mrts_model build/numerics2/damped --steps 3140 --csv build/numerics2/d_none.csv
steps 3140, saturations 25363, steps with a different arcing set 0
max |V_fixed - V_double| 0.3026 % of nominal at node 12, step 3120
```

Step 3140 is the last before the first pole zero (step 3148 in the last full run).

| Window (steps) | Worst node | Worst step | Error (% of nominal) |
|---|---|---|---|
| before the fault, 0 to 1649 | 67 | 1467 | 0.039 |
| fault on, 1650 to 3139 | 12 | 3120 | 0.303 |
| first pole to the last, and after | | | not run |

## Cause of the error before the fault

We ran the double model with the contract's rounding switched on at one point at a time (`--round POINT --against-double`), on the case as it compiled before the damping below. Rounding at every point together reproduces the fixed run's figures exactly, so the list is complete.

| Rounding point | 0 to 1649 | 1650 to 3139 | After damping, 0 to 1649 | After damping, 1650 to 3139 |
|---|---|---|---|---|
| V18 (`v`) | 0.678 | 0.884 | 0.029 | 0.030 |
| engine operand narrowing (`narrow`) | 0.622 | 0.641 | 0.010 | 0.006 |
| C18 coefficients | 0.004 | 1.050 | 0.0004 | 0.301 |
| X35 injection (`x`) | 0.014 | 0.015 | | |
| `INJ`, `P`, `U`, `STD`, `A`, initial `D`, sine table | each below 0.004 | each below 0.005 | | |
| all (the fixed run) | 0.744 | 1.401 | 0.039 | 0.303 |

The error at the worst nodes alternated sign every step (its spectrum peaks at 20 kHz in the envelope) and grew with the run. The trapezoidal rule leaves that mode undamped, and the rounding of V18 and of the narrowed operands, each below one LSB, walked it up. No width can bound a random walk, so we damped the mode instead. The compiler now stamps a conductance `(h / 2k) L^-1`, k = 7, across every series element into the matrices, which damps the mode to -0.75 a step and adds 0.07% to each element's admittance at 60 Hz. No contract width changes. What is left with the fault on is the rounding of the C18 coefficients (0.30%), which the matrix size fixes.

The 6.7% of the last round had a second cause, the p-side injection `-narrow(Jc)`. The negated `LDA` removed it, and that step alone brought the figure to 0.74% before the damping.

## Interruption against the EMT reference

`tests/model/test_interrupt.cpp` (single pole behind 0.2 pu, 1 µs real-valued trapezoidal reference, tolerance 0.01 pu) now runs an engine program that clears the inductor history with `STZ`:

```
EMT zero at step 283.72, fixed stops after step 285, double after step 284, double on the sine table after step 285
  after the zero, histories cleared by STZ: max |v1 - v1 EMT| fixed 9.6e-08 pu, double 9.6e-08 pu
```

It passes and is no longer a known fault. The full-width sign test does not make fixed and double stop in the same step. The sine table's 12-bit index moves this zero by 0.17% of a step against the exact phase, which puts it one step later in the fixed run, and a step of difference costs 0.9 pu at node 1 for one step. With the table phase in the double's sign test (`--round phase`) the two stop in the same step, with 0.0045 pu of fixed-point error in `i_k` left at that step.

## Before and after

| Figure | First run | Second run | This run |
|---|---|---|---|
| Reference case with clearing | does not compile (184.88 pu) | compiles, peak 1.77 pu | does not compile (614 of 511 instructions) |
| Error before the fault | 13% | 6.7% | 0.039% |
| Error with the fault on | 1094% (fault-only copy) | 11.95% | 0.303% |
| Error through the clearing | not measured | 307.9% | not run |
| Single-pole interruption against EMT | not measured | 3.0 pu (tails) | 9.6e-8 pu |

The coupled-line ground fault (`make -C model slg`) still passes with the damping: 2.71261 pu fixed and 2.71262 pu double against 2.71374 pu from the sequence network.

## Not run or not checked

- The bar through the clearing. `STZ` clears a word in all four engines, so LF1 and LF2 each need a coupled slot of their own with three idle engines (614 instructions). Sharing the slot without clears lets the open line ends ring to 162 pu. A per-engine pole number for `STZ` would need about 494 instructions. This is a contract change, reported with the unit.
- A run with `--shared-zeros` through the clearing, for the same reason.
- The 25,363 saturations of the fixed run before the first zero were not traced to their point.
- Clearing only the interrupted port of a coupled section was not checked against an EMT reference, nor was a pole whose end meets several elements, which gets no clear.
