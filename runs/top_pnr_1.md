# Full-Device Run 1: Router1 Time-Out

## 1. Setup

The whole top level (netlist of the RTL as of the first integration, 46,938
LUT4, 5,230 CCU2C, 627 DPR16X4, 169 DP16KD) was placed and routed once with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed 1`
and the default router1, under a 90-minute time limit.

## 2. Result

Placement took about 20 minutes. The placer's timing estimate was as follows.

| clock | target MHz | estimate after placement MHz |
|---|---|---|
| `clk_sys` | 125 | 48.91 |
| `clk_engine` | 50 | 43.36 |
| `rgmii_rxc[0..3]` | 125 | 125.31 to 144.89 |
| `rgmii_rxc[4..7]` | 125 | 75.61 to 105.82 |
| `usb_clkout` | 60 | 125.00 |
| `u_engine.matrix_clk` (gated) | 50 | 181.06 |

Router1 started on 266,469 arcs and converged slowly. At the limit it had run
3,825 s and still had 1,368 arcs left, so the run ended without a routed
result:

```
Info:     633000 |   161257     465372 |   27   816 |      1368|       3.14    3825.46|
make: *** [mk/flow.mk:50: pnr-top] Terminated
```

## 3. Cause and Fix

At 70 % of the logic cells the design is well above the 56 % planned, and
router1 spent most of its hour on a few congested regions. The flow now uses
router2, which routes by negotiated congestion, and the runs that follow give
it a limit of 2.5 hours. The placement estimate already showed the two
failing domains, `clk_sys` and `clk_engine`, and the right-hand receive
clocks, whose ports sit on banks 2 and 3 far from the FIFOs' block RAMs.

## 4. Not Checked

No routed timing, hold, crossing bound or bitstream came out of this run.
