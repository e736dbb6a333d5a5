# USB Enables and Register File Reads 1

## 1. Cause

The pad path check (`make release-io`) on the four seeds of run 8 finds the
USB data enables over the 2.97 ns bound of the I/O budget, section 5, on
seed 2.

```
FAIL: usb_data[0] T routed 3.20 against 2.97
FAIL: usb_data[1] T routed 3.10 against 2.97
FAIL: usb_data[2] T routed 3.14 against 2.97
io_check: 37 fabric pad pins, 3 failed
```

The data pins of the same pads arrive at 1.36 to 1.65 ns. The enable was one
flop (`drive_q` in `usb_fifo_port`) driving all eight T inputs, and because
the pads were inferred from a tristate assign, nextpnr put an inverter LUT
(`usb_data[i]$tr_io$invert_T`) in front of every T input.

In `clk_sys`, `u_register_file.global_q` misses by up to 1.40 ns in run 8,
at its DI, CE and LSR inputs (9.40 ns DI and 9.03 ns LSR on seed 2, 8.82 ns
DI on seed 1). Its value was a multiplexer on `reg_addr`, which comes from
the host bridge, over local registers and the status levels `port_up`,
`pll_locked` and `engine_running`. `soft_reset_q` (8.34 ns at DI on seed 3,
with the flop named `soft_reset_usb`) had the same cause, a decode of
`reg_addr`, `reg_write` and `reg_wdata` straight into its D input.

## 2. Change

The data pads are BB cells in `usb_io`, and each T input is driven by a
tristate flop of its own (`data_off_q`), active high and marked keep. The
flops are set and cleared on exactly the cycles on which `drive_q` was, so
the bus turnaround is unchanged. `scripts/pad_flop_check.py` requires, in
the synthesized netlist, that each of the eight T inputs is driven by the Q
of a TRELLIS_FF with no other load, and it runs in `make pack-top`.

The register file registers the low address bits of a request when
`reg_valid` is high, its write data and a global-write flag, and a second
stage of the address feeds the read multiplexer. The status levels are
registered locally. A read still reaches `reg_done` four cycles after
`reg_valid`. A global write, the soft reset pulse among them, takes effect
one cycle later than before. Requests in consecutive cycles, which the host
bridge never issues, are now answered correctly.

## 3. Results

The netlists were made with `make synth-top` from the RTL of
commit 44947e9. The T drivers of the data pads are given in the following table.

| netlist | T drivers | inverter LUTs on T |
|---|---|---|
| shared enable flop marked keep as a register | 1 flop, 8 loads | none |
| one flop per pad, each always_ff marked keep | 8 flops, 1 load each | none |

The first form shows that keep on the register alone does not stop Yosys
merging the copies. In the netlist of the committed RTL the data pads are
still `$_TBUF_` cells, which nextpnr turns into pads with an inverter on T. The packed netlist of the second form (`nextpnr-ecp5
--pack-only --write`) also has each T input on a TRELLIS_FF of its own and
no `$tr_io$invert_T` cell.

The check was seen to fail on two bad netlists, as given in the following
table.

| netlist | result |
|---|---|
| whole device, shared enable flop | fail, 8 pads share one flop with 7 other loads |
| `usb_fifo_port` and `usb_io` alone, keep removed (`make pad-flop-selfcheck`) | fail, 8 pads share one flop |
| MDIO pad, T from a LUT | fail, driven by LUT4 |
| whole device, committed RTL | fail, no pad cell matches |

The cell counts of the committed RTL and of commit 44947e9 are given in
the following table.

| cell | committed RTL | commit 44947e9 |
|---|---|---|
| LUT4 | 43,728 | 43,692 |
| CCU2C | 4,655 | 4,663 |
| TRELLIS_FF | 37,904 | 37,926 |

`tb/host/register_file_tb.sv` (`make host-regfile-test`, part of
`make host-test`) issues reads and writes in consecutive cycles and checks
the latency of four cycles, the data of each answer and a soft reset pulse
of one cycle. It fails on the register file of the committed RTL (which
reads `reg_addr` as it is at the end of the pipeline) and on a version with
a single address stage.

The following were run on the RTL of commit 44947e9 and pass: `make host-lint
host-test host-bank-test`, `make shell_io-lint shell_io-tb`,
`make top-tb-short TOP_TB_SHORT="line_rate_64 trace_readout sdram_reset
sys_reset"`, `make top-icarus`, `make shell_io-pins` and
`make shell_io-pin-netlist`.

## 4. Not Checked

The new RTL has not been placed and routed, so neither the routed arrival at
the T inputs nor the `clk_sys` slack of `global_q` and `soft_reset_q` is
known. Decodes of `reg_addr` still feed `source_q`, `valid_q`, `cfg_rd` and
the counter and trace requests directly (`trace_write` CE at 8.25 ns on
seed 2 of run 8). `make pack-top` packs and passes its pack, lane and
pad flop checks, then stops at the reset copy check, whose sole-root rule
counts the loads of the constant D input of the copies (15,568 here). The
netlist of the committed RTL fails that rule in the same way (15,528).
`make host-mutants` stops at its second register file row, whose original
text (`reg_valid && !counter_read};`) is not in the committed RTL either.
The other three host rows that touch `usb_fifo_port` and `register_file`
were run on the RTL of commit 44947e9 and are caught.
