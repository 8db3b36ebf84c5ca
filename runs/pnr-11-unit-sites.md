# Full place and route 11: every unit's multipliers next to its logic

Commit 06b3e41, the netlist of run 10 with `flow/floorplan.py` now binding the
engines', compensation unit's, output stages' and demodulator's multipliers
and the engines' EBRs (91 cells) besides the 168 lane cells. Commands:
`flow/pnr.sh 1` to `8` with router2's alternate weights, then seeds 1 to 4
again with router1 (`ROUTER=router1`), side by side.

    floorplan: 168 lane cells bound
    floorplan: 91 unit cells bound

Each engine core takes the free multiplier sites of one quarter of row 58 and
EBR sites in the same quarter of row 82, the compensation unit the free
multiplier sites of row 34 from the right, and the output stages and the
demodulator those of row 10 next to their links.

| Seed | Router2 lowest overused wires | Iterations run | Placement estimate clk_solver / clk_sdram / clk_eth_tx (MHz) |
|---|---|---|---|
| 1 | 1,612 | 239 | 53.92 / 69.71 / 115.13 |
| 2 | 1,264 | 255 | 49.38 / 72.96 / 113.28 |
| 3 | 1,291 | 289 | 51.19 / 73.72 / 109.75 |
| 4 | 600 | 362 | 52.15 / 92.02 / 110.61 |
| 5 | 5,936 | 54 | 52.12 / 81.39 / 108.77 |
| 6 | 5,353 | 57 | 51.00 / 82.82 / 113.28 |
| 7 | 5,891 | 54 | 51.02 / 82.82 / 114.19 |
| 8 | 6,994 | 44 | 46.92 / 87.45 / 114.19 |

    Info:     iter=25 wires=1266510 overused=9512 overuse=9560 archfail=NA

At iteration 25 seed 4 had 9,512 overused wires (run 10: 10,074), and by
iteration 100 every seed of 1 to 4 was 25 to 30% below run 10. The heatmap
of seed 1 at iteration 236 spreads the remaining 5,083 overused wire-uses
evenly: no unit is above 125 per 1,000 cells, against 292 for the engine
cores in run 09. Seed 4 reached 600 and then swung between about 650 and
1,700 overused wires, so router2 did not finish on any seed.

Router1 on the same placements of seeds 1 to 4 was stopped after about 17
minutes of routing with 231,523 to 266,934 arcs still unrouted and falling by
only a few thousand a minute.

    Info:     143000 |    33049     109950 |  482   518 |    231523|      20.17    1004.89|

