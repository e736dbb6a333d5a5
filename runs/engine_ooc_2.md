# Engine Out-of-Context Run 2

## 1. Setup

Same flow as run 1, router1, seed 1, with the pass-through clock gate and the
changes below. Between run 1 and run 2 the design changed as follows:

- The zero mark of a period count is looked up one cycle after the read, and
  a write log supplies the later writes (load tracker).
- The late content of a packet decision is formed for every case side by
  side (re-pin, move, count, response, insert) and the pinned worker's flags
  only pick among them. The flags are built as 64-bit vectors first, so each
  is one 64:1 multiplexer from the pinned worker register.
- The candidate load comparison is registered in the decision cycle instead
  of the completion cycle.
- Rows and slots left pending by a packet decision are added to the write
  data of the next decision at its end only, so no control depends on them.

## 2. Result

The utilization and fmax are given in the following table.

| figure              | run 1          | run 2                 |
|---------------------|---------------:|----------------------:|
| LUT4 (Yosys)        | 22,922         | 24,354                |
| CCU2C               | 1,296          | 1,296                 |
| FF                  | 12,193         | 12,196                |
| DP16KD              | 97             | 97                    |
| TRELLIS_COMB placed | not routed     | 27,692 of 83,640      |
| fmax of `clk`       | 30.09 (placed) | 66.41 MHz (routed)    |

The critical path runs from the key of the operation in the decision stage
through the stash key comparison, the hit priority and the stash insert
choice into the clock enable of a stash slot:

```
Info:   clk-to-q  0.40  0.40 Source issue_op_..._TRELLIS_FF_Q.Q
Info:      logic  0.18  8.52 Source lookup_hit_LUT4_Z_D_LUT4_D_1_B_LUT4_A.F
Info:      logic  0.18  9.73 Source insert_stash_LUT4_Z.F
Info:    routing  2.21 15.06 Net lookup_hit_..._LUT4_B_Z (71,35) -> (52,19)
Info:      setup  0.00 15.06 Source issue_op_..._TRELLIS_FF_Q.CE
Info: 2.56 ns logic, 12.50 ns routing
ERROR: Max frequency for clock 'clk': 66.41 MHz (FAIL at 67.00 MHz)
```

It has 12 logic levels, and 83 % of its 15.06 ns is routing. It is the
read-modify-write loop of the decision stage: the key comparisons read the
stash registers written by the previous decision, and the insert choice
writes them again. The last arc fans out to the enables of about a hundred
flip-flops of one slot.

## 3. Cause and Fix

Two causes are removed for run 3. The entry displaced by an insert into the
stash is now written one cycle later, together with the late content of the
decision, so the lookup no longer reaches the stash enables. A decision in
that cycle sees the displaced entry through a register. The key of the next
operation is known one cycle ahead, so every decision now also compares that
key with each source it writes (its rows as read, an inserted key, a moved
slot, host data, the displaced entry and every stash slot) and registers the
result. The lookup in the decision cycle then starts from registered matches
instead of two 64-bit comparisons.

## 4. Not Checked

nextpnr reports only the worst path of the clock, so the forwarding stage and
the completion stage were not seen in this run. The clock is routed on general
fabric out of context, and its skew is not that of the global network of the
full device.
