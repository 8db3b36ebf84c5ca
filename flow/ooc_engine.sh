#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${OUT:-build/engine/ooc}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
    read_verilog rtl/common/reset_local.v rtl/engine/engine_ram.v rtl/engine/engine_core.v rtl/engine/engine_array.v
    synth_ecp5 -nowidelut -top engine_array -json $out/engine_array.json
    tee -o $out/utilization.txt stat"

# Seeds are placed and routed side by side.
seeds=${SEEDS:-1 2}
pids=
for seed in $seeds; do
    rm -f "$out/report$seed.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json "$out/engine_array.json" --freq 100 --seed "$seed" \
        --report "$out/report$seed.json" --log "$out/pnr$seed.log" -q &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || status=1
done

python3 - "$out" $seeds <<'PY'
import json, sys
from pathlib import Path
out, seeds = Path(sys.argv[1]), sys.argv[2:]
failed = False
for seed in seeds:
    path = out / f"report{seed}.json"
    fmax = json.loads(path.read_text()).get("fmax") if path.exists() else None
    if not fmax:
        print(f"seed {seed}: no timing report")
        failed = True
        continue
    for name, entry in fmax.items():
        verdict = "PASS" if entry["achieved"] >= 100.0 else "FAIL"
        print(f"seed {seed}: {name} {entry['achieved']:.2f} MHz {verdict} at 100 MHz")
        failed |= verdict == "FAIL"
sys.exit(1 if failed else 0)
PY
exit $status
