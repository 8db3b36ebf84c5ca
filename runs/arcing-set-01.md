# Present step's arcing set: benches and their planted faults

Commit 07059a4 gives the breaker logic a register of the present step's
arcing set (`arc_set`) and forms the set the active state has if nothing
flips (`arc_stay`) in `SEARCH`, so a host stop that drops a decided flip
gives the first tick after `RUN` a whole set. Before it, `ARCING` read
`arc_mask`, which `MASK` rewrites for the next step from about step cycle
1,766, and a `RUN` set again within about six cycles of the stop let the
tick take the dropped flip's bits of the positions `MASK` had not yet
formed again (0x38, 0x30 or 0x20 in place of 0).

The checks are scenario 4 of `tb_solver_core_writes` (1,750 points through
the core's bus, under Verilator, and its four corners under Icarus) and
scenario 3 of `tb_solver_stop_flip` (7,801 `ARCING` reads, one per cycle of
steps 12 to 14 and the first 300 of step 15). `make unit-solver` passes 25
of 25 on a612d0e.

## Old RTL and planted faults

The old RTL is all of `rtl/solver` at d80fa44, with the benches' reference
to the compensation unit's set moved to its latch `set_mask`. Each fault
was planted in a scratch copy.

| Bad input | Grid (1,750 points) | Corners (4) | `ARCING` reads |
|---|---|---|---|
| RTL of d80fa44 | capture set 674 points, `ARCING` 1,750 | capture 2, `ARCING` 4 | 344 wrong, from step 12 cycle 1,703 |
| stop branch without `arc_stay` | capture set 674, `ARCING` 674 | 2 | passes |
| `ARCING` reads `arc_mask` | `ARCING` 1,750 | 4 | 346 wrong |
| falling tick takes `arc_mask` | `ARCING` in the pause, 7 points (cycle 1,873) | 1 | passes |
| compensation unit wired to `arc_mask` | compensation set, every point | 4 | not run |
| `FLIP` without a flip leaves `arc_mask` to `MASK` | passes | passes | passes |

On the old RTL the compensation-set check passes, because the old unit
latched the same wrong set that the capture status took, so the miswiring
in the fifth row stands in for it.

The scenario's other checks were each seen to fail on a reduced grid
(request cycles 1,703 and 1,873, delays 1 and 10) under Icarus: no flip
while `RUN` is clear (`bank_flip` without `RUN`, only at 1,873, where `RUN`
falls in the tick's own cycle), one `load_abort` (none, two, one held into
`RUN`), the flip after `RUN` (`standby_tagged` held at 0, a wrong slot), the
active slot before and at the flip, `FAULT_LATCH` bit 7 (a configuration
fault at the first tick after a stop) and each check of the reference run
(no flip, a wrong slot, a parting one step late, the arcing set at the flip
and `ARCING` in step 9).

## Not checked

- The fault in the last row of the table is caught by no check. It matters
  only for a tick inside `MASK` of a decision that flips nothing and whose
  set changes, which needs a stop during the decision and a `RUN` back
  within a few cycles.
- Scenario 4 does not check that a flip was decided when each stop came, or
  that the flip after `RUN` comes at the first decision that finds the load
  complete (`tb_solver_stop_flip` checks the latter at the breaker logic).
  One message stands for several conditions in the abort check and in the
  reference run's flip check.
- No coverage scenario reaches the line of the stop branch that takes
  `arc_stay`, as none stops a case between a decision that flips and its
  tick.
