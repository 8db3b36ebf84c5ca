#!/bin/sh
# Usage: tests/solver/run_pps.sh [case ...]
set -u
cd "$(dirname "$0")/../.."
out=${PPS_BUILD:-build/solver/pps}
mkdir -p "$out"
RTL=${PPS_RTL:-rtl}

for tool in verilator g++ make; do
    command -v "$tool" > /dev/null || { echo "run_pps.sh: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# BUILD
rm -rf "$out/obj"
if ! verilator --cc --exe --build -O2 -j 3 -Wno-fatal --top-module pps_bench --Mdir "$out/obj" -o tb_pps \
        -CFLAGS "-std=c++17 -O2" tests/solver/pps_bench.v "$RTL/solver/solver_sched.v" \
        "$RTL/common/cdc_sync2.v" tests/solver/tb_pps.cpp > "$out/verilator.log" 2>&1; then
    grep -m 10 -E "%Error|error:" "$out/verilator.log"
    echo "run_pps.sh: Verilator build failed (see $out/verilator.log)"
    echo "0 passed, 1 failed"
    exit 1
fi

# CASES
# The oscillator tolerance the design assumes is the PPS window, 100 ppm.
# The cases sit two cycles inside it, so that the one-cycle sampling of the
# edge never takes a period out of the window. The PPS returns from its
# holdover with its phase moved, so that the re-lock pulls the tick in.
run_case() {
    name=$1
    shift
    "$out/obj/tb_pps" --name "$name" "$@" > "$out/$name.log" 2>&1
    cat "$out/$name.log"
}
cases=${*:-fast slow nominal}
for name in $cases; do
    case "$name" in
        fast)    run_case fast --ppm 99.97 --first 0.31 --shift 101234.5 ;;
        slow)    run_case slow --ppm -99.97 --first 0.47 --shift -47321.25 ;;
        nominal) run_case nominal --ppm 0 --first 0.5 --edges 4 --holdover 2 --relock 3 --shift 900.5 ;;
        *)       echo "FAIL    unknown case $name" ;;
    esac
done | tee "$out/summary.log" | grep -v "^[0-9]* passed"
passed=$(grep -c "^PASS" "$out/summary.log")
failed=$(grep -c -E "^(FAIL|NOT RUN)" "$out/summary.log")
[ "$passed" -gt 0 ] || failed=$((failed + 1))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
