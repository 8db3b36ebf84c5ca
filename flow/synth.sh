#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${OUT:-build/synth}
mkdir -p "$out"
files=$(sed -e 's/#.*//' -e '/^ *$/d' flow/rtl_files.txt | tr '\n' ' ')

yosys -l "$out/yosys.log" -q -p "
    read_verilog -DSYNTHESIS $files
    hierarchy -top mirabilite_top
    proc
    setattr -set keep 1 *reset_local*/t:\$adff
    setattr -set keep 1 *solver_lane*/w:write_addr %ci1 *solver_lane*/t:\$dff %i
    setattr -set keep 1 *solver_lane*/w:write_data %ci1 *solver_lane*/t:\$dff %i
    setattr -set keep 1 *solver_array*/w:*.shift %ci1 *solver_array*/t:\$dff %i
    setattr -set keep 1 *solver_datapath*/w:port_shift_copy %ci1 *solver_datapath*/t:\$dff %i
    setattr -set keep 1 *solver_core*/w:*_bus %ci1 *solver_core*/t:\$dff %i
    synth_ecp5 -nowidelut -top mirabilite_top -json $out/mirabilite.json
    tee -o $out/utilization.txt stat"

# Per-unit copies must keep flops of their own.
python3 tools/check_kept_copies.py "$out/mirabilite.json"
