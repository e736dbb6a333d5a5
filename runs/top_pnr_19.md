# Full-Device Run 19: Active-High Reset Copies

## 1. Cause and Change

Release Run 10 (`runs/release_run_10.md`) missed `clk_sys` on seed 1 in a
reset net. Synthesis puts an inverter LUT before the LSR inputs of every
active-low clear, and the LUT of `rst_sys_local_n[9]` was placed among its
1,634 loads, 3.73 ns of route from the copy and 3.85 ns from the load. Seed
4 missed on the readout FIFO's fetch decision into its block RAM's read
enable, and seed 2 missed `clk_sdram` on the 32-bit compares of trace
control's ring size.

Commit 27c2b8e made every reset copy and every `reset_sync` stage an
active-high flop, with the inversion written in the RTL, which merged with
the loads' inverters, so that every reset net was driven by its flop alone
(no LSR input behind a LUT in the netlist). It also read the readout FIFO's
block RAM on every edge, clamped the ring size as the command arrives, and
registered the oldest outstanding entry of `switch_core` (design review
DR-35).

## 2. Setup

`make pack-top` (reset copy check passed) and `make pnr-seeds`, seeds 1 to
4 side by side, beside the top-level short list, the engine planted faults
and unit benches. The netlist has 45,356 LUT4, 4,974 CCU2C, 42,796
flip-flops and 187 DP16KD.

## 3. Result

Seed 4 routed in 2,310 s of router1 and missed `clk_sys`. Seeds 1 to 3 did
not route: router1 slowed to 30 to 300 s per 1,000 arcs and was stopped by
the 90-minute limit.

| seed | router1 at the limit | `clk_sys` MHz |
|---|---|---|
| 1 | 439,000 arcs routed, 117,206 left, 4,786 s | not routed |
| 2 | 406,000 arcs routed, 128,972 left, 4,640 s | not routed |
| 3 | 153,000 arcs routed, 244,662 left, 4,791 s | not routed |
| 4 | routed | **120.70** |

Seed 4's other clocks met (`clk_sdram` 114.16, `clk_engine` 65.35,
`rgmii_rxc` 143.62 or more, `usb_clkout` 109.84 MHz). Its worst path is the
host port's command sequencer, eight LUTs from one state flop to another
inside `host_bridge` (8.29 ns, one route of 1.60 ns); yosys re-encodes the
sequencer state one-hot, so the flops carry no source names.

## 4. Outcome

The same netlist with the two reset files of commit 4b711bc put back
(run 20) routed every seed in 21 to 41 minutes of router1 on the same host, so the
active-high reset tree is taken as the cause of the stalled router, though
why router1 handles flop-driven LSR nets so much worse than LUT-driven ones
was not found. The reset change was withdrawn. The readout FIFO, ring size
and `switch_core` changes stay.
