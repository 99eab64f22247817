# A third above the running sys_clk of 125 MHz
ctx.addClock("sys_clk", 167)
