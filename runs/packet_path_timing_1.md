# Packet Path Out-of-Context Timing Run 1

## 1. Setup

`make packet_path-timing` places and routes `switch_core` inside
`tb/shell/core_harness.sv` with `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --freq 125 --router router2`. The target now takes
the seed from `PP_SEED`, writes each seed to its own folder and asks for the
detailed timing report, which gives the arrival time of every register input.
The worst path of each seed comes from the log, and the paths below it were
ranked from those arrival times, grouped by the source line of the endpoint
register. The runs shared a host with other place and route jobs, at most
three of them side by side.

The "before" figures are of the RTL of commit f487788. The "after" figures
are of the RTL of commit a02b0b4. An intermediate netlist was also routed. It
lacked the grouped load of the pending row, the key multiplexer's own slot
counter and the worker table's read registers per word.

## 2. Result

The figures are given in the following table.

| figure                                   | before (f487788) | intermediate | after (a02b0b4) |
|------------------------------------------|-----------------:|-------------:|---------------:|
| LUT4 (Yosys)                             | 12,043           | 11,363       | 11,434         |
| CCU2C                                    | 1,886            | 1,785        | 1,789          |
| FF                                       | 17,587           | 18,775       | 18,847         |
| TRELLIS_DPR16X4                          | 249              | 249          | 249            |
| DP16KD                                   | 64               | 64           | 64             |
| fmax, seed 1                             | not routed       | 112.42 MHz   | 112.37 MHz     |
| fmax, seed 2                             | 70.71 MHz        | 103.57 MHz   | not routed     |
| fmax, seed 3                             | not routed       | not run      | 113.78 MHz     |
| fmax, seed 4                             | 78.24 MHz        | 92.80 MHz    | not routed     |
| fmax, seed 5                             | not run          | not run      | not routed     |
| fmax, seed 6                             | 70.34 MHz        | not run      | 108.62 MHz     |
| endpoints over 8 ns, worst routed seed   | 4,804            | 277          | 60             |
| endpoints over 10 ns, worst routed seed  | 1,242            | 11           | 0              |

A seed marked "not routed" was stopped with its router2 overuse rising. Seeds
1 and 3 before were stopped at iterations 100 and 72 with 3,775 and 3,016
overused wires, and seeds 2 and 4 after at iterations 45 and 36 with 3,077
and 3,448. Seed 5 after fell to 2 overused wires by iteration 151 and rose
again to 1,248 by iteration 431, where it was stopped. Seed 1 of the final
netlist was run again through `make packet_path-timing PP_SEED=1` and gave
the same 112.37 MHz.

The target is 166 MHz out of context, a third above 125 MHz, and it is not
met. The best routed seed reaches 113.78 MHz.

Before, the worst path of all three routed seeds is the byte counter of one
parser port, through its byte acceptance, to the enables of the header field
registers beside the slot multiplexers:

```
Info:   clk-to-q  0.40  0.40 Source rx_ready_..._TRELLIS_FF_CE_2.Q
Info:    routing  3.18  5.34 Net rx_ready_..._TRELLIS_FF_CE_1_Q[1] (40,29) -> (47,26)
Info:      logic  0.18  6.95 Source u_core.u_parser.g_port[7].accept_byte_LUT4_Z.F
Info:    routing  5.36 12.31 Net rx_ready_..._LUT4_Z_C[3] (47,26) -> (89,23)
Info:      setup  0.00 14.14 Source u_core.u_parser.s1_shape_..._TRELLIS_FF_Q_1.CE
Info: 2.00 ns logic, 12.14 ns routing
ERROR: Max frequency for clock 'clk': 70.71 MHz (FAIL at 125.00 MHz)
```

After, the worst path of every routed seed is the row write enable of one
egress queue, from the rewriter output through the port decode to the
enables of its 256 row registers:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_rewriter.out_info_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  1.27 Source u_core.g_egress[5].u_queue.row_valid_LUT4_Z.F
Info:    routing  4.05  5.32 Net u_core.g_egress[5].u_queue.lane_ready_..._D[1] (29,29) -> (92,39)
Info:      logic  0.18  5.50 Source u_core.g_egress[5].u_queue.row_valid_LUT4_D_C_LUT4_C.F
Info:    routing  3.29  8.79 Net u_core.g_egress[5].u_queue.row_valid_LUT4_D_C_LUT4_C_Z (92,39) -> (97,36)
Info:      setup  0.00  8.79 Source u_core.g_egress[5].u_queue.ring_data_TRELLIS_FF_Q_157.CE
Info: 0.75 ns logic, 8.03 ns routing
ERROR: Max frequency for clock 'clk': 113.78 MHz (FAIL at 125.00 MHz)
```

## 3. Cause and Fix

Before, 700 to 1,250 register inputs per routed seed arrived after 10 ns.
Most of them (650 to 1,050) were in the receive block of each parser port,
and the rest on the register bus, the worker table writes, the release
arbiter and the egress byte output. The paths were short in logic and long
in routing, and each started or ended at a net that reached a wide register
group spread over the die. Each change below answers a group of endpoints in
the ranking, and the first answers the worst path of every routed seed.

The parser took its header fields byte by byte from a per-port byte counter,
and every accepted byte enabled about 200 field registers that sit beside
the slot multiplexers. The counter is gone. The fields are now taken from
the pending row, once per row, and the IPv4 checksum words are summed
without end-around carry and folded over the next two cycles. The acceptance
of a byte is decided a cycle ahead of the accumulator, which is written
through a registered lane strobe, and the pending row is loaded in four
groups of four bytes, each with its own strobe. A pending row is taken one
cycle later than before, and the worker UDP port of a response is looked up
three slots ahead and compared a cycle before its slot.

The register bus was used straight from one register set for the port
registers, the pause thresholds and the worker table, and Yosys merged the
first bus registers that each block had added back into one set. Each block
now decodes the bus into one-hot port and register selects on the way in and
reads through an AND-OR multiplexer. Registers of the same input are kept
apart by loading them under different conditions. The worker table keeps one
copy per read port, each with its own write registers, and the egress lookup
starts a cycle earlier with its address registered beside the table.

The release arbiter took the eight egress releases, the parser queue and the
dispatch register in one cycle. Egress releases are now granted from
registers into a pick register, and the block RAM outputs of the page chains
and the free list are registered before use. The dispatch side checks a
registered copy of the egress queue's full flag, which is therefore raised
one entry earlier, and looks up the default port of a non-RPC frame a cycle
after the frame reaches the head of its queue.

The egress byte is taken from a row shift register behind a skid register
instead of a 48-to-1 byte multiplexer. The shift register is split into four
lane groups, each with a copy of the send registers. The core testbench
checks that every copy equals its register in every cycle, and the check
failed on a copy with a changed hold rule before it was used. The rewriter
decodes its edit rows and adds the end-around carry one stage early.

## 4. Remaining Paths

After the changes no register input of a routed seed arrives after 9.3 ns.
The worst groups of the three routed seeds are given in the following table.

| endpoint group                                         | worst arrival | cause |
|--------------------------------------------------------|--------------:|-------|
| egress row registers, write enable (`egress_queue.sv`) | 9.21 ns       | the rewriter output crosses 55 to 65 columns to the queue, and the enable then reaches its 256 registers |
| parser slot stage 1 registers (`header_parser.sv`)     | 8.85 ns       | 8-to-1 multiplexers of the pending rows and fields of ports placed apart |
| packet buffer hold registers (`packet_buffer.sv`)      | 8.25 ns       | block RAM output delay and the route to the fabric |
| parser byte count and checksum capture                 | 7.99 ns       | byte acceptance to its counters |
| per-port counters (`switch_core.sv`, Counters)         | 7.98 ns       | 56 counters of 32 bits with decoded enables, left as they are |

The egress path can be cut by decoding the port at the rewriter output and
giving each lane group its own row write pointer, and the slot multiplexers
by taking each field a cycle earlier with one more cycle between a row's
arrival and its slot. Neither was made. The router2 congestion map of an
earlier netlist on a seed that did not route put most overuse on the
parser's pending rows, accumulators and byte registers and on the operation
queue, in one corner of the placement. About half the seeds of every netlist
end with routing that does not converge.

## 5. Not Checked

The target of 166 MHz is not met, and the full device was not placed with
these changes. Seeds 2, 4 and 5 of the final netlist and seeds 1 and 3 of
the first did not finish routing, so seed 6 is the only seed routed both
before and after (70.34 to 108.62 MHz). nextpnr reports no hold check for
these runs. The new parser was compared with the one of f487788 in a
separate simulation outside the repository (eight seeds of 2,400 frames of
mixed shape and length on all ports, no difference in buffer writes,
completed frames, releases or counts), and that bench is not part of the
test suite.
