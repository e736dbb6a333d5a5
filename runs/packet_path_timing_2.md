# Packet Path Out-of-Context Timing Run 2

## 1. Setup

`switch_core` was placed and routed inside `tb/shell/core_harness.sv` as in
run 1, with the command of `make packet_path-timing`: `nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --out-of-context --freq 125 --router router2`
and the detailed timing report. Two seeds ran side by side on a host shared
with other jobs. A seed whose router2 overuse rose again after falling was
stopped and replaced by the next seed. Endpoints were ranked by their arrival
time in the report and grouped by the instance they belong to.

The "before" netlist is the RTL of commit 3ba9d22. The "after" netlist is the
RTL of commit aa81db8 with the shared buffer pool, the linked egress
queues and the credited transmit interface. Two intermediate netlists were
also routed on the way.

## 2. Result

The figures are given in the following table.

| figure                                  | before (3ba9d22) | intermediate 1 | intermediate 2 | after       |
|-----------------------------------------|-----------------:|---------------:|---------------:|------------:|
| LUT4 (Yosys, harness)                   | 10,685           | 10,985         | 10,244         | 10,368      |
| CCU2C                                   | 889              | 1,167          | 1,167          | 1,082       |
| FF                                      | 14,678           | 14,756         | 14,652         | 14,768      |
| TRELLIS_DPR16X4                         | 249              | 249            | 249            | 249         |
| DP16KD                                  | 64               | 75             | 75             | 75          |
| fmax, router2, seed 1                   | not routed       | 89.49 MHz      | 83.24 MHz      | 108.66 MHz  |
| fmax, router2, seed 2                   | 100.83 MHz       | not run        | 96.13 MHz      | not routed  |
| fmax, router2, seed 3                   | 127.18 MHz       | not run        | not run        | not routed  |
| fmax, router2, seeds 4 and 5            | not run          | not run        | not run        | not routed  |
| fmax, router1, seed 2                   | 137.14 MHz       | not run        | not run        | 138.45 MHz  |
| endpoints over 6 ns, router1 seed 2     | 486              |                |                | 387         |
| endpoints over 8 ns, worst router2 seed | 75               | 438            | 271            | 23          |

Intermediate 1 has the new design with the row input registers of the
readers. Intermediate 2 adds `no_rw_check`, the kept buffer address copies,
a registered table address and registered pause comparisons. The after
netlist chooses each fetch from registers and keeps the release levels in
registers, and it is the RTL of the full-length runs in
`runs/top_tb_full_3.md`. Router2 was stopped on seed 1 before and on seeds 2
to 5 after at iterations 345, 47, 51, 28 and 45, with its overuse rising from
a low of 2 to 98 and 1,170 to 6,360 wires. Both netlists were then routed
with router1 on seed 2.

The target is 166 MHz out of context, and it is not met by either netlist.
Router2 did not converge on about half the seeds of either netlist, as in
run 1.

The worst path of the before netlist on its slowest seed was in the parser,
9.92 ns of which 9.34 ns routing, and the egress queues had 999 endpoints
over 6 ns. On router1 both netlists end on the same kind of path, a buffer
block RAM output into its hold register:

```
before  clk-to-q 4.26  u_core.u_buffer.g_bank[2].mem.0.4.DOB4
        routing  2.73  -> (58,26)   logic 0.18   7.29 ns
after   clk-to-q 4.26  u_core.u_buffer.g_bank[3].g_lane[10].mem.0.0.DOB7
        routing  2.96  -> bank_hold .M           7.22 ns
```

The groups with the latest arrivals are given in the following table, for
the slowest routed seed of each netlist with router2 and for router1 seed 2.

| group                     | before, router2 seed 2 | after, router2 seed 1 | before, router1 seed 2 | after, router1 seed 2 |
|---------------------------|-----------------------:|----------------------:|-----------------------:|----------------------:|
| parser port registers     | 9.92 ns (474 over 6)   | 9.20 ns (302)         | 6.68 ns (55)           | 6.59 ns (76)          |
| egress queues and readers | 9.26 ns (999)          | 7.38 ns (113)         | 6.83 ns (101)          | 6.57 ns (15)          |
| packet buffer             | 8.23 ns (338)          | 7.59 ns (271)         | 7.29 ns (275)          | 7.22 ns (265)         |
| page allocator            | 7.02 ns (101)          | 6.78 ns (36)          | 6.50 ns (18)           | 6.78 ns (9)           |
| pause control             | 7.41 ns (24)           | 6.78 ns (66)          | 5.87 ns (0)            | 5.83 ns (0)           |

## 3. Cause and Fix

The first routed netlist of the new design was slower than before, at 89.49
MHz on seed 1 with 438 endpoints over 8 ns. Three groups of the new logic
stood out. The egress lists chose a fetch, counted it and moved the head in
one cycle, from an eight-way multiplexer of the slot through a ten-bit
counter into the head registers (12.0 ns). The pause levels compared each
port's counts with the threshold through an adder for XON_GAP (10.0 ns).
Yosys had placed read collision logic behind every block RAM of the buffer,
the page chains, the free list, the operation queue and the egress tables,
because each is written and read in one process, so every read went through
a LUT before its first register.

The fixes were made in that order. The block RAMs whose reads never meet a
write at an address in use are marked `no_rw_check`, which removed about 800
LUT4 and the LUT level behind each RAM. The write and read address copies of
the buffer banks are marked keep, since Yosys had merged the four copies into
one set that reached all 64 block RAMs. An egress list's fetch is now chosen
in its slot from registered empty and single flags and applied one cycle
later, with the table address taken from a register, and the front is loaded
three cycles after the choice. The pause comparisons are registered before
they set the levels, and the release levels T − XON_GAP and QUEUE_LIMIT −
XON_GAP are registers, so each comparison is one carry chain.

On the transmit side the MAC byte count and send handshake no longer reach
the egress logic: the reader sends against credits from a register and the
port-side FIFO registers its input, so the path of run 4 of the full device
is gone by construction. It cannot show in this harness, which drives the
credits from its stimulus register.

## 4. Remaining Paths

With router1 no endpoint of either netlist arrives after 8 ns, and the
figure is set by the block RAM clock-to-output delay of 4.26 ns plus the
route to the hold register. Yosys maps the buffer without the DP16KD output
register, so the buffer cannot pass about 140 MHz as written. Instantiating
the block RAMs with REGMODE OUTREG, which keeps the read latency if the hold
register is dropped, is the next step. After it come the parser's slot stage
1, whose enable reaches the per-port registers across the die (9.20 ns with
router2), the page allocator and the dispatch head registers. The egress
logic is no longer among the worst groups.

The new logic added 11 block RAMs, 16 for the larger buffer and three for
the egress tables less the eight per-port descriptor queues, and 193 CCU2C
for the page counts, their comparisons and the list counts. The number in
brackets in the table above is the count of endpoints of the group over
6 ns.

## 5. Not Checked

The full device was not placed with this netlist, so the effect on `clk_sys`
at 125 MHz is not known. nextpnr reports no hold check for these runs. The
seeds that did not converge were not run with router1.
