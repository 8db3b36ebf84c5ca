# Accuracy of the fixed-point widths

The bar is 0.5% of nominal for max |V_fixed - V_double| over every node and every step, through a bolted fault and its clearing, measured with `mrts_model`. The last complete run (thirteenth run, below) meets it at every step with each run deciding its own zeros. All six zeros fall in the same step in both runs, and the error is at most 0.037% before the fault, 0.339% with the fault on, 0.253% through the clearing and 0.033% once it has settled.

## Thirteenth run: the tails' real part ended after one step

Working tree on 0115f8d. A tail's real part, the current that the pole still conducted in the step of its zero, now takes half of that current in the first tail step and none after, where it fell over 16 steps (data formats chapter, Pole current and interruption; `runs/emt-02-real-tail.md`). The compiled reference case is the same to the last bit, so only the model's run changes.

```
$ build/emt/model/mrts_model build/emt/reference --bar 0.5 --csv full.csv
fixed: pole 0 interrupts after step 3319, i -1163142742170196 then 34264604795271172
double: pole 0 interrupts after step 3319, i -1043887854668160 then 34385613432755328
steps 6000, saturations 0, steps with a different arcing set 0
max |V_fixed - V_double| 0.3390 % of nominal at node 14, step 3120
PASS: bar 0.500 %
```

The windows below are the worst step of each, from the CSV of this run and of the model before the change on the same case.

| Window (steps) | Real part ended after one step: node, step, % | 16-step real part (twelfth run) |
|---|---|---|
| before the fault, 0 to 1649 | 67, 703, 0.037 | 0.037 |
| fault on, to the first zero, 1650 to 3148 | 14, 3120, 0.339 | 0.339 |
| after pole 1 (BK1.b), 3149 to 3290 | 42, 3150, 0.192 | 0.194 |
| after pole 3 (BK2.a), 3291 to 3318 | 78, 3291, 0.146 | 0.132 |
| after pole 0 (BK1.a), 3319 to 3437 | 44, 3321, 0.253 | 0.258 |
| after pole 2 (BK1.c), 3438 to 3460 | 67, 3439, 0.188 | 0.183 |
| after pole 5 (BK2.c), 3461 to 3547 | 80, 3461, 0.141 | 0.124 |
| after pole 4 (BK2.b), 3548 to 3699 | 14, 3548, 0.083 | 0.074 |
| cleared and settled, 3700 to 5999 | 18, 4939, 0.033 | 0.035 |

A cut of the real part at the zero gave 0.3408% at node 72, step 3321, on a scratch copy of the model. The live-end case, whose open line end L4 keeps a tail, went from 0.069% to 0.567% (1.132% with the cut), above the bar. The reference case clears its line sides and does not show it. `make unit-model` passes `test_tail` 115 of 115. The 50 Hz reference case was not run again.

## Twelfth run: line-current outputs at 64 pu, far-end rule for history clears

Working tree on top of 6ec61b2.

The reference case's LF1 and LF2 current channels now have a full scale of 64 pu, the element-current bus's range, instead of 40 pu, below the 49 pu of the asymmetric fault current (analog I/O chapter, Accuracy against an EMT run). The compiler now clears a series port's history only where its far end is quiet (network models chapter, Interrupted poles), which leaves the reference case's clears of LF1 and LF2 as they were, since F1 is faulted in every state with BK1 or BK2 open. Only the output gains of the compiled case changed.

```
$ python3 -m tools.casecomp tests/cases/reference/case.yaml build/emt/reference
history clears: LF1 (poles 0, 1, 2), LF2 (poles 3, 4, 5)
$ build/model/mrts_model build/emt/reference --bar 0.5 --csv v_new.csv
steps 6000, saturations 0, steps with a different arcing set 0
max |V_fixed - V_double| 0.3390 % of nominal at node 14, step 3120
PASS: bar 0.500 %
$ build/model/mrts_model build/emt/reference --shared-zeros --csv v_shared.csv
max |V_fixed - V_double| 0.3390 % of nominal at node 14, step 3120
```

The node voltages of both runs are the same, to the last bit, as those of the case compiled before the change (`cmp` of the two CSV files), so every window of the eleventh run's table holds. The saturation count fell from 10,707 in the same run before the change to 0, because those were all 16-bit output codes of the clipped channels.

## Eleventh run: port matrices from the rounded columns

Working tree on top of 48e2f71.

In the tenth run the compiler rounded the compensation columns `D = -(Z c)` to C18 and the port matrices `W = (c^T Z c)^-1` to 35 bits, each from its exact value. `W` was then not the inverse of the port impedance that the fixed run sees through its rounded columns, so the compensated port voltage of an arcing pole was not zero and each pole kept a small residual impedance. At tick 3318 this put pole 0's fixed current 10.6% of a step-to-step change away from the double run's, while its zero lies 3.0% of a step past that tick by the double run's currents, and the fixed run interrupted it in step 3318 instead of 3319.

The compiler now forms each pole set's port impedance from the stored columns, `Zp = -c^T D 2^(10 - S)`, writes `W = round(Zp^-1 2^(10 + Sp))` for every subset and takes `Sp` from these stored matrices (data formats chapter, Compensation). The double run keeps the exact columns and the exact inverse in `double/portmat_S_M.txt`, and the model checks the library's `W` against the new `double/portstored_S_M.txt`. The model tests' circuit builder forms its port matrices by the same rule. The reference case keeps `S` = 24 and `Sp` = 25.

```
$ python3 -m tools.casecomp tests/cases/reference/case.yaml build/acc11/ref
nodes 120, slots 5, pole sets 4 (at most 7 a slot)
engine program 493 of 512 words, END at step cycle 1836
solve shift 24, port shift 25, node shifts 0 to 4, columns use 18 to 18 of 18 bits
$ make -C model BUILD=$PWD/build/acc11/model all
$ build/acc11/model/mrts_model build/acc11/ref --csv full.csv
fixed: pole 0 interrupts after step 3319, i -1177067672289777 then 34253571522674324
double: pole 0 interrupts after step 3319, i -1068458614674432 then 34361946631134080
steps 6000, saturations 10712, steps with a different arcing set 0
max |V_fixed - V_double| 0.3390 % of nominal at node 14, step 3120
$ build/acc11/model/mrts_model build/acc11/ref --shared-zeros --csv shared.csv
max |V_fixed - V_double| 0.3390 % of nominal at node 14, step 3120
```

Both runs take every zero in the same step, so the two CSV files are identical and the aligned column below repeats the independent one.

| Window (steps) | Independent zero decisions: node, step, % | Aligned zero decisions | Tenth run, aligned | Tenth run, independent |
|---|---|---|---|---|
| before the fault, 0 to 1649 | 67, 703, 0.037 | 0.037 | 0.037 | 0.037 |
| fault on, to the first zero, 1650 to 3148 | 14, 3120, 0.339 | 0.339 | 0.331 | 0.331 |
| after pole 1 (BK1.b), 3149 to 3290 | 42, 3150, 0.194 | 0.194 | 0.198 | 0.198 |
| after pole 3 (BK2.a), 3291 to 3318 | 60, 3291, 0.132 | 0.132 | 0.144 | 0.144 |
| after pole 0 (BK1.a), 3319 to 3437 | 18, 3321, 0.258 | 0.258 | 0.451 | 63.996 |
| after pole 2 (BK1.c), 3438 to 3460 | 66, 3439, 0.183 | 0.183 | 0.352 | 0.492 |
| after pole 5 (BK2.c), 3461 to 3547 | 103, 3461, 0.124 | 0.124 | 0.403 | 0.551 |
| after pole 4 (BK2.b), 3548 to 3699 | 14, 3548, 0.074 | 0.074 | 0.337 | 0.701 |
| cleared and settled, 3700 to 5999 | 68, 5509, 0.035 | 0.035 | 0.035 | 0.036 |

The worst step is 3120, where BK1 parts, at P03A.c. It rose from 0.331% to 0.339%, while every clearing window fell, the worst of them from 0.451% to 0.258% (P04A.a, step 3321).

Each zero decision has the margin below, taken from the `interrupts` lines of the independent run. The place of the zero is interpolated from the fixed run's currents either side of it, and the difference is taken at the tick nearest the zero, as a fraction of the fixed run's step-to-step change.

| Pole | Zero in step, fixed and double | Place of the zero | Nearest tick | Fixed minus double there | Margin over the difference |
|---|---|---|---|---|---|
| 1 (BK1.b) | 3148, 3148 | 20.9% past tick 3147 | 3147 | +0.15% | 138 times |
| 3 (BK2.a) | 3290, 3290 | 39.6% past tick 3289 | 3289 | -0.39% | 102 times |
| 0 (BK1.a) | 3319, 3319 | 3.3% past tick 3318 | 3318 | -0.31% | 11 times |
| 2 (BK1.c) | 3437, 3437 | 44.1% past tick 3436 | 3436 | +0.28% | 157 times |
| 5 (BK2.c) | 3460, 3460 | 61.5% past tick 3459 | 3460 | +0.29% | 134 times |
| 4 (BK2.b) | 3547, 3547 | 15.9% past tick 3546 | 3546 | +0.09% | 183 times |

We rebuilt the tenth run's image in a scratch copy with the compiler of 48e2f71, writing its exact `W` as the stored file as well so that the present model loads it, and it gives every figure of the tenth run again. The same measure on it gives +0.94% for pole 1, -0.44% for pole 3 and +10.6% for pole 0. The later poles followed a run that had already parted, so their figures are not comparable.

We then rounded one source at a time in the double run (`--round POINT --against-double`). To split `coefficient` into its sources we made scratch copies of the case folder whose double files already hold the rounded values of the other sources, so that only one is left for `--round coefficient` to round. These copies are not part of the repository.

| Rounded in the double run | Worst, node, step, % | Worst after the first zero, % | Pole 0 at tick 3318 |
|---|---|---|---|
| all | 14, 3120, 0.339 | 0.258 | -0.31% |
| coefficient | 62, 3120, 0.321 | 0.256 | -0.08% |
| matrix words alone | 19, 3121, 0.303 | 0.098 | -0.26% |
| compensation columns with their stored `W` | 18, 3121, 0.238 | 0.203 | +0.18% |
| 35-bit rounding of the stored `W` alone | 0.000 | 0.000 | 0.00% |
| parameter | 75, 3298, 0.008 | 0.008 | -0.19% |
| narrow | 32, 793, 0.010 | 0.007 | -0.04% |
| v | 18, 4232, 0.033 | 0.033 | -0.01% |
| u | 92, 3145, 0.005 | 0.005 | 0.00% |
| x, a, store, inject, publish, phase, tail, data | at most 0.0003 | at most 0.0003 | 0.00% |

A copy that pairs the exact columns with the stored `W`, which is the tenth run's mismatch the other way round, gives 0.462% at S1.a in step 3327 and moves pole 0's current at tick 3318 by 11.2% of a step. The mismatch alone therefore accounts for the tenth run's miss. With `--round coefficient` on the tenth run's image, pole 0 is again decided in step 3318 and step 3319 misses by 63.99%.

The remaining margin to the bar is 0.161 points (32%). With the fault on it is set by the C18 matrix words (0.303% of the 0.339%). Through the clearing the compensation columns give most of it (0.203% of the 0.258%). The narrowest zero decision, pole 0, is set by the matrix words and the C18 engine parameters, partly offset by the columns. The 35-bit `W` adds nothing measurable.

There are 10,712 saturations in both runs, the same count as in the tenth run. We did not break them down by kind again.

The model tests now pass in full (`make unit-model`, `test_tail` 103 of 103). The three misses that were listed for `test_tail` came from the same mismatch, and they are off the list. These runs have no input-card samples, so the device-under-test injections are zero, and we did not repeat the run with the testbench's card samples.

## Seventh to ninth runs: interrupted-pole tails

Working trees on top of a2255c6. The history clear of the series port stays, and every other pole end now keeps a tail, a prescribed current that continues the pole's envelope current after its zero and falls smoothly to zero (data formats chapter, Pole current and interruption). The shared pole-end rule and the case file's `pole_ends` key are gone.

A double-precision prototype of the compiler's reference run with a quadrature tail at S1 and S2 took the peak node voltage after the zeros from 104.3 pu to 1.73 pu, and the reference case now compiles over its whole run (peak 1.69 pu). Three rounds then moved the fixed run towards the double run.

| Round | Tail | Independent zero decisions, worst clearing window | Aligned zero decisions, worst clearing window | Settled |
|---|---|---|---|---|
| sixth run (before) | none, histories cleared | 10,442% | not run | 0.034% |
| seventh | quadrature part, 18-bit table rotation and window, 333 steps | 98.69% (S2.b, step 3548) | not run | 5.81% |
| eighth | fine rotation for the tail and the sign test, smoothstep over 255 steps | 98.99% (S2.b, step 3548) | 41.21% | 0.263% |
| ninth | as eighth, plus the real part of the last conducting step over 16 steps | 64.89% (B1.b, step 3547) | 2.51% (S1.c, step 3444) | 0.267% (aligned 0.077%) |

Before the fault (0.037%) and with the fault on (0.307%) nothing changed in any round.

- Seventh round. The 12-bit index of the sine table puts up to 7.7e-4 rad of phase error on the tail's rotation, a real current of about 0.02 pu that changes every step (T1 at step 3250 was -16.613+16.639j pu fixed against -16.630+16.630j double). The fine rotation of the eighth round, a 35-bit quarter-wave table with a second-order correction, removed it (-13.749+13.749j against -13.754+13.754j).
- Eighth round. Poles 2 and 4 are decided one step earlier by the fixed run, as in every earlier run, and after each zero the dropped real current of the last conducting step (up to 0.28 pu) makes the pole ends ring at about six times its size. The fixed and double arcing currents differ by up to 0.16 pu after a long arc (A4 at step 3546 is 13.117-5.988j fixed against 13.026-6.055j double), so the two runs rang apart.
- Ninth round. Carrying that real current into the tail and letting it fall over 16 steps cut the ringing. What remains is the difference of the arcing currents itself. With the double run on the fixed run's coefficients every window is within 0.037% and all six zeros align, and rounding only the port-matrix table in the double run accounts for most of the gap. Its entries used 15 to 16 of their 18 bits under one `PORT_SHIFT`, which leaves each arcing pole with a small residual impedance. A scratch run with 25-bit port-matrix entries gave 0.43%.

With independent zero decisions, poles 2 and 4 stay a step apart in every variant (fixed 3436 and 3546, double 3437 and 3547). At step 3546 pole 4's real current is -0.076 pu fixed and +0.023 pu double. A zero that close to a step boundary is moved by any width error, so in those two windows the runs compare an interrupted pole with a conducting one, and only the aligned figure measures the widths.

## Tenth run: 35-bit port-matrix entries

Working tree on top of fa90415. The port-matrix entries get 35-bit parts, split like an injection into two C18 entries each (data formats chapter, Compensation), so a pole set's table has 1,344 entries and a 120-node slot holds 7 pole sets (6 at 126 nodes). The port shift of the reference case goes from 8 to 25 and `LOAD_STEPS` from 21 to 22.

```
$ python3 -m tools.casecomp tests/cases/reference/case.yaml build/model_w35/ref
engine program 493 of 512 words, END at step cycle 1836
solve shift 24, port shift 25, node shifts 0 to 4
$ build/model_w35/model/mrts_model build/model_w35/ref --csv full.csv
$ build/model_w35/model/mrts_model build/model_w35/ref --shared-zeros --csv shared.csv
```

| Window (steps) | Aligned zero decisions: node, step, % | Independent: node, step, % |
|---|---|---|
| before the fault, 0 to 1649 | 67, 703, 0.037 | 0.037 |
| fault on, to the first zero, 1650 to 3148 | 14, 3120, 0.331 | 0.331 |
| after pole 1 (BK1.b), 3149 to 3290 | 68, 3150, 0.198 | 0.198 |
| after pole 3 (BK2.a), 3291 to 3318 | 50, 3292, 0.144 | 0.144 |
| pole 0 zero, fixed one step earlier, 3319 | in the next row | 72, 3319, 63.996 |
| after pole 0 (BK1.a), to 3437 | 72, 3326, 0.451 | 72, 3320, 50.077 |
| after pole 2 (BK1.c), 3438 to 3460 | 74, 3445, 0.352 | 74, 3446, 0.492 |
| after pole 5 (BK2.c), 3461 to 3547 | 77, 3469, 0.403 | 72, 3546, 0.551 |
| after pole 4 (BK2.b), 3548 to 3699 | 76, 3556, 0.337 | 72, 3574, 0.701 |
| cleared and settled, 3700 to 5999 | 68, 5254, 0.035 | 0.036 |

With the fixed run's zero decisions the double run stays within the bar at every node and step, worst 0.451% at S1.a in step 3326. Five of the six zeros now fall in the same step in both runs, against three before. Pole 0's zero lies about 3% of a step past tick 3318, and the rounding of the 18-bit compensation columns alone moves it by a step, so with independent decisions that step and the following ones miss (64.0% in the step, 50.1% after, and 0.49 to 0.70% in the later windows because the difference is still decaying).

Rounding one coefficient source at a time in the double run: the 35-bit port matrix adds nothing measurable, the compensation columns alone give 0.464% after the zeros, and the matrix alone gives 0.303% with the fault on. The margin to the bar in the clearing is therefore about 10%, and it is the compensation columns' C18 that sets it.

There are 10,712 saturations in both runs, all of them 16-bit output codes, from step 1827. No node voltage, port voltage, arcing current, injection or engine word clamps.

The model test `test_tail` compares small circuits with a real-valued EMT reference and with the double run. Three of its 103 checks miss (listed in `tests/known_misses/model.txt`): in one circuit the fixed run ends 1.2% of nominal from the double one after the zero, and in the circuit whose zero lies 0.02 step past a tick the two runs interrupt one step apart. With the double run on the rounded compensation columns all 103 pass.

The model runs above have no input-card samples, so the device-under-test injections are zero in them. A scratch copy of the model fed with the top-level testbench's card samples at the reference case's input full scale of 0.25 pu (working tree of abeb4b2) gave 0.461% at S1.a in step 3326 with aligned zero decisions.

## Before and after the tails

| Figure | Sixth run | Tenth run |
|---|---|---|
| Reference case with clearing | scales refused over the full run (103.14 pu) | compiles over the full run, peak 1.69 pu |
| Error before the fault | 0.037% | 0.037% |
| Error with the fault on | 0.307% | 0.331% |
| Error through the clearing, aligned zero decisions | not run | 0.451% |
| Error through the clearing, independent zero decisions | 10,442% | 64.0% (one zero a step apart) |
| Error after the clearing settles | 0.034% | 0.035% |
| Zeros in the same step | 3 of 6 | 5 of 6 |

## Sixth run: reference case on the per-element rule

Working tree on top of bec66c56eb536e3a14e0439fb95d8c62d3532ec2.

The shared pole-end rule does not fit the reference program (588 instructions of work against 511). LF2 and LR1 are both coupled sections and both must sit in the engine that computes the interrupted current at S2, so they take two coupled slots, and that engine also holds the 12 branch ports at S2. By our count, filling the idle coupled lanes with three-phase elements and balancing the rest still leaves about 560 instructions (306 for the machines, 96 and 54 for the two coupled slots, 12 branch slots of 9), so no layout of the present program fits. The case file now chooses the rule (`pole_ends: shared` or `per_element`, default `shared`), and the reference case declares `per_element`. The reference case therefore does not use the shared rule, which stays an open item.

```
$ python3 -m tools.casecomp tests/cases/reference/case.yaml build/numerics5/ref400 --steps 400
engine program 493 of 512 words, END at step cycle 1836
$ python3 -m tools.casecomp tests/cases/reference/case.yaml build/numerics5/reffull
casecomp: error: node voltage reaches 103.14 pu, beyond the +-8 pu of V18
$ python3 -m tools.casecomp tests/cases/reference/case.yaml build/numerics5/early --steps 3147
$ build/numerics5/model/mrts_model build/numerics5/early --csv build/numerics5/full.csv
fixed: engine rule violations 0, lane accumulator wraps 0, breaker faults 0, conduct-on 0, interruptions 6
steps 6000, saturations 13970, steps with a different arcing set 3
max |V_fixed - V_double| 10441.6348 % of nominal at node 72, step 3319
```

As in the fourth run, the image is compiled with its scales checked over the first 3,147 steps, and the model runs all 6,000 steps of the schedule on it. Every window matches the fourth run except the settled one, whose worst node moves. The saturation count fell from 25,323 to 13,970 with the element-current bus at 2^-11 pu.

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
| cleared and settled, 3700 to 5999 | 1 | 4278 | 0.034 |

### The shared rule on the reference case, double precision only

To see what the rule would give once it fits, we ran the compiler's double-precision reference run of both rules over 6,000 steps with the program limit raised to 1,024 words in a scratch script. That program can't be built, so there is no fixed-point figure. The shared rule works as intended at S1, where the member histories take the interrupted current in the step of the zero (PL01.a goes from 1.16 - 10.56j to -0.29 - 0.43j pu at step 3318). The buses still ring.

| Node, peak \|V\| in steps 3149 to 3699 | Per-element rule (pu) | Shared rule (pu) |
|---|---|---|
| S1.a | 104.3 | 66.3 |
| S1.b | 78.3 | 50.0 |
| S2.a | 90.2 | 61.6 |
| S2.c | 85.2 | 58.4 |
| P05A.a, P09A.a (generator buses behind S1) | 85.7 | 85.7 |
| P06A.a (generator bus behind S2) | 74.1 | 73.5 |

S1 itself still alternates (the real part of S1.b is -49.0 pu and then +38.3 pu in the two steps after the zero of pole 1). The generator buses ring exactly alike under both rules (P09A.a is 13.0 - 84.7j pu at step 3319 in both runs), so their ringing does not come from the pole end. Part of the interrupted current flows in the machine companions, whose envelope currents must step at the zero, and the trapezoidal rule answers that step with its undamped alternation at every bus that meets only inductive companions. A share at the pole end can't reach those histories. The shared rule alone therefore would not bring the run within V18 or near the bar. The next change has to damp the alternation network-wide after each zero, for example by a backward Euler step of every element and machine companion in the step after a zero, instead of moving the interrupted current between histories. Such a step changes the companion conductances, so it needs its own matrices in the library.

### Register list

The register list now sets `ENGINE_START` and `CONTROL` (`RUN`) in every engine block after the program, and it writes the output channels in the output stages' own layout (`SELECT_k` at 0x010 + k, `GAIN_k` at 0x020 + k, then `CONTROL` enabled, in blocks 0x8 and 0x9). The gain of an element-current channel was four times too small against the 2^-11 pu bus and now equals the model's. The engine array decodes its control offsets 0x000 to 0x3FF by their two low bits, so the port map writes at 0x100 + k also land on `CONTROL` and `ENGINE_START`. The list writes both after the port maps to keep the right values.

## Fifth run: shared pole ends

Working tree on top of 17b13fd975c1a30efd656b3b399f5fc1feaaae00, with the V bus at step cycle 10N + 134 + n/2 and the element-current bus at 2^-11 pu.

A pole end that meets several series ports now takes the interrupted current into every history at that node. Port k takes s_k G_k (1 - Y Z) A / sum G, where Y is the node's companion and damping admittance and Z the 60 Hz impedance of the ports in parallel, so the bus steps by the recovery voltage Z A and the real currents stay continuous. A plain conductance share (A G_k / sum G) was tried first and held the bus at its closed voltage. The missed step was then left as an undamped alternation of 1.5 to 2 pu against the EMT.

```
$ build/numerics4/model/test_shared_end
2 branches, shared: EMT zero at step 321.27, fixed after step 323, double after step 322
  max |v_X - EMT| 0.0067 pu before the zero, 0.0066 pu after (step 639), max |i - EMT| 0.0044 pu after
2 branches, not shared: ... 133.9837 pu after (step 822), max |i - EMT| 0.2820 pu after
3 branches, shared: EMT zero at step 319.41, fixed after step 321, double after step 321
  max |v_X - EMT| 0.0057 pu before the zero, 0.0062 pu after (step 927), max |i - EMT| 0.0021 pu after
3 branches, not shared: ... 124.3718 pu after (step 820), max |i - EMT| 0.3212 pu after
14 passed, 0 failed
```

The EMT reference is real-valued with backward Euler at 0.25 us. A trapezoidal EMT answered the recovery voltage step with its own alternation of 1.3 pu, which hid the model's error.

The case compiler implements the same rule, but the reference case no longer fits the engine program:

```
$ python3 -m tools.casecomp tests/cases/reference/case.yaml build/numerics4/reference
casecomp: error: the engine program needs more than 511 instructions before END (23 slots, 588 instructions of work); the case has too many machines and elements for the engines
```

The ports at S1 (15 branch ports) must sit in the engine of LF1 and those at S2 (12 branch ports and LR1) in the engine of LF2, so the branch slots grow from 13 to 15. With the shares, the stored currents and their clears, the work is 588 instructions. The full reference run through the clearing was therefore not made in this round, and no per-window figure is new. The one-step rows (zeros decided one step apart) are expected to shrink with the rule, because the run that has removed the pole no longer steps by A / sum G, but that is not measured.

Next change: cut the program below 511 words. The two added branch slots and the per-slot cost of the idle engines are the largest items, so the shared-end ports should be packed with the series element's own slot kind where they are coupled sections, or S1 and S2 split so that each engine holds one bus and its three phases in one coupled-section slot.

## Fourth run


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

| Figure | First run | Second run | Third run | Fourth run | Fifth run | Sixth run |
|---|---|---|---|---|---|---|
| Reference case with clearing | does not compile (184.88 pu) | compiles, peak 1.77 pu | does not compile (614 of 511 instructions) | program fits (493 of 512, END at 1836), scales refused over the full run (103 pu) | does not compile (588 of 511 instructions with the shares) | per-element rule declared, program fits (493 of 512), scales refused over the full run (103.14 pu) |
| Error before the fault | 13% | 6.7% | 0.039% | 0.037% | not run | 0.037% |
| Error with the fault on | 1094% (fault-only copy) | 11.95% | 0.303% | 0.307% | not run | 0.307% |
| Error through the clearing | not measured | 307.9% | not run | 10,442% (source-side ringing) | not run (shared-end EMT test 0.0066 pu, 134 pu without the share) | 10,442% (per-element rule); shared rule in double precision only, peak 85.7 pu |
| Error after the clearing settles | not measured | not measured | not run | 0.034% | not run | 0.034% |
| Saturations before the first zero | | | 25,363 | 21,953 | not run | not counted |

## Not run or not checked

- The bar through the clearing is not met.
- The reference case uses the per-element rule, because the shared rule needs 588 instructions of work against 511. No fixed-point run of the shared rule on the reference case was made.
- The shared rule in double precision still leaves 50 to 86 pu of ringing at S1, S2 and the generator buses, so it would not meet the bar even if it fitted.
- The saturation count of the sixth run (13,970) covers all 6,000 steps and was not split at the first zero.
- The shared-end share uses the self terms of each port, and no EMT reference of a coupled section at a shared end was run.
- The coupled-section rule (interrupted port only) rests on the argument in the network models chapter for R proportional to L. It was not run against an EMT reference of a coupled section.
- The three-breaker case's middle pole still gets no clear.
- A run with `--shared-zeros` through the clearing was not made.
- The register list was checked by the compiler tests, not on the top-level testbench.
