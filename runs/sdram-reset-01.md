# SDRAM reset 01: open rows closed before the pins go quiet

Working tree on 553c1ed. Commands: `make unit-sdram`, `make unit-top`,
`TB_JOBS=2 make tb-short`, `make lint`, `make four-state`, `make synth`,
`flow/pack.sh` and `SEED=n flow/ooc_sdram.sh` for n = 1 to 8. The "before"
runs use the same testbenches and harness on the RTL of 553c1ed (`TB_RTL`
for the top level).

## Cause

An SDRAM-domain reset cleared the controller at once. Its pad registers went
to NOP with CKE low on the next edge and to DESELECT after that, with no
precharge. A row open at that moment was left open in active power-down,
with refresh stopped, until the PRECHARGE ALL of the next initialization
200 µs after the reset ended. The top-level SDRAM model checked tRAS max
only at a precharge, so it reported the row when that PRECHARGE ALL came
(`row open past tRAS max` at 7,659.7 µs in `runs/capture-01.md`). The unit
model did not check tRAS max at all, and neither model checked CKE falling
inside tRP or tRFC. A reset held longer than 100 µs would break tRAS max
whatever the controller did on leaving reset, so the rows have to be closed
on entry.

## Fix

`sdram_row_guard.v` sits between the controller's command registers and the
pad registers and takes no reset. It samples `rst_sdram` in two flip-flops.
Once the controller has sent its first PRECHARGE ALL after the power-up wait
(`powered`, a new controller flop), every domain reset gets the same answer:
CKE is held high and the controller held in reset, PRECHARGE ALL goes out on
edge 8 after the edge that first samples the reset, CKE falls on edge 11 and
the pads take DESELECT from edge 12, the guard's `quiet` flop now being the
pad registers' reset. Edge 8 is at least 7 cycles after the controller's last
command (tRAS min, tWR and tRFC), and edge 11 is 3 cycles after PRECHARGE ALL
(tRP). Before `powered` a reset sends nothing, so the first power-up keeps
the datasheet sequence. The controller leaves reset only after the hold, so
after a short reset CKE is still low for 3 cycles and the 20,000-cycle wait
starts after it. The guard is 10 LUT4 and 12 flip-flops, each LUT fed by
flip-flops only, and it puts one LUT in the CKE, RAS#, WE# and A10 paths to
the pads.

The first version armed the guard from `powered` at every edge. In the
four-state run the controller's flip-flops are unknown until its reset has
been clocked, the guard took that unknown at its first edge and kept it, and
CKE, RAS# and WE# stayed unknown after reset:

    FAIL sdram cke cs_n ras_n cas_n we_n: unknown after reset, first at 0.780 us, bits 00000000000000000000000000010101, 35700 samples
    4 passed, 1 failed

The guard now takes `powered` only while it sees no reset, which changes
nothing in the hardware, where the controller is in reset then, and the run
passes 5 of 5. All the figures below are of that version.

## Unit testbench

`tb_sdram_reset` resets the SDRAM domain in its first power-up wait, for
five cycles in the middle of a loader burst, and for 150 µs in the cycle
after the ACTIVE of a capture record, and watches the pins from the SDRAM
model. The model now checks tRAS max at every edge and CKE falling inside
tRP or tRFC.

Before:

    SDRAM reset in mid-load: banks 0100 open, the oldest ACTIVE 4523.1 ns before the reset, no PRECHARGE ALL before CKE fell
       268.17 us FAIL: rows open at the SDRAM reset not closed before the pins went quiet
    361.58 us ns SDRAM MODEL ERROR: row open past tRAS max
    642.68 us ns SDRAM MODEL ERROR: row open past tRAS max
    SDRAM reset at a capture ACTIVE, held: banks 0001 open, the oldest ACTIVE 13.1 ns before the reset, no PRECHARGE ALL before CKE fell
    FAIL: 5 errors, 2 SDRAM model errors

After:

    SDRAM reset in mid-load: banks 0100 open, PRECHARGE ALL 76.9 ns after the reset and 4600.0 ns after the newest ACTIVE, CKE low 30.0 ns after it
    SDRAM reset at a capture ACTIVE, held: banks 0001 open, PRECHARGE ALL 76.9 ns after the reset and 90.0 ns after the newest ACTIVE, CKE low 30.0 ns after it
    PASS

The reset is asserted 3.1 ns after an edge, so 76.9 ns is edge 8. In the
first cycle after the mid-load reset 0xC000 reads 0 in bits 0 and 1 and a
bulk read waits, unanswered, until `init_done` and then returns its 8 words.
In the first cycle after the capture reset 0xC003 reads 0. The stricter model
also fails `tb_sdram_subsystem` on the RTL of 553c1ed (`row open past tRAS
max` at 4,102.3 µs, from its mid-load reset), which passes after the fix.

## Top level

The top-level model now checks tRAS max at every edge and CKE falling inside
tRP or tRFC, and counts the SDRAM-domain resets that find a row open. With
the scenario lines as they were, none of the five CI scenarios' SDRAM resets
found one (`0 of 1 domain resets with a row open` in each, on the RTL of
553c1ed), so the check of capture-01 could not fire there. `reset sdram
open-row` waits for an open row with a refresh less than 3 µs old before it
sends the request, and adds the check "SDRAM reset with a row open". The
`short` scenario now uses it.

Before:

    FAIL    SDRAM protocol and timing: 1 failures, first at 8878.455 us: SDRAM: row open past tRAS max (52906 commands, 1115 refreshes, 43908 reads, 7216 writes, 1 of 1 domain resets with a row open, closed 203478.3 ns after the reset at worst)
    FAIL    SDRAM reset with a row open: 1 failures, first at 9100.000 us: rows open at an SDRAM-domain reset not closed within 1 us
    44 passed, 2 failed

After:

    PASS    SDRAM protocol and timing (52907 commands, 1115 refreshes, 43908 reads, 7216 writes, 1 of 1 domain resets with a row open, closed 78.3 ns after the reset at worst)
    PASS    SDRAM reset with a row open
    46 passed, 0 failed

## Results

| Check | Before | After |
|---|---|---|
| `tb_sdram_reset` | FAIL, 5 errors and 2 model errors | PASS |
| `tb_sdram_subsystem` with the stricter model | FAIL, `row open past tRAS max` | PASS |
| `make unit-sdram` | PASS, 12 seeded faults caught (capture-01) | PASS, 15 caught (11 min 12 s) |
| `make unit-top` | | 20 of 20 |
| `TB_JOBS=2 make tb-short` | `short` 44 passed, 2 failed | 46, 33, 34, 34, 33 passed, 0 failed (5 min 36 s) |
| `make lint` | | PASS |
| `make four-state` | | 5 of 5 (1 failed with the first version) |
| `make synth`, `flow/pack.sh` | | kept copies PASS (86 copies), packed |
| Out of context, seeds 1 to 4 (MHz) | 131.7, 145.1, 143.8, 148.3 | 148.7, 146.8, 132.3, 138.4 |
| Out of context, seeds 5 to 8 (MHz) | 147.6, 143.5, 146.5, 148.6 | 133.1, 132.2, 138.1, 140.9 |

## Timing

The out-of-context run of `clk_sdram` meets 133 MHz on 7 of 8 seeds before
(mean 144.4 MHz) and on 6 of 8 with the guard (mean 138.8 MHz). The two
misses are by 0.04 ns each, on a path inside the loader reader (5.23 ns
of routing) and on one from the capture writer through the arbiter into the
loader reader's take (5.84 ns of routing), and neither passes through the
guard. The first version of the guard met 133 MHz on only 4 of 8 seeds
(136.8, 125.9, 140.2, 128.5, 138.2, 137.0, 126.8, 131.9), with the worst
paths again in the loader reader and the controller's column decision.

`flow/ooc_sdram.sh` maps wide LUTs while `flow/synth.sh` uses `-nowidelut`.
With `-nowidelut` and the same place and route, seeds 1 to 8 give:

| Netlist | LUT4 | Mean (MHz) | Range (MHz) |
|---|---|---|---|
| 553c1ed | 1,542 | 142.0 | 131.0 to 150.3 |
| 553c1ed with the `powered` flop only | 1,515 | 142.4 | 140.2 to 146.9 |
| present design | 1,540 | 135.5 | 127.8 to 141.2 |
| first version of the guard | 1,549 | 133.7 | 128.3 to 142.2 |
| first version, guard kept as its own module | 1,518 | 139.1 | 136.1 to 146.6 |
| first version without the hold on the controller's reset | 1,529 | 131.6 | 118.7 to 136.4 |

The last three differ only in the hold and in the module boundary, yet by
31 LUT4 and 7.5 MHz in their means, so much of the spread comes from how
synthesis maps the flattened netlist, and the worst paths move with it. The
drop of about 6 MHz in the mean with the present design is nevertheless seen
on most seeds. A guard kept as its own module did best among the variants,
but the full flow and its netlist checks expect a flat netlist, so it was
not adopted. Full place and route was not run, so the effect on the image's
`clk_sdram` (99.79 and 92.33 MHz in run 15) is not known.

## Seen to fail

Each check of the new testbench failed once on a bad copy of the RTL or of
the testbench. The first three rows are in the seeded-fault table of
`tests/sdram/run.sh`.

| Bad input | Failing check |
|---|---|
| guard never precharges (`guard_precharge`) | `rows open at the SDRAM reset not closed before the pins went quiet`, `CKE low with the rows of the reset still open`, model `row open past tRAS max` |
| CKE falls one cycle after PRECHARGE ALL (`guard_hold`) | `CKE low inside tRP of the PRECHARGE ALL`, model `power-down entry inside tRP` |
| guard armed from configuration (`guard_armed`) | `initialization did not wait 200 us with CKE high`, model `command before the power-up wait` |
| `powered` set in the power-up wait | `command sent by a reset in the power-up wait` |
| guard started from the raw reset, PRECHARGE ALL at step 0 | `PRECHARGE ALL after the reset inside tRAS(min)`, model `tRAS` |
| two PRECHARGE ALL commands | `command other than one PRECHARGE ALL between the reset and CKE low` |
| CKE held high by the guard | `CKE did not fall after the reset` |
| initialization PRECHARGE without A10 | `first command after CKE rises is not PRECHARGE ALL` |
| power-up wait 50 cycles short | `initialization did not wait 200 us with CKE high` |
| reset timed when no row is open (testbench) | `no row open at the reset, the case is not exercised` |
| controller accepting before `init_done` | `controller took a piece in reset or before its initialization` |
| 0xC000 bit 0 forced to 1 | `0xC000 after the SDRAM reset not uninitialized and invalid` |
| library valid kept through the reset | `library still valid after the SDRAM reset` |
| record count reset to 5 | `0xC003 in the first cycle after the SDRAM reset not cleared` |
| record count never advanced | `capture did not resume after the SDRAM reset` |
| `bulk_ready` without `init_done` | `bulk port answered in the first cycle after the reset`, `bulk port ready in the first cycle after the SDRAM reset` |
| bulk port ready on `powered` | `bulk request taken before the initialization ended` |
| every bulk request refused | `bulk read held from the first cycle after the reset refused` |
| bulk read data inverted | `bulk read data after the reset` |
| last bulk word not delivered | `bulk read after the reset did not return 8 words` |
| loader writer blind to the SDRAM reset | `SDRAM reset in mid-load did not cut the load` |
| RTL of 553c1ed, reset one edge after a REFRESH (testbench) | model `power-down entry inside tRFC` |

The top-level checks failed on the RTL of 553c1ed as shown above. The new
checks of the top-level model were also driven with pin sequences written by
hand in a throwaway C++ driver, and the open-row check with a bad scenario:

| Bad input | Failing check |
|---|---|
| a row held 101 µs, CKE low | `row open past tRAS max` |
| CKE low one cycle after PRECHARGE ALL | `power-down entry inside tRP` |
| CKE low two cycles after REFRESH | `power-down entry inside tRFC` |
| `short` cut at 8,705 µs, before its SDRAM reset | `NOT RUN SDRAM reset with a row open: no SDRAM-domain reset found a row open` |

The same driver's good sequence (PRECHARGE ALL 7 cycles after an ACTIVE and
CKE low 3 cycles later) gave no finding and a close 80.0 ns after the reset.

## Not checked

- Full place and route, and the image's `clk_sdram` with the guard.
- `make gate-smoke`, which would run the guard's initial values in the
  synthesized netlist.
- A reset whose assertion reaches the guard's first flip-flop before the
  controller's copy, one edge early. The count of 7 cycles assumes it, but a
  simulation cannot produce the skew.
- The controller's reset copy clears its command registers between edges,
  so a reset asserted within the setup time of an edge can still tear the
  command that the pads take on that edge. This was so before the change.
- A stopped `clk_sdram` (PLL_SYS lock loss) with a row open. The guard
  cannot act without the clock.
- The capture read at 7.3 ms in `bank_overlapping_trips_short`, taken out in
  capture-01, was not put back.

## Reset on a clock edge

Working tree on 01b65b1. The first guard left the controller's reset copy
on `rst_sdram`, so the controller's command, CKE and `powered` flops cleared
at any point in the cycle while the pad registers and `armed` sampled them
at the next edge. An edge inside the spread of that copy's route delays can
land a command with some bits cleared (a refresh's PRECHARGE ALL as ACTIVE to
bank 0 with rows open, a REFRESH as a READ), or let the pads take the
initialization's PRECHARGE ALL while `armed` sees `powered` cleared, so CKE
falls one cycle later, inside tRP. The count of 7 cycles from the
controller's last command also met tRFC (66 ns) only up to 106 MHz, and it
relied on the controller's copy never lagging the guard's first flip-flop.

The controller's copy is now a flip-flop of the guard (`ctrl_reset`), set on
the edge after the guard's second synchronizer flip-flop takes the reset, so
the controller stops on edge 3 and its flops clear with the whole cycle
left before the pads sample them again. `armed` takes `powered` only while
that copy is low, which are the edges on which the pads take the
controller's commands. PRECHARGE ALL moves to edge 11, 8 cycles after the
last command, so the sequence holds up to 121 MHz, CKE falls on edge 14 and
the pads take DESELECT from edge 15. Before `powered` a reset sends nothing
and CKE falls on edge 4. The guard grows to 16 flip-flops, one of them the
copy, and the `reset_local` that fed the controller is gone. Every new term
is one LUT of flip-flop outputs.

`tb_sdram_reset` now checks at the pins that every command is the one the
controller registered on the edge before, or the guard's PRECHARGE ALL while
the controller is in reset, that CKE never falls inside tRP of a precharge
and that no precharge comes inside tRFC of a refresh. It adds 24 resets at
2.5 ns steps around the initialization's PRECHARGE ALL and first AUTO
REFRESH, 24 around a refresh with a row open, and one at 120 MHz whose last
controller command is an AUTO REFRESH:

    SDRAM reset sweep in service: 24 resets, 12 with a row open, 24 closed by the guard, 4 of them just after a REFRESH
    SDRAM reset sweep in service: PRECHARGE ALL at least 80.0 ns after the controller's last command, 80.0 ns after a REFRESH, CKE low at least 30.0 ns after it
    SDRAM reset sweep at the initialization: 24 resets, 0 with a row open, 20 closed by the guard, 12 of them just after a REFRESH
    SDRAM reset at 120 MHz one edge after a REFRESH: PRECHARGE ALL 66.7 ns after the REFRESH, CKE low 25.0 ns after it

A simulation has no route delays, so it cannot tear a command, and the RTL
of 01b65b1 passes every new pin check. Its controller stops at once and
never ends on a REFRESH, so the one failure there is the sweep's own
`sweep in service did not reach an open row and a REFRESH`, and it shows
the old count (`PRECHARGE ALL at least 70.0 ns after the controller's last
command`). Each new check was seen to fail on a planted fault, and the three
are in the seeded-fault table of `tests/sdram/run.sh`:

| Planted fault | Failing check |
|---|---|
| controller reset keeps CS# and RAS# (`guard_torn`), a torn command | `pins show a command that is neither the controller's last one nor the guard's`, model `ACTIVE to an open bank` |
| `armed` takes `powered` by the guard's synchronized reset (`guard_powered`) | `CKE fell inside tRP of a PRECHARGE`, 4 of the 24 initialization resets |
| PRECHARGE ALL one edge early, the old count (`guard_count`) | `PRECHARGE inside tRFC of a REFRESH` at 120 MHz (58.3 ns), model `command inside tRFC` |

The SDRAM model sets no tRP after a PRECHARGE ALL on closed banks, so it
misses the `guard_powered` case, and only the new testbench check sees it.
The rows `guard_precharge` and `guard_hold` follow their lines to the new
`precharge` term and to `LAST_STEP = 7`.

| Check, working tree on 01b65b1 | Result |
|---|---|
| `tb_sdram_reset` | PASS (the RTL of 01b65b1 fails only the sweep's reach check) |
| `make unit-sdram` | PASS, 18 seeded faults caught (21 min, beside other runs) |
| `make unit-top` | 20 passed, 0 failed |
| `TB_JOBS=2 make tb-short` | 46, 33, 34, 34, 33 passed, 0 failed (6 min 18 s) |
| `make four-state` | 5 passed, 0 failed |
| `make lint` | PASS |
| `make synth`, `flow/pack.sh` | kept copies PASS (85 copies, the controller's now in the guard), packed |
| Out of context, seeds 1 to 4 (MHz) | 137.9, 135.1, 132.0 (missed), 137.9 |
| Out of context, seeds 5 to 8 (MHz) | 134.3, 142.5, 138.6, 131.1 (missed) |

The out-of-context run meets 133 MHz on 6 of 8 seeds (mean 136.2 MHz,
2,680 LUT4 and 1,342 flip-flops), against 6 of 8 and a mean of 138.8 MHz for
the first guard. The two misses, by 0.06 and 0.11 ns, run from the
controller's state through its column decision into the pad address enables
and into the bulk port, and neither passes through the guard. In `short` the
top-level reset with a row open now closes it 108.3 ns after the reset,
against 78.3 ns before.

Not checked in this change: full place and route and `make gate-smoke`, so
the image's `clk_sdram` and the guard's initial values in the netlist are
not known. That the copy's fan-out and the controller's
clear settle within one cycle is the ordinary reset-copy timing, and no run
here reports it. The two items above on reset skew and on a command torn
inside the setup time are removed by construction, which no simulation can
show.
