#!/bin/sh
# Lints the register fabric, runs its testbench, checks its unit copies after synthesis and catches seeded faults,
# then runs the top-level bus and reset checks.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/top}
mkdir -p "$out"

passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1${2:+: $2}"; failed=$((failed + 1)); }
finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit $?
}

for tool in verilator iverilog vvp yosys python3 timeout; do
    command -v $tool >/dev/null || { fail "tools" "$tool not found"; finish; }
done

# The unit map of the top level
blocks="112'h8000_0800_0400_0200_0100_00F0_000B"
support="$root/rtl/top/reset_control.v $root/rtl/common/reset_sync.v"

# LINT
if verilator --lint-only -Wall --top-module reg_fabric -GUNIT_BLOCKS="$blocks" \
    "$root/rtl/top/reg_fabric.v" > "$out/lint.log" 2>&1; then
    pass "lint reg_fabric"
else
    fail "lint reg_fabric" "see $out/lint.log"
fi

# TESTBENCH
# simulate NAME FABRIC: runs the bench on FABRIC, 0 when it passes.
simulate() {
    iverilog -g2005 -o "$out/$1.vvp" "$root/tests/top/tb_reg_fabric.v" "$2" $support \
        > "$out/$1.build.log" 2>&1 || { cat "$out/$1.build.log"; return 2; }
    timeout 300 vvp -n "$out/$1.vvp" > "$out/$1.log" 2>&1
    grep -q "^PASS tb_reg_fabric" "$out/$1.log" && ! grep -q "^FAIL" "$out/$1.log"
}

if simulate tb_reg_fabric "$root/rtl/top/reg_fabric.v"; then
    pass "$(grep "^PASS tb_reg_fabric" "$out/tb_reg_fabric.log" | sed 's/^PASS //')"
else
    grep "FAIL" "$out/tb_reg_fabric.log" | head -10
    fail "tb_reg_fabric"
fi

# UNIT COPIES
# check_copies NAME FABRIC: synthesizes FABRIC alone, 0 when every unit keeps its own copy.
check_copies() {
    yosys -q -l "$out/$1.yosys.log" -p "
        read_verilog $2
        chparam -set UNIT_BLOCKS $blocks reg_fabric
        synth_ecp5 -top reg_fabric -json $out/$1.json" > /dev/null 2>&1 || return 2
    python3 "$root/tools/check_fabric_copies.py" "$out/$1.json" --top reg_fabric --units 7 --complete \
        > "$out/$1.check.log" 2>&1
}

if check_copies copies "$root/rtl/top/reg_fabric.v"; then
    pass "$(grep "^PASS" "$out/copies.check.log" | sed 's/^PASS //') after synth_ecp5"
else
    cat "$out/copies.check.log" 2>/dev/null | head -10
    fail "unit copies after synth_ecp5" "see $out/copies.yosys.log"
fi

# SEEDED FAULTS
# plant NAME SED_SCRIPT CHECK MESSAGE: the faulty copy must fail CHECK with MESSAGE.
plant() {
    sed "$2" "$root/rtl/top/reg_fabric.v" > "$out/$1.v"
    if cmp -s "$root/rtl/top/reg_fabric.v" "$out/$1.v"; then
        fail "seeded fault $1" "not planted"
        return
    fi
    if [ "$3" = bench ]; then
        simulate "tb_$1" "$out/$1.v"
        result=$?
        log="$out/tb_$1.log"
    else
        check_copies "$1" "$out/$1.v"
        result=$?
        log="$out/$1.check.log"
    fi
    if [ $result -eq 1 ] && grep -q "$4" "$log"; then
        pass "seeded fault $1 caught: $(grep -m1 "$4" "$log")"
    else
        fail "seeded fault $1" "not caught"
    fi
}

# One request stage fewer, so every acknowledge comes a cycle early.
plant one_stage 's/parameter REQUEST_STAGES = 2,/parameter REQUEST_STAGES = 1,/' bench \
    "acknowledge latency"

# The read data passes every reply stage without its acknowledge, so the junk
# of the idle stand-ins reaches the reply.
plant no_gating 's/<= unit_ack\[u\] ? unit_rdata\[32\*u +: 32\] : 32.d0;/<= unit_rdata[32*u +: 32];/; s/<= ack\[data_stage-1\] ? \(data\[[^]]*\]\) : 32.d0;/<= \1;/' \
    bench "read data"

# The request bits keep their value through a reset, so a request in flight
# survives it.
plant request_kept_in_reset 's/request <= {REQUEST_STAGES{1.b0}};/request <= request;/' bench \
    "after the reset"

# Every copy loads each cycle, so synthesis merges the units' copies into one.
plant merged_copies 's/^\( *\)if (root_hit\[u\])$/\1if (1)/; s/^\( *\)if (request\[bus_stage-1\])$/\1if (1)/' \
    copies "shares a flip-flop"

# TOP LEVEL
# The whole image in Icarus, with host requests sent as frames through the
# host link. TOP_RTL points at a copy of rtl/, which is how a broken design is
# tried.
rtl=${TOP_RTL:-$root/rtl}
search=""
for unit in top common solver engine sdram link io eth; do
    search="$search -y $rtl/$unit"
done
# shellcheck disable=SC2086
if iverilog -g2012 -Y .v $search -s tb_top_bus -o "$out/tb_top_bus.vvp" \
        "$root/tests/top/tb_top_bus.v" "$root/tb/ecp5_models.v" > "$out/tb_top_bus.build.log" 2>&1; then
    timeout 900 vvp -n "$out/tb_top_bus.vvp" > "$out/tb_top_bus.log" 2>&1
    grep -q "^[0-9]* passed, [0-9]* failed" "$out/tb_top_bus.log" ||
        fail "tb_top_bus" "no closing count, see $out/tb_top_bus.log"
    grep -E "^(PASS|FAIL) " "$out/tb_top_bus.log" | grep -v "^PASS tb_top_bus$" > "$out/tb_top_bus.results"
    while read -r verdict name; do
        case "$verdict" in
            PASS) pass "$name" ;;
            FAIL) fail "$name" ;;
        esac
    done < "$out/tb_top_bus.results"
else
    head -10 "$out/tb_top_bus.build.log"
    fail "tb_top_bus" "Icarus build failed, see $out/tb_top_bus.build.log"
fi

finish
