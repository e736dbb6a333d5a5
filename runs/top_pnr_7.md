# Full-Device Run 7: MAC Byte Lookahead, Trace Register Stages, Buffer Output Register

## 1. Setup

The netlist of commit 6ad7801 was synthesized with `make synth-top` (43,913
LUT4, 4,667 CCU2C, 38,944 flip-flops, 187 DP16KD) and placed and routed
with `make pnr-seeds`. Against run 6 it adds the MAC transmitter's PAUSE
byte lookahead, trace capture's register stages, and the packet buffer's
block RAM output register with the parser's split slot select. Seed 4 was
stopped after 17 minutes of routing with 179,000 overused wires, to give its
core to run 8. The timing and crossing checks ran on copies of seeds 1 to 3.

## 2. Result

Seeds 1 to 3 routed, each with 58,619 of 83,640 logic cells (70 %) and 187
block RAMs, with the figures of the following table.

| clock | target MHz | seed 1 | seed 2 | seed 3 | run 6, seeds 1 to 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 98.84 | 102.42 | 93.39 | 84.18 to 88.33 |
| `clk_sdram` | 100 | 109.16 | 99.24 | 102.03 | 81.88 to 86.99 |
| `clk_engine` | 50 | 55.17 | 53.18 | 66.09 | 69.25 to 70.26 |
| `u_engine.matrix_clk` (gated) | 50 | 217.44 | 206.48 | 210.88 | 210.39 to 228.10 |
| `sdram_clk_fb` | 100 | 253.04 | 244.98 | 220.75 | 246.43 to 252.40 |
| `rgmii_rxc[0..7]` | 125 | 132.71 or more | 141.60 or more | 135.08 or more | 134.92 or more |
| `usb_clkout` | 60 | 145.29 | 125.60 | 133.46 | 86.30 to 127.68 |

![placement](top_pnr_7_placement.png)

The picture is of seed 1. No seed reports a hold violation. `clk_sdram` is met on seeds 1 and 3 and
misses by 0.08 ns on seed 2, after trace capture's register stages. `clk_sys` gains 5 to 14 MHz and still
misses. Its worst path on seed 3 is the shell reset itself, taken as logic
into a port slice's transmit FIFO across the die:

```
u_clock_reset.u_sys_reset.sync_rst_q (117,9) -> g_port[5].u_tx_fifo (124,5)   10.71 ns, 0.86 ns logic
```

## 3. Crossings

Every seed fails on the pause crossing's reset bridge only, as in run 6:
`g_port[0]` and `g_port[1]` at 8.39 and 8.44 ns on seed 1, `g_port[1]` at
7.80 ns on seed 2 and 7.90 ns on seed 3, against 7.71 ns.

## 4. What followed

The buffer output register and the parser's slot split were reverted
(commit 8df62cd), because `line_rate_1518` on seed 2 fell under its rate
check with them (`runs/top_tb_full_4.md`). The final RTL therefore differs
from this netlist, and run 8 routes it. A local reset flop for each port
slice, for the shell reset paths and the pause-crossing bridges, is the next
step and was not made.
