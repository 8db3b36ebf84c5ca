#!/bin/sh
# Usage: tb/run.sh SCENARIO... (short, fault, full, latency, loss)
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
[ $# -gt 0 ] || { echo "usage: tb/run.sh short|fault|full|latency|loss ..." >&2; exit 2; }
for SCENARIO in "$@"; do
    case "$SCENARIO" in
        short|fault|full|latency|loss) ;;
        *) echo "usage: tb/run.sh short|fault|full|latency|loss ..." >&2; exit 2 ;;
    esac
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

# COMPILED CASE
# The compiled case is kept while the case file and the compiler are
# unchanged, because the compiler's reference run takes about a minute.
# The short scenarios last a few milliseconds, so their case is checked over
# the first 400 steps only, and the fault, latency and loss scenarios over the
# first 1,900.
compile_case() {
    CASE_NAME=$1
    CASE_DIR=${TB_CASE:-$BUILD/case-$CASE_NAME}
    CASE_STEPS=""
    [ "$CASE_NAME" = short ] && CASE_STEPS="--steps 400"
    [ "$CASE_NAME" = fault ] && CASE_STEPS="--steps 1900"
    [ -n "${TB_CASE:-}" ] && return
    STAMP=$( (cat tests/cases/reference/case.yaml tools/casecomp/*.py; echo "$CASE_STEPS") | sha1sum | cut -c1-16)
    if [ "$(cat "$CASE_DIR/.stamp" 2>/dev/null)" != "$STAMP" ]; then
        rm -rf "$CASE_DIR"
        if python3 -m tools.casecomp tests/cases/reference/case.yaml "$CASE_DIR" $CASE_STEPS >"$BUILD/casecomp.log" 2>&1; then
            echo "$STAMP" >"$CASE_DIR/.stamp"
        else
            echo "tb: reference case did not compile (see $BUILD/casecomp.log)"
            grep -m 1 "casecomp: error" "$BUILD/casecomp.log"
        fi
    fi
}

# VERILATOR BUILD
# Unit folders are searched as libraries, so only the modules that the top
# instantiates are read.
SEARCH=""
for unit in top common solver engine sdram link io eth; do
    [ -d "$RTL/$unit" ] && SEARCH="$SEARCH -y $RTL/$unit"
done
rm -rf "$BUILD/obj"
# shellcheck disable=SC2086
if ! verilator --cc --exe --build --timing --timescale 1ps/1fs -O2 -j 0 ${TB_THREADS:+--threads $TB_THREADS} \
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

# RUN
status=0
for SCENARIO in "$@"; do
    case "$SCENARIO" in
        short) compile_case short ;;
        fault|latency|loss) compile_case fault ;;
        *) compile_case full ;;
    esac
    [ $# -gt 1 ] && echo "tb: scenario $SCENARIO"
    "$BUILD/obj/tb_sim" --scenario "tests/cases/tb/$SCENARIO.txt" --case "$CASE_DIR" \
        --report "$BUILD/$SCENARIO.report" || status=1
done
exit $status
