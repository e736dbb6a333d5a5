# Top-Level Testbench: Trace Path, SDRAM Reset and PAUSE Hold-Off

## 1. Setup

The top-level testbench now carries the SDRAM on its pins: `sdram_board`
with the SDRAM model, 200 ps board traces and the clock returned on
`sdram_clk_fb`. Every violation that the model counts fails the scenario,
in every scenario. The bench keeps the model's trace records from the
start of each trace scenario and matches every record read back over the
USB bridge against them, gap and fill records included.

The RTL was the trace capture and SDRAM controller of commit 493e2d5 with
the testbench of commit 2679cc3 and the SDRAM model of commit a50bde6.
`pause_holdoff` was also run with the shared buffer pool and linked egress
queues of commit aa81db8 on top of that. All runs used seed 1.
The following were run:

* the ten existing short scenarios and the four new short trace scenarios
  (`make top-tb-short`, two jobs)
* the four trace scenarios at full length (`run_top_tb.py --full`)
* `pause_holdoff` on both RTL trees, and at full length with the shared pool
* the five new planted faults of `tests/cases/top_bugs.txt`
  (`make top-tb-selfcheck` on a copy of the table that holds only them)
* `make top-icarus` with the SDRAM data pins and their enables added to the
  watched outputs, and once with the DQ enable register fed an X

## 2. Results

The outcome of each new scenario is given in the following table.

| scenario | what it checks | short | full length |
|---|---|---|---|
| trace_readout | wrapped 1,024-record ring with PRE cut at arming and a register trigger, 4,096-record ring with PRE cut by the trigger position and a pin trigger, status 5 while armed, status 2 past TRACE_KEPT, a second trigger ignored | pass, 2,364 records compared | pass, 7,435 records compared, third capture on a wrapped 4,096-record ring |
| trace_rate_64 | capture armed through a line-rate run, nothing lost, both ends of the ring compared | pass, 2,371 records, 0 lost | pass, 23,800 records in 2 ms (11.90 M/s), 0 lost, 258 refreshes |
| trace_overflow | writer held twice at full load, gap records, TRACE_LOST and TRACE_GAPS against the stored stream, efficiency while the backlog drains | pass, 1,388 lost in 2 gaps | pass, 6,150 lost in 2 gaps |
| sdram_reset | SOFT_RESET bit 1 while armed, registers cleared and settings kept, status 5 until the SDRAM is ready, a readout cut by the reset, accesses swept across the end of the reset, capture after every reset | pass, 50 resets | pass, 82 resets |
| pause_holdoff | port 3 held off by PAUSE for 2 ms, the other seven at line rate | FAIL on 493e2d5, pass with the shared pool | pass with the shared pool |

In trace_overflow the backlog drained at 94.7 to 95.2 % SDRAM efficiency
against the 70 % of the specification, in a 25 µs window after each
release. The counters are read data first and busy second at both ends, so
the figure is a floor.

```
hold 0: 694 records lost so far, backlog drained at 94.7 % SDRAM efficiency (2518 data of 2659 busy cycles)
hold 1: 1388 records lost so far, backlog drained at 95.1 % SDRAM efficiency (2531 data of 2661 busy cycles)
2813 records read back: 2 gap records for 1388 lost, TRACE_LOST 1388
```

In sdram_reset the SDRAM was ready again 106.9 and 109.6 µs after the reset
ended, and TRACE_READ answered status 5 until then. A readout of 1,000
records cut by a reset after 256 had left the bridge returned 513 records
of the model's stream and 487 fill records. Of the 36 swept register reads,
19 were answered as in reset and 17 executed, and two had their request in
the first `clk_sys` cycle after `rst_sdram_n` rose. The record at each
trigger position was produced 0.06 to 0.55 µs before the trigger took
effect.

The ten existing short scenarios pass with the SDRAM model attached, and
`make top-tb-short` ended with `14 passed, 0 failed`. With capture armed in
a line-rate run the since-arming ratio of SDRAM_DATA_CYCLES to
SDRAM_BUSY_CYCLES is 56.8 %, because the writer then issues short bursts as
records arrive. The 70 % figure applies to a backlog.

## 3. PAUSE Hold-Off

Every frame that waits for port 3 holds at least one page, counted against
the port it came in on. With W frames waiting, spread over the seven other
ports, the seven stay below their threshold T = 2 (384 − U) only while
W < 330, so the old egress queue depth of 508 cannot be reached without
pausing them. The scenario drops port 3's client to 5 % of line rate for
the hold-off. With the shared pool 180 frames were decided for port 3
during the hold-off, and its queue reached 180 frames.

On commit 493e2d5 ports 2, 4 and 5 were paused by their fixed 48-page XOFF,
because the responses waiting for port 3 hold pages counted against them.
Their offered rate fell to 0.826 to 1.245 Mpps, and every one of the seven
delivered below line rate. The queue of port 3 reached 193 frames, so the
full-queue stall of the completion queue was not reached. No frame was
lost, and the queue of port 3 was down to 2 frames 151 µs after the
release.

```
port 4 during the hold-off: offered 0.826 Mpps, delivered 0.958 Mpps, line rate 1.488 Mpps
port 3 held off: 191 frames decided for it, queue depth up to 193, pages of another port up to 46
```

With the shared pool and linked queues the seven offered 1.488 Mpps and
delivered 1.483 to 1.486 Mpps, none was paused, and port 3's queue was down
to 7 frames 129 µs after the release.

## 4. Planted Faults

Each fault of the following table was planted in a copy of one RTL file and
was caught by its scenario.

| fault | file | scenario | first error |
|---|---|---|---|
| gap count one short | trace_control.sv | trace_overflow | readout record 897 is model record 1858, expected 1857 after a gap of 693 |
| readout position not wrapped at the ring end | trace_readout.sv | trace_readout | readout record 957 not in the model's stream |
| readout refused when idle instead of when armed | trace_control.sv | trace_readout | TRACE_READ while capture is armed: status 2, expected 5 |
| refresh never falls due | sdram_controller.sv | trace_rate_64 | 0 refreshes in 20080 SDRAM clock edges, and the model's tREFI violation |
| fill record sent as a zero record | trace_link.sv | sdram_reset | readout record 513 not in the model's stream |

The Icarus run checked 137 control output bits for 200 µs after reset with
no unknown value, and failed with an X fed to the DQ output-enable
registers.

## 5. Not Run or Unchecked

* Seeds 2 and 3, and the full-length runs of the ten existing scenarios,
  were not run with the SDRAM model attached.
* The trigger position is checked against the time of the trigger, within
  the 1.3 µs of the record FIFO and 1 µs after it, and through the counts.
  A position off by one record is not seen. Record triggers (INSERT_FAIL,
  uncorrectable error) are not exercised at the top level.
* The reset that cuts a readout, and the resets of the sweep, are pulses
  forced on the register file's `soft_reset_sdram` output, because the host
  port runs one command at a time. The first reset of sdram_reset is a
  SOFT_RESET write.
* A request reaching `clk_sdram` in its first cycle after the reset cannot
  occur, because the `clk_sys` side answers as in reset until it sees the
  release. The sweep covers the first `clk_sys` cycles instead.
* trace_rate_64 reads back 512 records at each end of the ring, not all of
  them.
* The Icarus run has no host port traffic, so no record is written and the
  SDRAM data bits were never enabled in the four-state run. Only their
  enables were seen known.
* pause_holdoff runs at 64 bytes only, and the 508-frame queue depth is
  not reached, for the reason of section 3.
