# Top-level testbench, separate trips 01: BK2's trip in its own entry

Working tree on top of 6ec61b2, with the case compiler that steps each
schedule through the breaker logic's rules and the bit-exact model that
decides the load once a step. The case is `tests/cases/separate_trips`, the
reference case with BK1 tripped at 45 ms and BK2 in its own schedule entry at
51.5 ms. The scenario `tests/cases/tb/separate_trips.txt` is the full
scenario's with that case. Command: `make tb-separate-trips BUILD=build`,
9.4 minutes of wall time (460 s of simulation at 272 µs a second).

Both commands are pending together from step 2,060, more than a load time
ahead of both instants (steps 3,120 and 3,460), so the breaker logic drops the
standby BK1-open and loads the state with both breakers open. That state flips
in when BK1 parts, with BK1's three arcing poles and BK2's three closed poles
held by compensation. The compiler at 6ec61b2 walked every order of each
entry with BK1 no longer held in BK2's entry, so it gave that state only
BK2's poles (3, 4, 5). The compiler now walks the schedule with the breaker
logic's rules and gives it the set (0, 1, 2, 3, 4, 5). The model's breaker
log of the new image:

    fixed: step 1800: load slot 2
    fixed: step 2060: trip command BK2
    fixed: step 2060: standby slot 2 dropped
    fixed: step 2061: load slot 3
    fixed: step 3120: contacts part BK1
    fixed: step 3120: flip to slot 3
    fixed: step 3460: contacts part BK2
    fixed: step 3720: pole 5 interrupts

The top-level run then equals the model in every compared step:

    PASS    first matrix load and flip (4 loads, 4 done, 1 aborted, 3 flips, first load 395.160000 us, first flip at step 0)
    PASS    node voltages against the model (4879 steps compared, largest part 35690, 0 node mismatches)
    PASS    output codes against the model (0 code mismatches)
    PASS    injections against the model (largest part 1504586736, device under test 2401088, 0 node mismatches)
    PASS    capture records read back (160 of 209 records compared, 142 of them case steps)

The 4,879 steps run to case step 4,878, past the last zero (pole 5 at step
3,720) and the end of its tail (step 3,975). The aborted load is the standby
BK1-open dropped at BK2's command. The testbench's `bank_stop_midload` check
took every `load_abort` for a host stop and would then have asked the next
load to be slot 0, so it now counts only the first abort after the host's
stop.

| | Compiler at 6ec61b2 | This working tree |
|---|---|---|
| compile over the case's 150 ms | refused: "node voltage reaches 64.84 pu, beyond the +-8 pu of V18", because its own run put BK2's poles on BK1's tail positions and cut two of BK1's tails at step 3,460, from which the voltages exceed 8 pu | accepted, flips at steps 1,672 and 3,120 |
| compile over 3,400 steps | accepted | accepted |
| both-open set | (3, 4, 5) | (0, 1, 2, 3, 4, 5) |
| `mrts_model --log` on that image | poles 0, 1 and 2 without a position at step 3,120, 3 breaker faults, fixed against double 6,739% of nominal at step 3,121 | 0 breaker faults, 0 tails cut, 6 zeros, fixed against double 0.339% of nominal at step 3,120 |
| top level | not run | 23 passed, 9 not reached, 0 mismatches in 4,879 steps |

The earlier compiler's image was made in an export of 6ec61b2
(`python3 -m tools.casecomp tests/cases/separate_trips/case.yaml DIR --steps
3400` and that commit's `mrts_model DIR --log`).

## Not checked

The nine checks that the full scenario never reaches (domain resets, the
library write, the register-bus cases, `bank_stop_midload` and
`bank_crossing_reset_midload`) are not run here either. The short scenario
covers them. The step of the RTL's load request after the drop is not
compared with the model's, which asks at step 2,061. Both flip at step 3,120,
far beyond it.
