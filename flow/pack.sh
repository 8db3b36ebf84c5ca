#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${OUT:-build/synth}

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$out/mirabilite.json" --lpf constraints/mirabilite.lpf \
    --pack-only --log "$out/pack.log" -q
grep -A40 "Device utilisation" "$out/pack.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO|ECLKSYNCB|CLKDIVF|ODDRX2F|IDDRX2F" \
    > "$out/pack_utilization.txt"
cat "$out/pack_utilization.txt"
