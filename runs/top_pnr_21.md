# Full-Device Run 21: Three Reset Roots and Per-Port Counter Bank Resets

## 1. Change

Commit 5624fe7 adds to the netlist of run 20 three root flops for
`rst_sys_n`, one for the branches of each side of the die and one for the
units between them, and gives the counter bank's flops at each port that
port's reset copy (design review DR-35). The causes are the misses of run
20: one root flop reaching a branch across the die (seed 1), and the
counter bank's single copy reaching every port through its inverter LUT
(seeds 2 and 4).

## 2. Setup

`make pack-top` (reset copy check with `sys_root_q=3 sys_branch_q=31:3`
passed) and `make pnr-seeds`, seeds 1 to 4 side by side, beside the
top-level short list, planted-fault tables and, for its last 15 minutes,
the release run of commit aa820af. The netlist has 45,557 LUT4, 4,976
CCU2C and 42,798 flip-flops. Router1 took 1,524, 2,156, 1,740 and 2,517 s.

## 3. Result

Seeds 1, 2 and 3 meet every clock with no hold violation
(`scripts/timing_check.py`), and the crossings of seed 1 are within their
bounds (`scripts/cdc_check.py`). The achieved frequencies in MHz are given
in the following table, with run 20 in brackets.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 133.85 (124.75) | 130.23 (113.44) | 135.46 (129.77) | **122.12** (112.54) |
| `clk_sdram` | 100 | 120.38 | 124.66 | 111.82 | 121.88 |
| `clk_engine` | 50 | 66.96 | 56.74 | 66.67 | 65.16 |
| `rgmii_rxc[0..7]`, lowest | 125 | 155.18 | 142.92 | 143.53 | 152.98 |
| `usb_clkout` | 60 | 112.89 | 137.99 | 133.19 | 119.83 |

Seed 4 (8.19 ns) is set by the reset copy of egress reader 3
(`rst_sys_local_n[18]`): its inverter LUT was placed at (62,87), by the
buffer, 3.86 ns of route from the copy at (11,53) and 3.47 ns from a load
at (11,66) beside port 3's transmit FIFO. The reader's output registers lie
by the port and its other flops by the buffer, so its one copy spans half
the die, as the counter bank's did. It was not changed.
