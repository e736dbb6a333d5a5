# Engine Testbench Run 5: One Stimulus per Seed, Random Start Values

## 1. Stimulus per Seed

The engine coverage build ran other clock phases and traffic than the plain
build from the same seed, so its release 1 digests were printed and not
checked. Every random value of the testbench came from `$urandom`, which
Verilator keeps as one generator shared by all processes. Several processes
draw in one time step: the two clock generators and the scenario when the
clocks start, the traffic generator and the side process of every fork, and
the response delays of the sample process. They took their values in the
order in which the scheduler ran them, and the coverage build changes that
order. A digest of the engine's inputs in every cycle was added to the
testbench of commit 36ab2eb for this run. In `insert_storm`, seed 1, the
first host command started in engine cycle 8,265 in both builds, 12.5 ns
apart, and ended in cycle 8,331 against 8,317:

```
plain     165329794 note cycle 8265: host command 0 opcode 1 sequence 1
plain     166659794 note cycle 8331: host command 0 done, status 0, 4 reply bytes
coverage  165317298 note cycle 8265: host command 0 opcode 1 sequence 1
coverage  166375298 note cycle 8317: host command 0 done, status 0, 4 reply bytes
```

Every process now draws from a splitmix64 generator of its own, seeded from
the run seed and its stream number (engine clock, `clk_sys` clock, stalls,
response delays, held-response releases, traffic, scenario). The traffic
generator wakes 200 ps after the clock edge, later than the other scenario
processes, so requests queued in one cycle by two processes keep their
order. Expressions that held two draws take them one statement at a time.
`$urandom` is left to the USB bridge model alone. Each run prints a
`STIMULUS` line (FNV-1a over the engine inputs and the cycle in every cycle
in which they change, with only the reset levels while the engine is in
reset), and `tb/engine/stimulus_check.py` requires equal lines across builds.
The stimulus of every scenario changed, so `tests/cases/release1_digests.txt`
was generated again with `make engine-tb-digests` from the RTL and model of
commit e4836d2 with this testbench, and the coverage runs check the digests
again. The results are given in the following table.

| check | commit 36ab2eb with the digest added | this change |
|---|---|---|
| plain against coverage build, seed 1, 41 CI and limit runs | 0 of 41 equal, check fails | 42 of 42 equal |
| plain, coverage, random start, 42 runs, seeds 1 to 3 | not run | 126 of 126 equal in all three builds |
| release 1 digests in the coverage build, seed 1 | 32 of 32 differed | 32 of 32 matched |
| release 1 digests, CI length, plain, coverage and random start, seeds 1 to 3 | not run | 288 of 288 matched |
| release 1 digests, full length, seeds 1 to 3 | not run | 96 of 96 matched |
| regenerated digests, release 1 RTL and model | 192 rows, 18 of them failing runs | 192 rows, 18 of them failing runs (the three protocol-limit cases, as before) |

## 2. Pin Wrap by Disable, Known-Miss Judge

`murphi_pin_wrap_disable` drew its first pin between workers 0 and 8 from the
frame's draw value, so at some clock phases session A started on worker 8
and the first disable of worker 0 gave HIT instead of REPIN. Worker 8 is now
disabled for the first request, and each step waits for its decision (script
command `decided`). The case reaches its lost pin on seeds 1 to 3 at CI and
full length, in the coverage build and with random start values:

```
ERROR cycle 13444: pin moved with 1 requests in flight (lost pin),  request key 6258cbe07c1ff081 handle 5 issued in cycle 13437, outcome 5
ERROR cycle 13664: decrement at count zero, response key 6258cbe07c1ff081 handle 9 issued in cycle 13657, outcome 0
```

The outcome alternative was taken out of every reason in
`tests/cases/known_misses.txt`. `make engine-tb-judge-selfcheck` (CI step
engine-judge-check) runs the four listed cases as step engine-tb-limits,
which must be judged the known miss, and then a copy in which the first
request of `murphi_pin_wrap_disable` expects HIT, which must be judged FAIL:

```
good: known-miss case:murphi_late_response_reinsert case:murphi_pin_wrap_disable case:murphi_pin_wrap_repin case:murphi_lost_row_in_flight
bad: FAIL case:murphi_pin_wrap_disable: error of another reason: ... outcome NEW, expected HIT, ...
```

With the outcome alternative put back into the engine-tb-limits reason, the
selfcheck failed (`FAIL bad cases judged "known-miss ..."`).

## 3. Random Start Values

`make engine-tb-xinit` builds the testbench with `--x-initial unique` and
runs it with `+verilator+rand+reset+2`, `+verilator+seed+N` and
`+sram_random`, which leaves the table SRAMs at their random start values for
the initialization pass to clear. The first run stopped at 5,634 ps, before
any reset edge, in the candidate load check of `load_tracker`
("candidate loads 45760 43960 taken early"). The first `clk_engine` edge,
which applies the reset, evaluated the simulation checks of `load_tracker`,
`engine_regs` and `dispatch_engine` on pipeline flags that were not reset
yet. The checks now run only outside the engine domain reset. The gated
check of `dispatch_engine` failed `make engine-lint` (SYNCASYNCNET on
`rst_n`) and is waived in `tb/engine_smoke/engine_lint.vlt`. No engine
flip-flop needed a reset, and the state left without one is listed in the
specification, section 14. Every CI scenario and case then passed on seeds 1
to 3 (38 passed, and the four protocol-limit cases as their known miss),
equal to the model and with the stimulus of the plain build. Seed 1 is the
CI step engine-tb-xinit, which also compares its stimulus with engine-tb.
The engine lane took 150 s for engine-tb and 155 s for engine-tb-xinit on
three cores, each mostly the Verilator build.

## 4. Port Clear of the Candidates

The new case `engine_port_clear_candidate` moves worker 8 to port 2 with a
write that the engine takes in a slot 2 cycle, takes port 2 down from the
next cycle, and offers F in the next packet slot, whose masks still show
worker 8 on port 1. The port event clears worker 8's load of 3 on the edge
before F's decision, so worker 8 (load 0) takes F, where the old load would
give worker 24 (load 1). The RTL equals the model, and the testbench counts
the candidates whose port goes down on that edge and fails the case on zero.
With worker 8 left on port 1 the case fails with "no candidate met the port
clear on the edge before its decision".

Verilator 5.046 gives no count to an `if` or `else` branch whose body is a
`return` inside a function, so lines 541 to 544 of `load_tracker.sv` read 0
in every run, including the final `return load_now`, and so do lines 46 to
49 of `two_choice.sv`. The line coverage therefore cannot show the term. A
planted fault that removes it (`if (1'b0)` on line 541) stops
`engine_port_clear_candidate` on every seed with "candidate loads 3 1 taken
early, 0 1 in the decision cycle". It also stops `zero_workers` on seeds 1 to
3 (and `overload_all` on seeds 2 and 3), with the testbench of this change,
and `zero_workers` on seeds 1 to 3 with that of commit 36ab2eb, in the part
where every port goes down at once. The term was therefore reached before
this change, and the earlier finding that no run reached it came from the
line counts. How `zero_workers` reaches it was not traced. Line coverage over every
scenario and case at CI length, seed 1, is 95.7 % (1,797 of 1,877 lines of
`rtl/`, 1,796 before).

## 5. Weighted Share

`weighted_share` draws its key seed and DRAW_SEED from the run seed and
applies DRAW_SEED with an engine reset before any traffic, after which the
counters and the testbench's tallies start again. A second level follows
with a response delay of 15,000 frames. The weight 1 group, the farthest from
its share, is given in the following table (shares of new sessions against
8/344 = 0.0233).

| seed, length | Λ = 29.07 to 29.08 | Λ = 21.81 |
|---|---|---|
| 1, CI | +4.3 % | +4.1 % |
| 2, CI | +4.0 % | +5.8 % |
| 3, CI | +4.0 % | +1.8 % |
| 1, full | +3.8 % | +4.9 % |
| 2, full | +3.7 % | +4.4 % |
| 3, full | +3.4 % | +4.7 % |

Every group's share and load per unit of weight stayed within ±10 %, at both
levels and on every run. The level itself does not depend on the seed,
because the request rate and the delay are fixed.

## 6. Not Run

`make release` was not run, so the release step verdicts were judged here
with `run_tests.py --judge` on the outputs of `make engine-tb-full` (seeds 1
to 3, known miss of the four cases each) and `make engine-tb-coverage-runs`
(known miss of the four cases). The full CI suite was not run, only the
engine lane (`--only engine-tb engine-tb-limits engine-tb-xinit
engine-judge-check`, 3 passed and the known miss). `make engine-lint` and
`make engine-xcheck` pass. `make engine-tb-mutants`, `make engine-tb-fill`
and `make engine-smoke` were not run. The random start values depend only on
the seed, so each seed tests one start state across all its scenarios.
