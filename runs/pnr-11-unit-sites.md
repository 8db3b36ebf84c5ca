# Full place and route 11: every unit's multipliers next to its logic, routed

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
cores in run 09. Seed 4 swung between about 650 and 1,700 overused wires
from iteration 250 to 600 and then came down, and routed at iteration 1,195
after 98 minutes of router2. Seed 3 routed at iteration 1,491 after 120
minutes. Seeds 1 and 2 were stopped at iterations 928 and 918 with 1,008 and
381 overused wires (lowest 86 and 351).

    Info:     iter=1195 wires=1298510 overused=0 overuse=0 archfail=0
    Info: Router2 time 5863.45s
    Info: Routing complete.

## Routed timing, seeds 4 and 3

`tools/check_timing.py flow/clocks.txt` on the routed log:

| Clock | Target (MHz) | Seed 4 (MHz) | Seed 3 (MHz) |
|---|---|---|---|
| clk_solver | 75 | 42.38 fail | 45.35 fail |
| clk_sdram | 100 | 97.01 fail | 80.65 fail |
| sclk_tx | 100 | 93.34 fail | 95.60 fail |
| clk_eth_tx | 125 | 129.33 pass | 127.67 pass |
| clk_eth_rx (eth_rxc) | 125 | 163.35 pass | 166.47 pass |
| sclk_rx | 100 | 100.99 pass | 88.71 fail |

Three crossings exceed the period of the faster clock: clk_solver to
clk_sdram 13.91 ns (bound 10 ns), clk_solver to clk_eth_tx 9.93 ns and
clk_sdram to clk_eth_tx 8.24 ns (bound 8 ns). Each starts at a domain reset
routed across the device into a crossing cell's reset or a reset
synchronizer (`rst_solver` routed 11.10 ns to the loader's command crossing
and 9.47 ns to the host link's solver-reset synchronizer). nextpnr
printed no hold violation. It stops on a failed clock, so no bitstream was
packed.

The clk_solver critical path (23.60 ns, 2.06 ns of logic) runs from the host
link's register address (`host_addr[0]`, 12.30 ns of routing across the
device) through the block decodes of the digital I/O, scheduler and breaker
register blocks into the breaker's read-data register:

    Info:   clk-to-q  0.46  0.46 Source eth.core.solver_agent.reg_addr_TRELLIS_FF_Q_2.Q
    Info:    routing  12.30  12.76 Net host_addr[0] (80,73) -> (52,18)
    Info:      setup  0.36  23.60 Source solver.breaker.reg_rdata_TRELLIS_FF_Q_31.LSR
    Info: 2.06 ns logic, 21.53 ns routing

sclk_tx's worst path is the link's own reset (`rst_sclk_tx`, 9.90 ns of
routing) and clk_sdram's is inside the host link's SDRAM agent.

On seed 3 the clk_solver critical path (22.05 ns, 1.29 ns of logic) starts
at the solve-shift copy of rounder pair 5, which drives pair 0's shifter
11.91 ns away, and continues through pair 1's coarse-shift decode into pair
4's rounder. Synthesis merged the six registered copies of the solve shift
into one and shared their decode between pairs, so the copies need to be
kept apart, and the shift, which changes only while `RUN` is clear, is a
multicycle path that needs its proof or assertion before it can be relaxed.
On that seed only clk_solver to clk_sdram fails among the crossings (14.12
ns against 10 ns).

The PLL input and the edge clocks take their dedicated routes
(`flow/pnr.sh` writes them with `tests/pins/clock_routes.py`):

    ROUTE clk25$TRELLIS_IO_IN X1/Y4/JREFCLK0_4 X0/Y4/4_-4_JPADDIA_PIO->1_0_JREFCLK0_4
    ROUTE clocks.clkop_sys X0/Y46/ECLKI_ECLKSYNC0 X2/Y46/-2_0_ECLKI0->-2_0_ECLKI_ECLKSYNC0
    Info:     trying dedicated routing for edge clock source eclk_tx

## Next steps

The host register bus and the reset nets are the first limits, and neither
needs to be fast: a register stage for the bus at each register block, and a
registered copy of each domain reset near every crossing cell, would take
the longest routes off the timed paths. The paths inside the units are not
yet seen, because these two come first.

`pnr-11-placement.png` shows seed 4's placement (cells per tile). Run 12
(ab40939, the engines' EBRs from rows 82 and 70 in turn) was stopped at
iterations 98 to 113 with 3,269 to 3,517 overused wires at best, no better
than run 11 at the same iterations; its floorplan change was reverted, so
`make pnr` uses the floorplan of this run.

Router1 on the same placements of seeds 1 to 4 was stopped after about 17
minutes of routing with 231,523 to 266,934 arcs still unrouted and falling by
only a few thousand a minute.

    Info:     143000 |    33049     109950 |  482   518 |    231523|      20.17    1004.89|

