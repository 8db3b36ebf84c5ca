# Top-level testbench, loss scenario 01: safe state and recovery at the pins

Working tree on 6ec61b2 with the measurements at the pins in the harness.
Command: `make tb-pins BUILD=build`, whose loss scenario simulated 17.1 ms in
85 s of wall time. Five cases of each cause run at different points of the
output frame (the input card 1,000 ppm slow, heartbeat delays of 0 to 800 ns,
action times 0.2 us apart), one more stops the input clock among the
receiver's FIFO writes, and the host time-out uses a `HOST_TIMEOUT` of 500 us
with the harness's PHY poll of 83.28 us. Times are from the loss instant: the
end of the last whole input frame's CRC word, the clock stop, the card's last
heartbeat toggle, or the declaration for the host and the PHY.

| Cause | Declared after the loss | Zero frame at the pins | Analog zero (bar 25 us) | `dout` at 0 | Condition cleared after the restore | Live after `REARM` or the ramp's end |
|---|---|---|---|---|---|---|
| input link drop-out | 3.06 us | 12.48 to 13.28 us | 21.28 us | 3.09 us | 0.74 to 0.93 us | 0.77 to 1.37 us |
| input clock stop | 0.23 to 0.26 us | 9.76 to 10.56 us | 18.56 us | 0.29 us | 0.81 to 0.95 us | 0.51 to 1.23 us |
| input clock stop in the FIFO writes | 0.23 us | 10.25 us | 18.25 us | 0.26 us | 0.98 us | 0.62 us |
| output card 0 heartbeat | 3.03 us | 12.58 to 13.38 us | 21.38 us | 3.06 us | 0.81 to 1.81 us | 0.73 to 1.34 us |
| output card 1 heartbeat | 3.03 us | 12.58 to 13.38 us | 21.38 us | 3.06 us | 0.81 to 1.81 us | 0.74 to 1.34 us |
| host session time-out | 499.45 us after the last request | 10.39 us | 18.39 us | 0.03 us | 1.17 to 1.19 us | 0.55 to 1.35 us |
| PHY link down | 15.7 to 64.6 us after the link fell | 9.50 to 9.99 us | 17.99 us | 0.03 us | 97.4 to 168.6 us | 0.77 to 1.29 us |

Every case reaches an all-zero frame at both cards after exactly the ramp of
the link chapter from the last live frame, keeps the digital outputs at 0,
latches the cause's bit alone, and after `REARM` goes live again with
`FAULT_LATCH` at 0, with no domain reset and no PLL lock loss. The host
declarations come with the prescaler at one phase of the output frame, so the
five host cases give one figure. The PHY case of 30 us is shorter than the poll
and is still declared, 32.0 us after the link fell, because the PHY model
latches its link bit low. Its clearing takes up to two reads (168.6 us),
because the read made while the link was down leaves the latch low.

    PASS    loss and recovery, input link drop-out (5 cases, analog zero by 21.28 us, dout 0 by 3.09 us, cleared 0.93 us after the restore, live 1.37 us after REARM or the ramp's end)
    PASS    host session time-out declared on time (HOST_TIMEOUT 500 us, declared 499.453 us after the last request)
    PASS    PHY link loss declared on time (declared 30.847 us after the link fell, poll 83.28 us as cut (1033.3 us in the design))
    FAIL    input link samples: 6 failures, first at 4720.980 us: demodulator read channel 0 out of order (17084 frames sent, 300 corrupted)
    FAIL    host kept alive by requests of either session: 1 failures, first at 14500.767 us: host time-out declared 499.6 us after the HOST_TIMEOUT write, with SDRAM-session requests every 125 us

The run ends 40 passed and 2 failed, both listed misses
(`tests/known_misses/tb_pins.txt`).

## Host keep-alive

The supervisor restarts its host timer on `reg_req` of the solver core, which
carries only blocks 0x0, 0x1 and 0x3, and `host_activity` from the host link
ends in the top level's unused-signal list. A host that reads only the SDRAM
session every 125 us is declared lost 499.6 us after its `HOST_TIMEOUT` write.
A copy of the RTL with `host_activity` taken through `solver_core` into the
supervisor, where it clears `host_idle` and `host_lost` as `reg_req` does,
passes all 44 checks of the short scenario. The change is in
`solver_supervisor.v`, `solver_core.v` and `mirabilite_top.v`.

## Partial input frame

The receiver writes the 16 samples of a good frame into its FIFO on 16
`sclk_rx` cycles, from 41 to 191 ns after the end of the CRC word at the pins.
When the card's clock stops among these writes, the watchdog resets the
receiver and the remaining writes never come, so the demodulator reads the
first channels of the frame alone. At the clock stop of 4,900.6 us in an
earlier run of the scenario the demodulator read channels 0 to 6 and then
channel 0 of the next frame after the restart (4,921.57 us). In this run the
stops at 4,700.0, 4,850.2 and 5,650.9 us (the last placed 80 ns after a CRC
end) do the same. The demodulator takes each sample by its channel number, so
the windows stay consistent and the injections still equal the model, but the
link chapter has every good frame reach the FIFO whole. The RTL is not
changed here.

## Before this run

The first run of the scenario failed four checks: a heartbeat loss of 8 us
let the host re-arm while the ramp was still running, which the link chapter
allows (a running ramp always finishes). `output frames carry the written
codes` took the ramp frames after `REARM` for stray sets, and the loss check
took the first non-zero frame after `REARM` as live and bounded it from
`REARM` alone. The frame check now excuses frames within 11.5 us of the last
latched cycle, and a card is live with its first frame that carries a set,
bounded from the later of `REARM` and the ramp's zero frame. A second run
lost a PHY case of 30 us, declared after its restore, because the host waited
for the conditions to clear before the loss was declared. The host now waits
for the declaration first.

Seen to fail on copies of the RTL (short scenario): a supervisor ignoring both
heartbeats and the PHY link (both heartbeat checks, the PHY loss check, and
the PHY declaration not run), a host timer counting 22-cycle ticks (declared
58.4 us after the last request with `HOST_TIMEOUT` 200), a receiver declaring
loss after 1,900 beats and a watchdog that neither resets the receiver nor
gates `rx_link_up` (analog zero 36.7 us after the drop-out, clock stop never
declared), and a ramp that starts at full weight (every loss check, `frame 1
channel 1 carries 9589, ramp 9590`). An MDIO poll that updates the link bit
on every second read fails `PHY link loss declared on time` in this scenario
(98.97 us against 85.41 us). A domain reset in the middle of a case fails its
check (`a domain reset or a PLL lock loss during the case`).

Not run: the design's own 1 ms poll and 100 ms host time-out (derived in the
solver core chapter, Host loss), a PLL lock loss and a stopped solver
domain.
