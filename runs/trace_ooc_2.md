# Trace Out-of-Context Run 2: Registered Controller Handshake

## 1. Setup

`make trace-sdram-ooc SDRAM_SEED=N` and `make -j2 trace-capture-ooc
CAPTURE_SEEDS="1 2"` were run on seeds 1 and 2 on the
LFE5U-85F-8BG756. Every clock is held a third over its rate, as in the SDRAM
controller run 1 and the trace capture run 1. The "before" figures come from
an export of commit 74fec5e, and the "after" figures from the RTL of
commit d011844, which changes only `sdram_controller.sv` in the RTL.

## 2. Cause

In full-device run 8, `clk_sdram` met 100 MHz on seed 2 only. The worst
paths of seeds 1 to 3 all started in the command decision of the controller
and left it through `wr_take`, which was a gate of the decision. On seed 1
it ran into the fetch of the ring writer, on seed 2 into the count adders
behind the burst size, and on seed 3 it went across the die to the writer
and back to the controller through the head register:

```
Info:      logic  0.18  5.25 Source u_sdram.cas_issued_LUT4_D.F
Info:    routing  2.84  8.09 Net u_sdram.cas_issued_LUT4_D_Z[3] (10,3) -> (51,19)
Info:      logic  0.18  8.27 Source u_trace.u_writer.advance_LUT4_Z.F
Info:    routing  2.67  10.94 Net u_trace.u_writer.advance (51,19) -> (6,5)
Info: 2.02 ns logic, 9.39 ns routing
Info: Max frequency for clock '$glbnet$clk_sdram': 87.65 MHz (FAIL at 100.00 MHz)
```

Neither out-of-context flow shows these paths, because each routes one side
of the handshake with the other left as module ports.

## 3. Fix

The READ or WRITE of the held request is now decided one cycle ahead, into
`cas_go_q` and `write_go_q`. They are set from bit 1 of the thermometer
waits, which is the low bit of the next cycle, and from the row compare of
the present cycle, which is the value that the one-cycle-old row flag would
hold. The loads that bit 1 does not see cannot change the outcome. An ACTIVE
of the current bank leaves its row closed in the compare, a REFRESH is only
issued once one is due, LOAD MODE REGISTER comes before any request, and a
READ or WRITE holds off the next one for four cycles. `wr_take` is
`write_go_q`, and `req_ready` is a register loaded with the next state of
`ready_q` and `cur_valid_q`. The writer already drove `req_valid`,
`req_record`, `req_count` and `wr_data` from registers, so the handshake is
registered at both ends. Section 19.2 of the specification now says that
`req_ready` and `wr_take` come from registers.

Every command keeps its cycle, and no latency or rate that the
specification states has moved. A simulation check in the controller
compares the early decision with the one worked out from bit 0 of the waits
in every cycle. It was seen to fail with bit 0 of the bank's CAS wait put in
place of bit 1, which only delays the CAS and so passes the SDRAM model. At
first the controller bench still passed with the check firing, because the
error limit keeps a run going, so `sdram-tb` and `trace-tb` now also fail on
any `%Error` line in their logs. Two planted faults follow their lines to
the new text. `ready_ignored` of the bench self-check now edits the
`req_ready_q` line, and `refresh_never_due` of the top-level list edits the
refresh flag, which now takes `refresh_falls_due`.

## 4. Result

The fmax of each clock is given in the following table.

| flow, clock                      | target  | before, seed 1 | seed 2     | after, seed 1 | seed 2     |
|----------------------------------|--------:|---------------:|-----------:|--------------:|-----------:|
| controller, `clk`                | 133 MHz | 148.70 MHz     | 148.28 MHz | 158.38 MHz    | 167.95 MHz |
| controller, `sdram_clk_fb`       | 133 MHz | 245.34 MHz     | 244.26 MHz | 247.22 MHz    | 230.26 MHz |
| capture, `sdram_clk`             | 133 MHz | 120.98 MHz     | 127.65 MHz | 120.98 MHz    | 127.65 MHz |
| capture, `engine_clk`            | 67 MHz  | 217.63 MHz     | 220.12 MHz | 217.63 MHz    | 220.12 MHz |
| capture, `sys_clk`               | 166 MHz | 167.64 MHz     | 166.61 MHz | 167.64 MHz    | 166.61 MHz |

The capture netlist is the same before and after, so its figures repeat.
`make trace-sdram-pnr`, which routes the controller on its pins with the
I/O cells at 100 MHz, was run on seed 1 before and after. The stand-in for
`clk_sdram` went from 140.69 MHz to 152.16 MHz and `sdram_clk_fb` from
235.18 MHz to 228.10 MHz, with all 39 SDRAM I/O cells holding their
registers in both.
In the controller netlist `wr_take` and `req_ready` are now driven by a
TRELLIS_FF where they were driven by a LUT4. The cells of the controller are
given in the following table.

| cell                   | before | after |
|------------------------|-------:|------:|
| LUT4 (Yosys)           | 516    | 525   |
| CCU2C (Yosys)          | 49     | 49    |
| flip-flops             | 602    | 598   |
| TRELLIS_DPR16X4        | 14     | 14    |
| TRELLIS_COMB (nextpnr) | 748    | 757   |

The worst controller paths left run inside the command decision (`issue`,
`issue_bank`), eight LUTs into a clock enable on seed 1 (6.31 ns, 1.65 ns of
logic) and 5.95 ns on seed 2. None of them leaves the controller.

## 5. Benches

The following were run on the RTL of commit d011844, with the results given.

| step                                  | result |
|---------------------------------------|--------|
| `make trace-lint`                     | pass |
| `make sdram-model-check`              | pass, 26 of 26 planted faults caught |
| `make sdram-tb`                       | pass at both output delays, efficiency 98.5 % for bursts of 128 and 16 and for reads, longest refresh interval 780 cycles, 0 violations |
| `make trace-tb`                       | pass at both output delays, 18 scenarios, 71,912 records, backlog efficiency 98.9 % |
| `make trace-tb-stated-loss`           | known miss, 6,843 records lost in 5,469 gaps against about 1,460, as before |
| `make sdram-tb-selfcheck`             | all 14 planted bugs caught |
| `make top-tb-short`, four scenarios   | 4 passed, seed 1 |
| `refresh_never_due` alone             | caught, `trace_rate_64` failed on the model's tREFI violation |

In `top-tb-short` the scenarios were `trace_readout`, `trace_rate_64`,
`trace_overflow` and `sdram_reset`. `trace_rate_64` lost no record at
11.84 M records/s, and `trace_overflow` drained its backlog at 94.7 % and
95.1 % SDRAM efficiency against 70 %.

`make sdram-tb` and `make trace-tb` were also run on the export of commit
74fec5e. Their logs at both output delays are the same line for line as
those of commit d011844, simulation times included, so the command
stream has not moved by a cycle in any of their scenarios.

## 6. Not Checked

The full device was not routed again, so the paths of section 2 have no new
figure. `sdram_clk` of the capture flow still misses 133 MHz on both seeds,
on the readout FIFO level into the arm decision of `trace_control`, as in
trace capture run 1. Seed 4 of full-device run 8 failed on another path of
trace capture, from the record FIFO through the push decision to the FIFO
fetch (10.04 ns). Neither was changed here. None of the ten logs of
section 4 reports a hold violation, and crossings were not checked.
