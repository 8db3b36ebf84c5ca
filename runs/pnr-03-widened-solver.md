# Full place and route 03: the widened solver does not route in time

Commit: bec66c5, from a clean `git archive` of that commit (35-bit lane
injections, solver control with pole_zero, engines before STZ per engine and
before the port map). Commands: `flow/synth.sh`, then `flow/pnr.sh` per seed.

| Resource after packing | Used | Device | Fill |
|---|---|---|---|
| TRELLIS_COMB | 68,081 | 83,640 | 81% |
| TRELLIS_FF | 56,221 | 83,640 | 67% |
| DP16KD | 138 | 208 | 66% |
| MULT18X18D | 135 | 156 | 86% |

The current design (a9134f4, with the port map) packs to 69,631
TRELLIS_COMB (83%).

## What happened

| Seed | Placer, router | Outcome |
|---|---|---|
| 1, 2 | static, router1 | still legalising after 65 minutes, stopped |
| 3 | static, router2 | still legalising after 40 minutes, stopped |
| 4 | HeAP, router2 | placed in 1,523 s (HeAP 402 s, then annealing 1,121 s); 92,212 overused wires after seven router2 iterations, stopped |
| 1, 2 | HeAP, router2 | placed (HeAP 750 s and 705 s, then annealing); 83,067 and 85,440 overused wires after six and four iterations, stopped |

The static placer converged at 68% fill in run 02 but kept cycling between
spreading and chain updates at 81%, so HeAP was started on the other seeds.
router2 did not reduce the overuse from one iteration to the next, so the
design does not route at this fill without a floorplan or fewer cells.
After placement, seed 4 estimates:

| Clock | Target (MHz) | Placement estimate (MHz) |
|---|---|---|
| clk_solver | 75 | 50.63 |
| clk_sdram | 100 | 81.65 |
| sclk_tx | 100 | 125.88 |
| clk_eth_tx | 125 | 68.23 |
| clk_eth_rx | 125 | 127.02 |
| sclk_rx | 100 | 131.22 |

## Cause and next step

The 35-bit injections doubled the lane multipliers and took the lanes from
about 14k to 21.7k LUTs, which put the device past 80% fill. The estimates
are lower than run 02 on every clock, and routing congestion is the main
cost. The next step is to cut the lanes' size (share one 64-bit drain
shifter between lanes, about 600 LUTs a lane) and to floorplan the lanes
along the multiplier rows as the plan intends.

`pnr-03-placement.png` shows seed 4's placement (cells per tile).
