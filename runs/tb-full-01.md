# Top-level testbench, full scenario 01

Commit: a9134f4, with the case compiled by `python3 -m tools.casecomp
tests/cases/reference/case.yaml build/tbfull/case --steps 3147` (the
compiler refuses the full run, see the accuracy record). Command:
`TB_BUILD=build/tbfull TB_CASE=build/tbfull/case tb/run.sh full`.
The scenario lasts 125 ms (4,899 ticks) and ran in 557 s of wall time.

The image matched the bit-exact model at every node of every step for the
first 1,663 steps, the whole pre-fault run. The bolted fault is applied at
step 1,650, and the first difference came 14 steps later:

    FAIL node voltages against the model: ... step 1664 node 0: RTL (9664, 2239) model (9660, 2236)
    FAIL injections against the model: ... step 1665 node 0: RTL X (-10217377, 5311815) model (-10218555, 5309634)
    trace step 1665: 101 of 120 X differ; nodes whose term differs: partials 30 42 40 39, static 0, dut 0

The engines' partial injections differ at 30 to 42 nodes each, while the
static sources and the device-under-test terms agree, so the difference
enters through the engines after the fault. The cause is being traced.

| Check | Result |
|---|---|
| first matrix load and flip | pass, 372.96 us, flip at step 16; three loads, three flips |
| bank ownership rules, incomplete flip, active-bank write | pass |
| cycles per step | pass, 1,875 cycles, engines done by cycle 1,837 |
| link frames, input samples, SDRAM protocol, safe state | pass |
| node voltages, injections, output codes against the model | fail from step 1,664 |
| bank_stop_midload | fail: the check expects 15,120 coefficient writes, the load wrote 14,400 (a slot without a pole set) |
| access after each reset, five protocol cases, library-write refusal | not run, the full scenario's timeline never reaches them |

19 checks passed and 12 failed or did not run.
