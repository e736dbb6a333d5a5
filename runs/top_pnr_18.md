# Full-Device Run 18: Receive Stream Slice

## 1. Cause and Change

Seed 3 of run 17 (`runs/top_pnr_17.md`) missed by 0.02 ns inside the
parser's port 5 in `switch_core`. The receive stream left the port slice
from the RX FIFO's output flops through the closing logic of
`mac_counters`, and the ready of the parser's input buffer reached the FIFO's
read logic through the same logic. Both ends pulled the parser's input
buffer toward the port slice, 37 columns from its busy flags, and the
accept decision crossed that distance twice.

`mac_counters` now passes the closed stream through a two-word register
slice (`skid_buffer`, `u_stream_slice`) before it leaves the port slice, so
each side of the crossing starts and ends at flops. A frame now counts as
begun once its first word has entered the slice (clock and reset plan,
section 3.4), and the counter events are taken there, one cycle before the
parser sees the word. The changes of run 17 are kept. The figures are those
of this work tree, without the changes to `rtl/shell` that land beside it.

## 2. Setup

`make synth-top pack-top` (reset copy check passed) and `make pnr-seeds`,
on a host with a load of 15 to 19. The netlist has 45,257 LUT4, 5,004
CCU2C, 42,454 flip-flops and 187 DP16KD. The LUT4 count is 1,102 below run
17 with 168 more flip-flops (21 a port for the slices), which is the
mapping's own movement of README known issue 1 rather than the change.

## 3. Result

Seed 1 meets every clock with hold. `scripts/timing_check.py`,
`scripts/cdc_check.py` (every crossing within its bound) and
`scripts/io_check.py` (37 fabric pad pins, 0 failed) pass on it. Seeds 3
and 4 miss `clk_sys` and report no hold violation. Seed 2 stalled as in run
17: its router stayed between 102,900 and 105,100 of 272,479 arcs for the
last 22 minutes, at up to 202 s per 1,000 arcs, and it was stopped after
56 minutes. The achieved frequencies in MHz are given in the following
table, with run 17 in brackets.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 132.66 (112.94) | not routed | **117.91** (124.73) | **123.67** (127.88) |
| `clk_sdram` | 100 | 125.06 | not routed | 108.90 | 122.06 |
| `clk_engine` | 50 | 68.94 | not routed | 63.39 | 70.08 |
| `u_engine.matrix_clk` | 50 | 210.22 | not routed | 190.40 | 222.42 |
| `sdram_clk_fb` | 100 | 243.61 | not routed | 236.52 | 249.75 |
| `rgmii_rxc[0..7]`, lowest | 125 | 149.43 | not routed | 138.62 | 141.46 (101.77) |
| `usb_clkout` | 60 | 110.80 | not routed | 137.97 | 143.78 |

Judged as `make release-check` would judge each seed, seed 1 meets, seed 2
has no report, and seeds 3 and 4 miss. The release rule of the requirements
would be met with seed 1 committed only if one of the three others met, which
none does in this run.

The latest arrival into the parser's input buffer and busy flags of any
port is 6.40, 6.82 and 6.26 ns on seeds 1, 3 and 4, against 7.01, 8.02 and
6.70 ns in run 17.

## 4. Worst Paths

Seeds 1, 3 and 4 are all set by the decision match of `switch_core`: a
frame's handle read from the LUT RAM of the operations in flight
(`out_mem`) is compared with the engine's decision handle, and the head of
the operation queue lies 36 to 38 columns from the compare.

```
Info:   clk-to-q  0.40  0.40 Source u_switch_core.head_port_TRELLIS_FF_Q_1.Q
Info:    routing  4.02  4.42 Net u_switch_core.dec_match_..._D[0] (60,50) -> (98,85)
Info:      setup  0.00  8.48 Source u_switch_core.dec_match_..._TRELLIS_FF_DI.DI
Info: 1.48 ns logic, 7.01 ns routing
```

On seed 4 the path starts at the LUT RAM's read pointer (`out_rd`) and ends
at the same flop (8.09 ns). This logic is outside the counter, reset and
receive stream changes of this work, and it was not changed. A register for
the head entry of `out_mem`, read one entry ahead, would take the LUT RAM
read out of the compare. Next on seeds 3 and 4 are the PAUSE state of
`u_tx_fifo` (8.31 ns on port 2 of seed 3, 8.02 ns on port 7 of seed 4) and,
on seed 4, the slice room flag of `trace_link` (7.98 ns). On seed 1 the
decoded events of `switch_core` reach the counter bank's arrival register
in 7.51 ns, the nearest path of this work to its bound.

![placement of seed 1](top_pnr_18_placement.png)

## 5. Not Checked

Seed 2 gave no figure in runs 17 and 18, where it routed in the release run,
and the cause of its stalls was not found. The crossing and pad checks were
run on seed 1 only. A third run was not made, because the worst paths left
lie in logic outside this work, and a run with no change would only sample
placement.

## 6. Simulations

The following were run on the RTL of this run, seed 1 unless stated, and
pass.

| run | result |
|---|---|
| `make top-tb-short` | 16 of 16 scenarios |
| `make host-test host-bank-test`, seeds 1 to 4 | longest counter wait 134 cycles at the bank, as before |
| `make host-mutants`, `make host-bank-mutants` | 10 of 10 and 10 of 10 caught |
| `make shell_io-lint host-lint packet_path-lint` | no warning |
| `make shell_io-tb` (`mac_port_tb` also at random start values, seeds 1 to 3) | pass |
| `make shell_io-selfcheck` | 14 of 14 caught, with the new `sdram_copy_not_cleared` |
| `make reset-copy-selfcheck` | the two `clk_sdram` copies merge into one without keep and are caught |
| `make top-icarus` | every watched control output known 282 ns after reset, 0 errors |
| `make netlist-smoke` (the `synth-top` netlist of this run) | 44 requests forwarded, 0 errors |

The full-length simulations, the coverage builds and the other planted-fault
tables were not run.
