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

The path that sets each missed clock's frequency, from the critical path
of each seed's `report.json`:

| seed | clock | ns | from | to |
|---|---|---|---|---|
| 1 | `clk_sys` | 8.72 | `worker_table` write hit | `pause_control` write gap, clock enable |
| 2 | `clk_sys` | 9.02 | `clock_reset` system reset synchronizer | port 5's receive reset synchronizer, clear, through a LUT |
| 3 | `clk_sys` | 8.87 | `host_bridge` register write | `host_bridge` reply slice, clock enable |
| 4 | `clk_sys` | 9.21 | `host_bridge` register write | `host_bridge` reply slice, clock enable |
| 1 | `rgmii_rxc[1]` | 8.90 | port 1 `rgmii_io` receive error flag | `mac_rx` frame state, clock enable |
| 4 | `rgmii_rxc[1]` | 8.39 | port 1 `rgmii_io` receive error flag | `mac_rx` frame state, clock enable |

So the misses are spread over three kinds of path: data paths from one unit
into another unit's clock enable (worker table into pause control), the host
bridge's reply slice, whose clock enable still takes the register write
strobe through LUTs, and one reset synchronizer clear reached through a LUT
in `clock_reset`. The receive miss of port 1 is the `mac_rx` clock enable
that the frame length flag of commit 728062f was meant to shorten. Which of
these commit 69d182c made longer was not taken apart: the seeds place
differently, and run 11 (commit e8bc0e9), before commits 728062f and
69d182c, met every clock on seed 1 (127.37 MHz) and reached 114.39 to
120.13 MHz on seeds 2 to 4.

The arrival times of nextpnr's detailed net timings also show later
endpoints that do not set these frequencies: the reset pin through a LUT,
together with the PLL lock, into the clears of `clock_reset`'s
synchronizers (11.52 ns on seed 1) and into the monitors' pin reset
synchronizers (10.55 ns). They start at an input pad, so they are the
asynchronous assertion of the hard reset, which the clock and reset plan
does not time against a clock period.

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
