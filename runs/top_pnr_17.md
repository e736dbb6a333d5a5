# Full-Device Run 17: Counter Events, Counter Sample, SDRAM Reset Copy

## 1. Cause and Change

In the release run of commit b6af813 (`runs/release_run_7.md`) seeds 3 and 4
missed on three long routes. On seed 3 the drop count of `switch_core` was
decoded by port and cause after the counter bank's input register, which the
placer put beside `switch_core`, so the decoded increment crossed 67 columns
to the adders of port 2 (5.10 ns of route, 8.71 ns in all). On seed 4 the
bank chose the visited port's sample through an 8:1 multiplexer whose first
level lay beside the samples and whose select came from the bank's core
(3.32 and 3.19 ns of route, 8.03 ns). On seed 3 the `clk_sdram` synchronizer
released the SDRAM PHY's CS# flop, which is clocked on the falling edge, over
3.40 ns of route (5.05 ns against a half period of 5.00).

The changes, in this work tree:

* `counter_bank`: the events of `switch_core` are decoded into a register of
  each port and pass a second one beside the port's adders, so every event
  is added with the same delay from its source as a MAC event. The
  scanner's position is also kept one-hot over all 128 words. Each port's
  sample is zero unless the scanner is on that port, and the visit merges
  the eight samples with an OR. No cycle is added to a read, which is still
  answered 9 to 136 cycles after `reg_valid` (interface specification,
  section 3.2).
* `clock_reset`: the `clk_sdram` synchronizer drives an active-high root
  flop, which clears two kept copies, one for the SDRAM controller and PHY
  (`rst_sdram_phy_n`) and one for trace capture (`rst_sdram_n`). Both leave
  reset on the second edge after the synchronizer (clock and reset plan,
  section 3.7).

## 2. Setup

`make synth-top pack-top` and then `make pnr-seeds` in the work tree, the
engine out-of-context run beside it on a host with a load of 15 to 19. Other
changes to `rtl/shell` that land beside this one are not in these figures.

| cells | release 2.0 (b6af813) | run 17 |
|---|---|---|
| LUT4 | 46,319 | 46,359 |
| CCU2C | 5,002 | 5,008 |
| flip-flops | 42,071 | 42,286 |
| DP16KD | 187 | 187 |

The reset copy check passes with the two new copies:

```
reset_copy_check: sdram_local_q: 2 copies on 2 nets (line 378), fanout [8, 28], root fanout [2]
reset_copy_check: every copy kept
```

## 3. Result

No seed meets every clock. Seed 2 did not finish routing. Its router stayed
at about 175,800 of 274,686 arcs from 20 to 39 minutes into routing, at up
to 118 s per 1,000 arcs, and it was stopped there. The other seeds routed
with no hold violation. The achieved frequencies in MHz are given in the
following table (release 2.0 in brackets).

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | **112.94** (126.77) | not routed (127.47) | **124.73** (114.85) | 127.88 (124.50) |
| `clk_sdram` | 100 | 117.36 (118.62) | not routed (117.80) | 114.72 (98.91) | 116.29 (110.12) |
| `clk_engine` | 50 | 69.07 | not routed | 65.09 | 63.88 |
| `u_engine.matrix_clk` | 50 | 214.18 | not routed | 227.58 | 220.36 |
| `sdram_clk_fb` | 100 | 252.91 | not routed | 235.35 | 240.04 |
| `rgmii_rxc[0..7]`, lowest | 125 | 146.48 | not routed | 151.45 | **101.77** |
| `usb_clkout` | 60 | 120.70 | not routed | 113.75 | 124.22 |

`scripts/timing_check.py` fails seeds 1 and 3 on `clk_sys` and seed 4 on
`rgmii_rxc[0]`, and reports no hold violation on any of them. The crossing
and pad checks were not run.

The three paths of the release run are gone. The worst arrivals at their
endpoints are given in the following table, in ns.

| endpoint | release 2.0, seeds 1 / 3 / 4 | run 17, seeds 1 / 3 / 4 |
|---|---|---|
| counter bank adders and samples | 7.42 / 8.71 / 8.03 | 7.06 / 6.56 / 6.76 |
| visit count of the counter bank | 7.05 / 7.64 / 8.03 | 6.04 / 5.68 / 4.77 |
| CS# flop clear, half period | not listed / 5.05 / not listed | 2.37 / 1.37 / 1.65 |

## 4. New Worst Paths

Seed 1 is set by the read side of the trace readout in `trace_link` (known
issue 28): the slice room flag passes the take and load decisions, and the
load net runs 48 columns out and 57 back.

```
Info:    routing  2.16  4.86 Net u_trace.u_link.load_LUT4_Z_D[0] (74,16) -> (26,18)
Info:    routing  3.02  8.06 Net u_trace.u_link.load (26,18) -> (83,9)
Info: 1.29 ns logic, 7.56 ns routing
```

The USB receive FIFO's advance (8.40 ns) comes next on seed 1. Seed 3 misses
by 0.02 ns inside the parser's port 5 in `switch_core`: its input buffer was
placed toward the port slice and its busy flags toward the core, 37 columns
apart, and the accept decision crosses twice.

```
Info:    routing  2.88  3.28 Net u_switch_core.u_parser.g_port[5].accept_byte_LUT4_Z_B[1] (100,63) -> (63,80)
Info:    routing  2.71  6.87 Net ... (63,80) -> (101,63)
Info: 1.12 ns logic, 6.90 ns routing
```

Seed 4 meets `clk_sys` and misses `rgmii_rxc[0]` on the write side of port
0's receive FIFO, where the synchronized read pointer passes six LUTs spread
over 17 columns and 22 rows (9.83 ns, 8.17 ns of it route). Its `clk_sys`
worst path is the reset copy of the first egress reader, whose inverter was
placed 58 rows from the copy (7.82 ns).

## 5. Not Checked

Seed 2 gave no figure. The crossing check, the pad path check and the
placement picture were not made for this run. On this RTL `make host-test
host-bank-test` (seeds 1 to 4), `clock_reset_tb` and `make top-tb-short`
(16 of 16 scenarios, seed 1) pass, and the bank's planted faults are caught
(10 of 10). The new clk_sdram copy check of `clock_reset_tb` was seen to fail
on copies that stay set in reset.
