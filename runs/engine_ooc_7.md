# Engine Out-of-Context Run 7

## 1. Setup

Same flow as run 6, on seeds 1 to 4. The sweeper rule is applied to all eight
stash slots from their registers, and the sweep index picks the two flags
after the carry chains, instead of picking the slot first. This netlist was
synthesized before the pin epoch rules of the specification were revised
(entries cycle their pin epoch through 1 to 3, and a lost-count clear
advances it). Run 8 repeats the flow on the revised RTL.

## 2. Result

The figures are given in the following table.

| figure              | seed 1           | seed 2      | seed 3      | seed 4           |
|---------------------|-----------------:|------------:|------------:|-----------------:|
| LUT4 (Yosys)        | 23,848           | 23,848      | 23,848      | 23,848           |
| CCU2C               | 1,409            | 1,409       | 1,409       | 1,409            |
| FF                  | 12,512           | 12,512      | 12,512      | 12,512           |
| DP16KD              | 97               | 97          | 97          | 97               |
| TRELLIS_COMB placed | 27,548           |             |             | 27,548           |
| fmax of `clk`       | 71.45 MHz        | not routed  | not routed  | 70.97 MHz        |

Seeds 2 and 3 were still in the last routing iterations after 55 minutes,
with 500 to 700 congested arcs left on a shared host, and were stopped when
run 8 superseded the netlist. Seeds 1 and 4 meet 67 MHz.

The worst path of seed 1 is a sweeper step on a row that the last decision
wrote. It starts at that decision's record, runs through the two carry chains
of the rule, the eviction choice and the row data of the decision:

```
Info:   clk-to-q  0.40  0.40 Source hit_entry_..._CCU2C_COUT_B0_TRELLIS_FF_Q.Q
Info:    routing  1.82  8.81 Net decide_events_LUT4_Z_2_C[1] (50,53) -> (61,74)
Info:    routing  1.81 10.80 Net decide_events_LUT4_Z_2_C_LUT4_D_Z[1] (61,74) -> (53,52)
Info:      setup  0.00 14.00 Source hit_entry_..._TRELLIS_FF_Q.DI
Info: 3.38 ns logic, 10.61 ns routing
Info: Max frequency for clock 'clk': 71.45 MHz (PASS at 67.00 MHz)
```

The worst path of seed 4 is the completion path of run 6, from the hit entry
register through the pinned worker's generation into the row data (14.09 ns,
11 levels, 83 % routing).

## 3. Cause and Fix

The sweeper path through the stash slot multiplexer is gone. The two paths
left at 14.0 ns are the completion of a packet decision and the sweeper rule
on the last decision's record. Both are about 80 % routing. They can be
shortened by one register stage only at their non-loop ends (decision output,
counter events), so no further change was made.

## 4. Not Checked

Seeds 2 and 3 did not finish routing. The clock is routed on general fabric
out of context, and the gated matrix clock is not in these runs.
