#!/bin/sh
# Lints the Ethernet unit, runs its testbench and checks that a seeded replay fault is caught.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/eth}
mkdir -p "$out"
for tool in verilator iverilog vvp yosys-config; do
    command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v
[ -f "$primitives" ] || { echo "FAIL $primitives not found"; exit 1; }
status=0

# LINT
# The block RAM is declared by the testbench model, because the primitive
# list of the tools carries no DP16KD.
ebr_model="$root/tests/eth/ecp5_ebr_model.v"
printf '`verilator_config\nlint_off -file "%s"\nlint_off -file "%s"\n' "$primitives" "$ebr_model" \
    > "$out/primitives.vlt"
for top in eth_unit eth_host_link; do
    if verilator --lint-only -Wall "$out/primitives.vlt" -y "$root/rtl/common" -y "$root/rtl/eth" \
        --top-module $top "$primitives" "$ebr_model" "$root/rtl/eth/$top.v" > "$out/lint_$top.log" 2>&1; then
        echo "PASS lint $top"
    else
        grep "%" "$out/lint_$top.log" | head -10
        echo "FAIL lint $top"
        status=1
    fi
done

# TESTBENCH
# simulate NAME FILE [REPLACED]: FILE stands in for rtl/eth/REPLACED.
simulate() {
    name=$1
    module=$2
    replaced=${3:-none}
    iverilog -g2005 -o "$out/$name.vvp" -I "$root/tests/eth" "$root/tests/eth/tb_eth.v" \
        "$root/tests/eth/ecp5_models.v" "$ebr_model" "$module" \
        $(ls "$root"/rtl/eth/*.v | grep -v -e "/$replaced\$" -e "$module") "$root"/rtl/common/*.v \
        "$root/rtl/sdram/sdram_bulk.v" > "$out/$name.build.log" 2>&1 || { cat "$out/$name.build.log"; return 2; }
    timeout 900 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
    if grep -q "^PASS tb_eth" "$out/$name.log" && ! grep -q "^FAIL" "$out/$name.log"; then
        return 0
    fi
    return 1
}

if simulate tb_eth "$root/rtl/eth/eth_reg_agent.v"; then
    echo "PASS tb_eth"
else
    grep "FAIL" "$out/tb_eth.log" | head -10
    echo "FAIL tb_eth"
    status=1
fi

# RECEIVE MAC
# mac_bench NAME FILE: random frames into FILE, standing in for rtl/eth/eth_mac_rx.v.
mac_bench() {
    iverilog -g2005 -o "$out/$1.vvp" "$root/tests/eth/tb_mac_rx.v" "$2" "$root/rtl/eth/eth_crc32.v" \
        > "$out/$1.build.log" 2>&1 || { cat "$out/$1.build.log"; return 2; }
    timeout 300 vvp -n "$out/$1.vvp" > "$out/$1.log" 2>&1
    if grep -q "^PASS tb_mac_rx" "$out/$1.log" && ! grep -q "^FAIL" "$out/$1.log"; then
        return 0
    fi
    return 1
}

if mac_bench tb_mac_rx "$root/rtl/eth/eth_mac_rx.v"; then
    echo "PASS tb_mac_rx ($(grep -m1 "frames," "$out/tb_mac_rx.log"))"
else
    grep "FAIL" "$out/tb_mac_rx.log" | head -5
    echo "FAIL tb_mac_rx"
    status=1
fi

# SEEDED FAULTS
# plant NAME FILE SED_SCRIPT MESSAGE: the copy must fail with MESSAGE.
plant() {
    sed "$3" "$root/rtl/eth/$2" > "$out/$1.v"
    if cmp -s "$root/rtl/eth/$2" "$out/$1.v"; then
        echo "FAIL seeded fault $1 not planted"
        status=1
        return
    fi
    simulate "tb_$1" "$out/$1.v" "$2"
    result=$?
    if [ $result -eq 1 ] && grep -q "$4" "$out/tb_$1.log"; then
        echo "PASS seeded fault $1 caught: $(grep -m1 "$4" "$out/tb_$1.log")"
    else
        echo "FAIL seeded fault $1 not caught"
        status=1
    fi
}

# Any number but the last one executes (the protocol model's variant 2), so
# the delayed arm must be caught.
plant replay_fault eth_reg_agent.v \
    's/end else if (number == next_number) begin/end else if (number != last_number) begin/' "late arm"

# Every bulk result is taken as the present command's, so the late read
# result must be caught.
plant bulk_tag_fault eth_engine.v \
    "s/wire        result_current = result_word\[7:4\] == bulk_serial;/wire        result_current = 1'b1;/" \
    "late bulk result"

# A last byte refused by the receive FIFO leaves its frame good, so the
# stalled reader case must be caught.
plant refused_last_byte eth_mac_rx.v \
    's/wire frame_good   = !damaged \&\& !byte_refused \&\&/wire frame_good   = !damaged \&\&/' "refused by the receive FIFO was kept"

# The same fault must fail the receive MAC's own bench.
if [ -f "$out/refused_last_byte.v" ]; then
    mac_bench tb_mac_rx_refused_last_byte "$out/refused_last_byte.v"
    result=$?
else
    result=2
fi
if [ $result -eq 1 ] && grep -q "refused byte passed as good" "$out/tb_mac_rx_refused_last_byte.log"; then
    echo "PASS seeded fault refused_last_byte caught by tb_mac_rx: $(grep -m1 "^FAIL tb_mac_rx" "$out/tb_mac_rx_refused_last_byte.log")"
else
    echo "FAIL seeded fault refused_last_byte not caught by tb_mac_rx"
    status=1
fi
exit $status
