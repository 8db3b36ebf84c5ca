# Full place and route 10: output-stage and demodulator register files in LUT RAM

Commit 441e975 (run 09's design plus the register files of the output stages
and the demodulator in distributed RAM), from a clean `git archive`.
Commands as in run 07, seeds 1 to 4 and then 5 to 8 side by side.

| Resource after packing | Run 09 | Run 10 |
|---|---|---|
| TRELLIS_COMB | 62,423 (74%) | 61,026 (72%) |
| TRELLIS_FF | 45,751 (54%) | 44,455 (53%) |
| DP16KD | 152 | 152 |
| MULT18X18D | 143 | 143 |

| Seed | Lowest overused wires | Iterations run | clk_solver placement estimate (MHz) |
|---|---|---|---|
| 1 | 2,815 | 221 | 55.73 |
| 2 | 4,817 | 154 | 45.62 |
| 3 | 6,529 | 80 | 55.51 |
| 4 | 1,948 | 316 | 58.26 |
| 5 | 8,650 | 48 | 58.75 |
| 6 | 8,793 | 48 | 57.55 |
| 7 | 7,816 | 53 | 51.27 |
| 8 | 1,208 | 263 | 55.51 |

    Info:     iter=25 wires=1275976 overused=10074 overuse=10125 archfail=NA

Seed 4 had 10,074 overused wires at iteration 25, against 12,815 for run 09's
best seed. From about 2,000 the count rose and fell by several hundred from
one iteration to the next, so no seed was converging, and the runs were
stopped for run 11, which was lower at equal iterations.

`pnr-10-placement.png` shows seed 4's placement (cells per tile).
