#!/bin/sh
set -u
cd "$(dirname "$0")/.."
seed=${1:-1}
synth=${SYNTH:-build/synth}
out=${OUT:-build/pnr/seed$seed}
mkdir -p "$out"

# Router2's alternate weights took run 04 to 13,844 overused wires where the
# default turned back up above 19,000. HEATMAP=1 writes its congestion maps
# for tools/congestion.py.
heatmap=""
[ "${HEATMAP:-0}" = 1 ] && heatmap="--router2-heatmap $out/heat"

export PLACEMENT_DUMP="$out/placement.tsv"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$synth/mirabilite.json" --lpf constraints/mirabilite.lpf \
    --placer "${PLACER:-static}" --router "${ROUTER:-router2}" --router2-alt-weights $heatmap --seed "$seed" \
    --pre-place flow/floorplan.py --pre-route flow/dump_placement.py \
    --post-route tests/pins/clock_routes.py --threads 1 \
    --report "$out/report.json" --detailed-timing-report --placed-svg "$out/placed.svg" \
    --textcfg "$out/mirabilite.config" --log "$out/pnr.log" -q > "$out/clock_routes.txt"
pnr_status=$?

python3 tools/placement_png.py "$out/placed.svg" "$out/placed.png"

# The placement's worst paths are ranked even when routing does not finish.
paths_status=0
for clock in clk_solver clk_sdram clk_eth_tx; do
    echo "$clock"
    python3 tools/placed_paths.py "$synth/mirabilite.json" "$out/placement.tsv" "^$clock\$" --count 15 || paths_status=1
done > "$out/placed_paths.txt"

python3 tools/check_timing.py flow/clocks.txt "$out/pnr.log" > "$out/clock_summary.txt"
clock_status=$?
python3 tools/check_crossings.py flow/clocks.txt flow/crossings.txt "$synth/mirabilite.json" "$out/report.json" \
    > "$out/crossing_summary.txt"
crossing_status=$?
verdict=PASS
[ $pnr_status -eq 0 ] && [ $clock_status -eq 0 ] && [ $crossing_status -eq 0 ] && [ $paths_status -eq 0 ] || verdict=FAIL
cat "$out/clock_summary.txt" "$out/crossing_summary.txt" > "$out/timing_summary.txt"
echo "timing $verdict" >> "$out/timing_summary.txt"
cat "$out/timing_summary.txt"
[ $verdict = PASS ] || exit 1

ecppack --compress "$out/mirabilite.config" "$out/mirabilite.bit"
