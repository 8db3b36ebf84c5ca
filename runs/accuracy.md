# Accuracy of the fixed-point widths

The bar is 0.5% of nominal for max |V_fixed - V_double| over every node and every step, through a bolted fault and its clearing, measured with `mrts_model`. It is not met. The reference case now compiles through the whole run and clears the fault at both ends, but fixed and double part by 308% after the clearing and by 6.7% before the fault.

## Run

Working tree on top of 9d17f6399f540eb1d01fd452cb58f869af8466aa, with the revised data formats chapter (C32 at 2^-24 pu, X35 injections, ACC64, 25-bit U, interrupted-pole tails).

```
$ python3 -m tools.casecomp tests/cases/reference/case.yaml build/numerics/reference
solve shift 23, port shift 9, node shifts 0 to 5, columns use 18 to 18 of 18 bits
peaks: injection 89.67 pu, voltage 1.77 pu, port 288.09 pu, arcing 35.07 pu, 6 pole interruptions
$ build/model/mrts_model build/numerics/reference --bar 0.5 --csv build/numerics/reference.csv
fixed: pole 1 interrupts after step 3148, i 875748 then -3061034
fixed: pole 4 interrupts after step 3546, i 1097963 then -1331549
fixed: engine rule violations 0, lane accumulator wraps 0, breaker faults 0, conduct-on 0, interruptions 6
steps 6000, saturations 64767, steps with a different arcing set 3
max |V_fixed - V_double| 307.9177 % of nominal at node 91, step 3549
FAIL: bar 0.500 %
```

| Window (steps, from the CSV) | Worst node | Worst step | Error (% of nominal) |
|---|---|---|---|
| before the fault, 0 to 1649 | 37 | 684 | 6.70 |
| fault on, 1650 to 3147 | 32 | 2931 | 11.95 |
| first pole to the second, 3148 to 3288 | 85 | 3278 | 29.80 |
| clearing, 3289 to 3545 | 90 | 3293 | 282.3 |
| after the last pole, 3546 to 5999 | 91 | 3549 | 307.9 |

| Figure | First run | This run |
|---|---|---|
| Reference case with clearing | does not compile (184.88 pu) | compiles, peak 1.77 pu |
| Engine rule violations | 12,000 (V read too early) | 0 |
| Matrix columns, bits used | 7 to 17 | 18 |
| Worst error, fault only or before the fault | 1094% (fault-only copy), 13% (compiler re-run, before the fault) | 6.7% before the fault |
| Worst error through the clearing | not measured | 307.9% |

## Causes and fixes

- The V-bus schedule of the program generator now follows the solver core chapter (10N + 161 + n/2), and the rule violations are gone.
- S and r_j are chosen per column so that every column and every compensation column has its largest coefficient in the top bit of C18. X35 never limits r_j here.
- Engine words that feed a multiplier (histories, coupling terms, speed, EMF, sequence current, rotation) now take their fraction bits from the peak of a first run, as far as the other operands of their groups allow. In a 400-step run this brought the pre-fault error from 4.0% to 1.0% at step 400. With the peaks of the whole run, which include the fault, the pre-fault figure is 6.7%. The remaining drift is injection error of 3e-4 to 4e-3 pu at the substation nodes. We believe it is the p-side injection of every series branch, which is `-narrow(Jc)` (17 bits of the history) while the q side gets the full word, but we have not isolated it. A negated `LDA`/`ADD` (full-width `-D[b]`) in the engine instruction set would remove this rounding, and is the width we would change first.
- After each interruption the error jumps by hundreds of percent. Two effects add. The tail rule rings (below) in both runs, and three steps have a different arcing set because the sign test on `Ah = A >>> 17` (2^-7 pu) decides a zero one step apart in fixed and double, which puts rings of different phase side by side.

## Tail rule against the EMT reference

`tests/model/test_interrupt.cpp`, single pole behind 0.2 pu of reactance, 1 µs real-valued trapezoidal reference, tolerance 0.01 pu on the real waveform:

```
EMT zero at step 283.72, fixed stops after step 285, double after step 284
  up to the zero: max |v1 - v1 EMT| 0.00586 pu; |i| at removal 0.0097 of a peak of 4.103 pu
  after the zero: max |v1 - v1 EMT| fixed 3.00426 pu, double 1.00355 pu at step 285, one cycle on 0.70489 pu
  history reset instead of the tail: fixed 9.6e-08 pu, double 9.6e-08 pu
```

The tail removes the (2L/h) Ipk spike (190 pu before) but fails the tolerance by a factor of 100. At a current zero the real inductor voltage steps from w0 L q to 0. The trapezoidal companion answers any step with u(n+1) = -u(n), so node 1 rings by about w0 L q (0.8 pu here) around the EMT value. No tail whose real waveform is zero can avoid it, because the step is in the physical voltage. The smallest change that passed is to drop the tail and clear the histories of the interrupted path in the step after the zero. This needs a per-pole interruption flag that the engines can read and a conditional `STD` (for example a clear-on-flag bit and a 3-bit pole position in the unused low field of the instruction). The test emulates it by clearing the inductor's D words and partial injection.

## Not run or not checked

- The bar with the history reset in place of the tail, because the engines have no flag and the program generator does not tie histories to poles.
- A run in which the double takes its pole decisions from the fixed run, which would separate width effects from zero-decision effects.
- The coupled-line ground fault (`make -C model slg`) was not rerun.
