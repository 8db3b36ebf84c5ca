# Full place and route 04: lanes floorplanned, still not routed

Source: the working tree of 19:57 on top of a2255c6 (snapshot with the lane
size cut of the next commit and an early state of the tail logic in the
compensation unit and assembler). Commands: `flow/synth.sh`, then
`flow/pnr.sh` per seed with the floorplan (`flow/floorplan.py`), one core
each, at most six at once.

| Resource after packing | Used | Device | Fill |
|---|---|---|---|
| TRELLIS_COMB | 64,295 | 83,640 | 77% |
| TRELLIS_FF | 59,135 | 83,640 | 70% |
| DP16KD | 141 | 208 | 68% |
| MULT18X18D | 135 | 156 | 87% |

The lane size cut took 69,567 TRELLIS_COMB to 63,196 on its own (a2255c6
with the three lane files). Twelve lanes and their array went from 22,675 to
15,682 LUTs.

## What happened

| Runs | Outcome |
|---|---|
| static placer, seeds 1 to 4 | placed in 8 to 14 minutes of annealing, where run 03 never legalised |
| router1, seeds 1 to 4 | stopped after 45 to 64 minutes with 157k to 261k of 304k connections unrouted |
| router2, seeds 1 to 5 | overused wires bottom out at 19.2k to 23.3k near iteration 10, then rise; stopped |
| HeAP placer, router2 | bottoms out at 52k overused wires |
| router2 with other weights, seed 2 | best run, 13,844 overused wires at iteration 113, falling about 500 per 10 iterations; stopped |
| lanes moved off the left 12 sites | worse (24.7k overused); reverted |
| one shared rounder pair after the array, 70% fill, seeds 1 and 2 | also turns back up after 13.6k to 14.1k overused wires |

No run finished routing, so there is no routed timing, hold figure, crossing
delay or bitstream, and the PLL input and edge-clock routes were not
confirmed in this run.

    Info: 	        TRELLIS_COMB:   64295/  83640    76%
    Info: Max frequency for clock            '$glbnet$clk_solver': 52.14 MHz (FAIL at 75.00 MHz)
    Info:     iter=113 wires=1451640 overused=13844 overuse=13921 archfail=NA

Placement estimates over all seeds:

| Clock | Target (MHz) | Placement estimate (MHz) |
|---|---|---|
| clk_solver | 75 | 48 to 56 |
| clk_eth_tx | 125 | 96 to 107 |
| clk_sdram | 100 | 90 to 105 |
| sclk_tx | 100 | 83 to 103 |
| sclk_rx | 100 | 88 to 127 |
| eth_rxc | 125 | 124 to 180 |

## Causes and fixes

The static placer legalises its RAM and multiplier group only when their
overlap falls below 15%. In run 03 the EBR overlap stayed at 16.7 to 18.1%.
`flow/floorplan.py` now binds the 96 lane multipliers and 72 lane EBRs
before placement, four lanes to each multiplier row and one quarter of the
row to each lane, and every seed placed.

Routing is congested in the leftmost lane quarter (lanes 0, 4 and 8) beside
the link and output stages, at the multiplier input pins and in the engines,
and a lower fill alone did not clear it. The whole solver core alone, with the
same floorplan, routes at 91.95 and 94.02 MHz against 100 MHz
(`flow/ooc_solver.sh`), with critical paths in the breaker's case start and
in the compensation unit's low-part multiplier (63 to 79% routing), so the
units themselves are not the limit. The next steps are the rounder shared
after the array (about 4.9k LUTs, which needs the compensation unit to read W
three cycles later), a placement of the engines and output stages away from
the lane quarters they now crowd, and a router run long enough to see whether
router2's slow descent ends.

`pnr-04-placement.png` shows the best seed's placement (cells per tile).
