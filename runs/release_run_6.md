# Release Run 6: Commit e4836d2

## 1. Setup

Commit e4836d2 was cloned into an empty folder with an empty build folder,
and `make release` was run once. The run took 3,742 s (62 minutes) of wall
time. For its last 15 minutes it shared the machine with `bash .ci/run`
on the same commit. The verdicts of `build/release/steps.txt` are given in
the following table.

| step | result | time s |
|---|---|---|
| synth-pack | pass | 265 |
| netlist-smoke (beside place and route) | pass | 760 |
| release-sim (beside place and route) | FAIL | 2,717 |
| place-route (seeds 1 to 4 side by side) | pass | 2,455 |
| release-check-selfcheck | pass | 9 |
| cdc-selfcheck | pass | 5 |
| io-check-selfcheck | pass | 10 |
| release-check | pass | 23 |
| io-check | pass | 19 |
| bitstream | pass | 5 |

`release-sim` fails on the three engine cases of the stated protocol limits
alone (section 4).

## 2. Netlist

44,090 LUT4, 4,729 CCU2C, 354 TRELLIS_DPR16X4, 39,954 flip-flops and 187
DP16KD; placed, 58,964 of 83,640 logic cells (70 %) and 187 of 208 block
RAMs (89 %). The netlist is byte for byte that of run 16.

## 3. Clocks

Every seed routed with no hold violation. The achieved frequencies in MHz
are given in the following table.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 132.29 | **113.88** | 127.57 | **122.50** |
| `clk_sdram` | 100 | 119.96 | 110.41 | 118.78 | 107.08 |
| `clk_engine` | 50 | 68.37 | 67.20 | 62.96 | 65.29 |
| `u_engine.matrix_clk` (gated) | 50 | 218.25 | 210.79 | 207.21 | 220.36 |
| `sdram_clk_fb` | 100 | 233.92 | 242.31 | 230.15 | 244.02 |
| `rgmii_rxc[0..7]`, lowest | 125 | 157.98 | 137.53 | 153.44 | 125.93 |
| `usb_clkout` | 60 | 150.42 | 142.61 | 117.58 | 105.36 |

The release rule reported `committed seed 1 timing met, crossings met;
other seeds met 1 of 3; seeds reported 4 of 4`. Seeds 1 and 3 meet every
clock with hold. The crossing check passes on every seed (run by hand on
seeds 2 to 4 after the release), and the pad check passes 37 fabric pad
pins on every seed, the USB outputs and enables within 2.58 ns against
2.97. Seeds 2 and 4 are set by the read side of the trace readout FIFO
(`runs/top_pnr_16.md`, known issue 28).

![placement of seed 1](release_run_6_placement.png)

## 4. Simulations

Full length on seeds 1 to 3, Verilator 5.046.

| scenario | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| `line_rate_64` (Mpps offered of line rate) | 11.907 of 11.905 | 11.906 of 11.905 | 11.906 of 11.905 |
| `line_rate_1518` | 0.649 of 0.650 | 0.649 of 0.650 | 0.648 of 0.650 |
| `mixed_sizes` | 2.405 of 2.405 | 2.462 of 2.467 | 2.349 of 2.351 |
| other 19 top-level scenarios, `trace_readout_cut` and `worker_loss` among them | pass | pass | pass |
| engine testbench, 32 scenarios | 29 pass | 29 pass | 29 pass |

Every top-level scenario passes on every seed. The engine failures are the
three stated protocol limits (`murphi_late_response_reinsert`,
`murphi_pin_wrap_disable`, `murphi_pin_wrap_repin`, known issue 3). In
`worker_loss` the workers were marked down 0.6 to 12.2 µs after in-band
link loss and 16.2 to 16.3 µs after an RXC stop.

Line coverage of the top-level testbench is 94.9 % (4,181 of 4,407 lines
of `rtl/`), and of the engine testbench 94.4 % (1,684 of 1,784). The
netlist smoke test forwarded 43 requests with no error. The Icarus run
checked 200 µs from 3,208 ns with 0 errors.

## 5. Planted Faults

Run outside the release on the RTL of this commit: top level 15 of 15
(`make top-tb-selfcheck`), buffer 7 of 7. Host port 10 of 10 and SDRAM
and trace 15 of 15 were run on the final `host_bridge`, `sdram_controller`
and trace files. Shell 13 of 13 was run on the RTL of run 14, which lacks
only the clear of the operation slice in `rpc_switch_top`. The counter
bank table (10 of 10) was last run on commit 7bce7dd, and
`counter_bank.sv` is unchanged since.

## 6. CI

`bash .ci/run` from a fresh clone of commit e4836d2, with an empty HOME and
a bare environment, passed in 469 s: 20 passed, 0 failed, with the known
misses `trace-tb-stated-loss`, `buffer-tb-misses` and `engine-tb-limits`.
It shared the machine with the last 15 minutes of this release run.
