# Top-level testbench, latency scenario 01: current to output at the pins

Working tree on 6ec61b2 with the measurements at the pins in the harness
(`tb/harness/pins.h`). Command: `make tb-pins BUILD=build`, whose latency
scenario simulated 29 ms in 118 s of wall time after a 35 s build.

The input card runs 100 ppm slow, and a PPS edge is taken at step cycle 900
at 3.12 ms, so the next 900 steps have 1,876 cycles. Each step then slides by
a cycle against the input card's frames and against the TX frame counter, and
the measurement from 3.15 ms to 26.75 ms sees both offsets at their worst: a
frame read in cycle 1,013 itself, just missing its window, and an update that
waits a whole 75 cycles for its channel's read. The harness follows each of
the 23,597 frames from the end of its CRC word at the input pins to the end of
the CRC word of the first output frame that carries a value of its window.

    PASS    current to output latency, node voltage (613028 outputs from 23597 frames, measured 32.02 us pin to pin, worst case 32.15 us, with the cards 46.15 us against 50 us)
    PASS    current to output latency, element current (141468 outputs from 23597 frames, measured 32.56 us pin to pin, worst case 32.67 us, with the cards 46.67 us against 50 us)
    latency node voltage: input CRC end at the pins to channel 0 read 0.078 to 0.091 us (to the FIFO write 0.041 to 0.041 us, 4.1 sclk_rx cycles, crossing and read 3.7 clk_solver cycles)
    latency node voltage: read to the window close 0.013 to 25.013 us (1876 cycles), nearest read after a close 0 cycles
    latency element current: window close to the bus 5.600 to 5.827 us (bus cycle up to 1450, latest bus cycle of the kind 1451)
    latency node voltage: channel read to the output CRC end at the pins 0.620 to 0.833 us (frame request to set start 4.8 clk_solver cycles, beat 3 to the CRC end 38.0 to 38.0 sclk_tx cycles)

The worst case adds each part at its own worst, with the window wait of a
1,877-cycle step, which no step of the run reaches.

| Part (us) | Node, budget | Node, measured | Element, budget | Element, measured |
|---|---|---|---|---|
| input pins to channel 0 read | 0.13 | 0.09 | 0.13 | 0.09 |
| window wait, one 1,877-cycle step | 25.03 | 25.03 | 25.03 | 25.03 |
| window close to the bus | 5.51 (cycle 1,426) | 5.20 (cycle 1,403) | 8.57 (cycle 1,656) | 5.84 (cycle 1,451) |
| wait for the channel's read | 1.00 | 1.00 | 1.00 | 1.00 |
| read to the output CRC end | 0.88 | 0.83 | 0.88 | 0.71 |
| total at the FPGA pins | 32.55 | 32.15 | 35.61 | 32.67 |
| with the cards' 6 and 8 us | 46.55 | 46.15 | 49.61 | 46.67 |

The element currents gain most. The budget put the last one at cycle 1,656,
when the injections are ready, while the reference case's published elements
are on the bus by cycle 1,451, because they sit at the device-under-test
buses and the compiler schedules those slots first. Nothing makes this hold
for another case: the bar needs every output on its bus by cycle 1,691, the
compiler does not check the publishing cycle, and `END` may come as late as
cycle 1,856.

The check counts a window only where the design's injections of that step
equal the model's, so a sample held for a later window fails it. A copy of the
RTL whose demodulator closes its windows at cycle 13 fails both latency checks
in the short scenario (`81 windows of the measurement in steps whose
injections differ from the model's`). The short scenario without its PPS edge
fails them as not measured at the worst offsets (`no frame was read in the
close cycle, nearest 45 cycles after it`).

Not checked: 126 nodes (the V bus ends at cycle 1,466, 0.84 us later by the
schedule), other cases' output selects, and the cards' own 6 and 8 us, which
are the link specification's figures. The run ends with 35 of 35 checks
passing, and every node, injection and output code equals the model over its
988 steps.
