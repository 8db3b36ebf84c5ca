# PPS discipline 01: lock, holdover and re-lock at full length

Working tree on 6ec61b2. Command: `tests/solver/run_pps.sh` (part of
`make tb-pins BUILD=build`), 3.4 minutes on one core for the three cases.
`pps_bench` is the solver core's PPS synchronizer and `solver_sched` with their
default parameters, so a PPS second is 75 million cycles and the window is
7,500 cycles. The specification states no oscillator tolerance, so the cases
use the 100 ppm that the window implies, less two cycles.

    tb_pps: fast: PPS period error +99.970 ppm (+7497.75 cycles), steps 1874 to 1876
    tb_pps: fast: tick offset from each edge, real, holdover and returning: 16 2 0 -1 0 0 1 1 1 27 0 0 1
    tb_pps: fast: FREQ_TRIM 7498 when locked, holdover offsets 1 1 1
    tb_pps: slow: tick offset from each edge, real, holdover and returning: 16 -2 1 -1 1 0 0 -1 -1 449 0 0 -1
    tb_pps: slow: FREQ_TRIM -7498 when locked, holdover offsets 0 -1 -1

| Case | Steps (cycles) | Tick from the locked edges | Ticks per locked second | Holdover, 3 s | Re-lock |
|---|---|---|---|---|---|
| fast, +99.97 ppm | 1,874 to 1,876 | -1 to 0 cycles from edge 3 on | 40,000 | 1 cycle from each lost edge, 40,000 ticks a second | pulled 27 cycles, then 0 to 1 |
| slow, -99.97 ppm | 1,873 to 1,876 | -1 to 1 | 40,000 | 0 to -1 cycles | pulled 449 cycles, then 0 to -1 |
| nominal, 0 ppm | 1,874 to 1,876 | 0 | 40,000 | 0 cycles (2 s) | pulled 900 cycles, then 0 |

All 15 checks pass. The first edge of every case is a search that pulls its
16 cycles of phase in at one cycle a step, and `FREQ_TRIM` is set from the
second edge, whose phase error is the first second's frequency error modulo a
step.

The first run of the slow case failed `phase error by the specification's
rule` at the first returning edge, taken at step cycle 1,425: `PHASE_ERROR
-449, rule -450`. The bench had taken `len` as 1,875, but that step had 1,874
cycles, so the design was right and the rule is `c - len` with the step's own
length. The bench now takes `len` from the ticks around the edge.

Each check was seen to fail on a copy of `solver_sched.v`: the frequency trim
with its sign turned (lock, holdover and re-lock fail, 40,008 ticks in a
lost second), the trim cleared on entering holdover (holdover and re-lock),
the phase error taken against 1,875 cycles (the phase rule, slow case),
holdover without the return to search (holdover and re-lock, `STATUS` reads 7)
and the frequency trim added twice (steps of 1,878 cycles, and 39,996 ticks a
second).

Not run: an oscillator at exactly 100 ppm, where the one-cycle sampling can
take a period out of the window, PPS jitter, and the discipline through a
`clk_solver` reset.
