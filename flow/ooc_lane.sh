#!/bin/sh
# Usage: flow/ooc_lane.sh [SEED] [MODULE]    (MODULE solver_lane, solver_array, solver_assembler, solver_comp or solver_breaker)
set -e
cd "$(dirname "$0")/.."
seed=${1:-1}
module=${2:-solver_lane}
out=${BUILD_DIR:-build/solver}/ooc/$module/seed$seed
mkdir -p "$out"
for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" > /dev/null || { echo "ooc_lane: $tool not found"; exit 1; }
done

case $module in
    solver_lane)      files="rtl/solver/solver_lane.v"
                      params="chparam -set LANE 11 solver_lane" ;;
    solver_array)     files="rtl/solver/solver_array.v rtl/solver/solver_lane.v rtl/solver/solver_round.v rtl/common/reset_local.v"
                      params="chparam -set LANES 4 solver_array" ;;
    solver_assembler) files="rtl/solver/solver_assembler.v rtl/solver/solver_round.v"
                      params="chparam -set NODES 126 solver_assembler" ;;
    solver_comp)      files="rtl/solver/solver_comp.v rtl/solver/solver_round.v rtl/solver/solver_sine.v"
                      params="chparam -set NODES 126 solver_comp" ;;
    solver_breaker)   files="rtl/solver/solver_breaker.v"
                      params="" ;;
    *)                echo "ooc_lane: unknown module $module"; exit 1 ;;
esac

# SYNTHESIS
yosys -q -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS $files
    $params
    synth_ecp5 -nowidelut -top $module -json $out/netlist.json
    tee -o $out/utilization.txt stat"

# PLACE AND ROUTE
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$out/netlist.json" --freq 100 --seed "$seed" \
    --report "$out/report.json" --log "$out/pnr.log" -q

# RESULTS
python3 - "$out/report.json" "$module" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
fmax = report.get("fmax")
if not fmax or "clk" not in fmax:
    sys.exit("ooc_lane: no result for clk in the timing report")
worst = min(entry["achieved"] for entry in fmax.values())
for name, entry in fmax.items():
    print(f"{sys.argv[2]} {name}: {entry['achieved']:.1f} MHz (constraint {entry['constraint']:.1f} MHz)")
used = report["utilization"]
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
    print(f"{sys.argv[2]} {cell}: {used.get(cell, {}).get('used', 0)}")
if worst < 100.0:
    sys.exit(f"ooc_lane: {worst:.1f} MHz is below 100 MHz")
PY
