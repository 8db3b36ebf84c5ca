# EMT comparison 01: history clears at a live far end, and the clearing at the output samples

Working tree on top of 6ec61b2. The EMT runs are real-valued backward Euler, at 1 µs for case files (`tests/compiler/emt.py`) and at 0.25 µs for the model tests' circuits (`tests/model/emt.h`). The limit is the one of the analog I/O chapter (Accuracy against an EMT run).

## Live far end

A pole's line side was cleared whenever it met one series port and nothing else. When the line's far end stays energized, the clear steps the line's envelope current at the far bus, and every companion there answers with the trapezoidal alternation. We wrote `test_live_end` (a line from a bus fed by a source to the pole, opened under load, 9.2 pu of envelope current at the cut) and the compiler case `tests/cases/compiler/live_end.yaml` before changing the rule.

```
$ build/model/test_live_end            # rule before, 20 passed, 8 failed
FAIL tails at both ends of the pole
FAIL no history clear for the line with a live far end
FAIL fixed: within 0.5 pu of the EMT at +2 to +20 steps
FAIL fixed: envelope inside the V18 range after the zero
FAIL fixed: v(Y) output within the EMT limit
FAIL fixed: v(Z) output within the EMT limit
FAIL double: envelope inside the V18 range after the zero
FAIL fixed within 0.5% of nominal of double at every node and step
  with the line's history cleared at the zero: peak |V| at Z 23.874 pu in the double run
$ python3 -m tools.casecomp tests/cases/compiler/live_end.yaml build/live_old    # compiler of 6ec61b2
casecomp: error: node voltage reaches 37.70 pu, beyond the +-8 pu of V18
```

The clear is now kept only where the far end is quiet (ground, a bolted fault in every state with the pole open, or a node with no other element), and every other line side keeps a tail (network models chapter, Interrupted poles). The reference case keeps its clears, because F1 is faulted whenever BK1 or BK2 is open, and its compiled image differs only in the output gains below. The three-breaker test case loses the clear of LX, whose far end Y stays tied to G through B.

```
$ python3 -m tools.casecomp tests/cases/compiler/live_end.yaml build/emt/live_end
peaks: injection 4.74 pu, voltage 1.22 pu, port 80.54 pu, arcing 4.74 pu, 3 pole interruptions, 0 tails cut
tails: 0 at L4.a, 0 at S4.a, 1 at L4.b, 1 at S4.b, 2 at L4.c, 2 at S4.c
$ build/model/test_live_end
  fixed:   at ticks |v - EMT| 0.0002 arcing, 0.1116 at +2..20, 0.0009 at +20..60, 0.00014 after +60 (step 1333); peak |V| 1.098 pu at node 1
           v(Y)     two-step average 0.0212 pu against 0.0224 pu (0.95 of the limit) at 186.68 steps
28 passed, 0 failed
```

## The clearing at the output samples

`make emt` compiles the reference and live-end cases, runs the model with `--samples` and compares every declared channel with the EMT run at the same 1 µs instants. Its first run showed the reference case's LF1.b and LF1.c clipped by their 40 pu full scale, below the 49 pu of the asymmetric fault current, and both get 64 pu now.

```
FAIL reference S1.a fixed: 1.400 of the limit, +0.0302 pu against 0.0215 pu at step 3331.88
FAIL reference S1.b fixed: 1.109 of the limit, -0.0229 pu against 0.0207 pu at step 3160.96
PASS reference LF1.a fixed: 0.680 of the limit, +0.3832 pu against 0.5633 pu at step 1656.52
26 passed, 4 failed
PASS live_end LN.a fixed: 0.773 of the limit, +0.0770 pu against 0.0995 pu at step 1852.28
6 passed, 0 failed
```

The S1 misses, and the two `test_tail` circuits that miss at their source-side bus, come from the tail's real part. The zero is decided at the tick after it, so the pole still carries the current of its last conducting step, and the tail lets it fall over 16 steps while the EMT current stops at the zero. The recovery voltage at the source side then builds up over those steps instead of at once. A scratch copy of the model with `H_d = 0` from `d = 1` (not in the repository) removes it. The LF1.a figure is the fault current's DC mode, whose imaginary part the output stage's rotation to the sample instant shows at about 1.1% of its size. An EMT run at 0.5 µs gives every figure of the reference case to the third digit, with the zeros 0.3 µs later.

| Figure | Before | Now | Real part ended at the zero (scratch model) |
|---|---|---|---|
| `live_end.yaml` | refused at 37.7 pu | compiles, peak 1.22 pu, 6 of 6 at the outputs | |
| `test_live_end` | 20 of 28 (rule before) | 28 of 28, worst 0.95 (Y) | worst 0.26 (line current) |
| reference, `make emt` | 24 of 30 (LF1.b 8.8, LF1.c 7.4, S1.a 1.40, S1.b 1.11) | 26 of 30 (S1.a 1.40, S1.b 1.11) | 30 of 30, S1 and S2 at most 0.46 |
| `test_tail`, output on X | not measured | 8 of 12 (1.89, 1.40) | 12 of 12, every other check too |
| compiler run of `live_end.yaml` at the ticks | refused | misses at L4.a, 1.17 | passes |
| reference, max \|V_fixed - V_double\| | 0.3390% | 0.3390% | 0.3408% |

## Not done or not checked

- Ending the tail's real part at the zero changes the compensation unit's fade table and the contract (data formats chapter, Pole current and interruption), so it is not made, and the misses are listed in `tests/known_misses/`.
- No RTL changed. `make tb-short` passes 32 of 32 with the new reference image, and the full scenario is in `runs/tb-full-05.md`.
- The EMT run takes a machine's electrical power from its instantaneous phase quantities and drives an induction machine's flux by the whole stator current, while the model uses the positive sequence alone. The three-phase fault is balanced, but the clearing is not, and that difference was not measured on its own.
- The live-end case has no fault, and no case has a live far end with a fault elsewhere on the network.
