# Release Run 9: Commit 7cbf53a (Release 2.1 Candidate, Failed)

## 1. Setup

Commit 7cbf53a was cloned into an empty folder with an empty build folder,
and `make release` was run once, beside the hand-written planted-fault
tables of the SDRAM and trace, host port and counter bank benches. It holds
the registered host side of `trace_link` and the fill records taken by the
registered take (design review DR-31), which answer the worst paths of the
release run of commit b620bd9 (`runs/release_run_8.md`). Before it, that
change and the commit before it were each routed on the whole device outside
a release (section 5).

The release rule failed on the committed seed, so commit 7cbf53a is not a
release. The run was stopped once the next change was ready, so the steps
still running then have no verdict (section 2).

## 2. Steps

| step | result | time s |
|---|---|---|
| pins-clocks | pass | 0 |
| synth-pack | pass | 269 |
| shell-unit | pass | 132 |
| host-tool-sim | pass | 642 |
| netlist-smoke | pass | 979 |
| engine-full-seed1 to 3 | known-miss (the four listed protocol cases) | 233, 98, 112 |
| engine-stimulus-seed1 to 3 | pass | 444, 84, 71 |
| engine-xinit-seed1 to 3 | pass | 28, 24, 20 |
| engine-xinit-limits-seed1 to 3 | known-miss (the four listed cases) | 4, 4, 3 |
| top-short-seed1 to 3 | pass | 542, 479, 437 |
| top-random-seed1 to 3 | pass | 718, 645, 772 |
| top-full-seed1, top-full-seed2 | pass | 1,784, 1,207 |
| place-route (seeds 1 to 4 side by side) | pass (all four routed) | 3,447 |
| release-check-selfcheck, cdc-selfcheck, io-check-selfcheck | pass | 27, 10, 31 |
| release-check | FAIL | 40 |
| io-check | pass | 44 |
| bitstream | pass | 10 |
| lane-check-selfcheck | pass | 68 |
| top-full-seed3, top-stimulus-seed1, engine-coverage-runs, engine-coverage, top-coverage, top-icarus | stopped before a verdict | |

`pins_clocks_diff.txt` is empty: the LPF and `flow/clocks.txt` equal those
of commit e4836d2.

## 3. Netlist

45,449 LUT4, 5,004 CCU2C, 42,584 flip-flops and 187 DP16KD, against 46,411
LUT4 and 42,519 flip-flops in the run of commit b620bd9. The 962 LUT4 fewer
are more than the change itself, which adds registers and takes logic out
of the fill path; the mapping's own movement of README known issue 1.

## 4. Clocks

Every seed routed with no hold violation. The achieved frequencies in MHz
are given in the following table, with the run of commit b620bd9 in
brackets.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | **122.67** (123.14) | 130.50 (119.18) | **118.95** (108.50) | **118.86** (119.10) |
| `clk_sdram` | 100 | 119.33 | 120.38 | 109.78 | 128.02 |
| `clk_engine` | 50 | 67.28 | 63.03 | 58.20 | 61.04 |
| `u_engine.matrix_clk` (gated) | 50 | 217.44 | 214.73 | 220.31 | 208.16 |
| `sdram_clk_fb` | 100 | 262.61 | 246.06 | 256.61 | 252.08 |
| `rgmii_rxc[0..7]`, lowest | 125 | 140.49 | 139.86 | 132.91 | 154.42 |
| `usb_clkout` | 60 | 109.88 | 135.32 | 144.99 | 139.14 |

`make release-check` reported `committed seed 1 timing missed, crossings
met; other seeds met 1 of 3; seeds reported 4 of 4`. The crossing check
passes on every seed, and `make release-io` passes 37 fabric pad pins and
the delay taps of 66 delayed and 14 undelayed inputs on every seed.

No path between the host port and trace capture sets any seed. The three
misses are three other paths:

- Seed 1 (8.15 ns): the host port's sequencer decode, placed by the USB
  pins, into the reply slice's input choice, which was placed 39 columns
  away by the byte slice of the trace records (2.40 ns of route), since
  the record byte is one of the choice's inputs:

  ```
  routing   2.40   4.73 ... [88, 2] -> ... [49, 11]
  routing   0.79   8.15 u_host_bridge.u_record_slice ... [48, 6] -> u_host_bridge.u_reply_slice.in_data ... [48, 11]
  ```

- Seed 3 (8.41 ns): port 3's transmit FIFO, placed 41 rows from its
  `mac_tx`, with the read decided in `mac_tx` from the FIFO's output and
  back into the FIFO's read logic in one cycle (2.36 and 2.78 ns of
  route):

  ```
  routing   2.36   5.15 g_port[3].u_tx_fifo ... [6, 4] -> g_port[3].u_mac_tx.start_pause_LUT4_Z [7, 45]
  routing   2.78   8.11 g_port[3].u_mac_tx.start_pause_LUT4_Z [7, 45] -> g_port[3].u_tx_fifo ... [6, 4]
  ```

- Seed 4 (8.41 ns): `switch_core`'s LUT RAM of the operations in flight
  read at `out_rd` into the decision match and the pop, and back to the
  read pointer (2.11 ns of route among 1.05 to 1.19 ns routes), the path
  that full-device run 18 named.

Seed 2 is set by a reset branch copy, flop to flop across the die (6.98 ns
of route, 7.66 ns).

![placement of seed 1](release_run_9_placement.png)

## 5. Runs Before This One

Commit 38056e6 (the RTL of b620bd9) on seeds 1 and 3 reproduced 123.14 and
108.50 MHz. On seed 3 the worst path was a loop inside `trace_link`: the
slice's room flag, placed by the host port's ready, into the fill branch of
the record take, placed 61 columns away by the readout FIFO, and back
(2.24 and 3.21 ns of route, 9.22 ns). On seed 1 it was `trace_link`'s
owed-record flags through eight LUTs of the host port's sequencer, whose
trace answer came straight from `trace_link`'s state. The registered host
side alone (the work tree of commit bec9f01 without the fill take and with
the register file's fields still loaded on its own enable) gave 85.84,
139.53 and 126.57 MHz on seeds 1 to 3; seed 1 was set by port 0's receive
FIFO write pointer's Gray to binary chain, its LUTs placed alternately at
two sites 16 rows apart (11.65 ns), which no other run has shown, and seed
3 by the register file's trace access enable, placed by trace capture's new
input registers. The fields now go to trace capture straight from the host
port's registers, and seed 4 of that run was stopped.

## 6. What Follows

The host port passes the record bytes through a second slice by its
sequencer, so that both inputs of the reply choice are flops on that side,
and each port's transmit FIFO passes its output through a two-entry slice
by `mac_tx`. The out_mem read of seed 4 is not changed in the next run.
