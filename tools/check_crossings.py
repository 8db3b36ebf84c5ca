#!/usr/bin/env python3
"""Bound every clock crossing of a routed design from nextpnr's detailed timing report."""

import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("clocks", help="flow/clocks.txt")
parser.add_argument("crossings", help="flow/crossings.txt")
parser.add_argument("netlist", help="synthesized JSON read by nextpnr")
parser.add_argument("report", help="nextpnr --report written with --detailed-timing-report")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)


# CLOCKS
clocks = {}
for line in open(args.clocks):
    line = line.split("#")[0].strip()
    if line:
        name, pattern, mhz = line.split()
        clocks[name] = (re.compile(pattern), 1000.0 / float(mhz))

# LISTED CROSSINGS
# instance  kind  source clock  destination clock
KINDS = {"gray", "bus", "toggle", "bit", "reset"}
listed = {}
for number, line in enumerate(open(args.crossings), 1):
    line = line.split("#")[0].strip()
    if not line:
        continue
    fields = line.split()
    if len(fields) != 4 or fields[1] not in KINDS:
        sys.exit("check_crossings: %s:%d: cannot parse '%s'" % (args.crossings, number, line))
    instance, kind, source, sink = fields
    for clock in (source, sink):
        if clock != "any" and clock not in clocks:
            sys.exit("check_crossings: %s:%d: unknown clock %s" % (args.crossings, number, clock))
    listed[(instance, kind, source, sink)] = number
if not listed:
    sys.exit("check_crossings: no crossings listed in %s" % args.crossings)


def clock_of(event):
    if not event.startswith("posedge ") and not event.startswith("negedge "):
        return None
    net = event.split(" ", 1)[1]
    names = [name for name, (pattern, _) in clocks.items() if pattern.search(net)]
    if len(names) != 1:
        fail("event '%s' matches %d listed clocks" % (event, len(names)))
        return None
    return names[0]


# REGISTER NAMES
# A flip-flop is named by the register its output drives, taken from the
# hdlname of that net, because cell names after synthesis follow whichever
# net yosys kept and need not name the register or its instance.
try:
    netlist = json.load(open(args.netlist))
except (OSError, ValueError) as error:
    sys.exit("check_crossings: %s: %s" % (args.netlist, error))
tops = [m for m in netlist["modules"].values() if "top" in m.get("attributes", {})]
if len(tops) != 1:
    sys.exit("check_crossings: %d top modules in %s" % (len(tops), args.netlist))
top = tops[0]

bit_register = {}
for name, net in top["netnames"].items():
    attributes = net.get("attributes", {})
    hdlname = attributes.get("hdlname")
    if not hdlname:
        continue
    source = attributes.get("src", "").split("|")[0]
    for bit in net["bits"]:
        if isinstance(bit, int):
            bit_register.setdefault(bit, (hdlname.split(), source, "async_reg" in attributes))

register_of = {}
for name, cell in top["cells"].items():
    if cell["type"] != "TRELLIS_FF":
        continue
    bits = cell["connections"].get("Q", [])
    if bits and bits[0] in bit_register:
        register_of[name] = bit_register[bits[0]]

# ARCS
try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    sys.exit("check_crossings: %s: %s" % (args.report, error))
for section in ("detailed_net_timings", "critical_paths"):
    if section not in report:
        sys.exit("check_crossings: %s has no %s section" % (args.report, section))

# Clock-to-output and setup from the report's own paths, the largest seen.
launch = capture = None
for path in report["critical_paths"]:
    for step in path["path"]:
        if step["type"] == "clk-to-q":
            launch = max(launch or 0.0, step["delay"])
        elif step["type"] == "setup":
            capture = max(capture or 0.0, step["delay"])
if launch is None or capture is None:
    sys.exit("check_crossings: no clk-to-q or setup step in the critical paths")

COMMON = "rtl/common/"
groups = collections.defaultdict(list)
arcs = 0
for net in report["detailed_net_timings"]:
    source_clock = clock_of(net["event"])
    for endpoint in net["endpoints"]:
        sink_clock = clock_of(endpoint["event"])
        if source_clock is None or sink_clock is None or source_clock == sink_clock:
            continue
        arcs += 1
        low, high = endpoint["delay"]
        register = register_of.get(endpoint["cell"])
        if register is None:
            fail("%s -> %s: %s.%s (net %s) is not a named register" %
                 (source_clock, sink_clock, endpoint["cell"], endpoint["port"], net["net"]))
            continue
        path, source, synchronizer = register
        instance = ".".join(path[:-1])
        name = path[-1]
        from_register = "TRELLIS_FF" in net["driver"] or net["port"] == "Q"

        # KIND
        if COMMON + "reset_sync.v" in source:
            kind = "reset"
            if endpoint["port"] != "LSR":
                fail("%s: reset crossing into %s, not its asynchronous set" % (instance, endpoint["port"]))
        elif not from_register:
            fail("%s -> %s: %s %s is reached through logic (net %s)" %
                 (source_clock, sink_clock, instance, name, net["net"]))
            continue
        elif COMMON + "cdc_async_fifo.v" in source and synchronizer and name.endswith("gray_meta"):
            kind = "gray"
        elif COMMON + "cdc_handshake.v" in source and name == "dst_data":
            kind = "bus"
        elif synchronizer and (COMMON + "cdc_handshake.v" in source or COMMON + "cdc_pulse.v" in source):
            kind = "toggle"
        elif synchronizer and COMMON + "cdc_sync2.v" in source and name == "meta":
            kind = "bit"
        else:
            fail("%s -> %s: %s %s is not a synchronizer input (%s)" %
                 (source_clock, sink_clock, instance, name, source))
            continue
        groups[(instance, kind, source_clock, sink_clock)].append((low, high))

if arcs == 0:
    fail("no crossing arcs in the report")

# BOUNDS
# Arrival is the routed delay plus the report's clock-to-output and setup.
# Gray pointers and handshake data are bounded by the destination period,
# the pointer in its bit skew as well. A reset reaches the asynchronous set
# of a synchronizer, whose release is timed in the destination domain, so its
# routed delay is listed without a bound.
print("%-44s %-6s %-11s %-11s %5s %8s %8s %8s  %s" %
      ("instance", "kind", "from", "to", "arcs", "max ns", "skew ns", "bound", "result"))
for key in sorted(groups):
    instance, kind, source_clock, sink_clock = key
    delays = groups[key]
    worst = max(high for _, high in delays) + launch + capture
    skew = max(high for _, high in delays) - min(low for low, _ in delays)
    bound = clocks[sink_clock][1]
    if kind == "reset":
        verdict = "listed"
    else:
        verdict = "PASS" if worst <= bound and (kind != "gray" or skew <= bound) else "FAIL"
    print("%-44s %-6s %-11s %-11s %5d %8.2f %8.2f %8s  %s" %
          (instance[:44], kind, source_clock, sink_clock, len(delays), worst, skew,
           "-" if kind == "reset" else "%.2f" % bound, verdict))
    if verdict == "FAIL":
        fail("%s %s %s -> %s: %.2f ns, skew %.2f ns, over %.2f ns" %
             (instance, kind, source_clock, sink_clock, worst, skew, bound))
    matches = [entry for entry in listed if entry[0] == instance and entry[1] == kind and
               entry[2] in (source_clock, "any") and entry[3] in (sink_clock, "any")]
    if not matches:
        fail("%s %s %s -> %s is not listed in %s" % (instance, kind, source_clock, sink_clock, args.crossings))
for entry, number in listed.items():
    instance, kind, source, sink = entry
    if not any(key[0] == instance and key[1] == kind and source in (key[2], "any") and sink in (key[3], "any")
               for key in groups):
        fail("%s:%d: %s %s has no arc in the routed design" % (args.crossings, number, instance, kind))

print()
print("%d crossing arcs, clock-to-output %.2f ns and setup %.2f ns added" % (arcs, launch, capture))
for failure in failures:
    print("FAIL " + failure)
print("crossings %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
