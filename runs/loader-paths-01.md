# Registered paths between the breaker logic and the loader

In run 20's placement (fbd403c, static seed 1) the breaker logic sits around
x 45 to 68, y 55 to 67 and the loader's solver side around x 85 to 110, y 30
to 47. Three signals crossed between them through logic on both sides:

- `bank_flip`, the AND of `flip_next` and the tick, went into the loader
  writer's cut and on through its entry decode into the lane, row and column
  counters;
- `load_busy` was an OR of the writer's state and the command handshake's
  busy flag, and it fed the breaker logic's request decision;
- `case_running` was the OR of `case_started` and `case_loading`, and the
  gate was shared with the decision's start condition and pulled towards the
  SDRAM side's register.

`tools/placed_paths.py` on run 20's seed 1 placement:

     23.54 ns  sdram.writer.lane_TRELLIS_FF_Q_DI_LUT4_Z_1_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI.DI
               from solver.breaker.flip_next_TRELLIS_FF_Q: solver.breaker x1 (54, 62) > sdram.writer x1 (51, 47)
               > solver.breaker x1 (109, 30) > sdram.load_data x3 (109, 30) > solver.breaker x2 (101, 31) > sdram.writer x3 (88, 32)

The unit names in these lines come from the nets that synthesis named the
cells after. Every cell after `(51, 47)` is loader logic.

## Fix

- The breaker logic keeps `case_running` in a register of its own, set by
  `START` and cleared by `END` and reset, so it equals the OR in every cycle.
  The breaker bench checks that equality in every cycle.
- The loader writer registers `load_abort` as it arrives and takes the flip
  from `bank_flipped`, a register of `bank_flip` in the breaker logic, which
  it registers again. It acts on both a cycle later.
- `load_busy` is a register, and the writer takes a request exactly when it
  was low. It is set in the cycle after a request, an abort or a cut, and it
  follows the crossing's and the SDRAM domain's resets one cycle late.
- The breaker logic registers the compare of the loader's `standby_slot` with
  its tag and the flip's age test, so only `standby_valid` goes from the
  loader straight into the flip decision.

The SDRAM chapter gives the new timing. `standby_valid` falls two cycles after
the flip tick and at the end of the cycle after `load_abort`. After a
solver-domain reset a request is taken from the fourth cycle, one later than
before. A request that meets an SDRAM-domain reset in its first cycle is taken
and ends with `load_error`. None of this is seen by the host or in a step's
results.

A first version let the writer register `bank_flip` itself. The gate was then
shared between the writer and the breaker's own flip updates, and the placer
put it at (82, 35), so the breaker's path from `flip_next` to `active_number`
went out to the loader and back (19.58 ns). That is why the flip reaches the
loader as `bank_flipped`.

## Results

Static seed 1 placements with the command of run 20, stopped before routing.
The longest path between the units was found by restricting the ranking of
`tools/placed_paths.py` to paths that start at a register of one unit and end
at a register of the other.

| Design | clk_solver estimate (MHz) | Longest path between the units (ns) |
|---|---|---|
| fbd403c, run 20 | 55.66 | 23.54, `flip_next` to a writer lane register, 10 LUTs |
| working tree on fbd403c, writer registers `bank_flip` | 56.01 | 19.58, `flip_next` through the shared flip gate to `active_number` |
| working tree on fbd403c, `bank_flipped` | 50.76 | 17.73, `standby_valid` through 5 LUTs to `flip_next` |
| working tree on cba9cba, `bank_flipped` | 63.43 | 14.31, the same path |
| working tree on cba9cba, all of the above | 75.24 | 12.52, `load_busy` through 3 LUTs to the `load_poleset` enable |

The remaining paths between the units start at a register and cross once.
`bank_flipped`, `load_abort` and `case_running` reach their copies in under
5.4 ns. The estimates swing by 5 MHz between placements of one base, and
cba9cba also registers the scheduler's tick and the demodulator, so the
clk_solver figures do not measure this change. In the last placement the
worst clk_solver paths are the engines' request data into `d_narrow10`
(19.30 ns), the breaker logic's own `index` into `held_conducting`
(18.64 ns) and the step cycle through the breaker logic into the
compensation unit's start (18.31 ns):

     19.30 ns  engines.engine[0].core.d_narrow10_TRELLIS_FF_Q_12.DI
     18.64 ns  solver.breaker.held_conducting_TRELLIS_FF_Q.DI
     18.31 ns  solver.datapath.comp.item_node_TRELLIS_FF_Q_2.CE

    Info: Max frequency for clock            '$glbnet$clk_solver': 75.24 MHz (PASS at 75.00 MHz)
    Info: Max frequency for clock             '$glbnet$clk_sdram': 89.72 MHz (FAIL at 100.00 MHz)

## Checks

`make unit-solver` (9 of 9), `make unit-sdram` (3 benches and 18 seeded
faults), `make unit-top` (20 of 20) and `make tb-short` (46, 33, 34, 34 and 33)
pass on the working tree on cba9cba, and so does `make tb-breakers` (34, 34,
34, 34, 34, 33 and 33, every scenario equal to the model). The new bench checks were each seen to
fail: on the writer of fbd403c the flip and the abort cleared the tag in their
own cycle and `load_busy` was low in the third cycle after a solver reset,
without the abort term in `load_busy` it was low in the cycle after an abort of
a complete standby, and without the set at `START` `case_running` differed
from the OR. The seeded fault `first_cycle` now fails the bench in the second
cycle after the reset.

## Not checked

No routed figure, hold result, crossing check or bitstream. Only seed 1 was
placed.
