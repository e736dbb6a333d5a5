# Buffer Testbench Run 1

## 1. Setup

`make buffer-tb` builds `tb/shell/buffer_tb.sv` with Verilator 5.046 and runs
each scenario alone, seed 1, three at a time. The bench drives `switch_core`
through its ports. Each transmit side has a `port_tx_fifo` and a model of
`mac_tx` that samples the first byte in the last cycle of the gap and sends
eight preamble bytes, so an egress port can be measured at line rate. Each
receive side has a link partner with a 2 KB receive FIFO that sends at line
rate and obeys PAUSE with a set lag. A partner with the lag of the DR-1
budget (3,538 byte times) starts no frame that would end later than that
after XOFF, so it sends for exactly the headroom time. The engine model
decides in order, at least 40 cycles after an operation and at most once in
10 cycles, and in `egress_steering` it sends a request for an overloaded port
to another port, as the engine spills to the workers of other ports.

The threshold scenarios read PAGES_IN_USE, QUEUE_PAGES and PAUSE_THRESHOLD
after every frame and every release and compare each pause level with the
rule of the specification (section 17.2), hysteresis included. Every
scenario ends with the traffic drained and checks that every page has
returned, that every frame a partner finished was either sent or counted as
a drop on its ingress port, that each egress port sent its frames in the
order they were decided, and that no decision waited more than 16 cycles.

"After" is the shared pool RTL of commit aa81db8, with the
1,024-page buffer, the linked egress queues and the credited transmit
interface. "Before" is the RTL of commit 3ba9d22, run with a copy of the
bench whose MAC model drives `tx_ready` in place of the transmit FIFOs. The
copy is not kept.

## 2. Result

The results per scenario are given in the following table.

| scenario          | checks | before (3ba9d22) | after | checked |
|-------------------|-------:|------------------|-------|-----------------|
| registers         | 56     | fail             | pass  | reset values, read-back, SHARED_PAGES and PAUSE_THRESHOLD |
| register_limits   | 32,848 | fail             | pass  | per-port threshold offsets read 0, BUFFER_SHIFT above 3 acts as 3, HEADROOM_PAGES is bounded and held while pages are in use (R3-4) |
| threshold_one     | 79,559 | fail             | pass  | one port alone, XOFF and XON at 416 and 410 pages, at 312 and 304, 500 and 496, 555 and 552 with BUFFER_SHIFT 0, 2 and 3, XON at 402 with XON_GAP 40 |
| threshold_eight   | 12,868 | fail             | pass  | eight equal ports, XOFF at 74 pages each and XON at 72 or 73 |
| threshold_mixed   | 15,395 | fail             | pass  | frames of 64 to 1,518 bytes on random ports, three settings |
| headroom_exact    | 47,940 | fail             | pass  | 48 and 64 pages taken after XOFF, the next frame dropped in DROP_HEADROOM, a two-page frame one page short dropped whole |
| incast_headroom   | 9,232  | fail             | pass  | all ports to port 0 at 133, 64 and 1,518 bytes for exactly the headroom time after XOFF, no drop, peak 890 pages |
| incast_overrun    | 8,030  | fail             | pass  | as above with port 3 at twice the headroom time and port 5 ignoring PAUSE, which alone drop (40 and 130 at 133 bytes, 87 and 355 at 64 bytes) |
| egress_pause      | 3,632  | fail             | pass  | port 5 paused with 796 frames waiting, none undecided, no decision held, overload raised, nothing dropped |
| egress_isolation  | 5,954  | pass             | fail  | ports with no frame for the paused port keep their rate and get no XOFF |
| egress_steering   | 7,900  | fail             | pass  | the same with requests steered away from the overloaded port |
| overload_long     | 392    | fail             | pass  | 1,518-byte frames to a half-rate port raise its overload (R3-2) |
| transmit_rate     | 9,068  | pass             | pass  | every port forwards to the next at line rate, 64 and 1,518 bytes |
| order_mixed       | 4,032  | pass             | pass  | 2,000 frames of mixed sizes, random egress ports, egress pauses of up to 40,000 cycles |
| sys_reset         | 1,434  | fail             | pass  | `clk_sys` reset in mid-traffic, a frame and a register write in the first cycle after it |

Before, the scenarios fail on the registers at 0x0010 to 0x0014, which did
not exist, and on the fixed per-port thresholds (XOFF at 48 pages). Incast at
64 bytes and the paused port fail because the 512-entry descriptor queue
fills and holds back every decision behind it. A decision waited 157 cycles
under incast and 33,777 cycles with port 5 paused, and 159 received frames
were left undecided. At 1,518 bytes the queue never holds more than 64
frames, so the overload level never rises.

After, `egress_isolation` fails. Ports 0 to 2 keep sending to the paused port
5, whose queue grows to 651 frames at 64 bytes, so the pool passes *S*, *T*
falls to 0 and every port that holds a page is held off. The three streams
between ports 4, 6 and 7 carry 189 of 416 frames, and at 1,518 bytes they
carry all 74 frames but each receives XOFF 64 times. With steering
(`egress_steering`) port 5 holds 26 frames, 1,400 requests go to ports 1 to 3,
the pool peaks at 43 pages, and the streams carry 417 of 416 frames with no
XOFF. The specification states this limit (sections 17.2 and 17.3), and the
scenario is run as a listed miss.

In `egress_pause`, QUEUE_DEPTH reads 794 and QUEUE_PAGES 795 with 796 frames
decided for port 5. Two frames are under way: one in the transmit FIFO,
released once all its rows were read, and the next, opened by the reader.

## 3. Planted Faults

`make buffer-tb-selfcheck` builds a copy of the RTL with one fault from
`tests/cases/buffer_bugs.txt` and runs the scenario named for it, which must
give a failing verdict. The results are given in the following table.

| fault                | file           | scenario       | first error |
|----------------------|----------------|----------------|-------------|
| threshold_shift_high | pause_control  | threshold_one  | PAUSE_THRESHOLD reads 2492 at 1 page, expected 1246 |
| reserve_one_short    | pause_control  | registers      | SHARED_PAGES reads 632 after reset, expected 624 |
| xon_without_gap      | pause_control  | threshold_one  | port 2 released at 415 pages with *T* = 418, expected held |
| headroom_one_more    | pause_control  | headroom_exact | a two-page frame taken to 465 pages against a limit of 464, not dropped |
| overload_never       | pause_control  | egress_pause   | overload levels 00000000 with 796 frames waiting |
| link_corrupt         | egress_queue   | order_mixed    | port 4 sent a 16-byte frame |
| page_leak            | page_allocator | order_mixed    | clients still sending after 3,000,000 cycles (pages never return, every port held off) |

Every fault was caught. The same seven were caught on an earlier state of
the RTL, in which two of the edits had other text, and `page_leak` was also
caught on the RTL of commit 3ba9d22.

## 4. Not Checked

The bench checks `switch_core` with its transmit FIFOs, not `mac_tx`, so a
PAUSE frame sent while the transmitter is paused is not covered, and the
bytes that PAUSE frames take from an egress port are not modelled. The total
of pages in use is a sum of eight register reads taken over 24 cycles, so a
peak can be off by the pages that moved in that time. A headroom frame that
is dropped after its first page was taken leaves it open whether that page
still counts against the headroom, and the bench does not test what follows.
In reset, `rx_ready` and `dec_ready` stay high, which the receive and
decision FIFOs make harmless because they hold their valid low. Only the
valid outputs are checked there. Seeds 2 and 3 were run for
`threshold_mixed`, `order_mixed` and `sys_reset` and pass, the others on seed
1 only.
