.. ============================================================================
.. interface.rst : ports, transfers and ordering seen at the boundaries
.. ============================================================================

===================
Interface Behaviour
===================

1. Dispatch Engine
==================

1.1 Ports
---------

The engine runs entirely on ``clk_engine``. Its ports are given in the
following table. The structure types are defined in ``rpc_pkg`` and the field
meanings in the specification, sections 4, 12 and 13.

================= ===== ========= ==================================================================
port              dir   width     meaning
================= ===== ========= ==================================================================
clk               in    1         ``clk_engine``, 50 MHz
rst_pin_n         in    1         reset from the pin and PLL lock, clears configuration and generations
rst_n             in    1         engine domain reset, low whenever ``rst_pin_n`` is low
op_valid          in    1         packet operation offered
op                in    94        ``packet_op_t``
op_ready          out   1         high in slot 0 of a running engine when ``decision_space`` was high one cycle earlier
decision_space    in    1         the shell can take at least 8 more decisions
dec_valid         out   1         one decision, in operation order, without backpressure
dec               out   35        ``decision_t``
port_up           in    8         port up levels, synchronized to ``clk_engine``
port_overload     in    8         egress overload levels, synchronized to ``clk_engine``
hreq_valid        in    1         host access offered, held until accepted
hreq              in    119       ``host_req_t``
hreq_ready        out   1         high in slot 2 of a running engine
hrsp_valid        out   1         one response for every accepted host access, in order
hrsp              out   108       ``host_rsp_t``
trace_valid       out   1         one trace record, without backpressure
trace             out   64        ``trace_record_t``
running           out   1         high from frame 0 on
================= ===== ========= ==================================================================

1.2 Transfers
-------------

A packet operation or host access is transferred in a cycle in which its
valid and ready are both high. The engine never stalls and never waits on
its outputs, so the shell must keep ``decision_space`` low while it cannot
take 8 more decisions. Decisions and trace records leave the engine 2 cycles
after their decision cycle and host responses 5 cycles after it, in decision
order. An output due in the cycles that an engine reset cuts off is never
emitted. While ``rst_n`` is low every output valid and ready is low, and no
operation is accepted until ``running`` is high, 8,192 cycles after the reset
is released.

1.3 Requests That Meet
----------------------

Operations take effect in issue order, so every meeting has one outcome,
given in the following table.

============================================== =================================================================
meeting                                        outcome
============================================== =================================================================
two requests of one new session, back to back  the first inserts (NEW or NEW_STASH), the second hits the new entry (HIT, or the outcomes of a hit)
a response before its request's insert         impossible for one session, since the request is decided first; a response with no entry is NO_SESSION and lowers only the worker load
a response and a request of one session        the one issued first is decided first, each seeing the other's count change
a lookup during a mover step                   the entry is found in the stash before the step's decision and in its row after it
a host table write and a packet operation      the slot 0 operation of a frame is decided before the slot 2 write of that frame, and the next frame's after it
a sweeper eviction and a request               a request decided after the eviction misses and starts a new session
two mover steps                                never share a stash slot, because a slot is busy from issue to decision
a port event and a packet operation            a packet operation decided after the event was issued with the new masks
a seed write and traffic                       no effect until the next initialization pass
a configuration write and traffic              packet operations issued from the fourth frame after the write's frame see a new enable or port
a weight write and a draw                      packet operations issued from the frame after the write's frame compare with the new weight
a weight write and a spill test                the worker's spill limit changes at its first walk visit after the write, 1 to 64 cycles after the write's decision
a THRESHOLD write and a spill test             packet operations issued from the frame after the write's frame test workers of weight 1 against the new value, and other workers from their first walk visit after the write
a SESSION_QUOTA write and a new session        packet operations issued from the frame after the write's frame are tested against the new quota, and a lowered quota evicts nothing
two new sessions of a port one below its quota the first is inserted and brings SESSIONS to the quota, the second is refused (QUOTA)
a new session and an eviction of its port      a request decided after the eviction sees the count lowered by it
a QUOTA or INSERT_FAIL request and a new entry the entry is inserted held (pin epoch 0 in its tag) when it is decided after the request and within 100 epochs of it, and its key shares the request's dispatch mark (specification section 8.7)
a SESSIONS read and traffic                    the count after every decision before the read's decision cycle
============================================== =================================================================

The second release adds registers in the engine's space, given with their
reset values in specification section 15: the capacity weight in WORKER_CFG
bits 11:8 (0x0500 + *w*), SESSION_QUOTA (0x05C0 + *p*), SESSIONS (0x05C8 +
*p*, read only) and the counters QUOTA_REFUSED (0x0424 + *p*). A new session
refused for its port's quota is dispatched with pin epoch 0 in its route tag
and traced as a request with outcome 9 (QUOTA). At the reset values every
decision is that of release 1.

1.4 Reset
---------

A reset of the engine domain alone cuts off every operation in the pipeline
without a decision. Every decision that left the engine before the reset
reaches the shell, and its frame is forwarded. The shell then drops every
frame whose operation had no decision, with cause "engine reset", counted per
ingress port, and frees its pages. The host port answers an engine access in
flight with status 3. The first operation after the reset is accepted in
frame 0, and a host access offered in the first cycle of frame 0 is accepted
in its slot 2. Every new session inserted in the first 100 epochs after any
reset, the reset pin included, is inserted held, and its requests carry pin
epoch 0 (specification sections 5.2 and 14).

2. Host Port
============

2.1 Bridge Pins
---------------

The USB port runs the bridge in synchronous FIFO mode. Its pins are given in
the following table.

========== ===== ===== ================================================
pin        dir   width meaning
========== ===== ===== ================================================
usb_clkout in    1     60 MHz clock from the bridge
usb_data   inout 8     data
usb_rxf_n  in    1     low while the bridge holds a byte from the host
usb_txe_n  in    1     low while the bridge can take a byte for the host
usb_rd_n   out   1     read strobe
usb_wr_n   out   1     write strobe
usb_oe_n   out   1     data output enable of the bridge
usb_siwu_n out   1     send immediate, held high
========== ===== ===== ================================================

2.2 Commands
------------

The host protocol and the register map are given in the specification,
sections 15 and 16. Commands are executed one at a time in the order
received, and every command gets exactly one reply, except a write to
SOFT_RESET with bit 2 set, which resets the USB port and flushes its FIFOs
before the reply can leave. Engine accesses carry a 4-bit tag through the
crossing, and an answer whose tag does not match the access waiting for it is
dropped. An engine access while the engine is not running is refused at once
with status 3. An engine access that is
not answered within 100 µs is answered with status 3, and a late answer is
discarded. A register access to ``clk_sys`` never waits on the engine or the
USB clock, and an access to a trace register waits only for the handshake to
``clk_sdram`` (section 4.2).

2.3 Reset
---------

A reset of the USB domain alone discards a partly received command and a
partly sent reply. The host resynchronizes on the next 0xA5. A command whose
first byte arrives in the first cycle after the reset ends is executed.
A register access or a TRACE_READ request that is under way when the link
drops is completed. Its reply is sent only if the link is back by the time
the answer comes, and the host tells it from a later reply by its sequence
number.

3. Port and Worker Registers
============================

The port, buffer, worker and PHY registers are reached over the register
file's cfg bus, which passes two register stages on its way out and one on
its way back, because its blocks lie across the die. A bus write or read
reaches the blocks two cycles after its ``reg_valid`` cycle, and the cycles
counted below from a bus write or read start from that cycle.

3.1 Port Registers
------------------

Each port *p* has a block of registers at 0x0100 + 0x20\ *p*, given in the
following table. The counters are 32 bits and wrap. Offsets 0x01 to 0x03 and
0x08 to 0x0F read 0 and ignore writes. The pause thresholds are set for all
ports together by the buffer registers at 0x0010 to 0x0014 (specification,
sections 15.1 and 17.2).

========= ================ ==== ======= ====================================================
offset    name             mode reset   meaning
========= ================ ==== ======= ====================================================
+0x00     PORT_CONFIG      rw   0x100   bit 0 forward other frames, bits 3:1 default port, bit 8 port enabled
+0x04     QUEUE_LIMIT      rw   24      pages queued for the port above which it is overloaded, 11 bits
+0x05     PAGES_IN_USE     ro           pages held by frames received on the port (*u*\ :sub:`p`)
+0x06     QUEUE_DEPTH      ro           frames in the port's egress queue, the frame being sent excluded
+0x07     QUEUE_PAGES      ro           pages of the frames queued for the port, the frame being sent included (*q*\ :sub:`p`)
+0x10     RX_FRAMES        ro   0       good frames received, PAUSE frames obeyed excluded
+0x11     RX_BYTES         ro   0       bytes of the frames in RX_FRAMES, FCS excluded
+0x12     RX_FCS_ERRORS    ro   0       frames with a bad FCS
+0x13     RX_RUNTS         ro   0       frames shorter than 64 bytes, whatever their FCS
+0x14     RX_CUT           ro   0       frames cut by clock loss, a receive reset, RX_ER or a full FIFO, frames without a preamble, and frames under way as a receive reset ends
+0x15     RX_RPC           ro   0       RPC requests and responses
+0x16     RX_OTHER         ro   0       other frames
+0x17     DROP_NOT_RPC     ro   0       other frames dropped by the port's setting, and MAC control frames other than PAUSE frames obeyed
+0x18     DROP_NO_WORKER   ro   0       requests dropped for lack of a worker
+0x19     DROP_PORT_DOWN   ro   0       frames dropped because their egress port was down, counted at the frame's ingress port
+0x1A     DROP_HEADROOM    ro   0       frames dropped past the pause headroom, which are not classified, so they count in RX_FRAMES but not in RX_RPC or RX_OTHER
+0x1B     DROP_RESET       ro   0       frames dropped undecided at an engine reset
+0x1C     TX_FRAMES        ro   0       frames sent, PAUSE frames excluded
+0x1D     TX_BYTES         ro   0       bytes of the frames in TX_FRAMES, FCS excluded
+0x1E     PAUSE_SENT       ro   0       PAUSE frames sent, the XON after a reset included
+0x1F     PAUSE_RECEIVED   ro   0       PAUSE frames obeyed (specification, section 17.2)
========= ================ ==== ======= ====================================================

Requests that meet on the buffer registers and the port registers above
have the outcomes given in the following table.

============================================== =================================================================
meeting                                        outcome
============================================== =================================================================
a HEADROOM_PAGES write with pages in use       held, and applied in the first cycle with no page in use; reads return the value as taken, clamped to 48 to 96, also before it applies
a BUFFER_SHIFT or XON_GAP write and traffic    used for every pause and overload level decided from the sixth cycle after the bus write
a QUEUE_LIMIT write and traffic                used for the overload level decided from the fourth cycle after the bus write
a PAGES_IN_USE or QUEUE_PAGES read and traffic the count as it stood one cycle after the bus read
============================================== =================================================================

3.2 Port Counters
-----------------

The 128 port counters are held in one block RAM in ``clk_sys``. Every event
is added at once to a running count of its port and field, 8 to 12 bits wide,
which wraps and is cleared only by reset. A scanner visits one counter per
cycle in address order, so every counter is visited once in 128 cycles
(1.024 µs). A visit reads the stored value, adds the advance of the running
count since the previous visit and writes the sum back. After every visit
the low bits of the stored value equal the running count, so the advance is
the running count less those bits, taken at the width of the running count.

A counter read is answered with the sum written by the first visit of that
counter after the read reaches the bank. The answer includes every event
that occurred in or before the cycle in which ``reg_valid`` gives the read to
the register file, and it may include later events. ``reg_done`` follows
``reg_valid`` by 9 to 136 ``clk_sys`` cycles, where every other ``clk_sys``
register answers after 6. The request takes four cycles to reach the bank's
scanner, waits 0 to 127 cycles for the visit, and the visit and the answer
take five more. A MAC event passes two registers in ``mac_counters`` and one
at the bank before it is added, and an event of ``switch_core`` one register
there and two at the bank, so both kinds are added with the same delay. The
request passes three registers at the bank, so the answer still holds the
events of the ``reg_valid`` cycle. The host bridge waits for ``reg_done``,
so the reply to a REG_READ of a counter can leave up to 130 cycles
(1.04 µs) later than one of another register.

A ``clk_sys`` reset clears the running counts but not the block RAM. The
first pass of the scanner after the reset ends is a clear pass, in which
every visit writes the running count alone and ignores the stored value. The
register file is reset by the pin and lock only, so a read issued before or
during a ``clk_sys`` soft reset is held and is answered at most 135 cycles
after the reset ends, by a visit of the clear pass or of a later pass. Events
are not counted while the bank is in reset, because their sources are held
in the same reset.

A running count is sized so that it cannot gain 2\ :sup:`width` in one
round of 128 cycles. The bound for each field is given in the following
table.

=================== ============================================== ========= ====
fields              largest gain                                   per round bits
=================== ============================================== ========= ====
RX_BYTES, TX_BYTES  one frame of at most 2,047 bytes, at its end   2,174     12
RX_CUT              3 per cycle                                    384       9
RX_RUNTS            2 per cycle                                    256       9
every other field   1 per cycle                                    128       8
=================== ============================================== ========= ====

Every byte of a frame takes a cycle of its own before the length of the frame
is added. Of the frames whose lengths are added in one round, only the first
can have bytes from before the round, so a round adds at most 2,047 + 127
bytes. A cycle can carry three cuts on one port (a status word, a
dropped-frame toggle and a frame under way as a receive reset ends) and two
runts (a status word and a dropped-frame toggle). A frame cut by clock loss
before its first word is counted 16 µs after the port's last toggle and lone
status word, so it can meet only a status word. ``switch_core`` reports at
most one frame classification and one drop per cycle over all ports.

3.3 Worker Addresses
--------------------

Worker *w* has four registers at 0x0200 + 4\ *w*: the MAC address bits 47:32
at +0, bits 31:0 at +1, the IPv4 address at +2 and the UDP port in bits 15:0
at +3. The rewriter writes them into every request sent to the worker, and
the parser recognizes a response by the UDP source port of the worker named
in its route tag.

3.4 PHY Management Registers
----------------------------

The MDIO master keeps the registers at 0x0300 to 0x0305, given in the
following table. They are reset by the reset pin only, as the MDIO master
is, and keep their values through a ``clk_sys`` soft reset. The defaults of
the three settings are given in the specification, section 15.3.

======= =================== ==== ======= =================================================================
address name                mode reset   meaning
======= =================== ==== ======= =================================================================
0x0300  PHY_SETUP_REGISTER  rw   default bits 4:0 clause 22 register written and read back
0x0301  PHY_SETUP_VALUE     rw   default bits 15:0 value written
0x0302  PHY_SETUP_MASK      rw   default bits 15:0 read-back bits compared with the value
0x0303  PHY_SETUP_START     wo           1 in bit 0 starts a new set-up pass, reads 0
0x0304  PHY_STATUS          ro           bits 7:0 PHY *p* set up, bits 15:8 PHY *p* failed, bits 23:16 polled link bit of PHY *p*, bit 24 set-up pass under way
0x0305  PHY_READBACK_ERRORS ro   0       read-backs that differed from the value under the mask, 32 bits, wraps
======= =================== ==== ======= =================================================================

A set-up pass takes the three settings as they are when it starts. For each
PHY in turn it sends a clause 22 write frame and then a read frame of the same
register. A read-back that matches under the mask, with the second turnaround
bit driven low by the PHY, sets the PHY's set-up bit. Otherwise the write is
repeated, and after the third mismatch the PHY's failed bit is set and the
pass goes on to the next PHY. The poll of the link status bits starts when
the eighth PHY is done.

The first pass starts after the reset pin, four idle frames (102.4 µs)
after the PHY reset pin is released. A write of 1 to PHY_SETUP_START starts
another pass at PHY 0 when the MDIO frame under way ends, whether a pass or
the poll is running. It clears the set-up and failed bits first. Bit 24 of
PHY_STATUS is high from the reset or the start until the poll resumes.
While a pass runs the link bits keep their last polled values, so a link
lost during a pass reaches ``port_up`` through MDIO only when the poll
resumes (the link bit of the PHY latches low, so the loss is not missed).
The in-band status and the clock-loss detector are not affected.

Requests that meet on these registers have the outcomes given in the
following table.

============================================== =================================================================
meeting                                        outcome
============================================== =================================================================
a settings write during a pass                 the pass under way keeps its settings, the next pass uses the new ones
a start during a pass                          the pass restarts at PHY 0 when the frame under way ends
a start written as an earlier one is taken     the pass restarts again when its first frame ends
a PHY_STATUS read during a pass                the bits of the PHYs already done, and bit 24 high
============================================== =================================================================


4. Trace Capture
================

4.1 Ports
---------

Trace capture takes the engine's ``trace_valid`` and ``trace`` ports
(section 1.1) and drives the SDRAM pins through the SDRAM controller, whose
I/O timing is given in the I/O budget, section 4. The host reaches it through
the registers at 0x0380 to 0x038F and the TRACE_READ command (specification,
sections 16 and 18). The pin that it adds is given in the following table.

============== ===== ===== =====================================================================
pin            dir   width meaning
============== ===== ===== =====================================================================
trace_trigger  in    1     a rising edge triggers an armed capture, synchronized into ``clk_sdram``
============== ===== ===== =====================================================================

A level on ``trace_trigger`` must last at least two ``clk_sdram`` cycles
(20 ns) to be seen, and a rising edge is taken two to three cycles after it
arrives.

4.2 Register Accesses
---------------------

The register file passes an access to 0x0380 to 0x038F to trace capture and
holds it until the answer comes back through the handshake crossing to
``clk_sdram``. A read is answered with the value of the register in the
``clk_sdram`` cycle that executes it, and a write takes effect in that cycle.
Writes are acknowledged the same way, so a REG_WRITE reply to a trace
register means that the write has taken effect. Trace capture may lie
across the die from the register file, so the request and its fields are
registered where they reach trace capture and the answer where it reaches
the register file, and trace capture takes no request in the two cycles
after an answer, while the register file still holds the request it has
answered. ``reg_done`` follows ``reg_valid`` by 17 or 18 ``clk_sys``
cycles, where the other ``clk_sys`` registers answer after 6.

While ``clk_sdram`` is in reset, an access is answered in ``clk_sys``, and
``reg_done`` follows ``reg_valid`` by 5 cycles. TRACE_STATUS then reads 0x80, every other trace register reads 0,
and writes are dropped. The ``clk_sys`` side learns of the reset through a
two-flop synchronizer, so an access issued up to 4 ``clk_sys`` cycles after
``rst_sdram_n`` is released is still answered as in reset. An access under way
when the reset starts is answered as in reset, and a write that reached
``clk_sdram`` before the reset may have taken effect.

4.3 Readout
-----------

A TRACE_READ command is checked in ``clk_sdram`` (specification, section
18.5). The request is registered where it reaches trace capture and the
answer where it reaches the host port, as for a register access. The answer
returns 15 to 17 ``clk_sys`` cycles after the request reaches trace
capture, so the reply header reaches the USB transmit FIFO about 22 cycles
after the last command byte leaves the receive FIFO. It
gives a payload length of eight bytes per record, and the records follow as
the readout FIFO and the USB bridge allow. The SDRAM reads
a record every 40 ns, which is faster than the bridge sends its eight bytes,
so a long reply is paced by the bridge. The host port sends nothing else
until the reply has ended, and it executes the next command only then.

4.4 Requests That Meet
----------------------

Host requests and capture can meet on the capture state, the ring and the
SDRAM. The outcome of each meeting is given in the following table.

================================================ ========================================================================
meeting                                          outcome
================================================ ========================================================================
arm during a readout                             the arm waits until the readout has read its last record from the SDRAM,
                                                 and the readout returns the records of the earlier capture. Because
                                                 commands run one at a time, this happens only after a reply was cut by a
                                                 lost USB link
trigger twice                                    the first trigger taken after arming sets the position, later ones,
                                                 from any source, are ignored
register or pin trigger and a triggering         the same position, the write count of that record
record in one cycle
stop and arm in one write                        the running capture ends and a new capture is armed (order stop, arm,
                                                 trigger)
arm and trigger in one write                     a capture triggered at position 0 once the arm completes
stop and trigger in one write                    the capture ends without the trigger
arm while a capture runs                         the capture ends, the arm waits for the burst in flight, and records
                                                 that were not yet asked for are discarded
trigger or stop while not capturing              ignored
setting written during a capture                 takes effect at the next arming, and the running capture and its
                                                 readout keep the latched values
TRACE_READ during a capture or its end           status 5, no payload
TRACE_READ while a cut reply is drained          waits until the last record of the cut reply has been discarded
TRACE_READ in the first cycle after a            status 5 until the SDRAM is initialized (about 100 µs), then checked
``clk_sdram`` reset                              against TRACE_KEPT, which is 0
register access in the first cycle after a       answered as in reset for up to 4 ``clk_sys`` cycles, then executed
``clk_sdram`` reset
arm in the first cycle after a ``clk_sdram``     the arm waits until the SDRAM is ready, and no record is added before
reset                                            (the arm itself is dropped if it is answered as in reset)
``clk_sdram`` reset during a readout             the reply is completed with fill records (kind 7)
``clk_engine`` reset during a capture            records already in the record FIFO are kept, the capture goes on
================================================ ========================================================================

Requests of the host are executed one at a time, so two host requests never
meet in trace capture.

4.5 Reset
---------

A reset of ``clk_sdram`` alone has the effects given in the specification,
section 18.6. The register handshake, the readout FIFO and the record FIFO
are flushed on both sides by their reset bridges, and the ``clk_sys`` side
completes the access or the reply under way as described above. A reset of
``clk_sys`` alone does not reach trace capture, because its ``clk_sys`` side
runs on the pin reset like the rest of the host port.
