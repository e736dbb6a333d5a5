# Full-Device Run 5: Reset Run Flops, I/O Delays and Crossing Attribution

## 1. Setup

The netlist of commit 9533f3f (on commit e0420e4) was
synthesized with `make synth-top` (39,907 LUT4, 3,942 CCU2C, 34,561
flip-flops, 172 DP16KD, 50 DELAYG) and placed and routed on seed 1 alone
with `make pnr-top PNR_SEED=1` and router1. Against run 4 it adds the run
flops of the receive and USB resets, the synchronized FIFO active flag in
`mac_counters`, the USB input delays and I/O registers, and 39 taps on the
RGMII input delays. Seeds 2 to 4 were not run, because router1 took 57
minutes on seed 1. Comments and spacing of two RTL files changed after this
netlist, with no change of logic. The routed seeds of run 4 (commit a70cb05)
were checked again with the new crossing check and the release rule.

## 2. Cause

Every seed of run 4 failed the crossing check on the reset synchronizers of
the receive domains, at up to 13.74 ns against 8 ns. The arrival that failed
was not the one from `clk_sys`. The asynchronous input of each synchronizer
was a LUT of the reset pin, PLL lock and the hold flop, and nextpnr's report
lists an arrival for each launching clock at that input while naming only
one launching clock for the net:

```
"net": "u_clock_reset.g_rx_reset[1].u_rx_reset.sync_rst_q_TRELLIS_FF_Q_LSR",
"event": "posedge $glbnet$clk_sys",
  {"cell": "...g_rx_reset[1].u_rx_reset.sync_rst_q_TRELLIS_FF_Q", "port": "LSR", "delay": [1.562, 1.655]}
  {"cell": "...g_rx_reset[1].u_rx_reset.sync_rst_q_TRELLIS_FF_Q", "port": "LSR", "delay": [12.081, 12.135]}
```

The log shows the 12.14 ns as the reset pin's path across the die:

```
Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN':
   source  0.00  0.00 Source rst_button_n$tr_io.O
  routing  4.68  4.68 Net rst_button_n$TRELLIS_IO_IN (96,95) -> (94,8)
  routing  6.39 11.26 Net rst_button_n_LUT4_C_Z[1] (94,8) -> (19,59)
  routing  0.70 12.14 Net u_clock_reset.g_rx_reset[1].u_rx_reset.sync_rst_q_TRELLIS_FF_Q_LSR (19,59) -> (9,59)
```

The hold flop of that port sat at (19,59), next to its synchronizer at
(9,59), and its own arc was 1.56 ns. The same labelling made the check skip
the reset synchronizers that take a receive reset into `clk_sys` (RX FIFO
read side and pause crossing), because those nets were labelled `clk_sys`.

## 3. Fix

Each receive and USB reset synchronizer is now driven by a run flop alone,
cleared by the pin and lock directly, so its only arrival is the run flop's
clock-to-out. The crossing check traces the routed netlist back to the
launching flops and pads of every endpoint, and credits an arrival to a
clock only when it fits that clock pair's routed maximum in the log. The
bounds of each kind of crossing are derived in the clock and reset plan,
section 5.3. The reset bridge keeps one destination period less the LSR
recovery time (7.71 ns), and gains a bound on the spread of its stages.

## 4. Result

The figures of both runs are given in the following table.

| figure | run 4, seeds 1 to 4 | run 5, seed 1 |
|---|---|---|
| receive reset synchronizer, as the earlier check read it | worst per seed 11.79 to 13.74 ns, fail | not applicable |
| receive reset synchronizer, launched by `clk_sys` | at most 6.97 ns credited, pass | 1.20 to 2.12 ns, pass |
| any reset bridge from `clk_sys` into a receive domain | at most 7.37 ns, pass | at most 7.15 ns, pass |
| crossing check, new | pass on every seed | pass |
| `clk_sys` (125 MHz) | 86.89 to 93.10 MHz | 89.59 MHz |
| `clk_engine` (50 MHz) | 56.87 to 68.78 MHz | 58.60 MHz |
| `rgmii_rxc[0..7]` (125 MHz) | 129.99 MHz or more | 124.12 MHz (port 0) to 158.55 MHz |
| `usb_clkout` (60 MHz) | 131.94 to 144.36 MHz | 142.03 MHz |
| `matrix_clk` (50 MHz) | 203.62 to 224.01 MHz | 228.21 MHz |
| hold violations | none | none |
| `clk_usb` to the output pads | 2.31 to 2.69 ns | 2.16 ns |
| RGMII input delay in the routed netlist | 0 taps | 39 taps |
| USB inputs | fabric flops | 120 taps, I/O registers |

For run 4 the credited figure is an upper bound, because the pin and the
hold flop fed the same LUT and every arrival below the pair's maximum is
credited to `clk_sys`. The thinnest crossing margin of run 5 is the reset
bridge of port 1's pause crossing, which takes `rst_sys_n` over a
high-fanout net (7.15 ns against 7.71 ns).

`make release-check` on the seeds of run 4 ends with

```
release-check: committed seed 1 timing missed, crossings met; other seeds met 0 of 3; seeds reported 4 of 4
```

because `clk_sys` misses 125 MHz on every seed and `clk_sdram`, now in the
clock list, has no logic and so no routed figure. Seed 1 of run 5 misses
`clk_sys` (89.59 MHz) and also `rgmii_rxc[0]` (124.12 MHz), on a path
inside port 0's `mac_rx` (2.45 ns logic, 5.61 ns routing) that no change of
this run touches.

## 5. Checks Seen to Fail

`make cdc-selfcheck` runs the crossing check with the reset bound cut to a
tenth of a period (`tests/cases/crossings_bad_bound.txt`). It fails on run 5
seed 1 and on every seed of run 4 with the receive reset synchronizers over
0.51 ns. `make release-check-selfcheck` drives the release rule through the
eight cases of `tests/cases/release_rule.txt` with stand-in checks, and
every case ends as expected.

## 6. Not Checked

Seeds 2 to 4 of this netlist were not placed or routed, so the release rule
was not applied to it. No bitstream was packed from run 5. The write side
of the two LUT RAM FIFOs has no arc to their read outputs in nextpnr, so no
fifo_read arrival is reported. The crossing check credits an arrival by
comparing it with the routed maximum of its clock pair, which over-credits
where an asynchronous and a clocked arrival reach the same input.
