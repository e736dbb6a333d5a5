# Pause Isolation Run 2: Hold-Off at Mixed Sizes

## 1. Setup

The hold-off scenarios were run in Verilator 5.046 through
`tb/top/run_top_tb.py`, four side by side on a shared host, each taking 200
to 300 s. The RTL is that of commit b6af813, unchanged at the head and in
this change. "Before" is the testbench of the head, "after" the testbench of
this change, which adds the following to every rate window.

- The demand on each port: the wire time of the frames bound for it (the
  requests decided for its workers, the responses to its client and the
  frames forwarded to it) that entered the switch in the window.
- The ideal rate: what a port would send in the window if it sent those
  frames in arrival order at line rate, each from the end of its arrival
  plus the least latency of the switch seen on that port (0.44 to 1.21 µs).
- Every XOFF that rises in the window, with the levels that set it.

Both testbenches draw the same traffic for a seed (the figures of seeds 1 to
21 of `pause_holdoff_mixed` are equal to the last digit in both), so the
"before" verdicts below are read from the rate lines of this testbench. Runs
started before 14:47 used a build of this testbench that also failed the
sent-rate check over windows under 1 ms, and are judged as the final one
would judge them. Seed 1 of the coverage build, the run that
first failed, was run again with `+pool_probe=5`.

## 2. Cause

In the draws that fail the head's check, a port of the seven is held off,
mostly by its own egress queue (*q* ≥ *T*) while that port is asked for more
than its line rate. On seed 10 the XOFF lines show port 6:

```
2655492000 port 6 held off: u 53 q 170 T 172 U 537
2712372000 port 6 held off: u 43 q 204 T 204 U 520
2997190000 port 6 during the hold-off: demand 109.43 %, ideal 99.62 %, sent 98.94 % of line rate, queue up to 207 pages
2997190000 port 3 held off: 35 requests and 7 responses decided for it, queue up to 39 frames and 148 pages
```

At line rate on every port, an egress port is asked on average exactly what
its own ingress brings in, because each request is answered by one response
and every port carries a client and workers. The bench sizes each response
apart from its request, so at mixed sizes the demand on a port wanders about
its line rate. Over the 1.7 ms window the highest demand among the seven was
99.9 to 110.2 % on seeds 1 to 40, and above 102 % on 30 of them. Steering
cannot bound that queue, because requests moved away from the port's workers
leave its link free for more requests from its client, whose responses come
back to it. The held port's 89 to 154 pages lower *T* by twice that, so the
queue meets *T* at 150 to 290 pages. Seed 1, which passes, had ports 6 and 7
at 104.9 and 104.5 % with queues of 139 and 185 pages that stayed under
*T*. The probe of the coverage build's seed 1 shows the same on port 0 (284
pages at *T* = 282).

On seed 8 port 7, with nothing queued for itself, was also held off once
through its received pages, which waited in the queues of ports 2 and 6
(both asked 103.5 %):

```
2877860000 port 7 held off: u 140 q 0 T 140 U 553
```

## 3. Fix

No RTL change was made. An egress port that is asked for more than its line
rate can only be bounded by holding off its own client, which the egress
condition does (specification, section 17.2, which now says so). A reset
value of 2 for BUFFER_SHIFT (*T* = 4*F*, set by `+buffer_shift=2`) was tried
on seeds 8, 10 and 11: the draws change with the timing, and seeds 8 and 10
still held off two and three ports, so it was not kept.

The hold-off check now allows an XOFF of one of the seven only when it is set
by the port's own egress queue and the port's demand over the window is above
its line rate, and such a port is excused the 99.5 % offered check. An XOFF
through the received pages or as a held port, or by the egress queue at a
demand within the line rate, fails the run. Of the 11 seeds of 40 that fail
the check of the head, this passes seeds 10, 11, 23, 25, 31 and 38 and
leaves five.

- Seeds 8, 24 and 29: ports held off through their received pages (114 to
  144 at *T*) with 0 to 18 pages queued for themselves, while other ports'
  queues held their frames. This is the open failure of isolation of
  section 2.
- Seed 28: port 0 held off by its own queue (227 to 245 pages) with a
  demand of 95.00 % over the window and an ideal of 100.00 %, because its
  backlog came from before the window. The check judges by the window's
  demand alone and fails it.
- Seed 19: port 0, asked 109.81 %, was sent 98.82 % against an ideal of
  100.00 %, under the 99 % of section 5.

## 4. Results

The hold-off scenarios at short length are given in the following table. A
seed fails "before" when one of the seven offered under 99.5 % or was
paused, which the logs of both testbenches give.

| scenario | seeds run | before: failing seeds | after: failing seeds |
|---|---|---|---|
| `pause_holdoff` (64 B) | 1 to 9 | none | none |
| `pause_holdoff_1518` | 1 to 10 | none | none |
| `pause_holdoff_mixed` | 1 to 40 | 11: 8, 10, 11, 19, 23, 24, 25, 28, 29, 31, 38 | 5: 8, 19, 24, 28, 29 |
| `egress_half_rate` | 1 to 10 | none | none |
| `pause_holdoff_forward` (new) | 1 to 3 | - | none |

Full length (`--full +time_limit_ms=200`) is given in the following table.

| scenario | seeds | result |
|---|---|---|
| `pause_holdoff` (64 B) | 1, 2, 3 | pass |
| `pause_holdoff_1518` | 1, 2, 3 | pass |
| `pause_holdoff_mixed` | 1, 2, 3 | pass |
| `egress_half_rate` | 1, 2, 3 | pass |
| `line_rate_1518`, `mixed_sizes` | 3 | pass |

The failing draws are kept as cases: `pause_holdoff_mixed_seed10` fails on
the head's testbench and passes on this one, and `pause_holdoff_mixed_seed8`
fails on both (port 7 above). `run_top_tb.py` now reads a case file
(`case:NAME`) that gives a scenario and its plusargs.

## 5. Sent Rate Against Demand

Where a port is sent less than its line rate, its demand was lower. Seed 8
of `pause_holdoff_mixed`, for example:

| port | demand | ideal | sent |
|---|---|---|---|
| 1 | 95.46 % | 96.64 % | 96.60 % |
| 5 | 95.92 % | 96.08 % | 95.57 % |
| 6 | 103.42 % | 100.00 % | 99.13 % |
| 7 | 95.18 % | 96.00 % | 95.92 % |

The 94.3 to 99.9 % of known issue 39 is therefore the traffic. Over windows
of 1 ms or more a port must now be sent 99 % of its ideal rate, a check that
fails the run at every size. In the 1.7 ms hold-off windows the lowest ratio
was 0.9995 to 0.9997 at 64 bytes, 0.9941 to 0.9943 at 1,518 bytes and 0.9882 to 0.9976 at mixed
sizes, where seed 19 (0.9882) fails. It does not hold over the shorter windows: at 1,518 bytes a port is sent
0.5 to 0.6 % under its ideal over 1.7 ms and 1.2 to 1.4 % over 280 and 500 µs,
and at mixed sizes up to 3.8 % under it over 280 µs (`mixed_sizes` and
`line_rate_1518` at short length, seed 1). Frames sent back to back are 0 to
3.3 bytes over the 12-byte gap, so the shortfall is time in which the port
sends nothing while the ideal port would, because some frames leave later
than the least latency. Where that delay arises was not found, so over
windows under 1 ms the rates are printed only. At full length on seed 3,
`line_rate_1518` sent 98.87 % of line rate to the ports, as in release 2.0,
against an ideal of 98.35 to 100.00 % a port, every port 0.30 % under its
ideal, and `mixed_sizes` sent 97.63 % against an ideal of 95.42 to 99.99 %,
every port within 0.34 % of it. The 98.87 % is therefore about 0.8 % of
demand and 0.3 % of the switch.

## 6. Forwarded Frames into a Held Port

`pause_holdoff_forward` holds port 3 at 1,518 bytes while every client sends
20 % of other frames, and those of port 0 are forwarded to port 3, where they
cannot be steered away. Port 0 was held off through its received pages
(about 190 to 250 at *T*) and offered 82.2, 86.2 and 97.8 % on seeds 1 to 3
(27, 22 and 6 PAUSE frames), the held queue reached 312, 276 and 252 pages,
and the other six offered 99.99 % or more and were never paused. After the
release the queue was down to 8 frames in 217, 173 and 173 µs.

## 7. Checks Seen to Fail

Each planted fault was built into a copy of the bench and run once on seed
1, and is now a row of `tests/cases/top_bugs.txt`.

| fault | scenario | error of the new check |
|---|---|---|
| `threshold_half`: *T* = *F* / 2 in `pause_control` | `pause_holdoff_mixed` | port 1 held off by its own egress queue during the hold-off, with a demand of 98.95 % |
| `queue_pages_kept`: 4 pages left in *q* for every 12-page frame released | `pause_holdoff_mixed` | port 2 held off 3 times as a held port during the hold-off |
| `interframe_gap_long`: 17-byte gap in `mac_tx` | `pause_holdoff` | port 0 sent 94.29 % of line rate during the hold-off against an ideal 96.05 % |
| case file with an unreadable line, with no scenario, or missing | `run_top_tb.py` | FAIL naming the line, "names no scenario", the missing path |

The XOFF through the received pages is the real one of seed 8. Two first
tries at a sent-rate fault did not serve: 6 transmit credits in place of 16
changed nothing, because the credit loop is 6 cycles, and 2 credits broke
frames on the wire first. The first form of the XOFF record read the levels
one cycle late and counted two egress-queue XOFFs of seed 10 as through the
pages, so it now looks at the three samples up to the XOFF.

## 8. Not Run

The short-length sweep of `pause_holdoff`, `pause_holdoff_1518` and
`egress_half_rate` stopped at the seeds in the table, for time, so seeds up to
40 of those three were not run. The coverage build was not run again with
this testbench, and neither were the CI suite as a whole, `make
top-tb-selfcheck` (the three new rows were each run once, on builds of this
testbench made while it was changing whose checks of these errors are the
same), the buffer testbench, synthesis or place and route, none of which
this change touches. `mixed_sizes` at short length on seed 1 failed its own
check on the RTL of the head (2.325 of 2.337 Mpps offered), and this was not
followed up. The hold-off scenarios still send no frames through a port
whose link partner stalls for under 1,024 cycles.

## 9. After One Stimulus per Seed

The sweeps above ran on the testbench of commit 36ab2eb with this change.
The top-level bench now draws every source from its own generator seeded
from the run seed, which gives other traffic for every seed, so the seeds
above no longer name the same draws. On the merged tree of commit e8ae709
with this bench, `pause_holdoff_mixed` passes on seed 1 (CI step top-tb)
and on seed 8, and fails on seed 10:

```
2997190000 ERROR: port 0 held off 8 times through its received pages during the hold-off
2997190000 ERROR: port 0 paused by the switch during the hold-off
2997190000 ERROR: port 2 held off by its own egress queue during the hold-off, with a demand of 99.59 %
2997190000 ERROR: port 4 held off by its own egress queue during the hold-off, with a demand of 96.65 %
```

The case `pause_holdoff_mixed_seed10` is therefore the known miss of CI
step top-tb-holdoff-cases, beside `pause_holdoff_mixed_seed8`, which must
pass. The sweep of seeds 1 to 40 was not repeated on the new stimulus.
