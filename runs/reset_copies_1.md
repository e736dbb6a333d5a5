# Reset Copies 1

## 1. Cause

Run 8 (`runs/top_pnr_8.md`) names the shell reset among the worst `clk_sys`
paths. `rst_sys_n` left its synchronizer in `u_clock_reset.u_sys_reset` on
one net, through one inverter, to the LSR input of every flop of the port
slices, `switch_core` and the counter bank (for example 9.80 ns into
`g_port[5].u_tx_fifo`, 0.86 ns of it logic). The same net fed the reset
bridges of the pause crossings, whose routed arrival at the receive-side
synchronizer reached 8.57 ns against the 7.71 ns bound on some seeds of runs
6 to 8.

## 2. Change

Both `clk_sys` resets now reach their loads through local copies in
`clock_reset`, one flop per port slice and large unit, each cleared by its
root and set on the edge after the root leaves reset (clock and reset plan,
section 3.5). The pause crossing and RX FIFO of port *p*
take the copy of port slice *p*. The copies are marked keep, and
`make pack-top` runs `scripts/reset_copy_check.py` on the netlist.

## 3. Result

The netlists were made with `make synth-top`, from the committed RTL
(commit 74fec5e) and from the RTL of commit f640422. The fanout of the
reset nets is given in the following table, counted in cell inputs through
the inverter that synthesis puts before the LSR inputs.

| net | commit 74fec5e | commit f640422 |
|---|---|---|
| `rst_sys_n` root | 10,633 (10,616 LSR, 17 logic) | 11, its copies only |
| `rst_sys_hard_n` root | 1,140 (1,137 LSR, 3 logic) | 219, 3 copies and 216 flops of `clock_reset` |
| copies of `rst_sys_n` | none | 221 for each port slice, 7,659 `switch_core`, 1,146 counter bank, 60 shared |
| copies of `rst_sys_hard_n` | none | 605 host port, 78 trace capture, 242 MDIO and PHY reset |

```
reset_copy_check: sys_local_q: 11 copies on 11 nets (line 282), fanout [60, 221, 221, 221, 221, 221, 221, 221, 221, 1146, 7659], root fanout [11]
reset_copy_check: hard_local_q: 3 copies on 3 nets (line 290), fanout [78, 242, 605], root fanout [219]
reset_copy_check: every copy kept
```

The cell counts of the two netlists are given in the following table.

| cell | commit 74fec5e | commit f640422 |
|---|---|---|
| LUT4 | 42,534 | 43,558 |
| CCU2C | 4,671 | 4,673 |
| TRELLIS_FF | 37,802 | 37,817 |

The flops grow by the 14 copies and one more. The LUT4 count grows by 1,024,
almost all of it in cells named after the engine's load tracker, with 1,024
LUTs of one function (INIT 0xECCC) that the committed netlist does not have.
The engine and tracker RTL is unchanged, and the netlist of the working
tree with the keep attribute removed, in which the copies merge back into
one flop, has 43,660 LUT4. The growth is therefore a different mapping of
unchanged logic by synthesis and not the copies themselves. Its cause was
not found, and its effect on placement and timing is not known.

## 4. Checks

The check was seen to fail on three bad netlists:

| netlist | result |
|---|---|
| `clock_reset` alone, keep attribute removed (`make reset-copy-selfcheck`) | fail, 1 copy of 11 and 1 of 3 |
| whole device, keep attribute removed (a copy of the tree outside the repository) | fail, 1 copy of 11 driving 10,633 inputs and 1 of 3 driving 925 |
| working-tree netlist with one LUT input moved onto the `rst_sys_n` root | fail, root drives 12 inputs |
| commit 74fec5e netlist | fail, no copies |

`clock_reset_tb` checks on every falling edge of `clk_sys` that each copy
equals its root of the edge before and is low with it, and counts three
releases one cycle behind the root. The planted bug `copy_released_early`,
a copy loaded with a constant one, is caught (7 errors, the first at
1,032 ns).

The following were run on the RTL of commit f640422 and pass: `make shell_io-lint
packet_path-lint`, `make shell_io-tb`, `make shell_io-tb-icarus`,
`make pack-top` (pack, pack check, lane check and reset copy check),
`make top-tb-short TOP_TB_SHORT="sys_reset rx_reset line_rate_64
engine_reset"` (4 of 4, seed 1) and `make top-icarus`.

## 5. Not Run

No place and route was run with the copies, so the routed `clk_sys`
frequency and the routed arrival at the pause crossings' reset bridges are
not known. The copy of `switch_core` still drives 7,659 loads across that
unit. The other top-level scenarios, `shell_io-selfcheck`, the netlist smoke
test and the planted-fault draw were not run.
