# Top-level testbench, digital inputs 01: reset DEBOUNCE, a shared line, an edge in the wait

Working tree on 553c1ed. The din scenario left three cases undriven
(`runs/release-checks-04.md`, Not checked): `DEBOUNCE` at its reset value, a
line enabled for two breakers and an edge in the wait for the initial state.
The solver core chapter gave the filter rule but not the two outcomes, so we
wrote them into its Digital lines and Case start sections and into the
interface's contention table before running anything:

- a line enabled in the fields of several breakers gives each of them the
  same latched edge, and each weighs the command in that decision by its own
  rules;
- the decisions of the wait take no latch, so an edge between `START` and
  the flip tick is taken by the decision for step 1.

`DEBOUNCE` is a sample period and the level needs four differing samples, so
at its reset value of 250 a pulse under 750 µs is always ignored and one over
1,000 µs is always taken. A pulse just over 250 µs is ignored as well. The
chapter now says so in these words.

What was added:

- `din-pulse LINE US` in the harness, which drives one line at an absolute
  time and needs no tick, and `din-wait CYCLE HEX`, which counts from the
  first tick after `START`. The harness now takes the sample period from the
  `DEBOUNCE` writes at the solver core and returns it to 250 at a
  solver-domain reset, and `din-setup` reads `DEBOUNCE` before writing it.
- In `din`, lines 8 to 11 high for 249, 251, 749 and 1,001 µs from 200 µs,
  before the host writes `DEBOUNCE`.
- The scenario `din_clearing` on the case `tests/cases/din_clearing` (the
  reference network with FLT closing and both line breakers opening in
  1.25 ms). Line 3 is FLT's close line and rises in the wait, and line 4 is
  the trip line of both BK1 and BK2. Its `protocol din_clearing` lines
  expect FLT's make at step 51 (the edge taken for step 1), the both-open
  slot asked for by one decision and six poles held at the parting, and no
  one-breaker slot.
- Three checks: debounce at the reset value of `DEBOUNCE`, input edge in the
  wait for the initial state, one input line enabled for two breakers. The
  last two find the step in which the RTL's contacts move and require it to
  be the command's step plus the breaker's `OPEN_STEPS` or `CLOSE_STEPS`.
- `make tb-din` runs `din` and `din_clearing`.

## Results

`TB_JOBS=2 make tb-din`, then `TB_JOBS=2 make tb-short`:

    PASS    debounce at the reset value of DEBOUNCE (DEBOUNCE 250 us, 249.000 us ignored, 251.000 us ignored, 749.000 us ignored, 1001.000 us taken after 800.793 us)
    40 passed, 0 failed
    PASS    breaker logic against the model (278 steps, timeline 51 load 2, 73 flip 2, 90 load 4, 140 flip 4, pole 0 at 226, pole 3 at 227)
    PASS    protocol din_clearing (10 expectations up to step 277)
    PASS    input edge in the wait for the initial state (1 commands from edges in the wait)
    PASS    one input line enabled for two breakers (1 rises that moved two breakers)
    inputs: line 3 rose in step 0 cycle 114, close of breaker 2 for step 1
    inputs: line 4 rose in step 89 cycle 864, trip of breaker 0 for step 90
    inputs: line 4 rose in step 89 cycle 864, trip of breaker 1 for step 90
    41 passed, 0 failed

| Scenario | Before | After | Simulated, wall |
|---|---|---|---|
| `din` | 39 of 39 | 40 of 40 | 19.1 ms, 119 s |
| `din_clearing` | | 41 of 41 | 11.3 ms, 68 s |
| `short`, `first_step`, `bank_overlapping_trips_short`, `line_closes_short`, `select_change` | 45, 33, 34, 34, 33 | 45, 33, 34, 34, 33 | |

The design meets all three outcomes, so no miss is listed. In `din` the
other 39 checks are as before, with the levels changing 18 times instead of
16 and every step from the trip to the flip back equal to the model. In
`din_clearing` every node voltage, injection and output code equals the
model in 278 steps, through the fault and the double parting, and the model
refused both breakers' trips for steps 92 (pending) and 198 (arcing), which
the RTL ignored as well.

## Seen to fail

Each copy was built with `TB_RTL` and its own `TB_BUILD`.

| Copy | Scenario | Result | First failure of the new check |
|---|---|---|---|
| `solver_dio` takes no sample before the first `DEBOUNCE` write | `din` | 38 passed, 2 failed | `line 11 pulse of 1001.000 us from 200.000 us left the level low, longer than four periods` |
| `DEBOUNCE` reset value 200 | `din` | 37 passed, 3 failed | `line 10 pulse of 749.000 us from 200.000 us moved the level, shorter than three periods`, and in the registers `DEBOUNCE reads 0xC8 before the write, expected 250` |
| an edge cleared by the first breaker that trips on it | `din_clearing` | 31 passed, 10 failed | `trip of breaker 1 from line 4 for step 90: RTL contacts parted at step none, due at 140` |
| the decisions of the wait take the latches | `din_clearing` | 30 passed, 11 failed | `close of breaker 2 from line 3 for step 1: RTL contacts made at step none, due at 51` |

With the last copy FLT never makes, so the trip of step 90 asks for a
pattern with the fault open and both line breakers open, which has no slot.
The configuration fault stops the decisions, and the shared-line check fails
as well. A wrong expected step in the scenario (`91 load 4`, with the load
at 90) failed `protocol din_clearing` on the present RTL.

## Not checked

- No command is taken at the reset value of `DEBOUNCE`: the four pulses come
  before `START`, on lines that no breaker enables.
- An edge before `START` on an enabled line. `solver_breaker` clears its
  latches only at reset and `END`, so such an edge is kept and given to step
  1. The harness gives it no command, and the specification does not say
  which is right.
- Two breakers with different operating times on one line, an input beside a
  host event for the same breaker, an edge inside a decision and a
  `DEBOUNCE` write while a line is being filtered.
- `din_clearing` is not among the coverage scenarios.
