# Release Run 2: Commit b55ab9d

## 1. Setup

Commit b55ab9d (clk_sys attempt 5: local resets for `clock_reset` and the
parser ports, registered host answers, pipelined cfg bus and counter
events, the receive slice after `mac_counters`, the reset tree of the clock
monitors and their stretchers, and the egress reader that starts its next
frame while the release waits) was cloned into an empty folder with an
empty build folder, and `make release` was run once. The run took 4,253 s
(71 minutes) of wall time. The verdicts of `build/release/steps.txt`:

| step | result | time s |
|---|---|---|
| synth-pack | pass | 274 |
| netlist-smoke (beside place and route) | pass | 718 |
| release-sim (beside place and route) | FAIL | 2,400 |
| place-route (seeds 1 to 4 side by side) | pass | 3,911 |
| release-check-selfcheck | pass | 11 |
| cdc-selfcheck | pass | 6 |
| io-check-selfcheck | pass | 9 |
| release-check | FAIL | 21 |
| io-check | pass | 16 |
| bitstream | pass | 5 |

## 2. Netlist

43,861 LUT4, 4,725 CCU2C, 354 TRELLIS_DPR16X4, 38,903 flip-flops and 187
DP16KD; placed, 58,719 of 83,640 logic cells (70 %) and 187 of 208 block
RAMs (89 %).

## 3. Clocks

Every seed routed with no hold violation.

| clock | target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 114.69 | 110.84 | 112.79 | 108.54 |
| `clk_sdram` | 100 | 123.75 | 117.65 | 101.41 | 101.27 |
| `clk_engine` | 50 | 64.59 | 64.24 | 55.04 | 67.19 |
| `u_engine.matrix_clk` (gated) | 50 | 202.14 | 222.27 | 209.73 | 215.01 |
| `sdram_clk_fb` | 100 | 235.46 | 235.57 | 245.22 | 253.10 |
| `rgmii_rxc[0..7]`, lowest | 125 | 112.40 (port 1) | 132.33 | 131.01 | 119.16 (port 1) |
| `usb_clkout` | 60 | 137.53 | 139.88 | 130.48 | 104.20 |

The release rule reported `committed seed 1 timing missed, crossings met;
other seeds met 0 of 3; seeds reported 4 of 4`. The pad check passes 37
fabric pad pins on every seed.

The worst endpoints of seed 1, from the arrival times of nextpnr's detailed
net timings grouped by source line:

| clock | ns | endpoint | source |
|---|---|---|---|
| `clk_sys` | 11.52 | clear of the `run_q` flops of `clock_reset` (5 endpoints) | the base reset combined with a stretcher's `held_q` in a LUT |
| `clk_sys` | 8.72 | `pause_control` write gap, clock enable | one data path |
| `clk_sys` | 8.56 | `host_bridge` registers of line 318, clock enable (15) | the register write strobe through four LUTs |
| `rgmii_rxc[1]` | 10.55 | port 1's receive reset synchronizer, clear | the reset button through a LUT |
| `rgmii_rxc[1]` | 8.90 | `mac_rx` frame state, clock enable | one data path |

The new reset tree of the stretchers thus put logic back on the clears of
the receive domains: `run_q` and the receive reset synchronizers are reached
through LUTs, against the rule of the clock and reset plan that each such
clear is one flop. Run 11 (commit e8bc0e9), before that step, met every
clock on seed 1 (127.37 MHz).

## 4. Simulations

| item | result |
|---|---|
| engine full length, seeds 1 to 3 | 29 pass; the three stated protocol limits (`murphi_late_response_reinsert`, `murphi_pin_wrap_disable`, `murphi_pin_wrap_repin`) fail as listed |
| top level full length, seeds 1 to 3 | 20 of 21 pass on seed 1 (`line_rate_1518`), 20 of 21 on seed 2 (`cable_pull`), 21 of 21 on seed 3 |
| `line_rate_64` | 11.907, 11.906 and 11.906 Mpps against 11.905 |
| `line_rate_1518` | 0.647 (FAIL, below the check at 0.6468), 0.648 and 0.649 Mpps |
| `mixed_sizes` | 2.392 of 2.394, 2.443 of 2.444 and 2.370 of 2.369 Mpps |
| line coverage, top-level testbench | 94.7 % (4,053 of 4,278 lines) |
| line coverage, engine testbench | 94.3 % (1,647 of 1,746 lines) |
| Icarus four-state run | pass, control outputs known from 282 ns |
| netlist smoke test | pass |

`cable_pull` on seed 2 reports two errors: port 5 sent a frame with an
unknown identifier (at 2,669.6 µs), and port 0 lost 5 frames with 4 counted
as port-down drops. It passed on seeds 1 and 3 and in release 1.0, and it
was not taken apart; the egress reader's new start while a release waits
(commit b55ab9d) is the first suspect, since a cable pull flushes frames
of a port that is going down.

![placement of seed 1](release_run_2_placement.png)
