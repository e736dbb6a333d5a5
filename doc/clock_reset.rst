.. ============================================================================
.. clock_reset.rst : clock and reset plan of the device
.. ============================================================================

=====================
Clock and Reset Plan
=====================

1. Design
=========

One PLL makes the shell, transmit, engine and SDRAM clocks from the 25 MHz
oscillator. Its VCO runs at 500 MHz, so every PLL output period is a whole
number of 2 ns VCO cycles. The eight receive clocks come from the PHYs and the
USB clock from the bridge. Every pair of clock domains is treated as
asynchronous, including two PLL outputs, and every signal that passes between
two domains goes through one of the crossings of section 5.

Each domain has its own reset, released on two edges of its own clock. The
pin and lock assert every reset asynchronously. The engine and SDRAM soft
resets are asserted on an edge of their own clock, because logic on the hard
reset of the same clock takes their flops as data. The reset of a domain is the
combination of the reset pin, PLL lock, a soft reset from the register file
and, for the receive and USB domains, loss of the domain clock. The sources
that are held in ``clk_sys`` are merged in one flop per domain before they
reach the asynchronous input, so two sources changing in one cycle cannot
glitch it. For the receive and USB domains this flop (the run flop) is
cleared by the pin and lock itself and drives the reset synchronizer with no
logic between them, so the only path from ``clk_sys`` into such a domain is
the clock-to-out of its run flop. The two ``clk_sys`` resets reach their
loads through local copies, one per port slice and large unit (section 3.5).

2. Clocks
=========

The clocks of the device are given in the following table. The PLL outputs
have no FREQUENCY constraint of their own, because nextpnr derives them from
the PLL settings and the 25 MHz constraint on ``osc_25m``.

================ ========= ================================== ========================================================
clock            frequency source                             drives
================ ========= ================================== ========================================================
``osc_25m``      25 MHz    oscillator on URC_GPLL1T_IN        PLL reference only
``clk_sys``      125 MHz   PLL CLKOP, divider 4               MAC transmit, packet path, host port, crossings
``clk_tx90``     125 MHz   PLL CLKOS, divider 4, +1 VCO       the eight TXC output cells only
``clk_engine``   50 MHz    PLL CLKOS2, divider 10             dispatch engine
``clk_sdram``    100 MHz   PLL CLKOS3, divider 5              SDRAM controller, trace capture, ``sdram_clk`` cell
``sdram_clk_fb`` 100 MHz   ``sdram_clk`` returned on PCLKT0_0 SDRAM pin registers and read capture
``rx_clk[i]``    125 MHz   RXC of PHY *i* on its PCLKT pin    ``mac_rx``, write side of the RX FIFO
``clk_usb``      60 MHz    bridge CLKOUT on PCLKT1_0          USB port side of the host FIFOs
================ ========= ================================== ========================================================

The PLL settings are given in the following table. The feedback path is
CLKOP, so the VCO is 25 MHz × CLKFB_DIV × CLKOP_DIV = 500 MHz. A phase value
of the divider less one puts an output in phase with CLKOP, and each further
step delays it by one VCO cycle, so ``clk_tx90`` trails ``clk_sys`` by 2 ns,
which is 90° at 125 MHz.

========== ======= ======= ======
output     divider CPHASE  FPHASE
========== ======= ======= ======
CLKOP      4       3       0
CLKOS      4       4       0
CLKOS2     10      9       0
CLKOS3     5       4       0
========== ======= ======= ======

``clk_sdram`` and ``sdram_clk_fb`` bring the clocks of this plan to 14 of
the 16 primary clock networks. The engine's gated ``matrix_clk`` takes the
15th, so one more gated clock is possible.

3. Resets
=========

3.1 Sources
-----------

The reset outputs of ``clock_reset`` are given in the following table. A soft
reset is a one-cycle pulse from the SOFT_RESET register, which holds the
domain in reset for 16 ``clk_sys`` cycles. The stretchers and clock monitors
themselves run on the base reset (pin and lock), so a ``clk_sys`` soft reset
ends by itself.

===================== ============== ================================================ =======================
reset                 domain         asserted by                                      SOFT_RESET bit
===================== ============== ================================================ =======================
``rst_sys_hard_n``    ``clk_sys``    pin, lock                                        none
``rst_sys_n``         ``clk_sys``    pin, lock, soft                                  16
``rst_engine_hard_n`` ``clk_engine`` pin, lock                                        none
``rst_engine_n``      ``clk_engine`` pin, lock, soft                                  0
``rst_sdram_n``       ``clk_sdram``  pin, lock, soft                                  1
``rst_usb_n``         ``clk_usb``    pin, lock, soft, loss of ``clk_usb``             2
``rst_rx_n[i]``       ``rx_clk[i]``  pin, lock, soft, loss of ``rx_clk[i]``           8 + *i*
===================== ============== ================================================ =======================

3.2 Clock Loss
--------------

Each receive clock and the USB clock drive a 4-bit divider in their own
domain, whose top bit toggles every 8 cycles. The divider is cleared by the
reset pin only, never by the reset of its own domain. A domain that is held in
reset for clock loss therefore keeps its divider running, and the returning
clock is seen. The top bit is synchronized into ``clk_sys``, where a counter
marks the clock lost after 2,000 cycles (16 µs) without a toggle. The clock
is marked alive again at the next toggle, and its domain leaves reset on two
of its own edges after that. The monitors start with every clock marked lost,
so a port whose PHY gives no clock after power-up stays in reset.

The returned SDRAM clock ``sdram_clk_fb`` has no monitor here. The SDRAM
controller watches it with its own 60 ns timeout and slip check, and holds
itself and the ``clk_sdram`` part of trace capture in reset while the clock
is lost (specification, sections 18.6 and 19.6).

A receive domain leaves reset 5 to 15 RXC cycles (40 to 120 ns) after the
first edge of its returning clock. The delay is made up of up to 8 cycles
until the divider toggles, two ``clk_sys`` cycles in the synchronizer, one
each for the monitor, the run flop and the receive run flop (section 3.3),
and two receive edges in ``reset_sync``, with one more cycle allowed for a
metastable first stage. A
frame that the PHY starts with the returning clock is therefore not
received, and it is counted in rx_cut (section 3.4).

3.3 Reset of One Domain Alone
-----------------------------

What a reset of each domain alone does is given in the following table.
Every crossing has a reset bridge (section 5.2), so the other side of each
crossing that touches the domain is flushed as well. It enters its reset on
the third or fourth edge of its own clock after the domain, and holds
its ready and valid outputs low until both sides have been in reset.

The engine and receive resets start from flops in ``clk_sys``, and the
``clk_sys`` sides of their crossings close on those flops, before the
domain reset itself. An engine soft reset closes the operation FIFO and the
host access crossing on ``rst_engine_sys_n``, and the engine reset follows
on the third or fourth ``clk_engine`` edge after it. A receive reset closes
the ``clk_sys`` side of the RX FIFO and the pause crossing on ``rx_open[i]``
(the run flop), and the receive reset follows from a second run flop one
cycle later. No ``clk_sys`` port of these crossings therefore accepts a
transfer once the reset has begun. The SDRAM soft reset is likewise taken
into ``clk_sdram`` through a synchronizer and asserted on a ``clk_sdram``
edge, because the trace settings take the command registers as data.

============== ==========================================================================================
domain         effect of its reset alone
============== ==========================================================================================
``clk_sys``    Packet path, MAC transmit, counters and port-up levels are cleared. Every RX FIFO, the
               operation and decision FIFOs and the pause crossings are flushed. ``port_up`` stays low
               for 256 cycles after the reset, so the engine sees every port go down. The host port,
               the register file, the MDIO master and the PHY reset pin are on ``rst_sys_hard_n`` and
               are not touched, so the host gets the reply to its SOFT_RESET write.
``clk_engine`` The engine pipeline is cut off, so an output due after the reset edge is never emitted.
               The operation FIFO and the host access crossing are flushed, and the port-level
               synchronizers of the engine read all ports down. The write sides of the decision FIFO
               and of the trace record FIFO are on ``rst_engine_hard_n``, so every decision and record
               written before the reset is delivered. In the first cycle of the reset the shell writes a
               reset mark into the decision FIFO behind the last decision. ``engine_reset_seen`` pulses
               in ``clk_sys`` two to three cycles after the reset is asserted, and switch_core counts
               the frames whose operation it had handed to the engine crossing. It pairs the decisions that
               still arrive with the oldest of them, and when it takes the mark it drops the rest,
               whose operation had no decision, with DROP_RESET.
``clk_sdram``  The SDRAM controller drops a held request and its read words in flight. The returned
               clock side takes the SDRAM pins to their reset state two or three of its cycles later,
               and the SDRAM is initialized again after the reset (specification, section 19.7). The
               ``clk_sdram`` part of trace capture is cleared, and capture returns to idle. The record
               FIFO, the readout FIFO and the two register handshakes are flushed.
               Trace register accesses are answered in ``clk_sys`` (TRACE_STATUS 0x80, other reads 0,
               writes dropped), and a readout under way is completed there with fill records. The trace
               settings are on a reset of their own from the pin and lock (``u_trace.u_settings_reset``)
               and are kept. The engine and the packet path are not touched, and the records that the
               engine emits meanwhile are neither kept nor counted as lost (specification, section 18.6).
``clk_usb``    The USB side of the host FIFOs is cleared and both host FIFOs are flushed. A partly
               received command and a partly sent reply are lost.
``rx_clk[i]``  ``mac_rx`` of port *i* is cleared and its RX FIFO and pause crossing are flushed. A frame
               that switch_core had begun to read is ended by ``mac_counters`` with a cut status (3)
               and counted in rx_cut. A frame that RXC stopped before ``mac_rx`` wrote a word of it is
               counted in rx_cut in the cycle in which ``rx_clock_alive`` falls, from a ``mac_rx`` flag
               that the stopped clock holds still. A frame under way when the reset ends is discarded and
               counted once (section 3.4). The in-band link level reads down, so port *i* goes down
               for the engine until link status is seen again.
============== ==========================================================================================

3.4 Frames at the End of a Receive Reset
----------------------------------------

A PHY can start a frame while the receive domain is still held in reset,
either on the first edges of a returning RXC or during a soft reset. The
frame cannot be received, because ``mac_rx`` did not see its start, but it
must not be lost without a count. When ``mac_rx`` finds RX_DV asserted in its
first cycle after a reset, it discards the rest of that frame and writes a
status word with the cut status (3) and no data into the RX FIFO once the
write side is active. The reset flushed the FIFO, so this word is the first
one after the reset. ``mac_counters`` takes it from the FIFO without passing
it to switch_core and counts it in rx_cut, except in the case described next.

After a soft reset with the clock running, the frame under way at the end of
the reset can be the rest of the frame that the reset cut. When switch_core
had begun to read that frame, ``mac_counters`` has already ended it and
counted it, and it does not count the status word again. A frame cut by clock
loss cannot continue, so the status word is always counted after a reset in
which ``rx_clock_alive`` of the port went low. The words leave the port
slice through a two-word register slice (``u_stream_slice``), and a frame
counts as begun once its first word has entered that slice, which then
passes it to switch_core. The count for each case is given in the following
table.

================================================== ==================================================
RX_DV in the first cycle after the reset           count in rx_cut
================================================== ==================================================
low                                                none, the next frame is received normally
high, clock lost during the reset                  one, for the frame under way
high, soft reset that ended no frame               one, for the frame under way
high, soft reset that ended a frame                none, that frame was counted when it was ended
================================================== ==================================================

The status word uses no new crossing. It travels in the RX FIFO, and
``rx_clock_alive`` is a ``clk_sys`` level. Frames whose RX_DV starts after the
reset ends are received normally, because the FIFO write side leaves the
same reset two receive edges after ``mac_rx``, before the start of frame
delimiter can arrive.

The following cases remain uncounted. None of them is covered by a test.

* A burst of RX_DV shorter than 15 byte times that lies wholly inside the
  reset is not seen. Every frame with its preamble and at least seven bytes
  after the delimiter is longer than the longest release delay.
* After a soft reset in which ``mac_counters`` ended a frame, a new frame
  that starts inside the reset is not counted when the ended frame stopped
  within about the first five byte times of the reset. Its status word is
  taken for the rest of the ended frame.
* A clock-loss reset comes 16 µs after the clock stopped. Words of frames
  that switch_core has not read by then are flushed, and a frame with words
  in the FIFO that it had not begun is not counted.
* A frame is not seen when RXC stops within its first three byte times on
  the pins, because its first bytes are still in the input registers.

3.5 Reset Copies in ``clk_sys``
-------------------------------

``rst_sys_n`` and ``rst_sys_hard_n`` each reach every flop of their port
slices and units, about 10,600 and 1,140 flops, which lie across the whole
die. Their synchronizers (``u_sys_reset`` and ``u_base_reset``) are therefore
roots that drive only local copies. ``u_base_reset`` drives one active-high
flop (``base_root_q``) and ``u_sys_reset`` three (``g_sys_root[r]``,
``sys_root_q[r]``), each set asynchronously by the root and cleared on the
next ``clk_sys`` edge. A copy of ``rst_sys_hard_n`` is one
flop in ``clock_reset`` (``hard_local_q[c]``), cleared asynchronously by
that flop and set on the edge after it clears, so it leaves reset on the
second ``clk_sys`` edge after its root. A copy of ``rst_sys_n``
(``g_sys_local[c].sys_local_q``) is cleared in the same way by an
active-high branch flop of its own (``g_sys_local[c].sys_branch_q``), which
one of the three root flops sets: ``sys_root_q[0]`` for the copies of ports 0
to 3 (port slices, egress readers and parser ports), ``sys_root_q[1]`` for
those of ports 4 to 7, and ``sys_root_q[2]`` for the units between them. With
a single root flop, its route to a branch on the far side crossed the die
(7.33 ns on seed 1 of run 20). It leaves reset on the third edge after its root, and
each release hop spans about half the die, because the branch is placed
between the root and its copy. Every release is an ordinary ``clk_sys``
path with no LUT. An active-low clear would take the inverter LUT that
synthesis adds, shared by copies across the die, and double the route. No load is
connected to a root, so every load of one reset leaves it on the same
``clk_sys`` edge, including the small units that share a copy. Assertion
stays asynchronous and reaches a load through its copy alone.

Each copy is active low, so synthesis puts an inverter LUT between the
copy and the LSR inputs of its loads, and the placer puts that LUT among
the loads. Nothing draws the copy flop to its LUT: on seed 4 of release run
16 the copy of egress reader 3 sat at (10,16) and its LUT at (74,67), 5.07
ns of route before the LUT's own 4.31 ns to a load. After placement,
``flow/reset_copy_place.py``, a nextpnr pre-route script, moves every flop
whose output feeds LUT inputs alone, at most four of them, to the nearest
free flip-flop site beside the one of those LUTs that drives the most LSR
inputs, when that is eight or more, or to the
nearest one that is closer than the flop was where the area around the LUT
is full. A flop whose data comes from another flop (a ``reset_sync``
stage) stays by that flop. The long route is then the branch's route to
the copy, a release hop of its own, and the copy reaches its loads through
one short route and the LUT's. Each run lists what was moved in
``reset_copy_place.txt`` beside its log.

The copies are given in the following table. ``rpc_switch_top`` sets their
number with ``SYS_COPIES`` and ``HARD_COPIES``.

=========================== ================== ======================================================================
copy                        root               loads
=========================== ================== ======================================================================
``rst_sys_local_n[p]``, 0–7 ``rst_sys_n``      port slice *p*: read side of ``u_rx_fifo``, ``clk_sys`` side of
                                               ``u_pause_crossing``, ``u_tx_fifo``, ``u_mac_tx``, ``u_mac_counters``,
                                               the flops of ``u_counter_bank`` placed at port *p* (event
                                               registers, running counts, scanner position)
``rst_sys_local_n[8]``      ``rst_sys_n``      ``u_switch_core``: ``u_workers``, ``u_rewriter`` and the core's own
                                               registers
``rst_sys_local_n[9]``      ``rst_sys_n``      ``u_counter_bank``: scanner, visit and read claim
``rst_sys_local_n[10]``     ``rst_sys_n``      ``u_link_monitor``, ``u_op_slice``, ``clk_sys`` sides of ``u_op_fifo``
                                               and ``u_decision_fifo``, LED heartbeat
``rst_sys_local_n[11..14]`` ``rst_sys_n``      ``u_switch_core``: ``u_parser`` (slot counters and shared stages),
                                               ``u_pages``, ``u_pause``, ``u_queue``
``rst_sys_local_n[15..22]`` ``rst_sys_n``      ``u_switch_core.g_egress[p].u_reader``, one each
``rst_sys_local_n[23..30]`` ``rst_sys_n``      ``u_switch_core.u_parser.g_port[p]``, one each
``rst_sys_hard_local_n[0]`` ``rst_sys_hard_n`` host port: ``clk_sys`` sides of ``u_usb`` and ``u_engine_link``,
                                               ``u_host_bridge``, ``u_register_file``
``rst_sys_hard_local_n[1]`` ``rst_sys_hard_n`` ``clk_sys`` side of ``u_trace``
``rst_sys_hard_local_n[2]`` ``rst_sys_hard_n`` ``u_mdio``, PHY reset pin
``hard_local_q[3]``         ``rst_sys_hard_n`` ``clk_sys``, engine and SDRAM stretchers, hold flops, lock and engine
                                               reset synchronizers of ``clock_reset``
``hard_local_q[4..5]``      ``rst_sys_hard_n`` side copies, the first for the monitors of ports 0 to 3, the second for
                                               ports 4 to 7 and the USB clock
``g_monitor[m].copy_q``     side copy          clock monitor *m* (receive clocks 0 to 7, USB clock 8) and its soft
                                               reset stretcher
=========================== ================== ======================================================================

The last twelve copies stay inside ``clock_reset``. The clock monitors and
their stretchers are placed near their ports, and a single net to them
spread across the die (8.48 ns on seed 4 of run 11), so they are reached
through the two side copies and released one cycle after the other loads.
A monitor and its stretcher only start counting on that edge, and the
ports they reset are held in reset by them for many cycles more. The run
flops are cleared by the pin and lock directly (section 1). The times of
section 4 that count from the release of ``rst_sys_hard_n`` are reached
one cycle (8 ns) later at the loads.

The copies have identical inputs, so synthesis would merge them back into
one net. Each is marked keep, and ``make pack-top`` runs
``scripts/reset_copy_check.py`` on the synthesized netlist. The check
requires 31 and 6 copies of the two roots and 9 monitor copies fed from two
side copies, each copy on a net of its own, and requires the roots of
``rst_sys_n`` and ``rst_sys_hard_n`` to drive their copies and nothing else. ``make
reset-copy-selfcheck`` synthesizes ``clock_reset`` with and without the keep
attribute and requires the check to fail on the merged copies. The root of
each copy is given once, by ``sys_copy_roots`` in ``rpc_pkg`` with the
copy numbers ``SYS_COPY_*``: ``rpc_switch_top`` passes it to
``clock_reset``, and the self-check reads it off the netlist of
``flow/reset_copy_roots.sv``, which drives it on a port, so that it
synthesizes the map of the top. The fanout
of each root and copy in the ``synth-top`` netlist is given in the following
table. It is counted in cell inputs, through the inverter that synthesis
places before the LSR inputs, for commit 74fec5e (before the copies), for
the release run of commit b86b264 and for commit e8bc0e9 (CI step synth-pack).

=========================== ============================= ========================================= =====================
net                         before the copies             commit b86b264                            commit e8bc0e9
=========================== ============================= ========================================= =====================
``rst_sys_n``               10,633 (10,616 LSR, 17 logic) 23 (its copies)                           31 (its copies)
``rst_sys_hard_n``          1,140 (1,137 LSR, 3 logic)    218 (3 copies, 215 ``clock_reset`` flops) 13 (its copies)
copy of a port slice        none                          226 each                                  229 each
copy of ``u_parser``        none                          4,582                                     278
copy of a parser port       none                          none                                      538 each
copy of ``u_pages``         none                          123                                       123
copy of ``u_pause``         none                          645                                       645
copy of ``u_queue``         none                          679                                       679
copy of an egress reader    none                          126 each                                  126 each
copy of ``u_switch_core``   none                          640                                       640
copy of the counter bank    none                          1,146                                     1,406
shared ``rst_sys_n`` copy   none                          60                                        60
host port copy              none                          627                                       737
trace capture copy          none                          78                                        78
MDIO and PHY reset copy     none                          246                                       245
copy of a clock monitor     none                          none                                      15 each
copy of ``clock_reset``     none                          none                                      81
=========================== ============================= ========================================= =====================

3.6 State Without Reset
-----------------------

Every shell flop whose start value could reach a pin, a valid flag, a count
or a decision has a reset. The state in the following table has none. Each
item is either loaded on every edge from logic that its reset holds idle, or
is data that is taken only under a valid flag, strobe, pointer or count that
has a reset, so its start value is never used once the reset has acted.
Configuration of the device loads every flop and memory with a known value,
zero where the design gives none, so on the board the state starts known in
any case.

=============================================== ======================= =========================================================

state                                           unit                    why its start value is not used
=============================================== ======================= =========================================================
transmit pad registers (``ODDRX1F``)            ``rgmii_io``            loaded on every ``clk_sys`` edge from ``mac_tx``, which
                                                                        its reset holds idle; a PHY can see the start value for
                                                                        the time before the first edge only
receive pad and input registers (``IDDRX1F``,   ``rgmii_io``            loaded on every RXC edge from the pins; ``mac_rx`` stays
``rx_data``, ``rx_dv``, ``rx_er``)                                      in reset until its clock monitor has seen the clock
data and address stages of the packet path      ``header_parser``,      taken only with a valid flag that has a reset
                                                ``header_rewriter``,
                                                ``switch_core``,
                                                ``egress_reader``,
                                                ``port_tx_fifo``,
                                                ``packet_buffer``
address and data of the configuration bus stage ``switch_core``,        taken only with a read or write strobe that has a reset
                                                ``pause_control``,
                                                ``worker_table``,
                                                ``mdio_master``
FIFO, descriptor, link and counter memories     ``cdc_async_fifo``,     read only behind a write pointer, count or list that has
                                                ``egress_queue``,       a reset; the free-page links are written by the
                                                ``page_allocator``,     allocator's walk and the counter words by the counter
                                                ``counter_bank``        bank's clear pass after every ``clk_sys`` reset
reply, record and read data registers           ``host_bridge``,        taken only with a valid flag that has a reset
                                                ``register_file``,
                                                ``skid_buffer``
reset bridge synchronizers (``u_waiting_sync``, ``reset_bridge``          follow the other side on every edge; every reset of a
``u_side_sync``)                                                        side lasts at least two edges of its clock, so the level
                                                                        seen at the release was sampled after the reset began
held bus of a handshake (``held_data_q``)       ``cdc_handshake``       captured only under a request that has a reset; the
                                                                        destination can capture it in the cycles before it
                                                                        sees a source reset, so a reset must not change it
worker address table                            ``worker_table``        has no reset value; see below
SDRAM run synchronizer (``u_phy.u_run_sync``)   ``sdram_phy``           starts at zero from configuration and holds the SDRAM
                                                                        pins in their reset state until ``core_rst_n`` has
                                                                        crossed; see below
=============================================== ======================= =========================================================

The worker address table holds what the host writes at 0x0200 + 4\ *w*
(interface specification, section 3.3). Until the host writes a worker's
addresses, a request dispatched to that worker is rewritten with the
table's contents, which are zero after configuration. The host must write
the addresses of every enabled worker before clients send.

A reset that is low from time zero gives a two-state simulator no falling
edge. A flop on an asynchronous reset then keeps its start value until the
first edge of its clock, and the chain from the pin through ``reset_sync``,
the root flop and the copies clears stage by stage over up to four edges.
The testbenches run with random start values as well as zero ones, so each
watches an output only once the reset has acted: the top level compares the
engine from the edge after one with both engine resets low, and takes the
pins from the release of the reset pin, as ``mac_port_tb`` does. The
crossing testbenches start at the second edge of each clock and
``clock_reset_tb`` at the eighth ``clk_sys`` edge.

The top-level testbench is built with Verilator's ``--x-initial-edge``, so
that the start value of every signal is an edge at time zero and a reset
low from time zero acts then, by level, as it does in the device. Without
it, with random start values on seed 3, ``rst_usb_n`` started released and
stayed so until the first ``clk_sys`` edge, 252 ns after the start, while
the bridge's clock ran from 17 ns: the read side of the USB transmit FIFO
ran from its start values, and five bytes reached the bridge ahead of the
first host reply.

3.7 Reset Copies in ``clk_sdram``
---------------------------------

The SDRAM PHY lies by the SDRAM pins, apart from the reset stages
(``sdram_sync_rst_q``), and its
CS# flop (``deselect_pin_q``) is clocked on the falling edge, so the release
of its clear has half a ``clk_sdram`` period. The synchronizer is therefore
a root as in section 3.5. It sets an active-high flop (``sdram_root_q``),
which clears two copies (``g_sdram_local[c]``), and both copies leave reset
on the second ``clk_sdram`` edge after the synchronizer. The copies are given
in the following table.

==================== =================== =============================================================
copy                 output              loads
==================== =================== =============================================================
``sdram_local_q[0]`` ``rst_sdram_n``     ``clk_sdram`` side of ``u_trace``
``sdram_local_q[1]`` ``rst_sdram_phy_n`` ``u_sdram``: ``u_phy`` and, through its ``u_core_reset``, the
                                         controller
==================== =================== =============================================================

The copies are marked keep. ``make pack-top`` requires two copies on nets of
their own whose root drives nothing else, and ``make reset-copy-selfcheck``
requires the check to fail on them without the attribute. Every time of
this plan and of the specification that counts from the end of a
``clk_sdram`` reset counts from the release of the copies.

The simulation checks inside the RTL follow the same rule. Those of
``load_tracker``, ``dispatch_engine``, ``engine_regs``, ``mac_counters``,
``trace_link`` and ``sdram_controller`` start at the edge after one with
their reset low, and the read-capture check of ``sdram_phy`` after a
returned edge with ``run_fb`` low. A check gated by the reset input alone
is not enough, because that input is itself a flop of the reset chain and
can start high.

The SDRAM sees nothing before the controller's reset acts only because of
configuration values. Until configuration ends the device drives no SDRAM
pin, ``sdram_clk`` included, so the SDRAM takes no command. Configuration
then sets every SDRAM I/O register to the value of its own reset by GSR, and
clears both flops of ``u_phy.u_run_sync``, which keeps ``run_fb`` low and
the I/O registers in reset until ``core_rst_n`` has crossed to the returned
clock. The pins thus start and stay at their reset state (specification,
section 19.7), with CKE low and CS# high. A simulation with random start values is given
the same start: the behavioral models of the ECP5 I/O registers start at
their GSR value, and the run synchronizer starts at zero. Without the
second, a command made of start values of the returned-clock side reached
the pins on some seeds at the second or third returned edge.

4. Clock Loss and Port Up
=========================

``link_monitor`` sets ``port_up[i]`` in ``clk_sys`` when the port is enabled
(bit 8 of its config word, kept by switch_core), its receive clock is alive,
the in-band status of the PHY reports link up at 1000 Mb/s full duplex, and
the link status bit of the PHY, read over MDIO, is set. ``mac_rx`` takes a
new in-band status only after eight equal inter-frame words, so a single
corrupted word cannot flap the port.

The PHY reset pin and ``mdio_master`` leave reset with their copy of
``rst_sys_hard_n`` (section 3.5).
``mdio_master`` then sends four idle MDIO frames (102.4 µs) and sets up each
PHY in turn, with a clause 22 write of its set-up register and a read-back
(specification, section 15.3). Each frame is 64 bits at 2.5 MHz (25.6 µs),
so the pass takes 409.6 µs when every read-back matches, and 51.2 µs more
for each repeated write. The link status bits read zero until the poll
starts, so no port is up before its PHY has been set up or has failed three
times. When no write is repeated, port *p* can come up at the end of its
first poll frame, 512 µs + 25.6 (*p* + 1) µs after ``rst_sys_hard_n`` is
released.

The poll reads the basic status register (1) of PHY addresses 0 to 7 in
turn, so every PHY is read once in 204.8 µs. The link bit of that register
latches low, so a drop between two reads is seen at the next one. A PHY that
does not drive the second turnaround bit low reads as link down. A loss
just after the PHY has taken the register address of its read is seen in
its next read, which ends 212 µs later (8 frames and the 18 bits that follow
the address). The MDIO master runs on the pin and lock reset only, so a
``clk_sys`` soft reset does not cost a new set-up pass or poll round.

The time from the loss of a port to ``port_up`` low is given in the
following table.

=============================== ===========================================================
event                           time to ``port_up`` low
=============================== ===========================================================
RXC stops                       16 µs timeout, plus 1 ``clk_sys`` cycle
PHY reports link down in-band   8 inter-frame words, plus 2 synchronizer and 1 output cycle
PHY link bit clear over MDIO    at most 212 µs, plus 1 ``clk_sys`` cycle
port disabled by the host       1 cycle after the config write
=============================== ===========================================================

The 1 ms limit of the statement of work runs from the PHY's own report of
the loss, and the PHY's detection time with fast link-down on is an assumed
figure of the I/O budget (I/O Timing Budgets, section 7). A PHY that
was not set up keeps the 802.3 link-fail delay and misses the limit. Its
failed bit in PHY_STATUS shows this to the host.

5. Clock Domain Crossings
=========================

5.1 Crossing List
-----------------

Every crossing of the device is given in the following table, with its
instance in ``rpc_switch_top`` and the kind of routed bound of section 5.3
that applies to it.

=================== ================= ================================ =================================================== ============
from                to                data                             instance and method                                  bound
=================== ================= ================================ =================================================== ============
``rx_clk[i]``       ``clk_sys``       received bytes and status        ``g_port[i].u_rx_fifo``, async FIFO 2,048 × 9         sync_first
``rx_clk[i]``       ``clk_sys``       received pause quanta            ``g_port[i].u_pause_crossing``, handshake 16 bit      held_bus
``rx_clk[i]``       ``clk_sys``       in-band link level               ``u_link_monitor.u_link_sync``, two flops            sync_first
``rx_clk[i]``       ``clk_sys``       dropped-frame toggles            ``g_port[i].u_mac_counters.u_toggle_sync``           sync_first
``rx_clk[i]``       ``clk_sys``       frame with no word written       ``g_port[i].u_mac_counters.u_unwritten_sync``        sync_first
``rx_clk[i]``       ``clk_sys``       clock-alive toggles              ``u_clock_reset.g_monitor[i].u_toggle_sync``         sync_first
``clk_sys``         ``rx_clk[i]``     switch MAC address               ``g_port[i].u_station_crossing``, handshake 48 bit   held_bus
``clk_usb``         ``clk_sys``       clock-alive toggles              ``u_clock_reset.g_monitor[8].u_toggle_sync``         sync_first
MDIO pin            ``clk_sys``       MDIO read data                   ``u_mdio.u_mdio_sync``, two flops                    pad, none
``clk_sys``         ``clk_engine``    packet operations                ``u_op_fifo``, async FIFO 16 × 94, LUT RAM           sync_first, fifo_read
``clk_engine``      ``clk_sys``       decisions                        ``u_decision_fifo``, async FIFO 32 × 35, LUT RAM     sync_first, fifo_read
``clk_sys``         ``clk_engine``    port up and overload levels      ``u_level_sync``, two flops per bit                  sync_first
``clk_engine``      ``clk_sys``       engine reset level               ``u_clock_reset.u_engine_reset_sync``                sync_first
``clk_sys``         ``clk_engine``    host register and table access   ``u_engine_link`` (host port)                       held_bus
``clk_usb``         ``clk_sys``       host commands and replies        ``u_usb`` (host port), async FIFO each way          sync_first
``clk_engine``      ``clk_sdram``     trace records and lost counts    ``u_trace.u_record_fifo``, async FIFO 16 × 96, LUT  sync_first, fifo_read
``clk_sys``         ``clk_sdram``     trace register, readout request  ``u_trace.u_link.u_request``, handshake 70 bit      held_bus
``clk_sdram``       ``clk_sys``       trace register value, status     ``u_trace.u_link.u_answer``, handshake 32 bit       held_bus
``clk_sdram``       ``clk_sys``       readout records                  ``u_trace.u_link.u_readout_fifo``, 512 × 64         sync_first
``clk_sdram``       ``clk_sys``       ``clk_sdram`` out of reset       ``u_trace.u_link.u_active_sync``, two flops         sync_first
``trace_trigger``   ``clk_sdram``     trigger pin level                ``u_trace.u_trigger_sync``, two flops               pad, none
``clk_sdram``       ``sdram_clk_fb``  commands and read requests       ``u_sdram.u_phy``, command ring (spec. 19.6)        sync_first, fifo_read
``sdram_clk_fb``    ``clk_sdram``     read records, alive toggle       ``u_sdram.u_phy``, return FIFO (spec. 19.6)         sync_first, fifo_read
``clk_sys``         every domain      reset requests                   ``u_clock_reset`` run and hold flops                 reset_sync
``clk_sys``         ``clk_engine``    engine soft reset request        ``u_clock_reset.u_engine_hold_sync``, two flops      sync_first
``clk_sys``         ``clk_sdram``     SDRAM soft reset request         ``u_clock_reset.u_sdram_hold_sync``, two flops       sync_first
either side         other side        bridge waiting flag, side reset  ``u_waiting_sync``, ``u_side_sync`` of each side     sync_first
RX FIFO read reset  ``clk_sys``       FIFO active flag                 ``g_port[i].u_mac_counters.u_active_sync``           same clock
=================== ================= ================================ =================================================== ============

The read side of each RX FIFO enters and leaves reset on ``clk_sys`` edges
(section 5.2). ``mac_counters`` still takes its active flag through a
two-flop synchronizer before any flop samples it, and its drop-event arming
is cleared by the flag itself as a reset. The synchronized flag lags by two
cycles. This is safe because the first word after a read-side reset leaves
the FIFO six cycles after the release at the earliest (pointer synchronizer,
conversion, level, fetch and output register), so the flag is high again
before a new frame can open. The routed check finds no crossing here,
because both ends are clocked by ``clk_sys``.

The synchronizer and capture flops of every trace crossing carry the names
of section 5.3 (``sync_meta_q`` in the pointer and level synchronizers,
``sync_bus_q`` in the handshakes, ``fetch_data_q`` at the FIFO reads), so the
patterns of the routed-delay check find them. No level crosses into
``clk_engine`` for trace capture, because the record FIFO is always written
and capture decides in ``clk_sdram`` which records it keeps. The crossings
between ``clk_sdram`` and the returned SDRAM clock are inside the SDRAM
controller and follow its I/O scheme (I/O budget, section 4). ``clk_tx90``
has no crossing, because it clocks only output cells with constant data.

The crossings inside the SDRAM controller, between ``clk_sdram`` and the
returned clock ``sdram_clk_fb``, are given with their instance names in the
specification, section 19.6. Their capture registers are named like those
of ``cdc_async_fifo`` and the synchronizers (``fetch_data_q``,
``sync_meta_q``, ``sync_rst_q``), so the routed-delay check applies its
existing rules to them.

5.2 Reset Bridge
----------------

``cdc_async_fifo``, ``cdc_handshake`` and ``engine_link`` take one reset
from each side, and each side has a ``reset_bridge``. Its own reset clears
the side asynchronously and sets its waiting flag, which stays set until the
other side's reset output has been seen low. The other side takes the
waiting flag through a two-flop synchronizer and enters reset on an edge of
its own clock. A side leaves reset on two edges of its own clock once its
own reset is released, the other side is not waiting and its own waiting
flag is clear. A reset of any width therefore reaches both sides, and both
pointer sets restart from zero.

Each side's outputs change only on an edge of its own clock or with the
reset of its own domain, so the logic around a side takes them as data
without a synchronizer. The other side enters reset on the third or fourth
edge of its clock after the request, and until then its ready and valid
outputs keep working. A word written there in that time is flushed. While a side is in
reset, ``wr_ready``, ``rd_valid``, ``src_ready`` and ``dst_valid`` are low.
The write side also reports ``wr_active``, which ``mac_rx`` uses to drop a
frame whose read side was flushed, and ``wr_level``, from which it keeps one
FIFO word free for the status word.

A side whose clock has stopped cannot see the other side's request. The
other side then stays in reset until the stopped side is reset by its own
domain, which clock loss does for the receive and USB domains and
``core_rst_n`` for the returned SDRAM clock, and until that reset ends.

5.3 Routed Bounds
-----------------

Each kind of crossing needs its own bound on the routed arrival time at the
destination flop, counted from the launching edge and including clock-to-out
and any logic. The bounds follow from what each method relies on, and are
derived below. *T*\ :sub:`d` is the destination period, *T*\ :sub:`s` the
source period.

**Synchronizer first stage** (sync_first). An independent level or toggle
needs no bound for correctness, only for latency. A Gray-coded pointer
changes one bit per increment, and increments are at least *T*\ :sub:`s`
apart, so the destination reads the old or the new pointer only if the
arrival times of its bits differ by less than *T*\ :sub:`s`. The latency
figures of this plan (for example two ``clk_sys`` cycles in a synchronizer)
count one destination period for the hop to the first stage. The bound is
therefore the shorter of *T*\ :sub:`s` and *T*\ :sub:`d`. The first stage
must also be fed straight from a flop of the source clock, with no logic.

**Held bus** (held_bus). The bus is loaded on the edge that raises the
request and is held until the acknowledge returns. The destination captures
it on its second edge after the first stage has taken the request, so the
bus must arrive within two destination periods of the request, less the
sampling window of that first stage, taken as 0.5 ns. The bound is
2 *T*\ :sub:`d` − 0.5 ns.

**FIFO read of LUT RAM** (fifo_read). A word is written on the same edge
that advances the write pointer, and it is fetched no earlier than the
fourth destination edge after the pointer reaches the first synchronizer
stage (synchronizer, conversion, level, fetch). The bound is
4 *T*\ :sub:`d` − 0.5 ns. nextpnr has no timing arc from the write side of
a LUT RAM to its read output, so no arrival of this kind is reported. The
write is timed in the source domain and the read from the address in the
destination domain, and together they stay within this bound while both
clocks meet their targets.

**Reset request** (reset_sync). Assertion is asynchronous. The flops of a
domain are cleared whenever its reset arrives, with or without a clock.
Every flop outside the domain that takes one of them as data is either
cleared by the same reset, takes it through a synchronizer, or sees the
reset asserted on an edge of its own clock (the engine and SDRAM soft
resets, the ``clk_sys`` sides of the engine and receive crossings and every
side of a reset bridge that the other side resets), so the assertion
needs no bound. The request lasts at least 16 ``clk_sys`` cycles (a soft
reset) or the whole clock loss, and both of its edges take the same path, so
it arrives with its width intact. The other side of each crossing learns of
the reset only through its reset bridge (section 5.2), whose synchronizers
are bounded as sync_first. The release has two conditions.

* The last stage of the synchronizer must leave reset before the first stage
  can hand it a one, or it could go metastable with its input high. The
  first stage hands on a one no sooner than one destination period after its
  own release, so the release must reach all stages within
  *T*\ :sub:`d` − *t*\ :sub:`rec` of each other.
* The release latency of section 3.2 (5 to 15 receive cycles after a
  returning clock) counts one destination period from the run flop's edge to
  the first stage. The arrival must therefore stay within
  *T*\ :sub:`d` − *t*\ :sub:`rec`.

*t*\ :sub:`rec` is the recovery time of a slice flop's LSR input, 0.29 ns
in the nextpnr timing model. A path from the reset pin or PLL lock is an
asynchronous input and is not bounded. The latency condition is needed only
by the domain resets. The release stages of a reset bridge take only the
reset of their own side asynchronously and need only the first condition,
because each side restarts from zero whenever it leaves reset, but the check
applies both to every reset synchronizer.

The ``clk_sys`` reset of the bridges of ``g_port[i].u_rx_fifo`` and
``g_port[i].u_pause_crossing`` is the AND of ``rst_sys_local_n[i]``, the
copy of their own port slice (section 3.5), and ``rx_open[i]``. The gate
and the bridge's waiting flag lie within the slice, so the arrival at the
``rx_clk[i]`` synchronizer of the bridge is a short local path. A request
from ``rst_sys_n`` itself crossed the die on a net with more than 10,000
loads and missed the bound on some seeds (up to 8.57 ns against 7.71 ns in
runs 6 to 8).

The bounds that the routed check applies are given in the following table,
for the destination clocks of this plan. *T*\ :sub:`s` is 8 ns for every
source in the crossings that use it.

============ ========================= =========================== ==================
kind         bound                     ``rx_clk`` or ``clk_sys``   ``clk_engine``
============ ========================= =========================== ==================
sync_first   min(Ts, Td)               8.00 ns                     8.00 ns
held_bus     2 Td − 0.5 ns             15.50 ns                    39.50 ns
fifo_read    4 Td − 0.5 ns             31.50 ns                    79.50 ns
reset_sync   Td − 0.29 ns              7.71 ns                     19.71 ns
============ ========================= =========================== ==================

5.4 Routed Crossing Check
-------------------------

``scripts/cdc_check.py`` reads the report, routed netlist and log of one
seed. nextpnr's report gives, for each endpoint, one arrival per launching
clock, but names only one launching clock per net. A net that carries both a
``clk_sys`` and an asynchronous arrival, or a same-clock and a crossing
arrival, is therefore labelled with only one of them. The check traces the
routed netlist back from every endpoint to the flops, block RAMs, I/O
registers and pads that feed it, and takes the set of launching clocks from
there. Where several clocks reach one endpoint, an arrival is credited to a
clock only if it is within that clock pair's routed maximum delay in the
log, and the largest credited arrival is checked. Endpoints are matched to
their kind by name (section 5.5), by the RTL file that a renamed flop came
from, or by the register that drives a held bus.

With the earlier check, which took the net's label as the launching clock,
every seed of run 4 failed on the receive reset bridges at up to 13.74 ns.
Those arrivals were the reset pin's path across the die into the same
synchronizer inputs, and not the arcs from the hold flops, which were 1.0 to
2.2 ns on seed 1. With the run flops of this plan, seed 1 of run 5
(commit 9533f3f) gives 1.20 to 2.12 ns. The same
labelling made the earlier check skip the reset bridges of the RX FIFO and
pause crossing from each receive domain into ``clk_sys``, because their nets
were labelled ``clk_sys``.

5.5 Synchronizer Names
----------------------

The synchronizer flops carry fixed name prefixes, so that a script can find
them in the routed netlist. They are given in the following table.

=============== ======================================================================
name            flop
=============== ======================================================================
``sync_meta_q`` first stage of a level, pointer or request synchronizer
``sync_hold_q`` second stage of the same synchronizer
``sync_bus_q``  destination capture register of a handshake bus
``sync_rst_q``  stages of a reset synchronizer
=============== ======================================================================

5.6 Reset Use Check
-------------------

The domain resets of section 3.1 are asserted without regard to the clocks
of other domains, and the reset bridge of section 5.2 flushes both sides of
a crossing whenever either reset is asserted. A flop cleared in this way
changes at an untimed moment, because no tool times a path through an
asynchronous clear. A flop that the same reset does not clear must
therefore not take it as data, in its data, enable or synchronous reset
cone, unless it passes a synchronizer first or that reset is asserted on
the consumer's own clock. ``scripts/reset_use_check.py`` finds every such
use in the device, and ``make reset-use-check`` runs it.

The check reads a gate netlist of ``rpc_switch_top`` that Yosys makes for it
alone (``read_slang``, ``proc``, ``flatten``, ``memory -nomap``,
``techmap``), which takes about 35 s. The ``synth-top`` netlist is not used,
because synthesis names only about half of its flops after their registers,
and few of the control flops that the check reports. The gate netlist names
its flops and memories after the registers and arrays of the RTL.

The asynchronous clear or preset of each flop is traced back through logic
to its roots. A flop fed only by constants and by other such flops is passed
through, and its clock is noted. These are the stages of each
``reset_sync`` and the reset copies of sections 3.5 and 3.7. Any other flop
on the way is a root, as are the reset pin and the PLL lock. The roots of
the device are given in the following table.

================================= ================================================ ===========================
root                              asserts                                          clock
================================= ================================================ ===========================
``rst_button_n``, PLL lock        every reset                                      none
``u_clock_reset.hold_q[0]``       ``rst_sys_n`` and, through the bridges, the      ``clk_sys``
                                  far side of every crossing on it
``u_clock_reset.hold_q[1]``       ``rst_engine_n`` and its crossings               ``clk_sys``
``u_clock_reset.hold_q[2]``       ``rst_sdram_n`` and its crossings                ``clk_sys``
``u_clock_reset.run_q[p]``        ``rst_rx_n[p]`` (soft reset or RXC loss) and     ``clk_sys``
                                  both sides of the RX FIFO and pause crossing
``u_clock_reset.run_q[8]``        ``rst_usb_n`` and both host FIFOs                ``clk_sys``
``u_trace.loss_hold_q``           ``clk_sdram`` part of trace capture while the    ``clk_sdram``
                                  returned clock is lost, and its crossings
``u_sdram.u_phy.lost_q``          SDRAM controller while the returned clock is     ``clk_sdram``
                                  lost
``u_sdram.u_phy.deselect_pin_q``  CS# preset                                       ``clk_sdram``, falling edge
================================= ================================================ ===========================

A consumer is every flop with an asynchronous reset and every memory port.
A memory port has no reset of its own, so it is judged against the roots
that clear every source of its address, because the pointer that addresses
it is what decides whether its contents are used. A register without a reset
is not judged, because it holds data that a valid flag qualifies, and the
flag is judged. For each consumer, every root of every source in its cone is
taken in turn, and the use is accepted in the cases given in the following
table. Any other use fails the check.

========================================================= =================================================
case                                                      accepted because
========================================================= =================================================
the root also clears the consumer                         both are cleared, and both restart together
the root and every flop passed through run on the         the reset is asserted on the consumer's clock
consumer's clock
the consumer is the first stage of a synchronizer         the crossing is listed in section 5.1
(``sync_meta_q``)
a row of ``scripts/reset_use_exemptions.txt`` names the   the reason written in that row, which must match
consumer, source and root                                 a use or the check fails
========================================================= =================================================

The second case follows this plan, in which a reset is asserted by a flop
of its own domain. The delay from that flop through the clears is not
bounded by this check or by the routed check of section 5.4. ``--accepted``
lists the uses of the second and third cases.

The check also fails on a cell type that it does not model, an undriven net
in a traced cone, an unparsed exemption row and a netlist that cannot be
read. ``make reset-use-selfcheck`` synthesizes ``tests/cases/reset_use_top.sv``,
a flag on a soft reset counted on the hard reset of the same clock, and
requires the check to pass on it as written, where the flag passes a
``sync_level``, and to fail on a copy that takes the flag directly. A
second copy, whose soft reset request is held in the counter's own clock,
must pass by the second case. The self-check also requires the check to
fail on a stale and an unparsed exemption row, on a netlist without
``techmap`` and on a missing netlist.

6. Verification
===============

The unit testbenches of this plan run in Verilator with unrelated clocks and
are given in the following table. ``make shell_io-selfcheck`` plants one bug
in a copy of a unit for each row marked below and requires its testbench to
fail.

======================== ======================================================================= ==========================
testbench                checks                                                                  planted bug caught
======================== ======================================================================= ==========================
``cdc_async_fifo_tb``    order under stalls, full and empty, reset of each side alone and         ready high in reset,
                         overlapping, each side closed at once on its own reset and by its        binary pointer
                         fourth edge on the other's, first access after reset (depth 16 and
                         32 in LUT RAM and block RAM, 2,048 in block RAM)
``cdc_handshake_tb``     order, reset of each side alone                                          early acknowledge release
``sync_reset_tb``        latency of release and level, assertion without a clock                   none
``clock_reset_tb``       PLL outputs and phase, each soft reset alone, RXC stopped for 100 µs,    divider in domain reset,
                         USB clock loss, reset pin (also run four-state in Icarus), local reset   copy released early
                         copies one cycle behind their root on every edge
``mac_port_tb``          one port from pins to stream and back: in-band status and its filter,    FCS residue, no stream
                         good, FCS, runt, long and errored frames, pause honouring,               closing, short padding,
                         PAUSE to the switch MAC address, other MAC control frames passed on,     long gap, unfiltered
                         back-pressure cut, RXC stopped in mid-frame, padding, FCS, pause         in-band status, own
                         sending, inter-frame gap, counters                                       address ignored
``top_smoke_tb``         whole device from its pins: one set-up write to each PHY before the      port levels swapped,
                         links come up over in-band status and MDIO,                              wrong MDIO status bit
                         engine start, requests forwarded with a good FCS after start, after an
                         engine reset and a ``clk_sys`` reset in mid-traffic, after RXC of one
                         port stopped for 100 µs in mid-frame, after one PHY reported link down
                         over MDIO, and after one receive port reset
======================== ======================================================================= ==========================

``top_smoke_tb`` also runs on the synthesized netlist with the ECP5 cell
models of Yosys (``make netlist-smoke``). It checks only that requests are
forwarded, not their contents. The routed crossing check of section 5.4 runs
on every seed in ``make release-check``, and a copy of the crossing table
with a reset bound of a tenth of a period
(``tests/cases/crossings_bad_bound.txt``) must make it fail. The reset bridge
of this plan is checked on routed runs only, and no simulation shows the
metastability that its stage bound guards against.
