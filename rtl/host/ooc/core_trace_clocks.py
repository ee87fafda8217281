# Out-of-context clocks of core_trace, a third above each domain
ctx.addClock("clk", 66.7)
ctx.addClock("clk_sdram", 190.5)
ctx.addClock("clk_rpt", 200.0)
