# Trace Link Run 1: Record Slice on the Readout FIFO, Loss in Runs

## 1. Setup

The RTL before the change is that of commit 277fa00, whose `trace_link`
and `trace_capture` are those of release 1.0. The following were run on
the changed work tree:

* `make trace-tb` (seeds 1 to 3, both output delay corners) and
  `make trace-tb-stated-loss` (seeds 1 to 3)
* `make host-test` (seeds 1 to 4)
* `make top-tb-build` and `make top-tb-short TOP_TB_SHORT="trace_readout
  trace_readout_cut trace_rate_64 trace_overflow sdram_reset"`
* `make sdram-tb-selfcheck`
* `make trace-capture-ooc` (seeds 1 to 3) before and after
* `make shell_io-lint`
* `make synth-top` and `make pnr-top` on seeds 2 and 4

A copy of the trace RTL with the earlier form of the register (section 2)
was run through `make trace-tb` with `SDRAM_TB_TRACE` pointing at it. That
copy is not kept.

## 2. Records Lost Behind a Register

On seeds 2 and 4 of release 1.0 `clk_sys` is set by the host port's record
flag (`record_full_q` in `host_bridge`), which passes the owed-record logic
of `trace_link` and the advance and fetch decisions of the readout FIFO
before 4.0 to 4.6 ns of route to the block RAM or the FIFO's output
register. The register tried before release 1.0 was not kept. A register
that reads the FIFO on the host port's ready of the cycle before, so that
the read enable hangs on a local flop, was built again for this run, and it
loses records in the trace capture testbench as the earlier attempt did
(`TRACE_READ of 500 records returned 400` in `runs/top_pnr_16.md`):

```
ERROR: 1751189700 TRACE_READ of 500 records returned 402
ERROR: 1751189700 register_trigger: kept 1 is record 106 after record 104 and a gap of 0
ERROR: 2659589700 TRACE_READ of 252 records returned 205
```

The cause is a ready taken as a promise for the next cycle. The registered
ready says that the host port could take a record in the cycle before, and
the link took a record from the FIFO into its register on it, over the
record still held there. The host port takes a record only when its ready
is high in the same cycle, and its ready falls for eight cycles once it has
taken one. Every cycle in which the registered ready was high and the
present one low therefore overwrote a record that the host port never
took. The owed count was decremented when the record left the FIFO, so the
reply ended with the overwritten records missing and the host port waiting
for the rest. The testbench holds its ready low in 20 % of the cycles, and
the replies came back 17 to 22 % short (500 to 402, 453 to 356, 1,024 to
845). The sampling of the testbench was not the cause: the same testbench
passes on the fixed RTL with no change to its sampling.

## 3. Fix

The FIFO now feeds a two-record slice in `trace_link`, which hands records
to the host port. Its room flag is registered and falls when the spare
entry is loaded, so the host port's ready reaches only the slice's flops.
The FIFO is read on `fifo_take_q`, a flop loaded a cycle ahead from flops
only: records owed and not only the one being taken, no fill, `clk_sdram`
running, and a drain or an empty spare entry with no take under way. The
take therefore treats the present take as a record already moved. It can
miss a cycle with room in the slice, never reads without room, and outside
a drain reads at most every other cycle, four times the rate at which the
host port sends records (one byte per cycle). The tests of the owed count
for 0 and 1 are kept in flags beside it, and those of the TRACE_READ count
are made as the request is taken. A record counts as handed over when it
enters the slice, so a new TRACE_READ is taken only when the count is 0 and
the slice is empty. A cancel empties the slice in the cycle that it empties
the host port's register. Simulation assertions check that the take never
reads without room and that the flags equal the compares they copy.

A take loaded with the exact next value of its condition was built first.
Its input ran through the 32-bit owed compare and then, with the compares
moved into flags, through the slice's load and room. Out of context it made
154.56 and 160.80 MHz on seeds 1 and 2 against 166, and on seed 2 of the
full device `clk_sys` made 109.15 MHz on this path, because the load was
placed by the slice's data registers 40 columns from the take:

```
routing  2.89  4.93 Net u_trace.u_link.load_LUT4_Z_D[0] (65,4) -> (25,20)
routing  2.84  7.96 Net u_trace.u_link.head_free_LUT4_Z_C_..._CE_Q[2] (25,20) -> (66,5)
setup    0.00  9.16 Source u_trace.u_link.fill_next_LUT4_A_Z_TRELLIS_FF_DI.DI
```

The testbench's cancelled reply now stops taking records 40 cycles before
the cancel, so that records are held in the link when the drain starts. At
full take rate the slice was always empty at the cancel, and a slice kept
over the cancel passed.

## 4. Gap Records in a Sweeper Pass

In `sweep_pass_toggling` (a sweeper pass at full line rate with a port
record every four frames) 6,853 records were lost in 5,482 gaps against the
1,460 that specification section 18.1 states. The record FIFO stays at its
full mark through the overload, so a record was lost whenever it arrived
before the next entry was taken, one or two at a time. Every such loss made
a gap record, and every gap record took a ring slot that a record would
otherwise have had, so the loss was the stated excess plus one record for
nearly every gap.

A record lost at a full record FIFO now starts a run of losses that lasts
until the write side sees the FIFO empty (`shedding_q` in
`trace_capture`). The FIFO then refills from empty, which takes 5.3 µs at
the excess rate, so the pass has at most 124 runs. The record format and
the gap record are unchanged. Section 18.1 states the rule and derives the
bound. At the end of an overload a run can lose records that the FIFO would
have held, at most those that arrive while its 16 entries drain, which
shows in `trace_overflow` as 8 more records lost per hold.

## 5. Results

The trace figures before and after are given in the following table. The
"before" figures of the top level are those of the slice alone, without the
runs of losses.

| figure | before | after |
|---|---|---|
| `trace-tb`, both corners | PASS | PASS |
| `sweep_pass_toggling`, records lost in gaps | 6,853 in 5,482 | 1,478 in 82 |
| `trace-tb-stated-loss` (1,460 stated, within a quarter) | listed miss | passes, 1,481 in 82 |
| `fifo_overflow`, records lost in gaps | 711 in 2 | 719 in 2 |
| `trace_overflow` (top level), lost after holds 1 and 2 | 697, 1,394 | 705, 1,409 |

`make host-test` passed on seeds 1 to 4, and the five top-level scenarios
passed on seed 1 (`trace_readout_cut`: 6 readouts cut, 6 drained, 4
TRACE_READs met a drain). `make
sdram-tb-selfcheck` caught every row of the planted-fault table, the 15
rows of release 1.0 and five new ones: the slice's room not cleared by a
load, which the fill records now use alone (`reset_in_readout`,
`TRACE_READ of 1000 records returned 696`), the slice kept over a
cancel (`TRACE_READ not answered`), the take made on consecutive cycles
with a record entering the spare entry (`TRACE_READ of 130 records returned
119`), a run of losses that never ends (`fifo_overflow: 0
gaps, 0 lost`) and the runs taken out (`sweep_pass_toggling: 6849 records
lost, stated about 1460`, caught by `trace-tb-stated-loss`).

Trace capture out of context, with `sys_clk` held at 166 MHz, gives the
following figures (`make trace-capture-ooc`, 1,726 to 1,833 LUT4 and 1,911
to 2,051 flip-flops).

| clock | target MHz | before, seed 1 | seed 2 | seed 3 | after, seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| `sys_clk` | 166 | 195.50 | 181.85 | 187.37 | 167.98 | 173.01 | 165.29 |
| `sdram_clk` | 133 | 140.27 | 142.17 | 147.65 | 144.95 | 138.03 | 134.34 |
| `engine_clk` | 67 | 249.88 | 221.63 | 234.41 | 230.73 | 226.19 | 198.81 |

After the change the slowest `sys_clk` path of every seed is the readout
FIFO's block RAM output into its own output register (5.95, 5.78 and
6.05 ns), which the change does not touch. It was the slowest path of seed
2 before as well (5.50 ns). The output register now also feeds the slice,
which pulls it from the block RAM, and seed 3 misses the held clock by
0.03 ns. Out of context the far placement of the full device does not
arise, so these figures do not show the path of known issue 28.

## 6. Full Device

The final RTL was synthesized with `make synth-top` (44,309 LUT4, 4,731
CCU2C, 40,094 flip-flops, 187 DP16KD, against 44,090, 4,729, 39,954 and 187
in release 1.0) and placed and routed on seed 2 with `make pnr-top`. The
readout FIFO's read side no longer sets `clk_sys`, which rose from 113.88 to
119.37 MHz and still misses 125 MHz. The slowest path now runs from the
host bridge's engine answer into the enable of its reply slice:

```
clk-to-q  0.40  0.40 Source eng_rsp_refused_TRELLIS_FF_DI_Q_..._TRELLIS_FF_Q_1.Q
routing   2.56  5.07 Net eng_rsp_refused_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D[2] (122,3) -> (66,4)
setup     0.00  8.38 Source u_host_bridge.u_reply_slice.in_data_LUT4_Z_4_D_LUT4_Z_B_TRELLIS_FF_Q_1.CE
1.65 ns logic, 6.72 ns routing
```

The other clocks of seed 2 are given in the following table, beside the
release run of commit e4836d2.

| clock | target MHz | release 1.0, seed 2 | this run, seed 2 |
|---|---|---|---|
| `clk_sys` | 125 | 113.88 | 119.37 |
| `clk_sdram` | 100 | 110.41 | 114.06 |
| `clk_engine` | 50 | 67.20 | 63.86 |
| `rgmii_rxc[0..7]`, lowest | 125 | 137.53 | 121.85 (`rgmii_rxc[1]`) |
| `usb_clkout` | 60 | 142.61 | 110.45 |

`rgmii_rxc[1]` misses on this seed, which no change here touches.

## 7. Not Run

Seed 4 of the full device was stopped unrouted after 53 minutes, with
8,911 wires still to route, and seeds 1 and 3 were not run, so the release rule was not
checked, nor were the crossing, I/O and pad checks. The top-level
scenarios were run on seed 1 only, the other top-level scenarios of CI, the
Icarus run and the netlist smoke test were not run. Two rows of the
top-level planted-fault table follow their lines into the rewritten owed
logic. `make top-tb-selfcheck` was not run, but both rows were built and
run by hand as it does and were caught in `trace_readout_cut`
(`cut_reply_not_drained`: `host reply to opcode 5: byte 0 not received`;
`drain_not_awaited`: `TRACE_READ of 56 records from 612 at once: status 5,
expected 0`). The check that a
TRACE_READ waits for an empty slice is not reached by any testbench,
because the host port never sends one before the last record of the reply
before has left the slice.
