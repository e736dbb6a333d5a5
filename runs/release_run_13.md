# Release Run 13: Commit 69dd474 (Stopped After the Engine Digests Failed)

## 1. Setup

Commit 69dd474 was cloned into an empty folder with an empty build folder,
and `make release` was started. It changes three things against commit
ed63c0d (Release Run 12): the answer register of `trace_link` is loaded on
every cycle with no enable (design review DR-40), the USB receive FIFO
reads its block RAM through its RAM stage (DR-39), and the reset copy root
map lives once in `rpc_pkg` (DR-41). The run was stopped by hand after 60
minutes, with place and route in its router, because the engine steps
failed on the RAM stage. Its place and route results were not read.

## 2. Steps Finished Before the Stop

| step | result | time s |
|---|---|---|
| pins-clocks | pass | 0 |
| synth-pack | pass | 310 |
| shell-unit, host-tool-sim | pass | 138, 812 |
| netlist-smoke | pass | 1,201 |
| engine-full-seed1 | FAIL (29 scenarios and cases not listed as known misses) | 314 |
| engine-stimulus-seed1 | pass | 580 |
| engine-xinit-seed1, engine-xinit-limits-seed1 | FAIL | 40, 7 |
| top-short-seed1 (16 scenarios) | pass | 653 |
| top-random-seed1 | pass | 804 |

Every one of the 32 release 1 scenarios and cases of `engine-full-seed1`
reported `decision stream differs from release 1` and `trace stream differs
from release 1`, with the same number of decisions and records as release
1 and another digest. The digest adds the bench cycle of each item, and the
engine bench sends its commands through the host port and its USB receive
FIFO, to which the RAM stage adds a cycle. The stimulus digests of the
plain, coverage and random-start builds were equal (engine-stimulus-seed1),
because they are taken at the engine's inputs within this tree.

Rebuilt without the RAM stage (commit a9aa549), `case:engine_mover`,
`case:engine_order` and `insert_storm` pass at full length on seed 1.

## 3. Netlist

57,645 LUT4 in the packed netlist (45,565 LUT4 cells from synthesis),
61,049 of 83,640 logic cells (72 %). `make pack-top` on the work tree
before the RAM stage was added (the `trace_link` change alone) gave 46,630
LUT4 cells and 62,114 logic cells. The drop of 1,065 LUT4 cells with the
RAM stage was seen, but its cause was not looked for.
