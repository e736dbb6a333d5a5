# ============================================================================
# trace_ooc_clocks.py : clocks of the out-of-context trace capture run
# ============================================================================

ctx.addClock("sdram_clk", 133)
ctx.addClock("engine_clk", 67)
ctx.addClock("sys_clk", 166)
