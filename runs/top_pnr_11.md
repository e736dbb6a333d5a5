# Full-Device Run 11: Clock Monitor and Parser Resets, Host and Bus Stages

## 1. Setup

The netlist of commit e8bc0e9 was synthesized with `make synth-top` (43,879
LUT4, 4,669 CCU2C, 354 TRELLIS_DPR16X4, 38,710 flip-flops, 187 DP16KD) and
placed and routed on seeds 1 to 4 side by side with `make pnr-seeds`.
Against release 1.0 (commit b86b264) it gives every flop of `clock_reset`
a copy of the base reset, each parser port a copy of the core reset, the
host bridge registered payload byte enables, the cfg bus two stages out and
one back, the counter bank registered events, and a register slice between
`mac_counters` and the parser. `make release-check` and `make release-io`
were run on the routed seeds. The simulations were not run on this netlist.

## 2. Result

Every seed routed with no hold violation, each with 58,593 of 83,640 logic
cells (70 %) and 187 of 208 block RAMs. Seed 1 meets every clock, and the
release rule fails because no other seed meets `clk_sys`.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 127.37 | 114.39 | 120.13 | 117.88 |
| `clk_sdram` | 100 | 111.91 | 105.84 | 111.56 | 126.76 |
| `clk_engine` | 50 | 63.76 | 58.95 | 60.72 | 71.23 |
| `u_engine.matrix_clk` (gated) | 50 | 217.53 | 213.04 | 208.90 | 216.54 |
| `sdram_clk_fb` | 100 | 255.89 | 236.02 | 234.58 | 248.14 |
| `rgmii_rxc[0..7]`, lowest | 125 | 132.00 | 123.98 (port 2) | 138.05 | 135.85 |
| `usb_clkout` | 60 | 120.38 | 129.05 | 130.11 | 82.44 |

The release check reports: `committed seed 1 timing met, crossings met;
other seeds met 0 of 3; seeds reported 4 of 4`. The crossing check passes
on all four seeds, with the receive reset bridges at 1.34 to 2.38 ns
against 7.71 ns, and the pad check passes 37 fabric pad pins on every seed.

## 3. Paths left

The `clk_sys` endpoints over 7.7 ns are given below by source line, from
the detailed net timings of each seed.

| seed | ns | endpoint | cause |
|---|---|---|---|
| 2 | 8.74 | `host_bridge` sequencer, clock enables | reply and state registers enabled from `reg_done` and the engine link's answer, both from other units |
| 3 | 8.32 | `clock_reset` stretchers, LSR | the twelve stretchers on one copy, spread to the eight ports |
| 4 | 8.48 | `clock_reset` copies, LSR | the base reset root reaching the nine monitor copies at the die edges |
| 4 | 8.18 | `header_parser` slot stage 2 | one data path |
| 4 | 8.06 | `counter_bank` visit stage | one data path |
| 1 | 7.85 | `egress_queue` fetch choice | one data path |

The receive miss of seed 2 is the frame-state clock enable in `mac_rx` of
port 2 (8.07 ns), which takes the frame length compare.

## 4. Fixes that followed

Commit 728062f keeps the frame length in `mac_rx` as a flag. Commit 69d182c
registers the register file's and the engine link's answers in the host
bridge, moves each receive and USB stretcher onto the copy of its clock
monitor, and reaches the monitor copies through two side copies of the base
reset. These were not placed and routed in this run.

![placement of seed 1](top_pnr_11_placement.png)
