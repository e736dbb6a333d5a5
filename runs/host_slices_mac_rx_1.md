# Host Port Slices and MAC Receive Enable: Out-of-Context Run 1

## 1. Cause

Seed 2 of full-device run 6 missed `clk_sys` on a path from the host bridge
to the USB transmit FIFO's block RAM, which the placer had put at the far
side of the die:

```
seed 2  u_host_bridge.host_timeout_q -> u_usb.u_tx_fifo block RAM   11.88 ns, 1.83 ns logic
```

The bridge decoded its reply valid and byte from the sequencer state, and
these went straight into the FIFO's push, write pointer and block RAM write
port. The FIFO's ready came back into the sequencer in the same cycle. The
receive side had the same shape, with the sequencer's ready driving the
output register and the fetch of the receive FIFO.

Seed 1 of run 8 missed port 0's receive clock at 119.65 MHz on a path
reported as `g_port[0].u_rgmii.rx_er -> its clock enable`. The name comes
from Yosys net naming only. The `src` attributes in the routed netlist show
that both ends are flops of the frame state block of `mac_rx`. The path
starts at `count_q` (X2/Y63), runs through the carry chain of a count
compare, then through seven LUTs that merge the length checks, `rx_er`,
`rx_dv` and the FIFO level compare, and ends on a clock enable at X19/Y59:

```
clk-to-q  0.40  X2/Y63   count_q
logic     0.85  X2/Y61   CCU2C chain, count compare
routing   0.79  X3/Y61 -> X4/Y67
routing   1.14  X4/Y67 -> X6/Y59
routing   1.15  X4/Y59 -> X19/Y59  CE                      8.36 ns, 2.51 ns logic
```

The decode flops of `rgmii_io` (the RX_CTL decode) sit in column 2 next
to their I/O cells on this seed, so they were not the cause.

## 2. Fix

- A two-entry slice (`skid_buffer`) has registered valid, data and ready.
  One slice per stream sits in `host_bridge` and another in `usb_fifo_port`.
  Between the two only flop-to-flop routing is left. The port's slice on the
  receive side replaces the former output register. `link_active` is
  registered in the bridge, and a byte taken in the cycle after the link
  drops is flushed with the bridge's slices. Commands reach the sequencer
  one `clk_sys` cycle later and replies reach the transmit FIFO two cycles
  later. The interface specification gives the new readout latency.
- `mac_rx` keeps `count_q >= 4` and `count_q == MAX_FRAME` as flags that are
  updated with the count, and takes the FIFO level compare from a flop. That
  flop reads the level a cycle late, so its threshold is DEPTH - 4 in place
  of DEPTH - 3, which allows for one write in flight. The byte enable then
  depends on flops through two LUT levels. Receive latency is unchanged.

A second register stage for the decoded `rx_dv`, `rx_er` and data in
`rgmii_io` was also tried. It made `mac_port_tb` fail three in-band status
checks (`100 Mb/s is not ready`, `in-band link down`, `in-band link up
again`), which allow 12 inter-frame words for the 8-word filter and the
input pipeline. It was dropped because the failing path did not start there.

## 3. Result

Both netlists were synthesized with `synth_ecp5 -nowidelut` and placed and
routed out of context with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --seed 1`. The "before" netlist is commit 74fec5e and
the "after" netlist is the RTL of commit 7f04ca6. For `mac_rx`, a
125 MHz clock was put on `clk`. The host port ran as `host_port_ooc` with
the clocks of `tb/host/host_port_ooc_clocks.py`, once placed freely and
once with every cell named `u_bridge.*` held in X90 to X124, Y60 to Y92 and
the two USB FIFO block RAMs held in X2 to X36, Y2 to Y34. That split stands
in for the far placement of run 6. It is only indicative, because Yosys
names some bridge LUTs after FIFO nets and those were left free. The
figures are given in the following table.

| figure                                 | before                  | after                    |
|----------------------------------------|------------------------:|-------------------------:|
| `mac_rx` LUT4, CCU2C, FF               | 200, 18, 140            | 196, 17, 143             |
| `mac_rx` fmax                          | 166.28 MHz              | 198.49 MHz               |
| `mac_rx` worst path                    | 6.01 ns, 13 logic cells, to a CE | 5.04 ns, 6 logic cells, to a DI |
| host port LUT4, FF                     | 1,951, 2,988            | 1,993, 3,056             |
| host port `sys_clk`, free placement    | 145.82 MHz              | 156.23 MHz               |
| host port `sys_clk`, split placement   | 74.50 MHz               | 108.91 MHz               |

With the split placement the worst "before" path starts in the sequencer
(`host_bridge.sv`, command sequencer block). Its reply select LUTs were
drawn towards the FIFO, so the path crosses the gap three times (13.42 ns,
routes of 3.09, 2.96 and 2.73 ns). The worst "after" path runs from the
bridge's payload into the register file's write decode (9.18 ns), which the
split also pulls away from the bridge. The report gives only the worst
path of each clock, so the bridge-to-FIFO paths of the "after" netlist
were not ranked on their own.

## 4. Tests

The tests run on the RTL of commit 7f04ca6 and their results are given in the
following table.

| run                                                               | result                    |
|-------------------------------------------------------------------|---------------------------|
| `make host-lint host-test host-bank-test`, seeds 1 to 4           | pass                      |
| `make host-synth`                                                 | pass, `sys_clk` 156.23 MHz |
| `make shell_io-lint shell_io-tb`                                  | pass                      |
| `make top-tb-short`, line_rate_64, errored, rx_reset, rxc_stop, trace_readout | pass          |
| `make top-tb-short`, sys_reset, cable_pull, pause_stall           | pass                      |
| `make top-tb-short`, sdram_reset, seeds 1 and 2                   | FAIL, 2 errors each       |
| `make top-icarus`                                                 | pass, 0 errors over 200 µs |
| `make shell_io-synth shell_io-pack`                               | pass, 43,639 LUT4, 37,894 FF, 187 DP16KD |

Each change was also planted wrong in a copy of the RTL, and each copy was
caught, as the following table shows.

| planted fault                                              | testbench              | outcome                                   |
|------------------------------------------------------------|------------------------|-------------------------------------------|
| slice loses its spare entry (`out_valid_q <= accept`)      | `host_port_tb`, seed 1 | no reply header after flow control        |
| length flag one byte late (`count_q == MAX_FRAME`)         | `mac_port_tb`          | length 1515, expected 1514                |
| room flag held high                                        | `mac_port_tb`          | length 615, expected 1514                 |

These faults were run by hand and are not rows of the planted-fault tables.

## 5. Known Miss

sdram_reset fails on this RTL and passes on commit 74fec5e with the same
seed. It reports two errors:

```
 994392000 ERROR: SDRAM command 2 issued while clk_sdram is in reset
1897955000 swept accesses: 21 answered as in reset, 15 executed, 0 requests in the first clk_sys cycle after the reset
```

Both resets involved are timed from host port traffic, so the added
latency moves them against the SDRAM command stream and the swept reads.
The first error follows the SOFT_RESET write that starts the scenario. The
SDRAM pads take their reset from the returned-clock domain (`run_fb` in
`sdram_pads.sv`), later than `rst_sdram_n`, which the testbench checks, so a
command registered in the pads just before the reset may be what it sees.
This was not confirmed. In the sweep, the request offsets from the end of
the reset (with `+verbose`) step from -12 ns to +10 ns and miss the window
of 0 to 8 ns, where commit 74fec5e had 2 and 4 ns. The USB clock of
16.7 ns sets how far apart those offsets fall, however small the testbench's
4 ns step is.

## 6. Not run

No full-device place and route was run on this RTL, so the effect on
`clk_sys` and `rgmii_rxc[0]` in the device is not known yet. The other
short scenarios, `make host-mutants` and `make shell_io-selfcheck` were not
run.
