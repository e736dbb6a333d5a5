# Packet Path Out-of-Context Timing Run 3

## 1. Setup

`switch_core` was placed and routed inside `tb/shell/core_harness.sv` as in
runs 1 and 2, with `make packet_path-timing PP_ROUTER=router1 PP_SEED=n`,
which runs `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--freq 125 --router router1` with the detailed timing report. The router is
now a make variable, and router2 stays the default. Two seeds of each netlist
ran side by side on a host shared with other jobs. Endpoints were ranked by
their arrival time in `report.json` and grouped by the instance they belong
to.

The "before" netlist is the RTL of run 2 (the committed head of this run).
The "after" netlist is the RTL of commit 7d25643.

## 2. Result

The figures are given in the following table.

| figure                               | before         | after          |
|--------------------------------------|---------------:|---------------:|
| LUT4 (Yosys, harness)                | 10,368         | 10,634         |
| CCU2C                                | 1,082          | 1,080          |
| FF                                   | 14,768         | 15,910         |
| DP16KD                               | 75             | 75             |
| DP16KD with REGMODE_B OUTREG         | 0              | 64             |
| fmax, router1, seed 1                | not routed     | 156.03 MHz     |
| fmax, router1, seed 2                | 138.45 MHz     | 145.60 MHz     |
| endpoints over 6 ns, seed 2          | 387            | 157            |
| endpoints over 6 ns, seed 1          | not routed     | 24             |

The groups with the latest arrivals are given in the following table, with
the count of endpoints over 6 ns in brackets.

| group                        | before, seed 2 | after, seed 2 | after, seed 1 |
|------------------------------|---------------:|--------------:|--------------:|
| packet buffer                | 7.22 ns (265)  | 5.00 ns (0)   | 4.39 ns (0)   |
| page allocator               | 6.78 ns (9)    | 6.87 ns (81)  | 6.31 ns (5)   |
| parser                       | 6.59 ns (76)   | 6.58 ns (34)  | 5.92 ns (0)   |
| egress queues                | 6.57 ns (15)   | 6.43 ns (12)  | 6.17 ns (10)  |
| pause control                | 5.83 ns (0)    | 6.35 ns (22)  | 5.93 ns (0)   |
| operation queue and dispatch | 6.26 ns (17)   | 6.12 ns (7)   | 6.41 ns (7)   |
| egress readers               | 5.67 ns (0)    | 5.70 ns (0)   | 6.02 ns (2)   |

The target is 166 MHz (6.02 ns) out of context, and it is not met.

## 3. Cause and Fix

Yosys maps an inferred read port into DP16KD with REGMODE NOREG, even when
a register follows the read data. The synthesized netlist of run 2 holds 76
DP16KD instances, all with NOREG, so every buffer read went from the 4.26 ns
clock-to-output of the array straight into the fabric hold register:

```
before  clk-to-q 4.26  u_core.u_buffer.g_bank[3].g_lane[10].mem.0.0.DOB7
        routing  2.96  -> u_core.u_buffer.bank_hold .M          7.22 ns
```

Each buffer bank is now an instance of the `sram_1r1w` wrapper of 2K rows
and 144 bits, whose ECP5 view places 16 DP16KD in 2K × 9 mode with
REGMODE_B OUTREG and one fabric register behind them. Each bank keeps its
own copy of the input registers. The output register adds one cycle, so a
row returns five cycles after its read address, and the read slot of
`switch_core` delays its row information by five cycles (`READ_LATENCY`).
The egress readers needed no change, because a row is requested while
fewer than two rows wait or are in flight, which leaves a row time of slack.
The behavioral view of the wrapper has the same latency and is used in the
unit and top-level testbenches.

The parser's slot stage took the chunk and header fields of the port in its
slot through an 8-to-1 multiplexer of registers placed apart into the stage
1 registers (9.20 ns with router2 in run 2). The multiplexer is now split.
Each pair of ports is chosen into pair registers, and the pair is picked
into stage 1 in the next cycle, each select from a counter copy of its own.
The take decision, the port order and the one chunk per cycle are
unchanged, so a frame with no gap before it still streams at line rate. The
parser pipeline is one cycle longer, so a frame's page state is written back
one cycle later, still five cycles before the port's next slot. Five parser
releases can now be on their way before one is counted in the release FIFO,
against four, so `release_space` asks for room for five. The after netlist
has 1,142 more flip-flops and 266 more LUT4, mostly the pair registers.

## 4. Remaining Paths

With the buffer and the parser slot stage fixed, the worst paths of the
after netlist are the other block RAMs read without their output register:
the free list RAM of the page allocator into its output register (6.87 ns,
seed 2), the page chain RAM into the chain answer and the walker register
(6.41 ns and 6.31 ns, seed 1), and the operation queue RAM into the
dispatch head registers (6.22 ns, seed 1). Both are read with a one-cycle latency
today, and REGMODE OUTREG adds a cycle that the walker, the chain answer to
the egress readers and the operation fetch must absorb. After them come the
egress list write logic (6.17 ns) and the reader start decision (6.02 ns).
The parser's per-port byte acceptance into its counters and lane
registers, which led the parser group before with router1 (6.59 ns), is
unchanged and arrives at 6.58 ns on seed 2 and 5.92 ns on seed 1. No slot
stage register of the parser arrives after 5.0 ns on seed 1.

## 5. Not Checked

Seed 1 of the before netlist did not converge with router1 and was stopped
after 2,600 s with 686 wires still overused, so seed 1 has no before figure.
The full device was not placed with this netlist, so the
effect on `clk_sys` at 125 MHz is not known. nextpnr reports no hold check
for these runs. Router2 was not run.

## 6. Reverted

These changes were taken out again. At full length `line_rate_1518` on seed
2 offered 0.646 Mpps against 0.650 with them (commit 6ad7801), under the
99.5 % rate check, and 0.648 Mpps without them (commit ce22e35), where seeds
1 and 3 reached 0.648 and 0.647 Mpps. The margin of that run is a few tenths
of a percent, and a change of a cycle in the buffer read and the parser moves
it across the check. Full-device run 7 routed the netlist with them.
