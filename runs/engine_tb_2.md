# Engine Testbench Run 2: Full-Length Scenarios

## 1. Setup

Every scenario was run at full length with `make engine-tb-full` (seed 1),
and again with seeds 2 and 3 outside the make target, on the same RTL and
model as run 1. The full lengths run each scenario for 0.16 to 3.1 million
clk_engine cycles, about 15 million cycles in all for one seed, and take
about four minutes on 12 parallel jobs.

## 2. Result

The RTL and the model agreed on every decision, trace record, host response,
cycle-exact ready signal and table audit in every run of every seed. The
results of seed 1 are given in the following table.

| scenario         | cycles    | result | errors                                   |
|------------------|----------:|--------|------------------------------------------|
| insert_storm     | 308,415   | pass   |                                          |
| trickle_inserts  | 813,111   | fail   | 11 failed-insert responses counted       |
| evict_race       | 1,941,023 | pass   |                                          |
| overload_spill   | 462,200   | pass   |                                          |
| responses_held   | 395,535   | pass   |                                          |
| link_flap_short  | 278,775   | pass   |                                          |
| link_flap_long   | 878,775   | fail   | 89 failed-insert responses counted       |
| one_worker       | 346,275   | fail   | 15 failed-insert responses counted       |
| zero_workers     | 346,427   | pass   |                                          |
| hot_session      | 800,283   | pass   |                                          |
| seed_write       | 347,910   | pass   |                                          |
| slow_responses   | 1,003,143 | pass   |                                          |
| collide          | 3,084,339 | pass   |                                          |
| mixed            | 2,580,961 | pass   |                                          |
| secded_single    | 179,327   | pass   |                                          |
| secded_double    | 179,355   | pass   |                                          |
| host_table       | 415,499   | fail   | 13 failed-insert responses counted       |
| engine_reset     | 228,337   | pass   |                                          |
| host_reset       | 159,928   | pass   |                                          |
| stalls           | 492,091   | fail   | 3 failed-insert responses counted        |

Every error in the failing scenarios is of two kinds, one following the
other:

```
response of a failed insert counted against the session's later entry
  {v1 key be1490b767cef847 w10 g0 c5 pe0 n1 age 0}, response key be1490b767cef847 ...
decrement at count zero, response key be1490b767cef847 handle 601 ...
```

These scenarios keep sessions for ever (EPOCH_FRAMES 16,777,215) and run long
enough to fill the table past its first failed insert. A request whose insert
fails is dispatched with pin epoch 0. When the same session is inserted later,
also with pin epoch 0, the late response to the failed request is counted
against the new entry, whose count then covers one request fewer than are in
flight. The next response is counted at zero, and a pin could move with a
request in flight. This is the case the protocol model found
(case:murphi_insert_fail_pin), here reached by ordinary traffic. It is a fault
of the specification (section 8.5), shared by the RTL and the model, and it
stays listed as a failure until the response rule changes, for example by
marking the tag of an unpinned dispatch so that its response is never counted.

Seeds 2 and 3 gave the same picture, with 4 to 156 errors of the same two kinds
in the same five scenarios. In seed 2 the host_reset scenario also failed once
on a fault of the testbench: the host read loop issued one more command after
the command in flight had been cut off, and the scenario waited for that
command's reply before releasing the reset. The loop is now stopped before the
cut, and the scenario passed with seeds 2 to 5 afterwards.

## 3. Not Checked

Only three seeds were run at full length. The directed cases do not change
with length and are the same as in run 1.
