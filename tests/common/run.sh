#!/bin/sh
# Runs the crossing-cell testbenches in Icarus on two clock ratios each.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_COMMON:-$root/rtl/common}
out=${BUILD_DIR:-$root/build/common}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "FAIL iverilog not found"; exit 1; }

status=0
# The FIFO runs once more in whole frames of four words.
for variant in cdc_async_fifo cdc_async_fifo:2 cdc_handshake; do
    bench=${variant%%:*}
    frame=${variant#*:}
    name=$bench
    options=""
    if [ "$frame" != "$variant" ]; then
        name=${bench}_frame$frame
        options="-Ptb_$bench.FRAME_LOG2=$frame"
    fi
    iverilog -g2005 $options -o "$out/tb_$name.vvp" "$root/tests/common/tb_$bench.v" \
        "$rtl/$bench.v" "$rtl/reset_local.v" "$rtl/reset_sync.v"
    for ratio in "+period_a=10.0 +period_b=13.7" "+period_a=13.3 +period_b=7.9"; do
        log="$out/tb_$name.$(echo "$ratio" | tr -dc '0-9').log"
        timeout 600 vvp -n "$out/tb_$name.vvp" $ratio > "$log" 2>&1 || true
        if grep -q "^PASS" "$log" && ! grep -q "FAIL" "$log"; then
            echo "PASS $name $ratio"
        else
            grep "FAIL" "$log" | head -5
            echo "FAIL $name $ratio"
            status=1
        fi
    done
done
exit $status
