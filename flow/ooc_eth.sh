#!/bin/sh
# Out-of-context timing of the Ethernet host link core at 166 MHz, a third above 125 MHz.
cd "$(dirname "$0")/.." || exit 1
out=build/eth
mkdir -p $out
for tool in yosys nextpnr-ecp5; do
    command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

yosys -q -l $out/eth_host_link.synth.log -p "read_verilog rtl/common/reset_sync.v rtl/common/cdc_sync2.v \
    rtl/common/cdc_pulse.v rtl/common/cdc_handshake.v rtl/common/cdc_async_fifo.v \
    rtl/eth/eth_crc32.v rtl/eth/eth_mac_rx.v rtl/eth/eth_mac_tx.v rtl/eth/eth_rx_frame.v \
    rtl/eth/eth_engine.v rtl/eth/eth_reg_agent.v rtl/eth/eth_bulk_agent.v rtl/eth/eth_mdio.v \
    rtl/eth/eth_host_link.v; synth_ecp5 -nowidelut -top eth_host_link -json $out/eth_host_link.json; \
    tee -o $out/eth_host_link.stat.txt stat" || { echo "FAIL synthesis"; exit 1; }

# Both RGMII clocks at 166 MHz, the executing domains a third above their own rates.
printf 'ctx.addClock("clk_solver", 100)\nctx.addClock("clk_sdram", 133)\n' > $out/ooc_eth_clocks.py
nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --freq 166 --seed 1 \
    --pre-pack $out/ooc_eth_clocks.py \
    --json $out/eth_host_link.json --log $out/eth_host_link.pnr.log \
    --report $out/eth_host_link.timing.json

status=0
clocks=$(grep "Max frequency for clock" $out/eth_host_link.pnr.log | tail -4)
if [ -z "$clocks" ]; then
    echo "FAIL no timing result"
    exit 1
fi
echo "$clocks"
echo "$clocks" | grep -q FAIL && status=1
grep -A12 "Device utilisation" $out/eth_host_link.pnr.log | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW"
exit $status
