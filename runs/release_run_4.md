# Release Run 4: Commit 7bce7dd

## 1. Setup

Commit 7bce7dd (the fixes of commit d14dbee, and the host command decode
registered in a cycle of its own, the PAUSE match cleared a byte late, the
SDRAM write decoded from its own flops, counter events registered twice
with the counter read request behind them, and the transmit underrun check
in the top-level bench) was cloned into an empty folder with an empty build
folder, and `make release` was run once. The run took 3,998 s (67 minutes)
of wall time. The verdicts of `build/release/steps.txt` are given in the
following table.

| step | result | time s |
|---|---|---|
| synth-pack | pass | 251 |
| netlist-smoke (beside place and route) | pass | 757 |
| release-sim (beside place and route) | FAIL | 2,990 |
| place-route (seeds 1 to 4 side by side) | pass | 2,728 |
| release-check-selfcheck | pass | 7 |
| cdc-selfcheck | pass | 5 |
| io-check-selfcheck | pass | 9 |
| release-check | FAIL | 22 |
| io-check | pass | 22 |
| bitstream | pass | 6 |

The bench `host_port_tb` was not run in this release, and it failed in the
CI run of the same commit, because it still held counter reads to the
bounds from before the third request register. Commit 62e55c2 corrects the
bench alone; the RTL of this run is that of the final commit.

## 2. Netlist

43,081 LUT4, 4,708 CCU2C, 354 TRELLIS_DPR16X4, 39,593 flip-flops and 187
DP16KD; placed, 57,889 of 83,640 logic cells (69 %) and 187 of 208 block
RAMs (89 %).

## 3. Clocks

Every seed routed with no hold violation. The achieved frequencies in MHz
are given in the following table.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | **116.66** | 130.16 | 132.19 | 129.28 |
| `clk_sdram` | 100 | 118.33 | 120.70 | 121.48 | 122.96 |
| `clk_engine` | 50 | 63.82 | 65.79 | 68.76 | 67.27 |
| `u_engine.matrix_clk` (gated) | 50 | 223.76 | 210.61 | 203.54 | 211.64 |
| `sdram_clk_fb` | 100 | 244.80 | 250.69 | 236.57 | 239.18 |
| `rgmii_rxc[0..7]`, lowest | 125 | 165.26 | 146.43 | 155.40 | 146.46 |
| `usb_clkout` | 60 | 119.43 | 110.11 | 94.86 | 105.55 |

The release rule reported `committed seed 1 timing missed, crossings met;
other seeds met 3 of 3; seeds reported 4 of 4`. Seeds 2, 3 and 4 meet
every clock with hold. The crossing check passes on every seed, and the
pad check passes 37 fabric pad pins on every seed.

The path that sets `clk_sys` on seed 1 (8.57 ns) runs from the host
sequencer's state register through four LUTs into the enable of the 64-bit
readout record register and the record count of `host_bridge`. Those 67
flops are enabled together and were placed from column 6 to column 66,
drawn toward the trace readout, so the enable LUT sat at column 28 and the
path took 2.22 and 2.36 ns of routing to reach it and come back. The next
step is a register slice for the record by the trace readout, so that the
record register loads from flops and its enable stays by the sequencer.

## 4. Simulations

Full length on seeds 1 to 3, Verilator 5.046.

| scenario | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| `line_rate_64` (Mpps offered of line rate) | 11.906 of 11.905 | 11.906 of 11.905 | 11.906 of 11.905 |
| `line_rate_1518` | 0.649 of 0.650, pass | 0.649 of 0.650, pass | 0.648 of 0.650, pass |
| `mixed_sizes` | 2.487 of 2.486, pass | 2.375 of 2.378, pass | 2.393 of 2.416, FAIL |
| `worker_loss` | pass | pass | FAIL |
| other 17 top-level scenarios | pass | pass | pass |
| engine testbench, 32 scenarios | 29 pass | 29 pass | 29 pass |

The engine failures are the three stated protocol limits (known issue 3).
`mixed_sizes` on seed 3 offered 99.0 % of line rate against the 99.5 %
check, the pool margin of known issue 5 (run 3 took the same kind of miss
apart). `worker_loss` on seed 3 reports port 6 with 348 frames on the wire
and 347 counted by the MAC, `rx_cut` 1 where 2 were expected, after the
RXC stop of port 6 at 1,450.67 µs. Rerun alone on the same seed, it fails
with the same two errors at the same simulated time on this RTL, with
`mac_rx` as of commit 0ce66b8, and with `mac_counters` and `counter_bank`
as of commit 24150f2, so the receive changes since commit b55ab9d do not
cause it. It was not taken further. The transmit
underrun check stayed quiet in every scenario.

Line coverage of the top-level testbench is 94.7 % (4,189 of 4,422 lines
of `rtl/`), and of the engine testbench 94.5 % (1,688 of 1,787). The
netlist smoke test forwarded 43 requests with no error. The Icarus run
checked 200 µs from 3,208 ns with 0 errors.

## 5. Planted Faults

On the RTL of this commit, every row of the hand-written tables was caught:
top level 10 of 10, buffer 7 of 7, SDRAM and trace 14 of 14, counter bank
10 of 10, shell 12 of 12, and host port 10 of 10 with the bench of commit
62e55c2.

## 6. CI

`bash .ci/run` from a fresh clone of commit 62e55c2 with an empty HOME
passed in 424 s: 20 passed, 0 failed, with the known misses
`trace-tb-stated-loss`, `buffer-tb-misses` and `engine-tb-limits`. It ran
alone on the machine.
