# Top-Level Testbench: Full-Length Runs 4, Trace Path and Hold-Off

## 1. Setup

The scenarios were run at full length (`--full +time_limit_ms=200`) in
Verilator 5.046 through `tb/top/run_top_tb.py`, with the SDRAM model on the
SDRAM pins and the registers at their reset values, four or three runs side
by side on a host shared with place and route. The RTL of the first set is
that of commit 6ad7801, which had the buffer output register and the parser
slot split of `runs/packet_path_timing_3.md`. After those were reverted, the
line-rate scenarios were run again on the RTL of commit 8a0cbe0 (section 3).
Line coverage was measured on the RTL of commit 6ad7801 with every scenario
of `make top-tb-coverage` at short length.

## 2. Results, commit 6ad7801

The results are given in the following table. A scenario passes when every
frame is delivered or dropped with its counted cause, every decision and
trace record equals the model's, the SDRAM model reports no violation, and
the scenario's own checks hold.

| scenario | seed 1 | seed 2 | seed 3 | figures |
|---|---|---|---|---|
| `line_rate_64` | pass | pass | pass | 11.907 Mpps offered against 11.905 |
| `line_rate_1518` | pass | FAIL | pass | 0.648 / 0.646 / 0.647 Mpps against 0.650, check at 99.5 % |
| `mixed_sizes` | pass | pass | pass | at the line rate of the sizes sent |
| `incast` | pass | pass | not run | 7,608 frames delivered, no headroom drop |
| `trace_readout` | pass | pass | pass | rings of 1,024 and 4,096 records wrapped, register and pin triggers, every record equal to the model |
| `pause_holdoff` | pass | not run | not run | seven ports delivered 1.483 to 1.485 Mpps of 1.488 offered while port 3 was held off for 2 ms; 179 frames decided for port 3 waited and were sent 129 µs after the release |
| `trace_rate_64` | pass | not run | not run | 11.95 M records/s over 2 ms with 257 refreshes, 0 lost |
| `trace_overflow` | pass | not run | not run | 6,153 records lost in 2 gaps, TRACE_LOST 6,153; backlog drained at 95.1 % SDRAM efficiency against 70 % |
| `sdram_reset` | pass | not run | not run | 82 `clk_sdram` resets; SDRAM ready 109.5 µs after each; readout cut by a reset completed with fill records |
| `worker_loss` | pass | not run | not run | workers down 6.7 µs after link loss, 16.2 µs after RXC stops |
| `cable_pull` | pass | not run | not run | workers down 6.7 µs (in-band) and 128.2 µs (MDIO only) after the pull |

Line coverage of the top-level testbench over every scenario at short
length (21 passed, 0 failed) is 94.5 % of 4,079 lines of `rtl/`.

## 3. Line rate after the revert, commit 8a0cbe0

The line-rate scenarios were run again on seeds 1 to 3 on the RTL of commit
8a0cbe0, which differs from commit ce22e35 only in the MAC transmitter's
PAUSE byte lookup, and all nine passed with no frame lost, as given in the
following table.

| scenario | seed 1 | seed 2 | seed 3 | line rate |
|---|---|---|---|---|
| `line_rate_64` | 11.907 | 11.907 | 11.907 | 11.905 Mpps |
| `line_rate_1518` | 0.648 | 0.648 | 0.648 | 0.650 Mpps, check at 99.5 % |
| `mixed_sizes` | 2.376 | 2.399 | 2.440 | 2.376, 2.398, 2.438 Mpps |

The 1,518-byte run passes by about 0.2 %, which is the margin that one
cycle more of buffer read latency took away on seed 2 (section 2).
`pause_holdoff` and `trace_readout` were also run again on seed 1 of this
RTL and passed.

## 4. Not run

Seeds 2 and 3 of the scenarios marked not run above, and the other twelve
scenarios of `make top-tb-full` at full length on this RTL.
