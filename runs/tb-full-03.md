# Top-level testbench, full scenario 03: shared rounders, snapshot envelopes, case start

Commit 7a58518, from a clean `git archive`: the port matrices inverted through
the rounded compensation columns, lanes sharing one rounder per pair (V bus
from step cycle 10N + 144), output stages reading their envelopes from
snapshot memories, and a case that starts itself at the first flip. Command:
`make tb-full BUILD=build`. The scenario lasts 125 ms of simulated time and
ran in 10.6 minutes of wall time.

The image equals the bit-exact model at every node, injection and output code
of 4,880 steps, through the fault, the flips, all six pole zeros and the
settled network, with the demodulator's device-under-test injections live.

    PASS    case start at the first flip (START at 2567.1 us, 17 ticks of step 0 in the wait, first flip at 2994.5 us, FAULT_LATCH 0x80000001 from conditions that came up after REARM)
    PASS    first matrix load and flip (3 loads, 3 done, 0 aborted, 3 flips, first load 388.840000 us, first flip at step 0)
    PASS    node voltages against the model (4880 steps compared, largest part 35411, 0 node mismatches)
    PASS    output codes against the model (0 code mismatches)
    PASS    injections against the model (largest part 1504587443, device under test 2403264, 0 node mismatches)
    PASS    cycles per step (step length 1875 to 1875, latest engine_done at cycle 1837)

| Check | Run 02 | Run 03 |
|---|---|---|
| node voltages, injections, output codes against the model | pass, 4,880 steps | pass, 4,880 steps |
| case start | host stops, arms the engines and restarts after the first flip (flip at step 17) | the image waits in step 0 for 17 ticks and the flip is step 0 |
| first matrix load | 388.91 us | 388.84 us (limit 529 us) |
| cycles per step | 1,875, engines done by 1,837 | 1,875, engines done by 1,837 |

The FAULT_LATCH value comes from the three bad input frames at 3,000 µs, which
take the input link down after REARM, as the scenario intends.

## Not run

The same nine checks as in run 02 are exercised by the short scenario and
never reached by this timeline, so the run ends 22 passed and 9 not run. No
latency or ramp was measured.
