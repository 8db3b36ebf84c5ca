# Top-level testbench, digital inputs 02: breaker contacts at the outputs

Working tree on 3718e18. That commit lets each of the 32 outputs carry a
breaker's contact state through `DOUT_SOURCE` (0x1500 + n), and no check
looked at it yet. We wrote the checks from the solver core chapter (Digital
lines and the block 0x1 table) and only then read the RTL, to plant faults.

What was added:

- `tb_solver_core` reads all 32 entries at reset and after a reset that
  follows writes, reads them back with the reserved bits written as ones, and
  counts the acknowledges of every access to 0x1500 to 0x151F and 0x1520. A
  model of `dout` is compared in every cycle of the bench: each output takes
  its `DOUT` bit or bit B of `breaker_state` of the cycle before in its
  sense, a write lands in the cycle after its request, and the word is 0
  after a cycle with `outputs_safe`. A second case, with operating times of
  one step, trips the breaker for step 1 and closes it for step 10, after
  its poles have stopped. Outputs 3 and 17 follow breaker 0 (closed and open
  sense) and outputs 30 and 8 name breakers 5 and 15, which are absent.
  `DOUT` is rewritten and one entry changed while the case runs, and a
  heartbeat loss comes with contact outputs high.
- In the harness, the same model of `dout` replaces the `DOUT`-only one of
  "digital outputs at the pins", and the new check "breaker contacts at the
  digital outputs" judges every move of a contact output: 2 cycles after its
  tick, to the model's contacts of that step in its sense, and none missing.
  The scenario action `dout-source LINE B closed|open` writes and reads back
  an entry. The case start and loss checks now compare only the outputs that
  carry `DOUT` with their pattern.
- In `din`, outputs 4 and 24 follow BK1 (closed and open sense) and output
  26 follows BK2, written at 4,600 µs.

## Results

`make unit-solver`, `TB_JOBS=2 make tb-din`, `TB_JOBS=2 make tb-short`:

    digital outputs: 165968 cycles compared, 0 errors, 226 latched cycles with a status output high, 4 status moves
    output 3 rose 1 fell 1, output 17 rose 1 fell 1
    9 passed, 0 failed

    PASS    digital outputs at the pins (1432184 cycles, 382347 after one with outputs_safe)
    PASS    breaker contacts at the digital outputs (3 outputs, 3025501 live output cycles, 4 moves, 4 against the model, 4 contact moves of the model)
    inputs: output 4 (breaker 0, closed) moved to 0 in step 110 cycle 2, 2 cycles after the tick
    inputs: output 24 (breaker 0, open) moved to 1 in step 110 cycle 2, 2 cycles after the tick
    inputs: output 4 (breaker 0, closed) moved to 1 in step 514 cycle 2, 2 cycles after the tick
    inputs: output 24 (breaker 0, open) moved to 0 in step 514 cycle 2, 2 cycles after the tick
    41 passed, 0 failed

| Run | Before | After | Wall |
|---|---|---|---|
| `make unit-solver` | 9 of 9 | 9 of 9 | 1 min 56 s, then 2 min 4 s |
| `din` | 40 of 40 | 41 of 41 | 139 s simulated 19.1 ms |
| `din_clearing` | 41 of 41 | 41 of 41 | 80 s |
| `short`, `first_step`, `bank_overlapping_trips_short`, `line_closes_short`, `select_change` | 45, 33, 34, 34, 33 | 45, 33, 34, 34, 33 | 6 min 6 s |

The design meets every new check, so no miss is listed. The bench's
monitor forms the contact word again only when an entry or `breaker_state`
changes. With a loop over the 32 outputs in every cycle the bench took 63 s
against 35 s before the change, and now takes 47 s against 33 s. The planted
fault M007 runs the whole of `tests/solver/run.sh` under the 150 s limit of
`make mutants`, and was caught by the check in 128 s, not by the time-out.

With the entries written at 0 µs, before `START`, the case moved by 14.6 µs
(`START` at 3,644.2 µs) and `din` ended 39 passed, 2 failed, on two checks
that do not concern the outputs:

    FAIL    SDRAM protocol and timing: 1 failures, first at 18704.865 us: SDRAM: row open past tRAS max
    FAIL    digital inputs debounced at the pins: 2 failures, first at 5533.793 us: line 0 took level 1 with the pin at 1 for 5.013 us, DEBOUNCE 2 us

The first is the row left open by an SDRAM-domain reset (`runs/capture-01.md`).
The second is the harness's. BK1's trip line has a 1 µs low bounce, which can
fall between two samples of the 2 µs `DEBOUNCE`, and the level then rises at
the fourth high sample, as the chapter gives, but less than three periods
after the last pin change, which is where the harness counts from. We moved
the writes after the heartbeat loss case, so the case keeps its old timing.
Neither check was changed.

## Seen to fail

Unit faults, each in a copy of `solver_dio.v` or `solver_breaker.v` built
with `tb_solver_core` by hand, and one copy of the testbench. Every check
that the bench adds failed at least once:

| Fault | First failure |
|---|---|
| sense bit ignored | `dout a5a50e07, expected e5a70e07` |
| contact state one cycle late | `output 3 moved 3 cycles after the tick, step 2` |
| contact outputs kept through `outputs_safe` | `dout 00010000, expected 00000000 with outputs_safe` |
| breaker logic also answering 0x1500 to 0x151F | `DOUT_SOURCE 0 after reset: 2 acknowledges` |
| entries without reset | `DOUT_SOURCE 0 after reset: ... read 000000Xx` |
| entries without reset, zero at power-up | `DOUT_SOURCE 0 after a reset: ... read 0000002a, expected 00` |
| breaker field ignored | `dout a5a50f0f, expected e5a50e0f` |
| bit 5 dropped from the read-back | `DOUT_SOURCE 0 read back: ... read 0000000a, expected 2a` |
| entries decoded to 0x153F | `0x1520 not acknowledged once with 0` |
| entry writes at n mod 4 = 1 also landing in `DOUT` | `dout 40020010, expected e5a70e07` |
| entry writes taken only while the fault is latched | `output 5 not following the open breaker` |
| testbench: no heartbeat loss in the second case | `latched fault not seen with a status output high` |

Top-level faults, each a copy of the RTL with `TB_RTL` and its own
`TB_BUILD`, `din` only:

| Fault | Result | First failures |
|---|---|---|
| contact state one cycle late | 39 passed, 2 failed | `dout 0x4040013, expected 0x5040003`; `output 4 (breaker 0, closed) moved to 0 in step 110 cycle 3, 3 cycles after the tick` |
| breaker field ignored | 39 passed, 2 failed | `dout 0x1040003, expected 0x5040003`; `output 26 (breaker 1, closed) moved to 0 in step 110 cycle 2, model contacts 1 then 1` |
| bit 5 dropped from the read-back | 40 passed, 1 failed | `DOUT_SOURCE at 0x1504 reads back 0x0, written 0x20` |

## Not checked

- The chapter gives no timing for a `DOUT_SOURCE` write. Both benches take
  it to land in the cycle after its request, as a `DOUT` write does, and the
  design agrees.
- For a breaker that is not present, the open sense is taken as the
  inverse of bit B of `breaker_state` (1 while its contacts are not closed),
  which the chapter implies but does not state.
- At the top level the contact outputs come from BK1 and BK2 of `din` only,
  and the entries' clearing by a solver-domain reset is not visible there.
