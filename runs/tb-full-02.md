# Top-level testbench, full scenario 02: bit-exact through the clearing

Working tree on top of df402e4: the tails, the fine rotation and the 35-bit
port matrices (committed with this record), and the lane size changes in
`solver_lane.v`, `solver_array.v` and `solver_round.v` (committed after it).
The case compiler now builds the reference case over its whole run, so the
scenario uses its own compiled case. Command:
`TB_BUILD=build/int1/tbfull tb/run.sh full`. The scenario lasts 125 ms
(4,899 ticks) and ran in 417 s of wall time.

The image equals the bit-exact model at every node, injection and output code
of 4,880 steps, through the bolted fault at step 1,650, the flips to the open
states, all six pole zeros (steps 3,148 to 3,547), the tails that follow them
and the settled network after the clearing.

    PASS    node voltages against the model (4880 steps compared, largest part 18117, 0 node mismatches)
    PASS    output codes against the model (0 code mismatches)
    PASS    injections against the model (largest part 1504234757, 0 node mismatches)
    PASS    cycles per step (step length 1875 to 1875, latest engine_done at cycle 1837)

| Check | Run 01 (a9134f4) | Run 02 |
|---|---|---|
| node voltages, injections, output codes against the model | fail from step 1,664 | pass, 4,880 steps |
| first matrix load and flip | 372.96 us, flip at step 16 | 388.91 us (limit 529 us), flip at step 17 |
| loads and flips | three and three | three and three |
| cycles per step | 1,875, engines done by 1,837 | 1,875, engines done by 1,837 |
| link frames, input samples, SDRAM protocol, safe state, bank rules | pass | pass |
| bank_stop_midload | fail | not run |

The first load is 16 us longer because a pole set's port-matrix table now
has 1,344 entries.

## Not run

Nine checks are exercised by the short scenario and never reached by this
timeline (domain resets through block 0xF, access after each reset, the
library-write refusal, bank_stop_midload, bank_crossing_reset_midload and
four register-bus protocol cases), so the run ends 22 passed and 9 not run.
The device-under-test injections are zero on both sides, because the register
list does not enable the demodulator. No latency or ramp was measured.
