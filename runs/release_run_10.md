# Release Run 10: Commit 6565c5f (Release 2.1 Candidate, Failed)

## 1. Setup

Commit 6565c5f was cloned into an empty folder with an empty build folder,
and `make release` was run once (7,073 s of wall time), beside a CI run of
the same commit and the hand-written planted-fault tables. It adds to
commit 7cbf53a the second record byte slice by the host port's sequencer
and the transmit FIFO's slice by `mac_tx` (design review DR-34). `make
release` exited 2: `release-check` and `top-coverage` were FAIL. Commit
6565c5f is not a release.

## 2. Steps

| step | result | time s |
|---|---|---|
| pins-clocks (diff against e4836d2 empty) | pass | 0 |
| synth-pack | pass | 302 |
| shell-unit, host-tool-sim | pass | 179, 825 |
| netlist-smoke | pass | 1,420 |
| engine-stimulus-seed1 to 3 | pass | 592, 84, 64 |
| engine-xinit-seed1 to 3 | pass | 21, 26, 23 |
| engine-xinit-limits-seed1 to 3, engine-full-seed1 to 3, engine-coverage-runs | known-miss (the four listed protocol cases) | |
| top-short-seed1 to 3 | pass | 506, 518, 424 |
| top-random-seed1 to 3 | pass | 639, 490, 434 |
| top-full-seed1 to 3 | pass | 1,669, 1,022, 1,059 |
| top-stimulus-seed1 | pass | 1,215 |
| place-route (seeds 1 to 4 side by side) | pass (all four routed) | 3,646 |
| release-check-selfcheck, cdc-selfcheck, io-check-selfcheck | pass | 17, 5, 21 |
| release-check | FAIL | 28 |
| io-check | pass (37 fabric pad pins and 66 + 14 delay taps on every seed) | 32 |
| bitstream, lane-check-selfcheck | pass | 6, 59 |
| engine-coverage | pass (95.9 % of 1,883 lines) | 1 |
| top-coverage | FAIL (95.6 % of 4,632 lines) | 1,013 |
| top-icarus | pass | 67 |

`top-coverage` failed on one scenario: in the coverage build at short
length `mixed_sizes` offered 2.336 Mpps against a line rate of 2.356 Mpps
(`ERROR: offered 2.336 Mpps, below line rate 2.356 Mpps: the switch held
its clients back`). The plain build passed `mixed_sizes` at full length on
seeds 1 to 3 in this run. The cause was not looked into (README known
issues 5 and 51).

## 3. Netlist

46,491 LUT4, 5,002 CCU2C, 42,771 flip-flops and 187 DP16KD (45,449 LUT4 in
Release Run 9; the change adds two byte slices per port and one in the host
port, and the rest is the mapping's movement of README known issue 1).

## 4. Clocks

Every seed routed with no hold violation. The achieved frequencies in MHz
are given in the following table, with Release Run 9 in brackets.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | **118.39** (122.67) | 139.39 (130.50) | 127.80 (118.95) | **121.68** (118.86) |
| `clk_sdram` | 100 | 131.48 | **98.47** | 122.40 | 123.30 |
| `clk_engine` | 50 | 62.10 | 69.88 | 65.64 | 61.19 |
| `u_engine.matrix_clk` (gated) | 50 | 219.93 | 208.12 | 195.69 | 216.50 |
| `sdram_clk_fb` | 100 | 249.50 | 253.04 | 233.26 | 245.04 |
| `usb_clkout` | 60 | 156.69 | 143.68 | 105.08 | 141.04 |

`make release-check` reported `committed seed 1 timing missed, crossings
met; other seeds met 1 of 3; seeds reported 4 of 4`. Seed 3 meets every
clock with hold. No path of the host port's reply choice or of a transmit
FIFO sets any seed. The misses:

- Seed 1 (8.45 ns): a `clk_sys` reset branch copy (`g_sys_local[9]`) at
  (52,86) through its LUT at (83,36) into the counter bank's switch event
  register at (61,93), 3.73 and 3.85 ns of route.
- Seed 2 (`clk_sdram`, 10.16 ns): trace control's command data into the
  ring count's carry chain, 2.96 ns of route across 52 columns.
- Seed 4 (8.22 ns): the readout FIFO's fetch decision at (25,16) into its
  block RAM at (78,46), 3.81 ns of route.

![placement of seed 1](release_run_10_placement.png)

## 5. Not Run

The `switch_core` decision match of Release Run 9's seed 4 was not
changed. No further full-device run was made after this one.
