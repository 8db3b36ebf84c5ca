# Release checks

Three of the release checks run here, outside CI, each as one make target.
Every script ends with one line per check and `N passed, N failed`, and exits
non-zero when a check fails or cannot run. Outputs go to
`build/release_checks/`.

| Target | Script | Takes |
|---|---|---|
| `make coverage` | `coverage.sh short fault fault_50hz` | about 9 minutes, the build on 2 to 4 cores |
| `make four-state` | `four_state.sh +length_us=300` | about 1 minute on one core |
| `make gate-smoke` | `gate_smoke.sh` (300 µs) | 4 minutes of synthesis, 12 minutes of build on 3 or 4 cores, 30 s of run |

## Line coverage

`coverage.sh` builds the top-level testbench with the same sources and options
as `tb/run.sh`, adds `--coverage-line`, and runs the named scenarios (`short`
by default, `make coverage` runs `short fault fault_50hz`), each on the case
its scenario file names. The harness has no coverage
call of its own, so `coverage_dump.v` is bound into `tb_top` and writes the
counters from a final block through `coverage_dump.cpp`. The data of all runs
are merged by `verilator_coverage` into an lcov file, and `line_coverage.py`
counts a line as hit when any coverage point on it was reached. Only files
under `rtl/` count.

The check fails below 90% of the lines. A file that Verilator read but that
has no line points (pure wiring) is listed apart, and an RTL file that the top
level never reads fails the check, since the testbench cannot cover it. The
testbench's own verdicts are printed but do not decide this check, because
the fault scenario ends before nine of its checks are reached.
`COVERAGE_CASES` points at ready `case-<scenario>` folders instead of
compiling the cases again.

## Four-state run

`four_state.sh` runs `tb_four_state.v` in Icarus with the whole top level and
the ECP5 models of `tb/ecp5_models.v`. Every register starts unknown. The
bench drives the oscillator, the PHY receive clock, the PPS pulse, an idle
input link and both heartbeats, and shortens the PHY reset counters as the
top-level testbench does. It sends a session open, a read of `ID` and `SIZE`
and a write of 0x3F to the reset control register, so every domain is reset
once more from the register bus.

| Group | Judged from |
|---|---|
| `dout[31:0]` | first release of `rst_solver` |
| `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n` | first release of `rst_sdram` |
| `aout0_clk`, `aout0_d`, `aout1_clk`, `aout1_d` | first release of `rst_sclk_tx` |
| `eth_tx_ctl` | first release of `rst_eth_tx` |
| `eth_rst_n`, `eth_mdc` | release of `rst_phy` |

The pins are sampled every 100 ps. A group fails on any x or z after its
domain's first release, and a domain that never leaves reset fails as well.
The other outputs are reported but not judged. `+inject_x` forces `dout[5]`
to x for 2 µs from 200 µs, which must fail the run, and `FOUR_STATE_RTL`
points the script at a copy of `rtl/`. A build error, a missing tool, a run
that ends without its closing count or one that exceeds `FOUR_STATE_TIMEOUT`
(1,800 s) fails the check.

## Post-synthesis smoke test

`gate_smoke.sh` synthesizes the design as the synthesis flow does, writes a
Verilog netlist, and runs it in Verilator under `gate_smoke.cpp`, which drives
the pins with the board and host models of `tb/harness`. The netlist is kept
while the sources and yosys are unchanged. `GATE_RTL` synthesizes a copy of
`rtl/` instead, and `GATE_NETLIST` takes a netlist as it is.

| Cell | Model |
|---|---|
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4, `$_TBUF_` | yosys `cells_sim.v` and `simcells.v` |
| TRELLIS_IO | `trellis_io.v`, the yosys model less its test of T against z |
| DP16KD | `dp16kd.v`, because the yosys one is an empty box |
| MULT18X18D | `mult18x18d.v`, combinational, which is the only mode synthesis uses |
| EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, DCCA, DDR cells, DELAYG | `tb/ecp5_models.v` |

The DP16KD and MULT18X18D models stop the run on a mode they do not cover.

| Check | Passes when |
|---|---|
| PLL lock | both PLLs lock and stay locked |
| domain reset release | every domain reset is released after its PLL locks and stays released |
| output link clocks | both forwarded clocks run at 200 MHz within 0.1% from 5 to 7 µs |
| output link frames | each card decodes at least 10 frames with the sync word, a good CRC and idle words, in sequence |
| digital outputs | `dout` is 0 at every simulated time step after the solver reset |
| register reads | the solver and SDRAM sessions open, and `ID` reads 0x4D525453 |
| SDRAM initialization | the SDRAM status shows `init_done` after 260 µs, with no command that breaks the SDRAM model's timing |

The design holds the PHY in reset for 10 ms, which a netlist run cannot
reach, so the PHY model sends and receives while `eth_rst_n` is still low.
