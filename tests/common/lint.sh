#!/bin/sh
# Lints the common cells one by one.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/common}
mkdir -p "$out"
command -v verilator >/dev/null || { echo "FAIL verilator not found"; exit 1; }
command -v yosys-config >/dev/null || { echo "FAIL yosys-config not found"; exit 1; }
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v
[ -f "$primitives" ] || { echo "FAIL $primitives not found"; exit 1; }

# The primitive models are not ours, so their own warnings are waived.
printf '`verilator_config\nlint_off -file "%s"\n' "$primitives" > "$out/primitives.vlt"

for cell in reset_local reset_sync cdc_sync2 cdc_pulse cdc_handshake cdc_async_fifo; do
    verilator --lint-only -Wall -y "$root/rtl/common" --top-module $cell "$root/rtl/common/$cell.v"
done
echo "PASS lint"
