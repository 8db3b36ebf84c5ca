#!/bin/sh
# Runs the crossing-cell testbenches in Icarus on two clock ratios each.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_COMMON:-$root/rtl/common}
out=${BUILD_DIR:-$root/build/common}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "FAIL iverilog not found"; exit 1; }

status=0
for bench in cdc_async_fifo cdc_handshake; do
    iverilog -g2005 -o "$out/tb_$bench.vvp" "$root/tests/common/tb_$bench.v" \
        "$rtl/$bench.v" "$rtl/reset_local.v" "$rtl/reset_sync.v"
    for ratio in "+period_a=10.0 +period_b=13.7" "+period_a=13.3 +period_b=7.9"; do
        log="$out/tb_$bench.$(echo "$ratio" | tr -dc '0-9').log"
        timeout 600 vvp -n "$out/tb_$bench.vvp" $ratio > "$log" 2>&1 || true
        if grep -q "^PASS" "$log" && ! grep -q "FAIL" "$log"; then
            echo "PASS $bench $ratio"
        else
            grep "FAIL" "$log" | head -5
            echo "FAIL $bench $ratio"
            status=1
        fi
    done
done
exit $status
