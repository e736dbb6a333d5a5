# Release run 17: commit 6714077

`make release` from a clean clone of commit 6714077 with an empty build
folder. Beside it ran the place and route runs of `runs/top_pnr_24.md` and
its follow-up, the top-level planted-fault table and, for its last 40
minutes, the CI suite. The RTL is that of commit 4c032aa (release run 16),
and synthesis gave the same netlist, byte for byte. Against run 16 the flow
moves each reset copy flop beside its inverter LUT before routing
(`flow/reset_copy_place.py`, first rule: flops with one user), and the
top-level bench is built with `--x-initial-edge`. The release rule is not
met, and `make release` exited 2 after 8,290 s.

## Place and route

Seeds 1 and 2 were stopped at the two-hour limit of a seed, both still
falling in router1: seed 1 at 10,274 unrouted arcs after 6,554 s of
router1, seed 2 at 10,397 after 6,477 s. On the same layouts with less
beside them, seed 2 had routed in 4,800 s of router1 (`runs/top_pnr_24.md`)
and seed 1 reached 159 to 250 arcs at 6,550 s.

| seed | moved, left | `clk_sys` MHz | `clk_engine` MHz | `clk_sdram` MHz | router1 s | hold | crossings |
|------|-------------|---------------|------------------|-----------------|-----------|------|-----------|
| 1    | 16, 24      | not routed    |                  |                 | stopped   |      |           |
| 2    | 23, 18      | not routed    |                  |                 | stopped   |      |           |
| 3    | 19, 22      | 128.24        | 66.56            | 116.28          | 3,026 (in run 24) | met | met |
| 4    | 13, 20      | 120.12 (miss) | 63.55            | 112.25          | 2,806 (in run 24) | met | met |

Seeds 3 and 4 gave the same figures as in run 24, on the same placement.
`make release-check`: committed seed 1 timing missed, crossings missed, other
seeds met 1 of 3, seeds reported 2 of 4. On seeds 3 and 4 every `rgmii_rxc`
is at 125.49 MHz or more and `usb_clkout` at 108.48 MHz or more, the 18
fabric pad pins and the 66 delayed and 14 undelayed inputs pass. The
crossing and I/O self-checks, the I/O check and the bitstream failed for
want of seed 1's routed netlist. Seed 3's placement is that of release run
16, whose picture is `release_run_16_placement.png`.

Seed 4 is no longer limited by a reset copy: copy 18 moved from (10,16) to
(80,66), beside its LUT at (74,67), and the worst `clk_sys` path goes from an
egress reader flop at (11,69) to (33,84), to a `switch_core` LUT at (86,86)
and back to (33,84) (8.32 ns, 7.39 ns of it route).

## Simulations

| step                             | result |
|----------------------------------|--------|
| top-level full length, seed 3     | 30 of 30 pass |
| top-level full length, seeds 1, 2 | 29 of 30 each, `pause_holdoff_mixed` failed |
| top-level short, seeds 1 to 3     | 19 of 19 pass on each |
| top-level random start, seeds 1 to 3 | 19 of 19 pass on each, stimulus equal to the short run |
| engine full length, stimulus, random start, seeds 1 to 3 | pass |
| engine coverage                   | 96.6 % of 1,954 lines |
| top-level coverage                | 95.8 % of 4,747 lines; the step failed on `pause_holdoff_mixed` |
| top-level stimulus, seed 1        | 5 digests equal; `pause_holdoff_mixed` failed in all three builds |
| Icarus four-state run, netlist smoke, shell units, host tool in simulation, lane check self-check | pass |

Random start values on seed 3, on which every scenario of run 16 failed,
pass on every scenario of the short list.

Every failed run is `pause_holdoff_mixed`, with the open isolation failure
of README known issue 42. On seed 1, at short and full length and in the
coverage build, ports 4 and 5 are each held off once through their received
pages during the hold-off. On seed 2 at full length, port 2 is held off by
its own egress queue at a window demand of 98.79 % of its line rate. Both
seeds passed this scenario in run 16. The bench change moves the traffic's
timing: with `--x-initial-edge` the resets act at time zero rather than at
the first clock edge. No RTL changed.

## Not run

The planted-fault tables ran beside this run: the top-level table on commit
873f59f (this RTL and bench) caught 19 of 20, and `rest_skipped` survived
(known issue 49). The other tables were last run on commit 624994d (host,
counter bank, shell, SDRAM and trace, buffer) and on the RTL of 4c032aa
(engine).
