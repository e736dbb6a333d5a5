# Trace Capture Out-of-Context Run 1

## 1. Setup

`make trace-capture-ooc` synthesizes `trace_capture` with its sub-modules
(Yosys `synth_ecp5 -nowidelut`) and routes it with `nextpnr-ecp5
--out-of-context` on the LFE5U-85F-8BG756, one job per seed, with seeds 1 to
3 side by side (`make -j3`). The SDRAM controller is not included, and its
ports stay module ports. `flow/trace_ooc_clocks.py` holds every clock a
third over its rate: `sdram_clk` (`clk_sdram`, 100 MHz) at 133 MHz,
`engine_clk` (50 MHz) at 67 MHz and `sys_clk` (125 MHz) at 166 MHz.
`flow/sdram_timing_report.py` reads each report and fails a clock below its
own target. The RTL is that of commit d967bbc.

## 2. Result

The fmax of each clock before and after the changes of section 3 is given in
the following table.

| clock        | target  | before, seed 1 | seed 2    | seed 3    | after, seed 1 | seed 2     | seed 3     |
|--------------|--------:|---------------:|----------:|----------:|--------------:|-----------:|-----------:|
| `sdram_clk`  | 133 MHz | 86.48 MHz      | 87.92 MHz | 83.69 MHz | 120.98 MHz    | 127.65 MHz | 130.86 MHz |
| `engine_clk` | 67 MHz  | 229.94 MHz     | 251.07 MHz | 235.24 MHz | 217.63 MHz  | 220.12 MHz | 238.04 MHz |
| `sys_clk`    | 166 MHz | 149.08 MHz     | 147.08 MHz | 140.75 MHz | 167.64 MHz  | 166.61 MHz | 194.17 MHz |

`sdram_clk` still misses 133 MHz on every seed, by 2.1 to 12.0 MHz. It is
above the 100 MHz of the design on every seed. `engine_clk` and `sys_clk`
meet their targets on every seed after the changes.

The cells are given in the following table, from Yosys and, for the packed
logic cells, from nextpnr.

| cell                           | before | after |
|--------------------------------|-------:|------:|
| LUT4 (Yosys)                   | 1,803  | 1,848 |
| CCU2C (Yosys)                  | 434    | 440   |
| flip-flops                     | 1,666  | 1,829 |
| TRELLIS_DPR16X4                | 24     | 25    |
| DP16KD                         | 4      | 4     |
| TRELLIS_COMB (nextpnr)         | 3,009  | 3,076 |

No multiplier is used. The extra LUT RAM cell holds the three flag bits
added to each record FIFO entry.

## 3. Cause and Fix

The first netlist failed on the burst size of the readout. The minimum of
the records still to read, the room left in the row and the room of the
readout FIFO was three carry chains in series, and it fed the position,
count and outstanding adders in the same cycle:

```
Info:   clk-to-q  0.40  0.40 Source u_readout.position_q_TRELLIS_FF_Q.Q
Info:      setup  0.00  11.56 Source u_readout.position_q_TRELLIS_FF_Q_5.DI
Info: 5.21 ns logic, 6.35 ns routing
Info: Max frequency for clock  'sdram_clk': 86.48 MHz (FAIL at 133.01 MHz)
```

Seed 3 failed instead on the clamps of TRACE_POST and TRACE_PRE against the
ring size, which were worked out in the cycle of the arm. Once both were
registered, the capture stage became the worst path. Each entry of the
record FIFO was tested for a lost count above 0, for a lost count above
65,535 and for an insert failure, then for a trigger, and the push decision
fed a 23-bit add and compare for the end of the capture. The changes, in the
order made, are given in the following table with the `sdram_clk` figures of
their netlist.

| change                                                                  | seed 1     | seed 2     | seed 3     |
|-------------------------------------------------------------------------|-----------:|-----------:|-----------:|
| none                                                                    | 86.48 MHz  | 87.92 MHz  | 83.69 MHz  |
| clamps registered, readout burst registered, zero flag of the owed count | 95.06 MHz | 94.63 MHz  | 86.11 MHz  |
| lost count tests in `clk_engine`, post-trigger count-down with flags    | 112.84 MHz | 116.25 MHz | 110.12 MHz |
| readout start registered, row room of the writer registered             | 116.62 MHz | 110.77 MHz | 114.08 MHz |
| readout burst in two stages                                             | 117.59 MHz | 114.51 MHz | 119.76 MHz |
| insert-failure test in `clk_engine`, post-trigger count on an enable    | 120.74 MHz | 126.42 MHz | 125.58 MHz |
| empty, full and asked flags of the ring writer                          | 120.98 MHz | 127.65 MHz | 130.86 MHz |

Every flag added is an exact copy of the compare that it replaces, kept in a
register beside its counter, so nothing changes at the ports. Three changes
move a decision by a cycle, and none of them is visible at a register:

* The clamps of TRACE_PRE and TRACE_POST are two cycles behind the settings.
  A setting and an arm are separate commands over the handshake crossing,
  so an arm never sees a stale clamp.
* The readout starts a cycle after its command is checked, and its answer
  keeps its cycle. A later command cannot reach `clk_sdram` sooner.
* The readout burst is worked out in two register stages and is used two
  cycles after a start or an issue at the earliest. The room of the FIFO
  that it uses may be up to two cycles old, which can only make it smaller,
  because the FIFO and the records owed to it only drain between issues.

The row room of the ring writer is taken from a register of the next
position. It is stale only in the cycle after a start or a flush, when no
start can follow. The changes move no latency that the specification or the
interface specification states, so neither was changed.

The `sys_clk` path of the first netlist ran through the 32-bit zero test of
the records owed to the host port, which gates every record handed over.
After the fix, the worst `sys_clk` path of seed 2 is the read of the readout
FIFO block RAM, without its output register, into `out_data_q`
(4.26 ns clock to output of the DP16KD), at 166.61 MHz.

The worst `sdram_clk` paths left are logic paths of seven to nine LUTs, with
1.84 ns of logic and 6.43 ns of routing on seed 1. They run from the readout
FIFO level and from the burst start of the ring writer into the arm and stop
decisions of `trace_control`:

```
Info:   clk-to-q  0.40  0.40 Source u_link.u_readout_fifo.push_LUT4_Z_C_LUT4_D_C_LUT4_C_Z_...
Info:      setup  0.00  8.27 Source u_control.arm_bit_TRELLIS_FF_CE_Q_LUT4_C_Z_LUT4_C_Z_...
Info: 1.84 ns logic, 6.43 ns routing
Info: Max frequency for clock  'sdram_clk': 120.98 MHz (FAIL at 133.01 MHz)
```

The busy test of the readout (a 23-bit and a 10-bit zero test) and the start
of the ring writer are the next candidates for flags of their own.

## 4. Benches

The following were run on the final RTL, with the results given.

| step                                   | result                                                    |
|----------------------------------------|-----------------------------------------------------------|
| `make trace-lint`                      | pass                                                      |
| `make sdram-tb`                        | pass at both output delays, 0 SDRAM violations            |
| `make trace-tb`                        | pass at both output delays, 18 scenarios, 71,912 records, 0 errors |
| `make top-tb-short`, `trace_readout`   | pass, seed 1                                              |
| `make top-tb-short`, `trace_overflow`  | pass, seed 1                                              |
| `make top-tb-short`, `sdram_reset`     | pass, seed 1                                              |
| `make trace-tb-stated-loss`            | known miss, 6,843 records lost in 5,469 gaps, as on the RTL before the changes |
| `make sdram-tb-selfcheck`, two rows    | both planted bugs caught                                  |

Two rows of `tb/trace/sdram_tb_bugs.txt` follow their lines to the new text.
`pre_not_cut` now edits the registered clamp, and `response_triggers` edits
the insert-failure test, which has moved to `trace_capture.sv`. Only these
two rows of the self-check were run. The stated-loss step was also run on
the RTL before the changes, with the same loss, so the changes did not move
it.

## 5. Not Checked

`sdram_clk` misses its out-of-context target on all three seeds, and this is
a known miss. The SDRAM controller and trace capture were not routed
together, and the full device was not routed again, so the 82.8 MHz estimate
of the full placement has no new figure. None of the six logs of the final
netlist and the baseline reports a hold violation, which is how the
project's timing check reads hold. Crossings were not checked on these runs.
