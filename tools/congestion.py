#!/usr/bin/env python3

import collections
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: congestion.py PLACEMENT_TSV HEATMAP_PREFIX [ITERATION]")
placement, prefix = sys.argv[1], sys.argv[2]
iteration = sys.argv[3] if len(sys.argv) == 4 else None


def fail(message):
    sys.exit("congestion: " + message)


# LATEST ITERATION
if iteration is None:
    import glob
    found = [re.search(r"_(\d+)\.csv$", path) for path in glob.glob(prefix + "congestion_by_coordinate_*.csv")]
    numbers = sorted(int(match.group(1)) for match in found if match)
    if not numbers:
        fail("no heatmap files under %s" % prefix)
    iteration = str(numbers[-1])


# UNIT OF A CELL
# Lanes and engines are folded over their index, and the solver core is split
# into its units.
def unit(name):
    parts = re.sub(r"\$.*", "", name).split(".")
    if parts[0] == "solver" and len(parts) > 2:
        if parts[1] == "datapath" and parts[2] == "array" and len(parts) > 3:
            return "solver.datapath.array." + re.sub(r"\[\d+\]", "[]", parts[3])
        return ".".join(parts[:3] if parts[1] == "datapath" else parts[:2])
    if parts[0] == "engines" and len(parts) > 1 and parts[1].startswith("engine["):
        return "engines.engine[]"
    if parts[0] == "engines":
        return "engines (array)"
    return re.sub(r"\[\d+\]", "[]", parts[0]) or "(top)"


sites = collections.defaultdict(list)
cells = collections.Counter()
for number, line in enumerate(open(placement), 1):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 5:
        fail("%s line %d: expected 5 fields" % (placement, number))
    name, _, x, y, _ = fields
    sites[(int(x), int(y))].append(unit(name))
    cells[unit(name)] += 1
if not cells:
    fail("no placed cells in %s" % placement)

# The coordinate map has one line per column x and one value per row y.
grid = []
coordinate = "%scongestion_by_coordinate_%s.csv" % (prefix, iteration)
for number, line in enumerate(open(coordinate), 1):
    try:
        grid.append([int(value) for value in line.strip().split(",") if value != ""])
    except ValueError:
        fail("%s line %d: not a list of integers" % (coordinate, number))
total = sum(map(sum, grid))

# OVERUSE BY UNIT
# Each tile's overuse is shared among the cells of the 3 x 3 tiles around it.
share = collections.Counter()
for x, column in enumerate(grid):
    for y, value in enumerate(column):
        if value == 0:
            continue
        near = [name for dx in (-1, 0, 1) for dy in (-1, 0, 1) for name in sites.get((x + dx, y + dy), [])]
        for name in near:
            share[name] += value / len(near)
shared = sum(share.values())
if total > 0 and shared == 0:
    fail("overuse lies where no cell is placed; placement and heatmap do not match")

print("iteration %s, overused wire-uses %d" % (iteration, total))
print("%-36s %9s %6s %8s %10s" % ("unit", "overuse", "share", "cells", "per 1k"))
for name, value in share.most_common(20):
    print("%-36s %9.0f %5.1f%% %8d %10.0f" % (name, value, 100 * value / shared, cells[name],
                                             1000 * value / cells[name]))

# OVERUSE BY NET
nets = collections.Counter()
by_net = "%scongestion_by_net_%s.csv" % (prefix, iteration)
for number, line in enumerate(open(by_net), 1):
    name, _, value = line.strip().rpartition(",")
    if not value.isdigit():
        fail("%s line %d: no count" % (by_net, number))
    name = re.sub(r"_(TRELLIS|LUT|CCU|MULT|DP16).*", "_*", name)
    nets[re.sub(r"\d+", "#", re.sub(r"\[\d+\]", "[]", name))] += int(value)
print()
print("%-60s %9s" % ("net (indices folded)", "overuse"))
for name, value in nets.most_common(20):
    print("%-60s %9d" % (name[:60], value))
