# Engine Out-of-Context Run 4

## 1. Setup

Same flow as run 3, on seeds 1 and 2 side by side. Two changes were made for
the critical path of run 3:

- The sweeper rules are applied to the three sources of each row (forwarded
  view, record of the decision two cycles back, record of the last decision)
  and to the stash slot, all from registers, and the bypass select picks the
  result.
- The forwarding stage was split. The SECDED decoder fills its cycle alone,
  the youngest record is picked beside it, and the two are joined at the start
  of the key match stage.

## 2. Result

The figures are given in the following table.

| figure         | run 3 (seed 1) | run 4 seed 1          | run 4 seed 2 |
|----------------|---------------:|----------------------:|-------------:|
| LUT4 (Yosys)   | 22,652         | 22,921                | 22,921       |
| FF             | 12,307         | 12,509                | 12,509       |
| DP16KD         | 97             | 97                    | 97           |
| fmax of `clk`  | 60.58 MHz      | 56.75 MHz (placed)    | 63.95 MHz    |

Seed 1 had not finished routing after 40 minutes on a shared host and was
stopped when run 5 superseded it, so only its placement estimate is given.
The worst path of seed 2 is again a sweeper step, now through the stash slot
that the sweeper reads:

```
Info:   clk-to-q  0.40  0.40 Source clear_kicks_LUT4_Z_D_TRELLIS_FF_Q_2.Q
Info:      logic  0.35  6.47 Source record_write_..._CCU2C_B0_CIN_CCU2C_COUT$CCU2_COMB1.FCO
Info:      logic  0.33  8.17 Source $nextpnr_CCU2C_303$CCU2_COMB0.F
Info:    routing  2.13 15.34 Net clear_kicks_LUT4_Z_C_LUT4_A_Z_LUT4_D_Z[1] (67,64) -> (84,49)
Info:      setup  0.00 15.64 Source record_write_..._TRELLIS_FF_Q.DI
Info: 3.74 ns logic, 11.90 ns routing
ERROR: Max frequency for clock 'clk': 63.95 MHz (FAIL at 67.00 MHz)
```

## 3. Cause and Fix

The stash slot of a mover, sweeper or host decision was chosen from the
operation kind in the decision cycle, so five levels of slot selection and
8:1 multiplexing came before the two carry chains of the sweeper rule. For
run 5 the slot index is registered one stage earlier, and the sweeper rule
reads its slot straight from the stash registers by the sweep index.

## 4. Not Checked

Seed 1 gave no routed result. Seeds 3 and 4 were not run.
