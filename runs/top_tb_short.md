# Top-Level Testbench: Short Scenarios, Planted Faults, Coverage and Icarus

## 1. Setup

`rpc_switch_top` was simulated in Verilator 5.046 from its pins, with the
behavioral SRAM, clock gate and divider views, the ECP5 primitive models and
eight RGMII PHY models. Every PHY model drives its RXC at an offset drawn
within ±80 ppm plus a random drift, bounded at ±100 ppm, and the oscillator
and the USB bridge clock drift as well. The PHYs act as clients on their own
port and as the eight workers of that port. Worker addresses, port settings
and soft resets go through the USB bridge model and the host port.

The engine's ports were probed at every `clk_engine` edge and fed to the
reference model through DPI. Decisions, host responses and trace records
were compared with the model's as ordered streams, and `op_ready`,
`hreq_ready` and `running` cycle by cycle. Every frame out of the switch was
checked byte for byte against the frame sent and the decision taken for it,
and the per-port counters were read through the host port at the end and
reconciled with the frames sent, delivered and dropped.

The short set was run with `make top-tb-short` and with the runner on all
fifteen scenarios, seed 1, on the RTL of this checkout, and again with
seed 2. Seed 2 gave the same three faults and no other failure, except that
the frame lost after an RXC restart fell in worker_loss instead of rxc_stop.

## 2. Results

The scenarios and their outcomes are given in the following table.

| scenario         | traffic                                                        | result |
|------------------|----------------------------------------------------------------|--------|
| line_rate_64     | 64 bytes, every port at line rate, 10 % session churn, 200 µs  | pass   |
| line_rate_1518   | 1,518 bytes, every port at line rate, 300 µs                   | FAIL   |
| mixed_sizes      | 64 to 1,518 bytes, 5 % other frames                            | pass   |
| errored          | 12 % bad FCS, runts and RX_ER, 10 % other frames, 70 % load    | pass   |
| pause_stall      | ports 1 and 5 hold the switch's transmitter with PAUSE         | pass   |
| engine_hold_64   | line rate, engine held by two soft resets                      | pass   |
| engine_hold_65   | as above, 65 bytes                                             | pass   |
| engine_hold_129  | as above, 129 bytes                                            | pass   |
| engine_hold_1518 | as above, 1,518 bytes                                          | pass   |
| incast           | every worker on port 0, every client at line rate              | pass   |
| rxc_stop         | RXC of port 2 stopped for 100 µs in a frame                    | FAIL   |
| sys_reset        | `clk_sys` soft reset while a client is paused                  | FAIL   |
| engine_reset     | engine soft reset at line rate                                 | pass   |
| worker_loss      | port 5 link down in-band, port 6 RXC stopped                   | pass   |
| rx_reset         | receive domain of port 3 reset through SOFT_RESET in a frame   | pass   |

`make top-tb-short` runs nine of these (line_rate_64, errored, pause_stall,
engine_hold_129, rxc_stop, sys_reset, engine_reset, worker_loss, rx_reset)
and ended with the following line and a non-zero exit.

```
7 passed, 2 failed
```

The decision and trace streams of the RTL run two cycles after the model's,
and the host responses five. The first operation after an engine reset was
taken in cycle 8,192, the slot 0 cycle of frame 0. That request was dropped
with cause NO_WORKER in agreement with the model, because the applied port
levels start down after the reset and the port events raise them one port a
frame from frame 0 on. The request taken in frame 0 is therefore always
dropped, counted and traced, and those of the next seven frames are spread
over the ports raised so far. Workers were marked down
1.6 to 10.4 µs after the in-band link loss and 16.2 to 16.3 µs after the RXC
stop, against the 1 ms limit.

## 3. Failures

Three scenarios fail, each on a fault of the design that the checks found.

### 3.1 Frame Lost Uncounted After RXC Returns

The frame that a PHY starts in the first byte time after its RXC returns is
lost, and no counter records it. In rxc_stop, RXC of port 2 stopped at about
460.5 µs in frame 153 (byte 1,005 of 1,229), which was counted as cut. When
the clock returned at 560.535 µs, frame 155 (a response) went onto the wire
at once and was neither delivered nor counted.

```
560535000 PHY 2: RXC stopped in frame 153 at byte 1005 of 1229
ERROR: port 2: 85 frames on the wire, 84 counted by the MAC (good, FCS, runt, cut)
ERROR: port 2: 1 frames not delivered, counted drops port_down 0 reset 0 headroom 0
```

The receive domain is still held in clock-loss reset for about 100 ns after
the clock returns (clock-alive divider, synchronizer, reset release). The
preamble falls into that reset, and `mac_rx` then sees RX_DV high without a
preamble and discards the rest in S_DISCARD without counting it. The
architecture counts every frame cut short by clock loss. A fix is to count a
frame entered in S_DISCARD from S_IDLE as cut. The full-length worker_loss
run shows the same loss on port 6. With the PHY held idle for 250 byte times
after the restart (`+restart_quiet=250`) the loss is gone, which confirms the
cause. The check was not eased.

### 3.2 Client Left Paused After a `clk_sys` Reset

A client that the switch has paused stays paused after a `clk_sys` reset for
the rest of its 0xFFFF quanta (33.5 ms), because no XON follows the reset.

```
529322000 PHY 3: PAUSE received, quanta ffff
529435000 clk_sys reset while port 3 is paused until 34083.2 us
ERROR: port 3: 3 frames never left the client after the drain, client paused until 34083.2 us
```

The reset clears `sent_xoff_q` in `mac_tx` and the page counts in
`pause_control`, so `pause_xoff` and `sent_xoff_q` are both low after it and
no PAUSE with quanta 0 is sent. Port 3 sent nothing for the remaining 1 ms
of the run. A fix is for `mac_tx` to send one XON after its reset. The
scenario waits for a paused client before it resets, so the failure
reproduces on every seed. An earlier full-length run without that wait hit
the same case on port 4 by chance.

### 3.3 Clients Held Back at 1,518 Bytes

With every port at line rate with 1,518-byte frames, the switch pauses its
clients for 11 to 16 % of the run, and the eight ports offer 0.604 Mpps over
the short run and 0.568 Mpps over the full run against a line rate of
0.650 Mpps. Every frame is delivered and nothing is dropped. At 64 bytes the
same traffic runs at 11.905 Mpps with no pause at all.

```
700435000 offered 0.604 Mpps on eight ports, line rate 0.650 Mpps
ERROR: offered 0.604 Mpps, below line rate 0.650 Mpps: the switch held its clients back
port 5: good 27 delivered 27 missing 0 ... | out 27 pause in 6 out 0, paused 66.1 us
```

Each port's egress carries the requests for its eight workers and the
responses for its own client, so with every ingress at line rate an egress
port is over line rate whenever the worker choice favours it, and the excess
can only drain by pausing someone. Below XOFF a port has 48 pages, which is
four 1,518-byte frames, so such a backlog crosses XOFF within a few frames.
The same run with XOFF at 80 pages and XON at 60 (`+xoff=80 +xon=60`, which
overcommits the buffer and serves only to test the cause) offered 0.657 Mpps
with no pause. The XOFF threshold follows from the pause headroom of the
design review, so this is a limit of the buffer plan rather than a coding
fault. It needs a decision on what a line-rate run at 1,518 bytes must show.

## 4. Planted Faults

The checks were seen to fail on three faulty copies of the RTL, built and run
by `make top-tb-selfcheck` from the table in tests/cases/top_bugs.txt.

| fault             | change                                             | caught by                                  |
|-------------------|----------------------------------------------------|--------------------------------------------|
| udp_checksum_kept | rewriter leaves the low UDP checksum byte          | frame compare, byte 41 5b/00               |
| tie_to_second     | two-choice takes the second worker on a tie        | decision mismatch with the model           |
| fcs_count_as_runt | FCS error counter takes the runt status instead    | port 0: 100 frames on the wire, 95 counted |

During bring-up the frame checks also caught two faults of the testbench
itself (responses echoing the original tag instead of the switch's, and a
lost cycle stamp in the stream queues), which were fixed in the testbench.

## 5. Line Coverage

`make top-tb-coverage` ran the fourteen scenarios at short length with
`--coverage-line`. The RTL reached 92.6 % of its 2,810 lines, above the 90 %
target, with the failing scenarios included. The files below 90 % are given
in the following table.

| file                      | lines | hit | percent |
|---------------------------|------:|----:|--------:|
| engine/secded_decode.sv   | 13    | 0   | 0.0     |
| engine/secded_encode.sv   | 13    | 0   | 0.0     |
| engine/engine_regs.sv     | 67    | 40  | 59.7    |
| engine/stash.sv           | 43    | 32  | 74.4    |
| host/host_bridge.sv       | 130   | 102 | 78.5    |
| host/engine_link.sv       | 27    | 24  | 88.9    |
| shell/mac_rx.sv           | 115   | 103 | 89.6    |

No traffic of this bench fills the stash or injects a bit error, and the host
issues no table access, trace readout or malformed command. Every table read
passes through the two SECDED modules, but their counted lines are constant
functions that Verilator folds at elaboration, so they are never hit at run
time.

## 6. Icarus

`make top-icarus` could not run. Icarus 13 stops on the named assignment
pattern of a packed structure in rtl/host/host_bridge.sv line 132
(`assign eng_req = '{ table_access : ..., }`). With that line rewritten in a
scratch copy, it aborts with an internal assertion (elab_expr.cc:2677) on
rtl/engine/dispatch_engine.sv lines 296 to 300, member selects of an element
of the unpacked array `op_q` in port connections (`op_q[6].tag.worker`). The
four-state check of the control outputs after reset was therefore not made.

## 7. Not Checked

Trace readout from the SDRAM is not checked, since the trace unit is not
built. The trace records are compared at the engine's port only. Responses of
one session from one port with one tag cannot be told apart at the engine,
so a decision gives a credit to that class and the first such frame out takes
it. The `clk_sys` reset scenario excuses frames sent from 30 µs before to
60 µs after the reset, and widens every counter comparison of a port by
their number. The RGMII receive timing is ideal in the models, so the I/O
budget is not checked here.
