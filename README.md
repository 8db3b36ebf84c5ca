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

See the status table at the end of this file.
