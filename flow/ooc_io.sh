#!/bin/sh
# Usage: flow/ooc_io.sh [MODULE] [SEED ...]    (MODULE io_demod or io_out_stage, seeds 1 and 2 unless given)
set -eu
cd "$(dirname "$0")/.."
module=${1:-io_demod}
[ $# -gt 0 ] && shift
seeds=${*:-1 2}
out=${OUT:-build/aio/ooc}/$module
mkdir -p "$out"
for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" > /dev/null || { echo "ooc_io: $tool not found"; exit 1; }
done
case $module in
    io_demod|io_out_stage) ;;
    *) echo "ooc_io: unknown module $module"; exit 1 ;;
esac

# SYNTHESIS
# The output stage takes a local copy of its reset, kept as in flow/synth.sh.
yosys -q -l "$out/synth.log" -p "
    read_verilog rtl/common/reset_local.v rtl/io/io_phase.v rtl/io/io_sine_rom.v rtl/io/$module.v
    hierarchy -top $module
    proc
    setattr -set keep 1 *reset_local*/t:\$adff
    synth_ecp5 -nowidelut -top $module -json $out/netlist.json
    tee -o $out/utilization.txt stat"

# PLACE AND ROUTE
# Two seeds at a time are placed and routed side by side, one core each.
status=0
pids=
running=0
for seed in $seeds; do
    rm -f "$out/report$seed.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json "$out/netlist.json" --freq 100 --seed "$seed" \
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
python3 - "$out" "$module" $seeds <<'PY' || status=1
import json, re, sys
from pathlib import Path
out, module, seeds = Path(sys.argv[1]), sys.argv[2], sys.argv[3:]
failed = False
for seed in seeds:
    report, log = out / f"report{seed}.json", out / f"pnr{seed}.log"
    fmax = json.loads(report.read_text()).get("fmax") if report.exists() else None
    if not fmax or "clk" not in fmax:
        print(f"{module} seed {seed}: no timing result for clk")
        failed = True
        continue
    achieved = fmax["clk"]["achieved"]
    verdict = "PASS" if achieved >= 100.0 else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{module} seed {seed}: clk {achieved:.2f} MHz {verdict} at 100 MHz")
    text = log.read_text() if log.exists() else ""
    paths = re.findall(r"Critical path report for clock 'clk'.*?\n(.*?)\n\n", text, re.S)
    if paths:
        lines = [l for l in paths[-1].splitlines() if "Source" in l or "Sink" in l]
        if lines:
            print(f"  from {lines[0].split()[-1]}")
            print(f"  to   {lines[-1].split()[-1]}")
sys.exit(1 if failed else 0)
PY
exit $status
