# Packet Path Out-of-Context Timing Run 4: Port Slice and Dispatch Paths

## 1. Setup

The `clk_sys` endpoints of full-device run 8 that are named after
`u_tx_fifo.pause_xoff`, `u_mac_counters.rx_word`, `u_switch_core.out_pop`,
`u_rewriter.data` and `u_workers.read_hit` were traced back through the
routed netlists of its four seeds, from each endpoint cell to the register
that starts its longest path, with the source line of every cell. Yosys
names a cell after a net it touches, so the groups of the run 8 endpoint
lists do not name the block the register belongs to.

The RTL of the fixes was then run out of context. `switch_core` was placed
and routed in `tb/shell/core_harness.sv` with `make packet_path-timing
PP_SEED=1` (router2, 125 MHz target). `mac_tx` and `mdio_master` have no
harness, and each was synthesized alone with `synth_ecp5 -nowidelut` and
routed with `nextpnr-ecp5 --out-of-context --freq 125 --seed 1`. The
"before" RTL is commit 74fec5e and the "after" RTL is that of
commit 247f672.

## 2. Cause

The sources found in run 8 are given in the following table.

| run 8 group                    | worst, seed | endpoint register                        | start register          | logic                  |
|--------------------------------|------------:|------------------------------------------|-------------------------|------------------------|
| `g_port[p].u_tx_fifo.pause_xoff.DI` | 9.11 ns, 4 | `mac_tx` `pause_byte_q`               | `mac_tx` `count_q`      | 11-bit carry chain and 8 LUT4 |
| `g_port[p].u_mac_counters.rx_word.CE` | 10.54 ns, 4 | parser lane register (`header_parser.sv`) | parser `s1_valid` stage | 5 LUT4, X65/Y80 to X105/Y40 |
| `u_switch_core.out_pop.DI`     | 8.62 ns, 1  | `drain_left`                             | `out_count`             | 4 LUT4 and a 7-bit carry chain |
| `u_switch_core.u_rewriter.data.CE` | 8.46 ns, 3 | register file (`register_file.sv`)     | host bridge             | 6 LUT4, `reg_write` fan-out |
| `u_switch_core.u_workers.read_hit.CE` | 8.21 ns, 3 | `mdio_master` frame-end registers    | `mdio_master` frame state | 8 LUT4           |

None of these paths crosses from the core to a port slice. The PAUSE level
itself leaves the `pause_xoff` register of `pause_control` and arrives at
the `pause_xoff` register of `port_tx_fifo` through no LUT, at 4.70 ns at
most on seed 4, so no stage was added to it and the pause headroom
derivation is unchanged. The worst `pause_xoff` path of seed 4 is the
following one.

```
mac_tx.sv:137  g_port[1].u_mac_tx.count_q[0]   X28/Y54  clock to Q
mac_tx.sv:182  count_q + 11'd1                 X26/Y51 to X27/Y51, 11 CCU2C
               pause_byte_at() decode          X28/Y51 to X21/Y54, 8 LUT4
mac_tx.sv:137  pause_byte_q                    X21/Y54  DI at 9.11 ns
```

## 3. Fix

The PAUSE frame byte of `mac_tx` is looked up from a 5-bit index register
(`pause_index_q`) that runs one byte ahead of `count_q` and stops at 18,
the end of the PAUSE fields. The decode no longer waits on an adder. The
bytes sent are the same in every cycle.

The reset drain of `switch_core` loads `drain_left` from `out_count` one
cycle after `engine_reset_seen`, when that cycle's push and pop are already
in the count, and a `drain_pending` register stands for a count above zero.
`out_pop` no longer depends on a 7-bit comparison, and `drain_left` no
longer depends on `out_pop`. The first drain release comes one cycle later
than before. The old load also counted a decision popped in the cycle of
the reset, which left `drain_left` one above `out_count`.

`mdio_master` flags the last phase of a bit (`bit_end_q`) and the last bit
of a frame (`last_bit_q`) a cycle ahead, and registers the read-back
comparison (`readback_good_q`), which is complete half a bit before the
frame ends. Every frame-end decision is taken in the same cycle as before.

## 4. Result

The out-of-context figures are given in the following table. The logic
depth counts LUT4 levels in the synthesized netlist, with a carry step as
0.1.

| figure                                   | before          | after           |
|------------------------------------------|----------------:|----------------:|
| `mac_tx` fmax, seed 1                    | 166.09 MHz      | 218.05 MHz      |
| `mac_tx` worst endpoint                  | 6.02 ns         | 4.59 ns         |
| `mac_tx` deepest register input          | 6.5 levels      | 5.0 levels      |
| `mdio_master` fmax, seed 1               | 190.73 MHz      | 242.07 MHz      |
| `mdio_master` worst endpoint             | 5.24 ns         | 4.13 ns         |
| `mdio_master` deepest register input     | 6.0 levels      | 5.0 levels      |
| `drain_left` input                       | 5.3 levels      | 3.0 levels or less |
| `out_pop` (`out_rd` clock enable)        | 4.0 levels      | 4.0 levels      |
| `out_count` input                        | 5.3 levels      | 5.3 levels      |
| harness LUT4 / FF (Yosys)                | 10,368 / 14,768 | 10,372 / 14,769 |
| harness fmax, router2, seed 1            | 108.66 MHz      | 89.51 MHz       |
| harness worst endpoint, seed 1           | 9.20 ns         | 11.17 ns        |

The harness figures do not measure these changes. The worst endpoints are
in blocks whose RTL did not change: the parser before
(`g_port[7].data_valid_q`, 9.20 ns) and the egress queue and worker table
after (`u_queue.apply_last` at 11.17 ns, `u_workers.egress_ip` at
10.04 ns). An intermediate netlist, with the new drain load but without
`drain_pending`, reached 126.89 MHz on the same seed, so the harness fmax
moves with placement by more than 30 MHz.

The deepest input of the dispatch registers is still `dec_match_q` at 7.0
levels, the outstanding handle read from `out_mem` and compared with the
held decision. It was not in the failing list of run 8 and was not changed.

## 5. Simulation

The commit 247f672 was checked with the testbenches in the following table,
all on seed 1. The top-level runs used Verilator 5.046 through
`tb/top/run_top_tb.py`.

| check                                        | result                                     |
|----------------------------------------------|--------------------------------------------|
| `make shell_io-lint packet_path-lint`        | pass                                       |
| `make shell_io-tb`                           | 7 of 7 pass                                |
| `make packet_path-test`                      | rewriter, parser, pause, reset, port_down and line_rate pass |
| `make buffer-tb`                             | 14 of 14 pass                              |
| `make buffer-tb-misses`                      | `egress_isolation` fails as before the change (port 4 to 6 carried 189 of 416 frames in both)        |
| top level, short                             | `engine_reset`, `line_rate_64`, `errored`, `pause_stall`, `sys_reset` pass |
| `cable_pull`, short                           | pass, workers down 128.2 µs after a pull seen by MDIO only |
| `line_rate_1518`, full length                | pass, 0.648 Mpps against 0.650, as on commit 8a0cbe0                                  |
| `mixed_sizes`, full length                   | pass, 2.376 Mpps at the line rate of the sizes sent |
| `pause_holdoff`, full length                 | pass, seven ports delivered 1.483 to 1.486 Mpps of 1.488 while port 3 was held off, queue drained 129.3 µs after the release                                  |

## 6. Not Run

The full device was not placed and routed with these changes, so their
effect on `clk_sys` at 125 MHz in the device is not known. Only seed 1 was
run out of context, and nextpnr reports no hold check for these runs. Of
the testbenches only `buffer-tb-misses` was run again on the before RTL,
and its full-length figures are those of `runs/top_tb_full_4.md`. The
`shell_io-top-smoke` bench and the other top-level scenarios were not run.
The parser lane path and the register file path of the table in section 2
were not changed here.
