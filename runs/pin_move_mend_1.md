# Pin Move Mend 1: Requests Without an Entry and the Reset Pin

## 1. Cause and Fix

Two paths let a session's pin move by MOVE while a request of the session was
still in flight.

A request dispatched with label 0 by QUOTA or INSERT_FAIL was counted by no
entry. An entry of its key inserted later started at pin epoch 1 and count 1,
read idle once its own request was answered, and moved its pin on the next
request over the spill limit, with the first request still at its worker.
Such a request now writes its key's dispatch mark, a word of a 1,024 × 17
SRAM addressed by bits 9:0 of the way 0 row, with a 16-bit epoch serial. A
new entry whose mark is under 100 epochs old is inserted held (specification,
section 8.7). The mark of the packet decision just before is forwarded from a
copy of the last mark, because the read takes the edge that lands that write.

The reset pin (and a loss of PLL lock) cleared the insert hold and restarted
the generations at 0, so a response to a request from before the reset
(generation 0, label 1) was counted against a new entry of its session. The
pin now loads the insert hold with 100, as the soft reset's initialization
pass does (sections 5.2 and 14). Every session that is new in the first 100
epochs after any reset, power-up included, is held.

The message model was changed first (protocol models document, sections 2.3,
5.11 and 5.12): its pin-moved check had skipped requests that no entry
dispatched, and every run that could reach QUOTA or INSERT_FAIL had one
worker, so no MOVE.

## 2. Before and After

The protocol model runs are given in the following table (`make model`,
15 threads on a shared host; before on commit 49ae74f, after on commit
aa86a89).

| run | before | after |
|---|---|---|
| table_quota_pin | pin moved while a request was in flight, 32,119 states | passes, 267,492 states, 2 s |
| table_insert_pin | pin moved while a request was in flight, 490,322 states | passes, 2,234,069 states, 55 s |
| table_reset_pin | count covers the requests it is owed, 2,242 states | passes, 617,316 states, 9 s |
| table_quota_pin_ageing | not run | passes, 725,382 states, 6 s |
| weak_quota_no_mark, weak_insert_no_mark, weak_ageing_no_mark, weak_pin_reset_clear | not run | fail their checks as expected |

With the mend all 34 runs of `make model` give their expected results in
671 s.

The testbench cases were run with the bench of commit ea61523 on the RTL
and model of commit 2cde56e, and on the mended tree. Some lines of the
failing logs are given below.

```
engine_quota_pin_hold        case line 18: K reads pin epoch 1 counts 1/0, expected count 0 pin epoch 0
                             outcome MOVE, expected SPILL, request key 6258cbe07c1ff081
engine_insert_fail_pin_hold  outcome COUNTED, expected OLD_PIN, response key 6258cbe87de9e289
engine_pin_reset_in_flight   case line 24: A reads pin epoch 1 counts 1/0, expected count 0 pin epoch 0
engine_mark_forward          case line 45: M1 reads pin epoch 1 counts 1/0, expected count 0 pin epoch 0
pin_reset_in_flight          answer to the first request: COUNTED pin epoch 1 generation 0, expected OLD_PIN pin epoch 1
quota_pin_hold               third request, with the first in flight: MOVE pin epoch 1 generation 0, expected SPILL pin epoch 0
```

| test | bench | commit 2cde56e | mended |
|---|---|---|---|
| engine_quota_pin_hold | engine | fails, 6 errors | passes, seeds 1 to 3 and random start |
| engine_insert_fail_pin_hold | engine | fails, 6 errors | passes, seeds 1 to 3 and random start |
| engine_pin_reset_in_flight | engine | fails, 9 errors | passes, seeds 1 to 3 and random start |
| engine_mark_forward | engine | fails, 4 errors | passes, seeds 1 to 3 and random start |
| pin_reset_in_flight | top level | fails, 5 errors | passes (187 s) |
| quota_pin_hold | top level | fails, 4 errors | passes (95 s) |

The engine bench's ledger now counts QUOTA and INSERT_FAIL requests in its
pin check. On the old RTL it flagged none of the random scenarios, so only
the directed cases reach the fault. With the forwarding of the last mark
turned off (planted fault `mark_forward`), `engine_mark_forward` fails
(`RTL/model: tag {q0 pe1 g0 w57 c2}/{q0 pe0 g0 w57 c2}`) and the whole CI
list of 53 other runs passes.

## 3. Changed Streams

The marks change the streams of runs that fill the table: later inserts of
a key whose insert failed, or of a key sharing its mark, are held. Their
release 1 digests no longer match, and `tests/cases/release1_changed.txt`
lists them with that reason: `insert_storm` and `murphi_insert_fail_pin` at
both lengths, and at full length `trickle_inserts`, `host_table` and
`stalls` on seeds 1 to 3 and `secded_single` on seeds 1 and 2. In
`trickle_inserts` at full length on seed 1 OLD_PIN_RESPONSES rose from 9 to
6,011.

## 4. CI

CI of a fresh clone of commit e3e423f failed two steps. host-tool-unit
compares the committed model trace stream with a fresh one, and the insert
after a failed insert of its key is now held (record 39, pin epoch 0); the
stream was made again by its generator (commit 9c3f211). top-icarus could
not compile the top level, because Icarus 13 aborts on a part select or
member of an unpacked pipeline element in a port connection
(`elab_expr.cc:2677`), which the mark SRAM's read address and enable were;
they are taken through aliases in commit 4513397, the same logic. CI of a
fresh clone of commit 4513397 passed 29 steps with the listed known miss in
2,015 s, beside the release run of the same commit.

## 5. Not Checked

The mark forwarding is in neither Murphi model. INSERT_FAIL is model-checked
only without the sweeper (`table_insert_pin` with it did not finish in
300 s, more than 30 million states), and QUOTA with the sweeper only for one
key (more than 110 million states with two). No run measures how many new
sessions the shared marks hold under a sustained quota refusal or a full
table. The benches clear the power-up hold except in the runs about it
(README, known issue 60).
