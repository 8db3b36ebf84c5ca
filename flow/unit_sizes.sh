#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${OUT:-build/sizes}
mkdir -p "$out"
files=$(sed -e 's/#.*//' -e '/^ *$/d' flow/rtl_files.txt | tr '\n' ' ')

# Hierarchy is kept so that every cell stays inside its unit, which costs the
# optimizations across unit boundaries that the flat netlist gets.
yosys -l "$out/yosys.log" -q -p "
    read_verilog -DSYNTHESIS $files
    synth_ecp5 -nowidelut -noflatten -top mirabilite_top
    write_json $out/hierarchy.json"
python3 tools/unit_sizes.py "$out/hierarchy.json" | tee "$out/unit_sizes.md"
