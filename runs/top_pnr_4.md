# Full-Device Run 4: Packet Path Register Stages

## 1. Setup

The netlist of commit a70cb05 was synthesized with `make synth-top` (41,069
LUT4, 3,950 CCU2C, 34,537 flip-flops, 172 DP16KD) and placed and routed on
seeds 1 to 4 side by side with `make pnr-seeds`, whose router is now router1.
Against run 3 this netlist adds the packet path's register stages
(`runs/packet_path_timing_1.md`) and the PHY set-up over MDIO. The timing
and crossing checks ran on every seed through `make release-check`, and
`ecppack --compress` on seed 1.

## 2. Result

Every seed routed, in 17 to 26 minutes of router1, each with 53,541 of
83,640 logic cells (64 %), 34,537 flip-flops and 172 of 208 block RAMs. The
routed maximum frequency of each clock is given in the following table,
with run 3's range for comparison.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 | run 3, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| `clk_sys` | 125 | 86.89 | 93.10 | 89.37 | 88.87 | 81.59 to 84.68 |
| `clk_engine` | 50 | 56.87 | 68.78 | 65.95 | 64.15 | 57.36 to 61.51 |
| `u_engine.matrix_clk` (gated) | 50 | 224.01 | 214.64 | 222.87 | 203.62 | 206.19 to 228.68 |
| `rgmii_rxc[0..7]` | 125 | 132.33 to 169.55 | 129.99 to 171.67 | 136.17 to 162.07 | 137.87 to 162.23 | 129.20 to 167.59 |
| `usb_clkout` | 60 | 144.36 | 136.80 | 141.52 | 131.94 | 114.69 to 144.57 |

No seed reports a hold violation, and the paths between `clk_engine` and
its gated `matrix_clk` stay within their bound of 19 ns (at most 10.58 ns).
`clk_sys` still misses 125 MHz on every seed. Its critical path keeps the
same shape as in run 3, from a MAC transmitter's byte count through the
egress queue's send logic, now 10.74 to 11.50 ns with 8.0 to 8.8 ns of
routing:

```
seed 2  g_port[6].u_mac_tx.count_q -> u_switch_core.g_egress[6].u_queue.byte_last
        2.73 ns logic, 8.01 ns routing
```

The `clk_engine` paths end in the decision register, the view of the table
row and the write record, 14.5 to 17.6 ns, of which 11.8 to 15.2 ns is routing. Seed
1's bitstream packs to 1,557,940 bytes.

![placement](top_pnr_4_placement.png)

The picture (seed 2) shows the same arrangement as run 3: the engine in the
upper half, the packet path in the lower half and the port slices along the
edges.

## 3. Crossings

`make release-check` ran the timing and crossing checks on all four seeds.
No seed has an unlisted crossing, and every seed fails on the reset bridges
from `clk_sys` into the receive domains alone, against their bound of 8 ns.

| seed | reset bridges over the bound | worst ns |
|---|---|---|
| 1 | 6 (ports 0 to 3, 6, 7) | 12.14 |
| 2 | 4 (ports 0 to 3) | 11.79 |
| 3 | 8 | 13.74 |
| 4 | 6 (ports 0 to 3, 6, 7) | 13.26 |

The committed seed meets no target, so the release check ends with
`committed seed met: 0`.

## 4. Cause and Fix

The register stages raised `clk_sys` by 5 to 10 MHz in the full device,
against about 40 MHz out of context, because the remaining paths start in
the port slices at the die edges and end in the shared egress logic in the
lower middle. The next fix is to move the transmit byte count and the send
handshake into a register stage on each side of that distance, so that no
path of `clk_sys` crosses half the die in one cycle.

## 5. Not Checked

The netlist smoke test was not run on the routed netlist.
