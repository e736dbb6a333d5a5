# Reset Use 1

## 1. Cause

Section 5.3 of the clock and reset plan rests the reset bridge on nothing in
the destination sampling the request as data. On release 2.1 that does not
hold: `trace_valid`, cleared by the engine soft reset (`hold_q[1]` of
`clock_reset`, a `clk_sys` flop), is taken by the write side of
`u_trace.u_record_fifo`, `lost_q` and `shedding_q`, which stay running on
`rst_engine_hard_n`. No step found such uses, so a check was written for the
whole device (clock and reset plan, section 5.6).

## 2. Run

`make reset-use-selfcheck reset-use-check` on commit ffa9b7f, whose RTL is
that of release 2.1 (commit 5cdfa73). The self-check passed: the check
passed on the synchronized flag and on the request held in the counter's
clock, and failed on the flag taken directly, a stale and an unparsed
exemption row, a netlist without `techmap` and a missing netlist. The check
on the device took 54 s, 35 s of it for the netlist, and failed.

```
reset_use_check: 44298 sequential elements, 31239 with an asynchronous reset, 17 reset roots
reset_use_check: registers without a reset, judged through their loads: 12808
reset_use_check: uses of a foreign reset asserted on the consumer's own clock: 1395
reset_use_check: uses taken by a synchronizer first stage: 59
reset_use_check: USE u_trace.shedding_q on clk_engine, cleared by its own reset, takes u_trace.trace_valid, cleared by root u_clock_reset.hold_q[1] (clocks clk_engine, clk_sys)
reset_use_check: USE u_op_slice.out_valid_q on clk_sys, cleared by its own reset, takes u_op_fifo.u_wr_reset.sync_rst_q, u_op_fifo.wr_used_q, cleared by root u_clock_reset.hold_q[1] (clocks clk_engine, clk_sys)
reset_use_check: USE g_port[3].u_mac_counters.frame_open_q on clk_sys, cleared by its own reset, takes g_port[3].u_rx_fifo.out_valid_q, cleared by root u_clock_reset.run_q[3] (clocks clk_sys, rx_clk[3])
reset_use_check: FAIL, 200 uses of an asynchronously asserted reset that the consumer does not take, 0 stale exemptions
```

## 3. Result

The uses found are given in the following table by root. A use is one
consumer register and one root, and the flops count its bits.

| root | reset | uses | flops | examples |
|---|---|---|---|---|
| `hold_q[0]` | `rst_sys_n` | 82 | 378 | `mac_rx` and the RX FIFO write side taking `wr_active` and `wr_level` (each port), `u_engine.op_q` taking `rd_valid` of `u_op_fifo`, `decision_space_q` |
| `hold_q[1]` | `rst_engine_n` | 29 | 1,067 | `u_record_fifo` write side, its LUT RAM, `lost_q`, `shedding_q`; `u_op_slice`; `u_switch_core.dec_q`; the engine settings in `u_regs` taking `op_q`; `u_host_bridge` taking `u_engine_link` |
| `hold_q[2]` | `rst_sdram_n` | 11 | 124 | trace settings in `u_control`; `u_link` taking the readout FIFO and answer handshake |
| `run_q[0..7]` | `rst_rx_n[p]` | 64 | 448 | `frame_open_q`, `closed_at_reset_q`, `u_stream_slice`, `events_q` taking `rd_valid` of the RX FIFO; `u_mac_tx.hold_q` taking the pause crossing |
| `run_q[8]` | `rst_usb_n` | 7 | 7 | `u_host_bridge` slices taking the host FIFOs |
| `u_trace.loss_hold_q` | trace clock loss | 7 | 71 | `u_link` as for `hold_q[2]` |

Every use of the three cases of the defect list was found. Most others are
of one form: the reset bridge of a crossing flushes the far side, and logic
there that its own reset keeps running takes the far side's valid, ready,
active or level output.

## 4. Not checked

The 1,395 uses accepted because the root and the flops passed through run on
the consumer's clock are `clk_sys` soft resets seen by `clk_sys` logic on the
hard reset, and `clk_sdram` clock-loss resets seen in `clk_sdram`. Their
delay through the asynchronous clears is bounded by no check. Registers
without a reset are judged only through their loads, and the check was not
run on the `synth-top` netlist, whose cell types it does not model.
