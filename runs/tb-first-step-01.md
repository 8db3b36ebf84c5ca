# Top-level testbench, first step 01: events at the first steps of a case

Working tree on top of 6ec61b2. The case `tests/cases/first_step` is the
reference case with BK2 tripped at 0.025 ms (step 1) and the fault closed at
0.05 ms (step 2). The scenario `tests/cases/tb/first_step.txt` runs the short
scenario's host steps with the resets moved after the comparison, so the
case is compared up to step 122. It runs in CI beside the short scenario.
Command: `make tb-short BUILD=build` (24.5 s for this scenario).

## An event at step 0

The decision for step 0 is made in the last step of the wait for the initial
state, which takes no command, and the event pointer moves only when the
event at it is taken. We compiled the case, moved its two events to steps 0
and 1 in `events.txt` and `registers.txt`, and ran it in an export of
6ec61b2 (`TB_CASE=DIR tb/run.sh short` with this scenario in place of
`short.txt`). The model takes both events, the image neither:

    FAIL    node voltages against the model: 5520 failures, first at 5400.000 us: step 51 node 0: RTL (16349, 3787) model (10190, 2326)
    trace step 51: RTL loads and flips at step 0 flip
    trace step 51: model slot, pole set and arcing mask from step 0 slot 0 pole set -1 mask 0, 51 slot 1 pole set 0 mask 63

The fault makes at step 51 in the model and never in the image, so the run
ends with 18 checks passed and 14 failed. The case compiler now refuses a
schedule entry that rounds to step 0, and the model refuses such an event in
a case folder. The same edited image on this working tree stops at the model:

    NOT RUN node voltages against the model: model cannot read the case: /tmp/c5/patched/events.txt: event 0 0 1 open: step 0 falls in the wait for the initial state, so the image never takes it

## The load after a flip

With the events at steps 1 and 2 the image took both, but the run differed
from step 74 (node 0 RTL (9586, 2236) against model (9588, 2207)):

    trace step 74: RTL loads and flips at step 0 flip, 0 load of slot 1 requested, 16 load_done, 52 flip, 52 load of slot 2 requested, 68 load_done, 75 flip
    trace step 74: model slot, pole set and arcing mask from step 0 slot 0 pole set -1 mask 0, 52 slot 1 pole set 0 mask 63, 74 slot 2 pole set 0 mask 7

At step 52 the fault makes and BK2-open flips in, holding BK2's closed poles
and the made fault poles. The target is then the state with the fault on. The
breaker logic decides the flip and the load in one decision and asks for no
load while its standby is flipping in, so it asks at the decision for step 53
and flips at step 75. The model asked in the flip step itself and flipped at
step 74. The model now decides the load once a step after the flip, as the
solver core chapter's decision does: a standby that is not the target is
dropped when every pending contact movement is more than `LOAD_STEPS` steps
away, and a load is asked for only in a step without a standby and without a
flip. The case compiler's breaker logic follows the same rules, and its
reference run flips at steps 52 and 75.

| Events at steps 1 and 2 | Model asking in the flip step | Model deciding after the flip |
|---|---|---|
| node voltages against the model | 2,537 mismatches from step 74 | 0 in 122 steps |
| injections against the model | 2,307 mismatches from step 75 | 0 |
| output codes against the model | 10,525 mismatches | 0 |
| capture records | 7 failures from record 90 (step 75, `active_slot` 1 expected 2) | 101 of 101 compared, 84 of them case steps |
| whole run | 18 passed, 14 failed (the scenario had no resets yet) | 32 passed, 0 failed |

The model's tests (`make unit-model`, 7 runners) still pass, and so does the
reference full scenario: `make tb-full BUILD=build` on this working tree
(11.4 minutes) passes its 23 checks with the same 9 not reached and equals the
model in 4,879 steps. In both every flip reaches the target, so no load
follows a flip.

## Not checked

A trip and close of one breaker, and commands from the digital inputs in the
first steps, are not run.
