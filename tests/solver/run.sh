#!/bin/sh
# Usage: [SOLVER_ONLY="bench ..."] tests/solver/run.sh [--full]
cd "$(dirname "$0")/../.."
out=${SOLVER_BUILD:-build/solver}/tests
mkdir -p "$out"
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

for tool in verilator iverilog vvp yosys python3; do
    command -v "$tool" > /dev/null || { echo "run.sh: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

rtl="rtl/solver/solver_array.v rtl/solver/solver_assembler.v rtl/solver/solver_breaker.v
     rtl/solver/solver_comp.v rtl/solver/solver_core.v rtl/solver/solver_datapath.v
     rtl/solver/solver_dio.v rtl/solver/solver_lane.v rtl/solver/solver_round.v
     rtl/solver/solver_sched.v rtl/solver/solver_sine.v rtl/solver/solver_supervisor.v
     rtl/common/cdc_sync2.v rtl/common/reset_local.v"

# LINT AND PARSE
lint() {
    name=$1
    shift
    if verilator --lint-only -Wall $rtl --top-module solver_core "$@" > "$out/$name.txt" 2>&1; then
        pass "$name"
    else
        fail "$name"
        grep '^%' "$out/$name.txt" | head -5
    fi
}
lint lint_12
lint lint_13 -GLANES=13 -GNODES=126

if yosys -q -p "read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v; read_verilog $(echo $rtl); hierarchy -check -top solver_core" > "$out/parse.txt" 2>&1; then
    pass parse
else
    fail parse
    tail -3 "$out/parse.txt"
fi

if python3 tests/solver/sine_table.py > "$out/sine.txt" 2>&1; then
    pass sine_table
else
    fail sine_table
    tail -3 "$out/sine.txt"
fi

# TESTBENCHES
# A bench passes only with a PASS line and no FAIL line in its log.
# SOLVER_ONLY names the benches to run, for a planted fault's check.
selected=0
wanted() {
    [ -z "$SOLVER_ONLY" ] && return 0
    case " $SOLVER_ONLY " in
        *" $1 "*) selected=$((selected + 1)); return 0 ;;
    esac
    return 1
}

bench() {
    name=$1
    shift
    wanted "$name" || return
    rm -f "$out/$name.log"
    if ! iverilog -g2005 -Wno-timescale -o "$out/$name" "$@" > "$out/$name.build.txt" 2>&1; then
        fail "$name (build)"
        head -5 "$out/$name.build.txt"
        return
    fi
    run_bench "$name" vvp -n "$out/$name"
}

# Verilator for a sweep too long for Icarus. The grid benches drive and
# sample a time unit after each edge, so both simulators see the same cycles.
vbench() {
    name=$1
    top=$2
    shift 2
    wanted "$name" || return
    rm -f "$out/$name.log"
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
            -Mdir "$out/$name.obj" "$@" > "$out/$name.build.txt" 2>&1; then
        fail "$name (build)"
        grep '^%Error' "$out/$name.build.txt" | head -5
        return
    fi
    run_bench "$name" "$out/$name.obj/V$top"
}

run_bench() {
    name=$1
    shift
    log="$out/$name.log"
    if ! timeout 3000 "$@" > "$log" 2>&1; then
        fail "$name (did not finish)"
        tail -5 "$log"
        return
    fi
    if grep -q '^PASS' "$log" && ! grep -q 'FAIL' "$log"; then
        pass "$name"
    else
        fail "$name"
        grep FAIL "$log" | head -10 | sed 's/^/    /'
    fi
}

bench datapath_small $rtl tests/solver/tb_solver_datapath.v
# One full group of four lanes, so both rounders serve a late lane
bench datapath_group -P tb_solver_datapath.LANES=4 -P tb_solver_datapath.NODES=40 \
    -P tb_solver_datapath.STEP=620 -P tb_solver_datapath.TAIL_STEP=680 \
    -P tb_solver_datapath.TAIL_STEPS=45 $rtl tests/solver/tb_solver_datapath.v
bench core $rtl tests/solver/tb_solver_core.v
# Against the flip-flop ring form of the lane, every output every cycle
bench lane_ram rtl/solver/solver_lane.v tests/solver/solver_lane_ring.v tests/solver/tb_solver_lane_ram.v
bench breaker rtl/solver/solver_breaker.v tests/solver/tb_solver_breaker.v
# A slot with two pole sets, in the trip order that needs each set
bench pole_sets_set1 -P tb_solver_pole_sets.ORDER=0 rtl/solver/solver_breaker.v tests/solver/tb_solver_pole_sets.v
bench pole_sets_set0 -P tb_solver_pole_sets.ORDER=1 rtl/solver/solver_breaker.v tests/solver/tb_solver_pole_sets.v
# START and a host stop at every step cycle of a decision
bench start_in_wait -P tb_solver_restart.SCENARIO=0 rtl/solver/solver_breaker.v tests/solver/tb_solver_restart.v
bench start_at_flip -P tb_solver_restart.SCENARIO=3 rtl/solver/solver_breaker.v tests/solver/tb_solver_restart.v
bench start_in_case -P tb_solver_restart.SCENARIO=1 -P tb_solver_restart.LAST=1720 \
    rtl/solver/solver_breaker.v tests/solver/tb_solver_restart.v
bench stop_in_wait -P tb_solver_restart.SCENARIO=2 rtl/solver/solver_breaker.v tests/solver/tb_solver_restart.v
# A host stop in every cycle from a decided flip to its tick: in the wait, at
# breaker 0's parting, and with breaker 1 parting in the same decision
bench stop_at_flip_wait -P tb_solver_stop_flip.SCENARIO=0 rtl/solver/solver_breaker.v tests/solver/tb_solver_stop_flip.v
bench stop_at_flip_case -P tb_solver_stop_flip.SCENARIO=1 rtl/solver/solver_breaker.v tests/solver/tb_solver_stop_flip.v
bench stop_at_flip_pair -P tb_solver_stop_flip.SCENARIO=2 rtl/solver/solver_breaker.v tests/solver/tb_solver_stop_flip.v
# A stop in a decision that flips nothing but changes the set, with the
# first tick after RUN around its MASK: poles leaving at their zeros, and
# poles of a breaker that makes while its open state stays active
bench stop_in_mask_zero -P tb_solver_stop_flip.SCENARIO=4 rtl/solver/solver_breaker.v tests/solver/tb_solver_stop_flip.v
bench stop_in_mask_make -P tb_solver_stop_flip.SCENARIO=5 rtl/solver/solver_breaker.v tests/solver/tb_solver_stop_flip.v
# The same in a decision in which breaker 1 parts without a flip, so the
# conduct-on count rises and the set is kept
bench stop_in_mask_part -P tb_solver_stop_flip.SCENARIO=7 rtl/solver/solver_breaker.v tests/solver/tb_solver_stop_flip.v
# A stop at a flip decided while breaker 0's open state holds poles 1 and 2
# arcing, so the state that stays active has a set of its own. A 3-cycle
# stop, which the re-formed decision's load request follows, runs apart.
bench stop_at_flip_arcing -P tb_solver_stop_flip.SCENARIO=6 -P tb_solver_stop_flip.PAUSE_FIRST=1 \
    rtl/solver/solver_breaker.v tests/solver/tb_solver_stop_flip.v
bench stop_at_flip_short -P tb_solver_stop_flip.SCENARIO=6 -P tb_solver_stop_flip.PAUSE_LAST=0 \
    rtl/solver/solver_breaker.v tests/solver/tb_solver_stop_flip.v
# The same at the core's register bus, and PHASE_STEP written while running
bench core_start -P tb_solver_core_writes.SCENARIO=0 $rtl tests/solver/tb_solver_core_writes.v
bench core_stop -P tb_solver_core_writes.SCENARIO=1 $rtl tests/solver/tb_solver_core_writes.v
bench core_stop_at_flip -P tb_solver_core_writes.SCENARIO=3 $rtl tests/solver/tb_solver_core_writes.v
bench core_phase -P tb_solver_core_writes.SCENARIO=2 $rtl tests/solver/tb_solver_core_writes.v
# The arcing set of every step after a stop at a flip of both breakers:
# request cycles from the decided flip to the tick by restart delays 1 to
# 10, and the corners of that grid in Icarus
vbench core_stop_arcing tb_solver_core_writes -GSCENARIO=4 $rtl tests/solver/tb_solver_core_writes.v
bench core_stop_arcing_corners -P tb_solver_core_writes.SCENARIO=4 -P tb_solver_core_writes.FIRST=1866 \
    -P tb_solver_core_writes.STRIDE=7 -P tb_solver_core_writes.DELAY_STRIDE=9 $rtl tests/solver/tb_solver_core_writes.v
# ARCING read in every cycle of the steps around a parting
bench arcing_reads -P tb_solver_stop_flip.SCENARIO=3 -P tb_solver_stop_flip.STEP=1875 \
    -P tb_solver_stop_flip.DECIDE=1600 rtl/solver/solver_breaker.v tests/solver/tb_solver_stop_flip.v

if [ "$1" = "--full" ]; then
    bench datapath_12 -P tb_solver_datapath.LANES=12 -P tb_solver_datapath.NODES=120 \
        -P tb_solver_datapath.STEP=1873 -P tb_solver_datapath.STEPS=4 \
        -P tb_solver_datapath.TAIL_STEP=1873 -P tb_solver_datapath.TAIL_STEPS=45 \
        $rtl tests/solver/tb_solver_datapath.v
    bench datapath_13 -P tb_solver_datapath.LANES=13 -P tb_solver_datapath.NODES=126 \
        -P tb_solver_datapath.STEP=1873 -P tb_solver_datapath.STEPS=4 \
        -P tb_solver_datapath.TAIL_STEP=1873 -P tb_solver_datapath.TAIL_STEPS=45 \
        $rtl tests/solver/tb_solver_datapath.v
    bench datapath_tails -P tb_solver_datapath.TAIL_STEP=1873 \
        $rtl tests/solver/tb_solver_datapath.v
fi

if [ -n "$SOLVER_ONLY" ] && [ "$selected" -ne "$(echo $SOLVER_ONLY | wc -w)" ]; then
    fail "SOLVER_ONLY names $(echo $SOLVER_ONLY | wc -w) benches, $selected of them found"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
