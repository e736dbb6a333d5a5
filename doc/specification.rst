.. ============================================================================
.. specification.rst : dispatch engine formats and table semantics
.. ============================================================================

===========================================
RPC Dispatch Switch Prototype Specification
===========================================

1. Design
=========

The switch forwards RPC requests from clients to workers with session affinity.
Every frame received on one of the eight gigabit ports is stored in the packet
buffer and classified. An RPC request or response becomes a packet operation
for the dispatch engine, which looks its 64-bit session key up in a cuckoo
table and returns a decision. A request is rewritten for the chosen worker and
sent to that worker's port. A response is sent back to the client port named
in its route tag. Every decision also produces a 64-bit trace record.

The engine runs on ``clk_engine`` (50 MHz) in a fixed frame of four cycles.
Each cycle issues one operation into a single read-modify-write pipeline over
two table ways of 8,192 entries and an 8-entry stash. An operation reads one
row of each way, and all of its state changes are made in one pipeline stage,
so operations take effect atomically and in issue order. Everything in this
document that the engine does is defined in terms of that order, and the C++
reference model implements it cycle by cycle.

The shell (MACs, packet buffer, parser, rewriter, SDRAM and USB ports) runs on
``clk_sys`` (125 MHz) and the I/O clocks. The shell's ports and the engine's
ports are tabulated in the interface specification.

2. Rates and Sizes
==================

The rates that size the engine are derived in the following table.

=============================== =============================================== ====================
figure                          derivation                                      value
=============================== =============================================== ====================
64-byte frame rate, one port    10\ :sup:`9` / (84 × 8)                         1.488 Mpps
64-byte frame rate, all ports   8 × 1.488                                       11.905 Mpps
decision rate                   50 MHz / 4                                      12.5 M/s
decision margin                 12.5 / 11.905 − 1                               5.0 %
trace bandwidth at full rate    12.5 M/s × 64 bit                               0.80 Gb/s
SDRAM bandwidth at 70 %         0.7 × 100 MHz × 16 bit                          1.12 Gb/s
trace ring                      32 MiB / 8 byte                                 4,194,304 records
trace ring duration             4,194,304 / 11.905 M/s                          0.35 s
sweeper pass                    8,192 steps × 4 × 20 ns                         0.66 ms
table capacity                  2 × 8,192 + 8                                   16,392 entries
=============================== =============================================== ====================

The statement of work gives 0.76 Gb/s for the trace stream at full load, which
is 11.905 Mpps × 64 bit. The engine can decide 12.5 M/s, which gives 0.80 Gb/s,
still below the 1.12 Gb/s available. Both figures are kept.

3. RPC Frames
=============

3.1 Frame Format
----------------

An RPC frame is an Ethernet II frame without VLAN tag, carrying IPv4 with a
20-byte header (IHL 5, not fragmented) and UDP (protocol 17). The RPC header
follows the UDP header. Multi-byte fields are big-endian. A 64-byte frame holds
the 42 bytes of Ethernet, IPv4 and UDP headers, the 16-byte RPC header, two pad
bytes and the FCS.

The RPC header fields are given in the following table.

====== ===== ====================================================================
offset bytes field
====== ===== ====================================================================
0      1     version (bits 7:4, must be 1) and type (bits 3:0, 1 request, 2 response)
1      1     flags, passed through
2      2     route tag
4      8     session key
12     4     request identifier, passed through
====== ===== ====================================================================

3.2 Route Tag
-------------

The switch writes the route tag into every request it forwards, and the worker
echoes it unchanged in the response. The tag fields are given in the following
table.

====== ============ ===================================================================
bits   field        meaning
====== ============ ===================================================================
2:0    port         client ingress port of the request
8:3    worker       worker that the request was sent to
11:9   generation   that worker's generation when the request was decided
13:12  pin epoch    label of the session count that the request raised, or 0 (section 8.4)
15:14  period       load period of the decision (section 9.3)
====== ============ ===================================================================

3.3 Classification
------------------

A frame is a request when its RPC type is 1 and its UDP destination port equals
the RPC UDP port register. A frame is a response when its RPC type is 2 and its
UDP source port equals the UDP port configured for the worker named in its
route tag. A worker answers from its own port to whatever port the client used,
so a response is not required to be addressed to the RPC port. Any other frame,
including one with version not equal to 1 or too short to hold the RPC header,
is an other frame. It is sent to the ingress port's default port or dropped, by
a per-port register, and is counted either way.

A frame of type 0x8808 is a MAC control frame (IEEE 802.3, clause 31) and is
never forwarded. A PAUSE frame that the port obeys (section 17.2) is taken by
the MAC and counted in PAUSE_RECEIVED alone. Every other MAC control frame,
of any destination and opcode, is handled as an other frame of a port set to
drop them, so it counts in RX_FRAMES, RX_OTHER and DROP_NOT_RPC. IEEE 802.3
counts an unknown opcode as unsupported, and the switch has no counter of its
own for it.

3.4 Rewrite
-----------

A forwarded request gets the worker's MAC address, IPv4 address and UDP port as
its destination, the switch MAC address as its source, and the decision's route
tag. The IPv4 header checksum is updated incrementally (RFC 1624, section 3)
and the UDP checksum is set to zero. A response is forwarded with the switch
MAC address as its source and is otherwise unchanged. An other frame is
forwarded unchanged.

4. Engine Operations and Decisions
==================================

4.1 Packet Operation
--------------------

The shell sends one packet operation for every RPC frame, once the frame is in
the packet buffer with a good FCS. Its fields are given in the following table.

======= ===== =====================================================================
field   bits  meaning
======= ===== =====================================================================
kind    1     0 request, 1 response
key     64    session key
tag     16    route tag (responses)
port    3     ingress port
handle  10    first page of the frame in the packet buffer
======= ===== =====================================================================

4.2 Decision
------------

The engine returns one decision for every packet operation, in operation order.
Its fields are given in the following table.

======= ===== =====================================================================
field   bits  meaning
======= ===== =====================================================================
handle  10    handle of the operation
kind    1     kind of the operation
action  2     0 send to worker, 1 send to client, 2 drop
cause   3     drop cause, 1 (no healthy worker) is the only cause the engine gives
egress  3     egress port: the worker's port, or the tag's client port
tag     16    route tag to write into a request, the received tag for a response
======= ===== =====================================================================

5. Table Entry and SECDED
=========================

5.1 Entry
---------

An entry holds 100 data bits, given in the following table.

====== ============ =========================================================
bits   field        meaning
====== ============ =========================================================
99     valid        the entry holds a session
98:35  key          session key
34:29  worker       pinned worker
28:26  generation   generation of the pinned worker when it was pinned
25:23  client       ingress port of the session's first request
22:21  pin epoch    label of the current count, 1 to 3, or 0 for a held entry
20:14  current      requests in flight under the pin epoch, 0 to 126
13:7   older        requests in flight under the previous label, 0 to 126, or 127 (unknown)
6:0    age          epoch of the last rotation, hold or activity, modulo 128
====== ============ =========================================================

The in-flight count of a session is the sum of two counts, each with a
label. A request raises the current count, whose label is the entry's pin
epoch *pe*, and carries *pe* in its route tag. The older count holds the
requests raised under the previous label, which is 3 for *pe* = 1 and *pe* − 1
otherwise. A response lowers the count whose label it carries. The sweeper
rotates the counts of a busy entry that is not held once RESP_TIMEOUT epochs
have passed since its age (section 10.2). The current count then becomes the
older one and the
pin epoch takes the next label (1, 2, 3, 1), unless the older count still
holds requests, which are then lost. The pin epoch changes at nothing else,
and a pin change keeps it.

An entry is idle when its pin epoch is above 0 and both counts are 0, and busy
otherwise. Only an idle entry is evicted or has its pin moved by MOVE. The age of a
busy entry is the epoch of its last rotation, or of the request that made it
busy, and the age of an idle entry is the epoch of its last request or
response.

An entry with pin epoch 0 is held. Requests of its session may be in flight
under labels that it no longer counts, so it counts nothing, its age holds the
epoch at which the hold began, and both count fields are written 0 and
ignored. A held entry is
busy. Its requests are dispatched with pin epoch 0, and no response with pin
epoch 0 lowers any count. The sweeper releases it 100 epochs after the hold
began, with the older count 127, which stands for the requests dispatched
during the hold. A count of 127 is never lowered and is cleared by the next
rotation. The hold lasts 100 epochs whatever RESP_TIMEOUT is (100 ms at the
default epoch, 134 s at the largest EPOCH_FRAMES), and the pin of a held
session does not move. A session that is re-pinned while busy or loses a
response about once every 100 epochs, or keeps more than 126 requests in
flight, is therefore held most of the time. Pin epoch 0 in a route tag also
marks a request dispatched without an entry (INSERT_FAIL or QUOTA), whose key
is then marked (section 8.7).

5.2 Check Code
--------------

The 108-bit SRAM word is the 100 data bits in bits 99:0, seven Hamming check
bits in bits 106:100 and an overall parity bit in bit 107. In the Hamming code
the codeword positions run from 1 to 107. Check bit *j* sits at position
2\ :sup:`j`, and data bits 0 to 99 fill the other positions in ascending order
(data bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9).
Check bit *j* is the XOR of the data bits whose position has bit *j* set. The
parity bit makes the XOR of all 108 bits zero.

On a read, the syndrome *s* is the XOR of the stored and recomputed check bits,
and *p* is the XOR of all 108 stored bits. The outcomes are given in the
following table.

=========== ============ ===================================================
*p*         *s*          outcome
=========== ============ ===================================================
0           0            no error
1           0            parity bit in error, data good (corrected)
1           power of two check bit in error, data good (corrected)
1           3 to 107,    data bit at position *s* inverted (corrected)
            not a power
1           108 to 127   uncorrectable
0           not 0        uncorrectable
=========== ============ ===================================================

An operation treats an uncorrectable row as empty, counts it, and writes the row
back invalid unless the operation itself writes an entry there. The decision
also sets the insert hold, a counter of epochs, to 100. Every decision that
reads an uncorrectable row sets it: packet operations, mover and sweeper
steps, and host table reads and writes, which read both rows of their index
(section 12). The counter is lowered by one in every slot 0 cycle in which
the epoch is incremented, and a set in the same cycle wins, leaving 100. The
insert hold is kept through an engine soft reset and loaded with 100 by the
initialization pass that follows it, in the cycle that advances the
generations (section 14), because the reset empties the table while
requests of its entries may still be in flight, and eight soft resets bring
a generation back to the value in their tags. The reset pin (and PLL lock)
loads the insert hold with 100 as well, because it restarts the generations
at 0 while requests from before it may still be in flight. A new
entry is inserted held (section 8.4) when the insert hold is above 0 in its
decision cycle, when its own decision read an uncorrectable row, because
requests of the lost entry may be in flight under any label, or when its
key's dispatch mark is set (section 8.7). The insert hold
is one counter for the whole table, so one uncorrectable row holds every new
session for 100 epochs, and a row with a hard fault, read uncorrectable on
every sweeper pass, keeps every new session held. An invalid row,
as written by the initialization pass, an eviction or an uncorrectable
write-back, is the all-zero codeword, and an empty stash slot is all zero
with next way 0 and kick count 0.

6. Hashing
==========

6.1 H3 Hash
-----------

Way *w* uses a matrix M\ :sub:`w` of 64 rows of 13 bits. The row index of a key
*K* in way *w* is the XOR of the rows M\ :sub:`w`\ [*i*] for every bit *i* with
*K*\ [*i*] = 1.

6.2 Seed Expansion
------------------

Both the matrices and the draw generator use the 32-bit xorshift step

::

   x = x ^ (x << 13);  x = x ^ (x >> 17);  x = x ^ (x << 5);

on unsigned 32-bit values. A seed of zero is replaced by 1. M\ :sub:`w` is
filled in the first 64 cycles of the initialization pass from the shadow seed
register HASH_SEED\ *w*: starting from the seed, the step is applied once per
row, and row *i* (0 to 63) takes bits 12:0 of the value after step *i* + 1.

The seed registers are shadows. A host write changes no hash until the next
initialization pass, which copies the shadows when it starts, so live sessions
are never re-hashed under traffic.

7. Frame Schedule and Pipeline
==============================

7.1 Cycles and Frames
---------------------

Cycle 0 is the first ``clk_engine`` cycle after the engine reset is released.
The initialization pass takes cycles 0 to 8,191. Frame *f* (from 0) takes
cycles 8,192 + 4\ *f* to 8,195 + 4\ *f*, and slot *s* of the frame is its cycle
8,192 + 4\ *f* + *s*. An input presented in a cycle is sampled at the clock
edge that ends it. A state change made "in" a cycle is visible from the next
cycle on.

7.2 Slots
---------

Each slot issues at most one operation, as given in the following table.

==== ======================================================================
slot operation
==== ======================================================================
0    packet operation, when one is offered and the decision space was free
1    mover step, and the port event of the frame
2    host access when one is offered, otherwise a sweeper step
3    mover step
==== ======================================================================

An operation issued in cycle *c* is decided in cycle *c* + 7. Its decision
sees the state changes of every operation decided before cycle *c* + 7, and
nothing else. Cycles between issue and decision belong to the pipeline
(hashing, address fan-out, SRAM read, output register, bank multiplexing,
SECDED decoding with forwarding), which the reference model does not
represent. Every issued operation writes back both rows it read, with its own changes
and corrected, and an uncorrectable row that it does not replace is written
back invalid. An issue slot whose operation is absent is a bubble, which reads
and writes nothing.

7.3 What an Operation Takes at Issue
------------------------------------

An operation takes some values at its issue cycle and carries them to its
decision. The model reproduces each of them at the same cycle.

* the frame number, the epoch and the load period of its frame
* the draw values of its frame (section 8.2)
* for a packet operation, the healthy mask *H* and the eligible mask *E* as
  visible in its issue cycle
* for a mover step, the stash slot and the key it was issued for (section 11.2)
* for a port event, the port and its new levels

Every other value (table rows, stash, loads, generations, worker
configuration with the capacity weights, session counts, quotas, registers)
is read in the decision cycle. The spill limits are the exception, because
they follow a walk of their own (section 9.6).

7.4 Accepting Operations
------------------------

``op_ready`` is high in slot 0 cycles of a running engine when
``decision_space`` was high in the previous cycle. An operation is accepted
when ``op_valid`` and ``op_ready`` are both high. ``hreq_ready`` is high in
slot 2 cycles of a running engine, and a host access is accepted when
``hreq_valid`` is high with it. The engine never stalls. An operation that was
not accepted waits for the next slot of its kind.

8. Packet Operations
====================

8.1 Lookup
----------

A packet operation with key *K* reads row h\ :sub:`0`\ (*K*) of way 0 and row
h\ :sub:`1`\ (*K*) of way 1. In its decision cycle it searches way 0, way 1 and
stash slots 0 to 7, in that order, and the first valid entry with key *K* is
the hit. A row is taken as corrected by its check code, with the last write to
that row by an earlier decision replacing the SRAM contents.

8.2 Draw
--------

The draw generator holds a 32-bit value *S*. It is loaded from DRAW_SEED (zero
replaced by 1) when the initialization pass starts, and frame *f* uses
*S*\ :sub:`f`, where *S*\ :sub:`0` is the seed and *S*\ :sub:`f+1` is one
xorshift step of *S*\ :sub:`f`. The draw values are *r*\ :sub:`1` =
*S*\ :sub:`f`\ [11:0] and *r*\ :sub:`2` = *S*\ :sub:`f`\ [27:16].

A draw is made from a worker mask *M*. A plain draw takes *M* = *E*, or
*M* = *H* when *E* is empty. A draw that excludes a worker takes *M* = *E*
even when *E* is empty. For *M* with *n* set bits, select(*M*, *k*) is the
index of the (*k*\ +1)-th set bit counted from bit 0. The two candidates are

* *n* = 0: none
* *n* = 1: *c*\ :sub:`1` = select(*M*, 0), and no *c*\ :sub:`2`
* *n* ≥ 2: *k*\ :sub:`1` = *r*\ :sub:`1` mod *n*, *k*\ :sub:`2` = *r*\ :sub:`2` mod
  (*n* − 1), then *k*\ :sub:`2` is incremented if *k*\ :sub:`2` ≥ *k*\ :sub:`1`;
  *c*\ :sub:`1` = select(*M*, *k*\ :sub:`1`) and *c*\ :sub:`2` = select(*M*, *k*\ :sub:`2`)

The remainders are formed without a multiplier. The candidates depend only on
values taken at issue, so the hardware can form them while the rows are read.

The choice is made in the decision cycle, from the loads and capacity weights
(section 9.6) of that cycle. A plain draw takes *c*\ :sub:`2` only when
*c*\ :sub:`2` exists and

   load[*c*\ :sub:`2`] × *w*\ [*c*\ :sub:`1`] < load[*c*\ :sub:`1`] × *w*\ [*c*\ :sub:`2`],

and otherwise takes *c*\ :sub:`1`. A draw with *n* = 0 has no result. Both
products are exact (a 16-bit load times a 4-bit weight) and are formed without
a multiplier. With equal weights *c*\ :sub:`2` is taken exactly when its load
is strictly lower, which is the rule of release 1. A plain draw therefore has
no result only when no worker is healthy. A draw that excludes worker *P*
first removes *P* from the candidates. With two left it chooses as a plain
draw, with one left it takes it, and with none it has no result.

When every healthy worker's port is overloaded, *E* is empty and a plain draw
falls back to *H*. A new session or a re-pin then goes to a worker of an
overloaded port rather than being dropped, while a spill or move finds no
other worker and the request stays with its pinned worker.

8.3 Masks
---------

A worker is healthy when it is enabled and its port is up, and eligible when it
is healthy and its port is not overloaded. *H* and *E* are registers of 64 bits
that are rebuilt in every slot 1 cycle from the worker configuration visible
in that cycle and the applied port levels as that cycle's port event leaves
them (section 9.4). A packet operation
takes them in its issue cycle. The pinned worker *P* of a hit is down when
*H*\ [*P*] = 0, and its port is overloaded when *H*\ [*P*] = 1 and
*E*\ [*P*] = 0.

8.4 Request
-----------

Let *ep* be the operation's epoch, *T* its period, and gen[*w*] and
load[*w*] the tracker's values in the decision cycle. "Dispatch to *X* with
label *l*" means: action 0, egress the port of *X*, tag {*T*, *l*, gen[*X*],
*X*, ingress port}, and the load update of section 9.2.

"Counting" a request on entry *e* means the following. When *e* is held, *e*
is unchanged and the label is 0. When its current count is 126, *e* is put on
hold (pin epoch 0, both counts 0, age *ep*) and the label is 0. Otherwise the
current count is incremented and the label is *e*.pin epoch, whether *e* is
idle or busy, and the age is set to *ep* only when *e* was idle. A hold at a
count overflow is counted in no counter and has no trace record of its own.

A request that hits entry *e* with pinned worker *P* = *e*.worker is decided in
this order.

1. *P* down, or *e*.generation ≠ gen[*P*]: a plain draw. With a
   result *X*, the entry is re-pinned as though nothing were in flight (worker
   *X*, generation gen[*X*]) and the request is dispatched to *X* (outcome
   REPIN). An idle entry keeps its pin epoch and takes current count 1 and age
   *ep*, and the label is its pin epoch. A busy entry is held, with age *ep*
   unless it was held already, and the label is 0. With none, no worker is
   healthy, and the request is dropped with cause 1 and the entry is unchanged
   (outcome NO_WORKER).
2. load[*P*] ≥ limit[*P*] (the spill limit of section 9.6), or *P*'s port
   overloaded: a draw from *E* that excludes *P*. With a result *X* and *e*
   idle, the pin moves (worker *X*, generation gen[*X*], current count 1, age
   *ep*, pin epoch kept, outcome MOVE) and the request is dispatched to *X*
   with the pin epoch. With a result *X* and *e* busy, the request spills to
   *X*, the pin stays and the request is counted (outcome SPILL). With none,
   the request is dispatched to *P* and counted (outcome PINNED_FULL).
3. Otherwise the request is dispatched to *P* and counted (outcome HIT).

A request that misses is a new session and takes a plain draw. With none, no
worker is healthy, and it is dropped with cause 1 (outcome NO_WORKER). A
dropped request's decision has egress 0 and tag 0. With a result *X* and
SESSIONS[*c*] ≥ SESSION_QUOTA[*c*] for its ingress port *c* (section 13.4),
no entry is written and the request is dispatched to *X* with label 0
(outcome QUOTA), as an insert failure is. A request is never dropped for its
quota. Otherwise the new entry is {valid, *K*, *X*, gen[*X*], ingress port,
pin epoch 1, current count 1, older count 0, age *ep*} with label 1, or,
under the insert hold of section 5.2 or a dispatch mark of section 8.7, the
same entry held (pin epoch 0, both counts 0) with label 0. It is placed by
the first rule that applies.

1. Row h\ :sub:`0`\ (*K*) of way 0 empty: the entry goes there (outcome NEW).
2. Row h\ :sub:`1`\ (*K*) of way 1 empty: the entry goes there (outcome NEW).
3. A stash slot is empty, busy or not: the entry goes into way 0, and the
   entry it displaces goes into the lowest empty stash slot with next way 1
   and kick count 0 (outcome NEW_STASH).
4. Otherwise the insert fails. The request is dispatched to *X* with label 0
   and no entry is written (outcome INSERT_FAIL). The first insert failure
   after an initialization pass latches the occupancy (section 13.3).

MOVE requires an idle entry, so a pin never moves by MOVE while a request
counted by the entry is in flight, nor while the entry is held or its older
count is unknown. REPIN also moves the pin of a busy or held entry, because
its worker is down or of an older generation, and then holds the entry. A
request dispatched with label 0 by INSERT_FAIL or QUOTA is counted by no
entry. It marks its key, and an entry of the key inserted within 100 epochs
is held (section 8.7), so its pin does not move by MOVE while that request
is in flight. The response times for which these rules hold are given in
section 10.3.

8.5 Response
------------

A response with tag {*q*, *pe*, *g*, *W*, *c*} is always sent to client port
*c* (action 1, egress *c*, tag unchanged). When *g* ≠ gen[*W*] it changes no
count (outcome STALE_GEN). Otherwise the load of *W* is lowered (section 9.2)
and the session is looked up. A hit on an entry that is not held, with *pe*
equal to the label of its current or older count, is counted (outcome
COUNTED). That count is decremented unless it is 0 or 127, and when both
counts are 0 afterwards the age is set to *ep*. The age is set also when the
response lowered nothing because its count was 0 already, so a stray response
of an idle session delays its eviction. Any other hit, which includes
every hit on a held entry and every tag with pin epoch 0, changes nothing in
the entry (outcome OLD_PIN). A miss changes no entry (outcome NO_SESSION).

8.6 Order
---------

Two operations on one key are decided in issue order, each seeing the other's
effects. The second request of a new session, sent back to back, hits the
entry that the first inserted. A response decided before the insert of its own
request finds no session. A lookup of an entry that a mover step is moving
finds it in the stash before the step's decision and in its new row after it.
A host write is decided in slot 2 between the packet operations of its frame
and the next frame. A request decided after a sweeper eviction of its entry is
a new session.

8.7 Dispatch Marks
------------------

The engine keeps 1,024 dispatch marks, each a valid bit and a 16-bit epoch
serial, in an SRAM of 1,024 × 17 bits. The epoch serial is a 16-bit count of
epochs. It is cleared by the engine domain reset and incremented, modulo
65,536, in every slot 0 cycle in which the epoch is incremented, the cycle
that lowers the insert hold (section 5.2). The mark of key *K* is word
h\ :sub:`0`\ (*K*) mod 1,024.

A request that is dispatched with label 0 by QUOTA or INSERT_FAIL writes its
key's mark valid with the epoch serial of its decision cycle. A NEW or
NEW_STASH decision finds the mark set when it is valid and the epoch serial
of the decision cycle, less the mark's serial modulo 65,536, is below 100.
The entry is then inserted held (section 8.4). Every later decision sees the
mark of an earlier one. The initialization pass writes every mark invalid
(section 14), and nothing else clears a mark.

Keys whose way 0 rows agree in bits 9:0 share a mark, so a mark can hold the
entry of another key. An entry held at its insert has counted no request, so
such a hold only delays its moves and its eviction. A mark that is not
written again reads as set once more for 100 of every 65,536 epochs, so an
entry can also be held in 0.15 % of the epochs after a mark that no longer
concerns it.

9. Load Tracker
===============

9.1 State
---------

For each of the 64 workers the tracker holds a 16-bit load, four 16-bit period
counts, a 3-bit generation, a 16-bit spill limit and the worker configuration
(enable, port and capacity weight). For
each port it holds the applied up and overload levels.

9.2 Load Updates
----------------

A request dispatched to *X* in period *T* increments load[*X*] and
count[*X*][*T*], each saturating at 65,535. A response with a current
generation *g* and period *q* lowers load[*W*] (saturating at 0) and
count[*W*][*q*] by one when count[*W*][*q*] is above zero and *q* ≠ (*T* + 1) mod 4, where *T* is
the period of the response's own frame.

9.3 Load Periods
----------------

The period of a frame is bits 6:5 of its epoch, so a period lasts 32 epochs.
Frame 0, and every frame that starts an epoch whose bits 4:0 are zero, begins
period *T*. The period counts of (*T* + 1) mod 4, last incremented more than
64 epochs earlier, are then retired one worker per frame. Worker *j* is retired
in the decision cycle of slot 1 of the *j*-th frame of the period (from 0),
which is the slot 0 cycle two frames later, whether or not that slot issued
an operation. The retired period is (*T* + 1) mod 4 of that frame, and a new
period restarts the retire index at 0. Its load is lowered by
count[*j*][(*T* + 1) mod 4], saturating at 0, and that count is cleared. When a
port event clears the same worker in that cycle, the worker ends with zero
counts. A response that arrives while its request's period is being retired
lowers nothing, and a load raised by a lost response returns to its true value
within 96 epochs.

9.4 Port Events
---------------

The engine compares the ``port_up`` and ``port_overload`` inputs presented in
each slot 1 cycle with the applied levels. When a port differs, the lowest such
port takes the input levels as its applied levels in that cycle, and a port
event for it is carried to the slot 1 decision. There, if the port went down,
every worker mapped to it gets load 0, period counts 0 and its generation
advanced by one (modulo 8). Every port event produces a trace record. Because
*H* and *E* are rebuilt in the same slot 1 cycle, every packet operation
decided after the event's decision was issued with the new masks.

9.5 Generations
---------------

Generations are cleared only by the reset pin. An engine soft reset advances
every generation by one when the initialization pass starts. A ``clk_sys``
reset reaches the engine as every port going down.

9.6 Capacity Weights and Spill Limits
-------------------------------------

Every worker has a capacity weight *w* from 1 to 15 (WORKER_CFG bits 11:8,
reset value 1). A written 0 is stored as 1, so a worker leaves service only
through its enable bit. The weight scales the two-choice comparison (section
8.2) and the worker's spill limit

   limit[*j*] = min(THRESHOLD × *w*\ [*j*], 65,535).

The tracker holds limit[*j*] in a register per worker, because the pinned
worker is known too late in the decision to form the product there. One
shared shift-and-add refreshes the registers in a fixed walk. In every cycle
*t* (section 7.1, counted from cycle 0 of the initialization pass), worker
*t* mod 64 is visited: its product is formed from THRESHOLD and its weight as
visible in cycle *t*, and the new limit is visible from cycle *t* + 2. A
decision in cycle *d* reads the limit left by the visits up to cycle *d* − 2.

A THRESHOLD write decided in cycle *t*\ :sub:`w` also loads the new value,
in cycle *t*\ :sub:`w` + 1, into the limit of every worker whose weight is 1
in that cycle, visible from cycle *t*\ :sub:`w` + 2. That load takes the
place of the visit of cycle *t*\ :sub:`w`, so a worker of another weight
visited in cycle *t*\ :sub:`w` keeps its old limit until its next visit. A
write of an unchanged THRESHOLD loads it in the same way. The next packet
decision is in cycle *t*\ :sub:`w` + 2 at the earliest, so with every weight
at 1 each spill test reads THRESHOLD as written, as in release 1. A weight
write, and a THRESHOLD write for a worker of another weight, reach the
worker's limit at its first visit after the write, 1 to 64 cycles after the
write's decision cycle, and the decisions between use the old limit. The
walk runs through the initialization pass, so every limit is settled by
frame 0, and the engine domain reset sets every limit to 64.

Under steady traffic the comparison shares the requests out by weight. A
worker is a candidate in about 2/*n* of the draws over *n* healthy workers, so
its share can follow its weight only while *w*\ [*j*] / *W* stays below 2/*n*,
where *W* is the sum of the weights. Between two draws of one worker about
*n*/2 other draws raise the common level of load per unit of weight, Λ, by at
most *n* / (2\ *W*). When the worker is drawn again it takes the request if its
own load per unit of weight lies below its rival's, so each worker stays
within about 1/*w* + *n* / (2\ *W*) of Λ. With every request answered after
the same delay, a worker's mean load is its request rate times that delay
(Little's law), so its share of the requests is its share of the mean load.
The figures for the case that the engine testbench runs are derived in the
following table.

=============================== =============================================== ==============
figure                          derivation                                      value
=============================== =============================================== ==============
workers and weights             8 of weight 1, 8 of 2, 16 of 4, 32 of 8         64
sum of weights *W*              8 + 16 + 64 + 256                               344
largest share against 2/*n*     8 / 344 against 2 / 64                          0.023 < 0.031
level per unit of weight Λ      mean load in flight / *W*, at least             29
band of a weight 1 worker       1/1 + 64 / 688                                  1.09
tolerance                       band / Λ is 3.8 %, widened                      ± 10 %
=============================== =============================================== ==============

Each group's mean load per unit of weight must lie within the tolerance of
Λ, and each group's share of the new sessions within the tolerance of its
share of *W*. The band is an estimate that leaves out how long the lightest
workers wait between draws. The engine testbench measured the weight 1 group
5.3 % over its share at Λ = 29.07, above the band's 3.8 %, so the tolerance
is held wider than the band, and the case is run at that level.

The weights change no order in the engine. They change only which of two
drawn candidates a plain draw takes and when a pinned worker is full. They
add no operation, slot, table access or forwarding path, and every outcome
that a weighted comparison or a spill limit gives is one that some loads
would give with equal weights, so the order of section 8.6 and the table
protocol are unchanged. The quota test and the SESSIONS update of a decision
are made in its decision cycle, so two new sessions of one port see each
other's counts, as two operations on one key do.

10. Sweeper and Ageing
======================

10.1 Epoch
----------

The epoch is a 7-bit counter of frames. It is 0 in frame 0. At the start of
every later frame a frame counter is incremented, and when it reaches or
passes EPOCH_FRAMES it is cleared and the epoch is incremented, modulo 128.
The frame counter and the epoch of a frame are fixed in its slot 0 cycle.

10.2 Sweeper Step
-----------------

A sweeper step at index *i* reads row *i* of both ways and stash slot *i* mod
8, and in its decision treats each of the three entries alone. An
uncorrectable row is written back invalid and counted. A valid entry with age
difference *d* = (*ep* − age) mod 128 is changed by the first rule of the
following table that applies to it, or not at all.

==================================== ================== ===========================================================
entry                                condition          change
==================================== ================== ===========================================================
held                                 *d* ≥ 100          released: pin epoch 1, current count 0, older count 127, age *ep*
held                                 *d* < 100          unchanged
idle                                 *d* ≥ IDLE_LIMIT   evicted
busy, not held, older count 1 to 126 *d* ≥ RESP_TIMEOUT lost: held (pin epoch 0, both counts 0, age *ep*), LOST_COUNTS counted
busy, not held, older count 0 or 127 *d* ≥ RESP_TIMEOUT rotated: older count := current count, current count 0, next pin epoch, age *ep*
==================================== ================== ===========================================================

The next pin epoch after 1, 2 and 3 is 2, 3 and 1. A held entry has none, and
the sweeper changes it only by its release. A busy entry is never evicted as
idle. A rotation of an entry whose current
count is 0 leaves it idle. The index advances after every step. In the
decision cycle of the step at index 8,191 every stash kick count is cleared,
SWEEP_PASSES is counted, and the index returns to 0.

A step produces a trace record only when it finds a lost count or an
uncorrectable row, so a rotation or a release produces none.

10.3 Limits
-----------

An age difference is only seen correctly while it is below 128. A row is
visited at least once per sweeper pass, which lasts 8,192 frames when no host
access takes slot 2. EPOCH_FRAMES must be at least 1,024, so a pass lasts at
most eight epochs, and IDLE_LIMIT and RESP_TIMEOUT must be at most 100, which
leaves 20 epochs for host accesses. The hold of 100 epochs is bound in the
same way, and a release that the sweeper misses only lengthens the hold by
128 epochs. The defaults are an epoch of 12,500 frames (1 ms), an idle limit
of 5 epochs and a response timeout of 50 epochs.

The rules give the response times in the following table, where *e* is the
epoch of a request, *R* is RESP_TIMEOUT and *P* is the longest time between
two sweeper visits of a row, in epochs. A request is let go when its entry is
put on hold, when its row is lost to an uncorrectable error or to an engine
domain reset, when a host table write replaces or deletes its entry, or when
its worker's generation changes, after which its response is STALE_GEN.

=============================================== ======================================================================
case                                            result
=============================================== ======================================================================
response decided before epoch *e* + *R*         counted, when the request carried a label above 0 and was not let go
response never decided                          count found lost by epoch *e* + 2\ *R* + 2\ *P*, then held
held entry                                      released 100 to 100 + *P* epochs after the hold began
unknown older count after a release             cleared *R* to *R* + *P* epochs after the release
count equal to the requests in flight again     by epoch *e* + 3\ *R* + 100 + 4\ *P* after a lost response
response decided before epoch *e* + 100         never lowers a count that its request did not raise
=============================================== ======================================================================

A label is used again only after the count that holds it is rotated out at
0, or after a hold of 100 epochs. Every entry inserted within 100 epochs of
an uncorrectable row or of any reset, or of a request of its key dispatched
without an entry, is held for 100 epochs. A response can therefore lower a
count that it did not raise only when it is decided 100 epochs or more after
its request. This is the residual limitation of the table protocol. Apart
from it, a pin moves by MOVE while a request of its session is in flight
only when that request was dispatched more than *R* epochs earlier, past its
response timeout. The cost is that every session that is new in the first
100 epochs after a reset, power-up included, is held, so no such pin moves
by MOVE and no such entry is evicted in that time (100 ms at the default
epoch).

A host table write lets the
requests of the entries it replaces or deletes go without a hold, so the host
writes an entry of a session with responses due only with pin epoch 0, and
deletes one only when no response of its session is due within 100 epochs.

11. Stash and Mover
===================

11.1 Stash
----------

The stash holds eight entries in flops, each with its next way (the way the
mover tries) and a 4-bit kick count. It has no check code.

11.2 Mover Step
---------------

A mover step issued in cycle *c* takes the lowest stash slot that is valid,
whose kick count is below KICK_LIMIT, and that is not busy, as visible in cycle
*c*. The slot is busy from cycle *c* + 1 to the step's decision cycle *c* + 7,
so the steps issued in cycles *c* − 6, *c* − 4 and *c* − 2 can hold slots
busy. With no such slot the step is a bubble. The step carries the slot *s*,
its key *K* and next way *w*, and reads the rows of *K* in both ways.

In its decision cycle the step checks that slot *s* is valid and still holds
key *K*, and otherwise does nothing. It uses the next way *w* carried from
issue. When the row h\ :sub:`w`\ (*K*) of way *w*
is empty, the slot's entry is written there and the slot becomes empty. When
the row is occupied, the slot's entry is written there and the occupant takes
slot *s* with next way 1 − *w* and the kick count plus one.

Because a displaced entry is always in the table or in the stash, and every
lookup searches both, a moving entry is never missed.

12. Host Accesses
=================

A host access is decided in slot 2. A register read returns the register's
value in the decision cycle, and a register write takes effect there. A
register access reads no rows. A table read returns the entry at a way and row
(corrected, with its check status, or the raw data bits with the uncorrectable
flag) or at a stash slot (with next way, kick count and the busy mark of the
decision cycle). A table write stores the given 100 bits with a fresh check
code, or the entry and next way in a stash slot with kick count 0, and is
answered with an all-zero response. A table access reads row *i* (location
bits 12:0) of both ways, also for a stash target, and writes both back,
corrected. Every engine register write, to any address, and every table write
produces a trace record. FRAME reads the frame of the decision cycle, which
is the access's issue frame plus 2.

The engine applies its rules to a written entry as it finds it. A pin epoch
of 0 makes a held entry whose hold began at the written age, and its count
fields are ignored until its release writes them. The age is taken as the
epoch of the last rotation, hold or activity, so an age of *ep* − *d* (modulo
128) makes the entry *d* epochs old. The older count may be written 127
(unknown). The current count must be 0 to 126, because a request increments a
current count of 127 to 0.

A configuration write takes effect in its decision cycle, which is the slot 1
cycle two frames after its issue. That slot 1 cycle still rebuilds *H* and *E*
from the old configuration, so packet operations issued from the fourth frame
after the write's own frame are the first to see it.

13. Trace Record
================

13.1 Format
-----------

Every packet operation, port event, engine register or table write and
reported sweeper step produces one 64-bit trace record, given in the following
table. The initialization pass ends with one restart record. At most one record
is produced per cycle.

====== ============ =====================================================
bits   field        meaning
====== ============ =====================================================
63:40  timestamp    frame number of the issue, modulo 2\ :sup:`24`
39:36  kind         0 request, 1 response, 2 port, 3 config, 4 sweep, 5 restart, 6 gap, 7 fill
35:32  outcome      by kind, section 13.2
31:29  port         ingress port, client port or event port
28:23  worker       dispatched, responding or first lost worker
22:20  generation   tag generation
19:18  pin epoch    tag pin epoch
17:16  flags        bit 16 corrected error seen, bit 17 uncorrectable error seen
15:0   digest       key bits 63:48 ^ 47:32 ^ 31:16 ^ 15:0, other kinds 13.2
====== ============ =====================================================

13.2 Outcomes
-------------

The outcome codes are given in the following table.

===== ============ ================= ========================================
code  request      response          other kinds
===== ============ ================= ========================================
0     HIT          COUNTED           port: bit 0 up, bit 1 overloaded
1     NEW          STALE_GEN         config: 0 register write, 1 table write
2     NEW_STASH    NO_SESSION        sweep: bit 0 lost count, bit 1 uncorrectable
3     INSERT_FAIL  OLD_PIN
4     SPILL
5     MOVE
6     REPIN
7     NO_WORKER
8     PINNED_FULL
9     QUOTA
===== ============ ================= ========================================

Request and response records carry the tag's generation and pin epoch, and
the flags of the operation's own row reads, so a QUOTA record carries pin
epoch 0 as an INSERT_FAIL record does. A response record's port is the
tag's client port. For a request that is dropped the
worker field is the pinned worker of a hit, or 0, and generation and pin epoch
are 0. A sweep record has port 0, the worker of the first entry whose count it
found lost (way 0, way 1, stash) or 0, the flags of its row reads, and the row
index as digest. For a config record the worker field holds bits 5:0 of the written data
and the digest holds the register address or the whole 16-bit location of the
command (section 16.2). A table write record carries the flags of its row
reads, and a register write record flags 0.
Config and sweep records have generation and pin epoch 0. A rotation, a
release, and a hold at a REPIN or a count overflow produce no record of their
own. The request record of a REPIN or overflow hold carries pin epoch 0, as
that of a request to a held entry does. A port record has
worker, generation, pin epoch and digest 0. A restart record is all zero
except kind and timestamp.

13.3 Occupancy
--------------

The occupancy counts valid entries in both ways and the stash. Every decision
adds the valid entries it writes and subtracts the valid entries it replaces
or invalidates, as read by that decision. FIRST_FAIL_FILL latches the
occupancy seen by the first insert failure after an initialization pass, and
FIRST_FAIL_FRAME the issue frame of that request. An uncorrectable row counts
as empty as read, so a valid entry lost to a double error stays counted until
the next initialization pass.

13.4 Session Counts and Quotas
------------------------------

The client field of an entry (section 5.1) names the ingress port of the
session's first request. For every port *p* the engine counts in SESSIONS[*p*]
(15 bits) the valid entries in both ways and the stash whose client is *p*,
and the host sets a quota SESSION_QUOTA[*p*] (15 bits, reset value 32,767).
A new session of a port at or over its quota is dispatched without an entry
(outcome QUOTA, section 8.4) and counted in QUOTA_REFUSED[*p*]. Both
SESSIONS and the quota are read in the decision cycle.

SESSIONS follows the accounting of the occupancy. Every decision adds the
valid entries that it writes with client *p* and subtracts the valid entries
with client *p* that it replaces or invalidates, as read by that decision.
The changes by kind of decision are given in the following table.

========================================== ==================================================
decision                                   change of SESSIONS
========================================== ==================================================
NEW                                        +1 for the ingress port
NEW_STASH                                  +1 for the ingress port, the displaced entry keeps its client in the stash
INSERT_FAIL, QUOTA, NO_WORKER of a miss    none
a hit, of any outcome, and a response      none, since a re-pin or move keeps the client
mover step                                 none, the moved entries keep their clients
sweeper eviction                           −1 for the client of each evicted entry
lost count, entry held                     none
rotation, release of a hold                none
hold at a REPIN or a count overflow        none, the entry keeps its client
uncorrectable row written back invalid     none, the row counted as empty as read
host table write                           −1 for the client of a valid entry replaced, +1 for the client of a valid entry written
engine domain reset                        every count cleared with the table
========================================== ==================================================

A row lost to an uncorrectable error counts as empty as read, and its client
cannot be recovered because the 108-bit word has no spare bit, so its
session stays counted until the next initialization pass, as in the
occupancy. SESSIONS[*p*] therefore equals the valid entries of client *p* plus
the rows of client *p* lost since the initialization pass, and a port can be
refused a new session below its quota after such a loss. This is a residual
limitation. ECC_UNCORRECTABLE tells the host when it may apply, and an engine
soft reset restores the count. Lowering a quota below the present count
evicts nothing. New sessions of that port are refused until evictions bring
the count below the quota.

The table holds at most 16,392 entries, and the reset quota of 32,767 also
stays above a count raised by lost rows, so at the reset values no request is
refused and every decision is that of release 1. A quota equal to the table
capacity would turn a full table's INSERT_FAIL, and a NEW after one lost row
at full occupancy, into QUOTA.

14. Reset and Initialization
============================

The engine has two resets. The reset pin (and PLL lock) clears everything,
including the configuration registers, the shadow seeds and the generations.
The engine domain reset (the pin or the engine soft reset) clears everything
else: the pipeline, the stash, the loads and period counts, the spill limits
(to 64), the session counts, the applied port levels (all ports down), the
frame number, the epoch and the epoch serial. The pin loads the insert hold
(section 5.2) with 100, and the soft reset keeps it and its initialization
pass loads it with 100, so every entry inserted in the first 100 epochs after
a reset is held.
Operations in the pipeline are lost without a decision, and the shell drops
their frames with cause "engine reset", counted per port. A decision that left
the engine before the reset reaches the shell, and its frame is forwarded. The table SRAMs keep their
contents through a reset.

After the reset is released the initialization pass writes row *i* of both
ways invalid in cycle *i*, and dispatch mark *i* mod 1,024 invalid, expands
the hash matrices from the shadow seeds,
loads the draw generator and, after a soft reset, advances every generation
and loads the insert hold with 100. No operation is accepted before frame 0. A reset in which the pin reset was
low in any cycle is a pin reset, and generations do not advance. The restart record is produced in
cycle 8,192. From frame 0 on, the port events bring the applied levels up to
the inputs, one port per frame.

The engine state without a reset is given in the following table with the
reason why its start value never reaches an output or a decision. A chip has
no power-up state, so every other flip-flop of the engine is reset by one of
the two resets.

=================== =================== =======================================================
state               held in             why its start value is never used
=================== =================== =======================================================
table ways          two SRAMs of        the initialization pass writes every row invalid before
                    8,192 × 108 bits    frame 0, and no operation or host access issues before
                                        frame 0
dispatch marks      SRAM of 1,024 × 17  the initialization pass writes every mark invalid
                    bits                before frame 0
period counts       SRAM of 256 × 16    the reset marks every count zero, and a marked count
                    bits                reads as 0 until it is written
pipeline operands   flip-flops          rows, draw candidates and counts, table views and
                                        forwarding matches, write rows, session clients,
                                        the copy of the last dispatch mark (read only while
                                        a reset flag marks it written),
                                        candidate loads and weights, response worker and
                                        period, count read addresses and the spill limit
                                        walk's operands are each loaded in the stage before
                                        and read only while the operation pipeline, which is
                                        reset, holds an operation that uses them
output data         flip-flops          ``dec``, ``trace`` and ``hrsp`` are qualified by
                                        ``dec_valid``, ``trace_valid`` and ``hrsp_valid``,
                                        which are reset
=================== =================== =======================================================

The engine testbench also runs every CI scenario and case with every
flip-flop, SRAM and testbench variable at a random start value. Its stimulus
must then equal that of the run without random start values, and every
output must equal the model's.

15. Registers
=============

15.1 Map
--------

Registers are 32 bits wide at word addresses. The host reaches them through the
USB FIFO port. Addresses 0x0000 to 0x03FF are in ``clk_sys`` and 0x0400 to
0x0FFF are in the engine, reached through a handshake crossing and decided in
slot 2. The global and engine registers are given in the following table.
Reads of unmapped addresses return 0, and writes to them are ignored. Both are
answered with status 0, except that an unmapped engine address gets status 3
while the engine is not running, as every engine access does. Addresses
0x1000 and up are unmapped.

=========== ================== ==== ============ ================================================
address     name               mode reset        meaning
=========== ================== ==== ============ ================================================
0x0000      ID                 ro   0x52505357   "RPSW"
0x0001      VERSION            ro   0x00020000   release 2
0x0002      SCRATCH            rw   0
0x0003      SOFT_RESET         wo   0            1 pulses a reset: bit 0 engine, bit 1 trace and SDRAM, bit 2 USB port, bits 15:8 receive port *i*, bit 16 ``clk_sys`` shell
0x0004      RPC_UDP_PORT       rw   7000         UDP destination port of requests
0x0005      SWITCH_MAC_HI      rw   0x0200       MAC bits 47:32
0x0006      SWITCH_MAC_LO      rw   0x00000001   MAC bits 31:0
0x0007      STATUS             ro                bits 7:0 port up, bit 8 PLL locked, bit 9 engine running
0x0008      HOST_ERRORS        ro   0            framing errors on the host port
0x0009      HOST_TIMEOUTS      ro   0            engine accesses that timed out
0x0010      BUFFER_SHIFT       rw   1            pause threshold is the free shared pages times 2\ :sup:`BUFFER_SHIFT`, 0 to 3 (section 17.2)
0x0011      XON_GAP            rw   16           pages below the threshold at which XOFF and overload are released, 0 to 255
0x0012      HEADROOM_PAGES     rw   48           pages a port may take after XOFF, 48 to 96, applied when the buffer is empty
0x0013      PAUSE_THRESHOLD    ro                pause threshold *T* in pages
0x0014      SHARED_PAGES       ro   624          shared pool *S* in pages
0x0100+     port registers                       per port *p* at 0x0100 + 0x20\ *p* (interface specification)
0x0200+     worker addresses                     per worker *w* at 0x0200 + 4\ *w* (interface specification)
0x0300+     PHY management                       set-up settings and status at 0x0300 to 0x0305 (interface specification)
0x0380+     trace capture                        section 18.7
0x0400      ENGINE_ID          ro   0x454E4731   "ENG1"
0x0401      ENGINE_STATUS      ro                bit 0 running, bit 1 initializing
0x0402      THRESHOLD          rw   64           in-flight threshold of a worker, 16 bits
0x0403      IDLE_LIMIT         rw   5            epochs, 7 bits, at most 100
0x0404      RESP_TIMEOUT       rw   50           epochs, 7 bits, at most 100
0x0405      EPOCH_FRAMES       rw   12500        frames per epoch, 24 bits, at least 1,024
0x0406      KICK_LIMIT         rw   8            4 bits
0x0407      HASH_SEED0         rw   0x2545F491   shadow
0x0408      HASH_SEED1         rw   0x9E3779B9   shadow
0x0409      DRAW_SEED          rw   0x6C8E9CF5   shadow
0x040A      FRAME              ro                frame number
0x040B      EPOCH              ro                epoch
0x040C      OCCUPANCY          ro                valid entries
0x040D      FIRST_FAIL_FILL    ro                bit 31 latched, bits 14:0 occupancy
0x040E      FIRST_FAIL_FRAME   ro                frame of the first insert failure
0x0410      counters           ro   0            section 15.2
0x0500+\ w  WORKER_CFG         rw   see text     bit 0 enabled, bits 6:4 port, bits 11:8 capacity weight (a written 0 is stored as 1)
0x0540+\ w  WORKER_LOAD        ro                load of worker *w*
0x0580+\ w  WORKER_GEN         ro                generation of worker *w*
0x05C0+\ p  SESSION_QUOTA      rw   32767        session quota of port *p*, 15 bits (section 13.4)
0x05C8+\ p  SESSIONS           ro   0            valid entries whose client is port *p*, 15 bits
=========== ================== ==== ============ ================================================

A write keeps only the bits of the register's field. XON_GAP and QUEUE_LIMIT
take a larger value as their largest (255 and 2,047), and BUFFER_SHIFT,
HEADROOM_PAGES and TRACE_RING_LOG2 are clamped as sections 17.2 and 18.7
state. The limits of IDLE_LIMIT, RESP_TIMEOUT and EPOCH_FRAMES (section 10.3)
are not enforced.

WORKER_CFG resets to enabled with port *w* / 8 and weight 1, so each port
serves eight workers of equal capacity. The buffer registers at 0x0010 to 0x0014 are kept in the packet
path and reset with ``clk_sys``, as the port registers are. The host port
and the other ``clk_sys`` registers are reset by the pin only, so SCRATCH, RPC_UDP_PORT and the switch MAC address keep their values
through a ``clk_sys`` soft reset. The port counters are cleared by every
``clk_sys`` reset, and a read of one waits for the counter bank (interface
specification, section 3.2). Configuration registers keep their values through an engine soft
reset. A write of a seed register is kept in its shadow until the next
initialization pass.

15.2 Counters
-------------

The engine counters are 32 bits, wrap, and are cleared by the engine domain
reset. They are given in the following table.

========= ====================== ===============================================
address   name                   counts
========= ====================== ===============================================
0x0410    REQUESTS               requests decided
0x0411    RESPONSES              responses decided
0x0412    HITS                   outcome HIT
0x0413    INSERTS                outcomes NEW and NEW_STASH
0x0414    INSERTS_STASH          outcome NEW_STASH
0x0415    INSERT_FAILS           outcome INSERT_FAIL
0x0416    SPILLS                 outcome SPILL
0x0417    MOVES                  outcome MOVE
0x0418    REPINS                 outcome REPIN
0x0419    NO_WORKER              outcome NO_WORKER
0x041A    STALE_RESPONSES        outcome STALE_GEN
0x041B    OLD_PIN_RESPONSES      outcome OLD_PIN
0x041C    NO_SESSION_RESPONSES   outcome NO_SESSION
0x041D    EVICTIONS              idle evictions
0x041E    LOST_COUNTS            lost counts, each putting its entry on hold
0x041F    ECC_CORRECTED          corrected rows read
0x0420    ECC_UNCORRECTABLE      uncorrectable rows read
0x0421    MOVER_STEPS            mover steps that wrote a row
0x0422    PORT_EVENTS            port events
0x0423    SWEEP_PASSES           completed sweeper passes
0x0424+p  QUOTA_REFUSED          outcome QUOTA of ingress port *p*
========= ====================== ===============================================

15.3 PHY Set-Up
---------------

After the reset pin, the MDIO master writes one set-up register in each of
the eight PHYs and reads it back before it starts the link status poll. The
set-up turns on fast link-down, so a PHY reports a lost link within its own
detection time instead of after the link-fail delay of 802.3 (350 to 750 ms
for 1000BASE-T). The
defaults are given in the following table. They are assumed figures, modelled
on the fast link-down control of the Marvell 88E1540 family (copper control
register 3 on page 0), and must be checked against the data sheet of the PHY
that is fitted.

===================== ======== ===========================================================
setting               default  meaning
===================== ======== ===========================================================
register              26       clause 22 register address, on the page selected after reset
value                 0x0200   bit 9 fast link-down enabled, bits 11:10 link-down delay 0 ms
check mask            0x0E00   bits of the read-back that must equal the value
===================== ======== ===========================================================

A PHY whose read-back differs under the mask is written again, at most
three times in all, and then left on its own settings and reported as
failed. The host can change the settings and start a new pass through the
PHY management registers (interface specification, section 3.4).

The whole 16-bit value is written, so every bit outside the mask is written
as in the value. No other PHY register is written, so a part that needs a
page select, an extended register or Energy Efficient Ethernet turned off
for fast link-down is not covered by this set-up.

16. Host Protocol
=================

16.1 Frames
-----------

The host talks to the switch over the USB FIFO bridge in byte frames. A
command starts with the byte 0xA5, and a reply with 0x5A. Multi-byte fields are
little-endian. The command header is given in the following table.

====== ===== =======================================
offset bytes field
====== ===== =======================================
0      1     0xA5
1      1     opcode
2      1     sequence, echoed in the reply
3      1     payload length in bytes
4      n     payload
====== ===== =======================================

The reply header is 0x5A, the opcode, the sequence, a status byte and a 4-byte
payload length, followed by the payload. A byte other than 0xA5 where a command
should start is discarded and counted in HOST_ERRORS.

16.2 Commands
-------------

The commands are given in the following table.

====== =============== ======================================== =========================================
opcode name            payload                                  reply payload
====== =============== ======================================== =========================================
0x01   REG_READ        address (2)                              data (4)
0x02   REG_WRITE       address (2), data (4)                    none
0x03   TABLE_READ      location (2)                             entry (13), status (1), kick (1), 0 (1)
0x04   TABLE_WRITE     location (2), entry (13), next way (1)   none
0x05   TRACE_READ      first record (4), record count (4)       records, 8 bytes each
====== =============== ======================================== =========================================

A location holds the target in bits 15:14 (0 way 0, 1 way 1, 2 stash) and the
row or slot in bits 12:0. An entry is the 100 data bits, bit 0 first, padded
with zeros to 13 bytes. The table status byte holds bit 0 corrected, bit 1
uncorrectable, bit 2 busy and bit 3 next way.

16.3 Status
-----------

The reply status codes are given in the following table.

===== ===============================================================
code  meaning
===== ===============================================================
0     done
1     unknown opcode
2     bad length or location
3     engine not running, or no answer within 100 µs
4     not built (trace readout in a build without the trace unit)
5     trace busy: a capture running or ending, an arm waiting, ``clk_sdram`` in reset or the SDRAM initializing
===== ===============================================================

The reply to a command with an unknown opcode or a bad length follows the
command's payload, of the length its header gives, so the next command stays
framed.

17. Packet Buffer
=================

17.1 Pages
----------

The packet buffer holds 1,024 pages of 128 bytes in 64 DP16KD, four banks of
16 in 2K × 9 mode. Every frame starts a new page, and its pages are counted
against the port that received it until the last of its bytes has been sent
or the frame is dropped. The pages in use on port *p* are *u*\ :sub:`p`, and
*U* is their sum over the eight ports. The pages of the frames queued for
egress port *p*, from their enqueue to their release, are *q*\ :sub:`p`.

17.2 Pause Thresholds
---------------------

The pages are divided into a reserve of *R* = 8 × (HEADROOM_PAGES + 2) pages
and a shared pool of *S* = 1,024 − *R* pages, 624 at the reset values. A page
that port *p* takes while it is held off (XOFF) is counted in its reserve
pages *r*\ :sub:`p`, and a page that port *p* frees is taken off
*r*\ :sub:`p` first while *r*\ :sub:`p` > 0. The other pages in use are
shared, and there are *U*\ :sub:`s` = *U* − Σ *r*\ :sub:`p` of them. The
free shared pages are *F* = *S* − *U*\ :sub:`s`, or 0 when *U*\ :sub:`s` ≥
*S*, and the pause threshold is *T* = *F* × 2\ :sup:`BUFFER_SHIFT`.

Port *p* is sent XOFF when *u*\ :sub:`p` > 0 and either *u*\ :sub:`p` ≥
*T*, *q*\ :sub:`p` ≥ *T*, or port *p* is both held and overloaded (section
17.3).
It is released (XON) when *u*\ :sub:`p` + XON_GAP ≤ *T*, *q*\ :sub:`p` +
XON_GAP ≤ *T*, *r*\ :sub:`p` = 0, and port *p* is not both held and
overloaded. *T* is computed again for every page allocated or freed, so it
falls for every port as the pool fills. From its XOFF on, a port may hold
HEADROOM_PAGES pages in its reserve, and a frame that needs a page beyond
them is dropped and counted in DROP_HEADROOM. Because a port is released only
with an empty reserve, it has all HEADROOM_PAGES pages at every XOFF. An XOFF
carries 0xFFFF quanta and is sent again every 0x8000 quanta (16.8 ms) while
the port stays held off, and an XON carries 0.

The threshold levels at the reset values are given in the following table.

================================ ================================ ==========
case                             derivation                       pages
================================ ================================ ==========
one port busy, XOFF              *u* = 2 (624 − *u*)              416
one port busy, XON               *u* + 16 ≤ 2 (624 − *u*)         410
eight ports equally loaded, XOFF *u* = 2 (624 − 8\ *u*)           73
================================ ================================ ==========

Because *T* is 0 once *U*\ :sub:`s` reaches *S*, every port that holds a page
is held off by then, and a port that holds none is held off at its first
page. A port takes at most one shared page before its XOFF when it held none,
and one in the seven cycles between a threshold crossing and its XOFF,
because a port takes a page at most every 32 cycles, so *U*\ :sub:`s` never
exceeds *S* + 16. Every later page is in the reserve, which holds at most
HEADROOM_PAGES pages a port. The buffer therefore never holds more than *S* +
*R* = 1,024 pages, and a client that obeys PAUSE never loses a frame. A paused
port's transmitter still sends PAUSE frames, as 802.3 Annex 31B allows, so a
port held by its own partner can still hold its client off.

A port obeys a received PAUSE frame (type 0x8808, opcode 0x0001) that is
addressed to the reserved address 01-80-C2-00-00-01 or to the switch MAC
address (SWITCH_MAC_HI and _LO), as IEEE 802.3 Annex 31B requires. A PAUSE
frame to any other address is not obeyed (section 3.3). The switch MAC
address reaches each receive MAC through a handshake from ``clk_sys``, so a
new address is used for every frame that starts 1 µs or more after its
write. A PAUSE frame to the switch MAC address that starts within 0.2 µs of
the end of a reset of its receive domain or of ``clk_sys`` may go unobeyed.

The egress conditions are needed because a stalled egress port fills with
the responses to its own client, which keeps sending requests. Holding that
port off stops those requests at their source. The other ports' frames that
wait in the stalled queue are not a reason to pause them, because new
requests are steered away by the overload level (section 17.3). With the
condition *q*\ :sub:`p` ≥ *T* alone, a port held by its partner for 2 ms at
1,518 bytes let its queue grow to 360 pages, *U* reached 595 of 624, *T*
fell to 58, and five of the other ports, whose own pages include the
responses waiting in the held queue, were held off for 113 to 314 µs. A held
port is therefore held off as soon as it is overloaded, and its queue then
takes only the responses to the requests that its client had already sent
(144 pages at 1,518 bytes). Counting the pages taken under XOFF in the
reserve keeps the headroom of held-off ports out of *T*, so the ports that
feed a stalled port can take their headroom without holding off the ports
that have nothing for it.

At line rate on every port, an egress port is asked on average exactly what
its own ingress brings in, because every request is answered by one response
and each port carries both a client and workers. With frames of mixed sizes a
response is sized apart from its request, so the demand on an egress port
runs above its line rate for long stretches, and nothing but the egress
condition bounds its queue. The overload level cannot, because requests
steered away from the port's workers leave its link free for more requests
from its client, whose responses return to the port. A port whose egress is
asked for more than its line rate is therefore held off by *q*\ :sub:`p` ≥
*T*, which is the intended outcome. While another port is held by its
partner, such an XOFF is not a failure of isolation if the demand on the
port over the measured window is above its line rate. A held port lowers
*T* by 2\ :sup:`BUFFER_SHIFT` times the pages in its queue, so the level is
reached sooner during a hold-off. A port whose frames wait in the queue of
such a port can also be held off by *u*\ :sub:`p` ≥ *T* with nothing queued
for itself, which is a failure of isolation that is left open. The condition
is kept, because it is what holds off a port that feeds a stalled port with
frames that cannot be steered.

The buffer was doubled from the 48 KB estimate to 96 KB for the headroom of
DR-1 and is now 128 KB. With 768 pages, eight equally loaded ports reach XOFF
at 46 pages each, under four 1,518-byte frames, and the 1,518-byte line-rate
run offered 14 % below line rate, still 2.6 % below with 96 pages a port
below XOFF. With 1,024 pages eight equal ports reach 73 pages, and together
with the overload level of section 17.3 the run is at line rate.

BUFFER_SHIFT takes 0 to 3, and a larger value is taken as 3. XON_GAP takes 0
to 255 pages. HEADROOM_PAGES takes 48 to 96, and a value outside is taken as
the nearer limit, since below 48 a client that obeys PAUSE can lose frames at
129 bytes (DR-1). A new HEADROOM_PAGES takes effect in the first cycle in
which no page is in use, because the reserve can move only while the buffer
is empty, and reads return the value as taken, clamped to 48 to 96, also
before it applies.

17.3 Egress Queues
------------------

Each egress port has a queue of frames, kept as a linked list through a
next-frame table of 1,024 entries indexed by the frame's first page, with a
head, a tail and a frame count per port. A descriptor table, also indexed by
the first page, holds each queued frame's rows, rewrite and tag. Both tables
are block RAMs with one write and one read port. An enqueue writes the
descriptor at its first page and, when the list is not empty, the first page
into the next-frame entry of the tail. The lists are served in turn, one
port a cycle. A port's fetch is chosen in its slot from registers, the
tables are read at its head in the next cycle, and its front frame is loaded
three cycles after the choice. When the last frame of a list is fetched, the
head is left to the next enqueue, because that frame's next-frame entry is
not yet written. Because every queued frame holds at least one page, a queue
can never fill, and a decision is never held back by a full queue.
Back-pressure from a slow or paused egress port reaches its own client
(section 17.2) and, as the shared pool fills, the other ports.

A port whose queue holds more than QUEUE_LIMIT pages (24 at reset) is reported
to the engine as overloaded (section 8.3), so new sessions and spills go to
the workers of other ports. The level is released when *q*\ :sub:`p` +
XON_GAP ≤ QUEUE_LIMIT, or when no frame waits in the queue behind those that
the port's reader holds. At 1,518 bytes the limit is two frames. The second
release condition is needed at large frames, because the frame a busy port is
sending holds 12 pages, more than the 8 of the first condition. Without it
every busy port stayed overloaded at 1,518 bytes, *E* was empty for most
decisions (563 of 1,009 requests decided PINNED_FULL in a line-rate run), and
requests could not be steered away from a held port. The earlier limit of 64
frames was 780 pages at 1,518 bytes, more than the buffer, so a congested
port was never reported and the egress load was never balanced. QUEUE_DEPTH
reads the frames in the queue and QUEUE_PAGES reads *q*\ :sub:`p`.

A port is held once its queue holds pages and its reader has sent no byte
for 1,024 cycles, and it stays held until its queue is empty. A busy reader
waits at most for a release and a gap between frames, under 200 cycles, so
in operation only a transmitter stopped by PAUSE from the link partner is
quiet that long with frames waiting. A port slowed to half rate by its
partner stays held for as long as its queue holds frames, so its client
sends only what the port can take.

17.4 Transmit Interface
-----------------------

The queues and the buffer's read side are in the middle of the die, and the
MAC transmitters at the edges. Every transmit signal between a port slice and
the shared logic is registered at both ends. The egress reader sends one byte
a cycle against 16 credits, and a port-side FIFO (``port_tx_fifo``) in the
port slice takes each byte into an input register, stores it in 16 entries and
presents it to ``mac_tx`` from an output register. The FIFO returns one
credit, from a register, for every byte that leaves its storage, and the
reader counts the credit one cycle after it arrives. A credit returns six
cycles after its byte was sent, so a frame streams at one byte a cycle with
ten credits to spare, and the eight-byte preamble fills the FIFO before
``mac_tx`` takes the first byte. A transmitter held by a received PAUSE stops
taking bytes, the FIFO fills and the reader stops when its credits run out, so
no frame credit is needed. The pause level is registered at both ends in the
same way.

A reader releases its frame when the last row returns from the buffer, and
the releases of the eight readers pass one arbiter, lowest port first, and
the page walker, which frees a page every three cycles. A reader has a
release register and a spare behind it. It starts its next frame while the
release of the frame before still waits, and the new frame's release goes
into the spare if that wait outlasts the frame. A frame starts or is flushed
only while the spare is empty. Once a frame has started, none of its rows is
held back, because ``mac_tx`` cannot pause inside a frame and would repeat
its last byte until the next one arrived. A busy port therefore sends its
frames 12 bytes apart unless a release waits longer than the frame after it.
The wait reached 177 cycles at 1,518 bytes, and more than 100 cycles for a
one-page frame of port 5 among frames of mixed sizes.

18. Trace Capture
=================

18.1 Record Path
----------------

Trace capture stores the trace records of the engine (section 13) in a ring
in the SDRAM and returns the kept records to the host. Its core runs on
``clk_sdram``. Records enter from ``clk_engine``, and the host reaches the
registers and the readout from ``clk_sys``.

Every record that the engine emits is written into the record FIFO, an
asynchronous FIFO of 16 entries in LUT RAM from ``clk_engine`` to
``clk_sdram``. An entry holds the record and a 32-bit lost count. A record
that arrives while the FIFO is full is lost, and so is every record after it
until the write side sees the FIFO empty. The write side counts the lost
records, and the next record written carries their number as its lost count,
saturating at 2\ :sup:`32` − 1, after which the count starts again from 0.
The write side runs on the pin reset of ``clk_engine``, so an engine soft
reset does not flush it.

In ``clk_sdram`` the capture stage takes one entry per cycle. While no
capture is running (section 18.3) the entries are taken and discarded. While a
capture is running, an entry with a lost count above 0 adds two records to
the capture, a gap record and then its own record. A gap record has kind 6,
the timestamp of the record after it, the lost count saturated at 65,535 as
its digest, and 0 in every other field. Every record added to a capture is
numbered by the write count, which starts from 0 at arming, and belongs at
ring position write count modulo the ring size. It enters the ring buffer, a
FIFO of 512 records in two DP16KD, from which the ring writer writes it to
the SDRAM. While the ring buffer is full the capture stage takes no entry, so
the record FIFO fills and records are lost at its write side.

The rates that size the ring buffer are derived in the following table.

===================================== ================================================ ==============
figure                                derivation                                       value
===================================== ================================================ ==============
peak record rate                      slots 0, 1 and 2 of a frame, 3 records per 80 ns 37.5 M/s
records at full line rate             one request or response per 64-byte frame        11.905 M/s
write rate, row open                  one record per four ``clk_sdram`` cycles         25 M/s
sustained write rate                  25 M/s × (780 − 16) / 780, one refresh stall      24.49 M/s
longest write stall                   end of burst, tWR, precharge, refresh, activate  16 cycles, 160 ns
                                      (2 + 2 + 2 + 7 + 3)
records in a stall at the peak rate   160 ns × 37.5 M/s                                6
worst sustained rate without          full line rate and one sweep record per frame    24.41 M/s
port records                          (11.905 + 12.5)
ring buffer                           512 records, 20.5 µs of writing                  2 DP16KD
===================================== ================================================ ==============

A stall or a burst of port, configuration and sweep records is absorbed by the
528 entries of the ring buffer and the record FIFO. The worst sustained case
is a sweeper pass in which nearly every step reports a cleared count (8,192
frames, 655 µs) at full line rate, which stays 0.34 % below the sustained
write rate. Port records come on top only when port levels change, and trace
capture does not bound their rate. With one port record every four frames
during such a pass, 3.04 M/s exceed the writer for 655 µs. Of the 1,992
records in excess the ring buffer and the record FIFO absorb 528, so about
1,460 records are lost, counted in TRACE_LOST and marked by gap records.

Every gap record takes a ring slot that a record would otherwise have had, so
each run of losses costs one record more. If each record were lost only while
the FIFO is full, the runs would be one or two records long and nearly every
loss would need a gap record of its own. A run therefore lasts until the write
side sees the FIFO empty. The FIFO refills from empty in 16 / 3.04 M/s =
5.3 µs, so the pass above has at most 124 runs and loses at most 124 records
for their gap records. At the end of an overload a run can also lose records
that the FIFO would have held, at most those that arrive while its 16 entries
drain.

A pass is checked against these figures as follows, with *S* the records
sent during the pass, *T* its length, *E* = *S* − 24.49 M/s × *T* its excess
and *G* the gap records of the capture.

* *G* is at most *E* / 16, rounded down (the runs of losses).
* TRACE_LOST is at most *E* − 528 + *G* + 16.
* TRACE_LOST is at least *S* − 25 M/s × *T* − 528, because no more than the
  row-open write rate can leave the ring buffer.

18.2 Ring
---------

The ring holds *N* = 2\ :sup:`R` records, where *R* is TRACE_RING_LOG2 as
latched at arming (4,194,304 records at the reset value 22). The record at
ring position *p* is stored at word address 4\ *p* in four 16-bit words, bits
15:0 first. Word address bits 8:0 are the column, bits 10:9 the bank and
bits 23:11 the row, so a row holds 128 records and consecutive rows alternate
banks.

The ring writer asks the SDRAM controller for write bursts. A burst starts at
the ring position of the oldest record in the ring buffer that has not been
asked for, and takes every such record up to the end of the row, so it has 1
to 128 records. The next burst is asked for as soon as the controller accepts
a request and the ring buffer holds records not yet asked for, so a backlog
is written in whole rows. Bit 0 of TRACE_TEST holds the writer. No burst is
asked for while it is set, and a burst already asked for is completed.

18.3 Arm, Trigger and Stop
--------------------------

The state of capture is read in TRACE_STATUS bits 1:0, with the values given
in the following table.

===== ========== =====================================================================
value state      meaning
===== ========== =====================================================================
0     idle       no capture since the ``clk_sdram`` reset
1     armed      a capture without a trigger
2     triggered  a capture whose trigger was taken
3     stopped    the capture has ended and every record added to it is in the SDRAM
===== ========== =====================================================================

A capture runs from its arming until it ends by a stop, by its post-trigger
count or by a new arm. When it has ended, the state stays at 1 or 2 with
TRACE_STATUS bit 2 set until the ring writer has written every record of the
ring buffer, and then changes to 3.

A write of 1 to TRACE_CONTROL bit 0 arms capture. The arm waits, with
TRACE_STATUS bit 3 set, while a write burst is in flight, while a readout is
under way and while the SDRAM is not ready (TRACE_STATUS bit 6). A capture
that was running ends at once, and no record is added while the arm waits.
Arming empties the ring buffer, clears the write count, the trigger position,
TRACE_KEPT, TRACE_LOST, TRACE_GAPS and both cycle counters, and latches the
settings as follows, with *N* = 2\ :sup:`R`.

* the ring size *N*
* POST = min(TRACE_POST, *N*)
* PRE = min(TRACE_PRE, *N* − POST)
* the trigger enables of TRACE_TRIGGER_ENABLE

A write of a setting takes effect at the next arming, and a readout uses the
ring size of the capture that it reads.

A trigger is taken only in state 1 while the capture runs. Its sources are
TRACE_CONTROL bit 1, a rising edge of the ``trace_trigger`` pin, seen two to
three ``clk_sdram`` cycles after the edge, and, where the latched enables allow
it, a request record with outcome INSERT_FAIL (bit 0) or any record with the
uncorrectable flag, bit 17 (bit 1). A gap record never triggers. The trigger
position *P* is the write count of a triggering record, or for a register or
pin trigger the write count when the trigger is seen, which is the number of
the next record added. The first trigger is taken and later ones are ignored.

The capture ends when the write count reaches *P* + POST. A record trigger
with POST 0 therefore ends it without adding the record, and a register or
pin trigger with POST 0 ends it at once. A write of 1 to TRACE_CONTROL bit 2
ends it at once. When one write sets several bits of TRACE_CONTROL, they are
applied in the order stop, arm, trigger, so stop with arm starts a new
capture, and arm with trigger takes the trigger as the arm completes, at
position 0.

Records are numbered where they enter the ring buffer, and the capture ends
at that point, so every record that the ring writer still holds when the
capture ends belongs to it and lies inside the kept window.

18.4 Kept Records
-----------------

The ring is filled once the write count has reached *N*, which TRACE_STATUS
bit 4 shows until the next arming. In state 3 TRACE_KEPT holds the number *K*
of kept records, and in every other state it reads 0. With *W* the write count
at the end of the capture and *C* the number of records added from *P* on,
*K* is as follows.

* after a trigger, *K* = *C* + *B*, where *B* is PRE when the ring was filled
  at the trigger and min(PRE, *P*) otherwise
* without a trigger, *K* is PRE when the ring was filled and min(PRE, *W*)
  otherwise

Kept record *i*, with 0 the oldest, is at ring position (*W* − *K* + *i*)
modulo *N*. Because PRE + POST ≤ *N*, no record of the capture overwrites a
kept record.

18.5 Readout
------------

A TRACE_READ command (section 16.2) with first record *F* and count *M* is
checked in ``clk_sdram``. It is answered with status 5 in states 1 and 2,
while an arm waits or while the SDRAM is not ready, and with status 2 when
*F* + *M*, taken in 33 bits, exceeds TRACE_KEPT. Otherwise it is answered with
status 0 and the kept records *F* to *F* + *M* − 1, oldest first, each as
eight bytes, least significant first. The kept records can be read any number
of times until the next arming or ``clk_sdram`` reset.

The records pass to ``clk_sys`` through the readout FIFO, an asynchronous FIFO
of 512 records in two DP16KD. Its block RAM is read at the read pointer on
every ``clk_sys`` edge, with no read enable, and the FIFO gives one record
every third cycle at most, faster than the SDRAM reads them. Each read burst takes, from the ring position of
the next record, the records still to be read up to the end of the row, and
no more than the free room of the readout FIFO less the records asked for and
not yet returned, so the FIFO cannot overflow. A slice of two records in
``clk_sys`` takes them from the FIFO, and the host port takes them from the
slice as it sends them. A TRACE_READ is taken only when the reply before
has no record owed and none left in the slice. TRACE_STATUS bit 5 is set
from the acceptance of the command until its last record has been read from
the SDRAM.

When the host port loses the USB link during the reply, the readout still
runs to its end and the rest of its records are discarded in ``clk_sys``. A
TRACE_READ that arrives meanwhile waits until the last of them has been
discarded, at most 40 ns per record.

18.6 Resets
-----------

A reset of ``clk_sdram`` alone (SOFT_RESET bit 1) ends any capture and returns
capture to state 0. It clears every trace register and TRACE_TEST except the
settings TRACE_PRE, TRACE_POST, TRACE_RING_LOG2 and TRACE_TRIGGER_ENABLE, which
are cleared by the reset pin and PLL lock only. The record FIFO and the
readout FIFO are flushed, and the ring contents are lost because the SDRAM is
not refreshed during the reset. While ``clk_sdram`` is in reset, host accesses
are answered in ``clk_sys``: TRACE_STATUS reads 0x80, every other trace
register reads 0, writes are dropped and TRACE_READ is answered with status 5.
A readout under way when the reset starts is completed with fill records
(kind 7, every other field 0), so the host receives the length it was
promised. What the reset does to the SDRAM pins and to an open row is given
in section 19.7. After the reset the controller initializes the SDRAM
(section 19.3) and reports ready 10,072 cycles (100.7 µs) later. Until that
is done TRACE_STATUS bit 6 is low, TRACE_READ is answered
with status 5 and an arm waits.

Outside a reset of ``clk_sdram``, ``memory_ready`` falls only when the SDRAM
controller loses its returned clock (section 19.6). Trace capture then
resets its own ``clk_sdram`` part for 16 cycles, with the effects of a reset
of ``clk_sdram`` alone given above. A capture under way ends and capture
returns to state 0, a burst in flight is dropped, and a readout under way is
completed in ``clk_sys`` with fill records. The kept records are lost with
the SDRAM contents. TRACE_STATUS bit 8 is set by the loss and cleared when
the next arm completes or by a reset of ``clk_sdram``. While the clock stays
lost and during the initialization that follows its return, TRACE_STATUS
bit 6 is low, TRACE_READ is answered with status 5 and an arm waits.

A reset of ``clk_engine`` alone does not reach the record FIFO, so records
written before it are kept, and a running capture goes on. The engine emits
no record while it is in reset, and its restart record after the
initialization pass is captured like any other. The trace registers and the
readout are on the pin reset of ``clk_sys``, so a ``clk_sys`` soft reset does
not reach them, and a ``clk_usb`` reset ends a readout as a lost link does.

18.7 Registers
--------------

The trace registers are at 0x0380 to 0x038F in the ``clk_sys`` page and reach
``clk_sdram`` through a handshake crossing. They are given in the following
table, and 0x038E and 0x038F read 0.

=========== ====================== ==== ========== =========================================================================
address     name                   mode reset      meaning
=========== ====================== ==== ========== =========================================================================
0x0380      TRACE_CONTROL          wo   0          bit 0 arm, bit 1 trigger, bit 2 stop, reads 0
0x0381      TRACE_STATUS           ro              bits 1:0 state, bit 2 capture ended with records still to write, bit 3 arm waiting, bit 4 ring filled, bit 5 readout under way, bit 6 SDRAM ready, bit 7 ``clk_sdram`` in reset, bit 8 returned SDRAM clock lost since the last arming
0x0382      TRACE_PRE              rw   2097152    pre-trigger records, 23 bits
0x0383      TRACE_POST             rw   2097152    post-trigger records, 23 bits
0x0384      TRACE_RING_LOG2        rw   22         ring size, 5 bits, a value below 10 is stored as 10 and one above 22 as 22
0x0385      TRACE_TRIGGER_ENABLE   rw   0          bit 0 insert failure, bit 1 uncorrectable error
0x0386      TRACE_WRITE_COUNT      ro   0          records added since arming, 32 bits, wraps
0x0387      TRACE_TRIGGER_POS      ro   0          write count at the trigger
0x0388      TRACE_KEPT             ro   0          records a readout can return
0x0389      TRACE_LOST             ro   0          sum of the lost counts of the gap records added since arming, wraps
0x038A      TRACE_GAPS             ro   0          gap records added since arming
0x038B      SDRAM_DATA_CYCLES      ro   0          ``clk_sdram`` cycles with data on DQ since arming, outside readouts
0x038C      SDRAM_BUSY_CYCLES      ro   0          cycles since arming in which the ring writer held a record or a burst was in flight and was not held
0x038D      TRACE_TEST             rw   0          bit 0 holds the ring writer
=========== ====================== ==== ========== =========================================================================

The SDRAM efficiency is SDRAM_DATA_CYCLES / SDRAM_BUSY_CYCLES, which must be
70 % or more (section 2) while a backlog is written. Both counters stop when
SDRAM_BUSY_CYCLES reaches 2\ :sup:`32` − 1, after 42.9 s of busy time, so the
ratio is that of the first 42.9 s.

19. SDRAM Controller
====================

19.1 Part
---------

The SDRAM is a 16-bit SDR part of 32 MB (4 banks × 8,192 rows × 512
columns) on ``clk_sdram`` at 100 MHz, run at CAS latency 3 with a
sequential burst of 4 words, which is one record. Record *r* is held in bank
*r*\ [8:7], row *r*\ [21:9] and columns 4 × *r*\ [6:0] to 4 × *r*\ [6:0] + 3
(section 18.2). The part's timing figures are assumed (I/O budget, section
4), and the controller counts them in cycles as given in the following table.

========= ========= ====================================
figure    assumed   cycles
========= ========= ====================================
tRCD      15 ns     2
tRP       15 ns     2
tRAS      37 ns     4
tRC       60 ns     6
tRRD      14 ns     2
tWR       15 ns     2
tMRD      2 clocks  2
tRFC      66 ns     7
tREFI     7.8 µs    at most 780 between AUTO REFRESH
========= ========= ====================================

19.2 Ports
----------

``sdram_controller`` runs on ``clk_sdram`` with its synchronized reset
``rst_n``. Its ports are given in the following table. The SDRAM pins are
listed in the pin plan.

============== ====== ==========================================================================
port           dir    meaning
============== ====== ==========================================================================
``ready``      out    initialization done, requests are taken from now on, low again only at a reset or a loss of the returned clock
``req_valid``  in     a request is offered
``req_ready``  out    a request is taken in a cycle with ``req_valid`` and ``req_ready`` high
``req_write``  in     1 write, 0 read
``req_record`` in     first record, 22 bits
``req_count``  in     1 to 128 records, all in the block of 128 of the first record
``wr_take``    out    one cycle per record written, in record order
``wr_data``    in     the record to write, valid in the cycle of ``wr_take``
``rd_valid``   out    one cycle per record read, in request order, without back-pressure
``rd_data``    out    the record read, valid in the cycle of ``rd_valid``
``data_cycle`` out    a cycle of the command stream with a data word on DQ
============== ====== ==========================================================================

``req_ready`` is high while ``ready`` is high and no request is held, so a
request is held from the cycle after it is taken until its last READ or
WRITE is decided. Word 0 of a record (bits 15:0) is the first word of its
burst. ``wr_take`` is high in the cycle in which the WRITE of its record is
decided, so the requester's FIFO must show that record then. Both
``req_ready`` and ``wr_take`` are driven straight from registers. The first
record of a read arrives about 23 cycles after its READ is decided, and the
records of a request follow 4 cycles apart. ``data_cycle`` is high for the four word
cycles of every burst, counted in the controller's command stream, so it
counts exactly the words that the SDRAM moves.

19.3 Initialization
-------------------

After ``rst_n`` rises the pins keep their reset state until the returned
clock has been seen running and the returned clock layer has started
(section 19.6), about 40 cycles later. The controller then holds CKE high
with NOP commands and DQM high for INIT_CYCLES cycles (10,000, 100 µs),
counted from that point, so that the SDRAM sees all of them. It then issues
PRECHARGE ALL, AUTO REFRESH tRP later, AUTO REFRESH tRFC later and LOAD MODE
REGISTER (0x032: CAS latency 3, burst length 4, sequential, burst writes)
tRFC later. ``ready`` rises 16 cycles after LOAD MODE REGISTER, when that
command has certainly reached the pins, 10,072 cycles after the reset ends.
DQM is low from then on.

19.4 Requests and Rows
----------------------

Each bank keeps its row open until a request needs another row of that bank
or a refresh closes it. A READ or WRITE is decided when its row is open,
after a PRECHARGE and an ACTIVE where another row is open, or after an
ACTIVE where none is. When a request is taken, the block of 128 records
after it (the next bank, and the next row after bank 3) is opened ahead in
the free command cycles between the bursts, so a writer that moves on to
the next block finds its row open and loses no cycle. One command is decided
per cycle, in the following order: a due refresh, the held request's READ
or WRITE, its PRECHARGE, its ACTIVE, and the PRECHARGE or ACTIVE of the next
block. No command of a request is decided in the cycle after it is taken.
The controller uses neither auto-precharge nor BURST TERMINATE.

The shortest spacing between two commands, in cycles, is given in the
following table.

============================ ====== =============================================
from, to                     cycles reason
============================ ====== =============================================
ACTIVE, READ or WRITE        2      tRCD, same bank
ACTIVE, PRECHARGE            4      tRAS, same bank
ACTIVE, ACTIVE               6      tRC, same bank
ACTIVE, ACTIVE               2      tRRD, other bank
PRECHARGE, ACTIVE            2      tRP, same bank
WRITE, PRECHARGE             5      three more words and tWR, same bank
READ, PRECHARGE              4      the burst, same bank
READ or WRITE, READ          4      the burst
WRITE, WRITE                 4      the burst
READ, WRITE                  8      the last read word and the DQ turnaround
AUTO REFRESH, any            7      tRFC
LOAD MODE REGISTER, any      2      tMRD
============================ ====== =============================================

WRITE commands to open rows follow each other 4 cycles apart, within a
request and from one request to the next, when the requester offers its
next request as soon as ``req_ready`` rises. The write rate is then one
record per 4 cycles less the refreshes, 24.6 M records/s. A smoke run
against the SDRAM model wrote 8,192 records in requests of 128 in 33,313
cycles and 2,048 records in requests of one in 8,369 cycles.

19.5 Refresh
------------

A refresh falls due 774 cycles after the previous AUTO REFRESH was decided.
From then on no READ, WRITE or ACTIVE is decided. The open banks are closed
by one PRECHARGE ALL as soon as each of them allows it, and AUTO REFRESH
follows tRP later. The longest wait comes from a WRITE decided in the cycle
before the refresh fell due. Its burst and tWR hold the PRECHARGE ALL off
for 4 more cycles, and tRP holds the AUTO REFRESH off for 2 after that. No
interval between two AUTO REFRESH commands therefore exceeds 780 cycles,
and 8,192 of them take at most 63.9 ms. The SDRAM model measured 780
cycles as the longest interval in the smoke run. The held request then
continues with a new ACTIVE. A refresh in a write stream puts 16 cycles
between two WRITE commands instead of 4, which costs 12 cycles of data per
refresh.

19.6 Returned Clock Layer
-------------------------

``sdram_clk`` leaves an ODDRX1F on ``clk_sdram``, and every other SDRAM pin
is registered in its I/O cell on the returned clock ``sdram_clk_fb`` (I/O
budget, section 4). The controller writes its command stream (CKE, RAS#,
CAS#, WE#, BA, A, DQM, write data and DQ enable) into a ring of eight slots
in LUT RAM, one slot per ``clk_sdram`` cycle. The returned clock side reads
one slot per cycle into the I/O registers. It starts 16 cycles after its
reset ends, three slots behind the write index that it receives through a
Gray-coded synchronizer. Both clocks have exactly the same rate, so the
pointers never slip while the returned clock runs, and the SDRAM sees the
stream cycle for cycle, 7 to 9 cycles after each decision. A slot is read at
least four cycles after it is written and at least two cycles before it is
written again, which leaves more than a period for any drift of the returned
clock's phase.

A READ that leaves the I/O registers on returned edge *n* is taken by the
SDRAM on its edge *n* + 1, and its word 0 by the input registers on edge
*n* + 4. The returned clock side marks its own READ commands, so it knows
which four captured words belong to a burst, and no calibration is needed.
It pushes them into an asynchronous FIFO of 16 words, whose ``clk_sdram``
side takes a word in every cycle and assembles four words into a record.

The controller runs on ``core_rst_n``, which is ``rst_n`` or a lost
returned clock, released on two ``clk_sdram`` edges. The returned clock
side takes ``core_rst_n`` through two flops of its own clock and resets all
of its registers synchronously, so a pin changes only after a returned edge
(section 19.7). The write index of the ring is cleared by ``rst_n`` only and
keeps running while ``core_rst_n`` is low, so that every slot soon holds the
reset state of the pins.

The returned clock is watched from ``clk_sdram`` in two ways. A two-bit
divider on ``sdram_clk_fb``, cleared by ``rst_n`` alone, toggles its top bit
every two returned cycles, and the synchronized bit changes in ``clk_sdram``
at least every three cycles while the clock runs. The returned clock side
also checks, in every cycle, that the synchronized write index leads its
read index by 3 to 5 slots (4, with one slot either way for the
synchronizer). Any other lead means that returned edges were missed, and
the returned clock side then takes the pins to their reset state on its
next edge and reports a slip. The returned clock is taken as lost after 6
``clk_sdram`` cycles without a change of the divided toggle, or at a slip.
Until the first change after ``rst_n`` the monitor waits 15 cycles, because
the divider leaves its own reset two returned edges after ``rst_n``.

A loss holds the controller in reset, with the effects of section 19.7.
``ready``, ``req_ready``, ``wr_take``, ``rd_valid`` and ``data_cycle`` fall,
a held request and the read words in flight are dropped, and no request is
taken. Without returned edges the I/O registers keep the last command, which
the SDRAM would take again on every edge of ``sdram_clk``. A loss by timeout
therefore also presets CS# through the asynchronous preset of its I/O cell,
driven from a falling edge of ``clk_sdram`` so that it reaches the pin about
half a period away from the SDRAM's clock edge. The SDRAM then takes
deselect until the controller restarts. The controller leaves the reset when
the divided toggle has been seen for 16 cycles without a new loss and the
returned clock side is seen stopped, so that its read side is placed anew,
and it then initializes the SDRAM as after a reset (section 19.3). The
monitor starts with the clock taken as lost, so the first start after
``rst_n`` also waits for a running returned clock. As after a reset, the
SDRAM contents are lost and a row that was open stays open until the
PRECHARGE ALL of the initialization.

The times of a loss are given in the following table. The first two bounds
follow from the 6-cycle timeout, up to three cycles of synchronizer delay
and one cycle each for the monitor and the CS# preset. The third allows the
restart wait and the start of the returned clock side on top of the
initialization. The measured figures are those of a directed run against
the SDRAM model, with INIT_CYCLES at 300, on the RTL of commit b4c6986.
``make sdram-clock-loss`` runs the same cases.

================================================ ========================= =========================
event                                            bound                     measured
================================================ ========================= =========================
``ready`` low after the last returned edge       11 cycles                 10 to 11 cycles
SDRAM edges that take the frozen command         11                        9 to 10
``ready`` after the returned clock comes back    INIT_CYCLES + 100 cycles  INIT_CYCLES + 76 to 79
returned clock paused for 2 to 12 cycles         detected                  detected at every length
returned clock paused for one cycle              not detected              one read record shifted
================================================ ========================= =========================

A pause of a single returned cycle moves the lead to 5, which is still
allowed. The SDRAM then takes the command of that cycle twice, and a read
burst in flight is captured one word late. A second such pause is detected.
A ``clk_sdram`` reset during a loss clears the CS# preset without changing
the pin. When the returned clock comes back before the monitor has timed out
again, the one command held in the returned clock side can reach the SDRAM
with CS# low before the slip check resets the pins. The initialization that
follows sets the SDRAM up again in both cases.

The crossings of the controller are given in the following table. The
instance names are those inside ``sdram_controller``.

================= ================= ============================== ============================================ ==================================================
from              to                data                           instance and method                           bound
================= ================= ============================== ============================================ ==================================================
``clk_sdram``     ``sdram_clk_fb``  command stream                 ``u_phy.fetch_data_q``, ring of 8 × 38        one destination period (read 4 to 6 cycles late)
``clk_sdram``     ``sdram_clk_fb``  ring write index               ``u_phy.u_index_sync``, Gray code, two flops  first stage fed by a flop, no logic
``clk_sdram``     ``sdram_clk_fb``  ``core_rst_n``                 ``u_phy.u_run_sync``, two flops               first stage fed by a flop, no logic
``clk_sdram``     ``sdram_clk_fb``  ``rst_n`` to the divider       ``u_phy.u_divider_reset``, ``reset_sync``     asynchronous assertion, release on two edges
``clk_sdram``     ``sdram_clk_fb``  CS# preset on a loss           ``u_phy.deselect_pin_q`` to ``u_pads.u_cs``   half a destination period, asynchronous preset
``sdram_clk_fb``  ``clk_sdram``     divided returned clock         ``u_phy.u_alive_sync``, two flops             first stage fed by a flop, no logic
``sdram_clk_fb``  ``clk_sdram``     slip                           ``u_phy.u_slip_sync``, two flops              first stage fed by a flop, no logic
``sdram_clk_fb``  ``clk_sdram``     read words                     ``u_phy.u_return_fifo``, async FIFO 16 × 16   Gray pointer skew below one destination period
``sdram_clk_fb``  ``clk_sdram``     returned side running          ``u_phy.u_started_sync``, two flops           first stage fed by a flop, no logic
================= ================= ============================== ============================================ ==================================================

19.7 Reset of ``clk_sdram``
---------------------------

While ``rst_n`` is low, ``ready``, ``req_ready``, ``wr_take``, ``rd_valid``
and ``data_cycle`` are low from its first cycle. A held request and the read
words in flight are dropped, and the return FIFO is flushed. ``sdram_clk``
keeps running.

The returned clock side sees the reset two or three of its cycles after
``rst_n`` falls. Until then the SDRAM receives the commands and words that
the controller decided before the reset, at most three cycles of them. On
one returned edge the pins then take their reset state: CKE low, CS#, RAS#,
CAS# and WE# high, DQM high, DQ released, BA and A low. CKE low suspends a
burst in progress. When the initialization takes CKE high again, DQM is
high, so the rest of a write burst writes nothing and the rest of a read
burst leaves DQ two cycles later.

However ``rst_n`` is asserted, it reaches the pins only through
``u_phy.u_run_sync`` and the synchronous resets of the I/O registers. CS#
takes the reset through its data input. Every pin therefore takes its reset
state just after a returned edge, with the output timing of any other
command (I/O budget, section 4). The asynchronous preset of CS# acts only on
a lost returned clock (section 19.6), and a reset clears it without changing
the pin. CKE, CS# and DQM move only at a reset and at the start of the
initialization, so a pin that misses the SDRAM's setup time through a
returned clock trace over the limit of I/O budget section 4 shows there
first in a model that checks these pins at every edge. In the directed run
of section 19.6, 40 assertions of ``rst_n`` at random phases with requests
in flight moved the pins 218,946 times, each time on a returned edge, and
the SDRAM model reported no violation.

A row that is open when the reset starts stays open, and no bank is
refreshed, until the PRECHARGE ALL of the initialization, 100 µs after the
reset ends. A reset longer than 12 µs can therefore keep a row open longer
than the tRAS maximum of common parts (120 µs, assumed). The contents are
lost in any case, and the trace unit keeps nothing across the reset
(section 18.6).

20. Protocol Model Findings
===========================

The table operations and the read-modify-write pipeline were model-checked
in Murphi (protocol models document). The pipeline model passes with the
seven-entry forwarding window, the busy marks and the mover's key check, and
fails when the window is one entry short at either end or when both the busy
marks and the key check are removed. The message model's findings and the
rule each one fixed are given in the following table.

============================================ =================================================
finding                                      rule taken
============================================ =================================================
a failed insert's response counted against   pin epoch 0 reserved for dispatches that no
the session's later entry                    count holds (sections 5.1, 8.4)
pin moved while a request dispatched without dispatch marks hold an entry inserted within
an entry (QUOTA, INSERT_FAIL) is in flight   100 epochs of such a request (8.7)
a response racing a lost-count clear         a lost count puts the entry on hold (10.2)
masks rebuilt before a same-cycle port event masks built from that event's levels (8.3)
late response after eviction and re-insert   labels used again only after a zero rotation or
                                             a hold of 100 epochs (5.1, 10.2)
pin epoch wrap after three pin changes       a pin change keeps the pin epoch, and a re-pin
                                             of a busy entry holds it (8.4)
a lost response of a busy session never      two labelled counts rotated by the sweeper (10.2)
cleared
new session refused below its quota after a  stated limit (13.4), residual
row of its port was lost
request in flight when its row is lost, the  insert hold of 100 epochs after an uncorrectable
session inserted again with pin epoch 1      row (5.2)
request from before a reset counted against insert hold loaded with 100 by the engine soft
an entry inserted after it                   reset and by the reset pin or PLL lock (5.2, 14)
============================================ =================================================

21. Host Tool
=============

21.1 Layers
-----------

The host tool ``rpchost`` operates the switch from a lab PC over the host
protocol of section 16. It is a Python 3.11 package in ``sw/rpchost`` that
uses the standard library only, apart from pyftdi in the board transport, and
it is started as ``python3 -m rpchost``
with ``sw`` on ``PYTHONPATH``. Its layers are modules of their own, as given
in the following table.

================ ===================== ===============================================================
layer            module                content
================ ===================== ===============================================================
transport        ``transport.py``      a byte stream to the switch: ``BoardTransport`` and ``SimTransport``
protocol         ``protocol.py``       commands, replies, sequence numbers, status errors, resynchronization
register map     ``registers.py``      every register with its address, mode, reset value and fields, generated
commands         ``commands.py``       identify, registers, counters, workers, quotas, table, trace, bring-up
trace decoder    ``trace_decode.py``   trace records to text lines
command line     ``cli.py``            ``main(argv)``, the commands of section 21.7, exit codes of section 21.12
================ ===================== ===============================================================

A layer uses only the layers above it in the table. Every error that the tool
raises is a subclass of ``HostError`` (section 21.12).

21.2 Transports
---------------

A transport is a byte stream with the methods given in the following table.
The protocol layer uses nothing else, so a scripted stream that has these
methods can stand in for the switch.

=============================== ==============================================================================
method                          behaviour
=============================== ==============================================================================
``write(data)``                 sends the bytes in order
``read(count, timeout)``        returns 1 to *count* bytes as soon as any are there, or ``b""`` when none came within *timeout* seconds
``link_drop()``                 cuts the USB link and returns once it runs again
``settle()``                    waits until the switch has taken and executed the bytes already written
``discard_input()``             reads and discards whatever has arrived, and returns the number of bytes
``close()``                     ends the connection
``timeout``                     the reply time-out in seconds (section 21.3)
``wait_limit``                  the longest wait for a state in seconds (sections 21.9 and 21.10)
``poll_interval``               the pause between two polls of a register in seconds
=============================== ==============================================================================

A read or write on a stream that the other end has closed raises
``TransportClosed``.

``SimTransport(socket_path, control_path)`` connects to the two Unix-domain
stream sockets that the top-level testbench serves when it is started with
``+usb_socket=PATH`` and ``+usb_control=PATH``. Bytes written to the first go
into the bridge model's FIFO towards the switch, and the bytes that the switch
sends come back on it. The second is a text socket that takes one command per
line and answers each with one line starting with ``ok`` or ``error``. The
tool uses its ``link_drop`` command, which stops the USB clock until the
switch has dropped the link (the bridge is reset and both its FIFOs are
flushed) and answers once the clock runs again, after every reply byte
emitted before the drop has been written to the socket. ``settle()`` reads
the simulation time with the ``time`` command and returns when 50 µs of
simulated time have passed. The other control commands (``sdram_reset``,
``trace_model PATH``, ``counts``, ``time`` and ``quit``) are for tests and are
reached through ``SimTransport.control(line)``, which returns the reply line
and raises ``TransportError`` on an ``error`` reply or when no reply comes
within ``timeout``. The tool holds its own connection to the control socket
from open to close, so the testbench must serve it beside the connection of a
test. The byte socket serves one client at a time and takes the next one when
the last has closed.

``BoardTransport(url)`` reaches the bridge in synchronous FIFO mode through
pyftdi, at the URL ``ftdi://ftdi:232h/1`` by default. Only this class imports
pyftdi, at its construction, and it raises ``TransportError`` naming the
missing package when pyftdi is not installed. Its ``link_drop()`` puts the
bridge in reset mode for 10 ms, which stops its 60 MHz clock long enough for
the switch's clock monitor to reset the USB domain, purges both of its
buffers and returns it to synchronous FIFO mode. ``settle()`` waits 10 ms.

The simulated switch runs far slower than real time, so the time figures are
set per transport, as given in the following table. The command line can
override the time-out (``--timeout``).

=================== ========== ========== =====================================================
figure              board      simulation use
=================== ========== ========== =====================================================
``timeout``         1 s        120 s      reply header after the command, and every payload wait
``wait_limit``      2 s        1,800 s    engine running, SDRAM ready, capture stopped
``poll_interval``   1 ms       0          between register polls
=================== ========== ========== =====================================================

21.3 Protocol Layer
-------------------

``Protocol(transport, sequence=None, probe_values=None)`` runs one command at
a time. Every command is sent with a sequence number, which then advances by
one and wraps from 255 to 0. ``Protocol.sequence`` holds the number of the
next command. Without a *sequence* the first number is drawn at random, so
that a reply left over from an earlier run is unlikely to match.
``open()`` resynchronizes (section 21.4) and must be called before the first
command on a real link, and ``close()`` closes the transport. The methods and their reply payloads are given in
the following table.

======================================= ========= ======================================================
method                                  opcode    returns, on status 0
======================================= ========= ======================================================
``reg_read(address)``                   0x01      the 32-bit value
``reg_write(address, value)``           0x02      ``None``
``table_read(location)``                0x03      the 16 reply bytes
``table_write(location, entry, n)``     0x04      ``None``, *entry* the 13 bytes of section 16.2, *n* the next way
``trace_read(first, count, sink=None)`` 0x05      the 8 × *count* payload bytes, each chunk also given to *sink* as it arrives
``command(opcode, payload, length)``    any       the payload of a reply whose status 0 length must be *length*
======================================= ========= ======================================================

After writing a command, the tool reads the reply header. A header is
accepted only when its first byte is 0x5A, its opcode and sequence are those
of the command, its status is 0 to 5, and its length is that of the command
for status 0 (4, 0, 16, 0 and 8 × count for opcodes 1 to 5) or 0 for any
other status. The tool then reads exactly that many payload bytes and no
more. A 0x5A with another opcode or sequence, and every byte before a 0x5A,
is a stray byte. It is discarded and counted in ``Protocol.stray_bytes``, and
the search for the header goes on at the next byte, so a stale reply is
passed over byte by byte. A header with the command's opcode and sequence but
a status above 5 or a length that does not fit is malformed. The tool
resynchronizes at once and raises ``MalformedReply``, and it never reads the
length of such a header.

The header must be complete within ``timeout`` seconds of the command's last
byte, and every wait for payload bytes is bounded by ``timeout`` again. The
bytes of a header that was not complete count as stray. When either runs out, the tool resynchronizes and raises ``ReplyTimeout``, whose
``cut`` attribute is true when the header had been accepted and its payload
was not complete, and whose ``received`` attribute holds the payload bytes
that did arrive. A status other than 0 raises the ``StatusError`` subclass of
that status (section 21.12) with its name, after the whole reply has been
read, so the link stays in step and no resynchronization follows.

A REG_WRITE to SOFT_RESET (0x0003) with bit 2 set resets the USB port, which
flushes the port's FIFOs before a reply could leave, so the switch sends
none. ``reg_write`` sends such a write without awaiting a reply, calls
``settle()`` so that the write is executed before the link drop, and then
resynchronizes.

21.4 Resynchronization
----------------------

The host port completes a reply under way before it takes the next command,
and a reply is cut only by a reset of the USB domain. After a time-out the
rest of the reply may therefore still arrive, and any of its bytes, a record
digest for example, can look like a reply start. The tool does not hunt for
the next 0x5A. It forces a link drop, which discards the reply in the switch,
and proves the link with a fresh value. Resynchronization runs at
``open()``, after a time-out, after a malformed reply and after the SOFT_RESET
write of section 21.3, in the following steps.

1. ``link_drop()`` and then ``discard_input()``.
2. A REG_WRITE of a fresh value *V* to SCRATCH, with the next sequence number,
   answered with status 0.
3. A REG_READ of SCRATCH, with the next sequence number, answered with status 0
   and the value *V*.

Each probe reply is read as in section 21.3, so the reply of a register access
that was under way at the drop, which the switch still sends once the link is
back (interface specification, section 2.3), is passed over as stray bytes.
*V* is taken from *probe_values* when it is given, and otherwise drawn at
random and different from the previous probe value. A probe that times out,
is malformed, is answered with a status other than 0 or reads another value
starts the steps again from 1, and after three failed attempts the tool raises
``LinkError``. ``Protocol.resyncs`` counts the resynchronizations and
``Protocol.discarded_bytes`` the bytes of step 1. SCRATCH is left holding *V*.
A closed transport ends the resynchronization with ``TransportClosed``.

21.5 Behaviour by Case
----------------------

The tool's behaviour in each case that the protocol allows is given in the
following table. The exit code is that of the command line (section 21.12).

================================================ ==================================================================== ====================== ====
case                                             behaviour                                                            exception              exit
================================================ ==================================================================== ====================== ====
status 0                                         payload returned                                                     none                   0
status 1, 2 or 4                                 whole reply read, error raised with the status name                  ``StatusError``        1
status 3 on an engine access                     whole reply read, error raised. The command line reads STATUS and    ``EngineNotRunning``   1
                                                 says whether bit 9 is low (engine not running) or high (no answer
                                                 within 100 µs). Bring-up and the engine reset wait instead
status 5                                         whole reply read, error raised. The readout treats it as a lost      ``TraceBusy``          1
                                                 capture in state 3 (section 21.10)
no header within ``timeout``                     resynchronization, error raised                                      ``ReplyTimeout``       3
reply cut in its payload                         resynchronization, error raised with ``cut`` true                    ``ReplyTimeout``       3
malformed header                                 resynchronization at once, error raised                              ``MalformedReply``     3
stray or lost bytes before a header              discarded and counted, the search goes on                            none                   0
stale sequence (an earlier command's reply)      passed over as stray bytes                                           none                   0
sequence wrap                                    255 is followed by 0, nothing else changes                           none                   0
resynchronization fails three times              error raised                                                         ``LinkError``          4
socket of the simulation closed                  error raised, no resynchronization is tried                          ``TransportClosed``    4
pyftdi missing                                   error raised when the board transport is made                        ``TransportError``     4
engine not running at bring-up                   wait for STATUS bit 9 up to ``wait_limit``                           ``WaitTimeout``        6
TRACE_READ outside state 3                       the readout is not started, or with ``--wait`` it waits for state 3  ``CaptureNotEnded``    1
fill record or status 5 or 2 during a readout    readout failed at once                                               ``CaptureLost``        5
state, TRACE_KEPT or write count changed at the  readout failed                                                       ``CaptureLost``        5
end of a readout
================================================ ==================================================================== ====================== ====

The protocol leaves the following cases to the user, because a reply that is
lost does not say whether its command was executed. Commands carry no check
code, and the link's own CRC is the only guard against a corrupted byte.

* A REG_WRITE or TABLE_WRITE whose reply times out may or may not have taken
  effect. The tool reports the time-out and does not repeat the write,
  because a write to TRACE_CONTROL or SOFT_RESET is not idempotent. The user
  reads the register back.
* Status 3 does not tell a stopped engine from an access that was not
  answered within 100 µs. The tool reads STATUS bit 9 to tell them apart, and
  an engine reset between the two reads can still mislead it.
* A byte lost on the way to the switch makes the switch take the next
  command's bytes as the rest of the cut one, and the merged command is
  executed. The tool sees a stray reply or a time-out and resynchronizes,
  but it cannot undo such a command. On the board the USB link's CRC and
  retries make the loss one of a link drop, at which the switch discards the
  partly received command (interface specification, section 2.3).

No case was found in which the switch answers against section 16, so the
host protocol is unchanged.

21.6 Register Map
-----------------

``sw/rpchost/registers.py`` is generated by ``sw/gen_registers.py`` and says so
in its first lines. The generator takes the addresses and reset values from
the constants of ``rtl/pkg/rpc_pkg.sv`` and of the register file, engine
registers, trace control, MDIO master, counter bank, pause control and worker
table, and the mode of each register from whether its read and write decodes
exist. It stops with an error when a constant or decode that it expects is
missing. It holds its own table only for what the RTL does not name: the
fields of each register, the specification's names where the RTL's differ,
the offsets of the buffer, port and worker address registers, which the RTL
decodes by literal offset and which the generator checks against those
decodes, and which registers hold a live value and have no reset value. The
generated module
holds ``REGISTERS``, a tuple of ``Register(name, address, mode, reset,
fields)`` in address order, with ``Field(name, high, low)`` fields, and the
lookups ``BY_NAME`` (upper case names) and ``BY_ADDRESS``. A reset value that
is not fixed is ``None``.

A register that repeats per port or worker has one entry per instance, named
with the index in brackets: ``PORT_CONFIG[3]`` at 0x0160, ``RX_FRAMES[3]`` at
0x0170, ``WORKER_CFG[12]`` at 0x050C, ``QUOTA_REFUSED[5]`` at 0x0429 and
``SESSIONS[2]`` at 0x05CA. The worker addresses of interface specification
section 3.3 are named ``WORKER_MAC_HI[w]``, ``WORKER_MAC_LO[w]``,
``WORKER_IPV4[w]`` and ``WORKER_UDP_PORT[w]``. Names are matched without
regard to case. Field names are lower case, for example ``engine_running``
of STATUS (bit 9), ``port`` of WORKER_CFG (bits 6:4) and ``state`` of
TRACE_STATUS (bits 1:0).

``sw/check_register_tables.py`` compares the generated map with the register
tables of this specification (sections 15.1, 15.2 and 18.7) and of the
interface specification (sections 3.1 and 3.4). Every row of those tables
must be in the map with the same address, name, mode and reset value, and
every register in the map must be in a table, except the worker addresses,
which are given in text. A field given in a table's meaning as "bit *n*" or
"bits *h*:*l*" must be a field of the map. The check prints one line per
difference and exits 1 when there is any, or when a table or section is not
found or a row cannot be parsed. ``make host-tool-regmap-check`` regenerates
the map into the build folder, fails when it differs from the committed file,
runs the comparison, and runs it again on a copy of this specification with
one reset value changed (``tests/cases/regmap_bad_table.sed``), where it must
fail.

21.7 Command Line
-----------------

The command line is ``python3 -m rpchost [options] COMMAND [arguments]``. The
transport is chosen by the options given in the following table.

====================== ======================================================================
option                 meaning
====================== ======================================================================
``--sim SOCKET``       simulation transport on the byte socket
``--control PATH``     control socket of the simulation, required with ``--sim``
``--board [URL]``      board transport, URL ``ftdi://ftdi:232h/1`` by default
``--timeout S``        reply time-out in seconds, overriding the transport's
``--sequence N``       first sequence number, 0 to 255
``--verbose``          stray bytes, resynchronizations and every command on standard error
====================== ======================================================================

Without ``--sim`` or ``--board`` the tool takes the simulation sockets from
the environment variables ``RPCHOST_SOCKET`` and ``RPCHOST_CONTROL`` when
both are set, and otherwise fails with exit code 2. Every command but
``reg list`` and ``trace decode``, which need no switch, opens the transport,
resynchronizes, runs and closes it. A register is named by its
name or by its address (``0x0002`` or a decimal number). Numbers are decimal
or hexadecimal with ``0x``. The commands are given in the following table.

======================================================================================================= ======================================================================================================
command                                                                                                 action
======================================================================================================= ======================================================================================================
``identify``                                                                                            reads ID, VERSION, STATUS, ENGINE_STATUS, ENGINE_ID, PHY_STATUS and TRACE_STATUS
``reg read REG...``                                                                                     reads registers
``reg write REG VALUE``                                                                                 writes a value
``reg write REG FIELD=VALUE...``                                                                        reads a ``rw`` register, changes the fields and writes it back. A ``wo`` register starts from 0
``reg list [PATTERN]``                                                                                  lists the map, or the names that contain PATTERN
``counters [--port P]... [--engine] [--host] [--repeat N] [--interval S]``                              reads counters, all groups when none is named, N samples S seconds apart (default 1 and 1.0)
``worker show [W...]``                                                                                  WORKER_CFG, WORKER_LOAD and WORKER_GEN of the workers, all 64 by default
``worker set W [--enable|--disable] [--port P] [--weight N]``                                           changes WORKER_CFG of worker W (or a range ``A-B``) and reads it back
``worker address W --mac M --ipv4 A --udp-port N``                                                      writes the worker's addresses and reads them back
``quota show``                                                                                          SESSION_QUOTA and SESSIONS of every port
``quota set P|all VALUE``                                                                               writes SESSION_QUOTA, 0 to 32,767, and reads it back
``threshold show``, ``threshold set VALUE``                                                             THRESHOLD, 0 to 65,535, read back after a write
``table read LOC...``                                                                                   reads table entries
``table dump [--target T] [--first N] [--count N] [--valid]``                                           reads a range of one target (``way0``, ``way1`` or ``stash``), or every entry
``table write LOC FIELD=VALUE... [--invalid] [--no-verify]``                                            writes an entry and reads it back
``trace arm [--ring-log2 R] [--pre N] [--post N] [--trigger-enable E]``                                 writes the settings given, then arms. E is ``none`` or a list of ``insert-fail`` and ``uncorrectable``
``trace trigger``, ``trace stop``                                                                       TRACE_CONTROL bit 1 or bit 2
``trace status``                                                                                        the capture state and the trace registers
``trace read RAW [--decoded TEXT] [--chunk N] [--wait]``                                                readout of section 21.10, TEXT is RAW with ``.txt`` appended by default
``trace decode RAW [--output TEXT] [--hex]``                                                            decodes a raw file, or with ``--hex`` a file of one hexadecimal record per line
``reset engine|trace|shell|usb|rx P [--no-wait]``                                                       SOFT_RESET bit 0, 1, 16, 2 or 8 + P, then waits as in section 21.9
``bringup [--hash-seed0 V] [--hash-seed1 V] [--draw-seed V] [--engine-reset] [--udp-port N] [--mac M]`` section 21.9
======================================================================================================= ======================================================================================================

A write by name to an ``ro`` register is refused with exit code 2, and so is
a field value that does not fit its field. A write by address is sent as
given. A table location is ``way0:ROW``, ``way1:ROW`` or ``stash:SLOT``.

21.8 Output Formats
-------------------

Every command prints plain text on standard output, one item a line, and
errors on standard error as ``rpchost: NAME: text``, where NAME is the
exception's class. Register addresses and values are written in upper-case
hexadecimal, trace records in lower case, and counts in decimal. A register
line of an address outside the map gives the address as its name. The line
formats are given in the following table.

=============== ==================================================================================================
item            line
=============== ==================================================================================================
register        ``NAME 0xAAAA 0xVVVVVVVV`` followed by `` field=value`` for each field, in decimal
engine register ``NAME 0xAAAA not-running`` in ``identify`` when it was answered with status 3
counter         ``NAME VALUE``, or with ``--repeat`` above 1, ``NAME VALUE DELTA TOTAL``
worker          ``worker W enabled=E port=P weight=N load=L generation=G``
worker address  ``worker W mac=aa:bb:cc:dd:ee:ff ipv4=A.B.C.D udp_port=N``
quota           ``port P quota=Q sessions=S``
table entry     ``LOC check=C valid=V key=0xKKKKKKKKKKKKKKKK worker=W generation=G client=C pin_epoch=E current=N older=O age=A state=S``
stash entry     a table entry line followed by `` busy=B next_way=W kick=K``
dump summary    ``# entries N valid V corrected C uncorrectable U``, the last line of ``table dump``
trace state     ``state=NAME`` and `` field=value`` for the other TRACE_STATUS fields, then one register line
                for each of 0x0382 to 0x038D
readout         ``capture kept K write count W trigger P lost L gaps G``, then
                ``records N raw RAW decoded TEXT``
reset           ``reset KIND done``, or ``reset rx P done``
=============== ==================================================================================================

The lines that each command prints are given in the following table.

===================================== ============================================================================
command                               output
===================================== ============================================================================
``identify``                          a register line for each register read
``reg read``, ``reg write``           a register line for each register read, or of the value written
``reg list``                          ``NAME 0xAAAA MODE RESET field[h:l]...``, RESET ``-`` when not fixed
``counters``                          the counter lines
``worker show``, ``worker set``       a worker line for each worker
``worker address``                    a worker address line for each worker
``quota show``, ``quota set``         a quota line for each port shown or written
``threshold show``, ``threshold set`` the register line of THRESHOLD
``table read``, ``table write``       an entry line, for a write the entry read back
``table dump``                        the entry lines and the dump summary
``trace arm``, ``trigger``, ``stop``  the trace state after the write
``trace status``                      the trace state
``trace read``                        the readout lines
``trace decode``                      the decoded lines, or with ``--output`` the line ``records N decoded TEXT``
``reset``                             the reset line
``bringup``                           one line per step, the last ``bringup done, ports up 0xPP``
===================================== ============================================================================

In a table entry line LOC is written as ``way0:0x0123`` or ``stash:5``, and C
is ``ok``, ``corrected`` or ``uncorrectable``. The fields of an uncorrectable
entry are those of the raw data bits. ``table dump --valid`` leaves out the
entries that are invalid with check ``ok``. With ``--repeat`` each sample
starts with the line ``# sample K``. DELTA is the change since the previous
sample modulo 2\ :sup:`32`, so a counter that wrapped between two reads still
gives its true advance as long as it advanced by less than 2\ :sup:`32`, and
TOTAL is the first value plus every DELTA since, without wrap. DELTA is 0 in
the first sample. SESSIONS is a count, not an event counter, so its DELTA is
the signed change and its TOTAL its value. In Python the same arithmetic is
``commands.counter_delta(previous, value)`` and ``commands.CounterSampler``.

The counter groups are given in the following table.

========== ==========================================================================================
group      counters
========== ==========================================================================================
port P     RX_FRAMES[P] to PAUSE_RECEIVED[P], the sixteen counters at 0x0110 + 0x20 P
engine     REQUESTS to SWEEP_PASSES, QUOTA_REFUSED[0] to QUOTA_REFUSED[7], SESSIONS[0] to SESSIONS[7]
host       TRACE_LOST, TRACE_GAPS, HOST_ERRORS, HOST_TIMEOUTS
========== ==========================================================================================

21.9 Bring-Up
-------------

``bringup`` follows the reset and initialization rules of section 14 in the
following steps. A poll waits up to ``wait_limit`` seconds and then raises
``WaitTimeout``. An engine access answered with status 3 during a wait counts
as not yet running.

1. Open and resynchronize (section 21.4).
2. Read ID and VERSION. ID must be 0x52505357 and VERSION bits 31:16 must be 2,
   or the tool raises ``CheckFailed``.
3. Poll STATUS until bit 8 (PLL locked) is set.
4. Write RPC_UDP_PORT and SWITCH_MAC_HI and _LO when they are given, and read
   them back.
5. Write HASH_SEED0, HASH_SEED1 and DRAW_SEED when they are given. A seed
   takes effect only at the next initialization pass, so a seed written here
   forces step 6.
6. With ``--engine-reset`` or a seed written, read WORKER_GEN[0] as *G* if
   the engine runs, write SOFT_RESET bit 0, and then wait for the engine
   reset as given below.
7. Poll STATUS until bit 9 (engine running) is set, then read ENGINE_ID
   (0x454E4731) and ENGINE_STATUS (bit 0 set), and read the seeds back, which
   must equal what was written.
8. Poll PHY_STATUS until bit 24 (set-up pass under way) is clear, and report
   the PHYs set up and failed and the port levels of STATUS bits 7:0.

The wait for an engine reset polls STATUS until bit 9 is set and then reads
WORKER_GEN[0], and repeats both until WORKER_GEN[0] reads *G* + 1 modulo 8.
The reset advances every generation (section 14), so this tells the engine
after its initialization pass from the engine before the reset took effect,
which a poll of bit 9 alone cannot do when the pass ends between two polls.
An engine register is answered with status 3 throughout the pass, so that
status counts as not yet running. When the engine did not run before the
reset, *G* is unknown, and the wait ends when bit 9 is set and ENGINE_STATUS
reads bit 0 set.

The other resets of ``reset`` wait as follows, unless ``--no-wait`` is
given. An engine reset waits as step 6. A trace reset waits until
TRACE_STATUS bit 6 (SDRAM ready) is set. A USB reset resynchronizes
(section 21.3). A ``clk_sys`` reset and a receive port reset do not wait.

21.10 Trace Capture and Readout
-------------------------------

``trace arm`` writes the settings that are given, then writes 1 to
TRACE_CONTROL and prints the trace state. A readout reads the kept records
after the capture has ended, in the following steps.

1. Read TRACE_STATUS. In state 0 the tool raises ``CaptureNotEnded`` naming
   the state. In state 1 or 2 it does the same, or with ``--wait`` it polls
   until state 3, and raises ``CaptureLost`` if the state falls to 0 meanwhile.
2. Read TRACE_KEPT (*K*), TRACE_WRITE_COUNT (*W*), TRACE_TRIGGER_POS,
   TRACE_LOST and TRACE_GAPS.
3. For *F* = 0, *C*, 2\ *C*, ... below *K*, with *C* the chunk size (256 by
   default, 1 to 65,536), send TRACE_READ of first record *F* and count
   min(*C*, *K* − *F*). Every byte of the reply payload is written to the
   file ``RAW.partial`` as it arrives. A reply with status 5 or 2, or a chunk
   that holds a record of kind 7 (fill), fails the readout at once with
   ``CaptureLost``.
4. After the last chunk, read TRACE_STATUS, TRACE_KEPT and TRACE_WRITE_COUNT
   again. The state must be 3, TRACE_KEPT must equal *K* and the write count
   *W*, or the readout fails with ``CaptureLost``.
5. Rename ``RAW.partial`` to RAW, and write the decoded file.

A ``clk_sdram`` reset, or a lost returned SDRAM clock, during a readout ends
the capture, and the reply under way is completed with fill records (section
18.6). A later chunk is then answered with status 5 until the SDRAM is
ready and with status 2 after that, because TRACE_KEPT reads 0. A reset
after the last record has left the SDRAM changes the state, so step 4 finds
it. A failed readout leaves ``RAW.partial`` for inspection and writes no RAW
and no decoded file. The records can be read again at any time until the
next arming, so a readout that fails by a time-out can be repeated.

Step 1 reads the state first, because a TRACE_READ in state 1 or 2 is
answered with status 5 and the tool would otherwise take a running capture
for a lost one. In Python the readout is
``Switch.trace_readout(raw, decoded=None, chunk=256, wait=False)`` of
``commands.py``, on a ``Switch(protocol)``.

21.11 Trace File Formats
------------------------

A raw trace file is the concatenation of the TRACE_READ payloads in record
order, eight bytes a record, least significant byte first, with no header.
Record *i* of the file is kept record *i*, the oldest first.

The decoded file is text. It starts with lines beginning with ``#`` (the
source file and the record count), which a reader skips, and then holds one
line per record with the fields given in the following table, in this order,
separated by single spaces.

===================== ======================= =====================================================
field                 format                  source
===================== ======================= =====================================================
index                 decimal                 record number in the file, from 0
``raw=``              16 hexadecimal digits   the whole record, lower case
``timestamp=``        decimal                 bits 63:40
``kind=``             name                    bits 39:36
``outcome=``          name                    bits 35:32, by kind
``port=``             decimal                 bits 31:29
``worker=``           decimal                 bits 28:23
``generation=``       decimal                 bits 22:20
``pin_epoch=``        decimal                 bits 19:18
``corrected=``        0 or 1                  bit 16
``uncorrectable=``    0 or 1                  bit 17
``digest=``           ``0x`` and 4 digits     bits 15:0, lower case
===================== ======================= =====================================================

For example, a NEW request of port 2 to worker 17 in frame 4,660 reads as
follows.

``12 raw=0012340148841000 timestamp=4660 kind=REQUEST outcome=NEW port=2 worker=17 generation=0 pin_epoch=1 corrected=0 uncorrectable=0 digest=0x1000``

The names of the kinds and outcomes are given in the following table. An
outcome code that the table does not name is written ``CODE_n`` with its
decimal value, and a kind above 7 ``KIND_n``.

========= =========== ==================================================================================
kind code kind name   outcome names by code
========= =========== ==================================================================================
0         REQUEST     0 HIT, 1 NEW, 2 NEW_STASH, 3 INSERT_FAIL, 4 SPILL, 5 MOVE, 6 REPIN, 7 NO_WORKER,
                      8 PINNED_FULL, 9 QUOTA
1         RESPONSE    0 COUNTED, 1 STALE_GEN, 2 NO_SESSION, 3 OLD_PIN
2         PORT        0 DOWN, 1 UP, 2 DOWN_OVERLOADED, 3 UP_OVERLOADED
3         CONFIG      0 REGISTER_WRITE, 1 TABLE_WRITE
4         SWEEP       1 LOST_COUNT, 2 UNCORRECTABLE, 3 LOST_COUNT_UNCORRECTABLE
5         RESTART     0 RESTART
6         GAP         0 GAP
7         FILL        0 FILL
========= =========== ==================================================================================

The decoder ``trace_decode.py`` provides ``decode(value)``, which returns a
``Record`` with the fields of the table above as integers and ``kind_name``
and ``outcome_name``, ``format_line(index, value)``, which returns a line as
above, ``read_raw(path)`` and ``read_hex(path)``, which return the records of
a file as integers, and ``write_decoded(records, path, source)``. A raw file
whose length is not a multiple of eight raises ``TraceFormatError``.

21.12 Errors and Exit Codes
---------------------------

The exceptions of the tool are defined in ``rpchost.errors`` and exported by
the package (``from rpchost import ReplyTimeout``). They and the exit codes of
the command line are given in the following table. The status errors carry
``status``, ``name`` and ``opcode``. An interrupt from the keyboard exits with
code 130.

======================== ======================== ==== =============================================================
exception                base                     exit meaning
======================== ======================== ==== =============================================================
``HostError``            ``Exception``                 base of every error of the tool
``StatusError``          ``HostError``            1    a reply with status 1 to 5
``UnknownOpcode``        ``StatusError``          1    status 1, UNKNOWN_OPCODE
``BadLength``            ``StatusError``          1    status 2, BAD_LENGTH: bad length or location, or a readout span past TRACE_KEPT
``EngineNotRunning``     ``StatusError``          1    status 3, NO_ENGINE: engine not running or no answer within 100 µs
``NotBuilt``             ``StatusError``          1    status 4, NOT_BUILT: no trace unit in this build
``TraceBusy``            ``StatusError``          1    status 5, TRACE_BUSY: capture running or ending, arm waiting, or SDRAM not ready
``CaptureNotEnded``      ``HostError``            1    a readout asked for outside state 3
``ReplyTimeout``         ``HostError``            3    no reply, or a reply cut, within the time-out, link resynchronized
``MalformedReply``       ``HostError``            3    a reply header that does not fit its command, link resynchronized
``LinkError``            ``HostError``            4    resynchronization failed three times
``TransportError``       ``HostError``            4    the transport cannot be opened, pyftdi missing, or an error reply on the control socket
``TransportClosed``      ``TransportError``       4    the other end closed the stream
``CaptureLost``          ``HostError``            5    a readout found a fill record, status 5 or 2, or a changed capture
``WaitTimeout``          ``HostError``            6    a state did not come within ``wait_limit``
``CheckFailed``          ``HostError``            6    an identity or read-back did not match
``TraceFormatError``     ``HostError``            1    a raw or hexadecimal trace file that cannot be read
``UsageError``           ``HostError``            2    a bad argument, an unknown register or field, or a write to an ``ro`` register
======================== ======================== ==== =============================================================
