# Full place and route 24: the conduct-on count taken at once

Commit 3719863 is run 23's design with the breaker logic taking the
conduct-on count of a dropped flip's active state at the stop and a
non-flipping decision's at `FLIP`, through one adder. It is the RTL of main
at the landing. `make pnr` with `HEATMAP=1 SEEDS="1 2 3 4"`, the commands
of run 13, started 02:39 UTC beside run 23's last two seeds, the
full-length release checks and a CI run, and stopped at 04:05 for the
landing, after about 65 minutes of routing.

    TRELLIS_FF:   48191/  83640    57%
    TRELLIS_COMB: 63022/  83640    75%

## Routability

No seed converged in the time left.

| Seed | Iterations | Overused wires at the stop | Lowest (iteration) |
|---|---|---|---|
| 1 | 243 | 3,854 | 3,337 (234) |
| 2 | 173 | 5,825 | 5,590 (132) |
| 3 | 232 | 3,767 | 3,693 (207) |
| 4 | 246 | 4,050 | 3,668 (205) |

At about the same iteration count run 23's seeds stood between 1,800 and
4,200, so this run routes somewhat worse, though four seeds stopped this
early say little about convergence. `tools/congestion.py` on seed 4 at
iteration 227 (8,235 overused wire-uses) gives engine cores 26%, lanes
20%, breaker logic 16% (215 per thousand cells, still the densest unit),
engine sequencer 6%.

## Placement estimates

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_solver | 75 | 59.92 | 64.00 | 63.42 | 64.29 |
| clk_sdram | 100 | 84.31 | 88.07 | 90.33 | 104.03 |
| clk_eth_tx | 125 | 137.51 | 149.52 | 128.62 | 141.66 |
| sclk_tx | 100 | 111.68 | 121.37 | 124.60 | 117.48 |

The worst clk_solver paths in `placed_paths.txt` are the scheduler's
step-cycle compare into the breaker logic's decision enables (19.7 to 22.4
ns on every seed) and its run bit into the walk's `index` (21.0 and 23.7
ns). On seed 1 the run bit also reaches `conduct_on` through the count's
addend select (23.2 ns), which takes `RUN` so that a `CHECK` under a stop
adds the active state's count. Registering that select, and the flip
decision's loads of `arc_mask` and the count, would take both paths off
`RUN` and the loader's flags.

## Not checked

No routed clock figure, hold result, crossing bound or bitstream; the
sign-off fails for want of a routed report. `runs/pnr-24-placement.png` is
seed 4 after placement.
