# Engine Out-of-Context Run 6

## 1. Setup

Same flow as run 5, seeds 1 and 2 side by side. The row data and the stash
data of a decision were a chain of priority multiplexers in the order packet,
mover, sweeper, host. The sources are exclusive, so they are now joined by an
AND-OR with one select each, and the stash write slot is always the slot
registered one stage before the decision.

## 2. Result

Both seeds meet 67 MHz. The figures are given in the following table.

| figure              | run 5 seed 1 | run 5 seed 2 | run 6 seed 1     | run 6 seed 2     |
|---------------------|-------------:|-------------:|-----------------:|-----------------:|
| LUT4 (Yosys)        | 24,197       | 24,197       | 23,942           | 23,942           |
| FF                  | 12,512       | 12,512       | 12,512           | 12,512           |
| DP16KD              | 97           | 97           | 97               | 97               |
| TRELLIS_COMB placed | 27,663       | 27,663       | 27,408           | 27,408           |
| fmax of `clk`       | 72.19 MHz    | 68.74 MHz    | 71.46 MHz        | 71.45 MHz        |

On both seeds the worst path is now the completion of a packet decision. It
starts at the hit entry register, looks up the generation and health of the
pinned worker through a 64:1 multiplexer, forms the outcome and ends at the
decision output (seed 1) or at the counter events (seed 2):

```
Info:   clk-to-q  0.40  0.40 Source late_hit_entry_q_TRELLIS_FF_Q_6.Q
Info:    routing  1.35  1.74 Net answer_entry[29] (105,24) -> (107,14)
Info:    routing  2.84  8.31 Net u_tracker.generation_start_..._LUT4_D_Z[1] (101,18) -> (8...
Info:      setup  0.00 13.99 Source dec_TRELLIS_FF_Q_4.M
Info: 2.56 ns logic, 11.44 ns routing
Info: Max frequency for clock 'clk': 71.46 MHz (PASS at 67.00 MHz)
```

The path has 11 to 12 logic levels and 82 to 83 % routing. The longest arc
(2.84 ns) carries the pinned worker's flags from the generation registers of
the load tracker to the completion logic.

## 3. Cause and Fix

The priority chains of the decision data are gone, and the decision stage is
no longer the worst path. The completion path is left as it is: its end points
are the decision output and the counter events, which could take one more
register stage, and the write data of the next decision, which cannot.

## 4. Not Checked

Seeds 3 and 4 were not run on this netlist.
