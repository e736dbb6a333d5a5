# Full-Device Run 2: Placement Closes, Routing Does Not Converge

## 1. Setup

The netlist of commit 0048f35 (the engine of its out-of-context run 8, the
packet path, host port and shell as committed) was synthesized with
`make synth-top` and placed and routed three ways side by side, each with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static`:

| run | router | seed |
|---|---|---|
| seed 1 | router2 | 1 |
| seed 4 | router2 | 4 |
| seed 1r1 | router1 | 1 |

A placement-only run (`make place-top`, seed 1) wrote the placed netlist for
the picture below.

## 2. Result

Placement takes about 20 minutes. The packed design is given in the
following table.

| resource | used | of |
|---|---|---|
| TRELLIS_COMB | 59,032 | 83,640 (70 %) |
| TRELLIS_FF | 35,719 | 83,640 (42 %) |
| DP16KD | 171 | 208 (82 %) |
| TRELLIS_IO | 167 | 365 |
| DCCA (global clocks) | 13 | 56 |
| EHXPLLL | 1 | 4 |
| IOLOGIC | 88 | 224 |
| MULT18X18D, ALU54B | 0 | |

The placer's timing estimate for seed 1 is as follows.

| clock | target MHz | estimate MHz |
|---|---|---|
| `clk_sys` | 125 | 59.32 |
| `clk_engine` | 50 | 44.65 |
| `u_engine.matrix_clk` (gated) | 50 | 196.50 |
| `rgmii_rxc[0..7]` | 125 | 134.84 to 172.12 |
| `usb_clkout` | 60 | 156.05 |

No run finished routing in the session. Router2 brought the overused wires
down to about 2,800 by its 20th iteration and then rose again, and router1
removed 100,000 of 266,000 arcs in 13 minutes and then stalled near 161,000:

```
seed 1 (router2):  iter=20 wires=1098483 overused=2836 ... iter=40 wires=1118633 overused=4307
seed 1r1 (router1):  200000 | ... | 163178 | 2.73  799.46
                     227000 | ... | 160984 | 98.63 2167.72
```

![placement](top_pnr_2_placement.png)

The picture colours each tile by the top-level instance that holds most of
its cells: the engine (red) fills the upper right half of the die around the
block RAM rows (white), the packet path (green) the lower left, and the
eight port slices (yellow) run along the left and right edges and into the
middle.

## 3. Cause and Fix

The receive and USB clocks pass after placement, so the two failing domains
are the ones whose logic grew past the plan: `clk_sys` (the packet path and
register file) and `clk_engine`. The routing stall is taken to be congestion
around the block RAM rows, where 82 % of the block RAMs carry the two 108-bit
table ways, the 144-bit packet buffer and the FIFOs, inside a design at 70 %
of the logic against the 56 % planned; the congestion map was not examined.
The next runs need the packet path's routed paths cut (register stages on the
buffer and egress paths, as in its own out-of-context record), a smaller
register file read multiplexer, and a floorplan that keeps each port slice
next to its own pins and block RAMs.

## 4. Not Checked

No routed timing, hold result, crossing bound, or bitstream exists for the
full device. Seeds 2 and 3 of the release set were not run on this netlist.
