# Full-Device Run 12: Record Slice in the Host Bridge

## 1. Setup

Against commit 8d05628 (release 1.0's RTL), the netlist of this run adds a
64-bit register slice on the readout records in `host_bridge`, drops the
duplicate table flag there, writes the counter event stages of
`mac_counters` as packed vectors and gives the PAUSE match of `mac_rx` a
block of its own. It was synthesized with `make pack-top` (44,306 LUT4,
4,722 CCU2C, 354 TRELLIS_DPR16X4, 39,724 flip-flops, 187 DP16KD) and placed
and routed on seeds 1 to 4 side by side with `make pnr-seeds`. The RTL was
not committed as run; the simulations were not run on this netlist.

The LUT4 count rose by 1,225 over release 1.0 (43,081). Each of the three
changes synthesized alone into the whole device gave 43,805 to 44,107
LUT4, while `host_bridge`, `mac_counters` and `mac_rx` synthesized alone
changed by +58, +1 and -3 LUT4. The spread is that of the whole-device
mapping, as in known issue 1.

## 2. Result

Every seed routed with no hold violation.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 122.61 | 118.29 | 126.15 | 110.30 |
| `clk_sdram` | 100 | 87.91 | 123.85 | 111.86 | 119.06 |
| `clk_engine` | 50 | 67.87 | 64.14 | 64.36 | 72.60 |
| `rgmii_rxc[0..7]`, lowest | 125 | 144.38 | 141.06 | 147.78 | 134.66 |
| `usb_clkout` | 60 | 141.82 | 128.29 | 122.04 | 117.33 |

## 3. Paths

| seed | clock | ns | path | cause |
|---|---|---|---|---|
| 1 | `clk_sys` | 8.16 | `sys_root_q` to the LSR of a reset copy at column 3, row 92 | one root flop drives 31 copies spread over the die, 7.47 ns of route |
| 2 | `clk_sys` | 8.45 | `worker_table` cfg address copy to the host MAC read address | the copy was placed by the register file, and the table page decode took five LUTs after it |
| 4 | `clk_sys` | 9.07 | host sequencer to the enable of the 64-bit record slice | the slice's output register still loads on a ready made from the sequencer state, and it was drawn toward trace capture |
| 3 | `clk_sys` | 7.93 | host reply index to the reply slice | eight LUTs of reply byte selection, local |
| 1 | `clk_sdram` | 11.38 | SDRAM command decision to the enable of the write data registers | synthesis built `write_issue` from the decided command, so the enable waited for the whole decision |

## 4. Fixes that followed

Run 13 took the following fixes. The readout records are shifted into
bytes by a register whose enable hangs on its own flag and the ready of an
8-bit slice, and only the bytes cross to the host sequencer. Each
`rst_sys_n` copy is cleared through a branch flop of its own, so each
release hop spans about half the die (copies now leave reset on the third
edge after the root). `worker_table` decodes the table page into its read
and write strobes on their way into its cfg bus stage. The host reply size
is kept in a register loaded when the reply starts. The SDRAM path was left
for after run 13.
