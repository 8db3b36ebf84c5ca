#!/usr/bin/env python3
"""Rank one clock's register-to-register paths on a placement before routing."""
import argparse
import json
import re
import sys

sys.setrecursionlimit(200000)
parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="mirabilite.json from flow/synth.sh")
parser.add_argument("placement", help="placement.tsv from flow/dump_placement.py")
parser.add_argument("clock", help="regular expression for the clock net, as synthesis names it")
parser.add_argument("--count", type=int, default=20)
args = parser.parse_args()


def fail(message):
    print("placed_paths: " + message)
    sys.exit(1)


# PLACEMENT
# Packing renames carry cells and distributed RAM after their parts, so
# those are tried too. Flops packed into I/O cells have no site of their own.
sites = {}
try:
    for number, line in enumerate(open(args.placement), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail("%s:%d: not a placement line" % (args.placement, number))
        sites[fields[0]] = (int(fields[2]), int(fields[3]), int(fields[4]))[:2]
    design = json.load(open(args.netlist))
except (OSError, ValueError) as error:
    fail(str(error))
if not sites:
    fail("%s is empty" % args.placement)
top = design.get("modules", {}).get("mirabilite_top")
if top is None:
    fail("no module mirabilite_top in %s" % args.netlist)
cells = top["cells"]


def site(name):
    for candidate in (name, name + "$CCU2_COMB0", name + "$CCU2_COMB1", name + "$RAMW_SLICE"):
        if candidate in sites:
            return sites[candidate]
    return None


unplaced = sorted(name for name, cell in cells.items()
                  if cell["type"] in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D") and site(name) is None)
if unplaced:
    fail("%d cells of the netlist have no site, %s the first; netlist and placement do not match" %
         (len(unplaced), unplaced[0]))

net_names = {}
for name, net in top["netnames"].items():
    for bit in net["bits"]:
        if not isinstance(bit, str):
            net_names.setdefault(bit, []).append(name)
driver = {}
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        if directions.get(port) == "output":
            for bit in bits:
                if not isinstance(bit, str):
                    driver[bit] = name


# DELAYS
# A rough model, good for ranking only: 98 ps per tile of span beyond five
# in each direction, twice that within five, plus 0.6 ns per net, and fixed
# cell delays. The distributed RAM is combinational from its read address
# only; its write port is an endpoint.
def net_delay(source, sink):
    if source is None or sink is None:
        return 0.5
    dx, dy = abs(source[0] - sink[0]), abs(source[1] - sink[1])
    return 0.098 * (6 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))


CELL_DELAY = {"LUT4": 0.30, "CCU2C": 0.40, "TRELLIS_DPR16X4": 0.45, "MULT18X18D": 3.0}
CLOCK_TO_OUT = {"TRELLIS_FF": 0.45, "DP16KD": 2.5}


# A clock net has many names after flattening, and any of them may match.
def clock_names(cell):
    for port in ("CLK", "CLKA", "CLKB", "WCK"):
        if port in cell["connections"]:
            return net_names.get(cell["connections"][port][0], [])
    return []


clocked = {name for name, cell in cells.items() if any(re.search(args.clock, net) for net in clock_names(cell))}
if not clocked:
    fail("no cell is clocked by a net matching '%s'" % args.clock)


# ARRIVAL TIMES
arrival = {}


def arrive(name):
    if name in arrival:
        return arrival[name]
    cell = cells[name]
    if cell["type"] in CLOCK_TO_OUT:
        arrival[name] = (CLOCK_TO_OUT[cell["type"]] if name in clocked else None, None)
        return arrival[name]
    arrival[name] = (None, None)
    best = (None, None)
    here = site(name)
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) != "input":
            continue
        if cell["type"] == "TRELLIS_DPR16X4" and port != "RAD":
            continue
        for bit in bits:
            if isinstance(bit, str) or bit not in driver:
                continue
            start, _ = arrive(driver[bit])
            if start is None:
                continue
            wire = 0.0 if port == "CIN" else net_delay(site(driver[bit]), here)
            delay = 0.06 if port == "CIN" else CELL_DELAY.get(cell["type"], 0.3)
            if best[0] is None or start + wire + delay > best[0]:
                best = (start + wire + delay, bit)
    arrival[name] = best
    return best


endpoints = []
for name in clocked:
    cell = cells[name]
    if cell["type"] not in ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"):
        continue
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) != "input" or port in ("CLK", "CLKA", "CLKB", "WCK", "RAD"):
            continue
        for bit in bits:
            if isinstance(bit, str) or bit not in driver:
                continue
            start, _ = arrive(driver[bit])
            if start is not None:
                endpoints.append((start + net_delay(site(driver[bit]), site(name)) + 0.1, name, port, bit))
if not endpoints:
    fail("no register-to-register path on '%s'" % args.clock)
endpoints.sort(key=lambda entry: -entry[0])


# REPORT
# One path per endpoint register, shown as the units it crosses with the
# cells taken in each and the site where it enters.
def unit(name):
    parts = name.split(".")
    if parts[:2] == ["solver", "datapath"]:
        return ".".join(parts[:3])
    return ".".join(parts[:2]) if parts[0] in ("solver", "sdram", "eth", "engines") else parts[0]


shown = set()
for total, name, port, bit in endpoints:
    key = re.sub(r"\d+", "#", re.sub(r"_TRELLIS_FF_Q.*", "", name))
    if key in shown:
        continue
    shown.add(key)
    chain = [name]
    while bit is not None:
        chain.append(driver[bit])
        bit = arrival[driver[bit]][1]
    chain.reverse()
    hops = []
    for cell_name in chain:
        if hops and hops[-1][0] == unit(cell_name):
            hops[-1][1] += 1
        else:
            hops.append([unit(cell_name), 1, site(cell_name)])
    print("%6.2f ns  %s.%s" % (total, name, port))
    print("           from %s: %s" % (chain[0], " > ".join("%s x%d %s" % (u, n, s) for u, n, s in hops)))
    if len(shown) >= args.count:
        break
