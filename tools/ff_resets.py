#!/usr/bin/env python3

import collections
import json
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: ff_resets.py NETLIST_JSON")

try:
    netlist = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    sys.exit("ff_resets: %s" % error)

modules = netlist.get("modules", {})
if "mirabilite_top" not in modules:
    sys.exit("ff_resets: no mirabilite_top in %s" % sys.argv[1])
cells = modules["mirabilite_top"]["cells"]

# FLIP-FLOPS BY SOURCE FILE
# A TRELLIS_FF whose LSR is tied to a constant has no set or reset. SRMODE
# tells an asynchronous reset from a synchronous one, which synthesis also
# uses for plain synchronous clears.
total = collections.Counter()
by_file = collections.defaultdict(collections.Counter)
for cell in cells.values():
    if cell["type"] != "TRELLIS_FF":
        continue
    lsr = cell["connections"]["LSR"][0]
    if isinstance(lsr, str):
        kind = "none"
    elif cell["parameters"].get("SRMODE") == "ASYNC":
        kind = "async"
    else:
        kind = "sync"
    source = cell.get("attributes", {}).get("src", "unknown").split("|")[0]
    source = re.sub(r":.*", "", source)
    if not source.startswith("rtl/"):
        source = "(synthesis library)"
    total[kind] += 1
    by_file[source][kind] += 1
if not total:
    sys.exit("ff_resets: no TRELLIS_FF in %s" % sys.argv[1])

print("%-40s %8s %8s %8s %8s" % ("source", "flops", "async", "sync", "none"))
for source in sorted(by_file, key=lambda name: -sum(by_file[name].values())):
    counts = by_file[source]
    print("%-40s %8d %8d %8d %8d" % (source, sum(counts.values()), counts["async"], counts["sync"], counts["none"]))
print("%-40s %8d %8d %8d %8d" % ("total", sum(total.values()), total["async"], total["sync"], total["none"]))
