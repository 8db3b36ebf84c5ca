# Full place and route 15: shift copies and a reset copy per block

Commit ef16600: run 14's design with a kept solve-shift copy per row group
and rounder pair and a PORT_SHIFT copy for the arcing rounder (shift writes
refused while `RUN` is set), a reset copy per block in the SDRAM unit (87
copies in the image, 174 flops) and the host link, the parser's descriptors
without a reset in their enables, a registered port select in the SDRAM
arbiter, whole input frames in the input FIFO and the host-activity wiring.
Commands as in run 13, seeds 1 to 4 side by side with `HEATMAP=1`.

    TRELLIS_FF:   45407/  83640    54%
    TRELLIS_COMB: 60533/  83640    72%
    DP16KD:         152/    208    73%
    MULT18X18D:     145/    156    92%

## Routability

| Seed | Router2 iterations | State |
|---|---|---|
| 1 | 3,042 | routed, router2 187 min |
| 2 | 1,792 | routed, router2 130 min |
| 3 | 1,795 | routing at 00:34 UTC, 692 overused wires |
| 4 | 1,539 | routing at 00:34 UTC, 836 overused wires |

    seed 2: Info:     iter=1792 wires=1302000 overused=0 overuse=0 archfail=0
    seed 2: Info: Router2 time 7780.21s

Run 14's two routed seeds needed 906 and 1,060 iterations. Runs 15 and 16
shared the machine until 22:51 UTC, when run 16 (2942434, the same fixes with
the review, tail and digital-input changes) was stopped at about 200
iterations because it could not finish before this record was written, so
the times are longer than the iterations alone would give.

## Routed timing

| Clock | Target (MHz) | Run 13 seed 1 / 2 | Run 14 seed 1 / 4 | Run 15 seed 1 / 2 |
|---|---|---|---|---|
| clk_solver | 75 | 56.79 / 38.93 | 46.84 / 58.62 | 56.15 / 55.75 |
| clk_sdram | 100 | 74.79 / 70.02 | 66.93 / 86.85 | 99.79 / 92.33 |
| sclk_tx | 100 | 120.96 / 134.43 | 132.21 / 124.50 | 133.07 / 126.98 |
| clk_eth_tx | 125 | 104.95 / 118.40 | 114.80 / 145.79 | 119.60 / 125.49 |
| clk_eth_rx | 125 | 173.76 / 184.74 | 157.85 / 154.80 | 160.88 / 180.90 |
| sclk_rx | 100 | 127.47 / 131.16 | 129.22 / 134.32 | 111.04 / 116.33 |

No hold violation was reported on any routed seed.

## Worst paths

The merged shift copies, the SDRAM port select and the host link's reset
fan-out are gone from the worst paths. What is left:

    clk_solver seed 2: fabric.unit[0].bus -> solver.breaker.map_valid CE   1.92 ns logic, 16.02 ns routing
    clk_sdram seed 2:  ctrl.pad_ba -> a register-block write enable          1.92 ns logic,  8.91 ns routing
    clk_eth_tx seed 2: rx_crossing.rd_word -> parser.byte_is_06             1.29 ns logic,  6.68 ns routing (met)
    clk_solver seed 1: lane[0].write_data -> lane[2].ebr[5] DIA8            0.66 ns logic, 17.15 ns routing
    clk_sdram seed 1:  bulk_agent.bulk_write -> sdram.core.bulk.address CE  2.52 ns logic,  7.50 ns routing
    clk_eth_tx seed 1: solver_reset_seen sync -> engine.reply_put_addr LSR  1.44 ns logic,  6.92 ns routing

On seed 1 synthesis has merged the lanes' coefficient write data the way it
merged their write addresses before run 14: lane 0's flops drive lane 2's
EBR data inputs across the device (lanes 1 to 11 kept none of their 36
flops). `flow/synth.sh` now keeps each lane's `write_data` as it keeps
`write_addr`, and `tools/check_kept_copies.py` checks both: it fails on this
run's netlist and passes on the next synthesis (12 of 12 lanes keep 36
flops). That change has not been placed and routed.
The host link's `solver_reset_seen` synchronizer output still resets the
engine's reply pointer across the unit, and should take a local copy.

The solver core's register block copy of the bus drives the breaker logic's
map-table write enables across the core, which sits in the most congested
part of the device (below). The next run should register the register-bus
decode inside the breaker logic and the SDRAM register block, so the bus copy
drives one flop per target.

## Congestion

`tools/congestion.py` on seed 3 at iteration 913 (2,396 overused wire-uses):
the lanes hold 22% of the overuse, but the densest units are the solver
core's control blocks: supervisor 75, scheduler 70 and breaker logic 67
overused wire-uses per thousand cells, against 21 for the lanes. The run
needed 1,792 router2 iterations on seed 2, against 906 to 1,060 for run 14's
two routed seeds.

## Crossing check

The check in the run's own tree is the earlier one and fails. The present
`tools/check_crossings.py` (from 9493705 on) on seed 1's and seed 2's reports maps all 82
crossings on 329 pins and parses 53,127 of 53,127 report nets. Every crossing
is inside its bound; it fails on two that reach their synchronizer through
logic, the input link's `link_up` and `case_running`. Both are registered
from ca91f2d on: in the synthesized netlist of that tree each
synchronizer's first flop takes its D straight from a flop of the source
domain (`in_link.core.link_up`, `sdram.case_running_solver`), which has not
yet been placed and routed. The two reset synchronizers of the
host-activity crossing were added to `flow/crossings.txt` after this run.

## Placement

`runs/pnr-15-placement.png` is seed 2, the first to route.
