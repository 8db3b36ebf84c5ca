# Top-level testbench, full scenario 05: reference image with 64 pu line-current outputs

Working tree on top of 6ec61b2, with the reference case's LF1 and LF2 current channels at 64 pu of full scale and the compiler's far-end rule for history clears (network models chapter, Interrupted poles). The compiled image differs from run 04's in the output gains alone, since the reference case keeps its clears. No RTL changed. Command: `make tb-full BUILD=build`, 9 minutes of simulation on three cores.

    PASS    node voltages against the model (4879 steps compared, largest part 35681, 0 node mismatches)
    PASS    output codes against the model (0 code mismatches)
    PASS    injections against the model (largest part 1504587004, device under test 2401472, 0 node mismatches)
    PASS    output codes from the design's own envelopes
    PASS    cycles per step (step length 1875 to 1875, latest engine_done at cycle 1837)

The run ends 23 passed and 9 not run, the same nine checks as in runs 02 to 04, which the short scenario covers. The short scenario (`make tb-short BUILD=build`) passes 32 of 32 on the same tree.
