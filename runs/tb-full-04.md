# Top-level testbench, full scenario 04: capture records read back

Commit ca4430e, from a clean `git archive`: run 03's design plus the lane
accumulators in LUT RAM, the output-stage and demodulator register files in
LUT RAM, and capture enabled by the scenario with its records read back over
the bulk port. Command: `make tb-full BUILD=build`, 9.6 minutes of wall time.

    PASS    capture records read back (160 of 209 records compared, 142 of them case steps)
    PASS    case start at the first flip (START at 2577.0 us, 17 ticks of step 0 in the wait, first flip at 3004.4 us, FAULT_LATCH 0x80000001 from conditions that came up after REARM)
    PASS    first matrix load and flip (3 loads, 3 done, 0 aborted, 3 flips, first load 395.186667 us, first flip at step 0)
    PASS    node voltages against the model (4879 steps compared, largest part 35681, 0 node mismatches)
    PASS    output codes against the model (0 code mismatches)
    PASS    injections against the model (largest part 1504587004, device under test 2401472, 0 node mismatches)
    PASS    cycles per step (step length 1875 to 1875, latest engine_done at cycle 1837)

The run ends 23 passed and 9 not run, the same nine checks as in runs 02 and
03, which the short scenario covers. The first load is 6 µs longer than in
run 03 because capture writes now share the SDRAM with it (limit 529 µs).
One step fewer is compared because the capture set-up before `START` moves
the first flip 10 µs later within the same scenario length.
