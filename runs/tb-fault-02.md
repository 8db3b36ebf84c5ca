# Top-level testbench, fault scenario 02: flip held to the model's step

Scenario `tests/cases/tb/fault.txt` (the first 47 ms of the full scenario, up
to a few milliseconds past the fault, 1,779 ticks, 211 s of wall time), with
the case of run 01. Command: `TB_BUILD=build/lead/tbfault
TB_CASE=build/lead/tbfull/case tb/run.sh fault`.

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

## Open

The output codes of stage 1 channel 0 differ from step 1 although the node
voltages and the codes computed from the stage's own envelopes agree, so the
difference is in an envelope the stage holds. It has not been traced. Nine
checks are not reached by this scenario's timeline.
