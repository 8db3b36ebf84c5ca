# Full place and route 20: kept bus copies

Commit fbd403c is run 19's design with the per-group bus stages, the lanes'
column capture, the engines' instruction and V-bus stages and the output
stages' element stages kept apart in synthesis (+1,743 flops, LUT4
unchanged). Seeds 1 and 2 ran with the commands of run 13 while run 19's
seeds 1 and 4 were still routing, and a third router took seed 1 with the
HeAP placer at a placement density of 0.7 (`--placer heap
--placer-heap-beta 0.7`) to see whether a sparser placement routes. The
overuse of runs 19 and 20 sat mostly in slice input and short wires
(`WIRE_TYPE_NONE`, V02, H02) of dense regions, which is what a lower
density would relieve.

    TRELLIS_FF:   48139/  83640    57%
    TRELLIS_COMB: 61991/  83640    74%

## Routability

No router converged. All three were ended by the landing.

| Router | Iterations | Overused wires at the stop | Lowest (iteration) |
|---|---|---|---|
| static, seed 1 | 1,408 | 722 | 513 (1,022) |
| static, seed 2 | 1,062 | 1,253 | 940 (948) |
| HeAP 0.7, seed 1 | 421 | 3,070 | 2,788 (237) |

The sparser HeAP placement routes worse than the static placer at the same
iteration count, so placement density alone is not the cause.
`tools/congestion.py` on static seed 1 at iteration 1,022:

| Unit | Overuse | Per 1k cells | Run 19 seed 1 per 1k |
|---|---|---|---|
| engine cores | 434 | 21 | 19 |
| lanes | 152 | 6 | 6 |
| engine array sequencer | 115 | 45 | 45 |
| breaker logic | 98 | 18 | 28 |
| SDRAM subsystem | 39 | 6 | 18 |
| compensation unit | 39 | 3 | 3 |

The engines now hold 42% of the overuse and their sequencer is the densest
unit. The four engine cores (23,315 cells with their sequencer) share the
band of multiplier row 58 with lanes 8 to 11.

## Placement estimates

| Clock | Target | Static seed 1 | Static seed 2 | HeAP 0.7 seed 1 |
|---|---|---|---|---|
| clk_solver | 75 | 55.66 | 54.09 | 57.96 |
| clk_sdram | 100 | 76.08 | 83.81 | 61.85 |
| clk_eth_tx | 125 | 137.51 | 133.71 | 149.41 |

The kept copies lower the clk_solver estimate from run 19's 59 to 63 MHz,
on three seeds of three. `tools/placed_paths.py` shows the same worst paths
as in run 19: they cross units through logic and do not run through the kept
copies. The scheduler-to-assembler and scheduler-to-demodulator paths are
registered on main since (1b144cf, 8066a02), not yet placed.

## Not checked

No routed clock figure, hold result, crossing check or bitstream.
`runs/pnr-20-placement.png` is static seed 1 after placement.
