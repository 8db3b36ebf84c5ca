#!/bin/sh
# Usage: tb/run.sh SCENARIO..., each one of tests/cases/tb/*.txt (short, fault, full, ...)
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -eq 0 ]; then
    echo "usage: tb/run.sh SCENARIO..., each with tests/cases/tb/SCENARIO.txt" >&2
    exit 2
fi
for SCENARIO in "$@"; do
    if [ ! -f "$ROOT/tests/cases/tb/$SCENARIO.txt" ]; then
        echo "usage: tb/run.sh SCENARIO..., each with tests/cases/tb/SCENARIO.txt" >&2
        exit 2
    fi
done
BUILD=${TB_BUILD:-$ROOT/build/tb}
RTL=${TB_RTL:-$ROOT/rtl}
mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)
RTL=$(cd "$RTL" && pwd)
cd "$ROOT"

for tool in verilator g++ python3 make; do
    command -v "$tool" >/dev/null || { echo "tb: error: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# BIT-EXACT MODEL
MODEL_FLAGS=""
if make -s -C model BUILD="$BUILD/model" "$BUILD/model/libmrts_model.a" >"$BUILD/model.log" 2>&1; then
    MODEL_FLAGS="-CFLAGS -DWITH_MODEL -CFLAGS -I$ROOT/model -LDFLAGS $BUILD/model/libmrts_model.a"
else
    echo "tb: model library did not build, model checks will not run (see $BUILD/model.log)"
fi

# COMPILED CASES
# A scenario names its case file and how many steps the compiler's reference
# run checks (case and case-steps lines, default the reference case over its
# whole run). The compiled case is kept while the case file, the steps and the
# compiler are unchanged, because the compiler's reference run takes about a
# minute. TB_CASE replaces the compiled case of every scenario.
for SCENARIO in "$@"; do
    [ -n "${TB_CASE:-}" ] && break
    SCENARIO_FILE=tests/cases/tb/$SCENARIO.txt
    CASE_FILE=$(sed -n 's/^case[[:space:]]\{1,\}//p' "$SCENARIO_FILE" | head -n 1)
    CASE_FILE=${CASE_FILE:-tests/cases/reference/case.yaml}
    CASE_STEPS=$(sed -n 's/^case-steps[[:space:]]\{1,\}//p' "$SCENARIO_FILE" | head -n 1)
    CASE_STEPS=${CASE_STEPS:+--steps $CASE_STEPS}
    CASE_DIR=$BUILD/case-$SCENARIO
    STAMP=$( (cat "$CASE_FILE" tools/casecomp/*.py; echo "$CASE_STEPS") | sha1sum | cut -c1-16)
    if [ "$(cat "$CASE_DIR/.stamp" 2>/dev/null)" != "$STAMP" ]; then
        rm -rf "$CASE_DIR"
        # shellcheck disable=SC2086
        if python3 -m tools.casecomp "$CASE_FILE" "$CASE_DIR" $CASE_STEPS >"$BUILD/casecomp-$SCENARIO.log" 2>&1; then
            echo "$STAMP" >"$CASE_DIR/.stamp"
        else
            echo "tb: $CASE_FILE did not compile (see $BUILD/casecomp-$SCENARIO.log)"
            grep -m 1 "casecomp: error" "$BUILD/casecomp-$SCENARIO.log"
        fi
    fi
done

# VERILATOR BUILD
# Unit folders are searched as libraries, so only the modules that the top
# instantiates are read.
SEARCH=""
for unit in top common solver engine sdram link io eth; do
    [ -d "$RTL/$unit" ] && SEARCH="$SEARCH -y $RTL/$unit"
done
rm -rf "$BUILD/obj"
# shellcheck disable=SC2086
if ! verilator --cc --exe --build --timing --timescale 1ps/1fs -O2 -j "${TB_JOBS:-0}" ${TB_THREADS:+--threads $TB_THREADS} \
        -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL -Wno-UNOPTFLAT -Wno-DEFPARAM \
        --top-module tb_top --Mdir "$BUILD/obj" -o tb_sim \
        -CFLAGS "-std=c++17 -O2" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" $MODEL_FLAGS -CFLAGS "-I$ROOT/tb/harness" \
        tb/probes.vlt tb/tb_top.v tb/ecp5_models.v $SEARCH \
        tb/harness/main.cpp >"$BUILD/verilator.log" 2>&1; then
    grep -m 20 -E "%Error|error:" "$BUILD/verilator.log"
    echo "tb: error: Verilator build failed (see $BUILD/verilator.log)"
    echo "0 passed, 1 failed"
    exit 1
fi

# RUNS
STATUS=0
for SCENARIO in "$@"; do
    [ $# -gt 1 ] && echo "tb: scenario $SCENARIO"
    "$BUILD/obj/tb_sim" --scenario "tests/cases/tb/$SCENARIO.txt" --case "${TB_CASE:-$BUILD/case-$SCENARIO}" \
        --report "$BUILD/$SCENARIO.report" || STATUS=1
done
exit $STATUS
