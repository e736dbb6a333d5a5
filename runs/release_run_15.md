# Release Run 15: Commit 5b88ea1 (Release 2.1)

## 1. Setup

Commit 5b88ea1 was cloned into an empty folder with an empty build folder,
and `make release` was run once, beside the buffer planted-fault table for its first 17 minutes
and the CI suite for its last 5. Its RTL
is that of commit a9aa549 (Release Run 14): the answer register of
`trace_link` loaded on every cycle with no enable (design review DR-40)
and the reset copy root map once in `rpc_pkg` (DR-41). Against commit
a9aa549 it raises the place and route limit of a seed from 5,400 s to two
hours. `make release` exited 0 after 7,012 s of wall time, with every step
passed or its listed known miss, and a clean work tree. This is release
2.1.

## 2. Steps

| step | result | time s |
|---|---|---|
| pins-clocks (diff against e4836d2 empty) | pass | 0 |
| synth-pack | pass | 313 |
| shell-unit, host-tool-sim | pass | 130, 652 |
| netlist-smoke (44 requests forwarded, 0 errors) | pass | 925 |
| engine-stimulus-seed1 to 3 | pass | 386, 75, 83 |
| engine-xinit-seed1 to 3 | pass | 20, 20, 25 |
| engine-xinit-limits-seed1 to 3, engine-full-seed1 to 3, engine-coverage-runs | known-miss (the four listed protocol cases: `murphi_late_response_reinsert`, `murphi_pin_wrap_disable`, `murphi_pin_wrap_repin`, `murphi_lost_row_in_flight`) | |
| top-short-seed1 to 3 | pass | 476, 499, 491 |
| top-random-seed1 to 3 | pass | 573, 607, 508 |
| top-full-seed1 to 3 | pass | 1,553, 1,212, 1,138 |
| top-stimulus-seed1 | pass | 1,186 |
| place-route (seeds 1 to 4 side by side) | pass (all four routed) | 6,523 |
| release-check-selfcheck, cdc-selfcheck, io-check-selfcheck | pass | 15, 8, 23 |
| release-check | pass | 28 |
| io-check | pass | 35 |
| bitstream, lane-check-selfcheck | pass | 6, 61 |
| engine-coverage | pass (95.9 % of 1,900 lines) | 1 |
| top-coverage | pass (95.7 % of 4,639 lines) | 1,000 |
| top-icarus (200 µs, 145,001 scans, 0 errors) | pass | 98 |

At full length on seeds 1 to 3 every frame was delivered and the clients
were on the wire for 100.00 % of the window at every size: `line_rate_64`
11.906 to 11.907 Mpps against 11.905, `line_rate_1518` 0.650 of 0.650 Mpps
and `mixed_sizes` 2.456, 2.400 and 2.368 Mpps. The share of line rate sent
to the ports was 99.55 to 99.61 % at 64 bytes, 98.82 to 98.93 % at 1,518
bytes and 97.05 to 97.96 % at mixed sizes (README known issue 39).

The top-level line count fell from 4,654 to 4,639: the reset copy root
function, now in `rpc_pkg` and called in a localparam declaration, is
left out as elaboration-only, and `rpc_switch_top` has 9 of 9 lines hit.

## 3. Netlist

46,630 LUT4, 4,978 CCU2C, 354 LUT RAM cells, 43,194 flip-flops and 187
DP16KD from synthesis; 62,114 of 83,640 logic cells (74 %). The netlist
equals that of Release Run 14 byte for byte, so seeds 2, 3 and 4 gave the
same figures as there.

## 4. Clocks

Every seed routed with no hold violation. Router1 took 5,843 s on seed 1
and 2,186, 2,649 and 2,702 s on seeds 2, 3 and 4; the four side by side
took 6,523 s with placement.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 126.18 | 134.43 | 130.94 | 132.21 |
| `clk_sdram` | 100 | 128.93 | 118.72 | 122.46 | 127.13 |
| `clk_engine` | 50 | 67.78 | 68.06 | 66.60 | 67.30 |
| `u_engine.matrix_clk` (gated) | 50 | 195.58 | 212.72 | 221.09 | 216.26 |
| `rgmii_rxc[0..7]`, lowest | 125 | 143.66 | 141.78 | 153.28 | 134.07 |
| `sdram_clk_fb` | 100 | 244.68 | 257.40 | 253.04 | 246.37 |
| `usb_clkout` | 60 | 112.30 | 106.51 | 106.20 | 105.80 |

`make release-check` reported `committed seed 1 timing met, crossings met;
other seeds met 3 of 3; seeds reported 4 of 4`. Every seed meets every
clock, the release rule and the aim of three seeds of four.

Seed 1's worst `clk_sys` path (7.92 ns of 8.00) runs from the response
request synchronizer of `engine_link` at (122,3), through three LUTs there,
over 2.57 ns of route across 57 columns into the reply choice of
`host_bridge` at (65-66,5-6) and three more LUTs: logic at both ends of a
route across the die, not changed in this release (README known issue 1).

## 5. Pads, Taps and Crossings

`make release-io`: 18 fabric pad pins, 0 failed, and 66 delayed and 14
undelayed inputs matching the pin plan, on each of seeds 1 to 4; no USB pad
pin reaches fabric logic. Every crossing is listed, synchronized and within
its bound on seeds 1 to 4.

## 6. Planted Faults on This RTL

Run on commit a9aa549, whose RTL this is, beside Release Run 14: engine 12
of 12, host port 10 of 10, counter bank 10 of 10, shell 15 of 15, SDRAM and
trace 26 of 26, buffer 9 of 9, and top level 19 of 20 (`rest_skipped`
survives, README known issue 49).

![Placement of seed 1](release_run_15_placement.png)
