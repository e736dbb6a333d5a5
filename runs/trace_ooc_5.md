# Trace Capture Out of Context 5: Registered Host Side of trace_link

## 1. Setup

`make trace-capture-ooc` (seeds 1 to 3, `sys_clk` held at 166 MHz,
`clk_sdram` at 133 and `clk_engine` at 67) was run on the trace RTL of
commit bec9f01, in which `trace_link` registers the host port's requests
and fields where they arrive, takes no request in the two cycles after an
answer, and takes fill records through the same registered take as FIFO
words. The host side of the link is left as module ports here, so this run
shows the unit's own paths and not the routes to the host port, which only
the full device has.

## 2. Results

| figure | trace_ooc_4 (readout FIFO RAM stage) | this run |
|---|---|---|
| `sys_clk`, seeds 1 / 2 / 3 (MHz, target 166) | 178.99 / 169.29 / 168.35 | 180.60 / 187.13 / 170.44 |
| `sdram_clk`, seeds 1 / 2 / 3 (MHz, target 133) | 141.76 / 139.00 / 137.02 | 146.65 / 144.53 / 144.57 |
| `engine_clk`, seeds 1 / 2 / 3 (MHz, target 67) | 238.44 / 230.31 / 235.79 | 230.73 / 214.92 / 246.85 |
| LUT4, CCU2C, flip-flops, DP16KD (Yosys) | 1,834, not kept, 2,116, 4 | 1,815, 440, 2,220, 4 |
| `make trace-capture-ooc` | pass | pass |

The 104 flip-flops more are the registered request, its fields and the
two rest cycles. The slowest `sys_clk` path of every seed is still the
readout FIFO's block RAM output into its RAM stage register, 4.26 ns of
clock to output and 1.08 to 1.60 ns of route:

```
clk-to-q  4.26   4.26 u_link.u_readout_fifo.g_block.memory.0.0 [24, 22]
routing   1.60   5.87 -> u_link.u_readout_fifo.g_ram_stage.stage_data_q_TRELLIS_FF_Q_25 [24, 5]
```

No path of the slice, the owed-record logic or the new registers is the
slowest on any seed.
