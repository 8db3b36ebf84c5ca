#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/lint}
mkdir -p "$out"
command -v verilator >/dev/null || { echo "FAIL verilator not found"; exit 1; }
cells=$(yosys-config --datdir)/ecp5
for model in cells_bb.v; do
    [ -f "$cells/$model" ] || { echo "FAIL $cells/$model not found"; exit 1; }
done

# The primitive models are not ours, so their own warnings are waived.
printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s/tools/lint_cells.v"\n' "$cells" "$root" > "$out/primitives.vlt"
files=$(sed -e 's/#.*//' -e '/^ *$/d' "$root/flow/rtl_files.txt" | sed "s|^|$root/|")
verilator --lint-only -Wall "$out/primitives.vlt" --top-module mirabilite_top \
    "$cells/cells_bb.v" "$root/tools/lint_cells.v" $files
echo "PASS lint mirabilite_top"
