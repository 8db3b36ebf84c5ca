# Full place and route 05: the present design does not route

Commit: e8af3c9, from a clean `git archive` of that commit (tails, fine
rotation, 35-bit port matrices with a second multiplier bank, lane size cut,
demodulator enabled). Commands: `flow/synth.sh`, then `flow/pnr.sh 1` to `4`
side by side (static placer with the lane floorplan, router2).

| Resource after packing | Used | Device | Fill |
|---|---|---|---|
| TRELLIS_COMB | 66,283 | 83,640 | 79% |
| TRELLIS_FF | 60,668 | 83,640 | 72% |
| DP16KD | 146 | 208 | 70% |
| MULT18X18D | 143 | 156 | 91% |

Every seed placed (700 s of annealing on seed 1). router2 reached its lowest
overuse near iteration 10 and then turned back up, as in run 04, so the runs
were stopped at iteration 17 or 18, about 25 minutes into routing.

| Seed | Lowest overused wires (iteration) | At the stop |
|---|---|---|
| 1 | 26,451 (9) | 39,941 |
| 2 | 25,324 (10) | 41,097 |
| 3 | 25,207 (10) | 39,901 |
| 4 | 22,682 (10) | 34,899 |

    Info: 	        TRELLIS_COMB:   66283/  83640    79%
    Info:     iter=10 wires=1534940 overused=22682 overuse=22965 archfail=NA
    Info:     iter=18 wires=1603048 overused=34899 overuse=35472 archfail=NA

Placement estimates:

| Clock | Target (MHz) | Seeds 1 to 4 (MHz) |
|---|---|---|
| clk_solver | 75 | 47.6, 53.9, 51.8, 50.8 |
| clk_sdram | 100 | 98.5, 94.0, 98.6, 99.9 |
| clk_eth_tx | 125 | 87.3, 112.3, 87.3, 96.9 |
| eth_rxc | 125 | 170.7, 162.8, 121.0, 155.8 |
| sclk_tx | 100 | 96.3, 81.3, 62.3, 89.6 |
| sclk_rx | 100 | 108.3, 105.9, 102.0, 118.3 |

## Cause and next step

The design is 2,000 LUTs and 8 multipliers larger than in run 04 (the tails
and the port-matrix bank), and routing fails the same way: congestion in the
lane quarters next to the links and output stages, at the multiplier input
pins and in the engines. The host link, which meets 166 MHz out of context,
is placed at 87 to 112 MHz here, so the whole-device placement is the limit,
not the units. The next changes are the shared rounder after the array
(about 4.9k LUTs), regions for the engines and the output stages, and a
review of which wide buses cross the device.

No routed timing, hold figure, crossing delay or bitstream exists for this
design. `pnr-05-placement.png` shows seed 4's placement (cells per tile).
