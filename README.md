# mirabilite-rts

Production FPGA image of a real-time grid simulator on an LFE5U-85F (speed
grade 7, CABGA554): twelve complex network-solve lanes and four machine
engines in a 25 µs step loop at 75 MHz, matrices double-buffered from SDRAM,
32 analog outputs and 16 measured currents over LVDS card links, a gigabit UDP
host link, 64 isolated digital lines and PPS-disciplined timing.

The specification is `doc/specification.rst`, the interface seen at the ports
and registers is `doc/interface.rst`, and the review table is
`doc/design_review.rst`.

## Test

    make test

This is what CI runs (`.ci/run`).

## Status

Work in progress; see the status table below.
