#!/bin/sh
# Usage: tests/solver/run.sh [--full]
set -e
cd "$(dirname "$0")/../.."
out=build/solver/tests
mkdir -p "$out"

for tool in verilator iverilog vvp yosys python3; do
    command -v "$tool" > /dev/null || { echo "run.sh: $tool not found"; exit 1; }
done

rtl="rtl/solver/solver_array.v rtl/solver/solver_assembler.v rtl/solver/solver_breaker.v
     rtl/solver/solver_comp.v rtl/solver/solver_core.v rtl/solver/solver_datapath.v
     rtl/solver/solver_dio.v rtl/solver/solver_lane.v rtl/solver/solver_round.v
     rtl/solver/solver_sched.v rtl/solver/solver_sine.v rtl/solver/solver_supervisor.v
     rtl/common/cdc_sync2.v"

# LINT AND PARSE
verilator --lint-only -Wall $rtl --top-module solver_core
verilator --lint-only -Wall $rtl --top-module solver_core -GLANES=13 -GNODES=126
yosys -q -p "read_verilog $(echo $rtl); hierarchy -top solver_core" > "$out/parse.txt" 2>&1 || { tail "$out/parse.txt"; exit 1; }
python3 tests/solver/sine_table.py

# TESTBENCHES
check() {
    log="$out/$1.log"
    timeout 3000 vvp -n "$out/$1" > "$log" 2>&1 || { echo "run.sh: $1 did not finish"; tail -5 "$log"; exit 1; }
    grep -q "^PASS" "$log" || { echo "run.sh: $1 failed"; grep FAIL "$log" | head -10; exit 1; }
    grep "^PASS" "$log"
}

iverilog -g2005 -Wno-timescale -o "$out/datapath_small" $rtl tests/solver/tb_solver_datapath.v
check datapath_small
iverilog -g2005 -Wno-timescale -o "$out/core" $rtl tests/solver/tb_solver_core.v
check core
iverilog -g2005 -Wno-timescale -o "$out/breaker" rtl/solver/solver_breaker.v tests/solver/tb_solver_breaker.v
check breaker

if [ "$1" = "--full" ]; then
    iverilog -g2005 -Wno-timescale -P tb_solver_datapath.LANES=12 -P tb_solver_datapath.NODES=120 \
        -P tb_solver_datapath.STEP=1873 -P tb_solver_datapath.STEPS=4 \
        -o "$out/datapath_12" $rtl tests/solver/tb_solver_datapath.v
    check datapath_12
    iverilog -g2005 -Wno-timescale -P tb_solver_datapath.LANES=13 -P tb_solver_datapath.NODES=126 \
        -P tb_solver_datapath.STEP=1873 -P tb_solver_datapath.STEPS=4 \
        -o "$out/datapath_13" $rtl tests/solver/tb_solver_datapath.v
    check datapath_13
fi
