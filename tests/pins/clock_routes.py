# Prints the routed wires of the oscillator input and of the PLL_SYS CLKOP net.
watched = ("clk25$TRELLIS_IO_IN", "clocks.clkop_sys")
for name, net in ctx.nets:
    if name in watched:
        for wire, binding in net.wires:
            print("ROUTE", name, wire, binding.pip)
