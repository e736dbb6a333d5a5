# Engine Out-of-Context Run 9

## 1. Setup

This run measures the RTL with the capacity weights, the spill limit walk and
the per-port session quota (specification sections 8.2, 8.4, 9.6 and 13.4)
against the RTL of commit e4836d2, the release 1.0 engine. Both were
synthesized with the same tools, Yosys 0.69 (`make engine-synth`,
`flow/engine_ooc.tcl`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1
(`make engine-ooc`, 67 MHz, static placer). The commit e4836d2 tree was
extracted with `git archive` into a folder of its own and the same targets
were run there.

The load tracker was also synthesized alone, with the same `synth_ecp5`
options and `load_tracker` as the top. Its figures in isolation are higher
than its share of the engine, because its configuration inputs are free
there.

## 2. Design

The weighted comparison is formed from registers alone. One cycle before the
decision the tracker takes both candidates' loads as they will stand in the
decision cycle, with the port clear, the period retire and the packet update
of that edge applied by the same priority as the load registers. The products
load[*c*2] × *w*[*c*1] and load[*c*1] × *w*[*c*2] are formed by shift and add
in the decision cycle, and the comparison is registered. The weights of both
candidates and the host read of WORKER_CFG share one 64:1 multiplexer in
three cycles of the frame (first candidate, second candidate, host read), so
the first candidate's weight is read with the WORKER_CFG write of its cycle
passed through.

The 64 spill limits are 16-bit registers refreshed by one shared shift and
add. Worker *t* mod 64 is sampled in cycle *t* and written at the end of
*t* + 1, and the cycle after a THRESHOLD write loads the new value into every
worker of weight 1 in place of the walk write. The 64 flags and the 64:1 pick
of release 1 are kept.

SESSIONS is updated one cycle after each decision, from the entry written and
the entries removed with their clients, in the same cases as the occupancy.
The quota test of a new session is formed one cycle before its decision from
the counts as they stand after that cycle's change, which includes a host or
sweeper decision of the slot 1 cycle before.

Simulation assertions check in every decision cycle that the candidate loads,
the candidate weights and the quota test formed early equal the values of the
decision cycle, and that the shared multiplexers are never asked twice in one
cycle.

## 3. Growth

The figures of the two netlists are given in the following table.

| cells                  | e4836d2 | new    | growth          |
|------------------------|--------:|-------:|----------------:|
| engine LUT4            | 23,285  | 25,150 | +1,865 (8.0 %)  |
| engine CCU2C           | 1,412   | 1,645  | +233 (16.5 %)   |
| engine TRELLIS_FF      | 12,605  | 14,449 | +1,844 (14.6 %) |
| engine DP16KD          | 97      | 97     | 0               |
| engine MULT18X18D      | 0       | 0      | 0               |
| LUT4 + 2 × CCU2C       | 26,109  | 28,440 | +2,331 (8.9 %)  |
| tracker alone LUT4     | 6,140   | 7,028  | +888            |
| tracker alone CCU2C    | 560     | 594    | +34             |
| tracker alone FF       | 2,366   | 3,432  | +1,066          |
| tracker alone DP16KD   | 1       | 1      | 0               |

The netlist has no MULT18X18D cell. The LUT4 count moves with changes that
leave the logic alone. Two functionally equal versions of the new RTL, which
differed only in an unused stage alias and the packing of a 3 × 3-bit array,
gave 23,964 and 25,150 LUT4, so the LUT4 growth lies between 2.9 % and 8.0 %
from synthesis alone.

The flops are set by the specification's state. The 64 limits (1,024 flops),
the 64 weights (256), the eight quotas and session counts (240) and the eight
QUOTA_REFUSED counters (256) come to 1,776 flops, 14.1 % of the flops of
release 1, so no implementation of the specification grows the flops by under
a tenth. The carry cells are mainly the eight 32-bit counters (128 CCU2C) and
the eight session count adders (64 CCU2C). The growth is under a tenth in
LUT4 and in LUT4 with two per carry cell, and above it in flops and carry
cells.

## 4. Timing

The routed figures are given in the following table.

| netlist                      | seed 1    | seed 2    | seed 3     | seed 4    |
|------------------------------|----------:|----------:|-----------:|----------:|
| e4836d2                      | 67.98 MHz | 68.99 MHz | not routed | not run   |
| new RTL, 23,964 LUT4 version | 69.03 MHz | 64.62 MHz | 67.49 MHz  | 65.31 MHz |
| new RTL, final               | 72.88 MHz | 74.82 MHz | not routed | 71.39 MHz |

The final netlist meets 67 MHz on seeds 1, 2 and 4. Its worst paths on seeds
1 and 4 are the completion of a packet decision of release 1, from the hit
entry register through the pinned worker into the row data (seed 1) and into
the trace record (seed 4), about 82 % routing. On seed 2 it is the sweeper
rule on a row source (13.36 ns, 16 levels).

```
Info:   clk-to-q  0.40  0.40 Source late_hit_entry_q_TRELLIS_FF_Q_72.Q
Info:    routing  2.73  3.13 Net answer_entry[30]
Info:      setup  0.00 13.72 Source hit_entry_..._TRELLIS_FF_Q.DI
Info: 2.56 ns logic, 11.17 ns routing
Info: Max frequency for clock 'clk': 72.88 MHz (PASS at 67.00 MHz)
```

Seed 3 of the final netlist was stopped after 58 minutes of routing with 514
congested arcs left, and seed 3 of commit e4836d2 after 86 minutes with 113
arcs left, both on a shared host. The final netlist places 29,410
TRELLIS_COMB against 26,995 for commit e4836d2.

The misses of the first netlist (seeds 2 and 4) are the sweeper rule of
release 1 on a row source, through the decision's events into the stash and
row enables, with one arc of 2.2 to 2.8 ns into a clock enable of wide
fanout:

```
Info:    routing  1.51  8.34 Net decide_events_LUT4_Z_3_A[3] (86,35) -> (58,28)
Info:    routing  2.23 15.31 Net draw_read_..._LUT4_B_Z (51,28) ->
Info:      setup  0.00 15.31 Source record_write_..._TRELLIS_FF_Q.CE
Info: 2.56 ns logic, 12.76 ns routing
ERROR: Max frequency for clock 'clk': 65.31 MHz (FAIL at 67.00 MHz)
```

Every worst path starts at a hit entry or row record register of the
release 1 decision and runs through its sweeper rule or its completion
logic. The weighted
comparison, the limit walk and the session counts start and end at registers
within one cycle, and none has a carry chain behind a 64:1 multiplexer.

## 5. Not Checked

Seed 3 gave no routed figure on either netlist, and seed 4 was not run on
commit e4836d2. The engine clock is routed on general fabric out of context,
and the gated matrix clock is not in these runs. The netlist was not
simulated. The functions of the new RTL were compared with the reference
model of release 1 only, at reset values, because the model of the second
release was not yet available.
