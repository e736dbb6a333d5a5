# Release Run 8: Commit b620bd9 (Release 2.1 Candidate, Failed)

## 1. Setup

Commit b620bd9 was cloned into an empty folder with an empty build folder,
and `make release` was started once. The machine that ran it was replaced
before the run ended, and its build folder and logs went with it. This
record gives the figures and verdicts that were read from
`build/release/steps.txt` and the place-and-route reports while the run was
going; the steps that had not ended by then have no verdict here. No
placement picture was kept.

The run fails the release rule, so commit b620bd9 is not a release.

## 2. Steps

| step | result | time s |
|---|---|---|
| pins-clocks | pass | 0 |
| synth-pack | pass | 259 |
| shell-unit, host-tool-sim (release side folder) | pass | not kept |
| netlist-smoke | pass | not kept |
| engine-stimulus-seed1 to 3, engine-xinit-seed1 to 3 | pass | not kept |
| engine-xinit-limits-seed1 to 3, engine-full-seed1 to 3 | known-miss (the four listed protocol cases) | not kept |
| top-short-seed1 to 3 | pass | not kept |
| top-random-seed1 | pass | not kept |
| top-random-seed2 | FAIL | not kept |
| top-full-seed1 | pass | 1,970 |
| top-full-seed2 | pass | not kept |
| place-route (seeds 1 to 4 side by side) | pass (all four routed) | 3,922 |
| release-check-selfcheck, cdc-selfcheck, io-check-selfcheck | pass | not kept |
| release-check | FAIL | not kept |
| io-check, bitstream, lane-check-selfcheck | pass | not kept |
| top-random-seed3, top-full-seed3, top-stimulus-seed1, engine-coverage-runs, engine-coverage, top-coverage, top-icarus | not known | |

`top-random-seed2` failed on the counter bank's one-hot scan assertion at
252 ns, before the first edge in reset: with random start values the scan
flops hold random values until that edge, and the assertion looked only at
`rst_n`, which also starts at a random value. The check now waits for an
edge in reset (commit 38056e6), as the other checks of the random-start
work do. No RTL that is synthesized changed.

## 3. Netlist

46,411 LUT4, 5,006 CCU2C, 42,519 flip-flops and 187 DP16KD; 61,955 of
83,640 logic cells placed (74 %). Release 2.0 had 46,319 LUT4, 5,002
CCU2C and 42,071 flip-flops.

## 4. Clocks

Every seed routed. The achieved frequencies in MHz are given in the
following table.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | **123.14** | **119.18** | **108.50** | **119.10** |
| `clk_sdram` | 100 | 114.84 | 111.16 | 123.06 | 120.09 |
| `clk_engine` | 50 | 67.98 | 61.23 | 57.87 | 55.84 |

`make release-check` reported `committed seed 1 timing missed, crossings
met; other seeds met 0 of 3; seeds reported 4 of 4`.

The worst `clk_sys` paths of all four seeds run between the host port and
trace capture: the readout slice and owed-record logic of `trace_link`
fed by the trace register request of `register_file` and by
`host_bridge`, and the answer of `trace_link` into the host port's
sequencer and the register file's answer logic. Each crosses most of the
die on one or two long routes (on seed 3, 2.24 and 3.21 ns of route on one
path of 9.22 ns) with logic on both ends. Trace capture is placed by the
SDRAM pins and the host port by the USB pins. The paths into `trace_link`
had been there since release 1.0 with shorter routes; the readout FIFO's
RAM stage and the counter and reset changes of this release moved the
placement.

## 5. What Follows

The host side of `trace_link` now registers its requests and their fields
before any logic, and the register file and the host port register its
answers before theirs, with two cycles after an answer in which no request
is taken (next full-device run).
