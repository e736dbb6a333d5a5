# Release run 18: commit 7b90673, release 2.2

`make release` from a clean clone of commit 7b90673 with an empty build
folder, with nothing else running on the host. The RTL is that of commit
4c032aa (release runs 16 and 17), and synthesis gave the same netlist, byte
for byte. Against release run 17 the flow moves reset flops with up to four
LUT users beside the one with the most LSR loads (`flow/reset_copy_place.py`,
second rule, commit 31eac20), a seed is stopped after three hours instead of
two, and the steps top-full-seed1, top-full-seed2 and top-coverage are judged
against their listed miss, `pause_holdoff_mixed` (known issue 42). The
release rule is met: `make release` exited 0 after 6,463 s, and every step
passed or was its listed known miss. The picture of seed 1's placement is
`release_run_18_placement.png`.

## Place and route

| seed | moved, left | `clk_sys` MHz | `clk_engine` MHz | `clk_sdram` MHz | `usb_clkout` MHz | least `rgmii_rxc` MHz | router1 s | hold | crossings |
|------|-------------|---------------|------------------|-----------------|------------------|-----------------------|-----------|------|-----------|
| 1    | 25, 28      | 129.00        | 60.13            | 117.34          | 121.05           | 147.62                | 5,438     | met  | met       |
| 2    | 32, 20      | 126.31        | 59.82            | 111.59          | 108.78           | 137.46                | 4,736     | met  | met       |
| 3    | 25, 25      | 131.82        | 69.89            | 120.79          | 111.26           | 147.84                | 2,243     | met  | met       |
| 4    | 20, 25      | 121.01 (miss) | 63.61            | 113.92          | 116.99           | 123.29 (miss, port 2) | 2,706     | met  | met       |

The gated `matrix_clk` is at 197.16 MHz or more and `sdram_clk_fb` at
213.63 MHz or more on every seed; the gated pairs of `clk_engine` and
`matrix_clk` are within 10.81 ns of their 19.00 ns bound.
`make release-check`: committed seed 1 timing met, crossings met, other
seeds met 2 of 3, seeds reported 4 of 4. `scripts/cdc_check.py` passes on
all four seeds. Place and route took 5,929 s side by side.

Seeds 2 and 4 gave the figures of their runs with the second rule in
`runs/top_pnr_24.md`, on the same placement. Seeds 1 and 3 are new with the
second rule: seed 1 routed in 5,438 s of router1 with nothing else on the
host (6,038 s with the first rule beside other runs).

Worst `clk_sys` paths:

- Seed 1 (7.75 ns): port 1's receive FIFO write pointer, from its
  synchronizer at (33,85) to the read side's fill compare at (5,86), 1.69 ns
  of the 5.92 ns of route in its first hop.
- Seed 2 (7.92 ns): trace link's readout flag at (28,16) to `host_bridge`
  at (76,15) and (63,9) and back to trace link's owed count at (24,11).
- Seed 4 (8.26 ns): the egress reader path through a `switch_core` LUT
  across the die of `runs/top_pnr_24.md`. Seed 4 also misses port 2's
  receive clock: an `rgmii_io` input flop at (32,78) feeds port 2's station
  crossing logic placed at (5,32), 3.55 ns of route in one hop (8.11 ns,
  6.64 ns of it route).

## Pads, delay taps, bitstream

On every seed the 18 fabric pad pins pass and the 66 delayed and 14
undelayed inputs match the pin plan. The crossing, I/O and release rule
self-checks failed on their bad inputs as they must. The bitstream of seed
1 packed (`release-bitstream`).

Synthesis and pack: 47,598 LUT4, 5,003 CCU2C, 354 LUT RAM cells, 44,607
flip-flops, 187 of 208 DP16KD, 167 of 365 I/O, no multiplier; 63,192 of
83,640 logic cells placed (76 %).

## Simulations

| step                                   | result |
|----------------------------------------|--------|
| top-level full length, seed 3          | 30 of 30 pass |
| top-level full length, seeds 1 and 2   | 29 of 30 each; `pause_holdoff_mixed` failed, judged as its listed miss |
| top-level short, seeds 1 to 3          | 19 of 19 pass on each |
| top-level random start, seeds 1 to 3   | 19 of 19 pass on each, stimulus equal to the short run |
| top-level stimulus, seed 1             | every digest equal in the plain, coverage and random-start builds |
| engine full length, stimulus, random start, seeds 1 to 3 | 48 of 48 pass in each |
| engine coverage                        | 96.6 % of 1,954 lines |
| top-level coverage                     | 95.8 % of 4,747 lines; `pause_holdoff_mixed` failed, judged as its listed miss |
| Icarus four-state run                  | 200 µs checked past reset, 145,001 scans, 0 errors |
| netlist smoke                          | 44 requests forwarded, 0 errors |
| shell units, host tool in simulation, lane check self-check | pass |

`pause_holdoff_mixed` failed exactly as in release run 17: on seed 1 ports 4
and 5 are each held off once through their received pages, and on seed 2
port 2 is held off by its own egress queue at a window demand of 98.79 %.

At full length, 64 bytes: 11.907 Mpps offered against 11.905 on seeds 1 to
3, the clients on the wire for 100.00 % of the window; 1,518 bytes: 0.650
of 0.650 Mpps, 100.00 %; `mixed_sizes`: 2.449, 2.398 and 2.354 Mpps, on the
wire for 100.00, 100.00 and 99.61 % of the window (at least 99.5 %
required). Trace rate at 64 bytes: 11.92, 11.93 and 11.96 M records/s,
0 lost. `trace_overflow`: TRACE_LOST 6,196, 6,178 and 6,179, equal to the
records missing, in 2 gap records each.

## Not run

The planted-fault tables were not run on this commit; the top-level table
last ran on commit 873f59f (this RTL and bench). The Murphi models were
last run on commit 06bdeb1; `formal/` has not changed since.
