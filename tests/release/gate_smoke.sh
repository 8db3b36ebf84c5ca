#!/bin/sh
# Usage: tests/release/gate_smoke.sh [--length-us N]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${GATE_BUILD:-build/release_checks/gate}
jobs=${GATE_JOBS:-4}
mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
    echo "gate-smoke: error: $1"
    echo "FAIL post-synthesis smoke test"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in yosys yosys-config verilator g++ make; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/cells_sim.v" ] || fail "no $cells/cells_sim.v"
[ -f "$(yosys-config --datdir)/simcells.v" ] || fail "no yosys simcells.v"

# NETLIST
# The netlist is kept while the sources, the file list and yosys are unchanged.
# GATE_RTL points at a copy of rtl/, which is how a broken design is tried,
# and GATE_NETLIST at a netlist that is simulated without synthesis.
rtl=${GATE_RTL:-rtl}
files=$(sed -e 's/#.*//' -e '/^ *$/d' -e "s#^rtl/#$rtl/#" flow/rtl_files.txt | tr '\n' ' ')
script="
    read_verilog -DSYNTHESIS $files
    synth_ecp5 -nowidelut -top mirabilite_top
    tee -q -o $out/utilization.txt stat
    write_verilog -noattr $out/netlist.v"
stamp=$( (yosys -V; echo "$script"; cat $files) | sha1sum | cut -c1-16)
netlist=$out/netlist.v
if [ -n "${GATE_NETLIST:-}" ]; then
    netlist=$(cd "$(dirname "$GATE_NETLIST")" && pwd)/$(basename "$GATE_NETLIST")
    [ -s "$netlist" ] || fail "no netlist $GATE_NETLIST"
    echo "gate-smoke: netlist $GATE_NETLIST taken as it is"
elif [ "$(cat "$out/netlist.stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -f "$out/netlist.v" "$out/netlist.stamp"
    start=$(date +%s)
    yosys -l "$out/yosys.log" -q -p "$script" >/dev/null 2>&1 || fail "synthesis failed (see $out/yosys.log)"
    echo "$stamp" >"$out/netlist.stamp"
    echo "gate-smoke: synthesis took $(($(date +%s) - start)) s"
fi

# CELL MODELS
# Logic, carry, flip-flop and distributed RAM cells come from the yosys
# cells_sim.v. Its DP16KD is an empty box and it has no MULT18X18D, so both
# take behavioural models of the modes that synthesis uses. The clock and
# DDR cells, which yosys does not model, take the testbench's own.
board_cells="EHXPLLL ECLKSYNCB ECLKBRIDGECS CLKDIVF DCCA ODDRX1F ODDRX2F IDDRX1F IDDRX2F DELAYG"
awk -v keep=" $board_cells " '
    /^`timescale/ { print }
    /^module / { name = $2; sub(/[ #(].*/, "", name); copy = index(keep, " " name " ") > 0 }
    copy { print }
    /^endmodule/ { copy = 0 }' tb/ecp5_models.v >"$out/board_cells.v"
awk '/^module \\\$_TBUF_ /, /^endmodule/' "$(yosys-config --datdir)/simcells.v" >"$out/tbuf.v"
# The yosys library includes its flip-flop and I/O wrappers twice, and its
# pad cell and block RAM are replaced, so a single flat copy is made.
verilator -E -P -I"$cells" "$cells/cells_sim.v" 2>"$out/cells_sim.log" | awk '
    /^module / {
        name = $2; sub(/[ #(].*/, "", name)
        skip = name == "TRELLIS_IO" || name == "DP16KD" || name in seen; seen[name] = 1
    }
    !skip { print }
    /endmodule/ { skip = 0 }' >"$out/cells_sim.v"
grep -q "^module TRELLIS_FF" "$out/cells_sim.v" || fail "cells_sim.v did not preprocess (see $out/cells_sim.log)"
[ -s "$out/tbuf.v" ] || fail "no \$_TBUF_ model in simcells.v"
used=$(grep -oE '^  [A-Z][A-Z0-9_]+ ' "$netlist" | sort -u | tr -d ' ')
for cell in $used; do
    grep -q "^module $cell\b" "$out/cells_sim.v" "$out/board_cells.v" tests/release/*.v ||
        fail "no simulation model for netlist cell $cell"
done

# VERILATOR BUILD
start=$(date +%s)
verilator --cc --exe --build --timing --timescale 1ps/1fs -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top --Mdir "$out/obj" -o gate_sim \
    -CFLAGS "-std=c++17 -O1" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" -CFLAGS "-I$root/tb/harness" \
    tests/release/gate_probes.vlt tb/tb_top.v "$netlist" "$out/cells_sim.v" "$out/board_cells.v" \
    "$out/tbuf.v" tests/release/dp16kd.v tests/release/mult18x18d.v tests/release/trellis_io.v \
    tests/release/gate_smoke.cpp >"$out/verilator.log" 2>&1 || {
    grep -m 20 -E "%Error|error:" "$out/verilator.log"
    fail "Verilator build failed (see $out/verilator.log)"
}
echo "gate-smoke: netlist build took $(($(date +%s) - start)) s"

# RUN
start=$(date +%s)
timeout "${GATE_TIMEOUT:-1800}" "$out/obj/gate_sim" "$@" >"$out/run.log" 2>&1
status=$?
cat "$out/run.log"
echo "gate-smoke: run took $(($(date +%s) - start)) s, exit $status"
grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" || fail "the run printed no closing count"
exit $status
