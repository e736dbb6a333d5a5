# Release run 19: commit 4513397, release 2.2

`make release` from a clean clone of commit 4513397 with an empty build
folder. Against release run 18 (commit 7b90673) the engine RTL has the
dispatch marks and the insert hold loaded by the reset pin
(`runs/pin_move_mend_1.md`), the benches clear the power-up hold, and the
top-level lists have the scenarios `pin_reset_in_flight` and
`quota_pin_hold`. The flow, pins and clocks are those of run 18. CI of the
same commit ran beside it, from its second minute for 34 minutes. A first
start on commit 739b480 was stopped after 27 minutes, when CI of commit
e3e423f showed that Icarus could not compile the mark SRAM's port
connections, so run 19 is the first complete run of the mended RTL. The
release rule is met: `make release` exited 0 after 7,419 s, and every step
passed or was its listed known miss. The picture of seed 1's placement is
`release_run_19_placement.png`.

## Place and route

| seed | moved, left | `clk_sys` MHz | `clk_engine` MHz | `clk_sdram` MHz | `usb_clkout` MHz | least `rgmii_rxc` MHz | router1 s | hold | crossings |
|------|-------------|---------------|------------------|-----------------|------------------|-----------------------|-----------|------|-----------|
| 1    | 27, 20      | 128.37        | 67.01            | 123.58          | 110.28           | 134.84 (port 0)       | 2,450     | met  | met       |
| 2    | 32, 17      | 132.15        | 67.60            | 119.42          | 109.82           | 141.52 (port 1)       | 2,566     | met  | met       |
| 3    | 31, 16      | 135.67        | 61.02            | 125.42          | 95.99            | 126.60 (port 1)       | 3,204     | met  | met       |
| 4    | 29, 18      | 137.29        | 65.39            | 119.90          | 116.28           | 142.55 (port 1)       | 2,135     | met  | met       |

The gated `matrix_clk` is at 203.33 MHz or more and `sdram_clk_fb` at
236.07 MHz or more on every seed; the gated pairs of `clk_engine` and
`matrix_clk` are within 10.71 ns of their 19.00 ns bound.
`make release-check`: committed seed 1 timing met, crossings met, other
seeds met 3 of 3, seeds reported 4 of 4. `scripts/cdc_check.py` passes on
all four seeds. Place and route took 4,020 s side by side, against 5,929 s
in run 18.

Worst paths:

- Seed 1 `clk_sys` (7.79 ns, 6.24 ns of it route): the engine operation
  slice's accept flop at (82,78) through its LUT at (75,40) to a flop at
  (73,88), 2.90 ns in that one hop.
- Seed 3 `rgmii_rxc[1]` (7.90 ns, 6.24 ns route): an `rgmii_io` receive
  data flop at (13,52) to port 1's station crossing at (5,86), the same kind
  of path as seed 4's miss in run 18, met here by 0.10 ns.

## Pads, delay taps, bitstream

On every seed the 18 fabric pad pins pass and the 66 delayed and 14
undelayed inputs match the pin plan. The crossing, I/O and release rule
self-checks failed on their bad inputs as they must. The bitstream of seed
1 packed (`release-bitstream`).

Synthesis and pack: 47,628 LUT4, 5,024 CCU2C, 354 LUT RAM cells, 44,677
flip-flops, 188 of 208 DP16KD, 167 of 365 I/O, no multiplier; 63,272 of
83,640 logic cells placed (76 %). Against run 18 the design gained 30 LUT4,
21 CCU2C, 70 flip-flops and one block RAM, the dispatch marks.

## Simulations

| step                                   | result |
|----------------------------------------|--------|
| top-level full length, seed 3          | 32 of 32 pass, `pin_reset_in_flight` and `quota_pin_hold` among them |
| top-level full length, seeds 1 and 2   | 31 of 32 each; `pause_holdoff_mixed` failed, judged as its listed miss |
| top-level short, seeds 1 to 3          | 21 of 21 pass on each |
| top-level random start, seeds 1 to 3   | 21 of 21 pass on each, stimulus equal to the short run |
| top-level stimulus, seed 1             | every digest equal in the plain, coverage and random-start builds |
| engine full length, stimulus, random start, seeds 1 to 3 | 55 of 55 pass in each, the release 1 digests checked against `tests/cases/release1_changed.txt` |
| engine coverage                        | 96.7 % of 1,978 lines |
| top-level coverage                     | 95.7 % of 4,771 lines; `pause_holdoff_mixed` failed, judged as its listed miss |
| Icarus four-state run                  | 200 µs checked past reset, 145,001 scans, 0 errors |
| netlist smoke                          | 44 requests forwarded, 0 errors |
| shell units, host tool in simulation, lane check self-check | pass |

At full length, 64 bytes: 11.907 Mpps offered against 11.905 on seeds 1 to
3, the clients on the wire for 100.00 % of the window; 1,518 bytes: 0.650
of 0.650 Mpps, 100.00 %; `mixed_sizes`: 2.449, 2.398 and 2.354 Mpps, on the
wire for 100.00, 100.00 and 99.61 % of the window (at least 99.5 %
required). Trace rate at 64 bytes: 11.92, 11.93 and 11.96 M records/s,
0 lost. `trace_overflow`: TRACE_LOST 6,196, 6,178 and 6,179, equal to the
records missing, in 2 gap records each. These equal run 18's figures, and
`worker_loss` marks the workers down 9.0, 6.3 and 0.9 µs after link loss
and 16.2 µs after RXC stops, as in run 18.

`pause_holdoff_mixed` failed exactly as in release runs 17 and 18: on seed
1 ports 4 and 5 are each held off once through their received pages (full
length and coverage build), and on seed 2 port 2 is held off by its own
egress queue at a window demand of 98.79 %.

The two new top-level scenarios ran at full length on seeds 1 to 3 and
passed. Apart from `held:mixed`, `held:collide` and the reset pin cases,
the engine and top-level runs start with the power-up insert hold cleared
by the bench (README, known issue 60); the netlist smoke test and the
Icarus run keep it.

## Not run

The engine out of context figures of the mended RTL are in
`runs/engine_ooc_11.md`. The planted-fault tables other than the CI rows
and the two mark forwarding rows (`runs/pin_move_mend_1.md`) were not run
on this commit; the top-level table last ran on commit 873f59f. The Murphi
models were last run on commit aa86a89, and `formal/` has not changed since.
