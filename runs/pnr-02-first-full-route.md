# Full place and route 02: the whole design routed once

Source: working tree on top of d5c4217 at 15:52 (every unit connected, the
edge-clock bridge in place, the solver at its first arithmetic with 18-bit
injections, the engines before STZ). Commands: `flow/synth.sh`, then
`flow/pnr.sh 1` to `4` side by side with the static placer and router1.

| Resource | Used | Device | Fill |
|---|---|---|---|
| TRELLIS_COMB | 56,956 | 83,640 | 68% |
| TRELLIS_FF | 44,063 | 83,640 | 52% |
| DP16KD | 138 | 208 | 66% |
| MULT18X18D | 83 | 156 | 53% |

Only seed 2 finished. It took about 100 minutes on a host shared with other
runs (load average near 29 on 15 cores). Seeds 1 and 3 were stopped with
87,000 and 78,000 arcs still unrouted after 75 minutes of routing, and seed 4
never left the placer's legalisation loop, so this run reports one seed of
four. The bitstream was not packed, because nextpnr stops on a failed clock.

Routed figures, seed 2 (`tools/check_timing.py flow/clocks.txt`):

| Clock | Target (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| clk_solver | 75 | 60.57 | fail |
| clk_sdram | 100 | 104.32 | pass |
| sclk_tx | 100 | 142.21 | pass |
| clk_eth_tx | 125 | 103.43 | fail |
| clk_eth_rx (eth_rxc) | 125 | 205.68 | pass |
| sclk_rx | 100 | 122.06 | pass |

Every routed crossing delay is below the period of the faster of its two
clocks (worst clk_solver to clk_sdram, 7.81 ns against 10 ns). nextpnr
printed no hold violation.

## Causes

The clk_solver critical path (16.5 ns, 5.45 ns logic and 11.06 ns routing)
runs from a breaker command register through the distributed-RAM opening
timer and its carry chain into the command logic of `solver_breaker.v`. The
breaker's wanted pattern, flip test and host-event compare were registered
after this run. The clk_eth_tx path starts in the host controller's state
register, which the third timing pass made one-hot after this run.

## Not checked

Hold was read only as the absence of nextpnr's hold-violation message. The
placement picture is `pnr-02-placement.png` (seed 2, cells per tile).
