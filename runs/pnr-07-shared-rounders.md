# Full place and route 07: shared rounders alone do not route

Commit 9cac102 (lanes sharing one rounder per pair, before the output-stage
and case-start changes), from a clean `git archive`. Commands:
`flow/synth.sh`, `flow/pack.sh`, then `flow/pnr.sh 1` to `4` side by side
(static placer, lane floorplan, router2 with its alternate weights, heatmap on
seed 1).

| Resource after packing | Run 05 (e8af3c9) | Run 07 |
|---|---|---|
| TRELLIS_COMB | 66,283 (79%) | 62,506 (74%) |
| TRELLIS_FF | 60,668 (72%) | 59,372 (70%) |
| DP16KD | 146 | 146 |
| MULT18X18D | 143 | 143 |

Every seed placed in about 15 minutes. Router2 descended slowly and was
stopped after 59 to 74 iterations (45 minutes of routing), once run 08 had
shown a faster descent.

| Seed | Lowest overused wires | clk_solver placement estimate (MHz) |
|---|---|---|
| 1 | 20,470 | 55.30 |
| 2 | 20,560 | 42.46 |
| 3 | 17,491 | 45.04 |
| 4 | 17,484 | 55.51 |

    Info:     iter=69 wires=1441403 overused=18460 overuse=18605 archfail=NA

## Cause

The 3,800 LUTs the shared rounders removed did not change the descent: run 04
(77% fill) had about 20,000 overused wires at iteration 25 and run 07 (74%)
had 21,581. `tools/congestion.py` on seed 1 at iteration 21 still put the
output stages at 854 and 962 overused wire-uses per 1,000 cells, against 385
for the lanes, and the worst 8 x 8 tile blocks sat in the left half between
the output links, the output stages, the demodulator and lanes 4 to 10. The
output-stage change of the next commit (snapshot memories) is therefore
what run 08 tests.

`pnr-07-placement.png` shows seed 4's placement (cells per tile).
