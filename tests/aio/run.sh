#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/aio/test}
mkdir -p "$out"
cd "$root" || exit 1

passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1${2:+: $2}"; failed=$((failed + 1)); }

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit $?
}

# TOOLS
missing=""
for tool in iverilog vvp verilator yosys python3 timeout; do
    command -v $tool >/dev/null 2>&1 || missing="$missing $tool"
done
if [ -n "$missing" ]; then
    fail "tools" "not found:$missing"
    finish
fi

common="rtl/common/reset_local.v rtl/common/reset_sync.v rtl/common/cdc_sync2.v rtl/common/cdc_pulse.v rtl/common/cdc_handshake.v rtl/common/cdc_async_fifo.v"
link="rtl/link/link_crc16.v rtl/link/link_heartbeat.v rtl/link/link_tx_core.v rtl/link/link_tx.v rtl/link/link_rx_core.v rtl/link/link_rx.v"
io="rtl/common/reset_local.v rtl/io/io_phase.v rtl/io/io_sine_rom.v rtl/io/io_out_stage.v rtl/io/io_demod.v"
for file in $common $link $io; do
    [ -f "$file" ] || { fail "sources" "$file missing"; finish; }
done

# LINT
for top in link_tx link_rx link_heartbeat; do
    if verilator --lint-only -Wall --top-module $top tests/aio/lint_stubs.v $common $link > "$out/lint_$top.log" 2>&1; then
        pass "lint $top"
    else
        fail "lint $top" "see $out/lint_$top.log"
    fi
done
for top in io_out_stage io_demod; do
    if verilator --lint-only -Wall --top-module $top $io > "$out/lint_$top.log" 2>&1; then
        pass "lint $top"
    else
        fail "lint $top" "see $out/lint_$top.log"
    fi
done

if python3 tests/aio/gen_sine_rom.py --check rtl/io/io_sine_rom.v; then
    pass "sine table"
else
    fail "sine table"
fi

# TESTBENCHES
run_bench() {
    name=$1; vvp_file=$2; shift 2
    log="$out/$name.log"
    timeout 60 vvp -n "$vvp_file" "$@" > "$log" 2>&1
    if grep -q "^RESULT PASS" "$log" && ! grep -q "FAIL" "$log"; then
        pass "$name"
    else
        fail "$name" "$(grep -m 1 "FAIL" "$log" || echo "no result, see $log")"
    fi
}

if iverilog -g2005 -o "$out/tb_link.vvp" tests/aio/tb_link.v tests/aio/ecp5_models.v $common $link > "$out/tb_link.build.log" 2>&1; then
    run_bench tb_link "$out/tb_link.vvp"
    run_bench tb_link_skew "$out/tb_link.vvp" +skew
else
    fail tb_link "does not build, see $out/tb_link.build.log"
fi

if iverilog -g2005 -o "$out/tb_io.vvp" tests/aio/tb_io.v $io > "$out/tb_io.build.log" 2>&1; then
    run_bench tb_io "$out/tb_io.vvp"
else
    fail tb_io "does not build, see $out/tb_io.build.log"
fi

# OUT-OF-CONTEXT SYNTHESIS
# The synthesis of flow/ooc_link.sh without place and route. A driver
# conflict or a latch in a link core fails here.
for top in link_tx_core link_rx_core; do
    log="$out/$top.synth.log"
    rm -f "$out/$top.json"
    if ! yosys -q -l "$log" -p "read_verilog rtl/link/link_crc16.v rtl/link/$top.v; synth_ecp5 -top $top -json $out/$top.json" > /dev/null 2>&1; then
        fail "synth $top" "see $log"
    elif grep -q "Drivers conflicting\|Latch inferred" "$log"; then
        fail "synth $top" "$(grep -m 1 "Drivers conflicting\|Latch inferred" "$log")"
    elif ! grep -q "TRELLIS_FF" "$log" || [ ! -s "$out/$top.json" ]; then
        fail "synth $top" "no netlist"
    else
        pass "synth $top"
    fi
done

finish
