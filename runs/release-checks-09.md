# Release checks 09: full-length runs with the conduct-on count taken at once

The full-length targets ran on a fresh clone of 3719863 with an empty build
folder, four streams side by side while place and route runs 23 and 24 and
a CI run used other cores. The RTL of 3719863 is that of main up to the
landing (the commits after it change tests, documents and records). These
results replace those of `runs/release-checks-08.md` (07059a4) for main's
RTL. No `make pnr` or `make ooc` is part of this record.

| Target | Exit | Time | Result |
|---|---|---|---|
| `make tb-full` | 0 | 20 min 31 s | 25 passed, the 9 checks the scenario never reaches listed as not run |
| `make tb-separate-trips` | 0 | 20 min 14 s | 25 passed, the same 9 listed as not run |
| `make tb-breakers` | 0 | 27 min 43 s | five bank and line scenarios 35 of 35, `restart` and `restart_static` 34 of 34, `three_breakers_a_first` 40 of 40 |
| `make coverage` | 0 | 17 min 56 s | 90.7% (6,273 of 6,918 lines), bar 90% |
| `make tb-din` | 0 | 7 min 37 s | din 42 of 42, din_clearing 42 of 42 |
| `make tb-pins` | 0 | 12 min 37 s | latency 37 of 37, loss 44 of 44, PPS bench 15 of 15 |
| `make emt` | 0 | 2 min 3 s | 30 of 30 and 6 of 6 |
| `make model` | 0 | 30 s | bank ownership 403,401 states and register bus 416,499 states pass, 7 seeded variants caught |
| `make four-state` | 0 | 1 min 8 s | 5 of 5 |
| `make gate-smoke` | 0 | 17 min 28 s | 7 of 7 (synthesis 230 s, netlist build 770 s, run 46 s) |

The full scenario still equals the model in every compared step, with the
same timeline:

    PASS    node voltages against the model (4837 steps compared, largest part 28707, 0 node mismatches)

and with BK2's trip in its own entry:

    PASS    node voltages against the model (4838 steps compared, largest part 28701, 0 node mismatches)

Latency is unchanged:

    PASS    current to output latency, node voltage (612950 outputs from 23597 frames, measured 32.05 us pin to pin, worst case 32.27 us, with the cards 46.27 us against 50 us)
    PASS    current to output latency, element current (141450 outputs from 23597 frames, measured 32.71 us pin to pin, worst case 32.79 us, with the cards 46.79 us against 50 us)

## Not checked

No top-level scenario stops a case between a decision and its tick, so the
short host stops are checked at the solver core and the breaker logic only.
