#!/bin/sh
# Usage: tests/release/coverage.sh [SCENARIO...], scenarios of tests/cases/tb (default short)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${COVERAGE_BUILD:-build/release_checks/coverage}
jobs=${COVERAGE_JOBS:-4}
scenarios=${*:-short}
mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
    echo "coverage: error: $1"
    echo "FAIL line coverage"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in verilator verilator_coverage g++ python3 make; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
for scenario in $scenarios; do
    [ -f "tests/cases/tb/$scenario.txt" ] || fail "no scenario tests/cases/tb/$scenario.txt"
done

# BIT-EXACT MODEL
# The coverage build always links the model, as the top-level testbench does
# when the library builds, so a missing library fails the check.
make -s -C model BUILD="$out/model" "$out/model/libmrts_model.a" >"$out/model.log" 2>&1 ||
    fail "model library did not build (see $out/model.log)"

# COMPILED CASES
# Each scenario names its case file and reference-run steps as tb/run.sh
# reads them. COVERAGE_CASES names a folder of ready case-<scenario>
# folders, which stands in for the case compiler while it is being changed.
for scenario in $scenarios; do
    if [ -n "${COVERAGE_CASES:-}" ]; then
        [ -f "$COVERAGE_CASES/case-$scenario/library.bin" ] || fail "no compiled case in $COVERAGE_CASES/case-$scenario"
        continue
    fi
    file=tests/cases/tb/$scenario.txt
    case_file=$(sed -n 's/^case[[:space:]]\{1,\}//p' "$file" | head -n 1)
    case_file=${case_file:-tests/cases/reference/case.yaml}
    steps=$(sed -n 's/^case-steps[[:space:]]\{1,\}//p' "$file" | head -n 1)
    steps=${steps:+--steps $steps}
    case_dir="$out/case-$scenario"
    stamp=$( (cat "$case_file" tools/casecomp/*.py; echo "$steps") | sha1sum | cut -c1-16)
    if [ "$(cat "$case_dir/.stamp" 2>/dev/null)" != "$stamp" ]; then
        rm -rf "$case_dir"
        # shellcheck disable=SC2086
        python3 -m tools.casecomp "$case_file" "$case_dir" $steps >"$out/casecomp-$scenario.log" 2>&1 ||
            fail "$case_file did not compile (see $out/casecomp-$scenario.log)"
        echo "$stamp" >"$case_dir/.stamp"
    fi
done
cases=$out
[ -n "${COVERAGE_CASES:-}" ] && cases=$(cd "$COVERAGE_CASES" && pwd)

# VERILATOR BUILD
# Same sources and options as the top-level testbench, with line coverage
# and a final-block hook that writes the counters.
search=""
for unit in top common solver engine sdram link io eth; do
    [ -d "rtl/$unit" ] && search="$search -y rtl/$unit"
done
rm -rf "$out/obj"
start=$(date +%s)
# shellcheck disable=SC2086
verilator --cc --exe --build --timing --timescale 1ps/1fs -O2 -j "$jobs" --coverage-line \
    -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL -Wno-UNOPTFLAT -Wno-DEFPARAM \
    --top-module tb_top --Mdir "$out/obj" -o tb_sim \
    -CFLAGS "-std=c++17 -O2" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
    -CFLAGS -DWITH_MODEL -CFLAGS "-I$root/model" -LDFLAGS "$out/model/libmrts_model.a" -CFLAGS "-I$root/tb/harness" \
    tb/probes.vlt tb/tb_top.v tb/ecp5_models.v tests/release/coverage_dump.v $search \
    tb/harness/main.cpp tests/release/coverage_dump.cpp >"$out/verilator.log" 2>&1 || {
    grep -m 20 -E "%Error|error:" "$out/verilator.log"
    fail "Verilator build failed (see $out/verilator.log)"
}
echo "coverage: build took $(($(date +%s) - start)) s"

# RUNS
data=""
for scenario in $scenarios; do
    rm -f "$out/$scenario.dat"
    start=$(date +%s)
    "$out/obj/tb_sim" --scenario "tests/cases/tb/$scenario.txt" --case "$cases/case-$scenario" \
        --report "$out/$scenario.report" "+verilator+coverage+file+$out/$scenario.dat" >"$out/$scenario.log" 2>&1
    status=$?
    echo "coverage: $scenario scenario took $(($(date +%s) - start)) s, exit $status," \
        "testbench $(grep -E '^[0-9]+ passed, [0-9]+ failed' "$out/$scenario.log" | tail -1)"
    [ -s "$out/$scenario.dat" ] || fail "the $scenario scenario wrote no coverage data (see $out/$scenario.log)"
    data="$data $out/$scenario.dat"
done

# REPORT
# shellcheck disable=SC2086
verilator_coverage --write-info "$out/coverage.info" $data >"$out/verilator_coverage.log" 2>&1 ||
    fail "verilator_coverage failed (see $out/verilator_coverage.log)"
python3 tests/release/line_coverage.py "$out/coverage.info" --root "$root" --build-depend "$out/obj" \
    --minimum 90 --table "$out/line_coverage.txt"
