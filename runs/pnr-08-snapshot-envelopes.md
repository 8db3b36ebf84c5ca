# Full place and route 08: snapshot envelopes, closer but not routed

Commit 7a58518 (shared rounders, output stages reading snapshot memories,
case start at the first flip), from a clean `git archive`. Commands as in run
07: `flow/synth.sh`, `flow/pack.sh`, `flow/pnr.sh 1` to `4` side by side
(static placer, lane floorplan, router2 alternate weights, heatmap on seed 1).

| Resource after packing | Run 07 | Run 08 |
|---|---|---|
| TRELLIS_COMB | 62,506 (74%) | 60,149 (71%) |
| TRELLIS_FF | 59,372 (70%) | 58,663 (70%) |
| DP16KD | 146 | 152 |
| MULT18X18D | 143 | 143 |

| Seed | Lowest overused wires | Iterations run | clk_solver placement estimate (MHz) |
|---|---|---|---|
| 1 | 8,110 | 165 | 52.73 |
| 2 | 11,582 | 108 | 49.25 |
| 3 | 6,394 | 205 | 42.20 |
| 4 | 16,058 | 68 | 50.30 |

    Info:     iter=171 wires=1405153 overused=7137 overuse=7161 archfail=NA

The runs were stopped after two hours of routing, once run 09 was ahead of
them at equal iterations. At iteration 25 seed 3 had 13,679 overused wires,
against 21,581 for run 07's best seed.

## Cause and next step

The snapshot memories removed the output stages' bus fan-out. The heatmap
of seed 1 counts 37,168 overused wire-uses at iteration 16, against 48,951
for run 07 at iteration 21, with the output stages at 510 and 599 overused
wire-uses per 1,000 cells (854 and 962 in run 07). The lanes (25.6%) and the
engine cores (20.7%) now carry most of it, and the demodulator is the
hottest unit per cell (626). Seed 3 reached 6,394 and then rose again, so
router2 was still not converging.

The next two changes are the lane accumulators in LUT RAM (run 09), which
take about 13,000 flip-flops out of the dense lane rows, and the register
files of the output stages and the demodulator in LUT RAM (run 10).

`pnr-08-placement.png` shows seed 3's placement (cells per tile).
