# Full-Device Run 3: Routing Completes with Router1

## 1. Setup

The netlist of commit 12cd4c2 was synthesized with `make synth-top`
(41,719 LUT4, 4,041 CCU2C, 33,317 flip-flops, 172 DP16KD) and placed and
routed on seeds 1 to 4 side by side with `make pnr-seeds ROUTER=router1`,
which runs `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static
--router router1` with the committed LPF and no waiver option. Against run 2
this netlist holds each 9-bit lane of a session table way in four 2,048 x 9
block RAMs instead of eight 1,024 x 18 ones, and keeps the port counters in
one block RAM instead of flip-flops and a 128-way read multiplexer.

The routed crossing check (`scripts/cdc_check.py`) was run on seed 1, before
and after the additions of section 4, and `ecppack --compress` packed seed
1's configuration.

## 2. Result

Every seed routed. Placement took about 20 minutes per seed, and router1
took 18.5 to 22 minutes on seeds 1, 3 and 4 and 32 minutes on seed 2, which
hovered near 9,000 arcs left for ten minutes before it finished. The routed design is given in the following table
(seed 1).

| resource | used | of |
|---|---|---|
| TRELLIS_COMB | 54,449 | 83,640 (65 %) |
| TRELLIS_FF | 33,317 | 83,640 (39 %) |
| DP16KD | 172 | 208 (82 %) |
| TRELLIS_IO | 167 | 365 |
| DCCA (global clocks) | 13 | 56 |
| EHXPLLL | 1 | 4 |
| IOLOGIC | 88 | 224 |
| MULT18X18D, ALU54B | 0 | |

The routed maximum frequency of each clock is given in the following table,
from `scripts/timing_check.py` on each seed's report.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 83.97 | 84.65 | 84.68 | 81.59 |
| `clk_engine` | 50 | 60.76 | 60.60 | 61.51 | 57.36 |
| `u_engine.matrix_clk` (gated) | 50 | 206.19 | 228.68 | 212.27 | 213.68 |
| `rgmii_rxc[0..7]` | 125 | 136.05 to 160.03 | 140.06 to 163.35 | 129.20 to 167.59 | 144.95 to 165.76 |
| `usb_clkout` | 60 | 144.57 | 114.69 | 115.49 | 128.09 |

No seed reports a hold (min-delay) violation. `clk_sys` misses its target on
every seed, so `timing_check.py` fails every seed, as it must:

```
timing_check: FAIL: clock $glbnet$clk_sys: 83.97 MHz of 125.00
timing_check: FAIL: clock $glbnet$clk_sys: log reports FAIL
```

The critical paths of the two failing or tight clocks on seed 1 are these.

```
clk_sys     g_port[6].u_mac_tx.count_q -> ... -> g_port[6].u_mac_tx.pause_xoff (via u_queue.send_done)
            11.91 ns, 13 logic stages: 2.73 ns logic, 9.17 ns routing
clk_engine  u_engine.next_slot_match -> ... -> u_engine.hit_entry (clock enable)
            16.46 ns, 16 logic stages: 3.56 ns logic, 12.90 ns routing
```

Seeds 3 and 4 have the same `clk_sys` path on ports 1 and 4, and their
`clk_engine` paths end in `hit_entry` and in the decision register `dec`.
The bitstream of seed 1 packs to 1,557,088 bytes.

![placement](top_pnr_3_placement.png)

The picture colours each tile by the top-level instance that holds most of
its cells: the engine (red) fills the upper half of the die around the two
upper block RAM rows (white), the packet path (green) the lower half around
the other two, and the eight port slices (yellow) run along the left and
right edges.

## 3. Router2 Runs

Before router1 was tried, router2 was run on the netlists of commits
0048f35 and f487788 (the latter with the 2,048 x 9 table RAMs but flip-flop
counters). Router2 brought the overused wires down to a few hundred and then
diverged in every run. The routes in the following table started from the
same placements (static placer) and differ only in router settings.

| netlist | seed | router2 settings | fewest overused wires (pass) | at the end |
|---|---|---|---|---|
| 0048f35 | 1 | default | 2,573 (18) | rising |
| 0048f35 | 2 | default | 1,613 (20) | 3,900, rising |
| 0048f35, HeAP placer | 1 | default | about 13,000 (12) | stopped |
| f487788 | 1 | default | 1,683 (17) | 3,543 (46) |
| f487788 | 4 | default | 632 (28) | 3,431 (59) |
| f487788 | 1 | `--router2-alt-weights` | 2,450 (67) | 2,587 (87), flat |
| f487788 | 4 | timing-driven routing off | 750 (19) | 2,232 (35) |
| f487788 | 4 | off, bounding-box margin 8 | 600 (19) | 2,711 (53) |
| f487788 | 4 | present-congestion growth 0.5 | 289 (47) | 1,630 (125) |
| f487788 | 4 | history weight 2.0 | 575 (27) | 1,251 (38) |

Router1, routed from the placed netlist of f487788 seed 1 without its
clock constraints, was the first run to finish (36 minutes), which led to
the runs of section 2. The router2 congestion maps (`--router2-heatmap`) put the overuse in general
wires (H02, V02, H06, V06 and tile-local) over X 40 to 72, Y 16 to 40, in
the engine's half around the upper block RAM row. A region floorplan that
kept the engine in a box between the two upper block RAM rows was also run
with the static placer and was stopped after 20 minutes in legalization,
because the static placer ignores regions until then.

## 4. Crossings

The routed crossing check on seed 1 first failed on three counts. Every path
from `clk_engine` into the gated `matrix_clk` (2,058 arcs in the two hash
matrices) was reported as an unlisted crossing, although both clocks come
from one source through the clock gate. The capture registers of the held
buses (`cdc_handshake`) into `clk_sys` and `clk_engine`, 236 arcs, were
reported as unlisted too, because synthesis named them after the logic they
feed. And the reset bridges from `clk_sys` into five receive domains
exceeded their bound of one receive period.

The first two are gaps of the check, which now has a list of gated clocks
(`flow/gated_clocks.txt`) and finds a held-bus capture register by the held
register that drives it, provided the arc ends on a flip-flop data input.
Each addition was seen to fail: a skew allowance of 15 ns, a pair with no
path, and a held bus ending on a LUT input each fail the check. nextpnr
times the gated clock as a clock of its own and does not check the paths
between it and its source against either period, so `timing_check.py` now
bounds them by the destination period less 1 ns of skew:

```
| $glbnet$clk_engine | u_engine.matrix_clk | 10.09 | 19.00 |
| u_engine.matrix_clk | $glbnet$clk_engine | 6.41 | 19.00 |
```

With these the check fails on the reset bridges alone, six of them over
their bound:

```
| $glbnet$clk_sys | $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | reset_sync | 8 | 12.27 | 8.00 |
| $glbnet$clk_sys | $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | reset_sync | 8 | 12.45 | 8.00 |
```

Ports 2, 3 and 7 follow with 10.51, 9.97 and 8.65 ns, and the source-side
reset of port 1's pause crossing with 8.06 ns. Every other crossing is
within its bound, the largest being 4.11 ns from `clk_engine` into
`clk_sys` against 8 ns.

## 5. Cause and Fix

The congestion sits in the engine's half, where the 96 table RAMs span the
full width of two block RAM rows and their read and write data meet the
decode, forwarding and decision logic in the middle. Router2 raises its
present-congestion cost every pass, and past a few hundred overused wires
the detours it forces create more overuse than they remove. Router1 rips up
and reroutes single arcs, and it finished every seed, so the flow now uses
router1 by default.

`clk_sys` misses by a third: its paths run from a port slice at the die
edge into the egress queue and back (send done, pause), with three quarters
of the delay in routing. The fix under way is a register stage on the
egress and buffer paths, which `switch_core` alone also needs (68 MHz out of
context). `clk_engine` meets 50 MHz on every seed with 15 to 23 % margin,
less than the third the engine has alone (67 MHz).

The reset bridges into the receive domains need a bound that matches their
asynchronous assertion, or a synchronizer placed at each port slice. This
is open.

## 6. Not Checked

The netlist smoke test was not run on the routed netlist, and the crossing
check and the gated-clock bound were run on seed 1 only. The router2 runs of section 3 on netlist
f487788 were routed from placed netlists without their clock constraints
(nextpnr does not restore them with `--no-pack --no-place`), so their
routing was not driven by the 125 and 50 MHz targets. Their logs are not
kept.
