# SDRAM Controller Out-of-Context Run 1

## 1. Setup

`make trace-sdram-ooc SDRAM_SEED=N` synthesizes `sdram_controller` with
Yosys (`synth_ecp5 -nowidelut`), with `flow/sdram_ooc_pads.sv` in place of
the I/O cells, and routes it with `nextpnr-ecp5 --out-of-context --freq 133`
on the LFE5U-85F-8BG756. Both clocks, `clk` (`clk_sdram`, 100 MHz in the
design) and `sdram_clk_fb`, are held to 133 MHz, a third over their rate.
`make trace-sdram-pnr` routes the same RTL with its real I/O cells on the
SDRAM pins of the pin plan, the oscillator pin standing in for `clk_sdram`,
at 100 MHz. The RTL is that of commit ff60075. Seeds 1 to 3 were run.

## 2. Result

The figures are given in the following table.

| figure                      | seed 1     | seed 2     | seed 3     | on the pins, seed 1 |
|-----------------------------|-----------:|-----------:|-----------:|--------------------:|
| fmax of `clk`               | 143.91 MHz | 140.83 MHz | 142.67 MHz | 143.64 MHz          |
| fmax of `sdram_clk_fb`      | 246.55 MHz | 255.17 MHz | 239.98 MHz | 242.95 MHz          |
| TRELLIS_COMB (nextpnr)      | 715        | 715        | 715        | 662                 |
| TRELLIS_FF in the fabric    | 577        | 577        | 577        | 549                 |
| I/O logic cells with registers | 0       | 0          | 0          | 39                  |

Yosys counts 493 LUT4, 46 CCU2C, 14 TRELLIS_DPR16X4 (the command ring and
the return FIFO), 577 flip-flops, no DP16KD and no multiplier. On the pins
every one of the 38 registered SDRAM pins has its registers in its I/O cell,
and the 39th I/O logic cell holds the ODDRX1F of `sdram_clk`.

The worst path of seed 1 runs from a request register through the command
decision to the clock enable of an address register:

```
Info:   clk-to-q  0.40  0.40 Source req_ready_LUT4_Z_D_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.95 Source issue_addr_LUT4_Z_A_LUT4_Z_1_C_TRELLIS_FF_Q_1.CE
Info: 1.84 ns logic, 5.11 ns routing
Info: Max frequency for clock          'clk': 143.91 MHz (PASS at 133.00 MHz)
```

## 3. Cause and Fix

The first netlist reached 115.62 MHz. Its decision compared the open row of
the current and the next bank with the request in the same cycle, twelve
logic levels from the next-row register to the bank state. The row state was
then registered one cycle ahead (126.20 MHz), and the spacing counters were
turned into thermometer codes whose test is one register bit (148.61 MHz).
The figures of section 2 include the 16-cycle settle before `ready`, which
moved the placement.

| netlist                                   | fmax of `clk`, seed 1 |
|-------------------------------------------|----------------------:|
| row compare in the decision               | 115.62 MHz            |
| row state registered                      | 126.20 MHz            |
| thermometer waits                         | 148.61 MHz            |
| final (settle before ready, busy vectors) | 143.91 MHz            |

## 4. Not Checked

None of the four logs reports a hold violation, which is how the project's
timing check reads hold. The pins run was a single seed on a stand-in clock
pin, not the whole device, and the crossing check was not run on it. The
read capture and the command timing at the pins are arithmetic in the I/O
budget, section 4, not a tool result.
