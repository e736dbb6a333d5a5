# Trace Out-of-Context Run 3: Capture Decisions from Registers

## 1. Setup

`make -j2 trace-capture-ooc CAPTURE_SEEDS="1 2"` was run on the
LFE5U-85F-8BG756 before and after the changes, with every clock held a third
over its rate as in trace capture run 1. Seed 3 was also routed on the final
netlist. The "before" figures come from an export of commit 3265870,
and the "after" figures from the RTL of commit fc2cf5a, which changes
`trace_control.sv`, `trace_readout.sv` and `trace_writer.sv` in the RTL.

## 2. Cause

Trace capture alone missed 133 MHz on `sdram_clk` on every seed. The worst
path of seeds 1 and 2 ran nine LUTs deep from the readout side into the arm
decision of `trace_control` and the cycle counters that an arm clears:

```
Info:   clk-to-q  0.40  0.40 Source u_link.u_readout_fifo.push_LUT4_Z_C_LUT4_D_C_LUT4_C_Z_...
Info:      setup  0.00  8.27 Source u_control.arm_bit_TRELLIS_FF_CE_Q_LUT4_C_Z_LUT4_C_Z_TRELLIS_FF_DI.DI
Info: 1.84 ns logic, 6.43 ns routing
ERROR: Max frequency for clock  'sdram_clk': 120.98 MHz (FAIL at 133.01 MHz)
```

Three things stacked up in that cycle. The busy test of the readout was a
23-bit and a 10-bit zero test of its counts. The arm decision took it in
the same cycle as the command decode of `trace_link`, and its result drove
the flush of the ring writer and the clears of over 300 registers. The
capture stage also decoded the command in the cycle of use, so a stop or an
arm went through the trigger decision and the push into the fetch of the
record FIFO. This is the path that failed on seed 4 of full-device run 8
(`u_record_fifo.fetch_data_q.CE`, 10.04 ns).

## 3. Fix

The changes are given in the following table.

| change | file |
|--------|------|
| command, write and control bits registered on arrival | `trace_control.sv` |
| arm completed a cycle after its wait ends, from `arm_go_q`, which also flushes the writer | `trace_control.sv` |
| full flag of SDRAM_BUSY_CYCLES beside the counter | `trace_control.sv` |
| record FIFO take without the trigger decision | `trace_control.sv` |
| zero flags of the remaining and outstanding counts, `busy` from flags | `trace_readout.sv` |
| zero flags of the stored and askable counts for the fetch and the start | `trace_writer.sv` |

Every flag is an exact copy of the compare that it replaces and is loaded
beside its counter. The readout busy, the writer fetch and start, and the
counter freeze therefore keep their cycle.

Two decisions move by a cycle. A command is now taken a cycle after
`trace_link` offers it, and the link waits for the answer, so only the
answer moves. `reg_done` follows `reg_valid` by 16 to 18 `clk_sys` cycles,
up from 15 to 16, and the answer to TRACE_READ returns 14 to 16 cycles after
the request reaches trace capture, up from 13 to 14. These ranges are
derived from the 10 ns added in `clk_sdram`, which reaches `clk_sys` through
the answer synchronizer as one or two cycles. A copy of the trace bench that
prints the wait of each access (`register_trigger`, not kept) saw 14 cycles
at the ports of `trace_capture` on every access outside a reset, where it
saw 13 or 14 before. Sections 4.2 and 4.3 of the interface specification
were changed to match.

An arm now completes one cycle after its wait is seen to end. Nothing can
start in that cycle, because the writer is still paused and TRACE_STATUS
bit 3 is still set, so a readout is refused. A stop in that cycle is
dropped, as it is while the arm waits. An arm written in that cycle starts
a new wait, as it would a cycle later.

The take of the record FIFO no longer waits for the trigger. When a trigger
with no post-trigger records leaves an entry out, the entry is now taken and
dropped at once. Before, it was dropped in the next cycle, when the capture
had already ended. The capture records are unchanged by this.

## 4. Result

The fmax of each clock is given in the following table.

| clock        | target  | before, seed 1 | seed 2     | after, seed 1 | seed 2     | seed 3     |
|--------------|--------:|---------------:|-----------:|--------------:|-----------:|-----------:|
| `sdram_clk`  | 133 MHz | 120.98 MHz     | 127.65 MHz | 140.27 MHz    | 142.17 MHz | 147.65 MHz |
| `engine_clk` | 67 MHz  | 217.63 MHz     | 220.12 MHz | 249.88 MHz    | 221.63 MHz | 234.41 MHz |
| `sys_clk`    | 166 MHz | 167.64 MHz     | 166.61 MHz | 195.50 MHz    | 181.85 MHz | 187.37 MHz |

`make trace-capture-ooc` passes on every seed routed. Two earlier netlists
of the same work are given in the following table, because the first of
them failed.

| netlist                                         | `sdram_clk`, seed 1 | seed 2     | `sys_clk`, seed 1 | seed 2     |
|-------------------------------------------------|--------------------:|-----------:|------------------:|-----------:|
| every change but the take of the record FIFO    | 143.51 MHz          | 146.13 MHz | 165.40 MHz        | 164.34 MHz |
| with the take of the record FIFO                | 139.76 MHz          | 142.65 MHz | 166.67 MHz        | 178.16 MHz |
| final, control bits used by their register names | 140.27 MHz         | 142.17 MHz | 195.50 MHz        | 181.85 MHz |

The first netlist failed `sys_clk` on both seeds on the read of the readout
FIFO block RAM into `out_data_q`, 4.26 ns of clock to output and 1.78 ns of
routing with no logic between:

```
Info:   clk-to-q  4.26  4.26 Source u_link.u_readout_fifo.g_block.memory.0.0.DOB10
Info:    routing  1.78  6.05 Net u_link.u_readout_fifo.fetch_data_q[28] (19,22) -> (19,3)
```

No `clk_sys` logic was changed, so this path depends on the placement
alone, and the margin of `sys_clk` on it stays small on some placements. The
last step only renamed the decoded control bits, but Yosys mapped it to 10
fewer LUT4, so it was routed again. Seed 3 was routed on the second and the
final netlist (144.22 MHz and 147.65 MHz on `sdram_clk`).

The worst `sdram_clk` paths of the final netlist are the readout check on
seeds 1 and 2, from the command register through the 33-bit add and compare
against TRACE_KEPT into the answer, and the burst size of the ring writer
on seed 3:

```
Info:   clk-to-q  0.40  0.40 Source u_control.command_data_q_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.13 Source u_control.answer_data_TRELLIS_FF_Q_26.DI
Info: 2.56 ns logic, 4.57 ns routing
Info: Max frequency for clock  'sdram_clk': 140.27 MHz (PASS at 133.01 MHz)
```

The cells are given in the following table.

| cell                   | before | after |
|------------------------|-------:|------:|
| LUT4 (Yosys)           | 1,848  | 1,726 |
| CCU2C (Yosys)          | 440    | 440   |
| flip-flops             | 1,829  | 1,911 |
| TRELLIS_DPR16X4        | 25     | 25    |
| DP16KD                 | 4      | 4     |
| TRELLIS_COMB (nextpnr) | 3,076  | 2,954 |

Most of the 82 new flip-flops are the command register (71 bits).

## 5. Benches

The following were run on the RTL of commit fc2cf5a, with the results given.

| step                                  | result |
|---------------------------------------|--------|
| `make trace-lint`                     | pass |
| Verilator `-Wall` lint of `trace_capture` | no warning, as before |
| `make sdram-model-check`              | pass, 26 of 26 planted faults caught |
| `make sdram-tb`                       | pass at both output delays, efficiency 98.5 %, 0 violations |
| `make trace-tb`                       | pass at both output delays, 18 scenarios, 71,914 records, backlog efficiency 98.9 % |
| `make trace-tb-stated-loss`           | known miss, 6,849 records lost in 5,476 gaps against about 1,460 |
| `make sdram-tb-selfcheck SDRAM_TB_BUGS=trace_` | all 7 planted bugs caught |
| `make top-tb-short`, four scenarios   | 4 passed, seed 1 |
| `readout_past_ring` of the top-level list | caught by `trace_readout` |

In `top-tb-short` the scenarios were `trace_readout`, `trace_rate_64`,
`trace_overflow` and `sdram_reset`. `trace_rate_64` lost no record at
11.84 M records/s, and `trace_overflow` drained its backlog at 94.6 % and
95.0 % SDRAM efficiency against 70 %, with 1,392 records lost in 2 gap
records and TRACE_LOST 1,392.

The stated-loss figures moved from 6,843 records in 5,469 gaps. The cause
is the answer cycle and not the capture. The export of commit 3265870 with
only its answer delayed by one `clk_sdram` cycle gives exactly 6,849 records
in 5,476 gaps. The bench starts the sweep traffic once its arm access returns, so
the records meet the refresh stalls at another phase. For the same reason the
full `trace-tb` run sends 71,914 records where it sent 71,912, and
`sweep_pass_toggling` within it loses 6,853 in 5,482 gaps.

## 6. Not Checked

The full device was not routed again, so the endpoints of full-device run 8
have no new figure. One of them, `u_writer.head_q.LSR`, cannot be judged
out of context, because `head_q` has no reset or clear and its LSR is tied
low in the capture netlist. `make sdram-tb` and `make sdram-model-check`
were run on the first set of changes. The controller and the model were not
changed after it. The register latencies of section 3 are derived, and the
bench saw only one clock phase of them. No log of section 4 reports a hold
violation, and crossings were not checked.

The planted fault `readout_past_ring` of the top-level list no longer
matched its line, because it named `burst` where the line has read
`burst_q` since trace capture run 1. It now edits the line as written. The
row alone was run through the steps of `top-tb-selfcheck`, and
`trace_readout` caught it ("readout record 955 not in the model's
stream"). The rest of the top-level self-check was not run.
