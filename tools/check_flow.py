#!/usr/bin/env python3

import glob
import re
import sys

REQUIRED = ["--85k", "--package CABGA554", "--speed 7"]
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--ignore-rel-clk",
             "--no-tmdriv", "--force", "-f "]
CLOCKS = {"clk25": 25, "eth_rxc": 125, "ain_clk": 200, "clk_solver": 75, "clk_sdram": 100,
          "clk_sdram_phase": 100, "eclk_tx": 200, "sclk_tx": 100, "clk_eth_tx": 125, "clk_eth_tx90": 125}

failures = []

# PLACE AND ROUTE SETTINGS
scripts = sorted(glob.glob("flow/*.sh"))
if not scripts:
    sys.exit("check_flow: no flow scripts found")
calls = 0
for script in scripts:
    text = open(script).read().replace("\\\n", " ")
    for line in text.splitlines():
        if not re.match(r"\s*nextpnr-ecp5\b", line):
            continue
        calls += 1
        for option in REQUIRED:
            if option not in line:
                failures.append("%s: nextpnr-ecp5 without %s" % (script, option))
        for option in FORBIDDEN:
            if option in line:
                failures.append("%s: nextpnr-ecp5 with %s" % (script, option.strip()))
if calls == 0:
    failures.append("no nextpnr-ecp5 call found in flow/")

# CLOCK CONSTRAINTS
try:
    lpf = open("constraints/mirabilite.lpf").read()
except OSError as error:
    sys.exit("check_flow: %s" % error)
found = {name: float(mhz) for _, name, mhz in re.findall(r'FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHZ;', lpf)}
for name, mhz in CLOCKS.items():
    if name not in found:
        failures.append("LPF has no FREQUENCY constraint for %s" % name)
    elif abs(found[name] - mhz) > 1e-6:
        failures.append("LPF constrains %s to %g MHz, expected %g" % (name, found[name], mhz))

for failure in failures:
    print("FAIL " + failure)
print("%d nextpnr calls checked, %s" % (calls, "FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
