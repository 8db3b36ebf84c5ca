# Full place and route 01: edge-clock conflict at packing

Commit: working tree on top of 9d17f63, all units connected for the first
time. Command: `flow/synth.sh` then `flow/pnr.sh 1` to `4`, four seeds side by
side.

Synthesis finished in about five minutes (41,938 LUT4, 4,891 CCU2C, 435
TRELLIS_DPR16X4, 43,929 flip-flops, 136 DP16KD, 83 MULT18X18D). All four
seeds stopped in the packer within seconds:

    Info: Promoted 'in_link.eclk_rx' to bank 6 ECLK0.
    Info: Promoted 'eclk_tx' to bank 7 ECLK0.
    ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI

## Cause

The left edge has two CLKDIVF, and the packer places a CLKDIVF at the
z-index that equals the index of the edge clock feeding it. The output links'
edge clock (bank 7) and the input link's (bank 6) were both promoted to
ECLK0, so both dividers wanted CLKDIV0. The skeleton top had only the
transmit side and routed.

## Fix

The card clock now passes an ECLKBRIDGECS before its ECLKSYNCB. The packer
then promotes it to bank 6 ECLK1, and the input link's divider takes CLKDIV1.
A probe design with the PLL, both edge clocks, both dividers and one gearing
cell on each side shows the difference:

| Probe | Input edge clock | Result |
|---|---|---|
| without bridge | bank 6 ECLK0 | packing fails as above |
| with bridge | bank 6 ECLK1 | routes, ecppack writes the bitstream |

An ECLKBRIDGECS with one input tied low could not be routed ("Unable to
route edge clock source '$PACKER_GND_NET' to pin 'bridge.CLK1'"), so both
inputs take the card clock.

## Not checked

No timing figure came from this run.
