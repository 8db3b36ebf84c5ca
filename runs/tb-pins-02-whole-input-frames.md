# Latency and loss scenarios 02: whole input frames

The input link's crossing FIFO now shows the solver side whole frames only.
Its write side passes a gray-coded count of complete frames (two frames and a
wrap bit at 32 words), which moves after the 16th word of a good frame. A
receive clock that stops among the 16 writes used to leave the first channels
of that frame for the demodulator (`runs/tb-loss-01.md`, Partial input frame).
Now the watchdog's reset clears both sides before the frame is ever shown.

Commands: `TB_BUILD=build/tb-lat tb/run.sh latency` and
`TB_BUILD=build/tb-loss tb/run.sh loss` on the working tree of 22ffe37 with
this change.

    PASS    input link samples (18184 frames sent, 300 corrupted)
    PASS    loss and recovery, input clock stop in the FIFO writes (1 case, analog zero by 18.27 us, ...)
    FAIL    host kept alive by requests of either session: ... (listed miss, unchanged)
    PASS    current to output latency, node voltage (... worst case 32.29 us, with the cards 46.29 us against 50 us)
    PASS    current to output latency, element current (... worst case 32.81 us, with the cards 46.81 us against 50 us)

| Figure | Run 01 | This run |
|---|---|---|
| Input CRC end to channel 0 read | 0.078 to 0.091 us | 0.228 to 0.241 us |
| Node voltage, worst case at the pins | 32.15 us | 32.29 us |
| Element current, worst case at the pins | 32.67 us | 32.81 us |
| Loss scenario | 40 of 42, input link samples failed | 41 of 42 |

The 15 extra `sclk_rx` cycles before the first word is shown cost 0.15 us of
the latency budget, which keeps 3.19 us to the 50 us bar for an element
current. The crossing-cell bench runs the FIFO in whole frames of four words
on two clock ratios as well, and fails with words read before their frame was
complete when the write side publishes every word.
