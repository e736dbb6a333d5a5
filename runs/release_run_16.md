# Release run 16: commit 4c032aa

`make release` from a clean clone of commit 4c032aa with an empty build
folder. The planted tables of the SDRAM and buffer benches ran beside it for
its first 50 minutes, and the CI suite and three top-level testbench builds
for its last 35.
The commit holds the mends of release 2.1's defects: decisions delivered
across an engine reset, MAC control frames, reset assertions no longer taken
as data, the labelled session counts with their holds, HOST_TIMEOUTS and
table write digests. The release rule is not met, and three simulation steps
failed.

## Place and route

The committed seed 1 was stopped at the two-hour limit of a seed, still in
router1 with about 55,000 arcs unrouted, a number that had stopped falling an
hour earlier.

```
seed 1: 723000 | 205967 514194 | 629 371 | 54414 | 149.81 3436.78
seed 1: 753000 | 220626 529535 | 529 471 | 55495 |  91.52 6044.93
```

| seed | `clk_sys` MHz | `clk_engine` MHz | `clk_sdram` MHz | router1 s | hold | crossings |
|------|---------------|------------------|-----------------|-----------|------|-----------|
| 1    | not routed    |                  |                 | stopped   |      |           |
| 2    | 118.16 (miss) | 57.92            | 114.77          | 4,555     | met  | met       |
| 3    | 128.85        | 67.37            | 116.67          | 3,668     | met  | met       |
| 4    | 97.64 (miss)  | 63.73            | 113.34          | 3,792     | met  | met       |

`make release-check`: committed seed 1 timing missed, crossings missed, other
seeds met 1 of 3, seeds reported 3 of 4. On seeds 2 to 4 every `rgmii_rxc`
is at 126.18 MHz or more, `usb_clkout` at 109.70 MHz or more, the 18 fabric
pad pins and the 66 delayed and 14 undelayed inputs pass. The bitstream, the
crossing and I/O self-checks and the pad check of seed 1 failed for want of
seed 1's routed netlist. Synthesis gave 47,598 LUT4, 5,003 CCU2C, 354 LUT RAM
cells, 44,607 flip-flops and 187 DP16KD; seed 3 placed 63,192 of 83,640 logic
cells (75 %). The placement of seed 3 is in `release_run_16_placement.png`.

Seeds 2 and 4 are limited by the same kind of path as seeds 2 and 4 of run 23
(`top_pnr_23.md`): a local `clk_sys` reset copy passes one LUT4 placed far from
both its flip-flop and its sinks before the LSR pins. Here it is copy 10
(`rst_shared_n`) on seed 2, with its LUT4 at (89,69), and copy 18 (the egress
reader of port 3) on seed 4, 5.07 ns from (10,16) to (74,67).

## Simulations

| step                             | result |
|----------------------------------|--------|
| top-level full length, seeds 1, 2 | 30 of 30 pass on each |
| top-level full length, seed 3     | 29 of 30, `rxc_stop` failed |
| top-level short, seeds 1, 2       | 19 of 19 pass on each |
| top-level short, seed 3           | 18 of 19, `rxc_stop` failed |
| top-level random start, seeds 1, 2 | 19 of 19 pass on each |
| top-level random start, seed 3    | 0 of 19, every scenario failed |
| engine full length, stimulus, random start, seeds 1 to 3 | pass |
| engine coverage                   | 96.6 % of 1,954 lines |
| top-level coverage                | 95.8 % of 4,747 lines |
| top-level stimulus, seed 1; Icarus four-state run | pass |
| netlist smoke, shell units, host tool in simulation | pass |

`rxc_stop` on seed 3 stopped RXC of port 2 two byte times after the end of
frame 130, so no frame was cut (`ERROR: the RXC stop cut no frame of port 2`).
The scenario took the first frame it saw under way, which can be in its last
bytes. Commit 67ac4cf takes a frame with at least 40 bytes left, as
`rx_reset` does, and `rxc_stop` then passes on seeds 1 to 5 at short length
and on seed 3 at full length.

With random start values on seed 3 every scenario fails at its first host
access: the reply is led by five bytes that the host bridge never sent
(`5d a3 a3 a3 a3`), and every later reply is shifted by them. The same
binary passes seeds 1 and 2, and release run 15 passed seed 3 on the RTL of
release 2.1. Giving the reset bridge's synchronizers a reset does not remove
it (`host_init_refused`, seed 3, the same five bytes 7.8 µs after the start).
`line_rate_64` with random start values on seed 3 fails in the same way at
commit 0c5da8a, the first commit with the reset bridge, and passes at commit
15fea2d, which has the MAC control mend and no bridge. The cause within the
bridge is not found (known issue 60).

The run took 8,613 s of wall time and `make release` exited 2.

## Not run

The planted-fault tables of the host port, counter bank,
shell, SDRAM and trace, and buffer were run on commit 624994d, whose RTL
differs from this commit's only in the engine; the engine table was run on
this RTL; the top-level table was not run.
