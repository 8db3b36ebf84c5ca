#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${OUT:-build/solver/ooc/solver_core}
mkdir -p "$out"

# SYNTHESIS
# The per-unit copies are kept apart as in flow/synth.sh, or synthesis merges
# them and the core is timed with fan-outs that the image does not have.
yosys -q -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS rtl/common/cdc_sync2.v rtl/common/reset_local.v rtl/solver/solver_round.v
    read_verilog -DSYNTHESIS rtl/solver/solver_lane.v rtl/solver/solver_array.v
    read_verilog -DSYNTHESIS rtl/solver/solver_assembler.v rtl/solver/solver_sine.v
    read_verilog -DSYNTHESIS rtl/solver/solver_comp.v rtl/solver/solver_datapath.v
    read_verilog -DSYNTHESIS rtl/solver/solver_breaker.v rtl/solver/solver_sched.v
    read_verilog -DSYNTHESIS rtl/solver/solver_supervisor.v rtl/solver/solver_dio.v
    read_verilog -DSYNTHESIS rtl/solver/solver_core.v
    hierarchy -top solver_core
    proc
    setattr -set keep 1 *reset_local*/t:\$adff
    setattr -set keep 1 *solver_lane*/w:write_addr %ci1 *solver_lane*/t:\$dff %i
    setattr -set keep 1 *solver_lane*/w:write_data %ci1 *solver_lane*/t:\$dff %i
    setattr -set keep 1 *solver_array*/w:*.shift %ci1 *solver_array*/t:\$dff %i
    setattr -set keep 1 *solver_datapath*/w:port_shift_copy %ci1 *solver_datapath*/t:\$dff %i
    setattr -set keep 1 *solver_core*/w:*_bus %ci1 *solver_core*/t:\$dff %i
    synth_ecp5 -nowidelut -top solver_core -json $out/solver_core.json
    tee -o $out/utilization.txt stat"

# Seeds are placed and routed side by side. The lane multipliers and RAMs
# are bound first, or the static placer never legalises its RAM group.
seeds=${SEEDS:-1 2}
pids=
for seed in $seeds; do
    rm -f "$out/report$seed.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json "$out/solver_core.json" --freq 100 --seed "$seed" \
        --placer "${PLACER:-static}" --router "${ROUTER:-router1}" \
        --pre-place flow/floorplan.py --threads 1 \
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
