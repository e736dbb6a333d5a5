# Release Run 3: Commit d14dbee

## 1. Setup

Commit d14dbee (a cfg bus stage in each block, the `mac_rx` byte path on
its own enable, the host reply payload loaded from strobe flops, reset
copies cleared from active-high root flops, and the egress reader's spare
release register) was cloned into an empty folder with an empty build
folder, and `make release` was run once. The run took 4,316 s (72
minutes) of wall time. The verdicts of `build/release/steps.txt` are given
in the following table.

| step | result | time s |
|---|---|---|
| synth-pack | pass | 239 |
| netlist-smoke (beside place and route) | pass | 967 |
| release-sim (beside place and route) | FAIL | 3,110 |
| place-route (seeds 1 to 4 side by side) | pass | 2,511 |
| release-check-selfcheck | pass | 7 |
| cdc-selfcheck | pass | 4 |
| io-check-selfcheck | pass | 8 |
| release-check | FAIL | 18 |
| io-check | pass | 18 |
| bitstream | pass | 5 |

## 2. Netlist

43,762 LUT4, 4,711 CCU2C, 354 TRELLIS_DPR16X4, 39,316 flip-flops and 187
DP16KD; placed, 58,584 of 83,640 logic cells (70 %) and 187 of 208 block
RAMs (89 %).

## 3. Clocks

Every seed routed with no hold violation. The achieved frequencies in MHz
are given in the following table.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 122.90 | 125.22 | 115.78 | 116.23 |
| `clk_sdram` | 100 | 117.21 | 106.03 | 120.71 | 91.86 |
| `clk_engine` | 50 | 55.45 | 62.38 | 60.03 | 66.65 |
| `u_engine.matrix_clk` (gated) | 50 | 218.63 | 212.22 | 228.89 | 219.68 |
| `sdram_clk_fb` | 100 | 257.47 | 240.38 | 256.87 | 244.74 |
| `rgmii_rxc[0..7]`, lowest | 125 | 125.22 (port 0) | 121.73 (port 0) | 131.54 | 133.89 |
| `usb_clkout` | 60 | 118.40 | 127.23 | 101.95 | 93.21 |

The release rule reported `committed seed 1 timing missed, crossings met;
other seeds met 0 of 3; seeds reported 4 of 4`. The crossing check passes
on every seed, and the pad check passes 37 fabric pad pins on every seed.

Against the run of commit b55ab9d (114.69, 110.84, 112.79 and 108.54 MHz)
every seed gained 3.4 to 14.4 MHz on `clk_sys`, and no path of the four
kinds fixed in d14dbee is critical any more. The paths that set the
missed figures, from the critical path of each seed's `report.json`:

| seed | clock | ns | from | to |
|---|---|---|---|---|
| 1 | `clk_sys` | 8.14 | host sequencer flop | reply registers' clock enable, through the opcode, length and address checks (8 LUT levels) |
| 3 | `clk_sys` | 8.64 | host sequencer flop | reply slice clock enable, through the same checks and the register file's write strobe |
| 4 | `clk_sys` | 8.60 | port 2 receive FIFO output | `mac_counters` byte count, good-frame decode across 30 columns |
| 2 | `rgmii_rxc[0]` | 8.22 | `mac_rx` byte count | PAUSE match clock enable, 10 LUT levels |
| 4 | `clk_sdram` | 10.89 | SDRAM request register | write data clock enable (66 flops), through the whole command decision |

Commit 24150f2 takes the first, second, fourth and fifth kinds apart: the
host checks are registered in a decode cycle, a PAUSE byte mismatch clears
the match a cycle later, and the SDRAM write is decoded from its own four
flops. The `mac_counters` path of seed 4 is not changed.

## 4. Simulations

Full length on seeds 1 to 3, Verilator 5.046.

| scenario | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| `line_rate_64` (Mpps offered of line rate) | 11.905 of 11.905 | 11.905 of 11.905 | 11.905 of 11.905 |
| `line_rate_1518` | 0.649 of 0.650, pass | 0.648 of 0.650, pass | 0.649 of 0.650, pass |
| `mixed_sizes` | 2.436 of 2.436, pass | 2.398 of 2.400, pass | 2.320 of 2.354, FAIL |
| other 18 top-level scenarios | pass | pass | pass |
| engine testbench, 32 scenarios | 29 pass | 29 pass | 29 pass |

The three engine failures on every seed are the stated protocol limits
(`murphi_late_response_reinsert`, `murphi_pin_wrap_disable`,
`murphi_pin_wrap_repin`, known issue 3). `cable_pull` passes on all three
seeds with the spare release register. `mixed_sizes` on seed 3 offered
98.6 % of line rate against the 99.5 % check. The seed's traffic differs
from earlier runs (line rate 2.354 against 2.369 Mpps), because the new
register and reset latencies shift the draw.

Line coverage of the top-level testbench is 94.8 % (4,136 of 4,363 lines
of `rtl/`), and of the engine testbench 94.4 % (1,659 of 1,758). The
netlist smoke test forwarded 43 requests with no error. The Icarus run
checked 200 µs from 3,208 ns with 0 errors.

## 5. `mixed_sizes` on Seed 3

Counters added for one run outside the repository (reader waits, PAUSE
causes, queue and pool levels) show that the egress reader's spare release
register held no start on seed 3: no reader had a frame waiting while its
spare was full, on any port. The clients were held off by PAUSE instead.
The queues of egress ports 6 and 1 reached 257 and 220 pages, their wires
were busy for the whole traffic window, and the shared pool reached 575 of
624 pages, so the pause threshold fell to 98 pages and three more ports
were paused by the pages they had received. The paused time adds up to
1.43 % of the port time, against a shortfall of 1.44 %. On seeds 1 and 2
the pool peaked at 456 and 454 pages and no port was paused. The overload
flag that steers new sessions was on for most of the run on every port, so
it could not move load off ports 1 and 6.

A release queue of three entries in place of the spare gave the same
figures line for line. The miss is the pool margin of known issue 5 and
stays listed there.

| seed | pool peak (pages) | lowest threshold | ports paused | offered of line rate |
|---|---|---|---|---|
| 1 | 456 | 336 | 0 | 2.436 of 2.436 |
| 2 | 454 | 340 | 0 | 2.398 of 2.400 |
| 3 | 575 | 98 | 5 | 2.320 of 2.354 |

## 6. Not Run

The planted-fault tables of the top level, buffer and SDRAM benches were
not run on this commit. The shell table was run on it (12 of 12 caught),
and the host port table on commit 24150f2.
