#!/bin/sh
set -u
cd "$(dirname "$0")/.."
seed=${1:-1}
synth=${SYNTH:-build/synth}
out=${OUT:-build/pnr/seed$seed}
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$synth/mirabilite.json" --lpf constraints/mirabilite.lpf \
    --placer "${PLACER:-static}" --router "${ROUTER:-router2}" --seed "$seed" \
    --pre-place flow/floorplan.py --post-route tests/pins/clock_routes.py --threads 1 \
    --report "$out/report.json" --placed-svg "$out/placed.svg" \
    --textcfg "$out/mirabilite.config" --log "$out/pnr.log" -q > "$out/clock_routes.txt"
pnr_status=$?

python3 tools/placement_png.py "$out/placed.svg" "$out/placed.png"

python3 tools/check_timing.py flow/clocks.txt "$out/pnr.log" > "$out/timing_summary.txt"
timing_status=$?
cat "$out/timing_summary.txt"
[ $pnr_status -eq 0 ] && [ $timing_status -eq 0 ] || exit 1

ecppack --compress "$out/mirabilite.config" "$out/mirabilite.bit"
