# Breaker operations, case restarts and SELECT writes at the top level

Working tree on 0115f8d, `make tb-short` and `make tb-breakers` with
`TB_JOBS=2`. We ran the four breaker cases of the bank-ownership model
(`bank_overlapping_trips`, `bank_serial_commands`, `bank_stale_standby`,
`bank_trip_close_overlap`) and review row S3 (two line breakers making at
50.0 and 50.2 ms) as top-level scenarios, a case ended and started again with
and without static sources, and SELECT writes while a case runs. Every
scenario was compared with the bit-exact model in every step from its case
step 0 to the solver-domain reset at its end.

## Cases

The model's cases have 16.7 ms opening times, which put a sequence 50 to 85 ms
into a run. Our cases are the reference network without its fault, with BK1
and BK2 operating in 1.1 ms (44 steps). The compiler's limit of two loads
(1,058.4 us at 120 nodes, `LOAD_STEPS` 22) stays, so 44 steps is the shortest
time it takes. The first command comes at 0.5 ms, and a scenario runs 7.8 to
21.3 ms of simulated time (50 to 150 s). Only S3 keeps its own instants, so
`line_closes` simulates 57 ms (7 minutes). Where both ends of the line open,
the compiler refused the first version:

    casecomp: error: node voltage reaches 11.43 pu, beyond the +-8 pu of V18

The tails of the six poles flowed into the 0.001 pu leakage of the isolated
line. A 0.5 pu load at F1 takes them, and both cases compile with a 1.00 pu
peak. The static-source case adds a balanced 0.1 pu set at S4 and 0.05 -
j0.02 pu at L2.a. The compiler had no static sources, so it now takes
`static_sources` in the case file, writes `STATIC_RE` and `STATIC_IM` and
`static_source.hex`, and adds them in its reference run.

## What the harness got wrong

The first runs failed in the harness, never in the design:

- Expected zero steps. `bank_stale_standby` and `bank_trip_close_overlap`
  expected the zeros of a model run without the input card, for example
  `'283 zero 1' not met by the RTL and the model`. The card's
  device-under-test currents moved BK1's zeros by a step or two (284, 515 and
  630 against 283, 516 and 631, and 510 against 512), on both sides alike
  with 0 node mismatches. Those zeros are now expected in any step compared,
  and the comparison with the model checks the step of each.
- Sets after the solver-domain reset. The scheduler holds step 0 and cycle 0
  after the reset, and the harness filed the sets that the stages still start
  there under case step 0. In every scenario before this the model's step-0
  values at cycle 0 were zero, like the disabled stages' codes, so it never
  showed. After a restart they are not, and `restart` failed with `step 0
  stage 0 channel 9: RTL 0 model -105`. The case now ends at the reset
  itself.
- Restart. The engines' done flags of the earlier case's last step stand
  until the first tick after `RUN` (`engine_done in a step before the first
  flip`, 186 cycles), the step cut by `RUN` clear was checked for
  `engine_done`, the first capture record after the restart was compared
  with the new case, and the ramp that `START` begins looked like frames the
  stages never wrote. The design follows the solver chapter in each.
- SELECT rule. The own-envelope check kept one envelope a channel, fed by the
  sources it named when they were carried, which is the rule before the
  snapshot memories. It now keeps every source as the stages do and reads the
  one named in cycle `s + k`. The model had no SELECT write at all, so it
  takes them (`select_channel`) and the stages' held values before step 0
  (`hold_sources`).

No RTL fault was found, and `rtl/solver/solver_breaker.v` is unchanged.

## Results

| Scenario | Checks | Steps compared | Node, injection, code mismatches | Timeline (case steps) |
|---|---|---|---|---|
| `bank_overlapping_trips` | 34 of 34 | 421 | 0, 0, 0 | 20 load 1, 28 abort, 29 load 2, 64 flip 2, six zeros |
| `bank_overlapping_trips_short` (CI) | 34 of 34 | 141 | 0, 0, 0 | as above, two zeros |
| `bank_serial_commands` | 34 of 34 | 421 | 0, 0, 0 | 20 load 1, 64 flip 1, 65 load 2, 96 flip 2, six zeros |
| `bank_stale_standby` | 34 of 34 | 679 | 0, 0, 0 | 64 load 1, 65 abort, three zeros, no flip |
| `bank_trip_close_overlap` | 34 of 34 | 681 | 0, 0, 0 | 20 load 1, 64 flip 1, 72 load 2, 94 flip 2, three zeros |
| `line_closes` (S3) | 34 of 34 | 2,107 | 0, 0, 0 | 2000 load 1, 2008 abort, 2009 load 2, 2031 flip 2 |
| `line_closes_short` (CI) | 34 of 34 | 139 | 0, 0, 0 | 64 load 1, 72 abort, 73 load 2, 95 flip 2 |
| `restart` | 33 of 33 | 95 | 0, 0, 0 | 117 codes of step 0 from held values |
| `restart_static` | 33 of 33 | 95 | 0, 0, 0 | 610 codes of step 0 from held values |
| `select_change` (CI) | 33 of 33 | 122 | 0, 0, 0 | 4 SELECT writes |

`make tb-short` passes every check of its five scenarios but the listed miss
of the short scenario (host kept alive by requests of either session). With
the changed harness `make tb-pins` passes 36 of 36 in the latency scenario,
41 of 43 in the loss scenario with its two listed misses, and 15 of 15 in the
PPS bench, and the fault scenario passes 24 checks with the same 9 not
reached as before (the new breaker check among the 24, 1,717 steps). The
breaker status of every compared step (`breaker_state`, `active_slot`,
`arcing_set`, `breaker_events`, `late_zero_count` and `pole_zero`) equals the
model's, and `CONDUCT_ON` stays 0 in every scenario. In
`bank_overlapping_trips` all six poles are held from BK1's parting at step 64,
and in `line_closes` three from BK1's make at step 2,000 and six from BK2's
at 2,008, so each breaker switches at its own instant.

## Checks seen to fail

| Bad input | Fails |
|---|---|
| breaker logic that never drops a standby (the plan's rule, `restart_allowed` forced low), `bank_overlapping_trips_short` | breaker logic against the model (`RTL 20 load 1, 64 flip 1, 65 load 2, 87 flip 2`), protocol bank_overlapping_trips (`'28 abort' not met by the RTL`), node voltages from step 64 (8,012), codes, injections, capture (`active_slot 1 expected 2; arcing_set 7 expected 63`) |
| harness with the earlier SELECT rule, `select_change` | output codes from the design's own envelopes, 2,306 from the first write at 4,601.4 us |
| model not given the SELECT writes, `select_change` | output codes against the model, 9,458 from step 20 |
| model not given the held values, `restart_static` | output codes against the model, 596 in step 0 |
| model whose select and hold calls do nothing, `test_io` | 6 of the 9 new checks |
| compiler writing zero static words, or leaving them out of its run | `test_static_sources_reach_the_list_the_files_and_the_run` |

## Not checked

- A breaker that parts before its state is resident, so a nonzero
  `CONDUCT_ON` is seen only with the faulty breaker logic above.
- Commands from the digital inputs, and operating times longer than 1.1 ms
  outside S3.
- The wait's V bus after a restart, which the model does not run. It reaches
  the comparison only through the held values of step 0.
- `GAIN_k` written while a case runs, which the own-envelope check follows
  but the model does not take.
