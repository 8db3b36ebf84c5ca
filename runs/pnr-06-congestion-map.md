# Place and route 06: where the present design congests

Commit: 48e2f71 (the design of run 05 plus the demodulator changes of
abeb4b2), from a clean `git archive`. Commands: `flow/synth.sh`, then
nextpnr-ecp5 as in `flow/pnr.sh` on seed 4 with the default router2 weights,
`--router2-heatmap` and `flow/dump_placement.py` before routing. The run
repeats run 05's seed 4 exactly (22,682 overused wires at iteration 10,
clk_solver placement estimate 50.81 MHz) and was stopped at iteration 13.

    Info:     iter=10 wires=1534940 overused=22682 overuse=22965 archfail=NA
    Info: Max frequency for clock            '$glbnet$clk_solver': 50.81 MHz (FAIL at 75.00 MHz)

`tools/congestion.py` shares each tile's overuse at iteration 10 among the
cells placed in the 3 x 3 tiles around it:

| Unit | Share of overuse | Cells | Overuse per 1,000 cells |
|---|---|---|---|
| lanes (12) | 32.1% | 47,066 | 312 |
| engine cores (4) | 18.4% | 20,050 | 419 |
| output stage 1 | 9.3% | 5,568 | 759 |
| output stage 0 | 8.8% | 4,778 | 840 |
| compensation unit | 4.5% | 11,753 | 173 |
| SDRAM subsystem | 4.2% | 6,587 | 293 |
| host link | 3.7% | 8,142 | 207 |
| engine array (sequencer, shared registers) | 2.8% | 1,435 | 890 |
| demodulator | 2.3% | 2,737 | 377 |
| input link | 2.1% | 1,162 | 826 |

The nets with most overuse, indices folded:

| Net | Overuse |
|---|---|
| `out_stage#.enable_*` (envelope hold logic) | 3,646 |
| `demod.out_zero_#_*` | 1,066 |
| `vbus_v#[]` | 983 |
| `out_link#.sample_fifo.rd_accept_*` | 851 |
| `lane[].lane.write_data[]` | 824 |
| `host_wdata[]` | 798 |
| `lane[].lane.x_hold[]` | 758 |
| `solver.datapath.vbus_rd_*` | 709 |
| `solve_shift[]` | 428 |

## Cause and fixes

Overuse is spread over the whole device, but two small units stand out. The
output stages hold 8% of the cells and 18% of the overuse. Each of their 16
channel registers compares and muxes the 72-bit V bus and the 36-bit
element-current bus, so those buses fan out to 32 channel registers and the
logic around them is the densest of the design. The engine array's shared
sequencer is as hot per cell. The lanes carry the largest share because they
are the largest unit, and 60% of a lane's LUTs are its own rounder, busy 10
cycles a drain.

The fixes that follow are an output stage whose envelopes are read from
snapshot memories written by the buses (one read a cycle, as the channels
are read), lanes that share one rounder per pair with the second lane
drained one ring revolution later, and router2's alternate weights, which
took run 04 from about 19,000 to 13,844 overused wires.
