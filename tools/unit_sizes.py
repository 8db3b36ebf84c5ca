#!/usr/bin/env python3
"""Synthesized cells per unit, next to the requirements' estimate table."""

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: unit_sizes.py HIERARCHICAL_NETLIST")

KINDS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")

# ESTIMATE ROWS
# name, count, LUTs, block RAMs, multipliers, instance paths
ROWS = (
    ("Complex network-solve lane", 12, 14400, 72, 48, ("solver.datapath.array", "solver.datapath")),
    ("Machine engine", 4, 14000, 12, 24, ("engines",)),
    ("Envelope-to-waveform output stage", 2, 4000, 2, 8, ("out_stage0", "out_stage1")),
    ("Input demodulator and decimator", 1, 3500, 4, 8, ("demod",)),
    ("LVDS converter link", 3, 2700, 3, 0, ("out_link0", "out_link1", "in_link", "heartbeats")),
    ("Breaker logic, matrix loader, digital I/O", 1, 2500, 2, 0,
     ("solver.breaker", "solver.dio", "sdram.writer")),
    ("SDRAM controller, capture and library ports", 1, 3000, 6, 0, ("sdram",)),
    ("Gigabit MAC, UDP register bus, bulk transfer", 1, 4500, 8, 0, ("eth",)),
    ("Step scheduler, PPS discipline, supervisor", 1, 2000, 1, 0, ("solver",)),
)
# Units the estimate table has no row for.
EXTRA = (
    ("Breaker compensation (architecture's addition)", ("solver.datapath.comp",)),
    ("Injection assembler", ("solver.datapath.assembler",)),
    ("Register bus, resets and clocks", ("",)),
)

design = json.load(open(sys.argv[1]))["modules"]
tops = [name for name, module in design.items() if module.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit("unit_sizes: %d top modules" % len(tops))

# CELLS BY INSTANCE PATH
# Each leaf cell is charged to the longest listed path that holds it.
paths = [path for row in ROWS for path in row[5]] + [path for row in EXTRA for path in row[1]]
charged = {path: dict.fromkeys(KINDS, 0) for path in paths}
unknown = set()


def walk(module, prefix):
    for name, cell in design[module]["cells"].items():
        kind = cell["type"]
        path = prefix + name
        if kind not in KINDS and kind in design and "blackbox" not in design[kind].get("attributes", {}):
            walk(kind, path + ".")
            continue
        if kind not in KINDS:
            if not kind.startswith("$") and kind not in ("TRELLIS_IO", "EHXPLLL", "ECLKSYNCB", "CLKDIVF",
                                                         "ODDRX2F", "IDDRX2F", "ODDRX1F", "IDDRX1F",
                                                         "DELAYF", "DELAYG", "DCCA", "OSCG", "BB", "IB",
                                                         "OB", "OBZ", "VHI", "VLO", "PFUMX", "L6MUX21",
                                                         "TRELLIS_RAMW", "ECLKBRIDGECS", "DCSC", "GSR",
                                                         "SGSR", "OLVDS", "ILVDS", "EXTREFB"):
                unknown.add(kind)
            continue
        owner = max((p for p in paths if p == "" or path.startswith(p + ".")), key=len)
        charged[owner][kind] += 1


walk(tops[0], "")
if unknown:
    sys.exit("unit_sizes: unexpected cell types %s" % ", ".join(sorted(unknown)))


def total(instances):
    counts = dict.fromkeys(KINDS, 0)
    for path in instances:
        for kind in KINDS:
            counts[kind] += charged[path][kind]
    return counts


print("| Unit | Count | LUT estimate | LUT4 | CCU2C | DPR16X4 | FF | EBR estimate | DP16KD "
      "| Multiplier estimate | MULT18X18D |")
print("|---|---|---|---|---|---|---|---|---|---|---|")
grand = dict.fromkeys(KINDS, 0)
for name, count, luts, rams, multipliers, instances in ROWS:
    counts = total(instances)
    for kind in KINDS:
        grand[kind] += counts[kind]
    print("| %s | %d | %s | %s | %s | %s | %s | %d | %d | %d | %d |" % (
        name, count, format(luts, ","), format(counts["LUT4"], ","), format(counts["CCU2C"], ","),
        format(counts["TRELLIS_DPR16X4"], ","), format(counts["TRELLIS_FF"], ","), rams,
        counts["DP16KD"], multipliers, counts["MULT18X18D"]))
for name, instances in EXTRA:
    counts = total(instances)
    for kind in KINDS:
        grand[kind] += counts[kind]
    print("| %s | | | %s | %s | %s | %s | | %d | | %d |" % (
        name, format(counts["LUT4"], ","), format(counts["CCU2C"], ","),
        format(counts["TRELLIS_DPR16X4"], ","), format(counts["TRELLIS_FF"], ","),
        counts["DP16KD"], counts["MULT18X18D"]))
print("| Total | | 50,600 | %s | %s | %s | %s | 110 | %d | 88 | %d |" % (
    format(grand["LUT4"], ","), format(grand["CCU2C"], ","), format(grand["TRELLIS_DPR16X4"], ","),
    format(grand["TRELLIS_FF"], ","), grand["DP16KD"], grand["MULT18X18D"]))
