.. ============================================================================
.. protocol_models.rst : Murphi models of the table protocol and pipeline
.. ============================================================================

=========================================
Table Protocol and Pipeline Models
=========================================

1. Design
=========

Two Murphi models check the table semantics of the dispatch engine before its
RTL is written. They are run with Rumur, whose C output is compiled with
``gcc -O2 -mcx16``. Fields that a state does not use (an empty row, a free
flight, an unused pipe entry) are undefined, so that equal states compare
equal.

``formal/table_messages.m`` treats every table operation as a message that is
issued into an in-order pipe and decided atomically at its head, with the
rules of the specification sections 8 to 11. The environment (clients,
workers, links, host and time) issues operations in any order. This model
checks the session rules: pins, counts, generations, pin epochs and the
session count of each port.

``formal/pipeline.m`` runs the read-modify-write pipeline cycle by cycle: the
four-slot frame, the SRAM read and write, the forwarding window, the stash
with its busy marks, and the mover's issue-time choice with its decision-time
key check. Every decision compares the rows it forwarded with the rows an
atomic, in-order engine would see. This model checks the placement rules and
the forwarding.

Both models are run by ``make model``, which is outside CI. Every run is
bounded by a time-out of 300 s, and a run that times out, crashes or ends
without a verdict fails the target.

2. Message Model
================

2.1 Size
--------

The table has two ways of two rows and one stash slot. Its size and the
collision pattern are given in the following table.

=============== ======= =====================================================
item            value   reason
=============== ======= =====================================================
keys            4       keys 0 to 2 share row 0 of both ways
key 3 rows      0 and 1 shares row 0 of way 0 and owns row 1 of way 1
stash slots     1       three colliding keys fill both rows and the stash
workers         2       one port each, so a port event concerns one worker
generations     8       as specified
pin epochs      4       as specified, 0 for a held entry
counts          0 to 3  current and older, 2 the largest, 3 unknown
requests        2       in flight at the workers
pipe depth      3       operations issued and not yet decided
age             6 steps fresh, past IDLE_LIMIT, past RESP_TIMEOUT, two
                        further timeouts, past the hold of 100 epochs
kick limit      3       enough for key 3 to escape through row 1
=============== ======= =====================================================

With four keys the fourth insert into the shared rows fails, a displaced key 3
is moved by the mover into its own row, and three keys kick each other round
the shared rows until the kick limit stops them. This is the smallest table in
which NEW, NEW_STASH, INSERT_FAIL, a resolving mover step and a bounded
livelock all occur.

2.2 Operations
--------------

Each operation below is issued into the pipe and decided at its head.

* request: lookup, hit with HIT, SPILL, MOVE, PINNED_FULL or REPIN, miss with
  NEW, NEW_STASH or INSERT_FAIL. The draw result and the threshold test are
  free choices within the eligible mask taken at issue. The fallback of a
  plain draw to the healthy mask when no worker is eligible is not modelled.
* response: tag with worker, generation and pin epoch.
* mover step: lowest valid, non-busy slot below the kick limit at issue, key
  check at decision.
* sweeper step: release of a hold, idle eviction, rotation or lost count
  and, after the last row, kick count clear.
* port event: applied level taken at issue, generation advanced at decision.
* worker enable and disable (configuration write).
* host table write: delete of a row or slot, or write of a key that is not
  present into one of its own rows or a stash slot.
* engine domain reset: the table, stash, pipe and session counts are
  emptied, every dispatch mark is cleared, the insert hold is loaded and
  every applied port level goes down. The requests at the workers stay in
  flight and are not let go. A soft reset keeps the generations, as after
  eight soft resets, so a response from before the reset can carry a
  current generation. The advance of a single soft reset is left out,
  because it only makes those responses stale. With PIN_RESET the reset pin
  is taken as well, which clears the generations.

A request dispatched with label 0 by QUOTA or INSERT_FAIL sets the dispatch
mark of its key. A new entry (NEW or NEW_STASH) is inserted held while the
insert hold or the mark of its key is in force. A mark is an age that starts
at 0 and ends at the hold level, as the insert hold does.

The engine keeps one mark word for each value of bits 9:0 of h\ :sub:`0`,
shared by the keys that have it, and every mark written there carries a
later epoch count than the one it overwrites. The model keeps one mark for
each key, which gives the fewest holds that the shared words can give. A
shared word can only hold an insert that an exact mark would not, and a held
entry counts nothing and is released with an unknown older count, so passing
with exact marks covers the shared ones. Every key of this table has row 0 of way 0, so the engine
would give all four keys one mark. With that single mark, run by hand,
``table_quota_pin`` passes with 205,320 states and ``table_insert_pin`` with
2,234,069. The 16-bit epoch count and its comparison modulo 65,536 are not
modelled, because a count that wraps round only holds more entries.

Time advances only when the pipe is empty, since an epoch is at least 1,024
frames. One step of time moves every age by one level at once: the entries',
the requests', the marks' and the insert hold's. A request whose age reaches
the hold level expires without a response, because a response that late is
outside the response contract of the specification (section 10.3). A request
past the response timeout responds only in the runs with late responses. Two
sweeper steps of one row are never in the pipe together, as in the engine.

2.3 Checks
----------

The model keeps a ghost ledger of every request in flight with its tag and its
age, and marks a request as let go when the specification allows its count to
be dropped (a hold, a host write). The host lets go only requests whose
responses are past due. The checks are given in the following table.

=============================================== ===================================================
check                                           failure
=============================================== ===================================================
lookup misses a live entry                      a miss while the key is in the table or stash
no duplicate key                                a key in two places
every entry in one of its own rows              an entry outside its two hash rows
count covers the requests it is owed            a count below the requests of its label whose
                                                responses it will count (an unknown older count
                                                excepted), so a later response takes it below the
                                                true figure
every labelled request in a count               a request not let go whose label is neither of its
                                                entry's two labels
held entry counts nothing                       a held entry with a count above 0
pin moved with a request in flight              MOVE while a request of the session is in flight
                                                to a worker of the current generation, not let
                                                go, whether an entry dispatched it or QUOTA or
                                                INSERT_FAIL did (an unlabelled one past the
                                                response timeout excepted)
count would go below zero                       counted response at count 0
dispatch after a port-down event                a request decided to a worker after its port-down
                                                event was decided
mover decision for a slot that is not busy      busy mark lost between issue and decision
operation not expected at the decision          any other message at the pipe head
kick count within the limit                     kick count above KICK_LIMIT
mover can come to rest (liveness)               no path on which the mover stops
=============================================== ===================================================

2.4 Cuts
--------

The whole model does not finish in five minutes, so every run enables one
group of operations beside requests and responses. The runs are given in the
following table.

====================== ================================================ ===========================
run                    enabled                                          left out
====================== ================================================ ===========================
table_insert           inserts, mover, one worker                       sweeper, links, config, host
table_ageing           two keys, one request, sweeper and time          links, config, host
table_ageing_busy      one key, two requests, sweeper and time          links, config, host
table_ageing_late      table_ageing_busy with late responses            as table_ageing_busy
table_ageing_late_keys table_ageing with late responses                 as table_ageing
table_links            one key, link changes and port events, two       sweeper, config, host
                       generations
table_config           one key, worker enable and disable               sweeper, links, host
table_host             three keys, one worker, one request, host        sweeper, links, config
                       writes, pipe depth 2
table_reset            table_ageing_busy with engine domain resets      links, config, host
table_reset_late       table_reset with late responses                  as table_reset
table_reset_keys       table_ageing_late_keys with engine domain resets as table_ageing
table_reset_links      table_links with engine domain resets            sweeper, so no hold is
                                                                        released, config, host
table_reset_pin        table_reset with pin resets as well              as table_reset
table_insert_pin       table_insert with two workers                    as table_insert
====================== ================================================ ===========================

A fault that needs two of these groups at once is not covered. Two keys with
two requests and the sweeper did not finish in 300 s (more than 19 million
states), so the ageing runs take either the second key or the second request.
``table_links`` with eight generations did not finish in 300 s either (more
than 15 million states). With two generations a generation comes round after
two port-down events, which gives a stale response more chances to be taken
as current than eight do.

No port goes down in ``table_reset_pin``, so its generations stay 0 and its
pin reset differs from the soft reset only in the insert hold that it loads.
``table_reset_links`` with pin resets as well, run by hand, passes with the
same 1,958,272 states as ``table_reset_links``. A soft reset that keeps the
generations therefore already reaches every state that a pin reset gives.
``table_insert_pin`` with the sweeper did not finish in 300 s (more than 30
million states), so INSERT_FAIL is checked without the end of a mark or a
hold.

2.5 Session Counts
------------------

Every entry carries its client port, and the model keeps the engine's count
SESSIONS[*p*] and quota SESSION_QUOTA[*p*] for each port. A decision changes
the count only where it writes or removes a valid entry, as the specification
states it.

=============================== ==============================================
decision                        change of SESSIONS
=============================== ==============================================
NEW                             +1 for the ingress port
NEW_STASH                       +1 for the ingress port, −1 and +1 for the
                                displaced entry's port (way 0 and stash)
QUOTA, INSERT_FAIL, NO_WORKER   none
hit, response, lost-count clear none, the client is kept
mover step                      none, the client moves with the entry
idle eviction                   −1 for the evicted entry's port
host delete                     −1 for the deleted entry's port
host write                      +1 for the written port, −1 for the port of
                                an entry that it overwrites
quota write                     none, a lowered quota evicts nothing
double error                    none, the entry reads as empty
engine domain reset             every count cleared with the table
=============================== ==============================================

A request that misses with a draw result, while SESSIONS of its ingress port
is at or above the port's quota, is dispatched with pin epoch 0 and writes no
entry (QUOTA). The test comes before placement, so a full table at the quota
gives QUOTA, not INSERT_FAIL.

A double error is modelled as the loss of a valid entry from a way row (the
stash has no check code). Every operation reads such a row as empty and writes
it back invalid, so the entry is removed at once, a ghost count of rows lost
for its client is incremented and the insert hold starts. Requests in flight
to the lost session are not let go, because the engine cannot tell them
apart, so a new entry of the key must not count their responses. The model
has no initialization pass, so a lost row stays counted to the end of the
run.

The checks added to section 2.3 are given in the following table.

=============================================== ===================================================
check                                           failure
=============================================== ===================================================
session count equals entries and lost rows of   SESSIONS[*p*] differs from the valid entries of
its client                                      client *p* plus the rows of client *p* lost, in
                                                any state
session count out of range                      a count taken below 0 or above the table size
                                                plus the lost rows
new session refused below its quota             QUOTA while the valid entries of the port are
                                                below its quota
cover: port 0 session in the stash              never reached in a quota run
cover: port 0 above a lowered quota             never reached in a quota run
cover: new session dispatched with pin epoch 0  never reached in a quota run
cover: port 0 at its quota with a lost row      never reached in a quota run with errors
=============================================== ===================================================

Keys 0 and 1 come from port 0 and key 2 from port 1, and all three share row
0 of both ways. Two ports are the fewest at which a count charged to the
wrong port is seen. Port 0 alone has a writable quota (0 to 2, reset 2), and
the quota of port 1 stays at 2. The runs are given in the following table.

====================== ================================================ ==============================
run                    size and switches                                left out
====================== ================================================ ==============================
table_quota            3 keys, 1 row per way, 1 stash slot, 2 ports, 1  sweeper and time, so no
                       worker, 1 request, pipe depth 2, quota writes,   eviction, rotation, release or
                       one double error on any way row                  end of the insert hold, links,
                                                                        config, host, requests from
                                                                        another port than their key's,
                                                                        INSERT_FAIL (no fourth key),
                                                                        the refusal check
table_clients          table_host with 2 ports, host writes of either   sweeper, links, config, quota
                       port that may overwrite a valid entry            writes, double errors
table_quota_lost       table_quota with the refusal check               as table_quota
table_lost_busy        1 key, 1 worker, 2 requests, one double error on sweeper, links, config, host,
                       a row with requests in flight                    quota writes
table_quota_pin        2 keys of port 0, 1 row per way, 2 workers, 2    sweeper and time, so no mark
                       requests, quota writes (0 to 2, reset 2)         or hold ends, links, config,
                                                                        host, the stash, double errors
table_quota_pin_ageing 1 key, 1 row per way, 2 workers, 2 requests,     links, config, host, double
                       quota writes (0 or 1, reset 1), sweeper and time errors, a second key
====================== ================================================ ==============================

This is the smallest table in which the third insert of one row displaces an
entry of port 0 into the stash, the mover kicks it between the ways, and the
sweeper evicts it, while requests of port 0 are refused or admitted by the
quota. The sweeper is left out of ``table_quota``, so the session count
after an eviction is checked only with one port (the ageing runs), and a
lowered quota is never freed by an eviction in this run. With the sweeper
the run did not finish in 300 s on the present rules: more than 23 million
states with busy rows allowed to fail, more than 26 million after 194 s
with only idle rows failing, more than 28 million after 218 s without double
errors and more than 10 million after about 100 s without quota writes. It
passed in 97 s on the rules of release 2.1. The labelled counts, holds and
request ages multiply the states of three entries. With one request in flight no request of a lost session can
be held when its key is inserted again, so that case is run alone in
``table_lost_busy``. Two larger sizes were stopped undecided on one thread:
requests of either port for every key (``ANY_CLIENT``) at more than 6.2
million states after 200 s, and two rows per way with the idle limit and the
response timeout apart, without quota writes, at more than 2.7 million states
after 150 s.

``table_quota_pin`` and ``table_quota_pin_ageing`` have one port, and two
workers so that a pin can move. The stash cover is not required of them,
because fewer than three keys never reach the stash. With two keys
``table_quota_pin_ageing`` did not finish in 300 s (more than 110 million
states), so the end of a mark and of the hold it causes is checked with one
key. With soft and pin resets as well, run by hand, it passes with 4,399,172
states in 46 s.

The capacity weights need no change to the model. The draw result and the
threshold test are already free choices within the masks, so a weighted
comparison or a scaled threshold only selects one of the outcomes that the
model explores. The counts are read and written in the decision cycle and
need no forwarding, so the pipeline model is unchanged. The pipeline model
has no dispatch marks, so the rule that a decision sees the mark of every
earlier decision is checked by neither model.

3. Pipeline Model
=================

3.1 Timing
----------

The model keeps the frame of section 7.2: slot 0 a request, slots 1 and 3 a
mover step, slot 2 a sweeper step. Its timing is given in the following table.

======================= ====== ====================================================
item                    value  meaning
======================= ====== ====================================================
DISTANCE                7      issue in cycle *c*, decision in cycle *c* + 7
READ_AT                 2      SRAM sampled in cycle *c* + 2
WRITE_AFTER             2      decision in *d*, SRAM written in *d* + 2
WINDOW                  7      decisions whose writes the read cannot see
======================= ====== ====================================================

A read in cycle *c* + 2 sees the writes of decisions before cycle *c*, and a
write that lands in the read's own cycle is not seen. The decisions of cycles
*c* to *c* + 6 are therefore forwarded, which is DISTANCE − READ_AT +
WRITE_AFTER = 7 entries, from the write that lands in the cycle of the read to
the decision in the cycle before. The RTL sets READ_AT and WRITE_AFTER itself,
and its window must be derived the same way.

3.2 Size
--------

An entry holds its key and a one-bit count, which a request sets and an idle
sweeper step first clears and then evicts on. Its other fields are carried
unchanged through the pipeline, so the key and count are enough to see a stale
row. The runs are given in the following table.

================= ============================================== =================================
run               size                                           left out
================= ============================================== =================================
pipeline_forward  3 keys on row 0, 1 stash slot, sweeper on      two stash entries at once
pipeline_mover    4 keys as in section 2.1, 2 stash slots        sweeper, so no eviction and no
                                                                 kick count clear
================= ============================================== =================================

Responses, ports and host accesses are left out of the pipeline, because
every one of them forwards and writes back its rows as a request does. Both
configurations together with the sweeper and two stash entries did not finish
within 300 s (more than 28 million states).

3.3 Checks
----------

Every decision checks that each forwarded row equals the atomic, in-order view
(decision used a stale row), that a lookup miss finds the key nowhere, and
that a mover decision finds its slot busy. The invariants are no duplicate
key and every entry in one of its own rows, and the liveness property is that
the mover can come to rest.

3.4 Weakened Variants
---------------------

Four switches weaken the pipeline. The first three are run by ``make model``
and must fail with the stated check. The results are given in the following
table.

======================= ========================================== ========================================
switch                  change                                     result
======================= ========================================== ========================================
DROP_OLDEST             window misses the write landing in the     decision used a stale row
                        read's cycle
DROP_YOUNGEST           window misses the decision of the cycle    decision used a stale row
                        before
NO_BUSY and             mover steps pick slots without busy marks  entry outside its own rows
NO_KEY_CHECK            and move whatever the slot holds
NO_BUSY alone           busy marks removed, key check kept         no failure (run by hand, 103,260 states)
======================= ========================================== ========================================

The busy marks are therefore needed for the mover's rate and for agreement
with the reference model, while the key check alone keeps the table correct.

4. Results
==========

The runs of ``make model`` on the rules of the specification, with the
verifier's default of one thread per core (15 cores) on a shared machine on
which place and route and testbench runs of other work kept about seven cores
busy, are given in the following table. The default switches of the message
model are the specified rules.

====================== ============ ========== ======= ==================================
run                    expected     states     time    result
====================== ============ ========== ======= ==================================
table_insert           pass         67,051     2 s     passes
table_ageing           pass         1,987,886  32 s    passes
table_ageing_busy      pass         134,906    3 s     passes
table_ageing_late      pass         230,690    4 s     passes
table_ageing_late_keys pass         4,574,846  69 s    passes
table_links            pass         784,576    14 s    passes
table_config           pass         124,776    2 s     passes
table_host             pass         285,559    4 s     passes
table_quota            pass         204,576    2 s     passes, without the sweeper
table_clients          pass         3,452,662  51 s    passes
table_lost_busy        pass         69         0 s     passes
table_reset            pass         617,316    9 s     passes
table_reset_late       pass         1,120,140  19 s    passes
table_reset_keys       pass         6,338,604  106 s   passes
table_reset_links      pass         1,958,272  34 s    passes
table_quota_pin        pass         267,492    2 s     passes, without the sweeper
table_insert_pin       pass         2,234,069  55 s    passes, without the sweeper
table_quota_pin_ageing pass         725,382    6 s     passes
table_reset_pin        pass         617,316    9 s     passes
table_quota_lost       refusal      1,712      0 s     fails as expected, section 5.8
pipeline_forward       pass         2,167,537  22 s    passes
pipeline_mover         pass         80,160     0 s     passes
weak_count_stash       count        2,244      0 s     fails as expected
weak_count_mover       count        7,675      0 s     fails as expected
weak_repin_advance     count covers 8,252      0 s     fails as expected
weak_lost_rotate       count covers 70,583     1 s     fails as expected
weak_reset_clear       count covers 1,602      0 s     fails as expected
weak_quota_no_mark     pin moved    56,485     0 s     fails as expected
weak_insert_no_mark    pin moved    648,812    4 s     fails as expected
weak_ageing_no_mark    pin moved    99,845     0 s     fails as expected
weak_pin_reset_clear   count covers 4,434      0 s     fails as expected
weak_window_oldest     stale row    96,753     1 s     fails as expected
weak_window_youngest   stale row    7,820      0 s     fails as expected
weak_no_busy_no_key    own rows     47,263     0 s     fails as expected
====================== ============ ========== ======= ==================================

``weak_count_stash`` leaves the displaced entry out of the count of a
NEW_STASH, and ``weak_count_mover`` takes the occupant that a mover step
swaps into the stash off its count. ``weak_repin_advance`` re-pins a busy
entry with the next pin epoch and count 1, as release 2.1 did,
``weak_lost_rotate`` rotates a lost older count out instead of holding the
entry, and ``weak_reset_clear`` clears the insert hold at the engine soft
reset. ``weak_quota_no_mark``, ``weak_insert_no_mark`` and
``weak_ageing_no_mark`` ignore the dispatch marks in ``table_quota_pin``,
``table_insert_pin`` and ``table_quota_pin_ageing``, and
``weak_pin_reset_clear`` clears the insert hold at the pin reset in
``table_reset_pin``. Each fails its check within a million states.

The runs that the dispatch marks and the insert hold at the pin reset change
are given in the following table, on the rules without them and with them.
Both columns use the pin check of section 2.3 and the same machine.

====================== ======================================= ==========================
run                    without                                 with
====================== ======================================= ==========================
table_insert           passes, 49,513 states, 1 s              passes, 67,051 states, 2 s
table_quota            passes, 67,704 states, 0 s              passes, 204,576 states, 2 s
table_quota_pin        pin moved, 32,119 states, 0 s           passes, 267,492 states, 2 s
table_insert_pin       pin moved, 490,322 states, 3 s          passes, 2,234,069 states,
                                                               55 s
table_reset_pin        count covers, 2,242 states, 0 s         passes, 617,316 states, 9 s
====================== ======================================= ==========================

The failed inserts of ``table_insert`` and the refusals of ``table_quota``
now hold later entries of their keys, which adds states. Every other run
keeps its state count.

Every run is decided and the target exits 0, after 671 s. The session counts
under a double error are checked without the sweeper (section 2.5). The
longest run, ``table_reset_keys``, took 106 s. The state counts of a failing
run depend on the thread schedule, because the search stops at the first
error found.

5. Counterexamples
==================

Each counterexample below is replayed by the engine testbench from the named
case file. Rows are named by the keys that share them.

5.1 Unpinned Request Counted After an Insert
--------------------------------------------

Found by ``table_insert``. A key of the shared rows misses while both rows and
the stash are full, so its request is dispatched with pin epoch 0 and no entry
(INSERT_FAIL). The mover then moves key 3 out of the stash into its own row,
and the next request of the first key inserts it with pin epoch 0 and count 1. The response of the
first request carries a current generation and pin epoch 0, so it is counted,
and the count reaches zero with the second request in flight. The next
request over threshold then moves the pin.

The specification must decide how a response of an unpinned request is told
apart. The model shows that new entries starting at pin epoch 1, with pin
epochs cycling through 1 to 3 and epoch 0 kept for INSERT_FAIL, close this
case (``table_insert_reserved``). Case file ``murphi_insert_fail_pin.txt``.

5.2 Response at the Lost-Count Clear
------------------------------------

Found by ``table_ageing``. A sweeper step clears the count of key 1 as lost,
the session's next request takes the count to one, and the response of the
first request, issued two frames after the sweeper step, is counted against
it. The count reaches zero with the second request in flight. The same
happens to any response that arrives after the clear.

The specification now puts an entry on hold when its older count is found
lost, so that the first response finds OLD_PIN, and the second request is
dispatched with pin epoch 0. Case file ``murphi_lost_clear_late.txt``.

5.3 Late Response After a Re-insert
-----------------------------------

Found by ``table_ageing_late``, which advances the pin epoch at the clear and
allows responses after the response timeout. The entry is cleared as lost,
evicted as idle and inserted again with pin epoch 0, and the first response
matches the new entry. The entry is now held for 100 epochs after the lost
count and is not evicted while held, so only a response 100 epochs or more
late can reach a later entry of the key (``table_ageing_late`` and
``table_ageing_late_keys``). Case file ``murphi_late_response_reinsert.txt``.

5.4 Masks Built Before the Port Event
-------------------------------------

Found by ``table_links``. Sections 8.3 and 9.4 rebuild *H* and *E* in the slot
1 cycle "from the applied levels visible in that cycle", and section 7.1 makes
a change made in a cycle visible from the next cycle. Read that way, the masks
of frame *f* + 1 are built from the levels before the event of frame *f*. The
request issued in slot 0 of frame *f* + 1 is decided in cycle 4\ *f* + 11,
after the event's decision in cycle 4\ *f* + 8, and can be dispatched to a
worker of the port that went down, with the new generation in its tag.

The specification must say that the masks of the event's slot 1 cycle are
built from the new levels, which the engine RTL already does. With that
reading (``MASK_BYPASS``) the run stops at the fault of section 5.5 before any
dispatch after a port-down event is found, and a run with 16 pin epochs to get
past that fault did not finish in 300 s, so the reading is not proved. Case
file ``murphi_mask_after_port_down.txt``.

5.5 Pin Epoch Wrap After Re-pins
--------------------------------

Found by ``table_links`` with the masks bypassed. A request of the session is
spilled to worker 0 with pin epoch 0. The pinned worker's port goes down, and
the session is re-pinned as though nothing were in flight, leaving the spill
outstanding at a worker whose generation is still current. After four pin
changes (re-pins or moves) the pin epoch is 0 again, the spill's response is
counted, and the count reaches zero with a request in flight.

The same wrap followed a lost-count clear and a host write. A pin change now
keeps the pin epoch, and a re-pin of a busy entry holds it, so the spill's
response finds OLD_PIN and the pin cannot move for 100 epochs. Case file
``murphi_pin_wrap_repin.txt``.

5.6 Pin Epoch Wrap After Disables
---------------------------------

Found by ``table_config``. Disabling the pinned worker re-pins the session
(its *H* bit is 0) without advancing that worker's generation, so requests
still held at the disabled worker keep a current generation. After four such
re-pins the pin epoch wraps and the first request's response is counted.
Advancing the generation when a worker is disabled does not close it
(``table_config_disable_gen``). A request issued before the masks are rebuilt
is still dispatched to the disabled worker, which section 12 allows for three
frames, and its tag carries the advanced generation. That request then
outlived four re-pins in the same way. The hold at a re-pin of a busy entry
closes both. Case file ``murphi_pin_wrap_disable.txt``.

5.7 Weakened Pipelines
----------------------

``weak_window_oldest`` fails when a mover step reads its rows in the cycle in
which the write of a sweeper step to the same row lands.
``weak_window_youngest`` fails when a mover step is decided in the cycle after
a request that wrote one of its rows.
``weak_no_busy_no_key`` reproduces the fault that the busy marks and the key
check were added for: two mover steps carry slot 0 with key 3, the first moves
it to its own row, an insert refills the slot with key 0, and the second step
writes key 0 into row 1 of way 1, which is not one of its rows. These runs
show that the checks can fail, and they are not directed tests.

5.8 Refusal Below the Quota After a Lost Row
--------------------------------------------

Found by ``table_quota_lost``. A session of port 0 is inserted and answered,
and a double error then makes its row uncorrectable. The count of port 0
still holds the lost entry, so after a quota write of 1 the next new session
of port 0 is refused with no valid entry of that port. This is the residual
limitation that the specification states for rows lost to uncorrectable
errors, and the run is expected to fail with this check. With the check off,
``table_quota`` shows that the count still equals the valid entries plus the
lost rows of each port in every state. Case file
``murphi_quota_lost_row.txt``.

5.9 Request Held While Its Row Is Lost
--------------------------------------

Found by ``table_lost_busy``. A session is inserted with pin epoch 1 and its
request is held at the worker. A double error removes the entry, and the next
request inserts the session again with pin epoch 1 and count 1. The held
request carries a current generation and pin epoch 1, so its response is
counted against the new entry, and the count reaches zero with the second
request in flight. A request over threshold then moves the pin. The engine
cannot tell such a response apart, because the lost entry's pin epoch cannot
be read. Every insert within 100 epochs of an uncorrectable row, and the
insert of the decision that found it, is now held, so the response finds
OLD_PIN and the third request spills. Case file
``murphi_lost_row_in_flight.txt``.

5.10 Response From Before an Engine Reset
-----------------------------------------

Shown by ``weak_reset_clear``, which clears the insert hold at the engine
soft reset. A session is inserted with pin epoch 1 and its request is held
at the worker. The engine is reset with the generations kept, and the next
request inserts the session again with pin epoch 1 and count 1 while the
first request is still owed, so its response would take the count to zero
with the second request in flight. The soft reset now loads the insert
hold, so the new entry is held and the response finds OLD_PIN
(``table_reset``, ``table_reset_late``, ``table_reset_keys`` and
``table_reset_links``). Case file ``murphi_reset_in_flight.txt``.

5.11 Unpinned Request in Flight at a Move
-----------------------------------------

Found by ``table_quota_pin`` and ``table_insert_pin``. In
``table_quota_pin`` a quota write of 0 refuses the first request of key 0,
which is dispatched to worker 0 with label 0 and no entry (QUOTA), and the
worker holds it. After a quota write of 2 the next request inserts key 0 on
worker 0 with pin epoch 1 and count 1, and its response leaves the entry
idle. A request over threshold then moves the pin to worker 1 while the
refused request is still in flight. In ``table_insert_pin`` key 1 misses
while both rows and the stash are full and is dispatched to worker 1 with
label 0 (INSERT_FAIL). The mover moves key 3 out of the stash into its own
row, the next request of key 1 is inserted into way 0 (NEW_STASH) on worker
1 and answered, and a request over threshold moves the pin to worker 0.

An entry counts nothing for a request that no entry dispatched, so the
entry reads idle. Every QUOTA and INSERT_FAIL dispatch now sets the
dispatch mark of its key, and a new entry is inserted held while the mark
is in force. The new entry's own response and that of the first request
find OLD_PIN, and the request over threshold spills (``table_quota_pin``,
``table_insert_pin`` and ``table_quota_pin_ageing``). Case files
``engine_quota_pin_hold.txt`` and ``engine_insert_fail_pin_hold.txt``.

5.12 Response From Before a Pin Reset
-------------------------------------

Found by ``table_reset_pin``. A session is inserted with pin epoch 1 and
its request is held at the worker. The reset pin clears the table and the
generations, and the next request inserts the session again with pin epoch
1, generation 0 and count 1. The tag of the first request also carries
generation 0 and label 1, so its response would take the count to zero with
the second request in flight. The reset pin now loads the insert hold as
the soft reset does, so the new entry is held and the response finds
OLD_PIN. Case file ``engine_pin_reset_in_flight.txt``.

6. Case File Use
================

The ``murphi_*.txt`` case files use the command set of the engine testbench.
Each reproduces its counterexample at the engine's own sizes (eight stash
slots, 64 workers) with registers set for short ages and forced draws, and
ends in the step at which the checks of the testbench would report the fault. The
results on the engine RTL and reference model, built by Verilator from the
current sources, are given in the following table.

==================================== ======= ===============================================
case                                 result  report
==================================== ======= ===============================================
murphi_insert_fail_pin               pass    failed-insert response OLD_PIN, last request
                                             spills
murphi_lost_clear_late               pass    late response OLD_PIN, last request spills
murphi_late_response_reinsert        pass    late response OLD_PIN, last request spills
murphi_mask_after_port_down          pass    no dispatch to port 0 after the event
murphi_pin_wrap_repin                pass    last request spills
murphi_pin_wrap_disable              pass    late response OLD_PIN, last request spills
murphi_quota_lost_row                pass    QUOTA below the quota, count restored by the
                                             engine reset
murphi_lost_row_in_flight            pass    late response OLD_PIN, last request spills
murphi_reset_in_flight               pass    late response OLD_PIN after the soft reset,
                                             last request spills
engine_quota_pin_hold                pass    insert after QUOTA held, both responses
                                             OLD_PIN, last request spills
engine_insert_fail_pin_hold          pass    insert after INSERT_FAIL held, both responses
                                             OLD_PIN, last request spills
engine_pin_reset_in_flight           pass    insert after the reset pin held, response from
                                             before it OLD_PIN, last request spills
==================================== ======= ===============================================

The cases of sections 5.11 and 5.12 ran on commit 4513397 (CI step
engine-tb and release run 19), and each fails on the RTL without the dispatch
marks and the pin's hold (commit 2cde56e). Every case in the table is in
the CI list of the engine testbench. The passing
``murphi_mask_after_port_down`` does not show which frame carried the event,
so it only shows that the RTL dispatched nothing late in that run. In
``murphi_quota_lost_row`` the quota of every port is set to 1, because the
testbench derives the ingress port from the key. ``murphi_lost_row_in_flight``
keeps its pin checks on the key whose row it damaged until a decision reads
that row, which lets the key's requests go.

7. Decisions Taken
==================

The specification took the following decisions from the counterexamples.
Entries label their counts with pin epochs 1 to 3, and pin epoch 0 marks a
dispatch that no count holds, which closes section 5.1. A pin change keeps the
pin epoch, and the sweeper rotates the two labelled counts of a busy entry
every response timeout, so a lost response of a busy session is found and a
label is used again only after its count was rotated out at zero. A lost
count, a re-pin of a busy entry and a count overflow put the entry on hold for
100 epochs, and so does every insert within 100 epochs of an uncorrectable
row, which closes sections 5.2, 5.3, 5.5, 5.6 and 5.9 for every response
decided less than 100 epochs after its request. Every engine domain reset, by
the soft reset or by the reset pin, loads the insert hold, which closes
sections 5.10 and 5.12. A QUOTA or INSERT_FAIL dispatch marks its key, and
every new entry of the key inserted within 100 epochs is held, which closes
section 5.11. With these rules every run keeps the pin check of section 2.3,
which takes every request in flight, whether an entry dispatched it or not.
The masks of a slot 1 cycle are built from the levels of that cycle's own port
event, as section 5.4 asked. Section 5.8 stays a residual limitation.
