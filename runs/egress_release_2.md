# Egress Release and the Cable Pull of Seed 2: Run 2

## 1. Cause

`cable_pull` at full length on seed 2 failed on the RTL of commit b55ab9d
with two errors:

```
2669600000 ERROR: port 5 sent a frame with unknown identifier 387389207
3594470000 ERROR: port 0: 5 frames not delivered, counted drops port_down 4 reset 0 headroom 0
```

Both come from one frame, and the cable pull plays no part in it. Ports 2
and 5 had been up again for about 1 ms. The same seed passes with the
egress reader of the commit before b55ab9d.

The reader of port 5 had released a one-page frame, and that release waited
at least 102 cycles for the arbiter (from before 2,668.300 µs to the grant
at 2,669.116 µs). In that time the page walker freed two 12-page frames
granted earlier, 36 cycles each, and the arbiter granted ports 4, 3, 1 and
2 ahead of port 5, because it grants the lowest port first. Under commit
b55ab9d the reader started its next frame, a request of four rows, and held
back only its last row until the release was taken. That row waited 81
cycles (2,668.476 to 2,669.124 µs), while the first three rows went out.
`mac_tx` of port 5 has no way to pause inside a frame, so it ran dry at
byte 48 at 2,669.076 µs and sent the byte it held (0x17) 27 more times. The
identifier at bytes 54 to 57 then read 0x17171717 (387,389,207), the FCS
was good, and the request from port 0 was lost without a count.

## 2. Fix

`egress_reader` has a spare release register behind its release register.
A frame's release goes into the spare when the release before it is still
waiting, and a frame starts or is flushed only while the spare is empty.
No row of a started frame is held back, so a long release wait now delays
the start of the frame after next, which leaves a gap on the wire but
never breaks a frame. The specification (section 17.4) says so.

The switch core synthesizes to 10,499 LUT4 and 14,326 flip-flops, against
10,309 and 14,174 for commit b55ab9d (`make packet_path-synth`), and the
lane check passes.

## 3. Results

The scenarios were run at full length (`--full +time_limit_ms=200`) in
Verilator 5.046. The results are given in the following table.

| scenario | seed | commit b55ab9d | reader before b55ab9d | with the fix |
|---|---|---|---|---|
| `cable_pull` | 1 | pass (release run) | | pass |
| `cable_pull` | 2 | FAIL, as above | pass | pass |
| `cable_pull` | 3 | pass (release run) | | pass |
| `line_rate_1518` | 1 | 0.647 Mpps, FAIL | | 0.647 Mpps, FAIL |
| `line_rate_1518` | 2 | 0.648 Mpps, pass (release run) | | 0.648 Mpps, pass |
| `line_rate_1518` | 3 | 0.649 Mpps, pass (release run) | | 0.649 Mpps, pass |
| `mixed_sizes` | 1 | 2.392 of 2.394 Mpps, pass (release run) | | 2.392 of 2.394 Mpps, pass |
| `mixed_sizes` | 2 | 2.443 of 2.444 Mpps, pass (release run) | | 2.443 of 2.444 Mpps, pass |
| `mixed_sizes` | 3 | 2.370 of 2.369 Mpps, pass (release run) | | 2.370 of 2.369 Mpps, pass |

The log of `line_rate_1518` on seed 1 is the same line for line with and
without the fix, because at 1,518 bytes every release is taken long before
the next frame's last row. Its miss of the check at 0.6468 Mpps is known
issue 5.

A monitor kept outside the repository, on `mac_tx` running dry inside a
frame and on the reader's starts held by the spare, was run with the fix on
`cable_pull`, `mixed_sizes` and `line_rate_64` on seed 2 at full length.
No transmitter ran dry, the spare held a start on port 5 of `cable_pull`
for at most 64 cycles, and `line_rate_64` offered 11.906 Mpps.

The short top-level set (`make top-tb-short`, 14 scenarios), the buffer
testbench (`make buffer-tb`, 14 scenarios) and the packet path unit tests
(`make packet_path-test`) pass with the fix. The other full-length
scenarios, the Icarus run, the netlist smoke test and place and route were
not run.
