#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/sdram/ooc
seed=${SEED:-1}
mkdir -p "$out"

# SYNTHESIS
yosys -q -l "$out/synth.log" -p "
    read_verilog $root/rtl/sdram/sdram_ctrl.v $root/rtl/sdram/sdram_arbiter.v
    read_verilog $root/rtl/sdram/loader_reader.v $root/rtl/sdram/capture_writer.v
    read_verilog $root/rtl/sdram/sdram_bulk.v $root/rtl/sdram/sdram_regs.v $root/rtl/sdram/sdram_row_guard.v
    read_verilog $root/rtl/sdram/sdram_domain.v
    read_verilog $root/rtl/common/reset_local.v
    hierarchy -top sdram_domain
    proc
    setattr -set keep 1 *reset_local*/t:\$adff
    synth_ecp5 -top sdram_domain -json $out/sdram_domain.json
    tee -o $out/utilisation.txt stat"

# PLACE AND ROUTE
rm -f "$out/report_seed$seed.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$out/sdram_domain.json" --freq 133 --seed "$seed" \
    --report "$out/report_seed$seed.json" --log "$out/pnr_seed$seed.log"

# CHECK
python3 - "$out/report_seed$seed.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
clocks = report.get("fmax", {})
if not clocks:
    sys.exit("ooc_sdram: no clock in the timing report")
worst = min(c["achieved"] for c in clocks.values())
for name, c in clocks.items():
    print("ooc_sdram: %s achieved %.1f MHz, target %.1f MHz" % (name, c["achieved"], c["constraint"]))
cells = report.get("utilization", {})
for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
    if kind in cells:
        print("ooc_sdram: %s %d" % (kind, cells[kind]["used"]))
if worst < 133.0:
    sys.exit("ooc_sdram: FAIL, below 133 MHz")
print("ooc_sdram: PASS")
PY
