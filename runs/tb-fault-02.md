# Top-level testbench, fault scenario 02: flip held to the model's step

Scenario `tests/cases/tb/fault.txt` (the first 47 ms of the full scenario, up
to a few milliseconds past the fault, 1,779 ticks, 211 s of wall time), with
the case of run 01. Command: `TB_BUILD=build/tbfault
TB_CASE=build/tbfull/case tb/run.sh fault`.

## Cause

The first full run differed from step 1,664. A trace of loads and flips at
that step showed:

    trace step 1664: RTL loads and flips at step 1649 load of slot 1 requested, 1663 load_done, 1664 flip
    trace step 1664: model slot, pole set and arcing mask from step 1650 slot 0 pole set 0 mask 7, 1671 slot 1 pole set -1 mask 0

The breaker logic flipped at the first tick after `load_done`, while the model
flips a load requested at step r at step r + LOAD_STEPS. Compensation gives
the same circuit only in exact arithmetic, so the seven steps between the two
flips differ in the low bits and the engines integrate the difference.

## Fix

The breaker logic counts ticks since the standby load was requested and
flips only when LOAD_STEPS have passed, except at the first flip of a case.
The solver chapter's "Flips and loads" rule says so.

| Check | Before the fix | After the fix |
|---|---|---|
| node voltages against the model | 9,962 mismatches from step 1,664 | 0 in 1,761 steps |
| injections against the model | 9,791 mismatches from step 1,665 | 0 |
| output codes against the model | 50,481 mismatches | 4,027, from step 1 on stage 1 channel 0 |

## Output codes

The remaining code differences were in the model. Channel ``k`` of a set
starting at cycle ``s`` reads its envelope at ``s + 2 + k``, and a V-bus
update at cycle ``b`` is seen by a read at ``b + 1`` or later, but the model
took the update only when ``b <= s + k - 1``. In the fault scenario sets start
35 cycles into each frame, which puts nodes 105 to 108 (stage 1, channels 0
to 3) in exactly the two cycles where the rules differ:

    trace code step 1 stage 1 channel 0 set 18 cycle 1385: RTL envelope (-4627, -15845) from bus step 1 cycle 1386; model node 105 at cycle 1386, V (-4627, -15845), previous (0, 0)

The model now takes the update when ``b <= s + k + 1``, and its output-stage
test, which had encoded the old rule, was corrected and seen to fail on it.

| Check | Model before | Model after |
|---|---|---|
| output codes against the model, fault scenario | 4,027 mismatches | 0 |
| node voltages and injections, fault scenario | 0 in 1,761 steps | 0 in 1,761 steps |
| short scenario | 31 of 31 | 31 of 31 |

## Open

Nine checks are not reached by this scenario's timeline, and the clearing
itself lies beyond it.
