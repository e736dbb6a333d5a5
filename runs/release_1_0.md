# Release 1.0 Run

## 1. Setup

Commit b86b264 was cloned into an empty folder with an empty build folder
and `make release` was run once, beside one CI run in its first 15 minutes
and five single-scenario simulations in its last 30. The run took 5,347 s (89 minutes) of wall
time. Every step ran to its end, and each step's verdict and time are given
in the following table (`build/release/steps.txt`).

| step | result | time s |
|---|---|---|
| synth-pack (synthesis, pack, pack, lane, pad flop and reset copy checks) | pass | 455 |
| netlist-smoke (beside place and route) | pass | 1,292 |
| place-route (seeds 1 to 4 side by side) | pass | 4,113 |
| release-check-selfcheck | pass | 14 |
| cdc-selfcheck | pass | 7 |
| io-check-selfcheck | pass | 13 |
| release-check | FAIL | 40 |
| io-check | pass | 28 |
| bitstream | pass | 8 |
| release-sim (beside place and route) | FAIL | 3,600 |
| wall time | | 5,347 |

`make release` ended with status 2, because `clk_sys` misses on every seed
(section 3) and because the full-length simulations include the listed
protocol limits and two line-rate misses at 1,518 bytes (section 6).

## 2. Netlist

The synthesized netlist has 42,499 LUT4, 4,671 CCU2C, 354 TRELLIS_DPR16X4,
38,081 flip-flops, 187 DP16KD and no multiplier. Packed, it fills 57,221 of
83,640 logic cells (68 %), 187 of 208 block RAMs (89 %), 167 of 365 I/O,
88 IOLOGIC, 49 SIOLOGIC and 15 global clocks. The lane check finds its 160
lane flip-flops, every USB data enable is driven by a flop of its own, and
`rst_sys_n` drives its 23 copies and nothing else.

## 3. Clocks

Every seed routed with no hold violation. The achieved frequencies are
given in the following table.

| clock | target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 101.84 | 106.36 | 116.92 | 120.96 |
| `clk_sdram` | 100 | 103.78 | 115.63 | 114.38 | 117.67 |
| `clk_engine` | 50 | 69.23 | 54.77 | 67.04 | 66.39 |
| `u_engine.matrix_clk` (gated) | 50 | 220.80 | 213.49 | 229.57 | 223.56 |
| `sdram_clk_fb` | 100 | 217.91 | 246.67 | 246.79 | 251.19 |
| `rgmii_rxc[0..7]`, lowest | 125 | 128.57 | 140.15 | 134.88 | 127.31 |
| `usb_clkout` | 60 | 120.90 | 115.86 | 116.32 | 138.81 |

The paths between `clk_engine` and `matrix_clk` stay within 10.02 ns
against their 19 ns bound. The release rule reported:

```
release-check: committed seed 1 timing missed, crossings met; other seeds met 0 of 3; seeds reported 4 of 4
```

`clk_sys` alone misses. Seed 4 reaches 120.96 MHz (8.27 ns), the best of
any run. Its worst path runs from the root of `rst_sys_hard_n` through one
LUT into the clear of port 4's active-flag synchronizer in `mac_counters`
(0.18 ns logic, 8.09 ns routing), and 60 endpoints arrive after 8 ns. On
seeds 1 and 2 the worst endpoints are the same synchronizer clears of
every port (up to 9.82 ns), the resets of `clock_reset`'s own
synchronizers, and the host bridge's reply slice, whose clock enable takes
the engine link's response through a LUT placed between the two (up to
9.62 ns).

## 4. Crossings and Pads

The crossing check passes on all four seeds. The reset bridges from
`clk_sys` into the receive domains arrive within 3.61, 2.42, 2.37 and
2.02 ns (seeds 1 to 4) of their 7.71 ns bound. `make cdc-selfcheck` saw the
check fail on a bound of 0.1 period.

The pad check passes on all four seeds: 37 pad pins reach fabric logic, and
the latest USB output or enable arrives at 2.18, 2.28, 1.84 and 1.63 ns
against 2.97 ns. `make io-check-selfcheck` saw it fail on a USB bound of
0.5 ns and on the trigger pin left out of the table. The other I/O budgets
are arithmetic on the I/O cells (I/O budget, sections 2 to 4 and 6), which
this run does not change.

## 5. Bitstream, Netlist Smoke Test and Four-State Run

The bitstream of seed 1 packed (1,662,400 bytes compressed), and the
placement picture below is of that seed. The smoke test on the synthesized
netlist passed (`top_smoke_tb: forwarded 43, errors 0`). The Icarus run
found every watched control output known from 282 ns after power-up and
0 errors over 200 µs after reset.

![placement](release_1_0_placement.png)

## 6. Simulations

The top-level scenarios ran at full length (`--full +time_limit_ms=200`) on
seeds 1 to 3. Their results are given in the following table.

| scenario | seed 1 | seed 2 | seed 3 | figures |
|---|---|---|---|---|
| `line_rate_64` | pass | pass | pass | 11.905 / 11.904 / 11.905 Mpps offered against 11.905 |
| `line_rate_1518` | pass | FAIL | FAIL | 0.647 / 0.646 / 0.646 Mpps against 0.650, check at 0.6468 |
| `mixed_sizes` | pass | pass | pass | 2.372 / 2.429 / 2.390 Mpps at line rates of 2.375 / 2.430 / 2.391 |
| `worker_loss` | pass | pass | pass | workers down 11.3 / 0.9 / 4.6 µs after link loss, 16.2 µs after RXC stops |
| `cable_pull` | pass | pass | pass | workers down 11.3 µs (in-band) and 128.1 µs (MDIO only) |
| `trace_readout` | pass | pass | pass | every record read equal to the model's trace stream |
| `trace_rate_64` | pass | pass | pass | 11.94 / 11.92 / 11.95 M records/s, 0 lost |
| `trace_overflow` | pass | pass | pass | lost counts exact (6,180 / 6,159 / 6,165) with gap records, backlog drained at 95.0 % |
| `pause_holdoff` | pass | pass | pass | the seven other ports delivered 1.480 to 1.488 Mpps of 1.488 |
| the other twelve | pass | pass | pass | |

`line_rate_1518` misses its check on seeds 2 and 3 by 0.0008 Mpps, where
commit 8a0cbe0 offered 0.648 on seeds 1 to 3. With the parser's registered
accept, the receive MAC's flags, both of them, the port slice decisions or
the register file's read path each put back to commit 74fec5e alone, seed
2 still offered 0.646 Mpps, so none of those changes alone is the cause.
The margin of about 0.2 % that commit 8a0cbe0 had is smaller than the
variation between seeds.

The engine testbench at full length passed 29 of 32 cases on each of seeds
1 to 3. The three that fail are the residual protocol limits of the
specification (section 8.4): `murphi_late_response_reinsert`,
`murphi_pin_wrap_disable` and `murphi_pin_wrap_repin`.

Line coverage over the scenarios at short length is 94.7 % of 4,197 lines
of `rtl/` for the top-level testbench and 94.2 % of 1,712 lines for the
engine testbench. In the top-level coverage run `mixed_sizes` failed at
short length (2.407 Mpps offered against 2.428), which it passed at the same
length on commit 6ad7801.

## 7. Planted Faults

After the release run, the hand-written planted-fault tables were run on
the same RTL (commit a072bb0, which changes documents only) with
`make top-tb-selfcheck`, `make buffer-tb-selfcheck` and
`make sdram-tb-selfcheck`. Every row was caught: 10 of 10 in the top-level
bench, 7 of 7 in the buffer bench and 14 of 14 in the SDRAM and trace
benches. The shell (12 of 12), host port (10 of 10) and counter bank (10 of 10)
tables, run with `make shell_io-selfcheck`, `make host-mutants` and
`make host-bank-mutants` on the same RTL, were caught as well. The drawn
faults ran in CI on commit b86b264.

## 8. Not Run

No engine out-of-context run was made on this netlist.
