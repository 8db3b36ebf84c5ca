# Demodulator read 01: FIFO read from a flop

Working tree on fbd403c. Commands: `make unit-aio`, `make unit-top`,
`make lint`, `make four-state`, `TB_JOBS=2 make tb-short`,
`TB_JOBS=1 make tb-pins`, `flow/ooc_io.sh io_demod 1 2`,
`OUT=build/synth flow/synth.sh`, and a placement of the image with the
settings of `make pnr` on seed 1 (static placer, `flow/floorplan.py`),
stopped before routing by a pre-route script that runs
`flow/dump_placement.py`.

## Cause

The demodulator read the input link's FIFO in the cycle in which its phase
tracker found the phase valid. That decision compared the scheduler's
`step_number` and `PHASE_STEP` with the tracker's held copies, so the FIFO
read ran from the scheduler's flops through six LUT and carry levels of the
demodulator into the FIFO's pointers and output register, and the FIFO's
read accept came back into the demodulator's sample pipeline. We estimated
register-to-register paths from the placed cell sites with fixed cell and
per-tile wire delays. At fbd403c the worst of them crossed the device three
times:

    23.53 ns  -> demod sample pipeline flop
         from solver.sched.phase_step  |  solver.sched (58,16) > demod x6 (23,23) > in_link x1 (16,8) > demod x1 (48,3)
    20.49 ns  -> in_link.sample_fifo.rd_word
         from solver.sched.phase_step  |  solver.sched (58,16) > demod x6 (23,23) > in_link x2 (16,8)

Thirteen of the estimate's listed `clk_solver` paths ran from the scheduler
into the link.

## Fix

The demodulator registers `step_number`, `step_cycle`, `PHASE_STEP` and
`PHASE_SAMPLE` on entry, runs its phase tracker on the copies, and registers
the tracker's `cycle_valid` as `read_enable`. The FIFO read is `read_enable`
and the FIFO's own empty flag. The step-continuity test, the bank bit and
the 16 window-closed flags are registered beside it, so a word read from the
FIFO meets only a 16:1 select and an XOR before the first pipeline stage.
A word read in cycle `c` is the sample of cycle `c - 2`, and the window rule
counts these sample cycles (analog I/O chapter, Input demodulator). One
pipeline stage was removed, so the window sums are written in the same
scheduler cycle as before. The read-out counts the registered cycle from
1,017, which keeps the window read, `COUNT_k`, `SETS`, `GAIN_k` and the
injection writes at their scheduler cycles. `cdc_async_fifo` and `link_rx`
are unchanged.

The testbench harness and `tb_io` take the sample cycle from the
demodulator's registered inputs one cycle before the read. The latency
check closes the window at cycle 1,015, which reads the sample of 1,013.

## Results

| Figure | fbd403c | This tree |
|---|---|---|
| Worst estimated path from the scheduler through the demodulator into the link | 23.53 ns | none |
| Scheduler to the demodulator's input registers | (no such registers) | 6.04 ns, flop to flop |
| `read_enable` through the FIFO's read LUT to the demodulator's first stage | 23.53 ns from the scheduler | 13.30 ns, two LUT levels |
| `read_enable` to the FIFO's output register | 20.49 ns from the scheduler | 10.56 ns |
| FIFO word to the first pipeline stage | | 9.88 ns, four LUT levels |
| Worst estimated path inside the demodulator | 18.22 ns | 16.80 ns (`io_phase` held step to held phase) |
| Worst estimated `clk_solver` path of the image | 24.21 ns (assembler, from `step_tick`) | 24.42 ns (assembler, from the register fabric) |
| Out of context, seeds 1 and 2 | 109.54, 112.10 MHz | 108.01, 106.80 MHz |
| Demodulator out of context, LUT4 / CCU2C / FF / MULT18X18D | 1,471 / 381 / 1,365 / 11 | 1,495 / 426 / 1,468 / 11 |
| Image after synthesis, LUT4 / FF / MULT18X18D | 37,586 / 48,209 / 145 | 37,646 / 48,317 / 148 |
| Latency worst case at the pins, node voltage / element current | 32.29 / 32.81 us (d7bf326) | 32.27 / 32.79 us |
| With the cards' 6 and 8 us | 46.29 / 46.81 us | 46.27 / 46.79 us |

The 13.30 ns path is two LUT levels. Its length is the distance between the
demodulator, which the placer put at x 61 to 72 near its multipliers, and
the FIFO's read LUT at (41, 24), crossed twice. The image gained three
multipliers because synthesis had merged the demodulator's phase tracker
with an output stage's, which saw the same scheduler inputs. The out of
context figures come from `flow/ooc_io.sh`, whose two nextpnr runs use more
than one thread each.

`tb-pins`:

    PASS    current to output latency, node voltage (612950 outputs from 23597 frames, measured 32.05 us pin to pin, worst case 32.27 us, with the cards 46.27 us against 50 us)
    PASS    current to output latency, element current (141450 outputs from 23597 frames, measured 32.71 us pin to pin, worst case 32.79 us, with the cards 46.79 us against 50 us)
    latency node voltage: window close to the bus 4.387 to 5.173 us (bus cycle up to 1403, latest bus cycle of the kind 1403)
    latency element current: window close to the bus 5.573 to 5.800 us (bus cycle up to 1450, latest bus cycle of the kind 1451)

The latency scenario passes 36 of 36, the loss scenario 43 of 43 and the
PPS bench 15 of 15. `tb-short` passes 46, 33, 34, 34 and 33 checks, as
before, with every injection equal to the model. `unit-aio` passes 11 of 11,
`unit-top` 20 of 20, `four-state` 5 of 5, and lint passes.

## Checks seen to fail

- `tb_io` on this tree's RTL with the reference of fbd403c: 87 errors, and
  on the RTL of fbd403c with the new reference: 118 errors, the first
  `injection 0 (321536, -1022464) expected (322048, -1022464)`.
- Products taken a stage early (phase of the wrong cycle): 673 errors.
- Windows closing at `1014 + k` or `1012 + k`: 15 and 31 errors. Before
  the card frames chosen at cycles 1,013 + k and 1,012 + k were added, the
  close at `1014 + k` passed, as did the same fault in the RTL of fbd403c.
- A sample of a jump cycle not dropped (`valid_1`), or dropped at stage 2, 3
  or 4 only: each fails by one error, for example `COUNT_0 15 after RUN,
  step 0, reference 14`. Before the frames at the restart and the skip were
  added, the first two passed, and so did the first on the RTL of
  fbd403c.
- The fresh flags not cleared at a jump: 35 errors.
- The harness handing the model the registered cycle of the read itself
  instead of the one before: the short scenario fails 6 checks, among them
  `injections against the model: 171 failures, first at 9100.000 us: step
  21 node 104`.

Moving the scenario by two steps showed a fault of the `tb_io` reference
itself. It took bus cycles as soon as `rst` fell, while the output stage
drops them until its own reset copy is released two edges later, and a
unit reset in the V-bus cycles then failed 28 codes of channel 2. The
reference now follows the reset copy, and with its old reset the present
scenario fails the same 28 codes.

## Not checked

- `read_enable` forced to 1, which reads samples while the phase is invalid,
  passes `tb_io`. No testbench writes `PHASE_STEP` while samples flow, and
  after a jump the first window is short and injects zero.
- The image was placed on one seed and not routed. The estimate uses fixed
  delays and is no timing sign-off.
- Seed 3 of the out of context run, `tb-full` and `coverage` were not run.
