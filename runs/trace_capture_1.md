# Trace Capture 1: Integration, Synthesis and Pack

## 1. Setup

Trace capture (`rtl/trace/trace_capture.sv` and its sub-modules) was
integrated at the top level with the SDRAM controller, the trace registers
were routed from the register file through their handshake crossing, and
TRACE_READ was added to the host bridge. All figures are from the
RTL of commit c3c844e, built together with a draft of the SDRAM
controller of commit ff60075.

The following were run:

* `make host-lint host-test host-bank-test` (seeds 1 to 4)
* `make shell_io-lint` and `make trace-lint` on the combined tree
* `make top-tb-build` and `make top-tb-short TOP_TB_SHORT="line_rate_64 sys_reset"`
* `make synth-top` and `make pack-top`
* a Yosys synthesis of `trace_capture` alone
* the Icarus four-state run of the top level (the compile and run of
  `make top-icarus`)
* a scratch unit bench of trace capture with the controller and an SDRAM
  model, and a scratch top-level scenario that reads 200 kept records over
  the USB bridge model, both outside the repository

## 2. Result

The host tests, both lints, both top-level scenarios and the four-state run
pass. The top-level testbench has no SDRAM model yet, so its trace records
were not checked there. In the scratch top-level scenario the 200 kept
records that TRACE_READ returned over the USB bridge equal a contiguous run
of the engine's own trace stream, and the scratch unit bench passed its
cases (record trigger on a 1,024-record ring that wrapped, register trigger
with no post-trigger records, writer held until 2,727 records were lost in
747 gaps, a `clk_sdram` reset in mid-readout completed with fill records,
accesses during the reset). It was seen to fail on a gap count off by one
and on a readout start position off by one.

The device totals before and after are given in the following table.

| figure | commit a70cb05 (`runs/top_pnr_4.md`) | with trace capture and SDRAM controller |
|---|---|---|
| LUT4 | 41,069 | 42,775 |
| CCU2C | 3,950 | 4,445 |
| flip-flops | 34,537 | 37,138 |
| DP16KD | 172 of 208 | 176 of 208 |
| logic cells packed | 53,541 of 83,640 (64 %) | 56,701 of 83,640 (67.8 %) |
| global clocks (DCCA) | 13 | 15 |

Trace capture alone synthesizes to 1,807 LUT4, 434 CCU2C, 1,657 flip-flops,
24 TRELLIS_DPR16X4 (the 16 × 96 record FIFO) and 4 DP16KD (the ring buffer
and the readout FIFO). The SDRAM controller alone gave 471 LUT4, 46 CCU2C,
591 flip-flops and 14 TRELLIS_DPR16X4. Together they are about 3,240 LUT4
with each CCU2C counted as two, against the 3,500 of the estimate, and 4 of
its 6 block RAMs. The two added global clocks are `clk_sdram` and the
returned SDRAM clock.

```
Info: 	                DCCA:      15/     56    26%
Info: 	              DP16KD:     176/    208    84%
Info: 	          TRELLIS_FF:   37068/  83640    44%
Info: 	        TRELLIS_COMB:   56701/  83640    67%
```

## 3. Not Run or Failing

Place and route, the routed timing of `clk_sdram` and the crossing check of
the trace path were not run, and of the top-level scenarios only
`line_rate_64` and `sys_reset` were. With the SDRAM model attached, a
`clk_sdram` reset asserted between clock edges changed CKE, CS# and DQM
within the model's tIS of an SDRAM clock edge, and the scratch top-level
hookup, which returns the clock with no board delay, gave tIH reports.
Both are for the controller and the top-level bench with its SDRAM model.
