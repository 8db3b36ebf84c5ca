#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${OUT:-build/synth}
mkdir -p "$out"
files=$(sed -e 's/#.*//' -e '/^ *$/d' flow/rtl_files.txt | tr '\n' ' ')

# Registers copied per unit from one bus (resets, lane and group bus stages,
# engine instruction and V-bus stages, output-stage element stages) are
# kept, or synthesis merges them into one register that drives every copy's
# logic across the device.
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
    setattr -set keep 1 *solver_array*/w:group_inj_* *solver_array*/w:group_coef_* %u *solver_array*/w:group_rd_* %u %ci1 *solver_array*/t:\$dff %i
    setattr -set keep 1 *solver_lane*/w:x_hold *solver_lane*/w:col_* %u %ci1 *solver_lane*/t:\$dff %i
    setattr -set keep 1 *io_out_stage*/w:element_index *io_out_stage*/w:element_value %u %ci1 *io_out_stage*/t:\$dff %i
    setattr -set keep 1 *engine_core*/w:ir *engine_core*/w:v_waddr %u *engine_core*/w:v_wdata %u %ci1 *engine_core*/t:\$dff %i
    synth_ecp5 -nowidelut -top mirabilite_top -json $out/mirabilite.json
    tee -o $out/utilization.txt stat"

# Per-unit copies must keep flops of their own.
python3 tools/check_kept_copies.py "$out/mirabilite.json"
