# Release checks 02: line coverage with the capture records checked

Working tree on top of f284798: the RTL of f284798 and the capture steps of
the top-level testbench in `tb/harness/main.cpp` and `tests/cases/tb/*.txt`.
Command: `make coverage BUILD=build/cov3` with `COVERAGE_JOBS=2`, run in an
export of f284798 with those files copied in. The same target in the working
tree, which then also held the unfinished output-stage and demodulator edits
of 441e975, gave 5,806 of 6,589 lines (88.1%) with the same files least
covered.

| Run | Lines hit | Coverage | Time |
|---|---|---|---|
| Release checks 01, short and fault scenarios | 5,570 / 6,459 | 86.2% | 4 min 31 s |
| This run, short and fault scenarios | 5,794 / 6,577 | 88.1%, below the 90% bar | about 4.5 min |

The build took 56 s, the short scenario 16 s (32 of 32 checks) and the fault
scenario 191 s (23 passed, 9 not reached by design, as before).

## Capture

No scenario enabled capture, so `capture_record.v` and `capture_writer.v`
stayed near 44%. The short, fault and full scenarios now enable it the way a
host would (ring restart in 0xC002, eight node selects, enable in 0xB000),
let it record every tick from `RUN` on, read the counters of blocks 0xB and
0xC and read records back through the bulk port. Every field of every record
read back is compared with what the harness knows of the tick that made it:
the step number, the model's V of the selected nodes, the breaker state,
active slot and arcing set, the contact movements and late zeros from the
model's breaker logic, the live fault flags against the harness's own view of
the supervisor conditions, the selects and the magic word. A mismatch fails
the check `capture records read back` (testbench chapter, Capture records).
Both files are now covered:

| File | Before | After |
|---|---|---|
| `capture_record.v` | 39 / 90, 43.3% | 87 / 90, 96.7% |
| `capture_writer.v` | 26 / 59, 44.1% | 57 / 59, 96.6% |
| `sdram_regs.v` | 23 / 33, 69.7% | 29 / 33, 87.9% |

The lines left are the dropped-record paths (a full capture FIFO, both ring
buffers full), which a running design never reaches.

In the working tree, `make tb-short BUILD=build/cov3` passes 32 of 32 checks
and `make tb-full BUILD=build/cov3` passes 23 with the same 9 not reached,
with 0 node, injection and code mismatches in 4,879 steps.

## Fine-rotation table

`solver_sine.v` alone keeps the total below the bar. Without it the RTL is at
5,288 of 5,550 lines (95.3%). With it the bar needs 5,920 lines, 126 more
than this run (1.9 points). The table is a case statement of 1,024 entries,
and the 60 Hz phase reaches 504 of them however long a scenario runs:

- `PHASE_STEP` = 6,442,451 moves the 12-bit index `theta[31:20]` by 6.144
  a step, and the phases repeat after 2,000 steps (three cycles) to within
  112 / 2^20 of an index;
- each step reads the entry of `theta_n` and of `theta_(n+1)` and their
  mirrored entries for the cosine, so the 2,000 phases fall on 504 entries.

The full scenario (4,880 case steps) therefore reaches no more entries than
the fault scenario. A 50 Hz case (`PHASE_STEP` = 5,368,709, 800 phases)
would read 208 entries, 104 of them new, for 5,898 lines (89.7%). That is
still below the bar, and it needs a case compiled for 50 Hz and 800 steps of
a scenario of its own, about 1.5 min more in the coverage build. A
`PHASE_STEP` written into the 60 Hz reference case is not a genuine step.
The engines' programs are compiled for the case's shift frequency, the
solver core chapter lists such a write in a running case as unverified, and
the comparison with the model would end there. No such scenario was added,
and no file or line is excluded.

Least covered files of this run:

| File | Lines hit | Coverage |
|---|---|---|
| `solver_sine.v` | 506 / 1,027 | 49.3% |
| `solver_sched.v` | 94 / 128 | 73.4% |
| `reg_fabric.v` | 10 / 13 | 76.9% |
| `solver_dio.v` | 40 / 49 | 81.6% |
| `solver_breaker.v` | 370 / 448 | 82.6% |
| `eth_mac_rx.v` | 42 / 50 | 84.0% |
| `sdram_regs.v` | 29 / 33 | 87.9% |
| `solver_supervisor.v` | 34 / 38 | 89.5% |
| `io_demod.v` | 139 / 155 | 89.7% |
| `engine_array.v` | 166 / 185 | 89.7% |

## Seen to fail

Copies of `capture_record.v`, each run with `TB_RTL`:

- v0 and v1 of the V bus swapped in the node copies: the short scenario
  fails the capture check in 5 records, first
  `record 20 of step 2: node 0 re -4959 expected 16580`.
- the snapshot taking `step_number - 1`: 25 failures in the short scenario,
  first `record 0 of step 0: step 4294967295 expected 0`.
- `active_slot` and `arcing_set` swapped in word 4: both are 0 in every
  short-scenario record, and the fault scenario fails in 89 records, first
  `record 1668 of step 1651: active_slot 7 expected 0; arcing_set 0 expected 7`.

## Not checked

Capture is read only before any reset and before any breaker parts, so the
arcing bits of `breaker_state`, a nonzero `late_zero_count`, a wrapping ring,
dropped records, a torn record after an SDRAM-domain reset and a read of a
record being overwritten are not checked at the top level. The full scenario
reads the ring at 7.8 ms, before its clearing. Code under `ifdef SYNTHESIS`
is outside the coverage count, as before.
