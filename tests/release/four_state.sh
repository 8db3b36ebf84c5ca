#!/bin/sh
# Usage: tests/release/four_state.sh [vvp plusargs, e.g. +length_us=300 +inject_x]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${FOUR_STATE_BUILD:-build/release_checks/four_state}
mkdir -p "$out"

fail() {
    echo "four-state: error: $1"
    echo "FAIL four-state run"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# BUILD
# FOUR_STATE_RTL points at a copy of rtl/, which is how a broken design is tried.
rtl=${FOUR_STATE_RTL:-rtl}
search=""
for unit in top common solver engine sdram link io eth; do
    [ -d "$rtl/$unit" ] && search="$search -y $rtl/$unit"
done
# shellcheck disable=SC2086
iverilog -g2012 -Y .v $search -s tb_four_state -o "$out/tb_four_state.vvp" \
    tests/release/tb_four_state.v tb/ecp5_models.v >"$out/iverilog.log" 2>&1 || {
    head -20 "$out/iverilog.log"
    fail "Icarus build failed (see $out/iverilog.log)"
}

# RUN
start=$(date +%s)
timeout "${FOUR_STATE_TIMEOUT:-1800}" vvp -n "$out/tb_four_state.vvp" "$@" >"$out/run.log" 2>&1
status=$?
cat "$out/run.log"
echo "four-state: run took $(($(date +%s) - start)) s, vvp exit $status"
[ "$status" -eq 0 ] || fail "vvp ended with exit $status"
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
[ -n "$closing" ] || fail "the run printed no closing count"
case "$closing" in
    *" 0 failed") ;;
    *) exit 1 ;;
esac
