# Full-Device Run 22: USB Outputs in I/O Registers

## 1. Change

Commit 3b18ab2 moves RD#, WR#, OE#, the eight USB data outputs and their
enables into output registers of their I/O cells (I/O budget, section 5),
because the release run of commit aa820af failed `make release-io` on seed
1 with a data output 4.23 ns from its fabric flop (design review DR-37). The
same commit passes the root of each `rst_sys_n` copy from `rpc_switch_top`
to `clock_reset` as a parameter and gives each port's MAC events in the
counter bank one register vector; neither changes the logic.

## 2. Setup

`make pack-top` (pad flop check on the 8 I, 8 T and 3 strobe outputs, reset
copy check, lane check: pass) and `make pnr-seeds`, seeds 1 to 4 side by
side, beside the top-level short list, its random-start list and the host
tool against the simulated switch. The packed netlist has 62,033
TRELLIS_COMB and 42,711 TRELLIS_FF; SIOLOGIC use went from 49 to 52 cells
(RD#, WR#, OE#). Router1 took 2,017, 1,531, 3,608 and 1,557 s.

## 3. Result

Seeds 1, 2 and 4 meet every clock with no hold violation
(`scripts/timing_check.py`); seed 3 misses `clk_sys`. Crossings
(`scripts/cdc_check.py`), pad paths (`scripts/io_check.py`: 18 fabric pad
pins, none of them USB, 0 failed) and delay taps (`scripts/tap_check.py`:
66 delayed and 14 undelayed inputs) pass on seeds 1, 2 and 4; the pad path
check passes on seed 3 as well. The achieved frequencies in MHz are given
in the following table.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 129.05 | 126.84 | **119.90** | 137.63 |
| `clk_sdram` | 100 | 104.93 | 119.37 | 123.03 | 116.36 |
| `clk_engine` | 50 | 68.08 | 65.84 | 66.08 | 56.38 |
| `rgmii_rxc[0..7]`, lowest | 125 | 136.71 | 136.13 | 152.88 | 157.31 |
| `usb_clkout` | 60 | 114.67 | 110.23 | 100.80 | 104.69 |

The worst `clk_sys` path of each seed:

- seed 1 (7.75 ns, 6.09 of route): from the engine link's response flops at
  (116,2) through seven LUTs to the host bridge's reply slice at (62,3).
- seed 2 (7.88 ns, 6.59 of route): from the switch MAC address register at
  (91,45), which all eight ports read, 4.67 ns of route across 68 columns
  to port 1's PAUSE frame byte choice at (23,75), then four LUTs.
- seed 3 (8.34 ns): the read side of the USB receive FIFO
  (`u_usb.u_rx_fifo`) at (103-111, 4-6), by the USB pads, drives the clock
  enable of its block RAM, which the placer put at (55,70): 4.86 ns of route
  after three LUTs.
- seed 4 (7.27 ns): from an engine link flop to the host bridge's write
  flop.

`clk_sdram` on seed 1 (9.53 ns) is a path of ten LUTs inside the SDRAM
controller's command choice, all within a few tiles.

## 4. What followed

Commit ed63c0d gives each port a register of its own for the MAC address,
the cause on seed 2. Its message says that seed 3 had stalled in the router
and was stopped after 90 minutes; that was wrong. Router1 went on with
about 12,000 arcs left for some 60,000 iterations and then finished after
3,608 s, about 68 minutes after the start, and seed 3 was judged on its
timing as above. The cause on seed 3 was found only after the release run
of commit ed63c0d had started and is not changed in it: with the FIFO's
RAM_STAGE option, which `trace_readout` uses, the block RAM reads on every
edge and its clock enable leaves the path. The placement picture of this
run was not kept.
