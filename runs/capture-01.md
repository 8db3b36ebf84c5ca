# Capture 01: ring wrap, overwrite and domain resets

Working tree on d9c6760. We checked capture where the ring wraps, where a
host read meets the capture write of the same record, and across each
domain reset, in the SDRAM unit testbench and in the five CI scenarios of the
top-level testbench. Commands: `make unit-sdram`, `make lint`,
`TB_JOBS=2 make tb-short`.

## Unit testbench

`tb_sdram_subsystem` moves the capture writer to record 319,992 (a
testbench assignment to `ring_next` and `cap_addr` while the writer holds no
record, since no register sets the position) and runs 16 records across the
wrap. Each record is read back by a 32-word bulk read started 4r SDRAM
cycles after its first word reaches the writer (r = 0 to 15), so the reads
sweep across the capture write.

    ring wrap: records 319992 to 7 hold steps 220 to 235, reads racing their overwrite gave 10 old and 6 new records
    SDRAM reset at the record of step 183: ring holds 6 records, first of step 184, last of step 195, 1 dropped on the solver side and 6 on the SDRAM side

The SDRAM-reset line is the accounting that the SDRAM chapter now gives:
13 ticks from the cut record to the last one written, 6 in the ring, 1 in
0xB004 and 6 in 0xC005. After a solver-domain reset in mid-record the ring
runs on by exactly one record, which is of the first tick after the enable,
and 0xB003 reads 1 and 0xB004 reads 0.

## A fault found: selects read as the record is sent

`capture_record.v` took words 9 to 12 from the live select register, while
the voltages came from the snapshot at the tick. A select written in the 32
cycles after a tick gave a record whose select bytes named nodes that its
voltages were not taken from. The new check writes 0xB002 just after a tick
and failed on the present RTL:

    record of step 236 (select written while it was sent): 2 words differ
    FAIL: record sent during a select write carries the new selects

The selects now go into the snapshot with the voltages (64 flip-flops in
`clk_solver`), and the SDRAM chapter says so.

## Top level

The short scenario reads the ring again at 8.6 ms, after the link and
Ethernet resets, and at 8.96 ms, after the SDRAM-domain and solver-domain
resets. The other four CI scenarios read it 110 µs after their last reset,
and in `bank_overlapping_trips_short` the SDRAM-domain reset falls while
BK2's poles arc. After an SDRAM-domain reset the harness polls 0xC000 for
`init_done` and matches each record of the restarted ring to its tick by the
step number.

    PASS    capture records read back (160 of 200 records compared, 141 of them case steps; after the SDRAM reset 2 of 2 records compared, 1 dropped in 0xC005, 3 ticks)
    PASS    capture records read back (120 of 120 records compared, 103 of them case steps; after the SDRAM reset 2 of 2 records compared, 4 dropped in 0xC005, 6 ticks)

The first line is the short scenario, the second
`bank_overlapping_trips_short`. In `select_change` 6 ticks meet 2 records
and 3 drops in 0xC005, so the sixth is counted in word 8 or was cut within
1 µs of a reset, as the rule allows. The harness does not say which.

The first run of the 8.6 ms read failed 4 records on their fault flags:

    record 140 of step 122: fault_flags 0x8008 with fault_latched 1, latch bits 0x0 to 0x0;

The host loss case latches the host time-out (bit 3), which the harness's
latch did not model. The latch now takes that bit from the supervisor's
`fault_now`. The first read after the SDRAM reset found an empty ring,
because it came before initialization ended, so the read now waits for
`init_done`.

A ring read at 7.3 ms in `bank_overlapping_trips_short` moved its
SDRAM-domain reset later by about 60 µs, and the top-level SDRAM model then
failed "SDRAM protocol and timing" with `row open past tRAS max` at
7,659.7 µs. A row that is open when the SDRAM domain enters reset stays open
through the 200 µs initialization wait, because the reset drops CKE and
sends DESELECT without a precharge, and `PRECHARGE ALL` comes after tRAS max
(100 µs). The read was taken out, so that scenario keeps its old reset
times. The violation is in the controller's reset, outside the capture
files, and is not fixed here.

| Check | Before | After |
|---|---|---|
| `tb_sdram_subsystem` | ring content, bulk reads of records while first written | also wrap, overwrite race, both resets in mid-record, select write in mid-record |
| Seeded SDRAM faults | 8 caught | 12 caught |
| `make unit-sdram` | PASS, 6 min 19 s | PASS, 10 min 52 s |
| Short scenario capture | 28 of 28 records, read before any reset | 160 of 200 at 8.6 ms, 2 of 2 after the SDRAM reset |
| `bank_overlapping_trips_short` capture | 120 of 120 | 120 of 120, 2 of 2 after the SDRAM reset |
| `first_step`, `line_closes_short`, `select_change` capture | read before the resets only | 104, 120 and 104 records before them, and 2 of 2 after the SDRAM reset in each |
| `TB_JOBS=2 make tb-short` | 45, 33, 34, 34, 33 passed | 45, 33, 34, 34, 33 passed (5 min 29 s) |

## Seen to fail

Each new check failed on a planted fault, run by hand on copies of the RTL:

| Fault | Failing check |
|---|---|
| ring wraps at 320,000 instead of 319,999 (`run.sh` row `wrap_index`) | `0xC004 reads 320000 after record 319999, expected 0` |
| wrap keeps the address running past the ring | `records not consecutive across the wrap`, `word written outside the ring` |
| bulk pieces cut at 16-word boundaries (`bulk_tear`) | `a read racing its overwrite is neither the old nor the new record` (5 reads) |
| writer keeps a torn record (`torn_record`) | `first record after the solver reset not of the first tick` |
| writer does not count its drops | unit: `a tick after the SDRAM reset neither in the ring nor counted`; short scenario: `3 ticks from the SDRAM reset, 2 records in the restarted ring, 0 counted in 0xC005` |
| selects not in the snapshot (`select_snapshot`, the present RTL before the fix) | `record sent during a select write carries the new selects` |

## Not checked

- No record follows a solver-domain reset at the top level, because no
  scenario sets `RUN` again after it. The unit testbench covers it.
- At the top level, the ring written after the SDRAM initialization ends,
  a wrap, an overwrite race and a record dropped on the solver side are
  not checked.
- The wrap is reached by a testbench assignment to the writer's position.
  Eight seconds of steps are not simulated.
- In the unit testbench the bulk-read region at word 0xE00000 folds onto
  the start of the capture ring in the SDRAM model, so those reads are
  compared with the memory as it is, not with the pattern written.
- The SDRAM-reset tRAS max violation above.
