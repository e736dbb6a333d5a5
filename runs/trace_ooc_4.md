# Trace Capture Out of Context 4: Register Stage on the Readout FIFO

## 1. Setup

`make trace-capture-ooc` (seeds 1 to 3, `sys_clk` held at 166 MHz,
`clk_sdram` at 133 and `clk_engine` at 67) was run on the RTL of commit
36ab2eb and again on this change. The trace capture testbench (`make
trace-tb`, both output delay corners, seed 1) and the top-level trace
scenarios `trace_readout`, `trace_readout_cut`, `trace_rate_64`,
`trace_overflow` and `sdram_reset` (seed 1, short length) were run on this
change.

## 2. Cause

Seed 3 missed 166 MHz by 0.03 ns on the read of the readout FIFO's block RAM
into its output register:

```
clk-to-q  4.26  4.26 Source u_link.u_readout_fifo.g_block.memory.0.0.DOB12
routing   1.79  6.05 Net u_link.u_readout_fifo.fetch_data_q[30] (28,22) -> (28,3)
setup     0.00  6.05 Source u_link.u_readout_fifo.out_data_q_TRELLIS_FF_Q_30.M
```

The DP16KD is inferred without its output register, so its clock to output
takes 4.26 of the 6.02 ns. The output register also feeds the record slice
of `trace_link`, which pulls it 19 rows away from the block RAM.

## 3. Fix

`cdc_async_fifo` has a parameter `RAM_STAGE`, off by default, that adds one
register between the block RAM and the output register, with its own valid
flag. Its only load is the output register. The readout FIFO of
`trace_link` sets it. A record takes one `clk_sys` cycle more from its write
to `rd_valid`, and records that wait in the FIFO still leave one per cycle.
The record interface and the slice are unchanged. The other FIFOs of the
design keep the parameter at 0, so their logic is the same as before.

## 4. Results

The figures before and after are given in the following table.

| figure | before | after |
|---|---|---|
| `sys_clk`, seeds 1 / 2 / 3 (MHz, target 166) | 167.98 / 173.01 / 165.29 | 178.99 / 169.29 / 168.35 |
| `sdram_clk`, seeds 1 / 2 / 3 (MHz, target 133) | 144.95 / 138.03 / 134.34 | 141.76 / 139.00 / 137.02 |
| `engine_clk`, seeds 1 / 2 / 3 (MHz, target 67) | 230.73 / 226.19 / 198.81 | 238.44 / 230.31 / 235.79 |
| LUT4, flip-flops, DP16KD (Yosys) | 1,833, 2,051, 4 | 1,834, 2,116, 4 |
| `make trace-capture-ooc` | FAIL (seed 3) | pass |

The slowest `sys_clk` path of every seed is still the block RAM output, now
into the new register:

```
clk-to-q  4.26  4.26 Source u_link.u_readout_fifo.g_block.memory.0.0.DOB16
routing   1.68  5.94 Net u_link.u_readout_fifo.fetch_data_q[34] (28,22) -> (28,3)
setup     0.00  5.94 Source u_link.u_readout_fifo.g_ram_stage.stage_data_q_TRELLIS_FF_Q_34.M
```

The placer spreads the 64 stage flops over rows 3 to 18 beside the block
RAM at row 22, so the route is 1.32 to 1.68 ns and seed 3 meets by 0.08 ns.
Seeds 4 and 5, run once to see the spread, made 167.95 and 188.68 MHz on
`sys_clk`, so seed 4 has 0.07 ns to spare.
The stage removes the pull of the slice but not the 4.26 ns of the block
RAM. The DP16KD output register would remove most of it, but Yosys does not
infer it, and an instance of the primitive would need its model in every
simulation of the trace path, which the top-level testbench leaves out.

`make trace-tb` passed at both corners with the new scenarios of the trace
checks record (`runs/trace_checks_1.md`), and the five top-level trace
scenarios passed on seed 1. The FIFO's own testbench, `cdc_async_fifo_tb`,
does not set the new parameter. A copy of it with `RAM_STAGE` set was built
by hand and passed at 16 words in LUT RAM and 32 and 512 in block RAM, and it
failed on a stage that loads over a word still held:

```
cdc_async_fifo_tb ADDR_BITS=9 BLOCK_RAM=1: written 21234, read 20304, epochs 3, full cycles 25515, errors 0
ERROR: read 000009, expected 000007
```

## 5. Not Run

Place and route of the whole device was not run, so the path of known
issue 28 in the full device is not measured on this change. The synthesized
whole device is given in `runs/trace_checks_1.md`.
