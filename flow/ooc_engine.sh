#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${OUT:-build/engine/ooc}
mkdir -p "$out"

# SYNTHESIS
# The reset copies are kept apart as in flow/synth.sh, so the engines see
# the reset fan-out of the whole design.
yosys -q -l "$out/synth.log" -p "
    read_verilog rtl/common/reset_local.v rtl/engine/engine_ram.v rtl/engine/engine_core.v rtl/engine/engine_array.v
    hierarchy -top engine_array
    proc
    setattr -set keep 1 *reset_local*/t:\$adff
    synth_ecp5 -nowidelut -top engine_array -json $out/engine_array.json
    tee -o $out/utilization.txt stat"

# PLACE AND ROUTE
# Two seeds at a time are placed and routed side by side.
seeds=${SEEDS:-1 2}
status=0
pids=
running=0
for seed in $seeds; do
    rm -f "$out/report$seed.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json "$out/engine_array.json" --freq 100 --seed "$seed" \
        --report "$out/report$seed.json" --log "$out/pnr$seed.log" -q &
    pids="$pids $!"
    running=$((running + 1))
    if [ "$running" -eq 2 ]; then
        for pid in $pids; do
            wait "$pid" || status=1
        done
        pids=
        running=0
    fi
done
for pid in $pids; do
    wait "$pid" || status=1
done

# RESULTS
python3 - "$out" $seeds <<'PY' || status=1
import json, sys
from pathlib import Path
out, seeds = Path(sys.argv[1]), sys.argv[2:]
failed = False
for seed in seeds:
    path = out / f"report{seed}.json"
    report = json.loads(path.read_text()) if path.exists() else {}
    fmax = report.get("fmax")
    if not fmax:
        print(f"seed {seed}: no timing report")
        failed = True
        continue
    for name, entry in fmax.items():
        verdict = "PASS" if entry["achieved"] >= 100.0 else "FAIL"
        print(f"seed {seed}: {name} {entry['achieved']:.2f} MHz {verdict} at 100 MHz")
        failed |= verdict == "FAIL"
    for critical in report.get("critical_paths", []):
        steps = critical.get("path", [])
        if steps:
            print(f"  from {steps[0]['from']['cell']}")
            print(f"  to   {steps[-1]['to']['cell']}")
sys.exit(1 if failed else 0)
PY
exit $status
