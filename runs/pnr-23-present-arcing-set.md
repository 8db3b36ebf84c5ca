# Full place and route 23: the present step's arcing set

Commit 07059a4 is run 22's design with the breaker logic's `arc_stay` and
`arc_set` (the active state's set formed in `SEARCH`, and the present step's
set that `ARCING`, the zero record and the compensation unit's scan read).
`make pnr` with `HEATMAP=1 SEEDS="1 2 3 4 5"`, the commands of run 13,
started 23:06 UTC beside the full-length release checks, two CI runs and
the solver benches. Seeds 2, 4 and 5 were stopped at 02:29, once the
conduct-on change (run 24) was ready, and seeds 1 and 3 at 03:08.

    TRELLIS_FF:   48185/  83640    57%
    TRELLIS_COMB: 62907/  83640    75%

## Routability

No seed converged.

| Seed | Iterations | Overused wires at the stop | Lowest (iteration) |
|---|---|---|---|
| 1 | 872 | 2,114 | 1,426 (582) |
| 2 | 417 | 3,704 | 2,686 (342) |
| 3 | 1,142 | 1,477 | 1,015 (478) |
| 4 | 446 | 3,035 | 3,035 (446) |
| 5 | 436 | 3,062 | 2,667 (374) |

Seed 3 swung between about 1,000 and 2,450 overused wires from iteration
450 on, as run 21's seed 1 did. `tools/congestion.py` on seed 3 at
iteration 1,141 (2,996 overused wire-uses) keeps run 21's order: lanes 26%,
engine cores 20%, breaker logic 16% (82 per thousand cells, the densest
unit, 76 at iteration 408), engine pairs 7%.

## Placement estimates

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|
| clk_solver | 75 | 65.79 | 62.03 | 63.14 | 62.58 | 64.88 |
| clk_sdram | 100 | 90.83 | 86.95 | 90.92 | 88.04 | 85.85 |
| clk_eth_tx | 125 | 149.16 | 136.48 | 123.33 | 107.99 | 134.97 |
| sclk_tx | 100 | 112.57 | 109.94 | 137.93 | 111.00 | 115.34 |

clk_solver is 62.0 to 65.8 MHz against 65.5 to 69.3 in run 22. The worst
paths in `placed_paths.txt` are still the scheduler's step-cycle compare
and run bit into the breaker logic's enables (21.9 to 22.9 ns on seeds 2
and 3, the scheduler 20 to 50 rows away). New among them is the flip
decision into `arc_mask` (19.9 ns on seeds 2 and 3), which `FLIP` now loads
from `arc_stay` when it does not flip. The compensation unit's scan reads
`arc_set` across units in 11.0 and 12.8 ns (seeds 1 and 3, about the 290th and 200th
paths), inside the 13.3 ns period.

## Not checked

No routed clock figure, hold result, crossing bound or bitstream; the
sign-off fails for want of a routed report (`check_timing`, `check_crossings`).
`runs/pnr-23-placement.png` is seed 3 after placement.
