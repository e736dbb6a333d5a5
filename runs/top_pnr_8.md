# Full-Device Run 8: Final RTL

## 1. Setup

The netlist of commit 8a0cbe0, the RTL that the README describes, was
synthesized with `make synth-top` (42,534 LUT4, 4,671 CCU2C, 354
TRELLIS_DPR16X4, 37,802 flip-flops, 187 DP16KD, no multiplier) and placed
and routed on seeds 1 to 4 side by side with `make pnr-seeds`. Against run 6
it adds the MAC transmitter's PAUSE byte lookahead and trace capture's
register stages, and against run 7 it lacks the buffer output register. The
timing and crossing checks of `make release-check` ran on all four seeds.

## 2. Result

Every seed routed, each with 57,256 of 83,640 logic cells (68 %) and 187
of 208 block RAMs, with the figures of the following table.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 110.19 | 102.06 | 105.21 | 94.90 |
| `clk_sdram` | 100 | 98.22 | 105.55 | 87.65 | 99.59 |
| `clk_engine` | 50 | 68.29 | 65.89 | 70.42 | 66.95 |
| `u_engine.matrix_clk` (gated) | 50 | 226.09 | 219.68 | 208.81 | 206.48 |
| `sdram_clk_fb` | 100 | 247.04 | 250.56 | 242.31 | 240.50 |
| `rgmii_rxc[0..7]` | 125 | 119.65 (port 0) or more | 134.35 or more | 138.75 or more | 132.87 or more |
| `usb_clkout` | 60 | 129.38 | 140.35 | 140.92 | 112.11 |

![placement](top_pnr_8_placement.png)

The picture is of seed 1. No seed reports a hold violation, and the
paths between `clk_engine` and `matrix_clk` stay within 10.89 ns against
19 ns. The worst paths are given below.

```
seed 1  clk_sys       u_switch_core.u_parser.s1_valid -> g_port[5] parser lane     9.08 ns, 1.84 ns logic
seed 2  clk_sys       u_clock_reset.u_sys_reset -> g_port[5].u_tx_fifo             9.80 ns, 0.86 ns logic
seed 1  clk_sdram     u_sdram.issue_bank -> u_sdram.cas_issued                    10.18 ns, 2.20 ns logic
seed 2  clk_sdram     u_sdram.issue -> u_trace.u_writer.burst                      9.47 ns, 2.89 ns logic
seed 1  rgmii_rxc[0]  g_port[0].u_rgmii.rx_er -> its clock enable                  8.36 ns, 2.51 ns logic
```

`clk_sys` reaches 110.19 MHz, the best of any run, and still misses 125 on
every seed. `clk_sdram` is met on seed 2 and misses on the others (by 0.04
to 1.41 ns), and seed 1 also misses port 0's receive clock by 0.36 ns.

## 3. Crossings

The crossing check passes on seeds 1 to 3: no unlisted crossing, and every
crossing within its bound, the pause crossings' reset bridges included.
Seed 4 fails on `g_port[1].u_pause_crossing.u_src_reset` alone (8.57 ns
against 7.71 ns), as in runs 6 and 7.

## 4. Not run

No bitstream was packed from this run. Applied to these four seeds, the
release rule fails on `clk_sys`.
