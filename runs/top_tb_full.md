# Top-Level Testbench: Full-Length Scenarios

## 1. Setup

The fourteen scenarios of the top-level testbench were run at full length
with `make top-tb-full`, seed 1, in Verilator 5.046 on the RTL of this
checkout. The bench, its models and its checks are those of the short run
record. A full run keeps the traffic of each scenario for 0.5 to 3 ms after
bring-up, which is 1.1 ms of simulated time at the start (PLL lock, links up
over MDIO, 266 host writes of worker addresses and port settings, and the
engine's initialization pass). Each scenario took 3.5 to 4.6 minutes, with
the fourteen side by side.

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
| incast           | 6,914            | 0             | 24,360             | pass   |
| rxc_stop         | 2,433            | 7             | 2,439              | FAIL   |
| sys_reset        | 1,862            | 0             | 3,004              | FAIL   |
| engine_reset     | 16,299           | 9             | 16,300             | pass   |
| worker_loss      | 3,064            | 43            | 3,106              | FAIL   |

The summary line of the runner was the following.

```
10 passed, 4 failed
```

At 64 bytes the eight clients offered 11.905 Mpps, the line rate, for 2 ms
with no pause, and every request was decided in agreement with the model.
In the engine hold scenarios every port was paused by the switch and no
request was dropped for headroom, which is the case of finding DR-1. In
incast, 17,446 of the requests were dropped by the engine with cause
NO_WORKER, because the only port with enabled workers was overloaded and a
new session draws from the eligible workers only. These drops are counted
and traced, and the buffer dropped nothing. The first operation after the
engine reset was taken in cycle 8,192. Port 5's workers were marked down
1.6 µs after its in-band link loss and port 6's 16.3 µs after its RXC stopped.

## 3. Failures

The four failures come from the three faults described in the short run
record.

| scenario       | failing check                                         | cause                                         |
|----------------|-------------------------------------------------------|-----------------------------------------------|
| line_rate_1518 | 0.568 Mpps offered against 0.650 Mpps line rate       | clients paused at 48 pages below XOFF          |
| rxc_stop       | port 2: 274 frames on the wire, 273 counted           | frame started as RXC returns is lost uncounted |
| worker_loss    | port 6: 308 frames on the wire, 307 counted           | the same, after port 6's RXC returned          |
| sys_reset      | port 4: 3 frames never left the client                | no XON after a `clk_sys` reset                 |

```
3400435000 ERROR: offered 0.568 Mpps, below line rate 0.650 Mpps: the switch held its clients back
2205500000 ERROR: port 2: 274 frames on the wire, 273 counted by the MAC (good, FCS, runt, cut)
2673940000 ERROR: port 6: 308 frames on the wire, 307 counted by the MAC (good, FCS, runt, cut)
2525570000 ERROR: port 4: 3 frames never left the client after the drain, client paused until 34430.5 us
```

The worker_loss run passes with the PHY held idle for 250 byte times after
its clock returns (`+restart_quiet=250`), and line_rate_1518 offers
0.657 Mpps with XOFF at 80 pages and XON at 60. Both were run only to
confirm the cause, and neither setting is used by the make targets.

## 4. Not Run

One seed was run. The rx_reset scenario was added after this run and has
been run at short length only. The trace readout from the SDRAM, host table
accesses, a USB port reset and the second release's weights and quotas are
not exercised by these scenarios.
