# Release checks 08: full-length runs with the present step's arcing set

The full-length targets ran on a fresh clone of 07059a4 with an empty build
folder, four streams side by side on one machine while place and route run
23 (five seeds) used five other cores. The RTL of 07059a4 is that of main
up to the landing (the commits after it change tests, documents and
records). No `make pnr` or `make ooc` is part of this record.

| Target | Exit | Time | Result |
|---|---|---|---|
| `make tb-full` | 0 | 19 min 39 s | 25 passed, the 9 checks the scenario never reaches listed as not run |
| `make tb-separate-trips` | 0 | 19 min 59 s | 25 passed, the same 9 listed as not run |
| `make tb-breakers` | 0 | 28 min 18 s | five bank and line scenarios 35 of 35, `restart` and `restart_static` 34 of 34, `three_breakers_a_first` 40 of 40 |
| `make coverage` | 0 | 16 min 33 s | 90.7% (6,264 of 6,908 lines), bar 90% |
| `make tb-din` | 0 | 6 min 19 s | din 42 of 42, din_clearing 42 of 42 |
| `make tb-pins` | 0 | 17 min 43 s | latency 37 of 37, loss 44 of 44, PPS bench 15 of 15 |
| `make emt` | 0 | 2 min 38 s | 30 of 30 and 6 of 6 |
| `make model` | 0 | 43 s | bank ownership 403,401 states and register bus 416,499 states pass, 7 seeded variants caught |
| `make four-state` | 0 | 1 min 44 s | 5 of 5 |
| `make gate-smoke` | 0 | 18 min 30 s | 7 of 7 (synthesis 307 s, netlist build 760 s, run 41 s) |

The full scenario still equals the model in every compared step, with the
same timeline as before:

    PASS    node voltages against the model (4837 steps compared, largest part 28707, 0 node mismatches)
    PASS    breaker logic against the model (4837 steps, timeline 1650 load 1, 1672 flip 1, 1800 load 3, 3120 flip 3, pole 1 at 3148, pole 3 at 3290, pole 0 at 3318, pole 2 at 3437, pole 5 at 3460, pole 4 at 3547)

and with BK2's trip in its own entry:

    PASS    node voltages against the model (4838 steps compared, largest part 28701, 0 node mismatches)

Latency is unchanged:

    PASS    current to output latency, node voltage (612950 outputs from 23597 frames, measured 32.05 us pin to pin, worst case 32.27 us, with the cards 46.27 us against 50 us)
    PASS    current to output latency, element current (141450 outputs from 23597 frames, measured 32.71 us pin to pin, worst case 32.79 us, with the cards 46.79 us against 50 us)

Coverage counts 15 more lines than at f373269 (6,908 against 6,893) and
hits 13 more, 90.7% either way.

## Not checked

No top-level scenario stops a case between a decision and its tick, so the
short host stops of the arcing-set grid are checked at the solver core only.
