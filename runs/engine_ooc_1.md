# Engine Out-of-Context Run 1

## 1. Setup

The first complete engine netlist was placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 67 --seed 1`.
Synthesis was `read_slang` and `synth_ecp5 -nowidelut` with the ECP5 views of
every wrapper, the clock gate included. The run was made once with router1 and
once with router2 on the same placement.

## 2. Result

The synthesized netlist is given in the following table.

| cell    | count  |
|---------|-------:|
| LUT4    | 22,922 |
| CCU2C   |  1,296 |
| FF      | 12,193 |
| DP16KD  |     97 |
| DCCA    |      1 |

Neither run routed. Router1 stopped on an internal assertion right after it
routed the gated matrix clock on a global network, and router2 reported the
arc it could not reach:

```
Info: Max frequency for clock 'matrix_clk': 177.27 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock        'clk': 30.09 MHz (FAIL at 67.00 MHz)
Info:     routing clock net matrix_clk using global 0
  what():  Assertion failure: it->second.pip != PipId() (/.in/nextpnr/common/route/router1.cc:445)
ERROR: Failed to route arc 0.0 of net 'matrix_clk', from X0/Y0/G_CLKO_BDCC14 to X71/Y56/CLK0_SLICE.
```

The placement estimate of 30 MHz came from about 1,500 endpoints near 15 ns of
negative slack. They are the loads, over-threshold flags and zero marks of the
load tracker, where the period count read from its SRAM was corrected by a
256:1 multiplexer of zero marks, subtracted and written to the load within one
cycle.

## 3. Cause and Fix

Out of context nextpnr builds no global network, so the DCCA of the clock gate
has no route to its loads. The out-of-context runs from run 2 on replace the
ECP5 view of `clock_gate` by a stand-in that passes the clock through. The
matrix registers change only under their own enables, so the stand-in changes
no function and keeps the matrix registers timed with `clk`. The ECP5 view
itself is still elaborated by `make engine-lint`.

The zero mark of a period count is now looked up one cycle after the read
address is sent, and the three writes of the read window are taken from a
write log, so the correction is a 4:1 multiplexer at the update.

## 4. Not Checked

No routed timing exists for this netlist. The gated clock domain could not be
checked out of context and is checked only in the full-device runs.
