# Breaker logic with the host stop dropping a decided flip, placed alone

Commit 4b32201 drops a flip decided for the coming tick when `RUN` falls,
forms the decision's positions, arcing mask, held-pole check and conduct-on
count again for the active state, and gates `bank_flip` with `RUN`.
`flow/ooc_lane.sh SEED solver_breaker` (now part of `make ooc`, seed 1),
`--out-of-context --freq 100`, seeds 1 and 2 side by side:

    solver_breaker clk: 116.7 MHz (constraint 100.0 MHz)     seed 1
    solver_breaker clk: 118.7 MHz (constraint 100.0 MHz)     seed 2
    solver_breaker TRELLIS_COMB: 3782
    solver_breaker TRELLIS_FF: 2134

The same unit at de9ee30 gave 124.53 and 121.51 MHz with 3,675 and 2,054
(`runs/breaker-map-01.md`, a different script with the same commands). The
80 new flip-flops are the conduct-on count before `CHECK` (32) and the poles
that `CHECK` cut (48).

Worst paths: seed 1 runs from a breaker's `contact` through `closed_mask`
into `wanted` (8.57 ns, 6.45 ns of it routing), a path present before; seed
2 from `end_request` into the enable of `flip_next` (8.43 ns, 6.51 ns
routing), whose logic now also takes the stop's branch. Both are inside the
10 ns that leave a third of margin at 75 MHz.

## With the capture status held at a tick in RUN's falling cycle

Commit b2a37ab adds `RUN` to the capture status's tick enable. The same
commands, seeds 1 and 2, on e2dbebc (the same breaker logic):

    solver_breaker clk: 124.9 MHz (constraint 100.0 MHz)     seed 1
    solver_breaker clk: 126.9 MHz (constraint 100.0 MHz)     seed 2
    solver_breaker TRELLIS_COMB: 3806
    solver_breaker TRELLIS_FF: 2134

Both worst paths now start at the walk's `index` and end at registers that
`APPLY` loads (`held_conducting`, 8.01 ns; `setting`, 7.88 ns), mostly
routing. The spread between these two pairs of seeds, on designs that differ
by one enable, is about 8 MHz, the same swing as the placement estimates of
one netlist.

## With the present step's arcing set

Commit 07059a4 gives the breaker logic `arc_stay`, the active state's
arcing set formed in `SEARCH` through the `MASK` lookups, and `arc_set`, the
present step's set, which `ARCING`, the zero record and the compensation
unit's scan now read. The same commands, seeds 1 and 2, side by side, and
the compensation unit and the whole solver core (`flow/ooc_solver.sh`,
seeds 1 and 2) on the same commit:

    solver_breaker clk: 117.2 MHz (constraint 100.0 MHz)     seed 1
    solver_breaker clk: 124.5 MHz (constraint 100.0 MHz)     seed 2
    solver_breaker TRELLIS_COMB: 3830
    solver_breaker TRELLIS_FF: 2153
    solver_comp clk: 125.8 MHz (constraint 100.0 MHz)        seed 1
    seed 1: clk 104.19 MHz PASS at 100 MHz                   solver core
    seed 2: clk 109.35 MHz PASS at 100 MHz                   solver core

The change costs 24 LUTs and 19 flip-flops. The breaker's worst path on
seed 1 is again the walk's `index` through the breaker select into
`held_conducting` (8.53 ns). Neither worst path of the solver core touches
the new registers: seed 1 runs from a tail's age through the window-table
address of the compensation unit (9.60 ns, 7.24 ns of it routing), seed 2
from its item counter into the item enable (9.15 ns). Both paths are the
compensation unit's own and were timed before at 114.76/113.51 MHz on
another placement (`runs/ooc-units.md`), so the 5 to 10 MHz drop is not
traced to this change. Every figure is above the 100 MHz that leaves a
third of margin at 75 MHz.

## With the conduct-on count taken at once

Commit 3719863 takes the active state's conduct-on count when a host stop
drops a flip, and a non-flipping decision's at `FLIP`, so the first tick
after a three-cycle stop captures it. The same commands, seeds 1 and 2:

    solver_breaker clk: 121.7 MHz (constraint 100.0 MHz)     seed 1
    solver_breaker clk: 117.9 MHz (constraint 100.0 MHz)     seed 2
    solver_breaker TRELLIS_COMB: 3891
    solver_breaker TRELLIS_FF: 2159

A first version on the working tree gave each of the stop, `FLIP` and
`CHECK` its own 32-bit adder: 3,980 LUTs and 111.7/117.2 MHz. One adder
with a selected base and addend saves 89 LUTs, and the unit is 61 LUTs and
6 flip-flops above 07059a4.
