# Full place and route 22: capture status held at a tick in RUN's falling cycle

Commit b2a37ab is run 21's design with the breaker logic's capture status
taken only at a tick while `RUN` is set (main at the landing carries the same
RTL). `make pnr` with `HEATMAP=1 SEEDS="1 2 3 4"`, the commands of run 13,
started 17:24 UTC beside run 21's seed 1, the full-length release checks and
a CI run, and stopped at 19:18 for the landing.

    TRELLIS_FF:   48172/  83640    57%
    TRELLIS_COMB: 62952/  83640    75%

## Routability

No seed converged in the time left.

| Seed | Iterations | Overused wires at the stop | Lowest (iteration) |
|---|---|---|---|
| 1 | 409 | 2,472 | 1,845 (354) |
| 2 | 338 | 2,547 | 2,327 (318) |
| 3 | 399 | 2,348 | 1,642 (377) |
| 4 | 315 | 3,220 | 2,630 (306) |

At the same iteration count run 21's seeds stood between 1,800 and 2,900,
so the two runs route alike. `tools/congestion.py` on seed 3 at iteration
406 gives the same order as run 21: engine cores 26%, lanes 21%, breaker
logic 16% (126 per thousand cells, the densest unit), engine array
sequencer 6% (113).

## Placement estimates

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_solver | 75 | 67.54 | 65.47 | 69.34 | 68.00 |
| clk_sdram | 100 | 81.42 | 98.50 | 81.42 | 86.45 |
| clk_eth_tx | 125 | 146.20 | 136.48 | 147.73 | 128.72 |
| sclk_tx | 100 | 108.25 | 112.57 | 114.40 | 111.88 |

The worst clk_solver paths are run 21's: on seed 3 the engines' request
data through the stage-word adder into `d_narrow10` (20.47 ns), the
scheduler's run bit into the breaker logic's position enables (19.89 ns,
rows 14 to 64) and the step-cycle compare into its event enables (19.71 ns),
and the register bus into the assembler's decode (19.51 ns).

## Not checked

No routed clock figure, hold result, crossing bound or bitstream, as in run
21. `runs/pnr-22-placement.png` is seed 3 after placement.
