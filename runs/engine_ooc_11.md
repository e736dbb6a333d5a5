# Engine Out-of-Context Run 11: Dispatch Marks

## 1. Setup

The engine was synthesized and placed and routed out of context with
`make engine-synth` and `make engine-ooc ENGINE_SEED=N` (`flow/engine_ooc.tcl`,
static placer, 67 MHz, two-hour time-out) on two netlists:

- before: commit c5281c8, the engine RTL of release 2.2 as laid out in release
  run 18 (labelled counts and holds), which had been synthesized out of
  context but never routed;
- after: commit af9372a, the same RTL with the dispatch marks (a 1,024 × 17
  SRAM, its forwarding copy and the 16-bit epoch serial) and the insert hold
  loaded by the reset pin. Commit 4513397 takes the mark SRAM's rows and
  read enable through aliases for Icarus, the same logic, which synthesizes
  to 25,439 LUT4 and otherwise the figures below; it was not placed out of
  context.

Seeds 1, 2 and 4 of each ran side by side, six jobs at once, beside Murphi
runs and Verilator builds at a load of 6 to 25 on 15 cores. Seed 3 was not
run, because it has never finished routing on any engine netlist (run 10).

## 2. Result

The synthesis figures are given in the following table.

| netlist | LUT4 | flip-flops | CCU2C | DP16KD |
|---|---:|---:|---:|---:|
| before (c5281c8) | 25,338 | 14,458 | 1,675 | 97 |
| after (af9372a) | 25,441 | 14,528 | 1,698 | 98 |

The marks add 103 LUT4, 70 flip-flops, 23 carry cells and one block RAM.
Against the 23,285 LUT4 of release 1 the engine and tracker are 9.3 % larger
(8.8 % before the marks).

The routed figures are given in the following table.

| netlist | seed 1 | seed 2 | seed 4 |
|---|---:|---:|---:|
| before (c5281c8) | not routed, 516 overused arcs after 4,704 s of routing, stopped | 68.26 MHz | 71.18 MHz |
| after (af9372a) | 60.94 MHz | not routed, 822 overused arcs after 5,394 s of routing, stopped | 72.07 MHz |

The two runs that had not finished were stopped by hand after about 100
minutes, short of the target's own two-hour time-out, to free the host for
the release run, so they wrote no report. Their routers had spent more than
an hour between about 500 and 800 overused arcs, as seed 3 did in run 10.

The worst paths of the routed runs are given in the following table.

| run | from | to | delay | routing | levels |
|---|---|---|---:|---:|---:|
| after, seed 1 | `bypass_last_q` | `view_entry` (forwarding) | 16.41 ns | 13.85 ns (84 %) | 12 |
| after, seed 4 | `hit_entry` | `hit_entry` | 13.88 ns | 10.31 ns | 16 |
| before, seed 2 | `late_hit_entry_q` | `hit_entry` | 14.65 ns | 12.28 ns | 11 |
| before, seed 4 | `op_q` | `hit_entry` | 14.05 ns | 10.61 ns | 16 |

No worst path passes the mark logic. The miss of seed 1 after the change is
the decision cycle's lookup, stash insert and write record into the
forwarded view, a path that the marks do not touch, with 84 % of its delay
in routing.

## 3. Findings

Before the marks both seeds that routed meet 67 MHz (68.26 and 71.18 MHz),
and after them one of the two does (72.07 MHz). On each netlist one seed did
not route in 100 minutes.
The seed 1 figure of 60.94 MHz is 22 % over the 50 MHz clock, not the third
that the plan asks of a unit alone. Whether the marks move the decision
cycle's placement enough to matter is not shown by three seeds a netlist, and
`clk_engine` in the full device is the figure that counts (release run 19).

## 4. Not Run

Seed 3 of either netlist, further seeds, and the two stopped runs to their
time-out.
