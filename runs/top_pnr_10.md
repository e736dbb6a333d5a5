# Full-Device Run 10: Unit Reset Copies, Parser Accept, Port Slice Decisions

## 1. Setup

The netlist of commit fb23134 was synthesized with `make synth-top` (43,643
LUT4, 4,671 CCU2C, 354 TRELLIS_DPR16X4, 37,977 flip-flops, 187 DP16KD) and
placed and routed on seeds 1 to 4 side by side with `make pnr-seeds`.
Against run 9 (commit 3265870) it adds the reset copies of the core's units
and egress readers (23 copies of `rst_sys_n` in all), the header parser's
accept from per-port flops, the MAC transmitter's PAUSE byte index, the
drain count and MDIO decisions registered ahead. The register file's read
path, the USB pad flops and the trace command registers came after it. The
checks of `make release-check` and the pad check were run on every seed.

## 2. Result

Every seed routed with no hold violation, each with 58,373 of 83,640 logic
cells (69 %) and 187 of 208 block RAMs.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 106.70 | 110.93 | 109.41 | 111.63 |
| `clk_sdram` | 100 | 93.98 | 102.75 | 105.54 | 97.17 |
| `clk_engine` | 50 | 69.22 | 70.95 | 61.14 | 69.43 |
| `u_engine.matrix_clk` (gated) | 50 | 208.90 | 218.77 | 218.44 | 215.94 |
| `sdram_clk_fb` | 100 | 237.81 | 240.44 | 242.78 | 245.88 |
| `rgmii_rxc[0..7]`, lowest | 125 | 141.72 | 116.81 (port 1) | 124.15 (port 0) | 142.19 |
| `usb_clkout` | 60 | 130.62 | 127.86 | 127.86 | 128.14 |

The crossing check passes on all four seeds (receive reset bridges at 2.08
to 3.62 ns against 7.71 ns), and so does the pad check.

## 3. Paths left

On seeds 2 and 4 only 18 and 16 `clk_sys` endpoints arrive after 8 ns,
against 104 to 233 in run 9. The worst is the register file's read mux
(`global_q`, 9.02 ns), whose address and status registers came in the next
commits. The others are the host bridge's state register, whose clock
enable takes the engine link's response through a LUT placed 45 columns
away (8.96 ns), the MAC transmitter's PAUSE path of port 0 (8.66 ns) and one
bit each of the host reply slice and the trace readout FIFO (8.34 and
8.10 ns). On seeds 1 and 3 the resets of `clock_reset`'s own flops, of the
MAC counters' active-flag synchronizers and of the register file remain
(up to 9.37 ns).

Two receive clocks miss. On seed 2 port 1's cut flag takes `rx_er` through
four LUTs and 4.9 ns of routing (8.56 ns), and on seed 3 port 0's PAUSE
quanta register takes its clock enable through nine LUTs (8.05 ns). Both
are in `mac_rx` and were met on every seed of run 9, whose receive logic is
the same.

`clk_sdram` misses on seeds 1 and 4 in trace capture's command decode into
the record FIFO fetch (10.64 ns on seed 1), which the trace command
registers of the next commits take out (trace capture alone 140 to 148 MHz,
`runs/trace_ooc_3.md`).

## 4. Not run

No bitstream was packed and no placement picture kept from this run.
