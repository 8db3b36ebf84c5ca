#!/bin/sh
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${1:-$root/rtl/engine}
out=${OUT:-$root/build/engine/test}
mkdir -p "$out"
export PYTHONDONTWRITEBYTECODE=1

verilator --lint-only -Wall --top-module engine_array \
    "$root/rtl/common/reset_local.v" "$rtl/engine_ram.v" "$rtl/engine_core.v" "$rtl/engine_array.v"

python3 "$here/engine_ref.py"
python3 "$here/engine_cases.py" "$out/cases" > "$out/cases.list"
test "$(wc -l < "$out/cases.list")" -eq 15

iverilog -g2005 -Wall -o "$out/tb_engine.vvp" -s tb_engine "$here/tb_engine.v" \
    "$root/rtl/common/reset_local.v" "$rtl/engine_ram.v" "$rtl/engine_core.v" "$rtl/engine_array.v"

# Cases run side by side, and each leaves its verdict beside its log.
while read -r script; do
    rm -f "$script.log" "$script.rc"
    (vvp -n "$out/tb_engine.vvp" +script="$script" > "$script.log" 2>&1
     echo $? > "$script.rc") &
done < "$out/cases.list"
wait

failed=0
while read -r script; do
    if [ "$(cat "$script.rc" 2>/dev/null)" = 0 ] && grep -q ", 0 errors" "$script.log"; then
        echo "PASS $(basename "$script" .script)"
    else
        echo "FAIL $(basename "$script" .script) (see $script.log)"
        failed=1
    fi
done < "$out/cases.list"
exit $failed
