# Full-device run 24: reset copy flops beside their inverter LUTs

The netlist of release run 16 (commit 4c032aa; `make synth-top` of the
release run of commit 6714077 gives the same file, byte for byte) placed and
routed on seeds 1 to 4 side by side with `flow/reset_copy_place.py` as the
pre-route script, as committed in 6714077, beside unit simulations and a
router2 run of seed 1. The placement of each seed is that of release run 16,
because the script runs after the placer.

## Cause

Seeds 2 and 4 of release run 16 and of run 23 were limited by a local
`clk_sys` reset copy whose inverter LUT, placed among the loads, was far
from the copy flop: copy 18 (egress reader 3) on seed 4 left its flop at
(10,16) for its LUT at (74,67), 5.07 ns of route, and then 4.31 ns to a load.
The script moves every flop whose output feeds nothing but one LUT that
drives eight or more LSR inputs to the nearest free legal flip-flop site
beside that LUT, or to the nearest site closer than it was (clock and
reset plan, section 3.5).

## Result

| seed | moved, left | `clk_sys` MHz | `clk_engine` MHz | `clk_sdram` MHz | router1 s | run 16 `clk_sys` |
|------|-------------|---------------|------------------|-----------------|-----------|------------------|
| 1    | 16, 24      | not routed    |                  |                 | stopped at 7,200 | not routed |
| 2    | 23, 18      | 118.68 (miss) | 59.81            | 110.80          | 4,800     | 118.16 (miss)    |
| 3    | 19, 22      | 128.24        | 66.56            | 116.28          | 3,026     | 128.85           |
| 4    | 13, 20      | 120.12 (miss) | 63.55            | 112.25          | 2,806     | 97.64 (miss)     |

Every `rgmii_rxc` is at 125.49 MHz or more, `usb_clkout` at 108.48 MHz or
more. Hold, crossings and pads were not checked on these runs; the release
run of commit 6714077 checks them on the same layouts.

Seed 1 no longer stalls: router1 was at 11,236 unrouted arcs after 5,455 s
and at 159 to 250 after 6,550 s, and the two-hour limit stopped it there
(run 16 stood at about 55,000 from the first hour on). The congestion maps of the
first five iterations of a router2 run of seed 1 put its overuse in a block of about 24 by 24 tiles around (44,60),
where the nets with the most overuse are the engine's tracker and table
pipeline (`u_engine.u_tracker`, `hit_entry`, `forward_entry`).

On seed 4 copy 18 moved from (10,16) to (80,66), beside its LUT, and the
worst `clk_sys` path is now an egress reader decision that goes from (33,84)
to a `switch_core` LUT at (86,86) and back (8.32 ns, 7.39 ns of it route),
not a reset. On seed 2 the worst path is still a reset copy: copy 10
(`rst_shared_n`) feeds two LUTs, its inverter (65 LSR loads, at (89,69)) and
the AND with `rst_engine_sys_n` for the operation FIFO (3 loads), so the
script, which takes only flops with one user, left it at (102,32): 2.71 ns
to the LUT and 4.85 ns from the LUT to a load at (12,36).

## Second rule: flops with a few LUT users

Commit 31eac20 moves a flop whose output feeds LUT inputs alone, at most
four, beside the one of them that drives the most LSR inputs. Seeds 2 and 4
were placed and routed again with it, beside release run 17, on the same
netlist (the placement is the placer's and so the same).

| seed | moved, left | `clk_sys` MHz | `clk_engine` MHz | `clk_sdram` MHz | router1 s | hold, crossings |
|------|-------------|---------------|------------------|-----------------|-----------|-----------------|
| 2    | 32, 20      | 126.31        | 59.82            | 111.59          | 4,983     | met, met (`timing_check.py`, `cdc_check.py`) |
| 4    | 20, 25      | 121.01 (miss) | 63.61            | 113.92          | 2,576     | not checked     |

On seed 2 copy 10 moved from (102,32) to (101,81), the nearest free site to
its LUT at (89,69). Seed 4 is limited by the egress reader path of the
first rule's run: a flop of egress reader 2 at (14,63), a LUT at (14,86), a
`switch_core` LUT at (81,86) and back to (18,86) (8.26 ns, 7.33 ns of it
route). Seeds 1 and 3 were not routed with the second rule.

## Seed 1 with a longer limit

Seed 1 was placed and routed once more with the first rule (the flow of
commit 6714077) and a limit of 12,600 s, beside the end of release run 17
and the CI suite. It routed in 6,540 s of wall time (router1 6,038 s; its
unrouted arcs went through the same counts as in the first run, which was
slower and was stopped at 6,567 s of router1), and `scripts/timing_check.py`
and `scripts/cdc_check.py` pass on it: every clock met with no hold
violation, every crossing within its bound.

| seed | `clk_sys` MHz | `clk_engine` MHz | `clk_sdram` MHz | `usb_clkout` MHz | least `rgmii_rxc` MHz |
|------|---------------|------------------|-----------------|------------------|-----------------------|
| 1    | 131.39        | 60.74            | 113.15          | 121.71           | 147.30                |

No bitstream was written for it (the run had no `--textcfg`). The limit of
a seed is now three hours (`PNR_TIMEOUT` in `mk/flow.mk`).

## Not run

The crossing, pad and hold checks, the bitstream and the simulations; the
release run of commit 6714077 makes them on the same netlist.
