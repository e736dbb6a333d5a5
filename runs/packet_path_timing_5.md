# Packet Path Out-of-Context Timing Run 5

## 1. Setup

`switch_core` was placed and routed inside `tb/shell/core_harness.sv` with
`make packet_path-timing PP_ROUTER=router1 PP_SEED=n`, which runs
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125
--router router1` with the detailed timing report. `PP_ROUTER` is a make
variable again, and router2 stays the default. Seeds 2 and 3 of each netlist
ran side by side, with at most three jobs on a host shared with other work.
Seed 1 of the before netlist was stopped after 344 s of routing and
replaced by seed 3, because that seed did not converge with router1 on the
same netlist in run 3. Register inputs were ranked by their arrival time in
`report.json` and grouped by the always block of the endpoint register.

The "before" netlist is the RTL of commit 74fec5e, which synthesizes to the
same cell counts as the "before" netlist of run 3 and gives the same fmax on
seed 2. The "after" netlist is the RTL of commit c1278d0 with the parser
input change of section 3.

## 2. Result

The figures are given in the following table.

| figure                               | before      | after       |
|--------------------------------------|------------:|------------:|
| LUT4 (Yosys, harness)                | 10,368      | 10,326      |
| CCU2C                                | 1,082       | 1,082       |
| FF                                   | 14,768      | 14,784      |
| DP16KD                               | 75          | 75          |
| fmax after placement, seed 2         | 117.94 MHz  | 112.98 MHz  |
| fmax after placement, seed 3         | 117.08 MHz  | 118.81 MHz  |
| fmax, router1, seed 2                | 138.45 MHz  | not routed  |
| fmax, router1, seed 3                | not routed  | 138.03 MHz  |
| endpoints over 6.02 ns, all          | 368 (seed 2) | 314 (seed 3) |
| endpoints over 6.02 ns, parser       | 76 (seed 2) | 4 (seed 3)  |

Both routed seeds end on a buffer block RAM output into its hold register,
which the parser change does not touch:

```
before seed 2  clk-to-q 4.26  u_core.u_buffer.g_bank[3].g_lane[10].mem.0.0.DOB7
               routing  2.96  -> u_core.u_buffer.bank_hold .M          7.22 ns
after seed 3   clk-to-q 4.26  u_core.u_buffer.g_bank[2].g_lane[3].mem.0.0.DOB5
               routing  2.98  -> u_core.u_buffer.bank_hold .M          7.24 ns
```

The parser groups with the latest arrivals are given in the following
table, with the count of endpoints over 6.02 ns in brackets.

| parser group                              | before, seed 2 | after, seed 3 |
|-------------------------------------------|---------------:|--------------:|
| byte count, row move and lane strobes     | 6.59 ns (31)   | 5.11 ns (0)   |
| checksum words (`previous`, `sum_raw`)    | 6.47 ns (45)   | 6.18 ns (4)   |
| accept flags (new)                        |                | 5.72 ns (0)   |
| two-word input buffer                     | 5.05 ns (0)    | 5.45 ns (0)   |
| slot stage 2 outputs                      | 5.40 ns (0)    | 4.88 ns (0)   |

The target is 166 MHz (6.02 ns) out of context. It is not met, because
the buffer read path alone limits both netlists to about 138 MHz.

## 3. Cause and Fix

In the before netlist the per-port input of the parser decided the byte
accept from the pending state of the port (`pend_valid`, `pend_end`) and
the move and last flags, and the full-row move was decided from that accept
in the same cycle as the last byte of the row. The accept and the move then fed
the clock enables of `row_q`, `bytes_q`, the lane strobes, the fill and row
counters and the checksum registers. After synthesis of the whole harness
these cones were six LUT4 levels deep. The pending flags also feed the
take and the slot multiplexers, so they are placed between the ports and
the slot stage. Synthesis builds the names of some flops of a port from a
chain of nets that starts at `s1_valid`, which is how the worst path of
full-device run 8 can start at a flop named after `s1_valid` and take a
long route into `g_port[5]`.

```
before seed 2  enable of g_port[0].row_q and bytes_q -> bytes_q .CE    6.59 ns
```

Two changes take the accept off these paths without changing the order or
content of anything the parser writes.

- A full row now moves only once all 16 bytes are in the accumulator. The
  move is `fill_full && !busy_q`, from flops alone, and the byte that
  arrives in the same cycle goes to lane 0 of the next row. The row reaches
  the pending register one cycle later than before, and the bypass of byte
  15 into the pending row is no longer needed.
- The byte accept, the status accept and the pending-busy term are kept in
  three flops per port (`byte_open_q`, `end_open_q`, `busy_q`), which are
  loaded a cycle ahead from the next pending, move and fill state. Each
  accept is one LUT from flops of the port. The take of the slot stage
  reaches the input side only through the next-state logic of these flops.

The accept flags were compared with the old combinational terms on every
cycle of the five `switch_core` unit tests, in a copy of the RTL with the
comparison added, and never differed. The output log of the `line_rate`
unit test is the same as with the first change alone. A wrong
`fill_full_next`, which holds a full row as not full while the pending row
is busy, was neither caught by the comparison nor by any unit test, because
no unit test stalls a port on a full row (the receive FIFO peak is one word
in `line_rate`). That state is therefore not covered. A wrong `end_open_q`,
which accepts a status word while the pending row is busy, failed the
comparison in the `parser` test. The copy is not kept.

## 4. Tests

The tests of the after RTL are given in the following table.

| test                                               | result |
|----------------------------------------------------|--------|
| `make packet_path-lint`                            | pass   |
| `make packet_path-test`                            | pass, `line_rate` RX FIFO peak 1 word at every size, as before |
| `line_rate_1518`, full length, seed 1              | pass, 0.648 Mpps offered against 0.650, as before |
| `mixed_sizes`, full length, seed 1                 | pass, 2.386 Mpps against a line rate of 2.384 |
| `line_rate_64`, full length, seed 1                | pass, 11.907 Mpps offered against 11.905, as before |
| `make top-tb-short` (`line_rate_64 errored pause_stall sys_reset`) | 4 of 4 pass |
| `make buffer-tb`                                   | 14 of 14 pass |
| `make buffer-tb-misses` (`egress_isolation`)       | fails with the same errors as the before RTL (port 4 to 6 carried 189 of 416 frames) |
| `make shell_io-tb`                                 | 7 of 7 pass |

## 5. Remaining Paths

The checksum registers of the parser still take their enable from the byte
accept and a compare of the row and fill counts (`sum_first`, `sum_next`),
and four of them arrive at 6.18 ns on seed 3. Counted on the synthesized
harness, some parser cones (byte count, header fields, accept flags) are
still six LUT4 levels deep, because ABC maps every cone with slack up to
the depth of the deepest cone in `switch_core`, which is six. A synthesis
of the parser alone gives at most four. The compare could be decided
a cycle ahead in the same way as the accept flags. The buffer read path
needs the block RAM output register of run 3, whose extra cycle cost line
rate at 1,518 bytes.

## 6. Not Checked

Seed 2 of the after netlist and seed 3 of the before netlist did not finish
routing in the time given to this run. Seed 3 of the before netlist was
stopped after 959 s of routing with 866 wires overused, and seed 2 of the
after netlist was stopped after 1,937 s of routing with 1,510 wires
overused. No seed is routed for both netlists, so the parser figures of
section 2 compare different seeds. The full device was not placed with this
netlist, so the effect on `clk_sys` at 125 MHz is not known. nextpnr
reports no hold check for these runs. Router2 was not run.
