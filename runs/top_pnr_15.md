# Full-Device Run 15: Committed Seed Meets Every Clock

## 1. Setup

The RTL of this run is that of commit b98ad3a: run 14's with the operation
slice held empty while the operation FIFO's write side is in reset. It was
synthesized with `make pack-top` (43,072 LUT4, 4,729 CCU2C, 354
TRELLIS_DPR16X4, 39,954 flip-flops, 187 DP16KD; 57,946 of 83,640 logic
cells, 69 %) and placed and routed on seeds 1 to 4 side by side with `make
pnr-seeds`, in a copy of the work tree. `scripts/timing_check.py`,
`scripts/cdc_check.py` and `scripts/io_check.py` were run on seed 1 by
hand. The release run of the same commit repeats this place and route.

## 2. Result

Every seed routed with no hold violation. Seed 1 meets every clock, and
its crossings and its 37 fabric pad pins pass. Seeds 2, 3 and 4 miss
`clk_sys`, and seed 4 also misses `clk_sdram`.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 128.55 | 120.51 | 120.96 | 118.79 |
| `clk_sdram` | 100 | 118.26 | 115.73 | 113.48 | 97.17 |
| `clk_engine` | 50 | 68.90 | 68.78 | 64.33 | 64.38 |
| `rgmii_rxc[0..7]`, lowest | 125 | 144.47 | 137.57 | 141.52 | 148.57 |
| `usb_clkout` | 60 | 115.02 | 127.44 | 146.50 | 119.39 |

## 3. Paths

| seed | clock | ns | path | cause |
|---|---|---|---|---|
| 2 | `clk_sys` | 8.30 | `switch_core` queue, enqueue to the empty and single flags | as run 14, seed 3 |
| 3 | `clk_sys` | 8.27 | host record flag through `trace_link` to the read enable of the readout FIFO's block RAM | the block RAM was placed 62 columns from the FIFO's read logic, 4.58 ns of route |
| 4 | `clk_sys` | 8.42 | `counter_bank` visit index to the visit count | the 8-to-1 choice of the ports' samples was placed between ports across the die |
| 4 | `clk_sdram` | 10.29 | SDRAM ready to trace control's arm logic | one LUT of trace control placed 63 columns away, two 2.8 ns routes |
| 1 | `clk_sys` | 7.78 | `switch_core` queue flags | as seed 2, within the period |
