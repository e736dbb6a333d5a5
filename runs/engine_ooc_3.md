# Engine Out-of-Context Run 3

## 1. Setup

Same flow as run 2 (router1, seed 1, pass-through clock gate). Two changes
were made for the critical path of run 2:

- The entry displaced by an insert into the stash is written one cycle late,
  with the late content of the packet decision, and the next decision reads it
  from a register.
- Every decision compares the key of the next operation with each source it
  writes, so the lookup starts from registered matches (two registered bits
  for the rows, eight for the stash) instead of 64-bit comparisons.

## 2. Result

The figures of runs 2 and 3 are given in the following table.

| figure              | run 2            | run 3            |
|---------------------|-----------------:|-----------------:|
| LUT4 (Yosys)        | 24,354           | 22,652           |
| CCU2C               | 1,296            | 1,296            |
| FF                  | 12,196           | 12,307           |
| DP16KD              | 97               | 97               |
| fmax of `clk`       | 66.41 MHz        | 60.58 MHz        |
| critical path       | packet lookup    | sweeper rules    |

The LUT count fell because the mover, sweeper and host decisions now share
one stash slot multiplexer, whose index is known from the operation register.
The packet lookup left the critical path, and the worst path of run 3 is a
sweeper step:

```
Info:   clk-to-q  0.40  0.40 Source clear_kicks_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:      logic  0.35  6.95 Source u_matrix0.next_state_..._CCU2C_COUT$CCU2_COMB0.FCO
Info:      logic  0.33  8.83 Source $nextpnr_CCU2C_253$CCU2_COMB0.F
Info:    routing  1.92 10.75 Net u_matrix0.next_state_..._LUT4_A_1_C (65,41) -> (59,18)
Info:    routing  1.96 14.70 Net hit_entry_..._LUT4_D_Z[2] (71,30) -> (49,17)
Info:      setup  0.00 16.51 Source issue_op_LUT4_Z_88_D_LUT4_Z_1_D_TRELLIS_FF_Q.DI
Info: 3.58 ns logic, 12.92 ns routing
ERROR: Max frequency for clock 'clk': 60.58 MHz (FAIL at 67.00 MHz)
```

The net names come from the technology mapper and do not name the logic. The
path starts at the operation kind of the decision stage, passes the row
bypass multiplexers, two carry chains (the age difference and its comparison
with the limit) and the eviction choice, and ends at the write record. It has
16 levels, with 78 % routing.

## 3. Cause and Fix

The sweeper rules were applied to a row after the bypass of the last two
decisions, so the two carry chains followed two multiplexer levels and were
followed by the record write multiplexer. The path existed in run 2 as well,
and the different placement of run 3 made it the worst. For run 4 the rules are
applied to all three sources of each row (the forwarded view, the record of
the decision two cycles back and the record of the last decision) and to the
stash slot, all from registers, and the bypass select then picks the flags.

The forwarding stage was also split for run 4: the SECDED decoder fills its
cycle alone, the youngest record is picked beside it, and the two are joined
at the start of the key match stage.

## 4. Not Checked

Run 3 used one seed. The difference between runs 2 and 3 is largely placement,
so run 4 uses two seeds side by side.
