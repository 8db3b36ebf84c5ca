#!/bin/sh
cd "$(dirname "$0")/.." || exit 1
out=${OUT:-build/aio}
mkdir -p "$out"
status=0

# The link logic must close a third above the 100 MHz SCLK.
for top in link_tx_core link_rx_core; do
    yosys -q -l "$out/$top.synth.log" -p "read_verilog rtl/link/link_crc16.v rtl/link/$top.v; synth_ecp5 -top $top -json $out/$top.json" || exit 1
    nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --freq 133 --seed 1 \
        --json "$out/$top.json" --log "$out/$top.pnr.log" --report "$out/$top.timing.json"
    fmax=$(grep "Max frequency for clock" "$out/$top.pnr.log" | tail -1)
    if [ -z "$fmax" ]; then
        echo "$top: no timing result"
        status=1
    else
        echo "$top: $fmax"
        case "$fmax" in *FAIL*) status=1 ;; esac
    fi
done
exit $status
