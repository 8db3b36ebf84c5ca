# Full place and route 13: pipelined register bus and local resets

Commit 480ec37: the pipelined solver-domain register bus, a registered copy
of its domain reset in every unit with the reset taken off data registers,
and the floorplan with a free slot for a thirteenth lane. Commands:
`flow/synth.sh`, `flow/pack.sh`, then `HEATMAP=1 flow/pnr.sh 1` to `4` side
by side, with unchanged settings between seeds.

    TRELLIS_FF:   45153/  83640    53%
    TRELLIS_COMB: 60469/  83640    72%
    DP16KD:         152/    208    73%
    MULT18X18D:     145/    156    92%

## Routability

Every seed routed, against two of four in run 11, with the same settings.

| Seed | Router2 iterations | Router2 time (min) |
|---|---|---|
| 1 | 2,146 | 127 |
| 2 | 1,660 | 156 |
| 3 | 1,260 | 75 |
| 4 | 1,527 | 83 |

    Info:     iter=1260 wires=1297086 overused=0 overuse=0 archfail=0
    Info: Router2 time 4472.96s
    Info: Routing complete.

## Routed timing

`tools/check_timing.py flow/clocks.txt` on each routed log. Run 11 routed
seeds 4 and 3 only.

| Clock | Target (MHz) | Run 11 seed 4 / 3 | Run 13 seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_solver | 75 | 42.38 / 45.35 | 56.79 | 38.93 | 55.66 | 49.11 |
| clk_sdram | 100 | 97.01 / 80.65 | 74.79 | 70.02 | 80.26 | 86.81 |
| sclk_tx | 100 | 93.34 / 95.60 | 120.96 | 134.43 | 130.63 | 114.50 |
| clk_eth_tx | 125 | 129.33 / 127.67 | 104.95 | 118.40 | 93.01 | 123.55 |
| clk_eth_rx | 125 | 163.35 / 166.47 | 173.76 | 184.74 | 178.64 | 188.89 |
| sclk_rx | 100 | 100.99 / 88.71 | 127.47 | 131.16 | 113.75 | 127.19 |

nextpnr printed no hold violation for any clock on any seed. Three clocks
still fail, so no bitstream was packed.

## Worst paths

The routing is 90 to 95% of each failing clock's worst path.

    clk_solver seed 1:  lane[0].lane.write_addr -> lane[2].lane.ebr[5].ram.ADA6
                        0.69 ns logic, 16.92 ns routing
    clk_solver seed 3:  pair[5].shift -> pair[1].round.im_1 (also seeds 2, 4)
                        1.08 ns logic, 16.88 ns routing
    clk_sdram seed 1:   capture_data.rd_copy.rst_in -> core.ctrl ... LSR
                        0.82 ns logic, 12.56 ns routing
    clk_eth_tx seed 1:  activity.src_copy.rst_in -> parser.ip_store[0] CE
                        0.67 ns logic, 8.86 ns routing
    clk_eth_tx seed 3:  activity.src_copy.rst_in -> eth_reset_in_solver.d LSR
                        0.82 ns logic, 9.94 ns routing

Synthesis merged the twelve lanes' coefficient write addresses, which are
equal, into lane 0's flops (lanes 1 to 11 kept 3 or 4 of 12 bits), and the
six rounders' solve-shift copies the same way. The reset copies were not
merged (136 flops for 68 copies), but the SDRAM unit's and the host link's
single copy drives loads across the whole unit, into the controller's and the
parser's enables and resets. Seed 3's clk_sdram path (12.46 ns) is the
controller's port select into the request address.

## Fix for the next run

`flow/synth.sh` now sets `keep` on each lane's `write_addr` flops and on the
reset copies before `synth_ecp5`, and `tools/check_kept_copies.py` fails the
synthesis when a lane keeps fewer flops than the others (it fails on run 13's
netlist and passes on the new one). Still to do: a reset copy per block of the
SDRAM unit and the host link, the rounders' own shift copies, and a register
on the SDRAM controller's port select.

## Crossing check

`tools/check_crossings.py` could not bound the crossings of this netlist, so
every seed fails it. Of 247 lines per seed, 29 are reset crossings not yet
listed in `flow/crossings.txt`, 10 are listed crossings whose names changed
with the local resets and the register bus, 61 are crossing registers whose
asynchronous reset comes from a local copy (which the check takes for logic
in the crossing path), 144 are bus data bits that land on a holding register
the check does not recognize as the synchronizer input, and 2 are reset
synchronizers whose flop names were lost in packing. None of these is a
measured delay over its bound. The list and the check must be brought to the
present netlist before the crossings count as bounded.

## Placement

`runs/pnr-13-placement.png` is seed 1.
