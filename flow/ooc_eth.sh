#!/bin/sh
# Out-of-context timing of the Ethernet host link core, every clock a third above its own rate.
# Usage: flow/ooc_eth.sh [seed ...]    (default seeds 1 and 2, placed and routed side by side)
cd "$(dirname "$0")/.." || exit 1
out=${BUILD_DIR:-build/eth}
mkdir -p "$out"
for tool in yosys nextpnr-ecp5 python3; do
    command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done
seeds=${*:-1 2}

# SYNTHESIS
yosys -q -l "$out/eth_host_link.synth.log" -p "read_verilog rtl/common/reset_local.v rtl/common/reset_sync.v rtl/common/cdc_sync2.v \
    rtl/common/cdc_pulse.v rtl/common/cdc_handshake.v rtl/common/cdc_async_fifo.v \
    rtl/eth/eth_ebr.v rtl/eth/eth_crc32.v rtl/eth/eth_mac_rx.v rtl/eth/eth_mac_tx.v rtl/eth/eth_rx_frame.v \
    rtl/eth/eth_engine.v rtl/eth/eth_reg_agent.v rtl/eth/eth_bulk_agent.v rtl/eth/eth_mdio.v \
    rtl/eth/eth_host_link.v; hierarchy -top eth_host_link; proc; setattr -set keep 1 *reset_local*/t:\$adff; \
    synth_ecp5 -nowidelut -top eth_host_link -json $out/eth_host_link.json; \
    tee -o $out/eth_host_link.stat.txt stat" || { echo "FAIL synthesis"; exit 1; }

# Every reset copy must keep its two flops, as in the full flow.
python3 - "$out/eth_host_link.json" <<'EOF' || exit 1
import json, sys
top = json.load(open(sys.argv[1]))['modules']['eth_host_link']
copies = [name for name, net in top['netnames'].items()
          if name.endswith('.stage') and 'reset_local.v' in net['attributes'].get('src', '')]
flops = sum(cell['type'].startswith('TRELLIS_FF') and 'reset_local.v' in cell['attributes'].get('src', '')
            for cell in top['cells'].values())
print(f'reset copies: {flops} flops for {len(copies)} copies of 2')
sys.exit(0 if copies and flops == 2 * len(copies) else 'FAIL reset copies merged or lost')
EOF

# PLACE AND ROUTE
# Both RGMII clocks at 166 MHz (--freq), the executing domains at 100 and 133 MHz.
printf 'ctx.addClock("clk_solver", 100)\nctx.addClock("clk_sdram", 133)\n' > "$out/ooc_eth_clocks.py"
for seed in $seeds; do
    nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --freq 166 --seed "$seed" \
        --pre-pack "$out/ooc_eth_clocks.py" \
        --json "$out/eth_host_link.json" --log "$out/eth_host_link.seed$seed.pnr.log" \
        --report "$out/eth_host_link.seed$seed.timing.json" > /dev/null 2>&1 &
done
wait

# RESULTS
# The last four lines are the figures after routing. tools/check_timing.py
# then checks the same figures, hold and the crossing delays against the
# faster clock of each pair. A seed passes only with all four clocks
# reported and met and every crossing within its bound.
printf 'clk_eth_tx clk_eth_tx$ 166\nclk_eth_rx clk_eth_rx$ 166\nclk_sdram clk_sdram$ 133.01\nclk_solver clk_solver$ 100\n' \
    > "$out/ooc_eth_targets.txt"
status=0
for seed in $seeds; do
    log="$out/eth_host_link.seed$seed.pnr.log"
    clocks=$(grep "Max frequency for clock" "$log" 2>/dev/null | tail -4)
    if [ "$(echo "$clocks" | grep -c -E "clk_eth_tx|clk_eth_rx|clk_sdram|clk_solver")" -ne 4 ]; then
        echo "FAIL seed $seed: no timing result for every clock"
        status=1
        continue
    fi
    echo "$clocks" | sed "s/^[A-Za-z]*: /seed $seed: /"
    python3 tools/check_timing.py "$out/ooc_eth_targets.txt" "$log" > "$out/eth_host_link.seed$seed.check.txt"
    result=$?
    sed -n 's/^  \(.* -> .*\)/seed '"$seed"': crossing \1/p; s/^FAIL /seed '"$seed"': FAIL /p' "$out/eth_host_link.seed$seed.check.txt"
    [ $result -eq 0 ] || status=1
done
grep -E " (LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$" "$out/eth_host_link.stat.txt"
exit $status
