# Full-Device Run 9: Reset Copies and Host Slices

## 1. Setup

The netlist of commit 3265870 was synthesized with `make synth-top` and
placed and routed on seeds 1 to 4 side by side with `make pnr-seeds`.
Against run 8 (commit 8a0cbe0) it adds the local `clk_sys` reset copies
(11 of `rst_sys_n`, 3 of `rst_sys_hard_n`), the register slices between the
host bridge and the USB FIFOs, the receive MAC's length and room flags and
the SDRAM controller's early CAS decision. The port slice decisions, the
parser's registered accept, the core's unit reset copies, the USB pad flops
and the trace command registers came after it and are in run 10 or the
release run only. The checks of `make release-check` and the pad check of
this commit's `flow/io_paths.txt` were run on every seed.

## 2. Result

Every seed routed with no hold violation, each with 58,402 of 83,640 logic
cells (69 %) and 187 of 208 block RAMs. The synthesized netlist has 43,728
LUT4 against 42,534 in run 8, almost all of the growth in the engine's load
tracker, whose RTL did not change.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 95.73 | 111.72 | 108.99 | 112.92 |
| `clk_sdram` | 100 | 108.72 | 97.75 | 98.40 | 103.99 |
| `clk_engine` | 50 | 63.56 | 65.93 | 69.42 | 55.84 |
| `u_engine.matrix_clk` (gated) | 50 | 211.46 | 219.06 | 214.73 | 218.87 |
| `sdram_clk_fb` | 100 | 259.07 | 231.32 | 253.49 | 257.53 |
| `rgmii_rxc[0..7]`, lowest | 125 | 136.11 | 134.55 | 130.75 | 139.20 |
| `usb_clkout` | 60 | 121.05 | 122.85 | 136.44 | 152.93 |

`clk_sys` reaches 112.92 MHz on seed 4, above the 110.19 MHz of run 8, and
still misses 125 on every seed. Port 0's receive clock, which missed on seed
1 of run 8, is met on every seed. `clk_sdram` is met on seeds 1 and 4.

## 3. Crossings and pads

The crossing check passes on all four seeds. The reset bridges from
`clk_sys` into the receive domains now arrive within 2.21 to 3.12 ns of
their 7.71 ns bound (worst per seed), against 5.71 to 8.57 ns in run 8,
because each takes the reset copy of its own port slice.

The pad check passes on seeds 1, 2 and 4. On seed 3 two USB data enables
arrive at 3.17 and 3.11 ns against 2.97 ns, through the inverter in front
of the inferred tristate, which the USB pad flops of the next commits
remove.

## 4. Paths left

The `clk_sys` endpoints over 8 ns (131, 233, 86 and 104 on seeds 1 to 4)
were listed from the detailed timing report. The worst are the host
bridge's reply slice and the engine link's command path (10.45 ns on seed
1), the MAC transmitter's PAUSE byte (up to 9.59 ns, changed after this
commit), the parser lanes (up to 8.78 ns, changed after this commit), the
register file's read mux (8.51 ns, changed after this commit) and the
resets of `clock_reset`'s own flops and of the MAC counters' active-flag
synchronizers (up to 9.17 ns), which are not on the copies.

## 5. Not run

No bitstream was packed and no placement picture kept from this run.
