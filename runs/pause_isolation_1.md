# Pause Isolation Run 1: A Port Held by Its Partner

## 1. Setup

The top-level scenarios were run at full length (`--full +time_limit_ms=200`)
in Verilator 5.046 through `tb/top/run_top_tb.py`, three side by side on a
host shared with other jobs, each taking 215 to 292 s. "Before" is the RTL of
release 1.0 (commit e4836d2) with the testbench of this run, "after" is the
changed `pause_control` and `switch_core`. The new scenarios are
`pause_holdoff_1518`, `pause_holdoff_mixed` and `egress_half_rate`, and
`pause_holdoff` now keeps the held port's client at line rate, where it was
at 5 % before. In each hold-off the partner of port 3 holds the switch's
transmitter for 2 ms while every client runs at line rate with churn. In
`egress_half_rate` the partner of port 5 holds it with PAUSE for half of
every 49.152 µs at 1,518 bytes. Rates are taken over the window from 300 µs
after the hold-off starts, in wire bytes, each frame counted for its time on
the wire inside the window. A diagnosis plusarg (`+pool_probe=N`) prints the
pool counts and levels every N µs, and the probe lines below come from it.

## 2. Cause

On the RTL of release 1.0, with port 3 held at 1,518 bytes, the probe shows
the held queue at 348 to 360 pages from 1.4 ms on, *U* at 522 to 595 of 624
and *T* between 58 and 204 pages:

```
2200000000 probe: T 58 U 595 xoff 11111111 overload 10111011 | 94/24 61/48 120/24 24/360 94/24 70/24 61/12 71/24
```

Three things let the pool run short for the other seven.

- The overload level never released at 1,518 bytes. It is released at
  QUEUE_LIMIT − XON_GAP = 8 pages, but a busy port holds 12 pages for the
  frame it is sending, so five to eight ports were overloaded at every
  sample, *E* was empty for most decisions and the engine could not steer.
  `line_rate_1518` on seed 3 decided 563 of 1,009 requests PINNED_FULL, and
  `egress_half_rate` 346 of 795. Requests pinned to port 3's workers kept
  going to its queue.
- The held port's client was held off only once *q* reached *T*, near 200
  pages, and the responses to the requests it had already sent then brought
  the queue to 360 pages. These pages count against the seven ports whose
  workers sent the responses, about 50 pages each, so their own *u* of 40 to
  120 pages met a *T* of 58 to 204 and they were held off.
- In the buffer testbench (`egress_isolation`, no steering) the ports that
  feed the paused port 5 are held off at about 178 pages each, and their
  headroom pages then took *U* past *S*, so *T* fell to 0 and the three ports
  with no frame for port 5 were held off too.

## 3. Fix

All changes are in `pause_control`, with two inputs from `switch_core`
(specification, sections 17.2 and 17.3).

- A page taken under XOFF goes into the port's reserve count and a page the
  port frees leaves it first. *T* is formed from the shared pages alone, and
  a port is released only with an empty reserve, so it has its whole headroom
  at every XOFF. The argument that the buffer never overflows is unchanged.
- The overload level is also released when no frame waits in the queue
  behind the ones the reader holds.
- A port whose queue holds pages while its reader sends nothing for 1,024
  cycles is marked held until its queue empties, and a held port holds its
  client off while it is overloaded.

The added logic is eight 10-bit quiet counters, eight 7-bit reserve counts
and one 11-bit shared count, every decision registered. The compare feeding
XOFF gained one term from two flip-flops. The shared count is one cycle
behind the total, so a threshold crossing reaches XOFF in seven cycles.

## 4. Results

The top-level results are given in the following table. "Offered" is the
lowest of the seven ports that are not held, "paused" the PAUSE frames that
those seven received, and "held queue" the peak of QUEUE_PAGES of the held
port. Every run reconciled every frame with its counters and lost none. The
"before" row of `pause_holdoff` was taken with the first form of the rate
window, from 50 µs into the hold-off and counting whole frames.

| scenario | RTL | seeds | offered | paused | held queue, pages | result |
|---|---|---|---|---|---|---|
| `pause_holdoff` (64 B) | before | 1 | 99.98 % | 0 | 384 | pass |
| `pause_holdoff` (64 B) | after | 1, 2, 3 | 99.99 % | 0 | 40, 44, 42 | pass |
| `pause_holdoff_1518` | before | 1 | 81.79 % | 280 | 360 | FAIL |
| `pause_holdoff_1518` | after | 1, 2, 3 | 99.99 % | 0 | 144, 144, 156 | pass |
| `pause_holdoff_mixed` | before | 1 | 72.30 % | 520 | 344 | FAIL |
| `pause_holdoff_mixed` | after | 1, 2, 3 | 99.99 % | 0 | 142, 118, 175 | pass |
| `egress_half_rate` | before | 1 | 95.56 % | 108 | 252 | FAIL |
| `egress_half_rate` | after | 1, 2, 3 | 99.99 % | 0 | 60, 60, 72 | pass |

In `egress_half_rate` port 5 sent 52.9, 54.7 and 53.5 % of line rate on
seeds 1 to 3 and was overloaded, and its client was held off for 997 to
1,057 µs of the 2 ms window. The rate sent to the seven, checked at 99 % at
64 bytes only, was 99.62 to 99.99 % at 64 bytes, 97.99 to 99.44 % at 1,518
bytes and 94.31 to 99.94 % at mixed sizes. With large frames the work in
flight among the clients and workers of the seven moves by a few frames
over the window, and `line_rate_1518`, with no port held, sends 98.87 % of
line rate to the ports.

The line-rate scenarios on seed 3 are given in the following table.

| scenario | before | after |
|---|---|---|
| `line_rate_64` | 11.906 of 11.905 Mpps | 11.906 of 11.905 Mpps |
| `line_rate_1518` | 0.648 of 0.650 Mpps, 563 of 1,009 PINNED_FULL, 5 to 15 PAUSE frames a port | 0.650 of 0.650 Mpps, 109 of 1,007 PINNED_FULL, no PAUSE after the XON at reset |
| `mixed_sizes` | 2.349 of 2.351 Mpps | 2.399 of 2.401 Mpps |

The `mixed_sizes` margin stays at about 0.08 %, in figures printed to three
places. Its line rate differs because the frames drawn differ once decisions
do. A first
form of the fix released the overload level at QUEUE_LIMIT / 2 in place of
the frame condition, and `mixed_sizes` then offered 2.392 of 2.409 Mpps on
seed 3 (99.3 %, a failure) with clients of ports 0 and 7 held off for 118
and 64 µs. Egress pause levels of four times QUEUE_LIMIT and of *T* / 4 for
every port, tried before the held mark, held the clients of busy ports in
`mixed_sizes` (97.2 and 98.4 %) and were not kept.

The CI short list (`make top-tb-short`, 15 scenarios, seed 1) passed, 15 of
15. After comment edits and the removal of an unused count in the
testbench, the bench was built again and `line_rate_64` and
`egress_half_rate` at short length passed on it. The buffer testbench
(`make buffer-tb`) passed all 15 scenarios, now with `egress_isolation`:
417 of 416 64-byte frames and 74 of 74 1,518-byte frames between ports 4, 6
and 7, no XOFF, against 189 of 416 and 64 XOFF a port before. The packet path unit tests (`make packet_path-test`), the
lint of `switch_core` (`make packet_path-lint`) and the four-state run
(`make top-icarus`, 0 errors) passed. `incast`, `engine_hold_64` and
`engine_hold_1518` passed at full length on seed 1 with no headroom drop.

## 5. Checks Seen to Fail

The buffer testbench's pool model now keeps the reserve, and steps the page
counts one page at a time with every port's level evaluated after each page.
`threshold_eight` sends its eight frames a round one port after another for
that reason. The planted faults of `tests/cases/buffer_bugs.txt` for the new
logic were caught as given in the following table.

| fault | scenario | first error |
|---|---|---|
| headroom_one_more | headroom_exact | a two-page frame at 465 of 464 pages, 0 drops, expected 1 |
| reserve_not_kept | threshold_one | PAUSE_THRESHOLD reads 418 at 417 pages, 416 shared, expected 416 |
| held_never | egress_pause | held port 5 with 137 pages queued does not hold its client off |

`held_never` first passed: the overload and hold-off checks of
`egress_pause` never ran, because the page poller took the register bus
semaphore back in the cycle it gave it up. The poller now waits a cycle
between reads. The new top-level scenarios failed on the RTL of release 1.0
(table above).

## 6. Synthesis

`make pack-top` passed: 43,201 LUT4, 4,777 CCU2C and 40,087 flip-flops
after synthesis, and 58,211 of 83,640 logic cells (69.6 %) after packing,
against 44,090 LUT4, 4,729 CCU2C and 39,954 flip-flops in release 1.0. The
LUT4 count moves with the whole-device mapping (known issue 1). Place and
route was not run, so `clk_sys` timing of the change is unchecked.

## 7. Not Run

Seeds 1 and 2 of the line-rate scenarios, seeds 2 and 3 of `incast` and the
engine hold runs, the other full-length scenarios, line coverage, the rest
of the planted-fault table, place and route and the CI suite as a whole
were not run. The hold-off scenarios send RPC frames only. The rate sent to the seven ports is not checked at 1,518 bytes and
mixed sizes. The held mark needs 1,024 quiet cycles, so a shorter stall is
not seen, and it stays until the queue is empty.
