# SDRAM Returned Clock Loss 2: Directed Benches in the Repository

## 1. Setup

The directed benches of the first run (`runs/sdram_clock_loss_1.md`) were
kept outside the repository, so their figures could not be run again. They
are now part of the SDRAM and trace capture benches, on the RTL of commit
36ab2eb with this change (the controller and its PHY are unchanged). Each
bench reaches the controller's `sdram_clk_fb` through a gate that is changed
only while the returned clock is low, so a case can stop or pause it while
the SDRAM clock keeps running.

| command | what it runs |
|---|---|
| `make sdram-clock-loss` | the controller bench with INIT_CYCLES at 300 and `+clock_loss`, at output delays of 5.4 and 1.5 ns, then `clock_stop_in_readout` and `clock_stop_in_capture` of the trace capture bench |
| `make sdram-clock-loss-pause-one` | a pause of one returned cycle in a read burst, which fails (known issue 22) |
| `make sdram-tb-selfcheck SDRAM_TB_BUGS=...` | the four planted faults below, rows of `tb/trace/sdram_tb_bugs.txt` |

The controller cases are 40 resets asserted and released at random phases
with requests in flight, the returned clock stopped in idle, a write burst,
a read burst and the initialization, a `clk_sdram` reset while it is
stopped, and pauses of 2 to 12 returned cycles in a read burst. After every
loss the bench writes 52 records, reads them back and compares the SDRAM
contents. Every change of CKE, RAS#, CAS#, WE#, BA, A and DQM, and of CS#
other than its preset, must fall on a returned edge. The trace capture
scenarios are also part of `make trace-tb`.

## 2. Results

`make sdram-clock-loss` passed, and the controller bench also passed on
seeds 2 and 3 at 5.4 ns. The figures are given in the following table
beside those of the first run.

| case | bound (section 19.6) | first run | this change, seed 1 |
|---|---|---|---|
| random resets | no pin change off a returned edge | 218,946 changes, 0 off an edge | 12,543 and 12,554 changes (5.4 and 1.5 ns), 0 off an edge |
| `ready` low after the last returned edge | 11 cycles | 10 to 11 | 10 to 11 (seeds 1 to 3) |
| SDRAM edges with CS# low after it | 11 | 9 to 10 | 8 to 9 |
| `ready` after the clock comes back | INIT_CYCLES + 100 | INIT_CYCLES + 76 to 79 | INIT_CYCLES + 73 to 79 |
| pauses of 2 to 12 cycles | detected | every length | every length, `ready` low 9 to 13 cycles after the pause began |
| pause of one cycle | not detected | one record shifted | not detected, one record read shifted |
| stop in mid-readout (trace) | fill records | 202 kept, 798 fill, status 0x100 | 203 kept, 797 fill, status 0x100 |
| stop in mid-capture (trace) | state 0 | state 0, write count 0 | state 0, write count 0, next capture whole |

The model reported no violation in any case. The one-cycle pause gives:

```
ERROR: 12565000 record 947360 read 10de9aea75eef0ea, expected 9aea75ee6249f0ea
pause_1: not detected, 1 errors in the read burst
```

The four planted faults of the first run were planted again in copies of
the RTL, and each is caught. `make sdram-tb-selfcheck` then caught all 26
rows of its table, the 20 before this change and the six added by it
(16 minutes):

```
caught cs_preset_on_reset: ERROR: 6240924 CS# changed 124 after the last returned edge
caught monitor_never_times_out: ERROR: 246245000 stop_idle: ready still high
caught slip_never_reported: ERROR: 320165000 record 947488 read a93ca93cf8107a7c, expected f8106fa527b07a7c
caught capture_kept_on_loss: ERROR: 3432029700 TRACE_READ of 1000 records returned 204
```

## 3. Cause and Fix of the Bench

A reset of one or two cycles let commands decided before it reach the SDRAM
after its release, so a bench that started the model's initialization at the
release had the model report a WRITE before the NOP wait. The bench now
starts the model's initialization when the SDRAM sees CKE low, which the
specification allows (section 19.7). A reset asserted in the same time step as a clock edge
was seen by the requester's own check as a reset with `ready` still high,
so the bench asserts it 1 ns after the edge.

## 4. Not Run or Unchecked

The random resets are 40 in one run, fewer pin changes than the first run's
218,946, because the bench uses short bursts. DQ and its enable are not in
the pin-edge check. The one-cycle pause remains a known miss. The trace
capture scenarios run at INIT_CYCLES 2000 with the 5.4 ns corner only, and
the top-level testbench does not stop the returned clock.
