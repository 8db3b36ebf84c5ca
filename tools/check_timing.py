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
# nextpnr runs its hold analysis on the routed design and prints a path only
# when it violates, so a clock's hold result is the absence of a violation in
# a log that reached the routed timing report for that clock.
routed = log.rfind("Routing complete")
if routed < 0:
    failures.append("the log has no 'Routing complete', so there is no routed hold analysis")
final = log[routed:] if routed >= 0 else ""
hold_lines = [line.strip() for line in final.splitlines() if re.search(r"Hold/min time violation", line)]
print()
print("hold after routing (nextpnr reports violations only)")
for name, (pattern, _) in expected.items():
    reported = [net for net in re.findall(r"Critical path report for clock '([^']+)'", final) if pattern.search(net)]
    violations = [line for line in hold_lines
                  if any(pattern.search(clock.split(" ")[-1])
                         for clock in re.findall(r"'([^']+)'", line))]
    if not reported:
        failures.append("hold: no routed timing report for %s" % name)
        print("  %-12s no routed report" % name)
    else:
        print("  %-12s %s" % (name, "%d violations" % len(violations) if violations else "no violation"))
for line in hold_lines:
    failures.append("hold: " + line)

# CROSSINGS
# The worst path of each pair of clocks, for information. Every crossing is
# bounded arc by arc by tools/check_crossings.py from the detailed report.
delay_re = re.compile(r"Max delay (posedge|negedge|<async>) ?(\S*) +-> (posedge|negedge|<async>) ?(\S*) *: ([\d.]+) ns")
print()
print("worst path per pair of clocks after routing")
for match in delay_re.finditer(final):
    print("  %s %s -> %s %s: %s ns" % match.group(1, 2, 3, 4, 5))

print()
for failure in failures:
    print("FAIL " + failure)
print("timing %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
