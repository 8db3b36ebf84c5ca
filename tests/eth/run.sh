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
printf '`verilator_config\nlint_off -file "%s"\n' "$primitives" > "$out/primitives.vlt"
for top in eth_unit eth_host_link; do
    if verilator --lint-only -Wall "$out/primitives.vlt" -y "$root/rtl/common" -y "$root/rtl/eth" \
        --top-module $top "$primitives" "$root/rtl/eth/$top.v" > "$out/lint_$top.log" 2>&1; then
        echo "PASS lint $top"
    else
        grep "%" "$out/lint_$top.log" | head -10
        echo "FAIL lint $top"
        status=1
    fi
done

# TESTBENCH
simulate() {
    name=$1
    agent=$2
    iverilog -g2005 -o "$out/$name.vvp" -I "$root/tests/eth" "$root/tests/eth/tb_eth.v" \
        "$root/tests/eth/ecp5_models.v" "$agent" \
        $(ls "$root"/rtl/eth/*.v | grep -v eth_reg_agent.v) "$root"/rtl/common/*.v \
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

# SEEDED FAULT
# Any number but the last one executes (the protocol model's variant 2), so
# the delayed arm must be caught.
sed 's/end else if (number == next_number) begin/end else if (number != last_number) begin/' \
    "$root/rtl/eth/eth_reg_agent.v" > "$out/eth_reg_agent_fault.v"
if cmp -s "$root/rtl/eth/eth_reg_agent.v" "$out/eth_reg_agent_fault.v"; then
    echo "FAIL seeded fault not planted"
    status=1
else
    simulate tb_eth_fault "$out/eth_reg_agent_fault.v"
    result=$?
    if [ $result -eq 1 ] && grep -q "late arm" "$out/tb_eth_fault.log"; then
        echo "PASS seeded fault caught: $(grep -m1 'late arm' "$out/tb_eth_fault.log")"
    else
        echo "FAIL seeded fault not caught"
        status=1
    fi
fi
exit $status
