# Full-Device Run 14: Operation Slice, Reply Shift Registers, PAUSE Lookup Ahead

## 1. Setup

The netlist of this run adds to that of run 13 the fixes named in run 13,
section 4, except that the operation slice was not yet held empty while
the operation FIFO's write side is in reset. It was synthesized with `make
pack-top` (43,081 LUT4, 4,725 CCU2C, 39,954 flip-flops, 187 DP16KD) and
placed and routed on seeds 1 to 4 side by side with `make pnr-seeds`. The
RTL was not committed as run. On this RTL the top-level scenario
`engine_hold_129` failed on port 6 (a frame counted as a reset drop where
the model expected NO_WORKER): operations held in the slice across an
engine reset reached the engine after it. The slice is now emptied while
the FIFO's write side is in reset, and the scenario passes (run 15).

## 2. Result

Every seed routed with no hold violation.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 120.96 | 115.75 | 122.61 | 133.21 |
| `clk_sdram` | 100 | 125.87 | 117.48 | 103.63 | 119.19 |
| `clk_engine` | 50 | 61.66 | 63.96 | 66.19 | 62.07 |
| `rgmii_rxc[0..7]`, lowest | 125 | 161.71 | 152.70 | 141.26 | 137.76 |
| `usb_clkout` | 60 | 140.27 | 126.89 | 119.88 | 149.52 |

## 3. Paths

| seed | ns | path | cause |
|---|---|---|---|
| 1 | 8.27 | operation slice ready to the outstanding count of `switch_core` | the slice was placed halfway to the FIFO, 3.31 ns of route back to the count's carry chain |
| 2 | 8.64 | receive FIFO of port 1, synchronized write pointer to its binary value | the Gray decode was mapped as a chain of seven LUTs |
| 3 | 8.16 | `switch_core` queue, enqueue port to the empty and single flags | count update through its carry chain and a compare, all local |

The host reply, the PAUSE lookup and the SDRAM write enable no longer
appear.
