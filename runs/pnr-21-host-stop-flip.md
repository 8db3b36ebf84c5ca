# Full place and route 21: the host stop that drops a decided flip

Commit 4b32201 is the first image with the breaker logic's map choice (the
lowest pole set holding the poles still conducting), the capture select
copies, the `PHASE_STEP` refusal, the RGMII receive delays and the host stop
that drops a flip decided for the coming tick. `make pnr` with
`HEATMAP=1 SEEDS="1 2 3 4 5"`, the commands of run 13, started 14:38 UTC.

    TRELLIS_FF:   48172/  83640    57%
    TRELLIS_COMB: 62969/  83640    75%
    DP16KD:         152/    208    73%
    MULT18X18D:     148/    156    94%

Seeds 2 to 5 were stopped at 17:22 to give their cores to run 22
(b2a37ab, the same design with the capture status held at a tick in the
cycle `RUN` falls). Seed 1 ran on until the landing.

## Routability

No seed converged.

| Seed | Iterations | Overused wires at the stop | Lowest (iteration) |
|---|---|---|---|
| 1 | 1,043 | 2,155 | 1,031 (719) |
| 2 | 583 | 2,096 | 1,538 (497) |
| 3 | 612 | 2,274 | 1,432 (428) |
| 4 | 584 | 2,027 | 1,446 (489) |
| 5 | 519 | 2,152 | 1,868 (498) |

`tools/congestion.py` on seed 1 at iteration 719 (2,062 overused
wire-uses):

| Unit | Overuse | Share | Per 1k cells | Run 20 seed 1 per 1k |
|---|---|---|---|---|
| engine cores | 506 | 24.5% | 25 | 21 |
| lanes | 490 | 23.8% | 18 | 6 |
| breaker logic | 287 | 13.9% | 48 | 18 |
| engine array sequencer | 147 | 7.2% | 56 | 45 |
| lane pairs (shared rounders) | 129 | 6.3% | 19 | |
| SDRAM subsystem | 105 | 5.1% | 16 | 6 |

Run 20 was read at iteration 1,022, so its figures are lower for every
unit. The breaker logic, with the map choice placed for the first time, is
now as dense as the engines' sequencer.

## Placement estimates

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|
| clk_solver | 75 | 65.82 | 71.95 | 70.94 | 66.39 | 70.37 |
| clk_sdram | 100 | 95.13 | 93.91 | 83.38 | 81.93 | 90.92 |
| clk_eth_tx | 125 | 147.60 | 145.96 | 136.18 | 132.45 | 125.45 |
| sclk_tx | 100 | 131.77 | 127.91 | 105.99 | 126.50 | 107.42 |

clk_solver rose from run 20's 54 to 58 MHz to 66 to 72 MHz: the paths
between the breaker logic and the loader, the scheduler's tick into the
assembler and the demodulator's FIFO read have started and ended at
registers since run 20. `tools/placed_paths.py` on seed 2 ranks as worst:

    20.68 ns  solver.breaker.parted_now CE      from solver.sched.step_cycle through the compensation unit's comp_start decode
    20.30 ns  out_stage0.phase_track.held_step  from solver.sched.phase_step
    19.41 ns  solver.datapath.assembler.node_shift WRE  from fabric.unit[0].bus
    19.10 ns  solver.breaker.position_nodes CE  from solver.sched.run_bit (sched at row 18, breaker at row 57)
    15.88 ns  sdram.core.ctrl.req_addr CE       from sdram.core.ctrl.req_write (clk_sdram)

The breaker logic's enables take `RUN` straight from the scheduler's
register, which sits 39 rows away; the stop has always been the first
branch of the decision, so this path is not new with the mend, but it is
now among the worst. The breaker logic should take a local copy of `RUN`
and of the decision's step-cycle compare.

## Not checked

No routed clock figure, hold result, crossing bound or bitstream:
`check_crossings.py` fails each seed for want of a routed report, and the
timing check fails for want of a routed hold analysis.
`runs/pnr-21-placement.png` is seed 1 after placement.
