#!/usr/bin/env python3

import re
import subprocess
import sys

if len(sys.argv) < 4 or sys.argv[2] != "--":
    sys.exit("usage: known_misses.py LIST -- COMMAND...")
list_file, command = sys.argv[1], sys.argv[3:]

# LISTED MISSES
listed = {}
try:
    for line in open(list_file):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition("|")
        if not reason.strip():
            sys.exit("known_misses: %s lists '%s' without a reason" % (list_file, name.strip()))
        listed[name.strip()] = reason.strip()
except OSError as error:
    sys.exit("known_misses: %s" % error)

# RUN
process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
results = {}
closing = False
for line in process.stdout:
    sys.stdout.write(line)
    match = re.match(r"(PASS|FAIL|NOT RUN)\s+(.*)", line.rstrip("\n"))
    if match:
        name = re.split(r":| \(", match.group(2), maxsplit=1)[0].strip()
        results[name] = match.group(1)
    if re.fullmatch(r"\d+ passed, \d+ failed.*", line.strip()):
        closing = True
status = process.wait()

# VERDICT
problems = []
if not results or not closing:
    problems.append("the command printed no check results or no closing count (exit %d)" % status)
for name, verdict in results.items():
    if verdict != "PASS" and name not in listed:
        problems.append("unlisted failure: %s" % name)
for name in listed:
    if name not in results:
        problems.append("listed miss did not run: %s" % name)
    elif results[name] == "PASS":
        problems.append("listed miss now passes, take it off %s: %s" % (list_file, name))
if status != 0 and not any(verdict != "PASS" for verdict in results.values()):
    problems.append("the command failed (exit %d) with every check passing" % status)

misses = sum(1 for name in listed if results.get(name) in ("FAIL", "NOT RUN"))
print("known misses: %d, listed with reasons in %s" % (misses, list_file))
for problem in problems:
    print("FAIL " + problem)
sys.exit(1 if problems else 0)
