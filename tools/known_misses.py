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
# A result line names its check, then may add ": detail" or " (detail)". A
# listed name matches the whole text or the text up to such a detail, so a
# name may itself contain a colon.
def matches(name, text):
    return text == name or text.startswith(name + ":") or text.startswith(name + " (")

process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
results = []
closing = False
counted = 0
for line in process.stdout:
    sys.stdout.write(line)
    match = re.match(r"(PASS|FAIL|NOT RUN)\s+(.*)", line.rstrip("\n"))
    if match:
        results.append((match.group(1), match.group(2).strip()))
    count = re.fullmatch(r"(\d+) passed, (\d+) failed.*", line.strip())
    if count:
        closing = True
        counted += int(count.group(1)) + int(count.group(2))
status = process.wait()

# VERDICT
problems = []
if not closing or counted == 0:
    problems.append("the command printed no closing count or counted no checks (exit %d)" % status)
for verdict, text in results:
    if verdict != "PASS" and not any(matches(name, text) for name in listed):
        problems.append("unlisted failure: %s" % text)
for name in listed:
    verdicts = [verdict for verdict, text in results if matches(name, text)]
    if not any(verdict != "PASS" for verdict in verdicts):
        problems.append("listed miss did not fail, take it off %s if it passes: %s" % (list_file, name))
failing = [text for verdict, text in results if verdict != "PASS"]
if status != 0 and not failing:
    problems.append("the command failed (exit %d) with every check passing" % status)

misses = sum(1 for name in listed if any(matches(name, text) for text in failing))
print("known misses: %d, listed with reasons in %s" % (misses, list_file))
for problem in problems:
    print("FAIL " + problem)
sys.exit(1 if problems else 0)
