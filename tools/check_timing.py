#!/usr/bin/env python3

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: check_timing.py CLOCKS_FILE NEXTPNR_LOG")

# EXPECTED CLOCKS
expected = {}
for line in open(sys.argv[1]):
    line = line.split("#")[0].strip()
    if not line:
        continue
    name, pattern, mhz = line.split()
    expected[name] = (re.compile(pattern), float(mhz))
if not expected:
    sys.exit("check_timing: no clocks listed in %s" % sys.argv[1])

# LOG
try:
    log = open(sys.argv[2]).read()
except OSError as error:
    sys.exit("check_timing: %s" % error)

fmax_re = re.compile(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
results = {}
for match in fmax_re.finditer(log):
    results[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
if not results:
    sys.exit("check_timing: no 'Max frequency' lines in %s" % sys.argv[2])

failures = []
periods = {}
print("%-12s %-40s %9s %9s %s" % ("clock", "net", "target", "achieved", "result"))
for name, (pattern, mhz) in expected.items():
    matches = [net for net in results if pattern.search(net)]
    if len(matches) != 1:
        failures.append("%s: %d clocks in the log match '%s'" % (name, len(matches), pattern.pattern))
        continue
    achieved, verdict, target = results[matches[0]]
    periods[matches[0]] = 1000.0 / target
    ok = verdict == "PASS" and abs(target - mhz) < 0.01
    print("%-12s %-40s %9.2f %9.2f %s" % (name, matches[0][:40], target, achieved, "PASS" if ok else "FAIL"))
    if not ok:
        failures.append("%s: %s at %.2f MHz (constraint %.2f, expected %.2f)" % (name, verdict, achieved, target, mhz))
for net in results:
    if not any(pattern.search(net) for pattern, _ in expected.values()):
        failures.append("unlisted clock in the log: %s" % net)

# HOLD
for line in log.splitlines():
    if re.search(r"[Hh]old(/min)? time violation", line):
        failures.append("hold: " + line.strip())

# CROSSINGS
delay_re = re.compile(r"Max delay (posedge|negedge) (\S+) +-> (posedge|negedge) (\S+) *: ([\d.]+) ns")
print()
print("crossing delays after routing (bound: the faster clock's period)")
crossings = {}
for match in delay_re.finditer(log):
    crossings[(match.group(2), match.group(4))] = float(match.group(5))
for (source, sink), delay in crossings.items():
    bounds = [periods[clock] for clock in (source, sink) if clock in periods]
    bound = min(bounds) if bounds else None
    verdict = "no bound" if bound is None else ("PASS" if delay <= bound else "FAIL")
    print("  %s -> %s: %.2f ns %s" % (source, sink, delay, verdict))
    if verdict == "FAIL":
        failures.append("crossing %s -> %s: %.2f ns over %.2f ns" % (source, sink, delay, bound))
    if bound is None:
        failures.append("crossing %s -> %s has no listed clock" % (source, sink))

print()
for failure in failures:
    print("FAIL " + failure)
print("timing %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
