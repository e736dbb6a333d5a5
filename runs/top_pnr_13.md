# Full-Device Run 13: Record Bytes, Reset Branches and Table Strobes

## 1. Setup

The netlist of this run adds to that of run 12 the fixes named in run 12,
section 4, and the count of a frame cut by clock loss before its first
word reached the receive FIFO (`frame_unwritten` in `mac_rx`, counted by
`mac_counters`). It was synthesized with `make pack-top` (44,061 LUT4,
4,715 CCU2C, 354 TRELLIS_DPR16X4, 39,699 flip-flops, 187 DP16KD) and placed
and routed on seeds 1 to 4 side by side with `make pnr-seeds`. The RTL was
not committed as run. The top-level testbench passed its 14 short
scenarios on this RTL, and `worker_loss` and `trace_readout` passed at full
length on seed 3.

## 2. Result

Every seed routed with no hold violation.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 118.92 | 131.93 | 129.50 | 121.33 |
| `clk_sdram` | 100 | 119.63 | 114.00 | 112.47 | 120.80 |
| `clk_engine` | 50 | 67.57 | 68.15 | 66.99 | 63.42 |
| `rgmii_rxc[1]` | 125 | 131.03 | 119.77 | 140.06 | 144.36 |
| other `rgmii_rxc`, lowest | 125 | 162.87 | 141.70 | 141.28 | 148.06 |
| `usb_clkout` | 60 | 109.11 | 137.80 | 128.67 | 116.29 |

None of the paths of run 12 reappears: the reset copies, the table strobes
and the record path are off the list on every seed.

## 3. Paths

| seed | clock | ns | path | cause |
|---|---|---|---|---|
| 1 | `clk_sys` | 8.41 | `switch_core` queue head to the enable of the operation register | the register was placed by the operation FIFO's write side, 5.07 ns of route from its enable |
| 4 | `clk_sys` | 8.24 | host reply index to the reply slice | seven LUTs of reply byte selection after 2.09 ns of route |
| 2 | `rgmii_rxc[1]` | 8.35 | `mac_rx` byte count to the PAUSE miss flag | the PAUSE byte lookup from the 11-bit count and the byte compare, nine LUTs |

## 4. Fixes that followed

A register slice stands between the operation register of `switch_core`
and the operation FIFO. The host reply header and payload are shifted out
of their registers, so a reply byte is one of two flops. `mac_rx` looks
the PAUSE byte up one byte ahead into a register, so a received byte is
compared against a flop. `write_issue` of the SDRAM controller is taken
from the early write flag, which synthesis cannot relate to the decision
(run 12, seed 1), with a testbench assertion that it names exactly the
cycles of CMD_WRITE.
