# Full place and route 19: compensation unit in one block

Commit add91dc is ed2ab1f, the first design after run 18 with the breaker
logic's reset copy and the output sources, with the lane slots of
multiplier rows 34 and 58 packed from the left. The
compensation unit takes the right-hand twelve sites of row 34 and the last
four of row 58, each engine the four sites beside its lane in row 58, and
the lanes' EBRs the sites nearest their multipliers. In runs 17 and 18 the
compensation unit's multipliers sat in the gaps between lane slots over the
whole width of row 34 and in rows 10 and 58, and run 17's best router
iteration left its overuse among lanes 4 and 6 and those multipliers.
Commands as in run 13, seeds 1 to 4 side by side on their own.

    floorplan: 168 lane cells bound
    floorplan: 93 unit cells bound, 0 left to the placer

## Routability

No seed converged. Seeds 2 and 3 were stopped after about an hour of
routing to free cores for run 20, seeds 1 and 4 after 80 minutes.

| Seed | Iterations | Overused wires at the stop | Lowest (iteration) |
|---|---|---|---|
| 1 | 720 | 1,666 | 579 (488) |
| 2 | 325 | 2,105 | 2,009 (312) |
| 3 | 423 | 1,924 | 1,674 (258) |
| 4 | 511 | 1,590 | 1,175 (492) |

`tools/congestion.py` on seed 1 at iteration 488:

| Unit | Overuse | Per 1k cells | Run 18 seed 4 per 1k |
|---|---|---|---|
| engine cores | 397 | 19 | 39 |
| lanes | 155 | 6 | 23 |
| breaker logic | 144 | 28 | 67 |
| engine array sequencer | 116 | 45 | 64 |
| SDRAM subsystem | 112 | 18 | 22 |
| compensation unit | 40 | 3 | 22 |

The compensation unit has left the list of dense units. The engines now
hold a third of the overuse.

## Merged copies

The placement showed why the engines and lanes are dense. Synthesis had
merged registers that each unit copies from a shared bus, so one copy drove
every unit's logic across the device:

- group 0's coefficient and injection bus stages fed all twelve lanes, with
  sinks up to 133 tiles away;
- lane 0's `x_hold` and column flags fed the multiplier inputs of its whole
  group across the row;
- engine 0's instruction register `ir`, its pipeline controls and its V-bus
  write stage drove all four engines;
- `out_stage1`'s element stage drove both output stages.

fbd403c keeps these copies apart and `tools/check_kept_copies.py` checks
them (run 20).

## Placement estimates and paths

| Clock | Target | Seeds 1 to 4 |
|---|---|---|
| clk_solver | 75 | 61.39, 63.18, 59.08, 61.80 |
| clk_sdram | 100 | 86.73, 85.89, 89.72, 93.65 |

`tools/placed_paths.py` (280ad28) on the placements ranks the long paths
that routing never reached. On seed 1 the worst clk_solver paths cross
units through logic: the loader writer's lane register from the breaker
logic's `flip_next` through `bank_flip`, `load_abort` and the load FIFO's
empty flag (about 10 LUTs between units 55 columns apart), the assembler
from the scheduler's `step_tick` through the solve column, and the input
FIFO's read from the scheduler's phase through the demodulator.

## Not checked

No seed routed, so there is no routed clock figure, hold result, crossing
check or bitstream from add91dc. `runs/pnr-19-placement.png` is seed 1
after placement.
