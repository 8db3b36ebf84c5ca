# mirabilite-rts

Production FPGA image of a real-time grid simulator on an LFE5U-85F (speed
grade 7, CABGA554). Twelve complex network-solve lanes and four machine
engines run a 25 µs step loop at 75 MHz, with matrices double-buffered from
SDRAM, 32 analog outputs and 16 measured currents over LVDS card links, a
gigabit UDP host link, 64 isolated digital lines and PPS-disciplined timing.

The design is described in `doc/specification.rst` (with its chapters in
`doc/spec/`), what is seen at the pins and registers in `doc/interface.rst`,
and the review findings with their checks in `doc/design_review.rst`. Run
records are in `runs/`.

## Test

    make test

This is what CI runs (`.ci/run`, which first installs what it uses). It lints
the whole design, checks the pin plan and flow settings, runs every unit's
testbench, the bit-exact model's and the case compiler's tests, the short
top-level testbench, synthesizes the whole design, packs it for the device
and checks that every planted fault in `tests/mutants/table.csv` is caught.

Outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | full place and route on seeds 1 to 4 side by side, timing check per seed, bitstream |
| `make ooc` | out-of-context place and route of a lane, the engines and the links |
| `make model` | the two Murphi protocol models and their seeded faults (needs the rumur package) |
| `make tb-full` | the full-length top-level testbench |
| `make release` | all of the above from a clean checkout |

`make pnr` needs `rsvg-convert` (Debian package librsvg2-bin) for the
placement picture.

## Status

The image is built end to end at full size (12 lanes, 120 nodes, 24
machines) and lands with the misses listed below. Figures name the commit
or working tree and the run record they come from.

### Met

| Item | Figure | Source |
|---|---|---|
| Pin and bank plan | 140 pins checked against the Trellis database, dedicated PLL input and edge-clock route confirmed | `tools/check_pins.py`, `tests/pins/check_clock_routes.sh` at f1c3faf |
| Protocol models | bank ownership (403,401 states) and register bus (416,499 states) pass, 7 seeded faults caught | `make model` at 62345fc, protocols chapter |
| Review findings in the model and compiler | 65 patterns refused (R2), 126-node slot with 9 pole sets fits (R11), SLG fault 2.7127 pu against 2.7137 pu (R6), pole sets per event (S2) | `tests/compiler` |
| Matrix load time | 379.5 µs at 120 nodes and 415.3 µs at 126 nodes with capture and bulk reads at full rate (limits 508 and 556 µs); 373 µs in the top-level testbench | `tb_sdram_subsystem` at 69d180d, `tb/run.sh short` |
| Step schedule | V bus at cycles 1,334 to 1,393, injections ready at 1,634, margin 239 cycles (12.8%) to 1,873; 179 cycles (9.6%) at 126 nodes | `tb_solver_datapath` at 20f2752 |
| Accuracy outside the clearing | 0.037% before the fault, 0.307% with it on, 0.034% once settled (bar 0.5%) | `runs/accuracy.md`, fourth and sixth runs |
| Unit timing out of context | lane 145.3/144.3 MHz, engines 103.2 MHz on one seed, link cores 160 to 172 and 152 to 158 MHz, SDRAM domain 136 to 150 MHz | `runs/ooc-units.md` |
| Top-level testbench | 31 of 31 checks pass; every injection, node voltage and output code equals the bit-exact model over the 42 steps compared, with clocks, resets of each domain alone and an access after each, link frames, host rules, the first load and flip, bank rules and the safe state | `tb/run.sh short`, `doc/spec/testbench.rst` |

### Open

| Item | State | Source |
|---|---|---|
| Accuracy through the clearing | missed: 4,452 to 10,442% of nominal in the clearing windows, because buses where a pole meets several elements ring after each zero; the shared pole-end rule that fixes it against an EMT reference does not fit the 511-word program, and machine companions ring as well | `runs/accuracy.md` |
| clk_solver at 75 MHz | missed: 60.57 MHz routed (seed 2), critical path in the breaker timer, registered since; whole core 70.9 MHz placement estimate | `runs/pnr-02-first-full-route.md`, `runs/ooc-units.md` |
| clk_eth_tx at 125 MHz | missed after three attempts: 103.43 MHz routed, best out of context 131.2 MHz against 166 MHz | same |
| Size | 69,631 TRELLIS_COMB (83%) and 56,767 flip-flops after packing at a9134f4 (68,081 at bec66c5, run 03), 135 MULT18X18D, 138 EBR, against the 50,600-LUT estimate; the 35-bit injections doubled the lane multipliers and twelve lanes take 21.7k LUTs against 14.4k | `make pack` log, `runs/ooc-units.md` |
| Full route of the widened design | run 03 (bec66c5, 81% fill) did not route in time: the static placer did not converge, and HeAP with router2 was still resolving about 84,000 overused wires; placement estimates clk_solver 50.6 MHz, clk_eth_tx 68.2 MHz; only run 02 (one seed of four) has routed | `runs/pnr-02-first-full-route.md`, `runs/pnr-03-widened-solver.md` |
| Bit-exact comparison through the clearing | the fault scenario matches the model at every node, injection and output code for 1,761 steps, through the fault and its first flip; the clearing lies beyond it, because the compiler refuses the full run (see accuracy), and the full scenario was not rerun | `runs/tb-full-01.md`, `runs/tb-fault-02.md` |
| Case start | no chapter gives the host's start sequence; the testbench arms the engines at the first flip, and the solver and engine chapters should make the image do so itself | `doc/spec/testbench.rst` |
| Demodulator in the case | the register list neither enables the demodulator nor sets its gains, so device-under-test injections are zero on both sides of the comparison | `doc/spec/testbench.rst` |
| Thirteenth lane | not built or closed | |
| Release checks | coverage, the Icarus four-state run, the post-synthesis smoke test, the full-length testbench, latency and ramp measurements and a four-seed full route have not been run | |
| Interface budgets | SDRAM and RGMII budgets rest on assumed figures, not checked against a routed, pinned design | SDRAM and host link chapters |

The 32-bit `pole_zero` vector serves poles 0 to 31 only, and the compiler
refuses a case that clears a higher pole.

Planted faults are drawn by `tools/mutate.py` into `tests/mutants/table.csv`
before their first run and are run in CI: seven rows, one in the pin table
and one in the pack step's device settings. M006 (a stage-1 valid register
set by reset in the engine core) survived its first run, because the engine
bench never reset the engines with instructions in flight; the bench now has
that case and catches it. M001 is caught by a time-out of the link bench,
since its loop never ends.
