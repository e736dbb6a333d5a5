# SDRAM Returned Clock Loss 1: Monitor, Slip Check and Pin Reset

## 1. Setup

The SDRAM controller was given a monitor of its returned clock, a slip check
on the command ring and an asynchronous CS# preset for a lost clock, and
trace capture was made to reset its `clk_sdram` part when `memory_ready`
falls (specification, sections 18.6, 19.6 and 19.7). All figures are from
the RTL of commit b4c6986.

The following were run:

* `make trace-lint`, the `rpc_switch_top` lint of `make shell_io-lint`, and
  a Verilator lint of `trace_capture`
* `make trace-sdram-ooc` and `make trace-sdram-pnr` (seed 1), the pins run
  again with `--detailed-timing-report` through `scripts/cdc_check.py`, and
  a pack-only run whose I/O logic modes were read back
* `make top-icarus`
* the SDRAM model with its controller and trace capture testbenches, which
  are not yet in the repository, from a copy in the build folder: `sdram-tb`
  and `trace-tb` at output delays of 5.4 and 1.5 ns, `sdram-model-check` and
  `sdram-tb-selfcheck`
* two directed benches outside the repository on the same SDRAM model: one
  drives the controller alone through 40 asynchronous resets at random
  phases, returned clock stops in a read, a write, idle and initialization,
  a `clk_sdram` reset while the clock is stopped, and pauses of 1 to 12
  returned cycles, and checks that every change of an SDRAM output register
  falls on a returned edge; the other is a copy of the trace capture bench
  with a stop in mid-readout and in mid-capture added
* each directed bench against a copy of the RTL with one fault planted:
  CS# preset from `rst_n`, monitor timeout removed, slip check removed, and
  trace capture not reset on a loss

## 2. Result

Both lints are clean, and the four-state run passes (145,001 scans over
200 µs, 0 errors). The SDRAM model testbenches pass at both output delays
with no model violation, `sdram-model-check` catches 26 of 26
planted faults, and `sdram-tb-selfcheck` catches all 13 of its planted bugs.

```
sdram_controller_tb: 38673 records written, 18830 read, write efficiency 98.5 % (bursts of 128), 98.5 % (bursts of 16), read 98.5 %, target 70 %, 0 SDRAM violations, 0 errors
trace_capture_tb: 17 scenarios, 71122 records sent, 0 errors
```

The directed benches gave the following results.

| case | result |
|---|---|
| 40 resets at random phases | 218,946 pin changes, all on a returned edge, no model violation |
| stop in a read, a write, idle | `ready` low 10 to 11 cycles after the last returned edge, CS# low on 9 to 10 SDRAM edges after it, no request taken and no record returned after `ready` fell |
| clock back after a stop | `ready` INIT_CYCLES + 76 to 79 cycles later, full initialization, no model violation, data read back |
| `clk_sdram` reset while stopped | `ready` stays low, initialization when the clock comes back |
| pauses of 2 to 12 returned cycles | every one detected, initialization, no model violation |
| pause of one returned cycle | not detected, two records read one word shifted |
| stop in mid-readout (trace) | 202 kept records, then 798 fill records, TRACE_STATUS 0x100 while stopped |
| stop in mid-capture (trace) | capture at state 0 with TRACE_WRITE_COUNT 0, new capture after the clock came back |
| planted faults | each of the four caught (CS# moved between returned edges, `ready` stayed high, reads lost after pauses of 2 to 4 cycles, readout returned 203 of 1,000 records) |

The pack-only run puts 37 SDRAM I/O logic cells in synchronous
(`LSR_OVER_CE`) mode and the CS# cell alone in asynchronous mode, all on the
returned clock. The figures before and after are given in the following
table. The out-of-context figures before are those of
`runs/sdram_ooc_1.md`, and the others were run again on commit 493e2d5.

| figure | before | after |
|---|---:|---:|
| LUT4, `sdram_controller` alone (Yosys) | 493 | 526 |
| CCU2C | 46 | 49 |
| flip-flops | 577 | 601 |
| fmax of `clk`, out of context at 133 MHz, seed 1 | 143.91 MHz | 150.76 MHz |
| fmax of `sdram_clk_fb`, out of context | 246.55 MHz | 237.98 MHz |
| fmax of `osc_25m` (for `clk_sdram`), on the pins | 143.64 MHz | 147.02 MHz |
| fmax of `sdram_clk_fb`, on the pins | 242.95 MHz | 229.36 MHz |

## 3. Cause and Fix

A timeout alone misses short pauses. With the slip check removed, pauses
of 2 to 4 returned cycles stayed below the timeout but left the read side of
the ring that many slots late, so read bursts were captured at the wrong
edges and never completed. The slip check compares the synchronized write
index with the read index on every returned edge and catches pauses of 2
cycles and more.

The crossing check of the pins run then failed on the new asynchronous path:

```
cdc_check: FAIL: unlisted crossing $glbnet$osc_25m$TRELLIS_IO_IN -> $glbnet$sdram_clk_fb$TRELLIS_IO_IN: u_sdram.u_phy.deselect_pin_q_TRELLIS_FF_Q -> sdram_cs_n$tr_io$IOL.LSR
```

`flow/crossings.txt` now bounds that net to half a period, and the check
passes with it. The CS# preset was first taken from a rising edge, and the
model reported tIS at the one SDRAM edge where it landed. It is now taken
from a falling edge, and no such report remains.

With the same delay on every board trace, the controller bench passes at
1.5 ns and fails at 1.7 ns on tIS, which matches the output setup limit of
I/O budget section 4. The first reports are on CKE, CS# and DQM at the
reset, since those pins move only there.

## 4. Not Run or Failing

The one-cycle pause stays a known miss. The directed benches were not in
the repository. They were rebuilt later as `make sdram-clock-loss` and
`make sdram-clock-loss-pause-one` (`runs/sdram_clock_loss_2.md`). They
give the outcomes of section 2 again within one cycle or edge, with fewer
pin changes in the random resets. The clock check of the pins run used a
clock list written for it, because `flow/clocks.txt` has no SDRAM clock,
and the run shows no `fifo_read` arc. `shell_io-top-smoke` fails on its
check that CKE is low once the engine runs, which fails on commit 493e2d5
as well. The full-size
routed runs and the top-level testbench were not run.
