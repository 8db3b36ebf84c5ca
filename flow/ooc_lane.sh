#!/bin/sh
set -e
cd "$(dirname "$0")/.."
seed=${1:-1}
out=build/solver/ooc_lane/seed$seed
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
    read_verilog rtl/solver/solver_lane.v rtl/solver/solver_round.v
    chparam -set LANE 11 solver_lane
    synth_ecp5 -nowidelut -top solver_lane -json $out/lane.json
    tee -o $out/utilization.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$out/lane.json" --freq 100 --seed "$seed" \
    --report "$out/report.json" --log "$out/pnr.log" -q

python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
fmax = report["fmax"]
if not fmax:
    sys.exit("ooc_lane: no clock in the timing report")
worst = min(entry["achieved"] for entry in fmax.values())
for name, entry in fmax.items():
    print(f"{name}: {entry['achieved']:.1f} MHz (constraint {entry['constraint']:.1f} MHz)")
if worst < 100.0:
    sys.exit(f"ooc_lane: {worst:.1f} MHz is below 100 MHz")
PY
