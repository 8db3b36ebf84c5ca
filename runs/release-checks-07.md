# Release checks 07: full-length runs after the host stop drops a decided flip

The full-length targets ran on a fresh clone of f373269 with an empty build
folder, four streams side by side on one machine while place and route runs
21 and 22 and the CI run used the other cores, so the times are long. The
RTL of f373269 is that of e2dbebc and later on main (the commits after it
change tests, documents and records). The same targets had run on 4d2bbed
(the host-stop mend without the capture-status gate) and passed; those
results are replaced by these. No `make pnr` or `make ooc` is part of this
record.

| Target | Exit | Time | Result |
|---|---|---|---|
| `make tb-full` | 0 | 28 min 23 s | 25 passed, the 9 checks the scenario never reaches listed as not run |
| `make tb-separate-trips` | 0 | 28 min 51 s | 25 passed, the same 9 listed as not run |
| `make tb-breakers` | 0 | 36 min 37 s | five bank and line scenarios 35 of 35, `restart` and `restart_static` 34 of 34, `three_breakers_a_first` 40 of 40 |
| `make coverage` | 0 | 23 min 8 s | 90.7% (6,251 of 6,893 lines), bar 90% |
| `make tb-din` | 0 | 5 min 54 s | din 42 of 42, din_clearing 42 of 42 |
| `make tb-pins` | 0 | 17 min 35 s | latency 37 of 37, loss 44 of 44, PPS bench 15 of 15 |
| `make emt` | 0 | 2 min 57 s | 30 of 30 and 6 of 6 |
| `make model` | 0 | 42 s | bank ownership 403,401 states and register bus 416,499 states pass, 7 seeded variants caught |
| `make four-state` | 0 | 2 min 2 s | 5 of 5 |
| `make gate-smoke` | 0 | 19 min 59 s | 7 of 7 (synthesis 376 s, netlist build 770 s, run 52 s) |

The full scenario still equals the model in every compared step:

    PASS    node voltages against the model (4837 steps compared, largest part 28707, 0 node mismatches)
    PASS    breaker logic against the model (4837 steps, timeline 1650 load 1, 1672 flip 1, 1800 load 3, 3120 flip 3, pole 1 at 3148, pole 3 at 3290, pole 0 at 3318, pole 2 at 3437, pole 5 at 3460, pole 4 at 3547)
    PASS    configuration faults against the model (4837 steps, faults at none)

and with BK2's trip in its own entry:

    PASS    node voltages against the model (4838 steps compared, largest part 28701, 0 node mismatches)

The latency scenario gives the same worst cases as before:

    PASS    current to output latency, node voltage (612950 outputs from 23597 frames, measured 32.05 us pin to pin, worst case 32.27 us, with the cards 46.27 us against 50 us)
    PASS    current to output latency, element current (141450 outputs from 23597 frames, measured 32.71 us pin to pin, worst case 32.79 us, with the cards 46.79 us against 50 us)

Coverage moved from 90.8% (6,248 of 6,881) to 90.7% (6,251 of 6,893): the
lines that drop a decided flip at a stop (`solver_breaker.v` 563 to 571 in
the coverage data) are reached by no coverage scenario, since none stops the
case between a decision that flips and its tick; the solver benches
`stop_at_flip_*` reach them in `make unit-solver`, which has no coverage
count.

## Not checked

No top-level scenario stops a case between a decision that flips and its
tick; the `restart` scenarios stop it at other points. The stop at a flip is
checked at the breaker logic and through the solver core's bus only.
