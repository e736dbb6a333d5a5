# Full-device run 23: reset bridges, decision delivery and MAC control frames

Commit 624994d, from a clean clone with an empty build folder:
`make release-pnr` (synthesis and seeds 1 to 4 side by side) and then
`make release-check`. The RTL is that of release 2.1 with the reset
bridges, the engine and SDRAM soft resets asserted on their own clock, the
decision FIFO on the hard engine reset with its reset mark, the station
address crossing of every port, the HOST_TIMEOUTS and table write digest
mends. The engine's table protocol is still that of release 2.1. The run was
made to see what the shell changes do to the layout before the release run.

## Result

`make release-check`: committed seed 1 timing met, crossings met, other seeds
met 2 of 3, seeds reported 4 of 4 (exit 0). No seed has a hold violation,
and every crossing of every seed is within its bound.

| seed | `clk_sys` MHz | `clk_engine` MHz | `clk_sdram` MHz | router1 s |
|------|---------------|------------------|-----------------|-----------|
| 1    | 136.04        | 62.81            | 135.35          | 2,254     |
| 2    | 125.58        | 65.75            | 133.89          | 4,708     |
| 3    | 137.38        | 55.12            | 127.05          | 3,291     |
| 4    | 106.10 (miss) | 60.84            | 109.12          | 2,262     |

Every `rgmii_rxc` is at 132.75 MHz or more against 125, and `usb_clkout` at
104.78 MHz or more against 60. Synthesis gave 47,375 LUT4, 4,971 CCU2C, 354
LUT RAM cells, 44,598 flip-flops and 187 DP16KD, against 46,630 LUT4 and
43,194 flip-flops in release 2.1. The flip-flops come mostly from the
station address crossings (about 100 a port) and the reset bridges.

## Limiting path of seeds 2 and 4

Both seeds are limited by the same reset copy, not by a path the changes
added. Copy 15 (`rst_unit_n[RESET_EGRESS]`, the egress reader of port 0)
leaves `g_sys_local[15]` at (12,36) or (14,57) and passes one LUT4 placed at
(60,91) or (62,91) on its way to the LSR of the reader's `tx_data` flip-flops
at (14,56) or (4,74).

```
seed 4: 0.40 clk-to-q, 4.76 route (12,36) -> (62,91), 0.18 LUT4, 3.81 route (62,91) -> (14,56), 0.29 setup = 9.43 ns
seed 2: 0.40 clk-to-q, 3.83 route (14,57) -> (60,91), 0.18 LUT4, 3.27 route (60,91) -> (4,74),  0.29 setup = 7.96 ns
```

The LUT4 sits near the middle of the die, far from both ends. The copy, its
flip-flops and the egress reader are the same RTL as in release 2.1. A copy
whose flip-flop drives the LSR pins without a LUT, or a second copy for the
reader's far sinks, would remove the path (known issue 1).

## Not run

Bitstream, I/O check and the simulations of a release were not run for this
commit; the release run of the next commit makes them.
