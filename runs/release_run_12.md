# Release Run 12: Commit ed63c0d (Release 2.1 Candidate, Failed on the Committed Seed)

## 1. Setup

Commit ed63c0d was cloned into an empty folder with an empty build folder,
and `make release` was run once (6,163 s of wall time), beside the host,
counter bank, shell and top-level planted-fault tables. It adds to Release
Run 11 the USB outputs in I/O registers (design review DR-37), the root of
each reset copy passed as a parameter, the counter bank's event registers
as one vector per port, and a register at each port for the switch MAC
address (DR-39). `make release` exited 2: `release-check` was FAIL,
because the committed seed 1 misses `clk_sys`. Commit ed63c0d is not a
release.

## 2. Steps

| step | result | time s |
|---|---|---|
| pins-clocks (diff against e4836d2 empty) | pass | 1 |
| synth-pack | pass | 247 |
| shell-unit, host-tool-sim | pass | 111, 517 |
| netlist-smoke | pass | 803 |
| engine-stimulus-seed1 to 3 | pass | 341, 73, 74 |
| engine-xinit-seed1 to 3 | pass | 16, 23, 24 |
| engine-xinit-limits-seed1 to 3, engine-full-seed1 to 3, engine-coverage-runs | known-miss (the four listed protocol cases) | |
| top-short-seed1 to 3 | pass | 427, 456, 436 |
| top-random-seed1 to 3 | pass | 530, 523, 572 |
| top-full-seed1 to 3 | pass | 1,406, 1,115, 1,161 |
| top-stimulus-seed1 | pass | 1,133 |
| place-route (seeds 1 to 4 side by side) | pass (all four routed) | 3,545 |
| release-check-selfcheck, cdc-selfcheck, io-check-selfcheck | pass | 12, 6, 23 |
| release-check | FAIL (committed seed 1 misses `clk_sys`) | 27 |
| io-check | pass | 32 |
| bitstream, lane-check-selfcheck | pass | 6, 112 |
| engine-coverage | pass (95.9 % of 1,900 lines) | 1 |
| top-coverage | pass (95.4 % of 4,654 lines) | 921 |
| top-icarus | pass | 61 |

At full length on seeds 1 to 3 every frame was delivered and the clients
were on the wire for 100.00 % of the window at every size: `line_rate_64`
11.906 to 11.907 Mpps against 11.905, `line_rate_1518` 0.650 of 0.650 Mpps
and `mixed_sizes` 2.456, 2.400 and 2.368 Mpps. The netlist smoke test
forwarded 44 requests with no error, and the Icarus run checked 200 µs with
0 errors.

## 3. Netlist

46,584 LUT4, 4,972 CCU2C, 354 LUT RAM cells, 43,194 flip-flops and 187
DP16KD; 62,044 of 83,640 logic cells placed (74 %). The LUT4 count rose by
1,027 from commit aa820af (README known issue 1). The diff of
`constraints/rpc_switch.lpf` and `flow/clocks.txt` against commit e4836d2
is empty.

## 4. Clocks

Every seed routed with no hold violation; router1 took 2,043, 2,241, 2,969
and 2,085 s, and the four side by side 3,545 s with placement. The
achieved frequencies in MHz are given in the following table, with Release
Run 11 in brackets.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | **120.39** (133.85) | 133.51 (130.23) | 129.37 (135.46) | 135.06 (122.12) |
| `clk_sdram` | 100 | 122.43 | 115.00 | 117.01 | 120.34 |
| `clk_engine` | 50 | 67.61 | 69.96 | 66.34 | 69.96 |
| `u_engine.matrix_clk` (gated) | 50 | 209.47 | 204.96 | 207.68 | 221.14 |
| `rgmii_rxc[0..7]`, lowest | 125 | 155.01 | 134.73 | 156.49 | 152.81 |
| `sdram_clk_fb` | 100 | 249.00 | 236.91 | 244.50 | 240.27 |
| `usb_clkout` | 60 | 114.56 | 102.26 | 108.04 | 94.05 |

`make release-check` reported `committed seed 1 timing missed, crossings
met; other seeds met 3 of 3; seeds reported 4 of 4`. Three seeds of four
meet every clock, but not the committed one, so the release rule is not
met.

Seed 1 (8.31 ns) is set inside trace link's answer path. Of the 32 answer
register flops (`u_trace.u_link.answer_q`), 29 were placed at (79-81,
11-14), by the register file that reads them, and 3 at (27-28, 11-12),
with the request choice that loads them. The path runs from `rest_q` at
(24,15) through four LUTs at (27,11-12) (rest, request, `take_readout`,
the SDRAM running flag) to the load enable LUT, which the placer put at
(72,12) between its 32 loads, and back to a flop at (28,11): 2.08 and 2.13
ns of route. The register file registers the answer at its own end, so
the answer register has no reason to lie by it; nothing holds it by its
load enable. It was not changed.

![placement of seed 1](release_run_12_placement.png)

## 5. Pads and Taps

`make release-io` passed every seed: 18 pad pins reach fabric logic on each
(MDIO, MDC, the PHY reset, the LEDs, the trigger and reset button inputs
and SIWU#), none of them a USB output, and the 66 delayed and 14 undelayed
inputs have the taps of the pin plan. The io-check self-check failed as it
must on the old USB rows (they match no fabric pad pin) and on a table
without the trigger pin, and the tap check on 38 taps and on none.

## 6. Planted Faults on This RTL

The tables were run from a clone of commit ed63c0d, whose RTL is that of
the final commit, with the row fixes of commits 8268965 and 2d3ed67.

| table | caught |
|---|---|
| top level (`make top-tb-selfcheck`) | 19 of 20, `rest_skipped` survives (README known issue 49); the new row `usb_data_pad_reset_high` is caught by the pad register check |
| engine (`make engine-tb-mutants`) | 12 of 12, after row `read_without_oe` was pointed at the rewritten sequencer (its old line no longer existed and the first run failed on it) |
| host port (`make host-mutants`) | 10 of 10, after fault 3 was pointed at the rewritten sequencer in the same way |
| counter bank (`make host-bank-mutants`) | 10 of 10 |
| shell (`make shell_io-selfcheck`) | 15 of 15 |
| SDRAM and trace (`make sdram-tb-selfcheck`) | 26 of 26 |
| buffer (`make buffer-tb-selfcheck`) | 9 of 9 |
| drawn row m008 (`usb_fifo_port.sv`, `scripts/mutate.py run m008`) | caught by host-test |

The host tool table was not rerun (no change to `sw`).

## 7. CI

The CI suite of commit 8268965 from a fresh clone failed synth-pack: the
reset copy self-check synthesizes `clock_reset` alone, where the roots that
`rpc_switch_top` now passes took their default, so the as-written netlist
had one root. Commit 2d3ed67 passes the map, and its CI run passed: 28
passed, 0 failed, the two listed known misses, 1,315 s.
