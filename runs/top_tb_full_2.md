# Top-Level Testbench: Full-Length Scenarios, Run 2

## 1. Setup

The fifteen scenarios of the top-level testbench were run at full length
with `make top-tb-full TOP_TB_JOBS=4`, seed 1, in Verilator 5.046 on the RTL
of commit 093f9fd. Against the first full-length run this RTL lets a plain
draw with no eligible worker fall back to the healthy workers, counts a frame
under way as a receive reset ends, and adds the `rxc_stop` scenario's
restart of a stopped clock. Each scenario took 66 to 120 seconds, four side
by side.

## 2. Results

The outcome of each scenario is given in the following table. A frame not
delivered is one that was dropped with a counted cause, and every such drop
was matched to its counter.

| scenario         | frames delivered | not delivered | decisions compared | result |
|------------------|-----------------:|--------------:|-------------------:|--------|
| line_rate_64     | 23,936           | 0             | 23,936             | pass   |
| line_rate_1518   | 1,760            | 0             | 1,760              | FAIL   |
| mixed_sizes      | 6,120            | 0             | 6,016              | pass   |
| errored          | 5,517            | 0             | 5,376              | pass   |
| pause_stall      | 2,094            | 0             | 2,068              | pass   |
| engine_hold_64   | 13,953           | 26            | 13,955             | pass   |
| engine_hold_65   | 13,784           | 27            | 13,786             | pass   |
| engine_hold_129  | 8,038            | 19            | 8,040              | pass   |
| engine_hold_1518 | 706              | 18            | 706                | pass   |
| incast           | 6,862            | 0             | 6,862              | pass   |
| rxc_stop         | 2,433            | 6             | 2,439              | pass   |
| sys_reset        | 1,979            | 0             | 3,137              | pass   |
| engine_reset     | 16,299           | 9             | 16,300             | pass   |
| worker_loss      | 3,064            | 42            | 3,106              | pass   |
| rx_reset         | 2,990            | 3             | 2,993              | pass   |

The summary line of the runner was the following.

```
14 passed, 1 failed
```

In incast no request was dropped with cause NO_WORKER, where the first run
dropped 17,446. With the only port of enabled workers overloaded, 398 new
sessions were drawn from the healthy workers, 109 requests were spilled and
2,857 stayed on a full pinned worker (PINNED_FULL), and the clients were
paused for up to 1.78 ms. Port 5's workers were marked down 1.6 µs after its
in-band link loss and port 6's 16.3 µs after its RXC stopped, as before.
Each engine hold scenario shows one NO_WORKER decision, made while the
workers were not yet healthy after the engine came out of reset, and it
agreed with the model.

## 3. Failure

`line_rate_1518` fails its rate check, as in the first run:

```
3400435000 ERROR: offered 0.568 Mpps, below line rate 0.650 Mpps: the switch held its clients back
```

No frame is lost. The cause is unchanged: each egress carries its workers'
requests and its client's responses, and the 48 pages below XOFF are four
1,518-byte frames, so egress imbalance crosses XOFF within a few frames.

## 4. Not Checked

Seeds 2 and 3 were not run at full length on this RTL, and line coverage was
not measured in this run.
