#!/usr/bin/env python3

import os
import sys

if len(sys.argv) < 3:
    sys.exit("usage: seed_summary.py PNR_FOLDER SEED...")
folder, seeds = sys.argv[1], sys.argv[2:]
committed = seeds[0]

passed = {}
for seed in seeds:
    summary = os.path.join(folder, "seed" + seed, "timing_summary.txt")
    if not os.path.exists(summary):
        print("seed %s: no timing summary (run failed before timing)" % seed)
        passed[seed] = False
        continue
    lines = open(summary).read().splitlines()
    verdict = [line for line in lines if line.startswith("timing ")]
    if not verdict:
        print("seed %s: timing summary has no verdict line" % seed)
        passed[seed] = False
        continue
    passed[seed] = verdict[-1] == "timing PASS"
    print("seed %s: %s" % (seed, verdict[-1]))
    for line in lines:
        if line.startswith("FAIL "):
            print("    " + line)

others = [seed for seed in seeds[1:] if passed[seed]]
ok = passed[committed] and len(others) >= 1
print("committed seed %s %s, %d of %d other seeds pass: %s" % (
    committed, "passes" if passed[committed] else "fails", len(others), len(seeds) - 1, "PASS" if ok else "FAIL"))
sys.exit(0 if ok else 1)
