# Synthesized size per unit

`make sizes` (`flow/unit_sizes.sh`, table by `tools/unit_sizes.py`)
synthesizes the whole design with its hierarchy kept and charges every cell
to its unit. The flat netlist that `make pnr` places is smaller (143
multipliers against 149 here), because synthesis then optimizes across unit
boundaries. TRELLIS_COMB after packing also holds the carry cells (two per
CCU2C) and the distributed RAM (three per DPR16X4, with its write port), so
the LUT4 column is the figure to compare with the estimate.

## RTL of 6ec61b2 (the design of run 11)

| Unit | Count | LUT estimate | LUT4 | CCU2C | DPR16X4 | FF | EBR estimate | DP16KD | Multiplier estimate | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|---|
| Complex network-solve lane | 12 | 14,400 | 7,166 | 2,528 | 768 | 17,100 | 72 | 72 | 48 | 96 |
| Machine engine | 4 | 14,000 | 10,403 | 1,004 | 128 | 9,155 | 12 | 46 | 24 | 16 |
| Envelope-to-waveform output stage | 2 | 4,000 | 2,333 | 292 | 64 | 2,074 | 2 | 8 | 8 | 12 |
| Input demodulator and decimator | 1 | 3,500 | 1,130 | 275 | 84 | 908 | 4 | 1 | 8 | 9 |
| LVDS converter link | 3 | 2,700 | 2,503 | 265 | 60 | 2,259 | 3 | 0 | 0 | 0 |
| Breaker logic, matrix loader, digital I/O | 1 | 2,500 | 2,933 | 165 | 44 | 2,312 | 2 | 2 | 0 | 0 |
| SDRAM controller, capture and library ports | 1 | 3,000 | 2,743 | 400 | 56 | 2,434 | 6 | 1 | 0 | 0 |
| Gigabit MAC, UDP register bus, bulk transfer | 1 | 4,500 | 3,286 | 508 | 26 | 4,000 | 8 | 8 | 0 | 0 |
| Step scheduler, PPS discipline, supervisor | 1 | 2,000 | 578 | 225 | 0 | 539 | 1 | 0 | 0 | 0 |
| Breaker compensation (architecture's addition) | | | 4,461 | 845 | 71 | 5,279 | | 12 | | 16 |
| Injection assembler | | | 654 | 258 | 32 | 1,045 | | 2 | | 0 |
| Register bus, resets and clocks | | | 629 | 30 | 0 | 114 | | 0 | | 0 |
| Total | | 50,600 | 38,819 | 6,795 | 1,333 | 47,219 | 110 | 152 | 88 | 149 |

The lanes row holds the twelve lanes, their six shared rounders and the
solver datapath's broadcast and V-bus logic; lane multipliers are 8 per lane
(96) where the estimate counted 4, because the injections are 35 bits wide
(X35) and each real product takes two MULT18X18D (solver chapter).
The engines use 46 EBRs for their program, state and partial-injection
memories against 12 in the estimate, and 16 multipliers against 24. The
compensation unit and the injection assembler have no row of their own in
the estimate table.
