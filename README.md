# RPC Dispatch Switch Prototype

Pre-silicon prototype of the session-affinity dispatch engine of an RPC switch
ASIC, on a Lattice ECP5 LFE5U-85F-8BG756. Eight RGMII gigabit ports feed a
shared packet buffer. RPC requests and responses (UDP/IPv4) are dispatched by
a cuckoo session table of 2 × 8,192 entries under SECDED in 96 block RAMs,
read-modified-written at 50 MHz, with a two-choice worker load tracker. Every
decision produces a trace record, which trace capture keeps in a ring in an
SDR SDRAM, and a host reads registers, table entries and the kept records
over a USB FIFO bridge.

The engine (`rtl/engine`) is ASIC RTL that reaches its SRAMs, clock gate and
clock divider only through the wrappers in `rtl/wrappers`, each with a
behavioral view and an ECP5 view. The prototype shell is in `rtl/shell`,
`rtl/host`, `rtl/trace` and `rtl/common`. The C++ reference model is in `model`, the
Murphi protocol models in `formal`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | formats, table semantics, registers, host protocol, derived sizes |
| `doc/interface.rst` | ports, transfers, ordering and reset behaviour at the engine and host port |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the table protocol and the pipeline, with their findings |
| `doc/clock_reset.rst` | clock and reset plan, crossings |
| `doc/io_budget.rst` | timing budgets of the external interfaces, assumed figures marked |
| `doc/floorplan.rst` | placement of the units on the die and the port slice regions |
| `doc/pin_plan.rst` | pin and bank plan: banks, balls, I/O standards and cells, pin budget, board rules |
| `model/README.rst` | the C++ reference model and the fill measurement |
| `runs/` | records of the runs that decided something |

## Commands

| command | what it runs |
|---|---|
| `make test` | the CI suite: pin check, lint, unit tests, model tests, engine and top-level testbenches with short traffic, synthesis and pack of the whole device, planted faults. Steps run in lanes, three at once (`tests/suite.txt`); ends with `N passed, N failed` |
| `make model` | the Murphi protocol models (Debian package `rumur`), outside CI |
| `make buffer-tb` | the shared page pool and egress queue testbench, one run per scenario with a PASS or FAIL line each (CI steps buffer-tb and buffer-tb-misses) |
| `make top-tb-selfcheck`, `make host-mutants`, `make host-bank-mutants`, `make shell_io-selfcheck`, `make sdram-tb-selfcheck`, `make buffer-tb-selfcheck` | hand-written planted faults of the top-level, host port, counter bank, shell, SDRAM controller, trace capture and buffer benches, each of which must be caught, outside CI (the CI step planted-faults runs the drawn faults of `tests/mutations/table.csv`) |
| `make sdram-model-check`, `make sdram-tb`, `make trace-tb` | the SDRAM model against good commands and one planted fault per checked figure, and the unit testbenches of the SDRAM controller and of trace capture with that model |
| `make release` | full-size runs outside CI: synthesis, place and route on seeds 1 to 4 side by side, the release rule (`make release-check`) with its own checks seen to fail (`make release-check-selfcheck`, `make cdc-selfcheck`), bitstream, placement picture, full-length simulations and coverage, and the smoke test on the synthesized netlist (`make netlist-smoke`) |

`.ci/run` installs the Debian packages it uses and calls `make test`. Yosys
(with `read_slang`), nextpnr-ecp5, ecppack, Verilator 5 and Icarus 13 are
expected on the path. `build/` holds every output and may be a link to a
cache folder; flow stages are redone when their inputs' content changes.

## Status

The RTL described here is that of commit 8a0cbe0; the commits after it
change documents and run records only. Figures below name the commit of the
RTL that made them. Full-device place and route is recorded in
`runs/top_pnr_*.md`. Release 1.0 has not been run:
`clk_sys` misses in the full device on every seed, so the release rule
fails (Open).

### Met

| item | result | run |
|---|---|---|
| engine, model agreement | every decision, trace record, host response and ready signal equal, table audits equal, 20 scenarios at short and full length, seeds 1 to 3 | `runs/engine_tb_3.md`, commit c208520 |
| first failed insert | RTL equals model: storm 6,565 / 6,885 / 7,338 entries, trickle (one new session every 16 frames) 7,629 / 7,120 / 7,431 entries, for key seeds 1 / 2 / 3 | `runs/engine_tb_fill.md`, commit c208520 |
| no lost pin, no negative count | held by the engine testbench's own ledger in every scenario, except the stated limits below | `runs/engine_tb_3.md` |
| engine alone, about a third over 50 MHz | 66.93 MHz on the netlist of commit 0048f35 (run 8, seed 2; seed 1 did not finish routing), 71.46 and 71.45 MHz (run 6), 71.45 and 70.97 MHz (run 7); 23,808 LUT4, 12,512 FF, 96 + 1 DP16KD | `runs/engine_ooc_6.md` to `runs/engine_ooc_8.md` |
| top level, line rate at 64 and 1,518 bytes | all eight ports with session churn, registers at their reset values, seeds 1 to 3, every frame delivered: 64 bytes 11.907 Mpps offered against 11.905, 1,518 bytes 0.648 Mpps against 0.650 (check at 99.5 %), `mixed_sizes` at the line rate of its sizes | `runs/top_tb_full_4.md`, commit 8a0cbe0; `runs/top_tb_full_3.md`, commit aa81db8 |
| one port held off by PAUSE for 2 ms | the other seven ports delivered 1.483 to 1.486 Mpps of 1.488 offered at 64 bytes, nothing dropped; the 180 frames decided for the held port waited and were sent after the release | `runs/top_tb_full_4.md`, commits 6ad7801 and 8a0cbe0, seed 1 |
| pause headroom (DR-1) | no headroom drop with the engine held in reset at 64, 65, 129 and 1,518 bytes, nor under incast (7,608 frames, seeds 1 and 2); headroom exact in the buffer unit testbench | `runs/top_tb_full.md`, `runs/top_tb_full_3.md`, `runs/top_tb_full_4.md`, `runs/buffer_tb_1.md` |
| trace readouts match the model | wrapped rings of 1,024 and 4,096 records after register and pin triggers, every record read over the USB port equal to the model's trace stream, pre- and post-trigger split checked, seeds 1 to 3 (commit 6ad7801) and seed 1 (commit 8a0cbe0) | `runs/top_tb_full_4.md` |
| sustained trace rate | 11.95 M records/s at 64-byte line rate with refresh running, 0 lost | `runs/top_tb_full_4.md` (`trace_rate_64`) |
| records lost at a full FIFO | counted exactly (TRACE_LOST equals the records missing) and marked by gap records; the backlog drains at 95.1 % SDRAM efficiency in the top level and 98.5 % in the controller testbench, against 70 % | `runs/top_tb_full_4.md` (`trace_overflow`), CI step sdram-tb |
| `clk_sdram` reset alone | capture disarmed, settings kept, status 5 until the SDRAM is ready (about 110 µs), a readout cut by the reset completed with fill records, accesses up to the first cycle after the reset | `runs/top_tb_trace_1.md`, `runs/top_tb_full_4.md` (`sdram_reset`) |
| SDRAM model | checks every command against the assumed figures and reports each of 26 planted violations | CI step sdram-model |
| worker marked down within 1 ms | 6.7 µs after in-band link loss, 16.2 µs after RXC stops, 128.2 µs after a cable pull seen over MDIO only | `runs/top_tb_full_4.md`, `runs/top_tb_cable_pull.md` |
| PHY set-up for fast link-down (DR-11) | every PHY written and read back before the poll; a PHY left in its standard mode takes 1,400 µs and fails the run | `runs/top_tb_cable_pull.md` |
| pins | 167 of 365, every port with a site, an I/O standard and its bank; the pin and bank plan's tables equal their generator's output, and the netlist's I/O cells and delay taps equal the plan | CI steps pins and pins-netlist |
| synthesis and pack | whole device with the SDRAM controller and trace capture: 42,534 LUT4, 4,671 CCU2C, 354 LUT RAM cells, 37,802 flip-flops, 187 of 208 DP16KD, 167 I/O, 15 global clocks, no multiplier (commit 8a0cbe0); 57,034 of 83,640 logic cells packed (68 %) for commit 007ad23 | `make synth-top`; `runs/top_pnr_6.md`; CI step synth-pack |
| full-device place and route | every one of seeds 1 to 4 of commit 007ad23 and of the final commit 8a0cbe0 route with router1 with no hold violation; 57,256 of 83,640 logic cells (68 %), 187 of 208 DP16KD for 8a0cbe0 | `runs/top_pnr_6.md`, `runs/top_pnr_8.md` |
| `clk_engine` at 50 MHz in the full device | 65.89 to 70.42 MHz on seeds 1 to 4 of commit 8a0cbe0; 69.25 to 70.26 MHz on seeds 1 to 4 of commit 007ad23 | `runs/top_pnr_8.md`, `runs/top_pnr_6.md` |
| receive, returned SDRAM, USB and gated clocks | every `rgmii_rxc` 134.92 MHz or more against 125, `sdram_clk_fb` 246.43 MHz or more against 100, `usb_clkout` 86.30 MHz or more against 60, `matrix_clk` 210.39 MHz or more against 50, on every seed of commit 007ad23; on run 8 the same except `rgmii_rxc[0]` on seed 1 (119.65 MHz) | `runs/top_pnr_6.md`, `runs/top_pnr_8.md` |
| I/O budgets | positive setup and hold margins on RGMII receive and transmit, MDIO, SDRAM (returned-clock trace 0 to 2.5 ns) and USB (DELAYG and input registers), assumed figures marked | `doc/io_budget.rst` |
| line coverage | top-level testbench 94.5 % of 4,079 lines of `rtl/`; engine testbench 96.4 % of 1,605 lines | `runs/top_tb_full_4.md`, commit 6ad7801; `runs/engine_tb_3.md` |
| planted faults | the three drawn faults (LPF bank standard, draw remainder, host parser) are each caught in CI; the rows of the hand-written tables of the top-level (10), buffer (7), SDRAM and trace (14) benches were each caught on the RTL they were written against, and were not run again on commit 8a0cbe0 | CI step planted-faults; `make top-tb-selfcheck`, `make buffer-tb-selfcheck`, `make sdram-tb-selfcheck` |
| four-state run after reset | Icarus runs the top level 200 µs past reset and finds every one of its 137 watched control output bits known, the SDRAM pins and DQ enables among them; planted X sources are caught | `make top-icarus`; CI step top-icarus |
| no NO_WORKER drop while a worker is healthy | incast at full length: 0 NO_WORKER decisions | `runs/top_tb_full_2.md`, commit 093f9fd |
| frame under way as a receive reset ends | dropped and counted in RX_CUT; `rxc_stop` passes at short and full length | `runs/top_tb_full_2.md`, commit 093f9fd; CI step top-tb |
| CI suite | `bash .ci/run` from a fresh clone with an empty HOME: 20 passed, 0 failed, known misses engine-tb-limits, trace-tb-stated-loss and buffer-tb-misses, in 14 min 53 s with three lanes at once, on a host shared with two full-device runs | commit 8a0cbe0 |
| smoke test on the synthesized netlist | `top_smoke_tb` passes on the `synth-top` netlist with the Yosys cell models: 43 requests forwarded, no error | `runs/netlist_smoke_1.md`, commit 9533f3f; `make netlist-smoke` |

### Open

| item | state | cause and plan |
|---|---|---|
| `clk_sys` at 125 MHz | not met after three attempts. Best: 110.19 MHz (run 8, seed 1, commit 8a0cbe0). Attempt 1, register stages in the packet path: 86.89 to 93.10 MHz (run 4, commit a70cb05). Attempt 2, credited transmit interfaces registered at both ends and linked egress queues: 84.18 to 88.33 MHz (run 6, commit 007ad23). Attempt 3, the PAUSE byte looked up ahead in the MAC transmitter, trace capture's register stages and the buffer's block RAM output register: 98.84, 102.42 and 93.39 MHz (run 7, commit 6ad7801, seeds 1 to 3); without the output register, which was reverted, 110.19, 102.06, 105.21 and 94.90 MHz (run 8, commit 8a0cbe0, seeds 1 to 4) | the remaining paths are the parser's per-port lane registers and the shell reset taken as logic into the port slices across the die (runs 7 and 8), the host bridge into the USB FIFO's block RAM across the die (run 6), and the block RAMs of the packet path read without their output register (`runs/packet_path_timing_3.md`, whose output-register change cost line rate at 1,518 bytes and was reverted). A floorplan of the port slices stalls in the analytical placer (`runs/floorplan_1.md`) |
| `clk_sdram` at 100 MHz | met on seed 2 of run 8 (105.55 MHz, commit 8a0cbe0) and missed on seeds 1, 3 and 4 (98.22, 87.65 and 99.59 MHz); met on seeds 1 and 3 of run 7 (109.16 and 102.03 MHz, commit 6ad7801), 99.24 MHz on its seed 2; missed on every seed of run 6 before trace capture's register stages | the controller's bank state into its CAS decision and into the trace writer's burst start (`runs/top_pnr_8.md`); trace capture alone reaches 120.98 to 130.86 MHz out of context against 133 (`runs/trace_ooc_1.md`) |
| crossings on every seed | seeds 1 to 3 of run 8 (the final RTL) and seeds 1 and 3 of run 6 pass; seed 4 of run 8, seeds 2 and 4 of run 6 and seeds 1 to 3 of run 7 fail on the pause crossings' reset bridges alone (7.72 to 8.57 ns against 7.71 ns), whose `rst_sys_n` came over the high-fanout shell reset net | the bridges now take the local reset copy of their own port slice (clock and reset plan, section 3.5, uncommitted working tree), which no routed run has measured yet |
| release 1.0 | not run: the release rule fails on `clk_sys` on every routed seed, and on the committed seed of run 8 also on `clk_sdram` (0.18 ns) and `rgmii_rxc[0]` (119.65 MHz, 0.36 ns) | after `clk_sys` closes or is listed after its attempts, from a clean checkout |
| line rate at 1,518 bytes, margin | passes by a few tenths of a percent (0.647 to 0.648 Mpps against a check at 0.6468); a cycle more of buffer read latency took seed 2 under it | more pages below XOFF or a finer overload steer |
| second release | not built | |

### Known Issues

1. `clk_sys` misses 125 MHz after three attempts, as above (best 110.19
   MHz, run 8). The logic is at 68 to 70 % of the device (57,034 of 83,640
   logic cells packed in run 6, 58,619 in run 7) against the 56 % plan: the engine is 23,800 LUT4 and 1,400 CCU2C against 11,500
   estimated, and the packet path 11,400 LUT4 and 1,900 CCU2C. The port
   counters are held in one block RAM in place of flip-flops and a read
   multiplexer (interface specification, section 3.2), which saved 4,407
   logic cells.
2. The engine out of context routed at 66.93 MHz on the final netlist (run
   8, seed 2), 0.07 ns short of 67 MHz, and its seed 1 did not finish
   routing; runs 5 to 7 reached 68.7 to 72.2 MHz.
3. Residual protocol limits (specification section 8.4): a response later
   than the response timeout, after its session was cleared as lost, evicted
   and inserted again, or after three pin changes of its session, can lower a
   count that it did not raise. The Murphi runs `table_links`,
   `table_config` and `table_ageing_late` and the engine cases
   `murphi_late_response_reinsert`, `murphi_pin_wrap_repin` and
   `murphi_pin_wrap_disable` fail on this and stay listed. The two pin-wrap
   cases wrap after three re-pins (pin epochs 1, 2, 3, 1), every decision
   has the expected outcome and equals the model, and the engine
   testbench's ledger reports the lost pin.
4. A lost response of a busy session keeps that session's count one high,
   and a request spilled to a worker that then goes down keeps its session's
   count above zero until the session is quiet for the response timeout.
5. At line rate every egress port carries as much as its ingress, so its
   queue wanders and the clients are held off when the shared pool runs
   short. `line_rate_1518` offered 0.648 of 0.650 Mpps (99.7 %) on seeds 1
   to 3, with each client held off for at most 65 µs, and `mixed_sizes` its
   full line rate (`runs/top_tb_full_3.md`, and again on commit 8a0cbe0 in
   `runs/top_tb_full_4.md`). The margin to the 99.5 % check is small: one
   cycle more of buffer read latency brought seed 2 to 0.646 Mpps, under
   the check. With QUEUE_LIMIT at 48 pages `line_rate_1518` offered its full
   rate but `mixed_sizes` only 98.8 % on seed 2, and with 24 every port is
   reported overloaded much of the time at 1,518 bytes, so the engine can
   rarely steer. The rate of `mixed_sizes` is checked from this run on.
6. OCCUPANCY counts an entry lost to an uncorrectable error until the next
   initialization pass.
7. The USB outputs (RD#, WR#, OE#, data) leave fabric flops, so their setup
   at the bridge depends on the routed path to the pads and holds only while
   it stays within 2.97 ns (I/O budget, section 5), which no script checks. The inputs now pass
   DELAYG cells of 120 taps into I/O registers, whose hold margin of 0.25 ns
   rests on an assumed tap spread of 25 %. The host port writes one byte
   every two cycles.
8. A port held by its partner's PAUSE (design review R3-1) holds its own
   client off once its queue reaches the pause threshold, but its queue then
   grows to about 324 pages at 1,518 bytes and the pool runs short for the
   others. In a run outside the suite with port 7 held for 2 ms, no frame
   was lost, but ports 0 to 6 offered 81 to 99 % of line rate
   (`runs/top_tb_full_3.md`, section 5), against 99 % wanted. At 64 bytes
   `pause_holdoff` passes (`runs/top_tb_full_4.md`), because the engine
   steers new requests away from the held port. The scenario with an egress
   at half rate (R3-2) is not in the testbench.
9. The Murphi message model runs one group of operations at a time to stay
   under five minutes, so a fault that needs two groups is not covered.
10. The pipeline Murphi model does not model the fallback of a plain draw
   to the healthy workers, so that rule is checked by the engine testbench
   and the model unit tests alone. The engine testbench's NO_WORKER check is
   skipped for 96 cycles after a worker, port or engine start change.
11. A receive burst shorter than 15 byte times that falls inside a receive
   reset is not counted. An RXC stop shorter than the 16 µs clock-loss
   detector can merge the frames on either side of it into one cut frame,
   and frames in the receive FIFO are flushed 16 µs after the stop.
12. A port counter read is answered 7 to 134 `clk_sys` cycles after it is
   issued, where the other registers answer after 4. The counter bank
   relies on the event rates of its sources to size its running counts,
   and nothing checks that rate in hardware. A block RAM word corrupted in
   operation stays wrong until the next `clk_sys` reset, and the requester
   must drop its request within 123 cycles of the answer, which the
   register file does but nothing asserts.
13. The PHY set-up register, its value and its check mask (specification,
   section 15.3) and the PHY's detection time with fast link-down on (I/O
   budget, section 7) are assumed, and only one PHY register is written.
   The PHY model scales the link-fail delay by 1/250 to 1.4 ms. A set-up
   pass started by the host stops the MDIO poll for 0.41 to 1.23 ms, in
   which only in-band status and clock loss mark a port down within 1 ms,
   and a PHY that resets itself later loses its set-up unnoticed. Ports
   come up about 0.72 ms after reset, against about 0.2 ms before.
14. Router2 does not route the whole device: it brings the overused wires
   down to a few hundred and then diverges with every congestion weighting
   tried (`runs/top_pnr_3.md`, section 3), so the flow routes with router1,
   which takes about 20 minutes a seed.
15. The register stages of the packet path change timing at the ports that
   the interface specification leaves open: a worker-table write takes
   effect 3 to 4 cycles after its bus write and a port-register write one
   cycle later than before, and a QUEUE_DEPTH read is one cycle old. With
   no gap at all between frames the parser is about 0.6 % slower. The egress
   lane copies are kept apart by a keep attribute on their registers, and
   `scripts/lane_check.py` counts their flip-flops in the synthesized
   netlist (`make packet_path-synth`, and `make pack-top` in CI); without the
   attribute Yosys merges the 160 flip-flops into 40, which
   `make packet_path-lane-selfcheck` shows. The parser's 58-byte RPC length
   check can no longer change a result, because the 60-byte good-frame check
   covers it.
16. A sweeper pass at full line rate with one port toggling its overload
   level every four frames loses 6,374 to 6,791 trace records in 5,000 to
   5,421 gaps in the trace capture testbench, against about 1,460 stated in
   specification section 18.1. Every gap record takes a write slot of its own,
   which the stated figure leaves out. The step `trace-tb-stated-loss` is a
   known miss (commit a50bde6).
17. Every bitstream before run 5 had no delay on the RGMII inputs: nextpnr
   lets a DEL_VALUE from synthesis replace the DEL_MODE preset, and
   read_slang passes the default of 0. The taps are now given as a value
   (39, the SCLK_CENTERED preset) and were read back from the routed netlist
   by hand. No script checks them.
18. The crossing check cannot see the write-to-read path of the two LUT RAM
   FIFOs, which nextpnr does not time, and where an asynchronous and a
   clocked arrival reach one input it credits both to the clock. The reset
   bridges of the pause crossings took `rst_sys_n` over a high-fanout net
   and missed their bound on seeds 2 and 4 of run 6, seeds 1 to 3 of run 7
   and seed 4 of run 8 (7.72 to 8.57 ns against 7.71 ns). They now take a
   local copy of that reset, and no routed run has been made with it.
19. The netlist smoke test uses the Yosys models of the logic cells and this
   project's own models of the block RAMs, PLL, clock gate, DDR cells,
   delays and pads, without delays, and checks only that requests are
   forwarded.
20. An egress port held by PAUSE whose queue keeps taking frames, because
   the decisions do not steer away from its overload level, fills the
   shared pool. Once *U* reaches *S* every port that holds a page is held
   off, including ports with no frame for the held one. The buffer
   testbench's `egress_isolation` fails on this and stays listed: the
   streams between three other ports carry 189 of 416 64-byte frames, and
   at 1,518 bytes they keep their rate but each gets XOFF 64 times
   (`runs/buffer_tb_1.md`). The specification states this limit (sections
   17.2 and 17.3). With requests steered away (`egress_steering`) they keep
   their rate with no XOFF.
21. Trace capture out of context (`make trace-capture-ooc`) routes
   `clk_sdram` at 120.98 to 130.86 MHz on seeds 1 to 3 against 133 MHz,
   after register stages raised it from 83.69 to 87.92 MHz
   (`runs/trace_ooc_1.md`, commit d967bbc). The paths left run from the
   readout FIFO level and the ring writer into the arm and stop decisions.
   In the full device it met 100 MHz on both routed seeds of run 7.
22. A pause of a single cycle of the returned SDRAM clock is not detected:
   the SDRAM repeats one command and one read burst lands a word late
   (specification, section 19.6). The directed benches of the returned
   clock's loss (`runs/sdram_clock_loss_1.md`) are not in the repository.
23. The crossing check does not bound the LUT RAM read paths of the
   returned-clock command ring and return FIFO, the record FIFO and the
   engine FIFOs (design review R4-2), because nextpnr has no arc through
   LUT RAM.
24. A floorplan of the port slices does not place: the analytical placer
   stalls with the regions of `flow/floorplan.py`, and the static placer
   ignores them (`runs/floorplan_1.md`). The floorplan document gives the
   placer's own arrangement.

## Rule Changes

The protocol models found that the first rules let a failed insert's
response, or a response racing a lost-count clear, take a session count to
zero with a request in flight. The pin epoch rules of the specification
(sections 5.1, 8.4, 10.2) close both, and the model, the RTL and the
testbench were changed together.
