# Top-Level Testbench: Full-Length Line-Rate Runs, Run 3

## 1. Setup

The line-rate scenarios were run at full length (`+full +time_limit_ms=200`,
as `make top-tb-full` runs them) in Verilator 5.046 through
`tb/top/run_top_tb.py`, with the registers at their reset values. The RTL is
that of commit aa81db8, which holds the shared buffer pool of 1,024
pages, the linked egress queues and the credited transmit interface
(specification, sections 17.2 to 17.4). `line_rate_1518`, `line_rate_64`,
`mixed_sizes` and `incast` ran on seeds 1, 2 and 3, and the other twelve
scenarios of `make top-tb-full` on seed 1. At most two runs went side by side,
on a host shared with other jobs, and each took 1.5 to 3.5 minutes.

`mixed_sizes` now has a rate check of its own. Its line rate is that of the
mean size on the wire of the frames that started in the measured window, and
the offered rate must reach 99.5 % of it, as in the fixed-size runs.

## 2. Cause

`line_rate_1518` failed on commit 3ba9d22 with the clients held back by
PAUSE. Diagnostic runs on that commit, seed 1, with the testbench's diagnosis
plusargs for the per-port thresholds and a plusarg added for QUEUE_LIMIT in a
copy of the testbench, gave the following offered rates against 0.650 Mpps.

| XOFF / XON pages a port | QUEUE_LIMIT, frames | offered Mpps | client paused a port |
|-------------------------|--------------------:|-------------:|---------------------:|
| 48 / 32 (reset values)  | 64                  | 0.556        | 381 to 550 µs        |
| 64 / 48                 | 64                  | 0.599        | 146 to 356 µs        |
| 96 / 80                 | 64                  | 0.633        | 21 to 134 µs         |
| 48 / 32                 | 2                   | 0.585        | 274 to 463 µs        |
| 48 / 32                 | 4                   | 0.554        | 385 to 557 µs        |
| 96 / 80                 | 4                   | 0.650        | 0 to 3.5 µs          |
| 80 / 64                 | 2                   | 0.650        | 0 to 3.6 µs          |

Every egress port carries its workers' requests and its own client's
responses, which together equal its ingress, so its queue wanders up and
down, and any time an egress port stands idle is lost for good. The engine
steers new requests away from an overloaded port, but an overload limit of 64
frames is more than the buffer holds at 1,518 bytes, so it never acted. With
48 pages a port below XOFF, the clients were held as soon as the queues
wandered by four frames. The run reaches line rate only with both a low
overload limit and about 80 pages or more a port below XOFF, which a static
split of 768 pages cannot give with the headroom of DR-1. The fix is the
shared pool of 1,024 pages (73 pages a port with eight equal ports) and an
overload limit in pages (design review R3-2 and R3-3).

## 3. Results

The results of the line-rate scenarios are given in the following table. A
drop is a frame not delivered, and every drop was matched to its counter.
None of these runs dropped a frame past the headroom.

| scenario       | seed | offered / target Mpps | delivered | drops | PAUSE frames sent beyond the XON after reset | result |
|----------------|-----:|----------------------:|----------:|------:|---------------------------------------------:|--------|
| line_rate_1518 | 1    | 0.648 / 0.650         | 2,014     | 0     | 104                                          | pass   |
| line_rate_1518 | 2    | 0.648 / 0.650         | 2,010     | 0     | 72                                           | pass   |
| line_rate_1518 | 3    | 0.648 / 0.650         | 2,012     | 0     | 62                                           | pass   |
| line_rate_64   | 1    | 11.907 / 11.905       | 23,910    | 0     | 0                                            | pass   |
| line_rate_64   | 2    | 11.907 / 11.905       | 23,936    | 0     | 0                                            | pass   |
| line_rate_64   | 3    | 11.907 / 11.905       | 23,928    | 0     | 0                                            | pass   |
| mixed_sizes    | 1    | 2.376 / 2.376         | 7,139     | 0     | 0                                            | pass   |
| mixed_sizes    | 2    | 2.399 / 2.398         | 7,305     | 0     | 0                                            | pass   |
| mixed_sizes    | 3    | 2.440 / 2.438         | 7,296     | 0     | 0                                            | pass   |
| incast         | 1    | no rate target        | 7,584     | 0     | 2,102                                        | pass   |
| incast         | 2    | no rate target        | 7,612     | 0     | 2,100                                        | pass   |
| incast         | 3    | no rate target        | 7,588     | 0     | 2,108                                        | pass   |

At 1,518 bytes the clients were held off for at most 30, 65 and 62 µs a port
on seeds 1, 2 and 3, which takes 0.3 % off the offered rate. In `incast`
every worker is on port 0, and its own client is held off for the whole run
(2,070 to 2,077 µs) because port 0's queue stays above the threshold, while
the other clients are paused and released as the pool fills.

The other twelve scenarios passed on seed 1, among them the four engine hold
runs, in which the clients obey PAUSE and no frame is dropped past the
headroom (DR-1).

| scenario         | delivered | not delivered | headroom drops | result |
|------------------|----------:|--------------:|---------------:|--------|
| errored          | 6,467     | 0             | 0              | pass   |
| pause_stall      | 2,937     | 0             | 0              | pass   |
| engine_hold_64   | 14,352    | 24            | 0              | pass   |
| engine_hold_65   | 14,232    | 26            | 0              | pass   |
| engine_hold_129  | 8,485     | 18            | 0              | pass   |
| engine_hold_1518 | 837       | 18            | 0              | pass   |
| rxc_stop         | 2,892     | 6             | 0              | pass   |
| sys_reset        | 2,408     | 0             | 0              | pass   |
| engine_reset     | 16,755    | 9             | 0              | pass   |
| worker_loss      | 3,895     | 44            | 0              | pass   |
| rx_reset         | 3,753     | 0             | 0              | pass   |
| cable_pull       | 4,657     | 45            | 0              | pass   |

The summary lines of the runner were `16 passed, 0 failed` for seed 1 and
`4 passed, 0 failed` for seeds 2 and 3.

## 4. Overload Limit

The first runs of the new RTL had QUEUE_LIMIT at 48 pages. `line_rate_1518`
and `line_rate_64` passed on seeds 1 to 3, but `mixed_sizes` offered 2.387
Mpps against 2.416 on seed 2 (98.8 %). In that run the queue of port 5 held
180 to 270 pages for the last 0.5 ms, with the port overloaded throughout,
and port 5's client was held off for 205 µs. In `mixed_sizes` the even ports
forward their other frames to the odd ports, which the engine cannot steer,
so with the responses to its own client an odd port's egress is loaded to its
line rate by traffic that no overload level can move. A limit of 24 pages
steers requests away two frames earlier. With 24 pages seed 2 offered 2.400
Mpps against 2.400, and seeds 4 and 5 passed with both limits. The reset
value is 24 pages.

## 5. A Port Held by Its Partner

Design review R3-1 holds one port with its partner's PAUSE for 2 ms. That
scenario is not in the testbench yet, so it was run once outside the suite
from a copy of the testbench, with port 7 held from 0.1 ms after bring-up
at 1,518 bytes, seed 1. No frame was lost, and port 7's client was held off
for 1,779 µs, but the other ports offered 81 to 99 % of line rate, with the
clients of ports 3, 5 and 6 held off for 176 to 379 µs.

| port | offered Mpps (line 0.0813) | client held off |
|-----:|---------------------------:|----------------:|
| 0    | 0.0800                     | 27 µs           |
| 1    | 0.0805                     | 18 µs           |
| 2    | 0.0795                     | 38 µs           |
| 3    | 0.0715                     | 239 µs          |
| 4    | 0.0805                     | 16 µs           |
| 5    | 0.0660                     | 379 µs          |
| 6    | 0.0740                     | 176 µs          |
| 7    | 0.0090                     | 1,779 µs        |

A probe of the pool in the same run showed why. Port 7's client is held off
when port 7's queue reaches *T*, at 180 pages, and the responses to the
requests it had already sent, with the requests queued for port 7's own
workers, bring the queue to 324 pages, where it stays. The other ports hold
49 to 110 pages each for their queued frames, so *U* sits at 550 to 594 of
624 pages and *T* at 60 to 190, and the other ports are held off whenever
their received or queued pages meet it. A second try that holds a port off
when its queue reaches *T* / 2 gave 84 to 99 % and was not kept. The probe
also showed that with QUEUE_LIMIT at 24 pages every port is reported
overloaded much of the time at 1,518 bytes, so the engine can rarely steer.
The finding stays open.

## 6. Not Checked

Only seed 1 of the twelve other scenarios was run at full length on this
RTL. The scenario with an egress port at half rate (design review R3-2) is
not in the testbench. Line coverage was not measured.
