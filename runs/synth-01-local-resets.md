# Synthesis 01: local reset copies and datapath registers without a reset

Working tree on 6ec61b2, against 6ec61b2 itself. Each unit now takes its own
registered copy of its domain resets, every whole-crossing cell and
peer-reset synchronizer takes the other side's reset from a copy of its own,
and the datapath registers that are loaded before every use lost their reset
(clock chapter, Reset distribution and Registers without a reset). Commands:
`make synth pack BUILD=build` on both trees, then `tools/ff_resets.py` on each
`build/synth/mirabilite.json`.

Run 11 had shown the cause. Three crossings exceeded their bound because a
domain reset was routed across the device into a crossing cell's reset or a
reset synchronizer, and sclk_tx's worst path was its own reset. After the
change each domain reset drives copies only:

| Reset net | Cell inputs on it, 6ec61b2 | Working tree |
|---|---|---|
| `rst_solver` | 4,480 | 52 (26 copies) |
| `rst_sdram` | 1,892 | 4 (2 copies) |
| `rst_sclk_tx` | 1,229 | 4 (2 copies) |
| `rst_eth_tx` | 1,944 | 2 (1 copy) |
| `rst_eth_rx` | 78 | 2 (1 copy) |

## Counts

| | 6ec61b2 | Working tree |
|---|---|---|
| TRELLIS_COMB (packed) | 61,026 | 59,876 |
| TRELLIS_FF (packed) | 44,455 | 43,619 |
| TRELLIS_RAMW (packed) | 1,333 | 1,353 |
| DP16KD, MULT18X18D | 152, 143 | 152, 143 |
| flip-flops with an asynchronous reset (netlist) | 9,425 | 5,332 |
| flip-flops using LSR for a synchronous reset or clear | 6,391 | 6,653 |

    Info: 	          TRELLIS_FF:   43619/  83640    52%
    Info: 	        TRELLIS_COMB:   59876/  83640    71%

The units that were changed lost the asynchronous reset on 4,311 flip-flop
bits:

| Source | Asynchronous reset, 6ec61b2 | Working tree |
|---|---|---|
| `rtl/link/link_tx_core.v` (two links) | 1,214 | 190 |
| `rtl/io/io_phase.v` (three trackers) | 737 | 24 |
| `rtl/eth/eth_engine.v` | 981 | 290 |
| `rtl/eth/eth_rx_frame.v` | 701 | 124 |
| `rtl/eth/eth_reg_agent.v` (two sequencers) | 878 | 405 |
| `rtl/sdram/capture_record.v` | 847 | 441 |
| `rtl/link/link_rx_core.v` | 345 | 69 |
| `rtl/eth/eth_mac_tx.v` | 239 | 126 |
| `rtl/io/io_out_stage.v` (two stages) | 244 | 206 |

Without their reset the links' staging, last-sample and frame-sample
registers (1,280 bits) became LUT RAM, which accounts for most of the fall in
flip-flops and logic cells. Synthesis now uses the LSR input of 256 of the
freed flip-flops for their own synchronous clears (the checksum and product
sums, the zero codes of the output stages). The 68 copies add 136
flip-flops. The crossing cells' synchronizers are no longer merged between
cells that shared a reset pair (32 flip-flops), and per-group copies keep
apart registers that synthesis had merged across the whole lane array or all
four engines: each row group now has its own held injection and flags (190
flip-flops) and each engine its own valid pipeline (47).

The row-group bus registers themselves (`group_inj_data`, `group_coef_data`
and the other data fields of `solver_array`) are still merged into one copy
for the three groups, as the rounders' solve-shift copies were in run 11.

## Units out of context

Same flows on both trees, side by side on one core each:

| Unit | Script | Target (MHz) | 6ec61b2 | Working tree |
|---|---|---|---|---|
| SDRAM domain | `flow/ooc_sdram.sh` | 133 | 152.1 | 152.1 (its RTL is unchanged) |
| Link transmit core | `flow/ooc_link.sh` | 133 | 172.32 | 170.47 |
| Link receive core | `flow/ooc_link.sh` | 133 | 156.64 | 159.36 |
| Host link, clk_eth_tx, seeds 1 and 2 | `flow/ooc_eth.sh 1 2` | 166 | 187.30, 186.46 | 177.75, 198.49 |
| Host link, clk_sdram | same | 133 | 150.99, 149.86 | 145.22, 142.53 |
| Host link, clk_eth_rx | same | 166 | 239.98, 223.06 | 231.05, 236.91 |
| Host link, clk_solver | same | 100 | 143.82, 138.43 | 149.10, 157.73 |

Every host-link crossing stays within 2.3 ns on both seeds.

On the working tree `make unit BUILD=build -j3`, `make tb-short` (32 of 32),
`make four-state` (5 of 5, as on 6ec61b2) and `make gate-smoke` (7 of 7, the
synthesized netlist in Verilator) pass.

## Not run

The whole design was not placed and routed, so the routed crossing delays
of run 11 and the routes from each domain reset to its copies are not yet
seen. The paths from the reset request bits of the reset control block to
the domain synchronizers are crossings too and may become the worst of their
clock pair once the crossing cells no longer are.
