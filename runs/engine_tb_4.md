# Engine Testbench Run 4: Capacity Weights, Session Quotas and Release 1 Digests

## 1. Testbench

The engine testbench was extended for the capacity weights and the per-port
session quota, and was run on the RTL of commit 2b9a97f with the model of
commit 7b5c209. Every decision, trace record, host response and ready signal
is still compared with the model in every cycle. The new rules are checked on
the model's own outputs against the testbench's own copies, built from the
host requests that the model took.

| check                | rule                                                                                  | when                          |
|----------------------|---------------------------------------------------------------------------------------|-------------------------------|
| session ledger       | model SESSIONS[*p*] equals the valid entries of client *p* plus its rows lost to double errors | every cycle after the reset   |
| occupancy            | model OCCUPANCY equals all valid entries plus all lost rows                           | every cycle after the reset   |
| SESSIONS reads       | the host value equals the ledger count of the read's decision cycle                   | every read, 8 at every run end |
| RTL session counts   | the RTL's count registers equal the ledger two cycles earlier (the decision stream latency) | every cycle after the reset   |
| quota                | an insert only below SESSION_QUOTA, QUOTA only at or over it, pin epoch 0, no entry   | every new session             |
| QUOTA_REFUSED        | each port's counter equals the QUOTA decisions of that ingress port                   | run end without engine reset  |
| draw                 | the worker dispatched is the weighted pick of the candidates from *r*1, *r*2 and the masks | every draw with settled masks |
| spill limit          | HIT exactly when load[*P*] is below the limit left by the walk and the port is not overloaded | every hit with settled masks  |
| release 1 digests    | FNV-1a of the model's decision and trace streams equals the release 1 row             | every release 1 scenario      |

The ledger keeps a copy of each row's client field. It reads again, from the
model, the rows of every operation decided in the cycle (the packet key's two
rows, the rows of every stash key for a mover step, the host or sweeper row)
and the whole stash. A valid row that reads uncorrectable moves from the valid
to the lost count of its client, and an engine reset clears both. The walk of
the spill limits is copied from the specification (section 9.6), including
the load of a THRESHOLD write into every weight 1 worker and the visit it
replaces. The draw check applies only when no worker, port level or running
state changed for 96 cycles before the issue, so that the masks can be
predicted. New registers are written only through the host port, and the
release 1 counters (0x0410 to 0x0423) are read as before, so the release 1
scenarios make exactly the offers and host accesses they made in release 1.

The RTL's count registers are read hierarchically under the macro
`ENGINE_TB_RTL_SESSIONS`, which the normal build defines and the release 1
build does not, because the RTL of release 1 has no such registers. With the
lag set to 1 or 3 cycles instead of 2, quota_sweep failed with 21,222 errors,
so the comparison is exact to the cycle.

The case language gained `quota`, `sessions`, `double_error` and
`engine_reset`, which the two protocol-model cases of this release use.

## 2. Release 1 Digests

`make engine-tb-digests` extracts `rtl/` and `model/` of commit e4836d2
(release 1.0), builds the testbench of this tree against them with
`ENGINE_TB_RELEASE1` defined (the SESSIONS comparisons are left out, since
that model has no such register), runs the 21 release 1 scenarios and the 11
case scripts of that commit for seeds 1 to 3 at the CI length and at full
length, and writes `tests/cases/release1_digests.txt` (192 rows). It fails if
a case script differs from e4836d2 or a run gives no digest. The RTL of
e4836d2 is used and not the present one, because the stimulus depends on the
RTL (operations are offered again after the RTL's `op_ready`, host commands
pass through the host port and engine link RTL), so only release 1 RTL with
release 1 model makes the streams of release 1 without depending on the work
under test. The whole generation took 5 min 43 s on four jobs.

At release 1 every row passed except the three listed protocol limits
(murphi_late_response_reinsert, murphi_pin_wrap_disable, murphi_pin_wrap_repin),
which failed for their listed reasons, so the draw, spill limit and occupancy
checks were first seen to hold on release 1. A row reads:

```
insert_storm                          1 short      14438 61991269c8ba9856   14448 3d2608ed768cfd64 pass
```

The check was seen to fail on bad inputs, with the release 1 build and
insert_storm, seed 1:

| digests file                      | result                                                                                              |
|-----------------------------------|-----------------------------------------------------------------------------------------------------|
| as generated                      | `release 1 digests matched: 14438 decisions, 14448 trace records`, PASS                            |
| decision digest edited by one bit | `decision stream differs from release 1: 14438 decisions digest 61991269c8ba9856, release 1 14438 61991269c8ba9857`, FAIL |
| row deleted                       | `no release 1 digest of insert_storm seed 1 at short length in .../release1_digests.txt`, FAIL      |
| file missing                      | `release 1 digests file .../release1_digests.txt not found`, FAIL                                   |

The SESSIONS ledger was seen to fail against the release 1 model (which reads
0 for SESSIONS): every scenario failed with `model SESSIONS[6] 0, table holds
1 valid entries of client 6 and 0 lost rows`. The new scenarios failed there
on the draw, spill-limit and quota rules.

## 3. Results at the CI Length

Every scenario was run at the CI length on seeds 1 to 3. All 28 named
scenarios and 9 of the 13 case scripts pass on every seed, and the 32 release
1 scenarios match their digests on every seed, so the model and the RTL
decide exactly as release 1 at reset values. The new scenarios are given in
the following table (seed 1).

| scenario           | cycles  | decisions | trace records | result, seeds 1 / 2 / 3 |
|--------------------|--------:|----------:|--------------:|-------------------------|
| weighted_share     | 337,306 | 80,018    | 80,094        | pass / pass / pass      |
| weight_write       | 61,618  | 11,434    | 11,489        | pass / pass / pass      |
| retire_candidate   | 407,379 | 124       | 199           | pass / pass / pass      |
| quota_limit        | 42,080  | 6,726     | 6,748         | pass / pass / pass      |
| quota_lowered      | 114,305 | 25,104    | 25,118        | pass / pass / pass      |
| quota_sweep        | 173,555 | 39,690    | 39,708        | pass / pass / pass      |
| quota_double_error | 33,291  | 3,038     | 3,058         | pass / pass / pass      |
| case:murphi_quota_lost_row | 20,735 | 6  | 32            | pass / pass / pass      |

The scenarios reached the cases they were written for, as the following
table gives (seeds 1 / 2 / 3).

| scenario           | figure                                                     | value                     |
|--------------------|------------------------------------------------------------|---------------------------|
| weight_write       | spills at exactly THRESHOLD × *w* with *w* > 1             | 99 / 27 / 139             |
| weight_write       | decisions on a limit the walk had not reached yet          | 41 / 19 / 17              |
| weight_write       | of those, with another outcome than the new limit gives   | 15 / 5 / 15               |
| retire_candidate   | picks changed by a retire three cycles before the decision | 1 / 1 / 1                 |
| quota_limit        | QUOTA decisions                                            | 804 / 765 / 794           |
| quota_lowered      | QUOTA decisions                                            | 1,061 / 1,081 / 1,053     |
| quota_sweep        | QUOTA decisions                                            | 4,463 / 4,549 / 4,507     |
| quota_double_error | QUOTA decisions below the quota in valid entries           | 5 / 5 / 5                 |

The four failing case scripts are the three listed protocol limits, failing
as in release 1, and case:murphi_lost_row_in_flight, new in this release. It
fails on every seed with the RTL equal to the model:

```
session lost with 1 requests in flight,  request key 6258cbe07c1ff081 handle 1 issued in cycle 8617, outcome 1
pin moved with 1 requests in flight (lost pin),  request key 6258cbe07c1ff081 handle 3 issued in cycle 8649, outcome 5
```

A row lost to a double error with a request in flight lets the session be
inserted again with pin epoch 1, the held request's response is counted
against the new entry, and the pin then moves with a request in flight. The
case script asks that the testbench keep its pin checks for it, so it stays a
failing case until it is listed with the protocol limits.

The CI step engine-tb now also runs the seven new scenarios and
case:murphi_quota_lost_row. They add about 31 s of simulation on one job,
weighted_share and retire_candidate being the longest at 8 s and 9 s.

## 4. Results at Full Length

The 32 release 1 scenarios were run at full length on seeds 1 to 3. All
match their digests, and all pass except the three listed protocol limits.
The seven new scenarios and case:murphi_quota_lost_row were run at full
length on seeds 1 to 3, and all pass on every seed. weighted_share runs
977,691 cycles (240,054 decisions), weight_write 503,755, retire_candidate
931,773 (two retire windows), quota_limit 447,349, quota_lowered 506,192 and
quota_sweep 975,305 cycles. weight_write reached 1,213 / 1,133 / 1,116 spills
at a weighted limit and 255 / 158 / 198 decisions with another outcome on a
limit still walking, and retire_candidate two changed picks on every seed.

## 5. Shares by Weight

weighted_share runs the case derived in section 9.6 of the specification, 8
workers of weight 1, 8 of 2, 16 of 4 and 32 of 8, with every request a new
session and every response 20,000 frames later. The figures are given in the
following table (CI length, seed 1, 2,500 samples, 20,003 draws; full length
in parentheses, 12,500 samples, 100,021 draws).

| weight | new sessions | share  | share of *W* | deviation       | load per unit of weight | deviation from Λ |
|-------:|-------------:|-------:|-------------:|----------------:|------------------------:|-----------------:|
| 1      | 490          | 0.0245 | 0.0233       | +5.3 % (+3.7 %) | 30.05                   | +3.4 % (+3.5 %)  |
| 2      | 966          | 0.0483 | 0.0465       | +3.8 % (+2.7 %) | 29.64                   | +1.9 % (+2.5 %)  |
| 4      | 3,766        | 0.1883 | 0.1860       | +1.2 % (+1.2 %) | 29.37                   | +1.0 % (+1.2 %)  |
| 8      | 14,781       | 0.7389 | 0.7442       | −0.7 % (−0.6 %) | 28.93                   | −0.5 % (−0.6 %)  |

Λ was 29.07 (29.08 at full length), above the 20 of the derivation, and every
group lies within ±10 %. Seeds 2 and 3 differ from seed 1 by at most 0.2
points, because the seed changes only the clock drift and the host port's
flow control, not the keys or the draw seed.

## 6. Fill at the First Failed Insert

`make engine-tb-fill` measured the fill at reset values and with a quota of
500 on ports 0 to 3. The figures are given in the following table. The RTL
and the lockstep model agree on every figure.

| seed | rate    | reset values | frame   | release 1 | quota 500 on ports 0 to 3 | frame   | QUOTA decisions |
|-----:|---------|-------------:|--------:|----------:|--------------------------:|--------:|----------------:|
| 1    | storm   | 6,565        | 6,581   | 6,565     | 7,423                     | 10,863  | 3,427           |
| 1    | trickle | 7,629        | 122,080 | 7,629     | 8,223                     | 199,168 | 4,225           |
| 2    | storm   | 6,885        | 6,901   | 6,885     | 7,578                     | 11,174  | 3,582           |
| 2    | trickle | 7,120        | 113,936 | 7,120     | 7,842                     | 186,992 | 3,844           |
| 3    | storm   | 7,338        | 7,354   | 7,338     | 7,321                     | 10,661  | 3,325           |
| 3    | trickle | 7,431        | 118,912 | 7,431     | 7,629                     | 180,192 | 3,632           |

At reset values the figures equal release 1. With the quota, ports 0 to 3
end at 500 sessions each and only ports 4 to 7 insert after that, so the
first failure comes later in frames, and the fill differs from release 1 by
−17 to +858 entries.

## 7. Not Checked

The draw check is skipped for operations issued within 96 cycles of a worker,
port or reset change. weighted_share depends little on the seed (section
5), and it was run at Λ = 29 only, not at the lowest level of 20 that the
derivation allows. The planted faults of the model run against a stand-in
engine that answers in the cycle of its inputs, which changes every release 1
stream, so `make engine-tb-mutants` now lets those runs print their digests
without checking them. The mutant and coverage runs of the engine testbench
were not repeated.
