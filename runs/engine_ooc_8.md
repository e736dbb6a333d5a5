# Engine Out-of-Context Run 8

## 1. Setup

Same flow as run 7, seeds 1 and 2, on the RTL with the revised pin epoch rules
of the specification: an entry cycles its pin epoch through 1 to 3, a new
entry takes pin epoch 1, a failed insert is dispatched with pin epoch 0, and a
lost-count clear of the sweeper advances the pin epoch.

## 2. Result

The figures are given in the following table.

| figure              | run 7 seed 1 | run 7 seed 4 | run 8 seed 1 | run 8 seed 2     |
|---------------------|-------------:|-------------:|-------------:|-----------------:|
| LUT4 (Yosys)        | 23,848       | 23,848       | 23,808       | 23,808           |
| CCU2C               | 1,409        | 1,409        | 1,406        | 1,406            |
| FF                  | 12,512       | 12,512       | 12,512       | 12,512           |
| DP16KD              | 97           | 97           | 97           | 97               |
| fmax of `clk`       | 71.45 MHz    | 70.97 MHz    | not routed   | 66.93 MHz        |

Seed 2 misses 67 MHz by 0.07 ns. Seed 1 was stopped unrouted, with about 600
congested arcs left after 25 minutes of routing. The worst path of seed 2 is
the sweeper rule on a row source, now followed by the pin epoch step of a
lost-count clear:

```
Info:   clk-to-q  0.40  0.40 Source hit_entry_..._CCU2C_COUT_B0_TRELLIS_FF_Q.Q
Info:    routing  1.53  9.09 Net decide_events_LUT4_Z_4_D[2] (80,60) -> (60,67)
Info:    routing  2.15 11.42 Net clear_kicks_LUT4_Z_D_LUT4_C_Z[1] (60,67) -> (90,56)
Info:      setup  0.00 14.94 Source hit_entry_..._TRELLIS_FF_Q.DI
Info: 14.94 ns, 17 logic levels, routing 11.20 ns (75 %)
ERROR: Max frequency for clock 'clk': 66.93 MHz (FAIL at 67.00 MHz)
```

## 3. Cause and Next Fix

The path is the one of run 7 seed 1 with the pin epoch step added to the
updated entry of a lost-count clear, and with two long arcs (1.53 ns and
2.15 ns) between the rule and the row data. The next change is to apply the
sweeper rule to the forwarded view and to the record of the decision two
cycles back in the key match stage, one cycle early, so that only the record
of the last decision is checked in the decision cycle, and to form the
lost-clear content of each source beside the rule. It has not been made.

## 4. Not Checked

Seed 1 gave no routed figure, and seeds 3 and 4 were not run on this netlist.
