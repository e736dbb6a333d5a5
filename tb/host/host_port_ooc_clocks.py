# ============================================================================
# host_port_ooc_clocks.py : clocks of the out-of-context host port run
# ============================================================================

ctx.addClock("usb_clk", 60)
ctx.addClock("sys_clk", 125)
ctx.addClock("engine_clk", 50)
