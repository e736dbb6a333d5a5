# Egress Release and the 1,518-Byte Line Rate: Run 1

## 1. Cause

`line_rate_1518` offered 0.647, 0.646 and 0.646 Mpps on seeds 1 to 3 of the
release RTL (commit b86b264, the same packet path as commit 2d22bff), against
a check at 0.6468, where commit 8a0cbe0 offered 0.648 on every seed. The
full-length run on seed 2 was taken apart with a monitor on the top-level
testbench, kept outside the repository, that counts over the rate window of
the scenario (2,980 µs, 372,500 `clk_sys` cycles a port):

- the idle cycles of each `mac_tx` with the next frame already queued, and
  with the queue empty,
- the gap on the transmit side after every frame that had its successor
  queued when its FCS ended, which must be 12 byte times,
- the wait of each egress reader from the return of its last row to the
  grant of its release,
- the PAUSE frames sent, the XOFF levels and the time each client was held
  off, and the pool occupancy *U* every 100 µs.

The offered frames are the client frames that ended on the wire inside the
window, and a check at 0.6468 Mpps is 1,927.5 of them. Every frame that a
client did not send was lost to the time it was held off, and that time
follows the pool. The pool fills over the first 1.2 ms of traffic, from 152
to about 570 pages, because the egress ports run dry while the queues are
short (42,300 idle cycles with an empty queue over all ports in the first
1.1 ms of the window). *T* is then near 100 pages, XOFF and XON follow each
other at every frame release, and a client is held off each time an XOFF
leaves between two frames, until the XON that follows the next frame of its
egress port. From then on every idle egress cycle, queue empty or not, ends
up as time that some client is held off.

The egress port also loses cycles with a frame queued. The reader started a
frame only after the release of the frame before had been granted.
Releases of the eight readers pass one arbiter, lowest port first, a pick
register, a free register and the page walker, which frees a page every
three cycles, 36 cycles for a 1,518-byte frame. The egress ports all send
at the rate of `clk_sys`, so two ports whose frames end within a few tens of
cycles of each other meet again at every frame. When its last row returns a
reader still holds about 60 byte times of its frame, and its next frame
needs about 22 cycles from the start to its first byte at `mac_tx`, so a
release wait beyond about 40 cycles opens the gap on the wire. Port 7 waited
up to 177 cycles.

The figures of seed 2 are given in the following table. A long gap is one
of more than 12 byte times after which the next frame was queued; the
monitor's gap histogram ends at 63, so its excess is a lower bound.

| figure | commit 8a0cbe0 | commit 2d22bff | with the fix |
|---|---|---|---|
| offered in the window | 1,930 frames, 0.6477 Mpps | 1,926 frames, 0.6463 Mpps | 1,930 frames, 0.6477 Mpps |
| clients held off, sum of eight | 81.2 µs | 155.4 µs | 87.3 µs |
| PAUSE frames sent / XOFF levels raised | 60 / 348 | 88 / 409 | 56 / 226 |
| long gaps with the next frame queued | 88 of 1,843 | 64 of 1,828 | 12 of 1,835 |
| their excess over 12 byte times | 1,705 or more | 1,600 or more | 120 |
| gaps of 63 byte times or more | 13 | 14 | 0 |
| longest release wait, port 0 / 7 | 35 / 122 cycles | 25 / 177 cycles | not in the path |
| idle with an empty queue, eight ports | 52,000 cycles | 57,141 cycles | 51,856 cycles |
| mean pool occupancy *U* | 459.6 pages | 502.9 pages | 478.5 pages |

A run of commit 2d22bff three times as long (8,980 µs window) offered 0.646
Mpps as well. After the pool had filled, the clients were held off 0 to
1.2 % of each millisecond, the egress ports were idle with an empty queue
0.22 to 0.45 % and with a frame queued 0.02 to 0.04 % of the time, and 266
PAUSE frames were sent. The rate at 1,518 bytes is therefore a balance of
the egress idle time against the pool, and its margin over the check is a
few frames in 1,930.

## 2. Commit

The first-parent commits between 8a0cbe0 and 2d22bff that touch `rtl/` were
run on seed 2 with the testbench of each commit. The results are given in
the following table.

| commit | change | seed 2 |
|---|---|---|
| 8a0cbe0 | | 0.6477 Mpps, pass |
| a00d9a6 | local `clk_sys` reset copies (f640422) | 0.6460 Mpps, fail |
| 92f159a | host slices, receive MAC flags | 0.6463 Mpps, fail |
| 3265870 | SDRAM early CAS decision | 0.6463 Mpps, fail |
| a6804ba | port slice decisions registered ahead | 0.6463 Mpps, fail |
| 2d22bff | | 0.6463 Mpps, fail |

Commits 92f159a to 2d22bff give the same figure for every port, so seed 2
moved at commit f640422. That commit changes no packet-path logic: every
load of `rst_sys_n` now leaves reset one `clk_sys` cycle after the root, so
the switch runs one cycle later against the testbench's traffic. The egress
figures per frame are those of commit 8a0cbe0 (long gaps, release waits,
idle cycles with a frame queued), and the difference lies in when the
XOFF levels meet the frame boundaries, 162.8 µs of holding off against 81.2.
A shift of one cycle moves the rate by more than the margin, which is why
putting back single changes of attempt 4 did not bring seed 2 back.

## 3. Fix

`egress_reader` starts its next frame as soon as the last row of the frame
before has returned, while that frame's release still waits for the
arbiter, and holds back only the new frame's last row until the release is
taken, because that row's return loads the release register again. The hold
is decided from two flops of the reader (`at_last`, which replaces the row
compare behind `rd_last`, and `release_valid`), so the request to the read
slot gains no logic level and no signal from another unit. The
specification (section 17.4) says so.

With the fix, every gap after which the next frame was queued is 12 byte
times except 12 frames that entered an empty queue at the frame boundary,
and the clients of seed 2 were held off 87.3 µs.

## 4. Results

The scenarios were run at full length (`--full +time_limit_ms=200`) in
Verilator 5.046 on commit 2d22bff with the egress reader change of section
3 applied, the change committed with this record. The
figures are given in the following table with those of the release run.

| scenario | seed | release run, commit b86b264 | with the fix |
|---|---|---|---|
| `line_rate_1518` | 1 | 0.647 Mpps, pass | 0.648 Mpps, pass |
| `line_rate_1518` | 2 | 0.646 Mpps, FAIL | 0.648 Mpps, pass |
| `line_rate_1518` | 3 | 0.646 Mpps, FAIL | 0.647 Mpps, pass |
| `mixed_sizes` | 1 | 2.372 of 2.375 Mpps, pass | 2.328 of 2.332 Mpps, pass |
| `mixed_sizes` | 2 | 2.429 of 2.430 Mpps, pass | 2.456 of 2.458 Mpps, pass |
| `mixed_sizes` | 3 | 2.390 of 2.391 Mpps, pass | 2.391 of 2.393 Mpps, pass |

The line rate at 1,518 bytes is 0.650 Mpps and the check is at 0.6468. The
mixed-size line rate is that of the sizes sent in the window, which differ
between the two RTLs because the traffic follows the switch's timing.
