# Full place and route 17 and 18: kept lane data and register-bus copies

Run 17 is 553c1ed, run 15's design with each lane's coefficient write data
kept apart and the input link's `link_up` and the loader's `case_running`
registered before their synchronizers. Run 18 is d7bf326, which adds a
registered copy of the solver register bus for the scheduler, the supervisor
and the breaker logic, a register stage on the SDRAM-domain bus, registered
bulk-request checks and a local copy of the host link's peer resets in its
engine. Both were started from an empty folder with the commands of run 13
and `HEATMAP=1`, seeds 1 to 4 side by side, run 18 about an hour after run 17,
so eight routers and the release runs shared the 15 cores.

    run 17  TRELLIS_FF: 46006/83640 55%   TRELLIS_COMB: 61173/83640 73%   DP16KD: 152/208   MULT18X18D: 145/156
    run 18  TRELLIS_FF: 46178/83640 55%   TRELLIS_COMB: 61201/83640 73%   DP16KD: 152/208   MULT18X18D: 145/156

`tools/check_kept_copies.py` passes on both netlists (12 of 12 lanes keep
their 12 address and 36 data flops, and in run 18 each of the three bus
copies keeps 50 flops of its own). It fails on run 17's netlist for the bus
copies, which that tree does not have, and on run 18's netlist with two
copies' bits merged by hand.

## Routability

Neither run routed a seed. Router2 does not converge: the overuse falls to a
few hundred wires and then rises again. Run 18 was stopped at 06:07 UTC and
run 17 at 06:12 UTC, after about 5 and 4 hours of routing, so that the
landing's checks had the machine.

| Run | Seed | Iterations | Overused wires at the stop | Lowest (iteration) |
|---|---|---|---|---|
| 17 | 1 | 1,501 | 638 | 254 (1,430) |
| 17 | 2 | 1,982 | 1,358 | 120 (932) |
| 17 | 3 | 1,748 | 636 | 269 (866) |
| 17 | 4 | 1,071 | 2,282 | 1,181 (495) |
| 18 | 1 | 953 | 1,467 | 1,379 (951) |
| 18 | 2 | 1,194 | 1,908 | 1,049 (875) |
| 18 | 3 | 926 | 1,098 | 1,004 (923) |
| 18 | 4 | 1,353 | 2,117 | 865 (1,132) |

    run 17 seed 2: Info:     iter=932 ... overused=120
    run 17 seed 2: Info:     iter=1982 ... overused=1358

Run 15 needed 1,792 and 3,042 iterations on its two routed seeds and run 14
906 and 1,060, so routability has fallen with every run since run 13, which
routed all four seeds.

## Placement estimates

The placer's estimates after placement, before any routing:

| Clock | Target | Run 17 seeds 1 to 4 | Run 18 seeds 1 to 4 |
|---|---|---|---|
| clk_solver | 75 | 61.85, 62.12, 63.24, 64.69 | 60.00, 59.67, 61.85, 60.51 |
| clk_sdram | 100 | 88.71, 102.13, 93.20, 92.72 | 98.50, 99.96, 102.13, 98.31 |
| clk_eth_tx | 125 | 115.18, 118.02, 125.38, 111.48 | 114.19, 115.13, 114.19, 114.19 |

The register stages of run 18 raise the SDRAM estimate on three seeds and do
not move the solver estimate, whose worst paths are not printed before
routing. A placement-only run of run 18's seed 2 with `--no-route` writes an
empty timing report, so it gave no paths either.

## Congestion

`tools/congestion.py` on the latest heatmaps:

| Unit | Run 17 seed 3, iteration 1,241 | Run 18 seed 4, iteration 852 |
|---|---|---|
| engine cores | 375 (18 per 1k cells) | 806 (39) |
| lanes | 331 (13) | 598 (23) |
| breaker logic | 269 (51) | 348 (67) |
| compensation unit | 198 (17) | 255 (22) |
| engine array sequencer | 131 (52) | 160 (64) |
| SDRAM subsystem | 74 (13) | 142 (22) |

The breaker logic and the engines' sequencer are the densest units. The
breaker logic keeps its host tables (64 map entries of 62 bits, 48 poles, 16
breakers, 32 events) in LUTs and flops and reads them through wide
multiplexers in its decision walk. The multipliers leave the placer little
choice: the device has three rows of 52, the lanes take 32 of each row and
the thirteenth lane's reserve 8 more, so the engines' 16, the compensation
unit's 16 and the analog I/O's multipliers fill the gaps between the lane
slots, and the compensation unit's multipliers and flops spread over the
whole width of the device in run 17 (x from 4 to 119).

## Solver core out of context

`flow/ooc_solver.sh` (router1, 100 MHz) routes the whole solver core in
about ten minutes. At d7bf326, seed 1 reached 97.77 MHz, limited by the
breaker logic's reset copy, placed 44 columns and 42 rows from its decision
logic, through four LUTs into the event flags' LSR. With a registered reset
copy for the decision state machine (a43d256) the core reaches 99.03 and
90.49 MHz on seeds 1 and 2, limited by the injection assembler's unregistered
RAM output into an adder (5.05 ns clock-to-out) and by the compensation
unit's multipliers placed far from their flops. An earlier run of the whole
core, at a74303c, had a placement estimate of 70.9 MHz.

## Next

- Move the breaker logic's tables into block RAM with a registered read in
  its walk, which takes the densest unit's multiplexers out of the fabric.
- Bind the compensation unit's and the engines' multipliers to neighbouring
  sites in the floorplan, as the lanes' are.
- Route one image's four seeds at a time, so that its routers do not share the
  cores with a second run.

## Not checked

No seed of either run reached a routed timing report, so there is no
routed clock figure, hold result, crossing check or bitstream from 553c1ed or
d7bf326. The changes of a43d256 (reset copy) and later were not placed and
routed in the full image. `runs/pnr-17-placement.png` is run 17's seed 2
after placement.
