# Accuracy of the fixed-point widths

The bar is 0.5% of nominal for max |V_fixed - V_double| over every node and every step, through a bolted fault and its clearing, measured with `mrts_model`. The reference case now compiles with every history clear and runs through both breakers' clearing, with all six poles interrupting at their own zeros. The bar is met before the first zero (0.307%) and again once the clearing has settled (0.034%). It is missed by far in the clearing itself. In the step after each zero the source-side bus of the pole (S1 or S2) rings to about 100 pu in the double run, and the fixed run clamps at the 8 pu of V18. The bar therefore stays open.

## Run

Working tree on top of abcd40c1bb3052a7fbf420a1bc54614356d7b7af, with `STZ` taking its pole from `re(P[b])` of each engine and the demodulator's gain shift of 4.

```
$ python3 -m tools.casecomp tests/cases/reference/case.yaml build/numerics3/reference
casecomp: error: node voltage reaches 103.14 pu, beyond the +-8 pu of V18
$ python3 -m tools.casecomp tests/cases/reference/case.yaml build/numerics3/early --steps 3147
engine program 493 of 512 words, END at step cycle 1836
solve shift 24, port shift 8, node shifts 0 to 4, columns use 18 to 18 of 18 bits
history clears: LF1 (poles 0, 1, 2), LF2 (poles 3, 4, 5)
$ build/model/mrts_model build/numerics3/early --csv build/numerics3/full.csv
fixed: pole 1 interrupts after step 3148, i 113298334314 then -391164234150
...
steps 6000, saturations 25323, steps with a different arcing set 3
max |V_fixed - V_double| 10441.6348 % of nominal at node 72, step 3319
```

The image is compiled with its scales checked over the first 3,147 steps, because the compiler refuses the full run. The model then runs all 6,000 steps of the case's schedule on that image. Nodes 72 to 74 are S1.a to S1.c and 75 to 77 are S2.a to S2.c.

| Window (steps) | Worst node | Worst step | Error (% of nominal) |
|---|---|---|---|
| before the fault, 0 to 1649 | 67 | 703 | 0.037 |
| fault on, to the first zero, 1650 to 3148 | 12 | 3120 | 0.307 |
| after pole 1 (BK1.b), 3149 to 3290 | 73 | 3149 | 6925 |
| after pole 3 (BK2.a), 3291 to 3318 | 75 | 3292 | 8639 |
| pole 0 zero, fixed one step later, 3319 | 72 | 3319 | 10442 |
| after pole 0 (BK1.a), 3320 to 3436 | 72 | 3320 | 9024 |
| pole 2 zero, fixed one step earlier, 3437 | 26 | 3437 | 1134 |
| after pole 2 (BK1.c), 3438 to 3460 | 74 | 3439 | 6743 |
| after pole 5 (BK2.c), 3461 to 3546 | 77 | 3462 | 8286 |
| pole 4 zero, fixed one step earlier, 3547 | 55 | 3547 | 1171 |
| after pole 4 (BK2.b), 3548 to 3699 | 76 | 3549 | 4452 |
| cleared and settled, 3700 to 5999 | 56 | 3905 | 0.034 |

## Cause of the error in the clearing

In every clearing window the worst node is the source-side bus of the pole that has just interrupted, in the step after its zero. At the zero the pole's envelope current is in quadrature (about 30 pu) and its real current is zero. Removing it from the arcing set steps the envelope current out of S1 (or S2) in one step, and S1 meets five inductive elements and no resistance. Their trapezoidal companions answer with about A / sum(G), 78 to 104 pu, which alternates sign and decays only through the damping conductance (-0.75 a step). The double run follows it. The fixed run clamps V18 at 8 pu, so the difference is the ringing itself, and the error in these windows measures the missing history correction, not the widths.

The line side of each pole is cleared (one port of LF1 or LF2) and does not ring. The correction for the source side takes the interrupted current out of the histories of every port at S1 in proportion to their conductances, which needs them and LF1 in one engine and about 40 more instructions, and the program has 19 to spare. It is not implemented.

Three zeros are decided one step apart by the fixed and double runs (poles 0, 2 and 4). Each gives one step in which only one run has removed the pole. The cause is the one recorded in the last round: the sine table's 12-bit index moves the phase by up to 0.17% of a step, and the full-width sign test then falls on the other side of a zero that lies close to a step boundary. With the 100 pu ringing in the run, those steps cost 1,134 to 10,442% each. They are reported separately above and not aligned away.

## Saturations

We traced the clamps of the fixed run before the first zero in a copy of the model that records the instruction, the width and the first step of every clamp.

| Site | Rule | Clamps | First step |
|---|---|---|---|
| open-circuit voltage before compensation | V18 | 4,446 | 1655 |
| `PUB` of LF1 and LF2 currents (program words 85, 93, 101) | `sat18` on the element-current bus | 2,354 | 1782 |
| output stages, rotated real part of those channels | `sat18` of `w` | 19,599 | 1833 |

The open-circuit voltage is an observation, and the contract takes `U` unclamped, so its clamp is no longer counted. The other two come from the element-current bus, whose C18 at 2^-12 pu holds 32 pu, while the faulted line carries 51 pu. That LSB is fixed by the contract, not by a scaling choice, so it stays and is listed as a known fault of the model chapter. No clamp touches a node voltage before the first zero. The count before the first zero is now 21,953.

## Before and after

| Figure | First run | Second run | Third run | This run |
|---|---|---|---|---|
| Reference case with clearing | does not compile (184.88 pu) | compiles, peak 1.77 pu | does not compile (614 of 511 instructions) | program fits (493 of 512, END at 1836), scales refused over the full run (103 pu) |
| Error before the fault | 13% | 6.7% | 0.039% | 0.037% |
| Error with the fault on | 1094% (fault-only copy) | 11.95% | 0.303% | 0.307% |
| Error through the clearing | not measured | 307.9% | not run | 10,442% (source-side ringing) |
| Error after the clearing settles | not measured | not measured | not run | 0.034% |
| Saturations before the first zero | | | 25,363 | 21,953 |

## Not run or not checked

- The bar through the clearing is not met. The source-side history correction is designed above but not implemented, and no EMT reference covers a pole end that meets several elements.
- The coupled-section rule (interrupted port only) rests on the argument in the network models chapter for R proportional to L. It was not run against an EMT reference of a coupled section.
- The three-breaker case's middle pole still gets no clear.
- A run with `--shared-zeros` through the clearing was not made.
