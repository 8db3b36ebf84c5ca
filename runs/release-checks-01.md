# Release checks 01: coverage, four-state run and post-synthesis smoke test

Working tree on top of fa90415, with the tails, the fine rotation and the
35-bit port matrices of the next commit still in progress in `rtl/solver`,
`rtl/sdram`, `model/` and `tools/casecomp`. Commands: `make coverage`,
`make four-state`, `make gate-smoke`.

| Check | Result | Time |
|---|---|---|
| Line coverage, short and fault scenarios | 5,570 of 6,459 lines, 86.2%, below the 90% bar | 4 min 31 s |
| Four-state run in Icarus, 300 µs | 5 of 5 pin groups known after their domain's reset | 52 s |
| Post-synthesis smoke test, 300 µs | 7 of 7 | 16 min 36 s (synthesis 243 s, build 725 s) |

## Coverage

The short scenario alone covers 79.0%. With the full scenario added
(`make coverage COVERAGE_SCENARIOS="short fault full"` at e8af3c9, 11
minutes) the figure is 5,645 of 6,495 lines, 86.9%, with the same files
least covered, so a longer run does not reach the bar and the capture path
and the fine-rotation table need scenarios of their own. The least-covered
files of the first run:

| File | Lines hit | Coverage |
|---|---|---|
| `capture_record.v` | 39 / 90 | 43.3% |
| `capture_writer.v` | 26 / 59 | 44.1% |
| `solver_sine.v` | 506 / 1,027 | 49.3% |
| `sdram_regs.v` | 23 / 33 | 69.7% |
| `solver_sched.v` | 90 / 126 | 71.4% |
| `reg_fabric.v` | 10 / 13 | 76.9% |
| `solver_dio.v` | 40 / 49 | 81.6% |
| `solver_breaker.v` | 370 / 448 | 82.6% |
| `io_demod.v` | 121 / 146 | 82.9% |
| `eth_mac_rx.v` | 42 / 50 | 84.0% |

No scenario enables capture, so the two capture files stay near 44%.
`solver_sine.v` is a table written as a case statement, one line per entry,
and the scenarios reach half of its entries. The fault scenario's own
verdicts in this tree were 19 passed and 12 failed (model mismatches from
step 1,650 while the RTL and the model were between versions of the tail
contract), which does not change what it covers.

## Seen to fail

- Coverage: the 86.2% result exits 1, and a garbled or empty lcov file fails.
- Four-state: `+inject_x` forces `dout[5]` to x and fails the run, and a
  time-out, a missing `iverilog` or an RTL copy with a syntax error fail.
- Post-synthesis: a netlist from an RTL copy with four planted faults (the ID
  constant, the link sync word, the PLL_SYS feedback divider, `dout[0]` held
  high) gave 2 passed and 5 failed.

## Not checked

The four-state run carries no case and no input frames, so the supervisor
latches a fault and `dout` never leaves 0, and the SDRAM data bus is never
sampled. The smoke test is a two-state, zero-delay run of a netlist whose
block-RAM and multiplier models are the project's own, and the solver runs
no case in it. Code under `ifdef SYNTHESIS` is outside the coverage count.
