# Engine Out-of-Context Run 5

## 1. Setup

Same flow as run 4, seeds 1 and 2 side by side. The stash slot index of a
mover, sweeper or host decision is registered one stage before the decision,
and the sweeper rule reads its stash slot from the stash registers by the
sweep index.

## 2. Result

Both seeds meet 67 MHz. The figures are given in the following table.

| figure              | run 4 seed 2 | run 5 seed 1     | run 5 seed 2     |
|---------------------|-------------:|-----------------:|-----------------:|
| LUT4 (Yosys)        | 22,921       | 24,197           | 24,197           |
| CCU2C               | 1,336        | 1,336            | 1,336            |
| FF                  | 12,509       | 12,512           | 12,512           |
| DP16KD              | 97           | 97               | 97               |
| TRELLIS_COMB placed |              | 27,663 of 83,640 | 27,663 of 83,640 |
| fmax of `clk`       | 63.95 MHz    | 72.19 MHz        | 68.74 MHz        |

The worst path of seed 1 is the completion of a packet decision. It starts at
the hit entry register, forms the late content and patches it into the row
written by the mover decision of the same cycle:

```
Info:   clk-to-q  0.40  0.40 Source late_hit_entry_q_TRELLIS_FF_Q_2.Q
Info:    routing  1.52  1.91 Net answer_entry[29] (83,25) -> (107,20)
Info:    routing  1.99  8.98 Net late_outcome_..._LUT4_Z_1_D[3] (103,29) -> (88,45)
Info:      setup  0.00 13.85 Source hit_entry_..._TRELLIS_FF_Q.DI
Info: 2.56 ns logic, 11.30 ns routing
Info: Max frequency for clock 'clk': 72.19 MHz (PASS at 67.00 MHz)
```

It has 12 logic levels and 82 % routing. The worst path of seed 2 is still a
sweeper step. It runs from the sweep index through the 8:1 slot multiplexer,
the two carry chains of the rule and the key match of the next operation into
the enables of a stash slot:

```
Info:   clk-to-q  0.40  0.40 Source decide_trace_LUT4_Z_2_B_TRELLIS_FF_Q_1.Q
Info:    routing  0.98 11.23 Net next_slot_match_..._LUT4_D_2_Z_ (69,69) -> ...
Info:    routing  2.41 14.55 Net lookup_hit_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_A_Z (59,69) -> (87,54)
Info:      setup  0.00 14.55 Source hit_entry_..._TRELLIS_FF_Q.CE
Info: 3.56 ns logic, 10.99 ns routing
Info: Max frequency for clock 'clk': 68.74 MHz (PASS at 67.00 MHz)
```

The LUT count rose by 1,300 against run 4 although only a multiplexer was
added. The technology mapper shares less logic between the stash multiplexers
now that their selects differ.

## 3. Cause and Fix

The margin of seed 2 is 0.4 ns. For the next runs the row and stash data of a
decision are joined by an AND-OR of exclusive sources instead of a chain of
priority multiplexers (run 6), and the sweeper rule is applied to all eight
stash slots from their registers, with the index picking the two flags after
the carry chains (run 7).

## 4. Not Checked

Seeds 3 and 4 were not run on this netlist.
