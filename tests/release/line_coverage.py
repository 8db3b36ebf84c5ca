#!/usr/bin/env python3

import argparse
import glob
import os
import sys

parser = argparse.ArgumentParser(description="Line coverage of rtl/ from a Verilator lcov file.")
parser.add_argument("info")
parser.add_argument("--root", required=True)
parser.add_argument("--build-depend", help="Verilator object folder, to list the sources it read")
parser.add_argument("--minimum", type=float, default=90.0)
parser.add_argument("--table", help="also write the table to this file")
parser.add_argument("--worst", type=int, default=10)
args = parser.parse_args()

root = os.path.realpath(args.root)
rtl = os.path.join(root, "rtl") + os.sep
problems = []


def die(message):
    print("coverage: error: " + message)
    print("FAIL line coverage")
    print("0 passed, 1 failed")
    sys.exit(1)


def relative(path):
    path = os.path.realpath(path if os.path.isabs(path) else os.path.join(root, path))
    return os.path.relpath(path, root)


# LCOV RECORDS
# A line counts once, as hit when any coverage point on it was reached.
lines = {}
source = None
try:
    with open(args.info) as info:
        for number, text in enumerate(info, 1):
            text = text.strip()
            if text.startswith("SF:"):
                source = relative(text[3:])
                lines.setdefault(source, {})
            elif text.startswith("DA:"):
                if source is None:
                    die("%s:%d: DA line outside a record" % (args.info, number))
                fields = text[3:].split(",")
                try:
                    line, count = int(fields[0]), int(fields[1])
                except (IndexError, ValueError):
                    die("%s:%d: cannot parse '%s'" % (args.info, number, text))
                lines[source][line] = lines[source].get(line, 0) + count
            elif text == "end_of_record":
                source = None
except OSError as error:
    die(str(error))

files = {name: hits for name, hits in lines.items() if os.path.join(root, name).startswith(rtl)}
if not files:
    problems.append("no rtl/ file in %s" % args.info)

# SOURCES THE BUILD READ
# An RTL file that the top never instantiates has no coverage points at all,
# so it is listed apart instead of silently dropping out of the total.
on_disk = sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(rtl, "**", "*.v"), recursive=True))
read = set()
if args.build_depend:
    depends = glob.glob(os.path.join(args.build_depend, "*__ver.d"))
    if not depends:
        problems.append("no Verilator dependency file in %s" % args.build_depend)
    for depend in depends:
        for word in open(depend).read().replace("\\\n", " ").split():
            if word.endswith(".v"):
                read.add(relative(word))
not_read = [name for name in on_disk if args.build_depend and name not in read]
no_points = [name for name in on_disk if name in read and name not in files]

# TABLE
rows = []
for name, hits in files.items():
    found = len(hits)
    hit = sum(1 for count in hits.values() if count > 0)
    rows.append((100.0 * hit / found if found else 100.0, name, hit, found))
rows.sort()
total_found = sum(row[3] for row in rows)
total_hit = sum(row[2] for row in rows)
total = 100.0 * total_hit / total_found if total_found else 0.0

report = ["%-36s %8s %8s %8s" % ("file", "hit", "lines", "percent")]
for percent, name, hit, found in rows:
    report.append("%-36s %8d %8d %7.1f%%" % (name, hit, found, percent))
report.append("%-36s %8d %8d %7.1f%%" % ("total", total_hit, total_found, total))
for name in no_points:
    report.append("%s: read by the build, no line points" % name)
for name in not_read:
    report.append("%s: not part of the top level, not covered" % name)
if args.table:
    with open(args.table, "w") as table:
        table.write("\n".join(report) + "\n")

print("coverage: %d of %d RTL lines hit in %d files, %.1f%% (minimum %.1f%%)"
      % (total_hit, total_found, len(rows), total, args.minimum))
print("coverage: least covered")
for line in report[1:1 + min(args.worst, len(rows))]:
    print("    " + line)
for name in no_points:
    print("coverage: %s was read by the build and has no line points" % name)
for name in not_read:
    problems.append("%s is not part of the top level, so the testbench never runs it" % name)
if total < args.minimum:
    problems.append("total line coverage %.1f%% is below %.1f%%" % (total, args.minimum))

for problem in problems:
    print("coverage: " + problem)
print("%s line coverage" % ("FAIL" if problems else "PASS"))
print("%d passed, %d failed" % (0 if problems else 1, 1 if problems else 0))
sys.exit(1 if problems else 0)
