.. ============================================================================
.. design_review.rst : design review findings and their coverage
.. ============================================================================

=============
Design Review
=============

1. Findings
===========

The architecture was reviewed against the statement of work before design
work started, by working concrete cases through it and recomputing its
budgets. A second reading of the plan added four cases (R2-1 to R2-4), a
review of the shared packet buffer, the linked egress queues, trace capture
and the SDRAM controller added R3-1 to R3-10, and a review of the SDRAM
controller's returned-clock I/O as built added R4-1 to R4-4. A review of the
second release's plan (capacity weights and the per-port session quota)
added DR-14 to DR-17, and a review of the plan of the lab host tool added
DR-18 to DR-22. Checks of the trace capture, SDRAM and I/O that did not
reach what they cover were found in the second release and added R5-1 to
R5-5, and faults found later in the engine and top-level testbenches are
DR-23 to DR-25 and DR-26 to DR-28. A failed hold-off run at mixed sizes added
DR-29, and checks that fired before their reset had acted added DR-30.
A release run that missed ``clk_sys`` on every seed added DR-31, the
top-level checks that it and the work after it found weak added DR-32 and
DR-33, and the next release run's misses added DR-34. The misses of the
release run after that and a line-rate check that failed on its own window
added DR-35 and DR-36, the release run of commit aa820af and the checks
run beside it added DR-37 and DR-38, and the full-device run after it
added DR-39. The pin epoch wrap and the lost response of a busy session,
found in release 2.1, added DR-42 and DR-43, and a review of the labelled
counts and holds that replaced them added DR-44 to DR-52. The other faults
found in release 2.1 added DR-53 to DR-57.
Each finding is given in the following table with its severity, the
fix or the reason for none, and the test or run that covers it. The coverage column
names tests that exist in the repository, and says so where a test is not
yet written or not yet passing.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Pause headroom counted in bytes while the buffer is spent in 128-byte
       pages. At 129-byte frames 3,538 byte times after XOFF fill 48 pages
       per port, so eight ports need 384 of the 384 pages of a 24-RAM
       buffer and obeying clients still lose requests during an engine reset.
     - serious
     - XOFF, XON and headroom counted in pages at the worst frame length.
       Buffer doubled to 48 DP16KD (768 pages), 48 pages of headroom a port,
       and later grown to 64 DP16KD (1,024 pages, R3-3).
     - Top-level testbench: engine_hold_64, engine_hold_65, engine_hold_129, engine_hold_1518 and incast (pass, short runs). Packet path unit test line_rate at 64, 65, 129, 133 and 1,518 bytes with resets and incast (pass).
   * - DR-2
     - Mover steps are decided seven cycles after issue, so three steps in
       flight pick the same stash slot from a stale view, and either write an
       entry into a row that is not its hash row or kick four times slower
       than a frame-by-frame model.
     - serious
     - A stash slot is busy from issue to decision. A step takes the lowest
       valid, non-busy slot below the kick limit at issue and checks at its
       decision that the slot still holds its key. The model applies the same
       rule at the same distance.
     - Engine testbench: insert_storm (pass) and engine-tb-fill, in which the RTL's first-failure fill and frame equal the model's at storm and trickle rates for seeds 1 to 3. Murphi pipeline_mover (pass) and weak_no_busy_no_key (fails as it must). Model unit test mover_busy_marks.
   * - DR-3
     - A link flap with requests in flight: after a short flap the session is
       not re-pinned and a dropped request keeps its count up; after a long
       one the old worker's late responses lower the new pin's count to zero
       while a request is outstanding.
     - serious
     - Entries hold their worker's generation at pinning. A stale generation
       re-pins as though nothing were in flight, and a response counts only
       with a current generation.
     - Engine testbench: link_flap_short (0.5 ms) and link_flap_long (2 ms) with held responses (pass, short runs). Model unit test link_flap_held_responses.
   * - DR-4
     - An engine reset clears loads and generations under 200 outstanding
       requests, a ``clk_sys`` reset loses decided frames, and frames whose
       operations were in flight hold their pages for good.
     - serious
     - Generations cleared only by the reset pin and advanced by an engine
       soft reset. A ``clk_sys`` reset reaches the engine as every port down.
       Undecided operations are dropped with cause "engine reset", counted,
       and their pages freed.
     - Engine testbench: engine_reset and host_reset, each alone in mid-traffic with an access in the first cycle after it (pass). Top-level testbench: engine_reset and sys_reset (pass; sys_reset failed on a client left paused after the reset until mac_tx sent an XON after its reset). Packet path unit test reset (pages return to zero).
   * - DR-5
     - The clock-alive toggle of a receive clock is made inside the domain that
       clock loss holds in reset, so a returning clock is never seen.
     - serious
     - The clock-alive divider is cleared only by the reset pin.
     - Top-level testbench: rxc_stop, RXC stopped 100 us in a frame and
       restarted: the port receives again and the frame under way as the
       receive reset ends is counted as cut (pass, short and full length).
       MAC unit testbench mac_port_tb RXC stop (pass).
   * - DR-6
     - With an idle limit shorter than a response time the sweeper evicts a
       session with a request in flight, the next request pins another worker
       and the late response zeroes the new count.
     - serious
     - Idle eviction only at a count of zero. A count older than the response
       timeout is cleared as lost, counted and traced.
     - Engine testbench: slow_responses and evict_race (pass). Model unit test sweeper.
   * - DR-7
     - ``--ignore-rel-clk`` turns a failing path between a gated clock and
       ``clk_engine`` into a warning.
     - serious
     - The option is not used. The routed timing check fails a run whose
       command line carries it.
     - scripts/timing_check.py fails a run whose command line carries the option; the full-device runs in runs/ show the gated clock timed as u_engine.matrix_clk.
   * - DR-8
     - A spill draw of (pinned, other) returns to the pinned worker, and an
       overloaded port's workers appear in a quarter of the draws.
     - moderate
     - The pinned worker and every worker of an overloaded port are excluded
       from spill and move draws, and with none left the request goes to the
       pinned worker.
     - Engine testbench: overload_spill checks that no spill goes to the pinned worker or to an overloaded port (pass).
   * - DR-9
     - One session at 1.488 Mpps with 3 ms responses has 4,464 requests in
       flight and wraps a 12-bit count to zero.
     - moderate
     - 14-bit count, sticky at 16,383. A sticky count is never zero, so the
       pin cannot move.
     - Engine testbench: hot_session drives one session past 16,383 in flight (pass). Model unit test sticky_count.
   * - DR-10
     - A host write to one word of a hash seed re-hashes most live sessions,
       which then miss and are inserted again.
     - moderate
     - Seeds are shadow registers copied when the initialization pass starts.
     - Engine testbench: seed_write (pass). Model unit test hash_seed_shadow.
   * - DR-11
     - A PHY in its standard mode reports link loss 350 to 750 ms after the
       cable is pulled, so the 1 ms rule cannot be met by polling alone.
     - moderate
     - The PHYs are set over MDIO to report link loss without the link-fail
       delay. The MDIO master writes the set-up register of every PHY after
       reset and reads it back before the poll starts, and a PHY that still
       differs after three writes is reported (specification, section 15.3).
       The 1 ms is budgeted from the PHY's report, an assumed figure (I/O
       Timing Budgets, section 7).
     - Top-level testbench: cable_pull (pass, seeds 1 and 2). Workers are
       marked down 0.5 and 4.7 µs after the cable pull with the loss reported
       in-band and over MDIO, and 128.2 µs after it over MDIO alone. With the
       set-up write dropped by the PHY model (plusarg phy_setup_ignored=5)
       the same run marks them down after 1,400.4 µs and fails, and the
       planted fault phy_setup_unwritten is caught. worker_loss covers a
       stopped RXC (16.2 µs, pass).
   * - DR-12
     - With one healthy worker two distinct workers cannot be drawn, and the
       reduction divides by zero.
     - moderate
     - With one eligible worker the draw takes it. A plain draw with no
       eligible worker draws from the healthy workers, and with no healthy
       worker the request is dropped, counted and traced.
     - Engine testbench: one_worker, zero_workers and overload_all (pass).
       Model unit tests draw_reduction and request_healthy_fallback.
   * - DR-13
     - A weighted load kept as a sum of steps goes negative when a worker's
       step is rewritten with requests in flight.
     - moderate
     - No weighted load is stored. The load stays a count of requests, and
       the weight enters only the two-choice comparison and the spill limit
       (specification, sections 8.2 and 9.6), so a weight written with
       requests in flight changes no load.
     - Engine testbench: weight_write rewrites weights with requests in
       flight, every load equal to the model (pass, seeds 1 to 3, CI and
       full length).
   * - R2-1
     - A response lost on the way back (bad FCS) leaves its worker's load one
       high for good, so after 64 losses the worker is avoided with nothing
       in flight.
     - moderate
     - Load periods: the route tag carries the request's period, loads are
       also kept per period, and a period's counts are retired once they are
       more than 64 epochs old. The session count of a busy session keeps
       such a loss, since every request refreshes its age; that part is
       listed in the known issues.
     - Model unit test period_retire. The engine testbench's full-length runs cross load periods with the RTL equal to the model; no directed RTL test of a lost response yet.
   * - R2-2
     - A worker answers from its own UDP port to the client's ephemeral port,
       so a parser that matches responses on the RPC port treats them as
       other frames and no count falls.
     - serious
     - A response is recognized by its type and by a UDP source port equal to
       that of the worker named in its route tag.
     - Packet path unit test parser: a response sent from the worker's UDP port to a client's ephemeral port is recognized (pass).
   * - R2-3
     - Stash entries at the kick limit are never tried again, so after the
       storm ends eight live stash entries block every later insert although
       the table has room.
     - moderate
     - Every stash kick count is cleared after each full sweeper pass.
     - Model unit test kick_clear_after_pass. The RTL agrees with the model over every sweeper pass of the engine testbench's full-length runs; no directed RTL test yet.
   * - R2-4
     - A request spilled to B, then the pinned worker goes down and the
       session is re-pinned to C with count one. B's response, with a current
       generation, takes the count to zero while C's request is in flight.
     - serious
     - A two-bit pin epoch in the entry and the route tag, advanced at every
       pin change. Only a response with the entry's pin epoch lowers the
       session count.
     - Model unit tests pin_epoch_on_repin and insert_fail. Engine testbench cases murphi_insert_fail_pin and murphi_lost_clear_late (pass); murphi_pin_wrap_repin, murphi_pin_wrap_disable and murphi_late_response_reinsert fail on the residual limits below.
   * - R3-1
     - One egress port held by its partner's PAUSE for 2 ms at 1,518 bytes
       fills the pool with the responses to its own client in about 394 µs.
       *T* then falls to 0 and every port is held off, including ports that
       hold no page, so all eight clients stop.
     - serious
     - A port is also held off when the pages queued for it reach *T*, and
       from the point at which it is both held (its reader quiet for 1,024
       cycles with frames queued) and overloaded, which stops its client's
       requests at their source. A port that holds no page is never sent
       XOFF. New requests are steered away from the held port by its
       overload level (R3-2). Pages taken under XOFF are counted in the
       port's reserve and left out of *T*. The buffer grows to 1,024 pages. A
       transmitter held by PAUSE still sends PAUSE (specification, sections
       17.2 and 17.3).
     - Top-level pause_holdoff, pause_holdoff_1518 and pause_holdoff_mixed at
       full length, seeds 1 to 3: port 3 held for 2 ms, the other seven
       offered 99.99 to 100.01 % of line rate and were never paused, no frame
       lost (pass, ``runs/pause_isolation_1.md``). Buffer testbench
       egress_isolation and egress_pause (pass). Packet path unit test pause:
       port 6 stalled with 36 frames of 1,514 bytes from ports 1 to 3 queued
       for it is held off once, and ports 1 to 3 never are (pass).
   * - R3-2
     - The overload limit of 64 frames is 780 pages at 1,518 bytes, more than
       the buffer, so a congested port is never reported overloaded and has
       no hysteresis.
     - moderate
     - QUEUE_LIMIT counts pages (24 at reset, two 1,518-byte frames). The
       level is released at QUEUE_LIMIT − XON_GAP, or when no frame waits
       behind those that the port's reader holds, since a busy port at 1,518
       bytes always holds 12 pages for the frame it is sending.
     - Top-level egress_half_rate at full length, seeds 1 to 3: port 5
       drained at about half rate, overloaded and its client held off, the
       other seven at line rate and never paused (pass,
       ``runs/pause_isolation_1.md``). Packet path unit test pause: overload
       raised above 24 queued pages and released with one or two frames
       left (pass). Top-level line_rate_1518 at full length on seed 3:
       0.650 of 0.650 Mpps with no PAUSE to a client (pass).
   * - R3-3
     - With 768 pages and eight ports equally loaded at 1,518 bytes, XOFF
       comes at 46 pages a port, about what the fixed XOFF of 48 gave, so
       the line-rate run stays unmet.
     - serious
     - The run needs both a lower overload limit and more pages below XOFF.
       At 768 pages with 96 pages a port below XOFF and no steering it still
       offered 2.6 % below line rate. The buffer is 64 DP16KD (1,024
       pages, *S* = 624, XOFF at 73 pages with eight equal ports), and
       QUEUE_LIMIT is 24 pages (R3-2).
     - Top-level line_rate_1518 at full length on seeds 1 to 3: 0.648 of
       0.650 Mpps against the 99.5 % check (pass), but 62 to 104 PAUSE frames
       beyond the XON after reset, so a run without PAUSE is not reached.
       Packet path unit test pause checks XOFF at 416 pages for one port
       alone.
   * - R3-4
     - The per-port XOFF_PAGES, XON_PAGES and HEADROOM_PAGES registers sit
       beside the global ones. HEADROOM_PAGES of 96 or more leaves no pool
       or a negative one, 32 loses frames of an obeying client at 129 bytes,
       and BUFFER_SHIFT 4 to 7 is undefined.
     - moderate
     - The per-port threshold registers are removed. HEADROOM_PAGES is taken
       as 48 to 96 and applied when the buffer is empty, BUFFER_SHIFT is
       clamped to 3 and XON_GAP to 255.
     - Packet path unit test pause writes each limit and the held headroom
       (pass).
   * - R3-5
     - Slots 0 to 2 give up to three records a frame, and a sweeper pass of
       lost-count clears gives one record a frame for 8,192 frames. With
       64-byte line rate (11.9 M/s) and such a pass the record rate is 24.4
       M/s against 24.6 M/s that the writer sustains, and a port toggling
       overload on top fills any FIFO of the planned depth.
     - moderate
     - The sustained rate is derived in the specification (section 18.1)
       with the loss stated for the worst case (about 1,460 records in a
       pass). Records wait in a 512-record ring buffer in ``clk_sdram``
       behind a 16-entry crossing FIFO, every loss is counted exactly, and a
       gap record marks it. The overload level has hysteresis (R3-2).
     - Trace unit testbench, writer hold with gap records and exact lost
       count; top-level trace_overflow.
   * - R3-6
     - Records still in the FIFO when capture stops were written after the
       post-trigger count, onto the ring positions of the two oldest kept
       records, so readout records 0 and 1 differ from the model.
     - serious
     - Ring positions and the end of capture are decided where records
       enter the ring buffer, so every record written after the end lies
       inside the kept window (section 18.3).
     - Trace unit testbench, trigger with ring wrap and readout of the whole
       kept window; top-level trace_readout.
   * - R3-7
     - A 1,024-record ring with the default PRE and POST gives a negative
       pre-trigger count, a ring size written after a stop misreads the
       kept records, and a 32-bit write count wraps after 343.6 s.
     - moderate
     - POST is clamped to the ring and PRE to the ring less POST at arming,
       both are latched with the ring size and used by the readout, and a
       sticky ring-filled bit feeds the kept count.
     - Trace unit testbench, ring of 1,024 records with default PRE and
       POST.
   * - R3-8
     - An engine reset flushed the trace FIFO without a count, a USB link
       lost during a readout left its records to feed the next reply, and
       an arm right after a ``clk_sdram`` reset lost the records of the
       100 µs initialization.
     - moderate
     - The record FIFO's write side is on the engine's pin reset, a reply
       cut by a lost link is drained in ``clk_sys`` before the next
       TRACE_READ starts, and an arm waits until the SDRAM is ready.
     - Trace unit testbench, arm during initialization; top-level
       sdram_reset and engine_reset.
   * - R3-9
     - The returned clock, the trace status, the trigger pin and the
       returned-clock domain's reset were missing from the crossing list,
       and the clock network count left one free network, not two.
     - minor
     - Every trace and SDRAM crossing is listed with its instance and bound
       (clock and reset plan, section 5.1), the returned-clock side has a
       reset, and the count is 15 of 16.
     - Crossing check of the full device.
   * - R3-10
     - A TRACE_READ with first record 0xFFFFFFFF and count 2 wraps the bound
       check, a refresh timer restarted at issue stretches 8,192 refreshes to
       64.47 ms, and the SDRAM cycle counters wrap after 43 s.
     - minor
     - The bound is checked in 33 bits, a refresh falls due 774 cycles after
       the last one and waits at most 6 more, and the cycle counters
       saturate.
     - SDRAM controller testbench, longest refresh interval 780 cycles and
       the SDRAM model's refresh check; trace unit testbench readout bounds.
   * - R4-1
     - A returned clock that stops after start-up freezes the SDRAM pins with
       the last command while ``ready`` stays high, so a readout never ends.
     - moderate
     - A divider on the returned clock is watched from ``clk_sdram``. After
       6 cycles without a change the controller is held in reset with
       ``ready`` low, CS# is preset high, trace capture ends a readout with
       fill records, and the SDRAM is initialized again when the clock
       returns (specification, section 19.6). A pause of a single returned
       cycle is not detected.
     - ``make sdram-clock-loss``: the controller bench with the returned
       clock stopped in a read, a write, idle and initialization, paused for
       2 to 12 cycles and reset around, at both output delay corners, and
       the trace capture scenarios clock_stop_in_readout and
       clock_stop_in_capture (pass). ``make sdram-clock-loss-pause-one``
       fails on the one-cycle pause (known issues). Four planted faults are
       caught (``runs/sdram_clock_loss_2.md``).
   * - R4-2
     - nextpnr has no timing arc through LUT RAM, so the crossing check does
       not see the read paths of the LUT-RAM crossing FIFOs and passes
       without them.
     - moderate
     - Open. The bound of the LUT-RAM read paths is not measured (known
       issues).
     - None.
   * - R4-3
     - The SDRAM figures of the specification were measured on a model and
       testbench that were not in the repository.
     - moderate
     - The SDRAM model and the controller's unit testbench are committed.
     - ``make sdram-model-check``, ``make sdram-tb``.
   * - R4-4
     - The budget did not state the returned-clock trace delay. At 3 ns the
       output setup is −0.2 ns and the read hold −0.5 ns.
     - minor
     - The board requirement of 0 to 2.5 ns is stated in the I/O budget,
       section 4.
     - I/O budget arithmetic.
   * - DR-14
     - The spill rule needs THRESHOLD × *w*\ [*P*], but *P* is known only
       from the hit entry late in the decision. Forming the product there
       adds a 64:1 weight selection and two carry chains to a path of
       14.09 ns against 14.93 ns at 67 MHz, and 64 products cost about
       1,700 CCU2C.
     - serious
     - The tracker holds a spill limit per worker, refreshed by one shared
       shift-and-add in a walk of one worker per cycle, with a THRESHOLD
       write loaded at once into the workers of weight 1. The model copies
       the walk cycle by cycle (specification, section 9.6). The 64 flags
       and the 64:1 pick stay as in release 1.
     - Engine testbench: weight_write (weights and THRESHOLD written in
       mid-traffic, 27 to 139 spills at exactly THRESHOLD × *w* with *w* > 1,
       5 to 15 decisions a run on a limit still being walked), RTL equal to
       the model (pass, seeds 1 to 3). Engine out of context with the
       weights 72.88, 74.82 and 71.39 MHz on seeds 1, 2 and 4 against 67
       (``runs/engine_ooc_9.md``).
   * - DR-15
     - Products formed a cycle early and corrected only by the previous
       packet's ±*w* miss a period retire or port clear on the same edge. With
       weights 1, load[5] = 40 before a retire of 30 and load[9] = 20, the
       model takes worker 5 and the hardware worker 9.
     - serious
     - The tracker registers each candidate's next-state load, with the
       packet update, the retire and the port clear of that edge applied,
       and forms both products from those registers in the decision cycle.
     - Engine testbench: retire_candidate (a candidate retired with a
       non-zero period count on the edge before the decision, which changed
       the pick once a run at CI length and twice at full length), RTL equal
       to the model (pass, seeds 1 to 3). Model unit test of the same case.
   * - DR-16
     - A double-bit error evicts a session of port 3 while SESSIONS[3] stays
       counted, because the client of the lost row cannot be read. At 999 of
       a quota of 1,000 every later new session of port 3 is refused with
       999 valid entries, and an invariant that the count equals the valid
       entries of the client fails at once.
     - moderate
     - Residual limitation, stated in the specification (section 13.4) and
       the known issues, with ECC_UNCORRECTABLE as the host's signal. The
       Murphi message model's invariant counts the rows lost since the
       initialization pass.
     - Engine testbench: quota_double_error (five refusals below the quota
       a run, and the count restored by an engine reset, pass, seeds 1 to
       3). The ledger checks SESSIONS against the valid entries of each
       client plus its lost rows after every decision. Murphi runs
       table_quota and table_clients pass, and table_quota_lost shows the
       refusal (protocol models document, section 2.5).
   * - DR-17
     - A reset quota of 16,392 equals the table capacity, so a full table
       gives QUOTA in place of INSERT_FAIL, and one lost row at full
       occupancy turns a NEW into QUOTA, changing decisions at reset values.
     - moderate
     - SESSION_QUOTA resets to 32,767.
     - The release 1 engine scenarios at reset values give the digests of
       the release 1 model's decision and trace streams, 192 of 192 equal
       (32 scenarios and cases, seeds 1 to 3, CI and full length);
       engine-tb-fill at reset values equals release 1, and the model's
       release 1 comparison passes 1,000,000 cycles on seeds 1 to 3.
   * - R5-1
     - The loss check of a sweeper pass with port records accepted 1,095 to
       1,825 records lost, a quarter either side of the 1,460 stated. A ring
       writer that refreshes every 500 cycles in place of 780 loses 1,630
       records in that pass, inside the band, where the derivation of
       specification section 18.1 allows at most 1,574.
     - moderate
     - The trace capture testbench takes the records sent and the length of
       its own pass and checks the three bounds that section 18.1 now
       states: the runs of losses, the most and the least records lost.
     - trace-tb and trace-tb-stated-loss, sweep_pass_toggling, seeds 1 to 3
       (1,478 and 1,481 lost in 82 gaps against 1,128 to 1,563 and 124 runs,
       pass). Planted refresh_often and shedding_off caught.
   * - R5-2
     - A TRACE_READ that arrives while the last records of the reply before
       are still in the slice of ``trace_link`` must wait. No testbench sent
       one then, and a link that takes it at once, with the records of two
       replies in the slice, passes the trace capture testbench of commit
       36ab2eb.
     - moderate
     - The trace capture testbench holds the last two records of a reply,
       sends the next TRACE_READ and counts the cycles in which the link
       waits with no record owed and the slice not empty.
     - trace-tb, read_behind_slice (63 cycles waited, both replies whole,
       pass, seeds 1 to 3). Planted read_ahead_of_slice caught.
   * - R5-3
     - The input delays of the RGMII inputs were read back from the routed
       netlist by hand. A routed netlist whose taps differ from the 39 of
       the plan, or that has none as every bitstream before run 5 had,
       passes every release check.
     - major
     - ``make release-io`` reads DELAY.DEL_VALUE and the delayed input of
       the I/O logic cell of every input pin of every routed seed and
       compares them with the taps of the pin plan (39 RGMII, 59 DQ, 120
       USB, none elsewhere).
     - ``make release-io`` on the routed netlists of seeds 1 to 4: 66 delayed
       and 14 plain inputs equal the plan. ``make io-check-selfcheck`` fails
       on copies with one input at 38 taps and at none.
   * - R5-4
     - The four copies of the cfg bus stage are kept apart by a keep
       attribute that no script checks, so a synthesis that merged them
       passed the netlist checks.
     - minor
     - ``scripts/lane_check.py`` counts the flip-flops of each keep block of
       the stage against the declared widths of the registers it assigns,
       in the netlist of ``make pack-top``.
     - 153 stage flip-flops in eight blocks equal their widths in the
       synthesized device of this change. ``make lane-check-selfcheck``
       fails on the netlist without the ``mdio_master`` copy.
   * - R5-5
     - Trace capture out of context misses the 166 MHz held on ``clk_sys``
       by 0.03 ns on seed 3. The readout FIFO's block RAM, inferred without
       its output register, takes 4.26 ns to its output, and the FIFO's
       output register is pulled 19 rows away by the record slice.
     - minor
     - A register stage with its own valid flag sits between the block RAM
       and the output register of the readout FIFO (parameter RAM_STAGE of
       ``cdc_async_fifo``), one cycle more from a write to a record.
     - ``make trace-capture-ooc``, seeds 1 to 3: 178.99, 169.29 and 168.35
       MHz (pass), with 0.08 ns left on seed 3 on the block RAM output.
       trace-tb and the top-level trace scenarios (``runs/trace_ooc_4.md``).
   * - DR-18
     - After a time-out the rest of a TRACE_READ reply can still arrive,
       because the host port finishes a reply under way before it takes the
       next command and cuts one only at a reset of the USB domain. A tool
       that hunts for the next 0x5A takes a record whose digest's low byte
       is 0x5A for a reply header, and when its next bytes hold the opcode
       and sequence of the same command it returns a reply that the switch
       never sent.
     - serious
     - A reply header is accepted only with the command's opcode and
       sequence, a status of 0 to 5 and a length that fits the command, and
       exactly that length is read. After a time-out, after a malformed
       header and at every open the tool drops the link (the bridge's reset
       on the board, a stopped USB clock in the simulation), discards what
       has arrived and probes SCRATCH with a fresh value (specification,
       section 21.4).
     - Host tool unit tests: the scripted stream ``cut_record_5a``, a
       TRACE_READ reply cut by a time-out after 12 bytes, in whose unread
       part a record with digest low byte 0x5A reads as a header of the same
       command, and ``cut_payload``, ``lost_start``, ``lost_length_byte``,
       ``large_length``, ``status_above_5``, ``stale_sequence`` and
       ``open``. Host tool against the simulated switch: a TRACE_READ reply
       held in the bridge after 29 of its 104 bytes, before a kept record
       with digest low byte 0x5A, gives a cut time-out, the rest of the
       reply reaches the host after the link drop and is discarded, and the
       next command and the same readout again are answered
       (``sim_tool.SimTrace``). With the resynchronization after a time-out
       left out of the tool, this test fails.
   * - DR-19
     - A ``clk_sdram`` reset during a readout completes the reply under way
       with fill records, and a later chunk is answered with status 5 until
       the SDRAM is ready and with status 2 after, because TRACE_KEPT then
       reads 0. A reset after the last record has left the SDRAM shows in
       no reply at all. A readout that retries on status 5 or ends at
       status 2 writes a file with fill records, or a short one, as a whole
       capture.
     - serious
     - In state 3 a status 5 or 2 or any fill record fails the readout at
       once, and after the last chunk the state must still be 3 with
       TRACE_KEPT and the write count unchanged. A failed readout writes no
       raw or decoded file (specification, section 21.10).
     - Host tool unit tests against an emulated switch: a fill record in
       an earlier and in the last chunk, status 5 and status 2 in state 3,
       a reset and a new arming after the last record, each a lost capture.
       Host tool against the simulated switch, 1,000 kept records read in
       chunks of 256: a ``clk_sdram`` reset 48 bytes into the reply of the
       second and of the last chunk, while trace capture still read that
       chunk from the SDRAM (fill records), and one 1,200 bytes into the
       last reply, after its last record had left the SDRAM (state found
       changed), each reported as a lost capture with exit code 5 and no
       file written (``sim_tool.SimTraceReset``).
   * - DR-20
     - After an engine reset the initialization pass answers every engine
       register with status 3 for 8,192 cycles, and a bring-up that polls
       STATUS bit 9 can see it set before the reset has taken effect or
       after the pass has ended, so it cannot tell the engine before the
       reset from the engine after it, and it takes status 3 for a fault.
     - moderate
     - Bring-up reads WORKER_GEN[0] before the reset and waits for STATUS
       bit 9 and for WORKER_GEN[0] to read one more, taking status 3 during
       the pass as a wait (specification, section 21.9).
     - Host tool unit tests against an emulated switch: seeds written and
       the engine reset, a pass that ends between two polls of STATUS, and
       an engine that never runs. Host tool against the simulated switch:
       ``bringup`` with the three seeds written and the engine reset, seeds
       read back, every decision equal to the model (``sim_tool.SimSettings``).
   * - DR-21
     - A REG_WRITE to SOFT_RESET with the USB port's bit (bit 2) resets the
       port, which flushes its FIFOs before a reply can leave, so the switch
       sends none and a tool that awaits one times out on every such write.
     - minor
     - The write is sent without awaiting a reply, the tool waits until the
       switch has taken it and then resynchronizes (specification, section
       21.3).
     - Host tool unit test: the scripted stream ``soft_reset_usb``. Host
       tool against the simulated switch: ``reset usb`` and the same write
       through the protocol layer, each followed by a register read that
       succeeds (``sim_tool.SimSettings``).
   * - DR-22
     - A port counter read is answered by the counter bank's next visit of
       that counter, 9 to 136 ``clk_sys`` cycles after ``reg_valid``, and
       includes the events up to that visit. A testbench that compares the
       value with its own count at the read's issue fails at line rate.
     - moderate
     - The top-level testbench counts the events at the counter bank's
       event registers and accepts any value between its counts at the
       read's issue and at its answer. Engine counters are compared with
       the model in the host response stream, which holds the value of the
       read's decision cycle.
     - Host tool against the simulated switch: three samples of every
       counter at 64-byte line rate, 384 port counter reads on each of
       seeds 1 to 3, of which 30, 32 and 24 held events after their issue,
       and none outside the bench's counts (``make
       host-tool-sim-line-rate``, seed 1 in CI). With TX_FRAMES no longer
       added in the counter bank, 24 reads fell outside and the run failed.
   * - DR-23
     - The engine testbench drew every random value from ``$urandom``, which
       Verilator keeps as one generator for all processes. Processes that
       draw in one time step (the two clock generators and the scenario at
       the start, the traffic and the side process of a fork, the response
       delays) took their values in the scheduler's order, which the coverage
       build changes. With the same seed the coverage build ran other clock
       phases and traffic (first host command done in cycle 8,317 against
       8,331), so its release 1 digests could not be checked and
       ``murphi_pin_wrap_disable`` failed on other outcomes.
     - moderate
     - Every process draws from a generator of its own, seeded from the run
       seed and its stream number. The traffic generator wakes later in the
       cycle than the other scenario processes, so requests queued in one
       cycle keep their order, and no expression holds two draws. Each run
       prints a digest of the engine's inputs in every cycle.
     - ``make engine-tb-stimulus``: equal stimulus digests of the plain,
       coverage and random-start builds for every CI scenario and case; CI
       step engine-tb-xinit against engine-tb. The engine coverage runs check
       the release 1 digests again.
   * - DR-24
     - ``murphi_pin_wrap_disable`` pinned its first request to worker 0 or 8
       by the frame's draw value, and offered each step after a fixed number
       of frames. At the clock phases that give worker 8 the first re-pin is
       a HIT, and the case fails before its lost pin, so its known-miss
       reason accepted any outcome mismatch.
     - minor
     - Worker 8 is disabled for the first request and each step waits for
       its decision. The known-miss reasons no longer accept an outcome
       mismatch.
     - The case reaches its lost pin on seeds 1 to 3 at CI and full length
       and in the coverage build. ``make engine-tb-judge-selfcheck`` (CI
       step engine-judge-check) runs the four listed cases and then a copy
       with one expected outcome changed, which must be judged FAIL.
   * - DR-25
     - With every flip-flop at a random start value the first
       ``clk_engine`` edge, which applies the reset, evaluated the
       simulation checks of ``load_tracker``, ``engine_regs`` and
       ``dispatch_engine`` on pipeline flags that were not yet reset, and
       the candidate load check stopped every run.
     - minor
     - The checks are evaluated only outside the engine domain reset (a lint
       waiver covers the reset level read by the check of
       ``dispatch_engine``). No engine flip-flop needed a reset. The state left without one is listed
       with its reason in the specification (section 14).
     - ``make engine-tb-xinit``: every CI scenario and case with random flop,
       SRAM and testbench start values, equal to the model, seeds 1 to 3;
       seed 1 in CI.
   * - DR-26
     - The top-level testbench took every random value from the single
       ``$urandom`` generator of the Verilator model, and frame identifiers
       and session keys from counters shared by the eight ports. Processes
       that wake in the same time step draw in scheduling order, which the
       coverage build changes, so one seed gave two stimuli: on seed 1
       ``pause_holdoff_mixed`` queued 5,086 frames and passed in the plain
       build, and 4,848 frames and failed in the coverage build, and the
       failing draw could not be rerun in the plain build.
     - moderate
     - Every source of stimulus draws from a generator of its own, seeded
       from the run seed and its stream number (clock drift, each PHY's
       offset and drift walk, each client, each worker port, the host
       scenarios). Identifiers and keys are numbered per port. Every run
       prints a digest of the draws and of the frames handed to each PHY.
     - The commands of ``make top-tb-stimulus`` on seed 1: equal digests in
       the plain, coverage and random-start builds for five scenarios, and
       in the plain and random-start builds for the sixteen of the short
       list (``runs/top_tb_random_start_1.md``). CI step top-tb-random
       compares the random-start run with the plain run of the same seed.
   * - DR-27
     - With every flop at a random start value, the unit benches of
       ``shell_io-tb`` failed in 10 of 21 runs on seeds 1 to 3
       (``rd_valid`` or ``dst_valid`` high during reset, a level above the
       depth, local reset copies unequal to their root, an extra engine
       reset pulse), and on more seeds with an extra epoch or a word taken
       before reset. Each bench sampled at the first clock edge, before a
       reset that is low from time zero had acted, since a two-state
       simulator sees no falling edge there. Every flop involved has a
       reset.
     - minor
     - The benches watch each side from the second edge of its clock, and
       ``clock_reset_tb`` from the eighth ``clk_sys`` edge, as the reset chain
       clears stage by stage. No RTL change (clock and reset plan, section
       3.6).
     - CI step shell-unit: every unit bench of ``shell_io-tb`` also runs
       with random start values on seeds 1 to 3; ten seeds each pass
       outside CI.
   * - DR-28
     - With random start values every top-level run failed in its first
       engine cycle (252 ns): the probe compared the engine's outputs while
       its resets still read high from their start values, the transmit
       underrun check and the PHYs took the pins before the reset had acted
       (fragments of one or two bytes from the transmit pad registers, which
       have no reset), and simulation checks of ``load_tracker``,
       ``mac_counters`` and ``trace_link`` and the SDRAM model's
       initialization check fired on start values not yet cleared.
     - moderate
     - The probe starts at the edge after one with both engine resets low,
       the pin checks start at the release of the reset pin, and the check
       of ``mac_counters`` waits for an edge in reset. The shell state left
       without reset is listed in the clock and reset plan, section 3.6.
       The checks of the engine and of ``trace_link`` and the SDRAM model's
       view of the first ``clk_sdram`` cycles are not changed yet.
     - CI step top-tb-random: the short list with random start values on
       seed 1, its stimulus digests equal to those of CI step top-tb. It
       fails on the engine's checks until they wait for the engine reset.
       With them gated in a copy of the RTL, seeds 1 and 3 pass and seed 2
       fails on the ``trace_link`` and SDRAM model checks at 252 and
       277.6 ns only (``runs/top_tb_random_start_1.md``).
   * - DR-29
     - Port 3 held by its partner for 2 ms, every client at line rate with
       frames of mixed sizes. A response is sized apart from its request, so
       the egress of port 6 is asked 109.4 % of its line rate over the
       window, its queue reaches *T* at 170 to 204 pages with the held
       queue's 148 pages in the pool, and its client is held off 14 times
       (seed 10). On seed 8 port 7, with nothing queued for itself, is also
       held off once through its received pages (140 at *T* = 140), which
       wait in the queues of ports 2 and 6. 11 of seeds 1 to 40 fail.
     - moderate
     - No RTL change. An egress asked for more than its line rate can be
       bounded only by holding off its own client, because steering its
       workers' requests away frees its link for more requests from that
       client, and the egress condition does so (specification, section
       17.2). BUFFER_SHIFT 2 was tried and still held off ports on seeds 8
       and 10. The hold-off check allows an XOFF by the port's own egress
       queue only where its demand over the window is above its line rate.
       A port held off through pages that wait in such a queue is left
       open.
     - Top-level testbench: pause_holdoff_mixed with the demand and XOFF
       checks fails 5 of seeds 1 to 40 (three through the received pages,
       one by its own queue at a window demand of 95.0 %, one sent 0.9882 of
       its ideal rate); the cases pause_holdoff_mixed_seed10 (passes) and
       pause_holdoff_mixed_seed8 (fails, known issue), both of which fail
       on the testbench of release 2.0; pause_holdoff_forward for frames
       that cannot be steered into a held port
       (``runs/pause_isolation_2.md``).
   * - DR-30
     - With random start values, seven of seeds 1 to 10 of the top level
       failed in the first 300 ns. The simulation checks of
       ``load_tracker``, ``engine_regs``, ``trace_link``,
       ``sdram_controller`` and ``sdram_phy`` were gated by a reset input
       that is itself a flop and can start high. The SDRAM model saw ACTIVE,
       PRECHARGE or AUTO REFRESH with CKE high on the second to fourth
       SDRAM edge, built from start values of the SDRAM I/O registers and
       the returned-clock side before their synchronous resets acted. On
       the device configuration rules this out, but nothing stated it.
     - moderate
     - The checks start at an edge with their reset low. The clock and reset
       plan (section 3.6) states that the SDRAM pins rely on the GSR values
       of their I/O registers and the configuration value of the run
       synchronizer until the controller's reset reaches them. The I/O
       register models start at their GSR value and the run synchronizer at
       zero in simulation. The counter bank's one-hot scan check had the
       same fault and failed ``top-random-seed2`` of Release Run 8 at
       252 ns; it waits for an edge in reset too.
     - CI step top-tb-random on seed 1. Seeds 1 to 3 of the short list and
       the reset phase of ``line_rate_64`` on seeds 1 to 29
       (Top-Level Testbench Run 2). The USB bridge model still reports WR#
       and OE# low at its first edge on seeds 10, 28 and 29, which is not
       fixed.

   * - DR-31
     - The release run of commit b620bd9 (Release Run 8) missed ``clk_sys``
       on all four seeds (108.50 to 123.14 MHz). Its worst paths ran between
       the host port by the USB pins and trace capture by the SDRAM pins:
       the trace register request of ``register_file`` and the readout
       request of ``host_bridge`` went straight into the request logic of
       ``trace_link``, and its answers straight into the register file's
       answer logic and the host port's sequencer, so each path had logic
       at both ends of a route across the die.
     - serious
     - ``trace_link`` registers the requests and their fields where they
       arrive, the register file and the host port register its answers
       where they arrive, and ``trace_link`` takes no request in the two
       cycles after an answer, while its requester still holds the request
       it has answered. A trace register access now takes 17 or 18
       ``clk_sys`` cycles, 5 in reset (interface, section 4.2).
     - Trace capture unit bench (20 scenarios, ``read_behind_slice``
       included) and ``trace-tb-stated-loss``; top-level ``trace_readout``,
       ``trace_readout_cut`` and ``sdram_reset`` on seeds 1 to 3 and the CI
       list on seed 1; ``host-tool-sim``. The top-level bench checks the
       latency of every trace register access against the interface
       (DR-33). The full-device figures are in the release run record.
   * - DR-32
     - The ``clk_sdram`` reset sweep of ``sdram_reset`` steps its reset 4 ns
       per trial, but the request and the reset's end are quantized to
       three clocks, so the measured offsets jump (from -2 to 12 ns on seed
       1 with the registered trace requests), and the sweep could pass over
       the first ``clk_sys`` cycle after the reset, which it must reach.
     - minor
     - When the fixed steps miss that cycle, up to 24 further register
       accesses aim at it from the nearest access after the reset. The
       sweep's first trials are unchanged.
     - ``sdram_reset`` on seed 1: the fixed steps missed the cycle, the
       third further access reached it (``swept accesses: 21 answered as in
       reset, 18 executed, 1 requests in the first clk_sys cycle``); seeds 2
       and 3.
   * - DR-33
     - No check held the latency of a trace register access that the
       interface states, so the figure in the interface (16 to 18 cycles, 4
       in reset) had drifted from the RTL.
     - minor
     - The top-level bench counts every trace register access from the
       register file's ``reg_valid`` to its ``reg_done``: one issued at
       least 8 cycles after a ``clk_sdram`` reset and answered before the
       next must take 17 or 18 cycles, one issued at least 4 cycles into a
       reset 5, and accesses at a reset's edge are counted only. The counts
       are printed at the end of every run.
     - Seen to fail with bounds of 18 to 20 and 6 (48 errors in
       ``trace_readout``, ``trace_readout_cut`` and ``sdram_reset``, seed 1);
       passes with 17 to 18 and 5 in every scenario of the CI list on seed
       1 (135 running, 16 in reset and 12 at an edge in ``sdram_reset``).

   * - DR-34
     - Release Run 9 (commit 7cbf53a) missed ``clk_sys`` on the committed
       seed: the host port's reply slice chooses between header, payload
       and record bytes, and with the record byte taken from the byte slice
       by trace capture the reply slice was placed there, 39 columns from
       the sequencer whose decode drives the choice. On seed 3 port 3's
       transmit FIFO lay 41 rows from its ``mac_tx``, and the FIFO's next
       read was decided in ``mac_tx`` from the FIFO's output in one cycle.
     - serious
     - The record bytes pass a second slice by the sequencer
       (``u_record_near``, cleared with the first on a given-up reply), and
       each transmit FIFO passes its output through a two-entry slice
       (``u_mac_slice``), so both crossings run flop to flop. A record byte
       reaches the reply a cycle later, and a transmitted byte two cycles
       later; neither changes a rate.
     - Top-level CI list on seed 1, ``host-test``, ``host-tool-sim``,
       ``buffer-tb``, ``packet_path-test`` and ``shell_io-tb``; the
       full-device figures are in the release run record that follows
       Release Run 9. The ``switch_core`` decision match that set seed 4
       of Release Run 9 is not changed (README known issue 1).
   * - DR-35
     - Release Run 10 (commit 6565c5f) missed ``clk_sys`` on seed 1 in a
       reset net: the counter bank's copy ``rst_sys_local_n[9]`` reached its
       1,634 loads through the inverter LUT that synthesis puts before an
       active-low clear, 3.73 ns of route from the copy and 3.85 ns to the
       load, because the counter bank keeps flops beside every port. Seed 4
       missed on the readout FIFO's fetch decision into its block RAM's
       read enable (3.81 ns of route), and seed 2 missed ``clk_sdram`` on
       the 32-bit compares of the ring size behind trace control's command
       register. With those changed, the single ``sys_root_q`` flop reached
       a branch across the die in one hop (7.33 ns of route, run 20).
     - serious
     - The counter bank's flops at a port take that port's reset copy,
       released on the same edge. ``rst_sys_n`` drives three root flops, one
       for the branches of each side and one for the units between them.
       The readout FIFO's block RAM is read at the read pointer on every
       edge with no enable, and a fetch waits for an empty stage (one record
       every third cycle). The ring size is clamped as the command arrives.
       The oldest outstanding entry of ``switch_core`` is read into a
       register, and a simulation check fails any decision or drain that
       would see its lag. Active-high reset copies, which remove the
       inverter LUTs, were tried and withdrawn because router1 stalled on
       three seeds of four (run 19).
     - ``synth-pack`` (reset copy check with three roots, seen to fail on a
       root with an extra load), ``host-bank-test``, ``shell_io-tb``
       (``fifo_9_1_1``), ``trace-tb``, ``sdram-tb``, the top-level CI list
       on seed 1; the ``switch_core`` check seen to fail on a drain that
       pops every cycle; the full-device figures are in runs 19 and 20 and
       the release run record that follows Release Run 10.
   * - DR-36
     - The line-rate scenarios judged the clients by frames counted over
       the window. A count over a short window of mixed sizes is off by up
       to a large frame per port at each end: ``mixed_sizes`` at short
       length on seed 1 counted 2.336 Mpps against 2.356 and failed, while
       its clients were on the wire for 100.00 % of the window and never
       paused.
     - minor
     - The scenarios judge the clients' wire time in the window, at least
       99.5 %, with each frame counted for the part of its time on the wire
       inside the window, as the hold-off checks do. The frame rate is still
       printed.
     - ``mixed_sizes``, ``line_rate_64`` and ``line_rate_1518`` at short
       length on seed 1 (100.00 % each); a copy whose clients pace their
       frames at the 40 % rate setting fails ``mixed_sizes`` (88.61 % of the
       window).
   * - DR-37
     - The release run of commit aa820af failed ``make release-io`` on seed
       1: the USB data output of pad 5 reached its pad 4.23 ns after its
       flop against the budget of 2.67 ns. nextpnr times the flop's inputs
       and not its route to the pad, and placed the flop by the transmit
       FIFO's output register, 42 columns from the pad.
     - serious
     - RD#, WR#, OE#, the data outputs and their enables leave output
       registers of their I/O cells, which take the next values of the
       port's flops on the same edge, so no fabric route lies between flop
       and pad (I/O budget, section 5).
     - ``make pack-top`` (``scripts/pad_flop_check.py`` on the 8 data, 8
       enable and 3 strobe outputs; ``make pad-flop-selfcheck`` sees it
       fail on three bad copies of ``usb_io.sv``); ``make release-io``, in
       which no USB pad pin reaches fabric logic on any seed of run 22; the
       top-level check that the pad registers equal the port's flops at
       every USB edge (planted row ``usb_data_pad_reset_high``).
   * - DR-38
     - Two checks did not run as written. The three model rows of the
       engine's planted faults had not built since the bench watched the
       load tracker, which the model stand-in lacks, and the host tool's
       emulated switch closed a new connection as a second one when the end
       of the previous run's connection came in the same wait (one CI
       failure of ``host-tool-unit`` beside the release run).
     - minor
     - The watch is left out of the stand-in build (``ENGINE_TB_STAND_IN``),
       and the emulated switch serves the open connection first.
     - ``make engine-tb-mutants`` (12 of 12 caught); CI step
       ``host-tool-unit``. The connection failure was not reproduced in 35
       runs on a loaded core, so its fix rests on reading the code.
   * - DR-39
     - In full-device run 22 (commit 3b18ab2) two ``clk_sys`` paths crossed
       the die from a source that one unit shares with another far away.
       On seed 2 the switch MAC address register, which all eight ports
       read for their PAUSE frames, reached port 1's byte choice over 4.67
       ns of route across 68 columns ahead of four LUTs (126.84 MHz). On
       seed 3 the read side of the USB receive FIFO, by the USB pads, drove
       the clock enable of the FIFO's block RAM, placed at (55,70), over
       4.86 ns of route after three LUTs (119.90 MHz, a miss).
     - minor
     - Each port takes the MAC address into a register on its own reset
       (commit ed63c0d). The USB receive FIFO is not changed. Its RAM stage
       (commit 69dd474), which reads the block RAM on every edge with no
       clock enable, adds a cycle from a write to ``rd_valid``, and the
       engine bench's release 1 digests, exact to the cycle, then differed
       in all 32 release 1 scenarios of ``engine-full-seed1`` in the
       release run of commit 69dd474 (stopped), because the bench's
       commands reach the engine through this FIFO. The stage was taken out
       again.
     - ``mac_port_tb`` and the packet path bench; the full-device seeds of
       the release run of commit ed63c0d (``runs/release_run_12.md``). The
       digest failure: ``case:engine_mover``, ``case:engine_order`` and
       ``insert_storm`` at full length, seed 1, fail with the stage and pass
       without it.
   * - DR-40
     - The release run of commit ed63c0d missed ``clk_sys`` on the committed
       seed 1 at 120.39 MHz, inside ``trace_link``. Its answer register,
       loaded by an enable made of the request, take and state terms, was
       placed with 29 of its 32 flops by the register file that reads it,
       so the enable's route crossed the die after the request logic
       (2.08 and 2.13 ns).
     - serious
     - The answer is read only in ``LOCAL_ANSWER``, by registers of the
       register file and the host bridge, so ``answer_q`` takes on every
       cycle, with no enable, the answer that a move to ``LOCAL_ANSWER`` on
       that edge would give (commit 69dd474). The latency of a trace
       register access is unchanged.
     - Trace capture unit bench (20 scenarios), ``trace-tb-stated-loss``
       and ``sdram-clock-loss``; the top-level CI list on seed 1, with
       ``trace_readout``, ``trace_readout_cut`` and ``sdram_reset``, whose
       bench checks the latency of every trace register access; the
       full-device seeds of the release run of commit 5b88ea1
       (``runs/release_run_15.md``), where the committed seed 1 meets
       ``clk_sys`` at 126.18 MHz.
   * - DR-41
     - The reset copy self-check synthesized ``clock_reset`` with a root map
       written out a second time in the makefile, so a change of the map
       in ``rpc_switch_top`` would have left the check on the old one.
     - minor
     - The map and the copy numbers live once, in ``rpc_pkg``
       (``sys_copy_roots``, ``SYS_COPY_*``); the self-check reads the map
       off the netlist of ``flow/reset_copy_roots.sv`` with
       ``scripts/port_constant.py``, which fails on a wrong width or a bit
       that is not a constant (commit 69dd474).
     - ``make reset-copy-selfcheck`` (the map read equals the earlier one,
       62'd1531247238643864832); ``make pack-top``.

   * - DR-42
     - Three pin changes bring the two-bit pin epoch round: r1 NEW to worker
       24, r2 SPILL to worker 56 held, r1 answered, port 3 down, r3 REPIN,
       r4 MOVE, r5 MOVE held, r2's response lowers the count to 0 and r6
       moves the pin with r5 in flight. The same wrap follows lost-count
       clears, an eviction and re-insert, and a row lost with a request in
       flight.
     - serious
     - Two 7-bit counts labelled with the pin epoch and the previous label.
       A pin change keeps the pin epoch, which the sweeper advances only at
       a rotation. A lost count, a re-pin of a busy entry and a count
       overflow hold the entry (pin epoch 0, no counting, no move) for 100
       epochs, and so does every insert within 100 epochs of an
       uncorrectable row. Only a response decided 100 epochs or more after
       its request can lower a count it did not raise (specification 10.3).
     - Murphi runs table_links, table_config, table_ageing_late,
       table_ageing_late_keys and table_lost_busy (pass), weak_repin_advance
       and weak_lost_rotate (fail as expected). Engine testbench cases
       murphi_pin_wrap_repin, murphi_pin_wrap_disable,
       murphi_late_response_reinsert, murphi_lost_row_in_flight,
       engine_pin_wrap_spill and engine_pin_epoch_kept (pass, CI).
   * - DR-43
     - A lost response of a busy session keeps its count one high while
       requests keep coming, because every request sets the age and the
       response timeout is never reached, so the session spills for ever
       instead of moving.
     - serious
     - The age of a busy entry is its last rotation, and the sweeper rotates
       the counts every RESP_TIMEOUT epochs. A request not answered is found
       lost at the second rotation, within 2 RESP_TIMEOUT plus two sweeper
       passes, and the count equals the requests in flight again within
       3 RESP_TIMEOUT + 100 epochs plus four passes (specification 10.3).
     - Murphi runs table_ageing and table_ageing_busy (pass). Engine
       testbench scenario busy_lost_response and case
       murphi_lost_clear_late (pass, CI).
   * - DR-44
     - A held entry (pin epoch 0, busy) reaches *d* ≥ RESP_TIMEOUT before
       *d* ≥ 100 and falls through to the rotation row of the sweeper table,
       whose next label of 0 is not defined. Taken as 1, the hold ends after
       RESP_TIMEOUT with an older count of 0 instead of 127, and a MOVE
       follows with a request of the hold in flight. Taken as 0, every
       rotation renews the age and the entry stays held for ever.
     - serious
     - A held entry is changed by the sweeper only by its release at
       *d* ≥ 100. The lost and rotated rows apply to busy entries that are
       not held, and the next label is defined for 1 to 3 only
       (specification 10.2).
     - The message model's sweeper follows this rule: Murphi runs
       table_ageing_busy, table_ageing_late and table_reset (pass). No
       planted variant and no engine testbench case yet.
   * - DR-45
     - The reset pin (or a loss of PLL lock) in mid-traffic clears the
       generations and the insert hold and empties the table. r1 NEW with
       pin epoch 1 is held at its worker, the engine is reset, r2 inserts the
       key again with pin epoch 1 and count 1, r1's response (generation 0,
       label 1) is counted, and with the entry idle and r2 in flight r3 moves
       the pin. Eight soft resets, or one soft reset and seven port-down
       events, bring a generation round in the same way.
     - serious
     - The engine soft reset keeps the insert hold and its initialization
       pass loads it with 100, and the reset pin and a loss of PLL lock load
       it with 100 as well, so every entry inserted within 100 epochs of any
       reset is held (specification 5.2 and 14). Every session that is new
       in the first 100 epochs after power-up is therefore held, a cost
       stated in specification 10.3.
     - Murphi runs table_reset, table_reset_late, table_reset_keys,
       table_reset_links and table_reset_pin (pass), weak_reset_clear and
       weak_pin_reset_clear, which clear the hold at the soft reset and at
       the pin (fail the count check as expected). Engine testbench cases
       murphi_reset_in_flight and engine_pin_reset_in_flight and top-level
       scenario pin_reset_in_flight (CI); the last two fail on the RTL
       that cleared the hold at the pin. Reference model unit test
       insert_hold.
   * - DR-46
     - The hold lasts 100 epochs whatever RESP_TIMEOUT is (134 s at the
       largest EPOCH_FRAMES), and common events start it: a port flap holds
       every busy session re-pinned off its workers, and every lost response
       holds its session. A session that loses a response about once every
       100 epochs, or keeps more than 126 requests in flight, is held most
       of the time, so its requests spill and its pin does not move.
     - moderate
     - Accepted: a held session is still dispatched and keeps its pin, so no
       request is lost or dropped, and a shorter hold (RESP_TIMEOUT plus a
       sweeper pass, or a release into the next label at once) needs its
       own model runs before the RTL takes it. The cost is stated in
       specification 5.1.
     - table_links, table_config and table_ageing_busy reach the hold and
       its release (pass). No test measures the time a session is held.
   * - DR-47
     - The insert hold is one counter for the whole table. A row with a
       hard fault, read uncorrectable by the sweeper at least once every
       eight epochs, sets it again before it runs out, so every new session
       is inserted held for as long as the fault lasts. Held entries are
       not evicted for 100 epochs and more, so under churn the table fills
       and inserts fail sooner.
     - moderate
     - Accepted: double errors are rare and are reported by
       ECC_UNCORRECTABLE and the sweep record, and a hold confined to the
       rows of the lost entry needs a list of lost rows compared in the
       decision cycle. The cost is stated in specification 5.2.
     - table_lost_busy and table_quota, with one double error (pass). No run
       or test repeats an uncorrectable row.
   * - DR-48
     - The labelled counts, holds and insert hold were specified before any
       model checked them, and the message model still had one count and
       advancing pin epochs.
     - moderate
     - The message model has two labelled counts, holds, the insert hold,
       a request ledger with ages and, since DR-45, the engine domain reset.
       Planted faults 3 to 5 show that its count check fails.
     - ``make model``, every run of the table and pipeline models
       (protocol models document, section 2.4), with weak_repin_advance,
       weak_lost_rotate and weak_reset_clear failing as expected.
   * - DR-49
     - Specification 8.4 said that a pin never moves while its entry is
       held or busy, while REPIN moves the pin of a busy or held entry.
     - minor
     - Reworded: MOVE requires an idle entry, and REPIN moves the pin of a
       busy or held entry and holds it (specification 8.4).
     - table_links and table_config, which re-pin busy entries (pass).
   * - DR-50
     - Specification 10.3 listed the ways a request is let go without a
       change of its worker's generation, after which its response is
       STALE_GEN and is not counted.
     - minor
     - A generation change and an engine domain reset are listed
       (specification 10.3).
     - table_links with two generations (pass).
   * - DR-51
     - The claim was wider than the rules: r0 of a new session is refused by
       QUOTA (or fails its insert) and is dispatched with label 0, r1 inserts
       the session and is answered, and r2 over the threshold moves the pin
       while r0 is in flight. The same held in release 2.1.
     - minor
     - A request dispatched with label 0 by QUOTA or INSERT_FAIL marks its
       key, and an entry of the key inserted within 100 epochs is held
       (specification 8.4 and 8.7), so its pin does not move by MOVE while
       that request is in flight.
     - The model's pin check takes every request in flight: Murphi runs
       table_quota_pin, table_insert_pin and table_quota_pin_ageing (pass),
       and weak_quota_no_mark, weak_insert_no_mark and weak_ageing_no_mark,
       which ignore the marks (fail as expected). Engine testbench cases
       engine_quota_pin_hold and engine_insert_fail_pin_hold, top-level
       scenario quota_pin_hold and the engine bench ledger's pin check,
       which now counts these requests (CI); the cases fail on the RTL
       without the marks. Engine testbench cases engine_mark_forward and
       engine_mark_forward_quota reach the forwarding of a mark to the next
       packet decision, and the planted faults mark_forward and
       mark_forward_serial fail them. Reference model unit test
       insert_fail.
   * - DR-52
     - A hold at a count overflow (current count 126) is counted in no
       counter and has no trace record or field of its own, so a capture
       cannot tell it from a request to an entry held for another reason.
     - minor
     - Accepted: no counter or trace field is added. Specification 8.4 and
       13.2 state that it is seen only as pin epoch 0 in the request's
       record.
     - Engine testbench scenario hot_session, which drives one session to
       the count limit and checks that its entry is held and its pin does
       not move (pass, CI). No counter or trace field shows the hold.
   * - DR-53
     - A decision written into the decision FIFO in the last ``clk_sys``
       cycles before an engine soft reset was flushed with the FIFO, although
       the engine had traced and counted it, and its frame was dropped with
       DROP_RESET.
     - serious
     - The FIFO's write side is on the hard engine reset, and the shell
       writes a reset mark behind the last decision. ``switch_core`` pairs
       the decisions that still arrive with the oldest outstanding
       operations and drops only the rest when it takes the mark (clock and
       reset plan, section 3.3).
     - Top-level scenario engine_reset_trace, which fails on release 2.1 on
       seeds 1 to 3 (pass, CI). ``core_tb`` reset case.
   * - DR-54
     - A PAUSE frame addressed to the switch MAC address was forwarded as an
       other frame and not obeyed, and MAC control frames of other opcodes
       were forwarded (IEEE 802.3, clause 31 and Annex 31B).
     - serious
     - ``mac_rx`` also obeys a PAUSE to SWITCH_MAC_HI and _LO, which a
       handshake brings into every receive clock. Every other frame of type
       0x8808 is dropped (specification, sections 3.3 and 17.2).
     - Top-level scenario mac_control, which fails on release 2.1 on seeds
       1 to 3 (pass, CI). ``mac_port_tb`` planted fault own_address_ignored,
       ``core_tb`` PFC case.
   * - DR-55
     - The asynchronous assertion of a soft or receive reset was taken as
       data by flip-flops on another reset with no synchronizer and no
       bound: trace capture sampling ``trace_valid`` at an engine reset,
       ``u_op_slice`` clearing on the op FIFO's active flag, the port
       counters sampling the RX FIFO's ``rd_valid``, and 200 uses in all.
     - serious
     - Every reset bridge enters a reset of the other side on its own clock
       through a synchronizer. The engine and SDRAM soft resets are
       asserted on an edge of their own clock, and the ``clk_sys`` sides of
       the engine and receive crossings close on ``clk_sys`` flip-flops
       (clock and reset plan, sections 5.3 and 5.6).
     - ``make reset-use-check`` (200 uses on release 2.1, none now; CI step
       reset-use) and ``make reset-use-selfcheck``. The delay of an
       asynchronous clear to a flip-flop's output is not timed. The
       top-level bench is built with ``--x-initial-edge``, so that a reset
       low from time zero acts at time zero as in the device; without it,
       random start values on seed 3 left the USB domain running before its
       reset arrived, and every scenario failed on five stray bytes ahead
       of the first host reply (clock and reset plan, section 3.6).
   * - DR-56
     - An engine access refused at once while the engine was not running
       counted in HOST_TIMEOUTS.
     - minor
     - Only an access that times out counts.
     - Top-level scenario host_init_refused, which fails on release 2.1
       (pass, CI). ``host_port_tb``.
   * - DR-57
     - A table write's trace record gave the row or slot as its digest, not
       the location with its target bits.
     - minor
     - The digest is the whole 16-bit location (specification, section
       13.2).
     - Engine testbench case engine_table_write_digest and the config
       record check of every table write, which fail on release 2.1 (pass,
       CI).

2. Residual Limitations
=======================

A re-pin of a busy session, a lost response and a count overflow hold the
session's entry for 100 epochs, and an uncorrectable row or a reset holds
every entry inserted in the next 100 epochs. While held, a
request over its worker's threshold spills and the pin does not move
(DR-46, DR-47). A
response decided 100 epochs or more after its request can lower a session
count that it did not raise, and the two-bit load period wraps, so a
response delayed past 96 epochs can lower a current load. Every reset, the
reset pin and power-up included, holds each session that is new in the next
100 epochs (DR-45), and a request dispatched without an entry holds the next
entry of every key that shares its dispatch mark (DR-51).
