#!/bin/sh
# Places and routes the top level and checks the dedicated clock routes in the nextpnr log.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/pins}
lpf=${LPF:-$root/constraints/mirabilite.lpf}
mkdir -p "$out"
for tool in yosys nextpnr-ecp5; do
    command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

yosys -q -l "$out/yosys.log" -p "read_verilog $root/rtl/common/reset_local.v $root/rtl/common/reset_sync.v $root/rtl/top/resets.v \
    $root/rtl/top/clocks.v $root/rtl/top/mirabilite_top.v; synth_ecp5 -top mirabilite_top -json $out/top.json" \
    || { echo "FAIL synthesis"; exit 1; }
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/top.json" --lpf "$lpf" \
    --textcfg "$out/top.config" --post-route "$root/tests/pins/clock_routes.py" > "$out/nextpnr.log" 2>&1 \
    || { echo "FAIL nextpnr, see $out/nextpnr.log"; exit 1; }

status=0
expect() {
    if grep -qE "$2" "$out/nextpnr.log"; then echo "PASS $1"; else echo "FAIL $1"; status=1; fi
}
refuse() {
    if grep -qE "$2" "$out/nextpnr.log"; then echo "FAIL $1"; status=1; else echo "PASS $1"; fi
}

expect "oscillator on a PLL reference input" "^ROUTE clk25\\\$TRELLIS_IO_IN X1/Y4/JREFCLK[0-9]_[0-9]+ .*JPADDIA_PIO->"
expect "reference input reaches CLKI" "^ROUTE clk25\\\$TRELLIS_IO_IN X1/Y4/CLKI_PLL .*PLLCSOUT_PLLREFCS->"
expect "CLKOP on the upper-left PLL output wire" "^ROUTE clocks.clkop_sys X0/Y0/G_JULCPLL0CLKOP "
expect "CLKOP into the edge clock synchronizer" "^ROUTE clocks.clkop_sys X0/Y[0-9]+/ECLKI_ECLKSYNC[01] "
refuse "CLKOP through general routing" "^ROUTE clocks.clkop_sys .*/[HV]0[0-9]"
expect "dedicated edge clock routing" "trying dedicated routing for edge clock source eclk_tx"
refuse "VCO outside its range" "out of legal range"
expect "nextpnr finished" "Program finished normally"
exit $status
