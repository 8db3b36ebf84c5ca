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
of 25 on a612d0e. The tables below are from that version; the last section
gives the benches and checks added at 357c289.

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

## A tick inside MASK, and the grid's premise

At a612d0e the fault in the last row of the table was caught by no check,
and scenario 4 checked neither that a flip was decided when each stop came
nor when the flip after `RUN` came. Its first request cycle (1,699) in fact
cleared `RUN` a cycle before the flip was decided, so those 10 points
tested no dropped flip.

Commit 357c289 adds scenarios 4 and 5 of `tb_solver_stop_flip`
(`stop_in_mask_zero`, `stop_in_mask_make`): a decision that flips nothing
while breaker 0's poles interrupt (set 0x07 to 0) or while it makes with its
open state still active (0 to 0x07), with `RUN` clear for 3, 12 or 40
cycles so that the first tick after `RUN` lands at decision cycles 99 to
113 (45 points each). The flip step is at decision cycle 102, measured from
the parting decision of the same run. `FLIP` without a flip leaving
`arc_mask` to `MASK` now fails 12 of 45 points in each scenario (ticks at
decision cycles 102 to 105, sets 0x07 and 0x06 where 0 was due, 0 and 0x01
where 0x07 was due). Eight more planted faults are caught: the capture
status or `arc_set` taken a step late, `ARCING` on `arc_mask`, zeros never
applied, a flip without `standby_valid`, a wrong map slot, `standby_tagged`
held at 0 and the held-pole check inverted.

Scenario 4 of `tb_solver_core_writes` now starts at request cycle 1,700
(1,740 points) and checks that `RUN` falls with the flip decided, with
`flip_next` set, and that the flip after `RUN` comes at the tick after the
first decision that finds the load complete and `LOAD_STEPS` ticks old.
Each check was seen to fail: a scheduler fed from the bus without its copy
(stop before the decision, at 1,699), the flip's age test made `>` or
`+ 1 >=` (late and early flip, 4 of 4 corners), no abort at the stop, an
abort of a wanted standby, and, in the reference run, `bank_flip` tied to
0, a wrong slot, a parting one step late and no flip once the case runs.
`make unit-solver` passes 27 of 27 in 8 min 38 s.

## Not checked

- The sets in the two new scenarios change at positions 0 to 2 only, so a
  fault that mixes positions 3 to 5 within `MASK` is not exercised.
- The flip step's cycle is measured from the run's own parting decision; the
  specification gives no cycle for it.
- A fault that stops the initial flip makes the core bench wait until the
  runner's time-out (3,000 s), which reports it as not finished.
- No coverage scenario reaches the line of the stop branch that takes
  `arc_stay`, as none stops a case between a decision that flips and its
  tick.

## The conduct-on count, and an active state with arcing poles

Every stop-at-flip bench above had an active state with every pole closed,
so a design that loaded 0 in place of `arc_stay` passed them. Scenario 6 of
`tb_solver_stop_flip` stops a flip decided while breaker 0's open state
holds poles 1 and 2 arcing (set 0x06 for the state that stays active, 0x3E
for the dropped flip), in every cycle from the decided flip to the tick's
own cycle, with `RUN` clear for 3 cycles (`stop_at_flip_short`, 50 points)
or 12, 40 and 700 (`stop_at_flip_arcing`, 150 points).

Its first version found that after a 3-cycle stop the first tick's
`late_zero_count` missed breaker 1's parting at all 50 points: `CHECK`
formed the count again about 9 cycles after the stop, after that tick.
The same happens through the core's bus at the corners of the grid with a
delay of 1 (2 of 4 points). Commit 3719863 takes the active state's count
at the stop and a non-flipping decision's at `FLIP`; scenario 7
(`stop_in_mask_part`, breaker 1 parting without a flip, 45 points) covers
the second.

| Bad input | `stop_at_flip_short` | `stop_at_flip_arcing` | `stop_in_mask_part` | core corners |
|---|---|---|---|---|
| breaker logic of 07059a4 | count at the first tick, 50 | passes | 24 | count, 2 of 4 |
| stop without its count | 49 | 147, and 49 reads in the pause | passes | 4 of 4 |
| `FLIP` without its count | 1 (a stop in the `FLIP` cycle) | passes | 24 | passes |
| `CHECK` counting twice | 50 | reference run | 45 | 4 of 4 |

The load check first failed 41 points of `stop_at_flip_short`, where the
decision that the stop forms again asked for the load before the first
decision after `RUN`. The interface chapter's Contention row and the
solver chapter allow that request when `RUN` returns before that decision
ends, so the check was corrected, and the stop without forming the
decision again now fails it at 49 points. `make unit-solver` passes 30 of
30 in 9 min 7 s on cf6091b.

Not checked: the end of the decision that the stop forms again has no
visible event, so the bench takes it as 9 to 11 cycles after the stop and
classifies no `RUN` that returns in that window; the full Verilator grid
was run on the faults at its corners only.
