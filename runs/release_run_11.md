# Release Run 11: Commit aa820af (Release 2.1 Candidate, Failed on a USB Pad)

## 1. Setup

Commit aa820af was cloned into an empty folder with an empty build folder,
and `make release` was run once (8,170 s of wall time), beside the top-level,
buffer and host planted-fault tables for its first hour and a CI run for its
last. Its netlist equals that of run 21 (`runs/top_pnr_21.md`), and every
seed routed exactly as there, arc for arc. It adds to Release Run 10 the
registered readout FIFO read, the ring size clamp and the registered oldest
outstanding entry of `switch_core`, three reset roots and the counter
bank's per-port resets (design review DR-35), and the line-rate check on
wire time (DR-36). `make release` exited 2: `io-check` was FAIL.
Commit aa820af is not a release.

## 2. Steps

| step | result | time s |
|---|---|---|
| pins-clocks (diff against e4836d2 empty) | pass | 1 |
| synth-pack | pass | 279 |
| shell-unit, host-tool-sim | pass | 131, 654 |
| netlist-smoke | pass | 982 |
| engine-stimulus-seed1 to 3 | pass | 461, 154, 72 |
| engine-xinit-seed1 to 3 | pass | 32, 41, 19 |
| engine-xinit-limits-seed1 to 3, engine-full-seed1 to 3, engine-coverage-runs | known-miss (the four listed protocol cases) | |
| top-short-seed1 to 3 | pass | 647, 752, 491 |
| top-random-seed1 to 3 | pass | 1,122, 633, 636 |
| top-full-seed1 to 3 | pass | 2,569, 1,281, 1,329 |
| top-stimulus-seed1 | pass | 1,410 |
| place-route (seeds 1 to 4 side by side) | pass (all four routed) | 4,922 |
| release-check-selfcheck, cdc-selfcheck, io-check-selfcheck | pass | 10, 7, 21 |
| release-check | pass | 30 |
| io-check | FAIL (seed 1, USB data pad 5) | 39 |
| bitstream, lane-check-selfcheck | pass | 6, 59 |
| engine-coverage | pass (95.9 % of 1,883 lines) | 1 |
| top-coverage | pass (95.6 % of 4,640 lines) | 1,061 |
| top-icarus | pass | 71 |

At full length on seeds 1 to 3 every frame was delivered and the clients
were on the wire for 100.00 % of the window at every size: `line_rate_64`
11.906 to 11.907 Mpps against 11.905, `line_rate_1518` 0.650 of 0.650 Mpps
and `mixed_sizes` 2.456, 2.400 and 2.368 Mpps. The netlist smoke test
forwarded 44 requests with no error, and the Icarus run checked 200 µs with
0 errors. The top-level coverage leaves out the lines of the function of
`clock_reset` that chooses each copy's root, which Verilator evaluates only
at elaboration, beside those of the SECDED modules.

## 3. Netlist

45,557 LUT4, 4,976 CCU2C, 354 LUT RAM cells, 42,798 flip-flops and 187
DP16KD; 61,033 of 83,640 logic cells placed (72 %). The diff of
`constraints/rpc_switch.lpf` and `flow/clocks.txt` against commit e4836d2
is empty.

## 4. Clocks

Every seed routed with no hold violation, in 4,922 s for the four side by
side. The achieved frequencies in MHz are given in the following table,
with Release Run 10 in brackets.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 133.85 (118.39) | 130.23 (139.39) | 135.46 (127.80) | **122.12** (121.68) |
| `clk_sdram` | 100 | 120.38 | 124.66 | 111.82 | 121.88 |
| `clk_engine` | 50 | 66.96 | 56.74 | 66.67 | 65.16 |
| `u_engine.matrix_clk` (gated) | 50 | 209.29 | 205.55 | 200.12 | 214.59 |
| `rgmii_rxc[0..7]`, lowest | 125 | 155.18 | 142.92 | 143.53 | 152.98 |
| `sdram_clk_fb` | 100 | 215.61 | 254.19 | 240.04 | 229.31 |
| `usb_clkout` | 60 | 112.89 | 137.99 | 133.19 | 119.83 |

`make release-check` reported `committed seed 1 timing met, crossings met;
other seeds met 2 of 3; seeds reported 4 of 4`, so the release rule is met,
and three seeds of four meet every clock. Seed 4 (8.19 ns) is set by the
reset copy of egress reader 3, whose inverter LUT was placed by the buffer
at (62,87), 3.86 ns of route from the copy at (11,53) and 3.47 ns from a
load beside port 3's transmit FIFO at (11,66).

![placement of seed 1](release_run_11_placement.png)

## 5. The USB Data Pad

`make release-io` failed seed 1: the USB data output of pad 5 arrives
4.23 ns after its flop against the budget of 2.97 ns (I/O budget, section
5). The other USB outputs of seed 1 took 1.99 to 2.55 ns, and the latest of
seeds 2, 3 and 4 were 2.49, 2.45 and 2.20 ns. The routed netlist places
`u_usb.data_out_q[5]` at (38,15), by the transmit FIFO's output register at
(45,11) that feeds it, while its pad is at (80,0): nextpnr times the flop's
inputs but not its route to the pad, so nothing holds the flop at the pad.
The 37 fabric pad pins and the 66 + 14 delay taps of every other seed
passed. Putting the eight data outputs into the I/O registers of their
pads, as the SDRAM pads are, is the planned fix; it was not made.

## 6. Planted Faults on This RTL

Every table was run on the RTL of commit aa820af, which equals that of
commit 5624fe7, beside runs 21 and this one, except the engine table, which
ran on commits 27c2b8e and 0665bcd, whose engine RTL is that of aa820af.
The engine table's three model rows had not built since the port-clear case
watched the load tracker, which the model stand-in lacks; commit 0665bcd
leaves that watch out of the stand-in, and all 12 rows are caught.

| table | caught |
|---|---|
| top level (`make top-tb-selfcheck`) | 18 of 19, `rest_skipped` survives (README known issue 49) |
| engine (`make engine-tb-mutants`) | 12 of 12 |
| host port (`make host-mutants`) | 10 of 10 |
| counter bank (`make host-bank-mutants`) | 10 of 10 |
| shell (`make shell_io-selfcheck`) | 15 of 15 |
| SDRAM and trace (`make sdram-tb-selfcheck`) | 26 of 26 |
| buffer (`make buffer-tb-selfcheck`) | 9 of 9 |

## 7. Not Run

No place and route was made after this run, so the USB data pad path is
open. The host tool table was not rerun (no change to `sw`).
