# Full place and route 09: lane accumulators in LUT RAM

Commit 99a403d (run 08's design plus the lane accumulators in distributed
RAM), from a clean `git archive`. Commands as in run 07, seeds 1 to 4 and then
5 and 6 side by side.

| Resource after packing | Run 08 | Run 09 |
|---|---|---|
| TRELLIS_COMB | 60,149 (71%) | 62,423 (74%) |
| TRELLIS_FF | 58,663 (70%) | 45,751 (54%) |
| DP16KD | 152 | 152 |
| MULT18X18D | 143 | 143 |

| Seed | Lowest overused wires | Iterations run | clk_solver placement estimate (MHz) |
|---|---|---|---|
| 1 | 6,940 | 139 | 52.80 |
| 2 | 10,648 | 81 | 54.02 |
| 3 | 6,694 | 141 and on | 55.51 |
| 4 | 8,918 | 98 | 51.08 |
| 5 | 12,435 | 37 | 51.83 |
| 6 | 10,165 | 51 | 45.92 |

    Info:     iter=25 wires=1315170 overused=12815 overuse=12931 archfail=NA

At equal iterations run 09 was 5 to 20% below run 08 (seed 3 at iteration
25: 12,815 against 13,679), although the logic cells rose by 2,300, because
each 16 x 32 RAM fills six of them. The lanes fell to 100 overused
wire-uses per 1,000 cells (270 in run 08).

## Cause and next step

The heatmap of seed 1 at iteration 77 puts 31.6% of the overuse on the
engine cores, 14% on the output stages and 4.7% on the demodulator, and the
most overused wire types are the slices' own input wires (2,691) and the
vertical length-2 wires (2,207). The placement dump shows why the vertical
wires fill: the static placer put engine multipliers in rows 10 and 34 while
the engine logic sat near row 82, the demodulator's multipliers in row 58
while its logic sat near row 24, and the four engine cores together in the
bottom-left quarter. Run 10 takes the output-stage and demodulator register
files into LUT RAM, and run 11 binds every unit's multipliers near its logic
and spreads the engine cores over the four quarters of the bottom rows.

`pnr-09-placement.png` shows seed 3's placement (cells per tile).
