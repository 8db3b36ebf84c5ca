# Full place and route 14: lane write addresses kept apart

Commit 0115f8d: run 13's design with each lane's coefficient write address
and every reset copy kept by `flow/synth.sh` (`tools/check_kept_copies.py`:
136 flops for 68 reset copies, 12 of 12 lanes keep all 12 address flops).
Commands as in run 13, seeds 1 to 4 side by side with `HEATMAP=1`.

    TRELLIS_FF:   45252/  83640    54%
    TRELLIS_COMB: 60424/  83640    72%
    DP16KD:         152/    208    73%
    MULT18X18D:     145/    156    92%

## Routability

Seeds 1 and 4 routed in 906 and 1,060 router2 iterations (57 and 58 min,
against 127 and 83 min in run 13). Seeds 2 and 3 had not converged after
2 h 20 min and were stopped at 22:00 UTC to free cores for runs 15 and 16,
so this run does not show four seeds routing.

    seed 2 stopped:  iter=1794 wires=1302484 overused=354
    seed 3 stopped:  iter=1348 wires=1303151 overused=702

`tools/congestion.py` on seed 2's last heatmap (iteration 1,794, 708
overused wire-uses) spreads the overuse over the solver array: the lanes
hold 36% of it (10 per thousand cells), the breaker logic 15% (22 per
thousand, the densest unit) and the rounder pairs 11%. The largest nets are
the lanes' read-pair bus (54), drain valid (27) and coefficient write data
(27), each a few wires over capacity, so no single net or unit causes it.

## Routed timing

| Clock | Target (MHz) | Run 13 seed 1 / 4 | Run 14 seed 1 | Run 14 seed 4 |
|---|---|---|---|---|
| clk_solver | 75 | 56.79 / 49.11 | 46.84 | 58.62 |
| clk_sdram | 100 | 74.79 / 86.81 | 66.93 | 86.85 |
| sclk_tx | 100 | 120.96 / 114.50 | 132.21 | 124.50 |
| clk_eth_tx | 125 | 104.95 / 123.55 | 114.80 | 145.79 |
| clk_eth_rx | 125 | 173.76 / 188.89 | 157.85 | 154.80 |
| sclk_rx | 100 | 127.47 / 127.19 | 129.22 | 134.32 |

No hold violation was reported on either routed seed.

## Worst paths

The lane write addresses no longer appear. Every failing clock's worst path
is one that the fixes merged after 0115f8d address:

    clk_solver seed 1: pair[5].shift -> pair[0].round.upper_re_1   1.50 ns logic, 19.85 ns routing
    clk_solver seed 4: pair[5].shift -> pair[0].round.im_1         1.08 ns logic, 15.98 ns routing
    clk_sdram seed 1:  ctrl port select -> ctrl.req_addr CE         1.92 ns logic, 13.03 ns routing
    clk_sdram seed 4:  capture.drain_index -> ctrl.req_addr         1.71 ns logic,  9.81 ns routing
    clk_eth_tx seed 1: activity.src_copy reset -> sdram_reply.dst_reset LSR  1.02 ns logic, 7.69 ns routing

The six solve-shift copies are still merged into pair 5's flops, which drive
the shift decode of every rounder across the device. The SDRAM paths end in
the controller's request address through the unregistered port select, and
clk_eth_tx's through the host link's single reset copy.

## Fixes for the next run

Run 15 (ef16600) has a kept solve-shift copy per row group and rounder pair,
with shift writes refused while `RUN` is set, a reset copy per block in the
SDRAM unit and the host link, the parser's descriptors without a reset in
their enables, and a registered port select in the SDRAM arbiter.

## Crossing check

`tools/check_crossings.py` still fails on this netlist for the reasons given
in run 13's record (unlisted reset crossings, renamed rows, local reset
copies and bus holding registers not recognized). No crossing was found over
its bound, but none is shown bounded either.

## Placement

`runs/pnr-14-placement.png` is seed 1.
