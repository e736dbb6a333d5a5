# Engine Testbench Run 3: Revised Pin Epoch Rules

## 1. Setup

The specification was revised after runs 1 and 2 (sections 5.1, 8.4 and
10.2). An entry's pin epoch now runs 1, 2, 3, 1, and pin epoch 0 is kept for
a request dispatched without an entry, so the response to a failed insert
never matches a later entry of its session. A lost-count clear advances the
pin epoch, and a dropped request's decision has egress 0 and tag 0. The RTL
and the model were changed to match, and so were the testbench's own rules:
a new entry must have pin epoch 1, a re-pin or move must take the next pin
epoch in that order, and a no-worker drop must carry egress 0 and tag 0.

The USB bridge model now also leaves RXF# high in 10 % of its cycles and TXE#
high in 20 %, so the host port's flow control is exercised in every scenario.
The short suite (`make engine-tb-short`) and the full suite
(`make engine-tb-full`) were run with seed 1, and the full suite again with
seeds 2 and 3.

## 2. Result

The RTL and the model agreed on every compared item in every run. All 20
scenarios and all four engine directed cases pass at both lengths and with
every seed, about 15.6 million cycles for one full-length seed. The failed
inserts of the long scenarios that failed in run 2 are now answered OLD_PIN,
and no count is lowered at zero. The short results are given in the
following table.

| scenario                           |    cycles | decisions | result |
|------------------------------------|----------:|----------:|--------|
| insert_storm                       |    70,150 |    14,430 | pass   |
| trickle_inserts                    |    24,145 |     2,452 | pass   |
| evict_race                         |   100,489 |    12,578 | pass   |
| overload_spill                     |    38,767 |     6,272 | pass   |
| responses_held                     |    30,827 |     4,378 | pass   |
| link_flap_short (0.5 ms)           |    53,873 |    10,208 | pass   |
| link_flap_long (2 ms)              |   128,804 |    28,938 | pass   |
| one_worker                         |    42,634 |     5,118 | pass   |
| zero_workers                       |    42,636 |     4,386 | pass   |
| hot_session                        |   179,228 |    37,366 | pass   |
| seed_write                         |    44,324 |     6,135 | pass   |
| slow_responses                     |   123,005 |     5,694 | pass   |
| collide                            |   192,175 |    32,093 | pass   |
| mixed                              |   266,674 |    59,736 | pass   |
| secded_single                      |    51,326 |     9,356 | pass   |
| secded_double                      |    51,431 |     9,348 | pass   |
| host_table                         |    32,114 |     5,032 | pass   |
| engine_reset                       |    74,319 |     7,502 | pass   |
| host_reset                         |    40,442 |     7,068 | pass   |
| stalls                             |    30,061 |     3,014 | pass   |
| case:engine_order                  |    11,410 |        11 | pass   |
| case:engine_outcomes               |    13,065 |        14 | pass   |
| case:engine_mover                  |    12,240 |        16 | pass   |
| case:engine_stash_full             |    13,128 |        44 | pass   |
| case:murphi_insert_fail_pin        |    91,883 |        26 | pass   |
| case:murphi_lost_clear_late        |    91,950 |         6 | pass   |
| case:murphi_mask_after_port_down   |    11,781 |        10 | pass   |
| case:murphi_late_response_reinsert |   131,973 |         6 | fail   |
| case:murphi_pin_wrap_disable       |    16,722 |        12 | fail   |
| case:murphi_pin_wrap_repin         |    16,441 |        14 | fail   |

Three protocol-model replays still fail:

```
murphi_late_response_reinsert: pin moved with 1 requests in flight (lost pin), request key 6258cbe07c1ff081, outcome 5
murphi_pin_wrap_disable:       outcome OLD_PIN, expected COUNTED ... outcome SPILL, expected MOVE
                               decrement at count zero, response key 6258cbe07c1ff081 handle 11
murphi_pin_wrap_repin:         outcome SPILL, expected MOVE, request key 6258cbe07c1ff081 handle 8
```

murphi_late_response_reinsert is the limitation that section 8.4 now lists: a
response later than RESP_TIMEOUT, after its session was cleared as lost,
evicted and inserted again, carries the new entry's pin epoch and lowers its
count, and the next request moves the pin with a request in flight. The
testbench keeps reporting it as a lost pin. The two pin-wrap cases still
expect the outcomes of the old rules (a wrap after four pin changes), so
they miss their own expectations. With seed 2, murphi_pin_wrap_disable also
reaches its counterexample (pin moved with 1 request in flight after three
changes of pin without a generation change), which section 8.4 lists too.

## 3. Planted Faults and Coverage

`make engine-tb-mutants` was repeated on the revised RTL and model. Seven of
the nine faults were caught as in run 1. The two faults that let a response
lower a count of zero (one in the RTL, one in the model) were missed: under
the revised rules a response that reaches a count of zero with the entry's
pin epoch no longer occurs in any scenario, because the late responses that
did so now carry an older pin epoch. A step was added to the directed case
engine_outcomes (a response with the entry's pin epoch at count 0, then a
request that must move the pin), and both faults were then caught:

```
decrement_at_zero:       decision mismatch, RTL/model: tag {q0 pe3 g0 w5 c6}/{q0 pe1 g0 w5 c6}
model_decrement_at_zero: entry {v1 key 6258cbe07c1ff081 w23 g0 c6 pe3 n16383 age 0} after response
```

The rule that reports a response counted at zero applies only to responses
of requests that the testbench sent, so the step's made-up response does not
trip it. `make engine-tb-coverage` on the revised sources reports 96.4 % of
the 1,605 lines of rtl/ that the harness compiles.

## 4. Not Checked

Only seeds 1 to 3 were run at full length. The pin-wrap replays cannot pass
until their scripts expect the revised outcomes.
