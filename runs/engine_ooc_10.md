# Engine Out-of-Context Run 10: Seed 3

## 1. Setup

Seed 3 of the engine out of context had never finished routing (run 9,
stopped after 58 minutes). It was run alone on a core of its own with
`make engine-ooc-seed-3` (`flow/engine_ooc.tcl`, Yosys 0.69, nextpnr-ecp5
0.11.1, static placer, 67 MHz), on the engine RTL of commit b6af813, which
later commits change only in simulation checks. The netlist equals that of run 9: 25,150 LUT4,
1,645 CCU2C, 14,449 flip-flops and 97 DP16KD, placed as 29,410
TRELLIS_COMB. The host ran four full-device place and route jobs and other
jobs beside it, at a load of 15 to 19 on 15 cores.

## 2. Result

Seed 3 did not finish routing. The target's own 7,200 s time-out stopped
nextpnr after 2 hours 1 minute of wall time (7,271 s for the make target),
with 468 of 124,785 arcs still to route, so no report and no figure were
written and `flow/engine_ooc_report.py` failed on the missing report. The
router's progress is given in the following table.

| router time s | arcs left |
|---:|---:|
| 11 | 108,095 |
| 143 | 14,972 |
| 350 | 2,027 |
| 1,804 | 682 |
| 6,028 | 493 |
| 6,802 | 468 |

From about 1,800 s on, the router ripped up and rerouted about 1,000 arcs a
batch while the count of overused arcs moved between 357 and 731, at up to
349 s a batch. The same seed stalled in the same way in run 9 (514 arcs left
after 58 minutes) and on the release 1 netlist (113 arcs after 86 minutes).

| netlist | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---:|---:|---:|---:|
| b6af813 (runs 9 and 10) | 72.88 MHz | 74.82 MHz | not routed, 468 arcs left at 2 h | 71.39 MHz |

## 3. Not Run

The run was not repeated without the time-out, and no other router or
router setting was tried, so whether seed 3 routes at all is not known. The
rule of two seeds of three out of context rests on seeds 1 and 2.
