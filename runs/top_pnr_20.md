# Full-Device Run 20: Reset Copies of Release 2.0 with the Path Fixes

## 1. Change

The netlist of commit 0665bcd with the two reset files (`reset_sync.sv`,
`clock_reset.sv`) of commit 4b711bc, that is, the readout FIFO read on every
edge, the ring size clamped on arrival and the registered oldest entry of
`switch_core` (design review DR-35) on the reset tree of Release Run 10. It
tests whether the stalled router of run 19 came from the active-high reset
tree.

## 2. Setup

`make synth-top pnr-seeds` in a separate work tree, seeds 1 to 4 side by
side, beside the last hour of run 19. The netlist has 45,442 LUT4, 4,976
CCU2C and 42,796 flip-flops.

## 3. Result

Every seed routed, in 1,463, 2,455, 2,120 and 1,264 s of router1, with no
hold violation. `scripts/timing_check.py` passes seed 3 alone.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | **124.75** | **113.44** | 129.77 | **112.54** |
| `clk_sdram` | 100 | 119.36 | 121.68 | 116.90 | 111.17 |
| `clk_engine` | 50 | 69.11 | 71.85 | 64.05 | 69.25 |
| `rgmii_rxc[0..7]`, lowest | 125 | **121.42** (`[0]`) | 125.09 | 146.58 | 136.48 |
| `usb_clkout` | 60 | 128.92 | 113.53 | 84.90 | 113.90 |

The misses:

- Seed 1, `clk_sys` (8.02 ns): the release of `sys_root_q` at (117,6) to
  the branch of port slice 1 at (23,86), 7.33 ns of route in one hop. The
  single root flop serves branches on both sides of the die.
- Seed 1, `rgmii_rxc[0]` (8.24 ns): port 0's input register at (14,42)
  into eight LUTs of `mac_rx` at (4,76) to (5,87) ending at `fifo_word`,
  one route of 2.50 ns.
- Seeds 2 and 4, `clk_sys` (8.82 and 8.89 ns): the counter bank's reset
  copy `rst_sys_local_n[9]` through its inverter LUT at (58,56) or (79,56)
  into flops of the counter bank placed at a port, at (5,14) and (2,71),
  3.6 to 4.3 ns of route on each side of the LUT. The counter bank keeps
  event registers, running counts and its scanner position beside each
  port, so this one copy reaches every port.

## 4. Next

The sys reset gets three root flops, one for the branches of each side and
one for the units between them, and the counter bank's flops at a port take
that port's reset copy, which is released on the same edge. A second input
register in `rgmii_io` was tried for the `rgmii_rxc[0]` path and withdrawn,
because `mac_port_tb` then failed: a frame cut by a receive clock stop after
four bytes on the pins was no longer counted in RX_CUT, and the in-band
status checks came a cycle late. The `mac_rx` path was not changed.
