# Full-Device Run 6: Trace Path, SDRAM Controller and Shared Buffer

## 1. Setup

The netlist of commit 007ad23 was synthesized with `make synth-top` (42,342
LUT4, 4,663 CCU2C, 353 TRELLIS_DPR16X4, 37,575 flip-flops, 187 DP16KD, no
multiplier) and placed and routed on seeds 1 to 4 side by side with
`make pnr-seeds` (static placer, router1). Against run 4 this netlist adds
the SDRAM controller with its returned-clock I/O, trace capture, the
shared buffer of 1,024 pages with linked egress queues and credited
transmit FIFOs, and the run flops of the receive and USB reset bridges.
The timing and crossing checks of `make release-check` were run by hand on
copies of the four seeds, with the crossing check of commit cb21ba3.

## 2. Result

Every seed routed, each with 57,034 of 83,640 logic cells (68 %) and 187 of
208 block RAMs. The routed maximum frequency of each clock is given in the
following table.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 87.89 | 84.18 | 88.33 | 84.45 |
| `clk_sdram` | 100 | 84.47 | 81.88 | 84.36 | 86.99 |
| `clk_engine` | 50 | 69.29 | 69.75 | 69.25 | 70.26 |
| `u_engine.matrix_clk` (gated) | 50 | 223.06 | 228.10 | 210.39 | 225.17 |
| `sdram_clk_fb` | 100 | 252.14 | 249.25 | 246.43 | 252.40 |
| `rgmii_rxc[0..7]` | 125 | 142.47 to 167.25 | 139.14 to 165.67 | 134.92 to 156.69 | 137.23 to 162.00 |
| `usb_clkout` | 60 | 105.63 | 86.30 | 127.68 | 127.53 |

No seed reports a hold violation, and the paths between `clk_engine` and
`matrix_clk` stay within their 19 ns bound. `clk_sys` and `clk_sdram` miss
on every seed.

On seeds 1, 3 and 4 the worst `clk_sys` path stays inside one port slice,
from the MAC transmitter's byte count through the PAUSE byte decode and the
frame byte select into the CRC, fourteen LUT levels:

```
seed 3  g_port[2].u_mac_tx.count_q -> g_port[2] CRC register   11.32 ns, 2.92 ns logic
seed 2  u_host_bridge.host_timeout_q -> u_usb.u_tx_fifo block RAM   11.88 ns, 1.83 ns logic
```

The seed 2 path crosses the die from the host bridge to the USB transmit
FIFO's block RAM, which the placer put at the far side. The `clk_sdram`
paths run through trace capture's arm, stop and readout decisions (seeds 1
to 3, up to 12.21 ns) and from the controller's bank state into the ring
writer (seed 4). A seed 1 run of commit 80f85dc, without the shared buffer,
had reached 82.65 MHz on `clk_sys` and 84.53 MHz on `clk_sdram`.

![placement](top_pnr_6_placement.png)

The picture (seed 3) shows the engine (red) in the upper part, the packet
path (green) in the lower part, the port slices (yellow) at the left and
right edges and trace capture (blue) under the SDRAM bank at the top left.

## 3. Crossings

The crossing check passes on seeds 1 and 3. Seeds 2 and 4 fail on one
reset bridge each, the source-side reset of a pause crossing, whose
`rst_sys_n` input comes over the high-fanout shell reset net:

| seed | endpoint | arrival ns | bound ns |
|---|---|---|---|
| 2 | `g_port[0].u_pause_crossing.u_src_reset` | 8.01 | 7.71 |
| 4 | `g_port[1].u_pause_crossing.u_src_reset` | 7.72 | 7.71 |

Before commit cb21ba3 the check also failed on every seed on the readout
FIFO, whose 36-bit block RAM read was taken for a `clk_sdram` launch, and on
the returned-clock reset bridge, whose routed bound it read from the
negative-edge line of the log.

## 4. Fixes that followed

- The MAC transmitter looks the PAUSE byte up one count ahead (commit
  cff5554).
- Trace capture has register stages on its `clk_sdram` decisions (commit
  d967bbc, 120.98 to 130.86 MHz out of context).
- The packet buffer reads through the block RAM output register and the
  parser's slot select is split (commit 7d25643, `switch_core` alone 145.60
  to 156.03 MHz).

Run 7 routes the netlist with these changes. The pause-crossing reset bridges
and the host-bridge path to the USB FIFO are not changed yet.

## 5. Not run

No bitstream was packed from this run, and the placement picture is of
seed 3 only.
