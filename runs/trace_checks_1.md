# Trace and I/O Checks 1: Slice Wait, Loss Bounds, Delay Taps, Stage Copies

## 1. Setup

Four checks were found not to reach what they cover (design review R5-1 to
R5-4). They were changed on the RTL of commit 36ab2eb with the register
stage of `runs/trace_ooc_4.md`, and each was run and then seen to fail on a
bad input. The following were run:

* `make trace-tb` (both output delay corners) and `make
  trace-tb-stated-loss`, seeds 1 to 3
* `make sdram-tb-selfcheck`, all 26 rows, among them the new
  `read_ahead_of_slice` and `refresh_often`
* the trace capture testbench of commit 36ab2eb with `read_ahead_of_slice`
  planted, built by hand
* `make release-io` and `make io-check-selfcheck` with `FLOW_DIR` set to
  the routed netlists of seeds 1 to 4 of an earlier full-device run in
  another build folder, written on 22 December from 23:23 to 23:39, whose
  commit is not recorded, and again on the routed netlists of seeds 1 to 4
  of the release run of commit b6af813 (`runs/release_run_7.md`), with the
  same result
* `make synth-top` (45,204 LUT4, 42,136 flip-flops, 187 DP16KD), the lane
  check on its netlist and `make lane-check-selfcheck`
* `make trace-lint`, `make shell_io-lint`, `make sdram-tb` and `make
  top-icarus` (145,001 scans over 200 µs, 0 errors)

## 2. TRACE_READ Behind a Full Slice

The scenario `read_behind_slice` of the trace capture testbench takes 18 of
20 records of a reply, stops taking, waits until both remaining records are
in the slice with none owed, and sends the next TRACE_READ. It fails when
the request is answered within 60 cycles or before the 20 records have been
taken, when either reply differs from the kept records, and when the
testbench's count of cycles spent waiting with no record owed and the slice
not empty, read from `trace_link`, is below 60.

```
read_behind_slice, second reply: write count 1302, trigger position 1202, kept 900, read 30 from 100, lost 0 in 0 gaps, ...
read_behind_slice: TRACE_READ waited 63 cycles for the slice
caught read_ahead_of_slice: ERROR: 4029077700 read_behind_slice: TRACE_READ answered while the reply before was still held
```

With the same fault planted, the testbench of commit 36ab2eb passes all 18
of its scenarios.

## 3. Loss of a Sweeper Pass

`sweep_pass_toggling` now checks the bounds that specification section 18.1
derives, from the records *S* sent during its own pass of 8,192 frames and
its length *T*, and no longer the band of 1,095 to 1,825 around the 1,460
stated. The bounds are checked in `trace-tb` as well.

| run | *S* | excess *E* | lost | gaps | lost allowed | gaps allowed |
|---|---|---|---|---|---|---|
| `trace-tb`, seeds 1 to 3, both corners | 18,041 | 1,993 | 1,478 | 82 | 1,129 to 1,563 | 124 |
| `trace-tb-stated-loss`, seeds 1 to 3 | 18,040 | 1,992 | 1,481 | 82 | 1,128 to 1,562 | 124 |
| `refresh_often` planted (refresh every 500 cycles) | 18,040 | 1,992 | 1,630 | 94 | 1,128 to 1,574 | 124 |
| `shedding_off` planted (no runs of losses) | 18,040 | 1,992 | 6,849 | 5,476 | 1,128 to 6,956 | 124 |

```
caught refresh_often: ERROR: 1376589700 sweep_pass_toggling: 1630 records lost, at most 1574
caught shedding_off: ERROR: 1377893700 sweep_pass_toggling: 5476 gaps, at most 124 runs of losses
```

The 1,630 records of `refresh_often` lie inside the old band, so the old
check would have passed that fault. This follows from the figures and was
not run. The upper bound grows with the gap records, so `shedding_off` is
caught by the bound on the runs of losses and not by the loss itself.

## 4. RGMII Input Delay Taps

`scripts/tap_check.py` reads the routed netlist. nextpnr packs each DELAYG
into the I/O logic cell of its pad and leaves the setting as
DELAY.DEL_VALUE, so the check follows each input pin of the pin plan to the
I/O logic cell on its pad, requires the delayed input INDD to be the cell's
data input, and compares DEL_VALUE with the taps that the pin plan's
generator gives the pin. An input with no DELAYG in the plan must have no
delay. `make release-io` runs it on every routed seed beside the pad check.

```
== seed 1
io_check: 37 fabric pad pins, 0 failed
tap_check: 66 delayed inputs and 14 undelayed inputs match the plan, 0 failed
```

Seeds 2 to 4 give the same lines. The 66 delayed inputs are the 40 RGMII
inputs at 39 taps, the 16 DQ inputs at 59 and the 10 USB inputs at 120. The
selfcheck edits the first 39-tap input of a copy of the committed seed's
netlist:

```
io-check-selfcheck: wrong_tap failed as it must: FAIL: rgmii_rxd[18] 38 taps, planned 39
io-check-selfcheck: no_delay failed as it must: FAIL: rgmii_rxd[18] 0 taps, planned 39
```

## 5. cfg Bus Stage Copies

`scripts/lane_check.py --cfg-stage` finds in each block the always_ff blocks
of the cfg bus stage marked keep, sums the declared widths of the registers
each assigns, and counts the flip-flops that carry that source line in the
netlist. `make pack-top` runs it on the four blocks. On the synthesized
device of this change every block matches (2 + 25 in `switch_core`, 2 + 48
in `pause_control`, 2 + 40 in `worker_table`, 2 + 32 in `mdio_master`, 153
in all). The selfcheck synthesizes `switch_core` with the keep attributes of
the stage blanked, and deletes the `mdio_master` stage from a copy of the
device netlist:

```
lane_check: 0 flip-flops from the cfg bus stage switch_core.sv line 80 (cfg_addr_q, cfg_wdata_q), expected 25: stage copy merged or lost
lane_check: 9 flip-flops from the cfg bus stage pause_control.sv line 69 (cfg_addr_q, cfg_wdata_q), expected 48: stage copy merged or lost
lane_check: 39 flip-flops from the cfg bus stage worker_table.sv line 57 (cfg_addr_q, cfg_wdata_q), expected 40: stage copy merged or lost
lane_check: 0 flip-flops from the cfg bus stage mdio_master.sv line 57 (cfg_addr_q, cfg_wdata_q), expected 32: stage copy merged or lost
```

## 6. Results

The figures before and after are given in the following table.

| check | before | after |
|---|---|---|
| TRACE_READ wait for an empty slice | reached by no testbench | waited 63 cycles, fault caught |
| sweeper pass loss | 1,095 to 1,825 accepted | bounds of section 18.1, two faults caught |
| RGMII delay taps | read by hand | 40 of 40 at 39 taps on seeds 1 to 4, two edits caught |
| cfg bus stage copies | not checked | 153 of 153 flip-flops, merged and missing copies caught |

## 7. Not Run or Unchecked

`make test` was not run as a whole, because its lanes start more parallel
simulations than the machine had free. The steps that this change touches
were run one by one as listed above. The tap check ran on routed netlists that predate
this change (those of the release run of commit b6af813 among them). No place and route of the whole device was run.
The tap check reads the setting that nextpnr writes for the bitstream; the
bitstream itself was not read back. The slice wait is reached in the trace
capture testbench only, because the host port of the top level never sends
a command while a reply is under way. The lane check counts flip-flops per
source line and would not see two copies merged inside one block.
