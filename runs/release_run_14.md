# Release Run 14: Commit a9aa549 (Seed 1 Stopped at the Place and Route Limit)

## 1. Setup

Commit a9aa549 was cloned into an empty folder with an empty build folder,
and `make release` was run, beside the planted-fault tables of the same
commit (host port, counter bank, shell, engine, SDRAM and trace, top level
and buffer). Against Release Run 12 (commit ed63c0d) it loads the answer
register of `trace_link` on every cycle with no enable (design review
DR-40) and keeps the reset copy root map once in `rpc_pkg` (DR-41); the USB
receive FIFO is as in commit ed63c0d (DR-39). The committed seed 1 was
stopped by the 5,400-s limit of a seed while router1 was still routing, so
`release-check` failed it as not reported, and the checks that read its
routed netlist (`cdc-selfcheck`, `io-check-selfcheck`, `release-io`,
`bitstream`) failed for the missing file. The run was then stopped by hand,
with `top-full-seed3`, the coverage steps, the Icarus run and the top-level
stimulus step unfinished.

## 2. Steps Finished

| step | result | time s |
|---|---|---|
| pins-clocks | pass | 0 |
| synth-pack | pass | 344 |
| shell-unit, host-tool-sim | pass | 124, 804 |
| netlist-smoke (44 requests forwarded, 0 errors) | pass | 1,179 |
| engine-stimulus-seed1 to 3 | pass | 547, 113, 99 |
| engine-xinit-seed1 to 3 | pass | 26, 35, 26 |
| engine-xinit-limits-seed1 to 3, engine-full-seed1 to 3 | known-miss (the four listed protocol cases) | |
| top-short-seed1 to 3 | pass | 698, 573, 593 |
| top-random-seed1 to 3 | pass | 813, 735, 563 |
| top-full-seed1, top-full-seed2 (27 scenarios each) | pass | 2,191, 1,440 |
| place-route | seeds 2 to 4 routed; seed 1 stopped at 5,400 s | 5,401 |
| release-check-selfcheck, lane-check-selfcheck | pass | 23, 102 |
| release-check | FAIL (committed seed 1 not reported) | 32 |
| cdc-selfcheck, io-check-selfcheck, io-check, bitstream | FAIL (no routed netlist of seed 1) | |

## 3. Netlist

46,630 LUT4, 4,978 CCU2C, 354 LUT RAM cells, 43,194 flip-flops and 187
DP16KD from synthesis; 62,114 of 83,640 logic cells (74 %).

## 4. Place and Route

The placer's wire length estimate was 488,586 on seed 1 against 456,160,
465,006 and 484,343 on seeds 2, 3 and 4 (455,767 to 472,334 in Release Run
12). Router1 took 3,555, 3,940 and 4,191 s on seeds 2, 3 and 4, against
2,045 to 2,970 s in Release Run 12, with the planted-fault tables running
beside it. Seed 1 had 106,932 arcs left at 3,461 s of routing, 99,641 at
3,757 s and 71,751 at 4,627 s, when it was stopped.

| clock | target | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `clk_sys` | 125 | 134.43 | 130.94 | 132.21 |
| `clk_sdram` | 100 | 118.72 | 122.46 | 127.13 |
| `clk_engine` | 50 | 68.06 | 66.60 | 67.30 |
| `u_engine.matrix_clk` (gated) | 50 | 212.72 | 221.09 | 216.26 |
| `rgmii_rxc[0..7]`, lowest | 125 | 141.78 | 153.28 | 134.07 |
| `sdram_clk_fb` | 100 | 257.40 | 253.04 | 246.37 |
| `usb_clkout` | 60 | 106.51 | 106.20 | 105.80 |

Seeds 2, 3 and 4 meet every clock with no hold violation (`make
release-check`: "other seeds met 3 of 3"), and their crossings, pad paths
(18 fabric pad pins, 0 failed) and delay taps (66 delayed and 14 undelayed
inputs as planned) pass. The limit of a seed was raised to two hours in
commit 5b88ea1, with these figures as its reason.
