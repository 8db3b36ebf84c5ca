ctx.addClock("clk_a", 100)
ctx.addClock("clk_b", 75)
