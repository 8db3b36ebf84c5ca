#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${OUT:-build/synth}
mkdir -p "$out"
files=$(sed -e 's/#.*//' -e '/^ *$/d' flow/rtl_files.txt | tr '\n' ' ')

yosys -l "$out/yosys.log" -q -p "
    read_verilog -DSYNTHESIS $files
    synth_ecp5 -nowidelut -top mirabilite_top -json $out/mirabilite.json
    tee -o $out/utilization.txt stat"
