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
| `make release` | the release run outside CI: synthesis and pack with their netlist checks, place and route on seeds 1 to 4 side by side, the release rule (`make release-check`), the crossing and pad path checks (`make release-io`) with their own checks seen to fail, bitstream and placement picture, and beside place and route the netlist smoke test and the full-length simulations on seeds 1 to 3 with coverage and the Icarus run. Every step runs to its end; `build/release/steps.txt` gives each verdict, its time and the wall time |

`.ci/run` installs the Debian packages it uses and calls `make test`. Yosys
(with `read_slang`), nextpnr-ecp5, ecppack, Verilator 5 and Icarus 13 are
expected on the path. `build/` holds every output and may be a link to a
cache folder; flow stages are redone when their inputs' content changes.

## Status

Release 1.0 is the release run of commit e4836d2 (`runs/release_run_6.md`):
`make release` from a clean clone with an empty build folder, 62 minutes of
wall time. The RTL described here is that commit's; the commits after it
change only documents and run records. In that run the committed seed 1
and seed 3 meet every clock with hold (`clk_sys` 132.29 and 127.57 MHz),
so the release rule is met; seeds 2 and 4 miss `clk_sys` (113.88 and
122.50 MHz, known issues 1 and 28). Crossings and pads pass on all four
seeds, the bitstream packs, every top-level scenario passes at full length
on seeds 1 to 3 (line rate at 64 and 1,518 bytes and `mixed_sizes`
included), coverage is 94.9 %, and the netlist smoke test and the Icarus
run pass. The engine testbench misses only the three stated protocol
limits (known issue 3). Earlier release runs are in `runs/`: commit b86b264
(`runs/release_1_0.md`), commits b55ab9d, d14dbee and 7bce7dd
(`runs/release_run_2.md` to `runs/release_run_4.md`; 7bce7dd's run was
named release 1.0 until this one, when its committed seed missed
`clk_sys`), and commit b98ad3a, stopped once run 16 had met the rule
(`runs/release_run_5.md`). Other figures below name the run and commit
that made them.

### Met

| item | result | run |
|---|---|---|
| engine, model agreement | every decision, trace record, host response and ready signal equal, table audits equal, 20 scenarios at short and full length, seeds 1 to 3 | `runs/engine_tb_3.md`, commit c208520 |
| first failed insert | RTL equals model: storm 6,565 / 6,885 / 7,338 entries, trickle (one new session every 16 frames) 7,629 / 7,120 / 7,431 entries, for key seeds 1 / 2 / 3 | `runs/engine_tb_fill.md`, commit c208520 |
| no lost pin, no negative count | held by the engine testbench's own ledger in every scenario, except the stated limits below | `runs/engine_tb_3.md` |
| engine alone, about a third over 50 MHz | 66.93 MHz on the netlist of commit 0048f35 (run 8, seed 2; seed 1 did not finish routing), 71.46 and 71.45 MHz (run 6), 71.45 and 70.97 MHz (run 7); 23,808 LUT4, 12,512 FF, 96 + 1 DP16KD | `runs/engine_ooc_6.md` to `runs/engine_ooc_8.md` |
| trace capture and SDRAM controller alone, a third over 100 MHz | trace capture 140.27 to 147.65 MHz on `clk_sdram` against 133 out of context, seeds 1 to 3; the SDRAM controller 158.38 and 167.95 MHz | `runs/trace_ooc_3.md`, commit fc2cf5a; `runs/trace_ooc_2.md`, commit d011844 |
| top level, line rate at 64 and 1,518 bytes | all eight ports with session churn, registers at their reset values, seeds 1 to 3 at full length, every frame delivered: 64 bytes 11.906 to 11.907 Mpps offered against 11.905, 1,518 bytes 0.649, 0.649 and 0.648 Mpps against 0.650 (check 0.6468); `mixed_sizes` at the line rate of its sizes on seeds 1 to 3 (2.405 of 2.405, 2.462 of 2.467, 2.349 of 2.351 Mpps) | `runs/release_run_6.md`, commit e4836d2 |
| one port held off by PAUSE for 2 ms | the other seven ports delivered 1.480 to 1.488 Mpps of 1.488 offered at 64 bytes, nothing dropped, seeds 1 to 3; the frames decided for the held port (182 on seed 1) waited and were sent after the release | `runs/release_1_0.md`, commit b86b264 |
| pause headroom (DR-1) | no headroom drop with the engine held in reset at 64, 65, 129 and 1,518 bytes, nor under incast (7,608 frames, seeds 1 and 2); headroom exact in the buffer unit testbench | `runs/top_tb_full.md`, `runs/top_tb_full_3.md`, `runs/top_tb_full_4.md`, `runs/buffer_tb_1.md` |
| trace readouts match the model | wrapped rings of 1,024 and 4,096 records after register and pin triggers, every record read over the USB port equal to the model's trace stream, pre- and post-trigger split checked, seeds 1 to 3 | `runs/release_1_0.md`, commit b86b264 |
| sustained trace rate | 11.92 to 11.95 M records/s at 64-byte line rate with refresh running, 0 lost, seeds 1 to 3 | `runs/release_1_0.md`, commit b86b264 (`trace_rate_64`) |
| records lost at a full FIFO | counted exactly (TRACE_LOST equals the records missing: 6,180, 6,159 and 6,165 on seeds 1 to 3) and marked by gap records; the backlog drains at 95.0 % SDRAM efficiency in the top level and 98.5 % in the controller testbench, against 70 % | `runs/release_1_0.md`, commit b86b264 (`trace_overflow`), CI step sdram-tb |
| `clk_sdram` reset alone | capture disarmed, settings kept, status 5 until the SDRAM is ready (about 110 µs), a readout cut by the reset completed with fill records, accesses up to the first cycle after the reset | `runs/top_tb_trace_1.md`, `runs/top_tb_full_4.md` (`sdram_reset`) |
| SDRAM model | checks every command against the assumed figures and reports each of 26 planted violations | CI step sdram-model |
| worker marked down within 1 ms | 0.6 to 12.2 µs after in-band link loss, 16.2 to 16.3 µs after RXC stops (`worker_loss`, seeds 1 to 3), 128.1 µs after a cable pull seen over MDIO only | `runs/release_run_6.md`, commit e4836d2; `runs/top_tb_cable_pull.md` |
| PHY set-up for fast link-down (DR-11) | every PHY written and read back before the poll; a PHY left in its standard mode takes 1,400 µs and fails the run | `runs/top_tb_cable_pull.md` |
| pins | 167 of 365, every port with a site, an I/O standard and its bank; the pin and bank plan's tables equal their generator's output, and the netlist's I/O cells and delay taps equal the plan | CI steps pins and pins-netlist |
| synthesis and pack | whole device: 44,090 LUT4, 4,729 CCU2C, 354 LUT RAM cells, 39,954 flip-flops, 187 of 208 DP16KD, 167 I/O, 15 global clocks, no multiplier; 58,964 of 83,640 logic cells placed (70 %); lane copies, USB enable flops, the cfg bus copies of four blocks (read by hand in the netlist of commit d14dbee, no script) and the reset copies (31 branches and 31 copies of `rst_sys_n`, 6 + 9 of the base reset) kept apart, the lane, pad and reset copies each checked in the netlist | `runs/release_run_6.md`, commit e4836d2; CI step synth-pack |
| full-device place and route | every one of seeds 1 to 4 routes with router1 with no hold violation; the bitstream of seed 1 packs | `runs/release_run_6.md`, commit e4836d2 |
| `clk_sys` at 125 MHz and the release rule | the committed seed 1 and seed 3 meet every clock with hold (`clk_sys` 132.29 and 127.57 MHz); `make release-check`: committed seed met, crossings met, other seeds met 1 of 3, 4 of 4 reported. Seeds 2 and 4 miss `clk_sys` (known issues 1 and 28) | `runs/release_run_6.md`, commit e4836d2 |
| `clk_engine` at 50 MHz in the full device | 68.37, 67.20, 62.96 and 65.29 MHz on seeds 1 to 4; the gated `matrix_clk` 207.21 MHz or more | `runs/release_run_6.md`, commit e4836d2 |
| `clk_sdram`, receive, returned SDRAM and USB clocks | `clk_sdram` 119.96, 110.41, 118.78 and 107.08 MHz against 100 on seeds 1 to 4; every `rgmii_rxc` 125.93 MHz or more against 125, `sdram_clk_fb` 230.15 MHz or more against 100, `usb_clkout` 105.36 MHz or more against 60, on every seed | `runs/release_run_6.md`, commit e4836d2 |
| crossings | every crossing listed, synchronized and within its bound on seeds 1 to 4, the new flag of a frame with no word written among them; the check seen to fail on a bound of 0.1 period | `runs/release_run_6.md`, commit e4836d2; `make cdc-selfcheck` |
| I/O budgets | positive setup and hold margins on RGMII receive and transmit, MDIO, SDRAM (returned-clock trace 0 to 2.5 ns) and USB, assumed figures marked; every pad pin that reaches fabric logic is listed, and the USB outputs and enables arrive within 1.63 to 2.28 ns (latest per seed) against 2.97 on seeds 1 to 4, the check seen to fail on a bad bound and an unlisted pin | `doc/io_budget.rst`; `runs/release_1_0.md`, commit b86b264 (`make release-io`) |
| line coverage | top-level testbench 95.4 % of 4,381 lines of `rtl/` (every scenario at short length, seed 1), engine testbench 95.8 % of 1,758 lines (short scenarios, seed 1); the release run counted 94.9 % of 4,407 and 94.4 % of 1,784. The 26 lines of `secded_encode.sv` and `secded_decode.sv` are now left out: they lie in functions that Verilator evaluates only at elaboration, and the continuous assignments that hold the two modules' logic carry no line point, so the two modules have no counted line and are checked by the SECDED scenarios alone. The assertions of `mac_counters` are left out too | `runs/release_run_6.md`, commit e4836d2; `make top-tb-coverage` and `make engine-tb-coverage` on the same RTL |
| planted faults | the three drawn faults (LPF bank standard, draw remainder, host parser) are each caught in CI; every row of the top-level (15), buffer (7), SDRAM and trace (15), shell (13), host port (10) and counter bank (10) tables is caught, on the RTL given in the run record; the top-level table counts a run that times out or ends with no error line as a miss, seen to fail on a 5 s limit | CI step planted-faults; `runs/release_run_6.md`, section 5 |
| four-state run after reset | Icarus runs the top level 200 µs past reset and finds every watched control output bit known, 0 errors; planted X sources are caught | `runs/release_run_6.md`, commit e4836d2; CI step top-icarus |
| no NO_WORKER drop while a worker is healthy | incast at full length: 0 NO_WORKER decisions | `runs/top_tb_full_2.md`, commit 093f9fd |
| frame under way as a receive reset ends | dropped and counted in RX_CUT; `rxc_stop` passes at short and full length | `runs/top_tb_full_2.md`, commit 093f9fd; CI step top-tb |
| CI suite | `bash .ci/run` from a fresh clone with an empty HOME: 20 passed, 0 failed, known misses engine-tb-limits, trace-tb-stated-loss and buffer-tb-misses, in 469 s (8 min), beside the end of the release run | commit e4836d2 |
| smoke test on the synthesized netlist | `top_smoke_tb` passes on the `synth-top` netlist with the Yosys cell models: 43 requests forwarded, no error | `runs/release_run_6.md`, commit e4836d2; `make netlist-smoke` |
| frame cut by an RXC stop before its first word | counted in RX_CUT for every stop after 4 to 32, 40, 64, 100 and 600 bytes on the pins (`mac_port_tb`); `worker_loss` on seed 3 passes | `runs/release_run_6.md`, commit e4836d2; CI step shell-unit |
| readout reply cut by a lost USB link | six cuts by USB clock stop and USB reset per run, each later TRACE_READ equal to the capture, drains met and awaited, seeds 1 to 3 (`trace_readout_cut`) | `runs/release_run_6.md`, commit e4836d2; CI step top-tb |

### Open

| item | state | cause and plan |
|---|---|---|
| `clk_sys` on seeds 2 and 4 | 113.88 and 122.50 MHz in the release run of commit e4836d2, where the committed seed 1 and seed 3 meet (`runs/release_run_6.md`), after seven attempts. Attempt 7: readout records shifted into bytes beside trace capture, the host reply shifted out of registers, a branch flop for each `rst_sys_n` copy, worker table strobes decoded into the cfg bus stage, a slice before the operation FIFO, the PAUSE byte looked up a byte ahead, the SDRAM write enable from the early write flag and the egress queue flags from the old flags (runs 12 to 16). Attempts 1 to 6 are in `runs/release_run_4.md` and the runs it names | the read side of the trace readout FIFO (known issue 28); a register for the record in `trace_link` lost records in the trace capture testbench and was not kept |

### Known Issues

1. `clk_sys` meets 125 MHz on the committed seed 1 and on seed 3 of
   release 1.0 (132.29 and 127.57 MHz) and misses it on seeds 2 and 4
   (113.88 and 122.50 MHz), after seven attempts (known issue 28). The
   logic is at 70 % of the device (58,964 of 83,640 logic cells packed in
   the release run) against the 56 % plan: the engine is 23,800 LUT4 and
   1,400 CCU2C against 11,500 estimated, and the packet path 11,400 LUT4
   and 1,900 CCU2C. The port counters are held in one block RAM in place of
   flip-flops and a read multiplexer (interface specification, section
   3.2), which saved 4,407 logic cells. The synthesized LUT4 count moves
   with the whole-device mapping rather than with the RTL: between 42,499
   and 43,728 over the commits of attempt 4, and between 43,072 and 44,306
   in runs 12 to 16, where a change that moved its own module by under 60
   LUT4 moved the device by up to 1,225 (`runs/top_pnr_12.md`); its cause
   was not found.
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
   short. Up to release 1.0 a busy port at 1,518 bytes was never released
   from overload, because the frame it is sending holds 12 pages, more than
   the release level of 8, so every port was overloaded much of the time
   and the engine could rarely steer: `line_rate_1518` decided 563 of 1,009
   requests PINNED_FULL on seed 3 and offered 0.648 of 0.650 Mpps, with 5
   to 15 PAUSE frames a port. The level is now also released when no frame
   waits behind the ones the port's reader holds (specification, section
   17.3). In this run on seed 3 `line_rate_1518` offered 0.650 of 0.650
   Mpps with 109 of 1,007 requests PINNED_FULL and no PAUSE to a client
   after the XON at reset, and `mixed_sizes` offered 2.399 of 2.401 Mpps
   against 2.349 of 2.351 in release 1.0, so its margin is still about
   0.1 % (`runs/pause_isolation_1.md`). Seeds 1 and 2 of the line-rate
   scenarios were not run on this RTL.
6. OCCUPANCY counts an entry lost to an uncorrectable error until the next
   initialization pass.
7. The USB outputs (RD#, WR#, OE#, data) leave fabric flops, so their setup
   at the bridge depends on the routed path to the pads and holds only while
   it stays within 2.97 ns (I/O budget, section 5). `make release-io`
   checks it on every routed seed. Each data enable now leaves a flop of
   its own with no LUT before the pad, since one enable flop with the
   tristate inverter reached 3.20 ns on seed 2 of run 8. The inputs pass
   DELAYG cells of 120 taps into I/O registers, whose hold margin of 0.25 ns
   rests on an assumed tap spread of 25 %. The host port writes one byte
   every two cycles.
8. A port held by its partner's PAUSE (design review R3-1) is found held
   once its reader sends nothing for 1,024 cycles with frames queued, and
   from then on it holds its own client off whenever it is overloaded. In
   this run, with port 3 held for 2 ms at full length on seeds 1 to 3, the
   other seven offered 99.99 to 100.01 % of line rate and were never paused
   at 64 bytes, 1,518 bytes and mixed sizes (`pause_holdoff`,
   `pause_holdoff_1518`, `pause_holdoff_mixed`), no frame was lost, and the
   held queue peaked at 40 to 44, 144 to 156 and 118 to 175 pages. On the
   RTL of release 1.0 the 1,518-byte scenario offered 81.8 to 100.0 % and
   the mixed one 72.3 to 97.0 % on seed 1, with 280 and 520 PAUSE frames
   to the seven.
   The rate sent to the seven is checked at 64 bytes only.
   At larger sizes it is 94.3 to 99.9 % over the window, because the work
   in flight among their clients and workers moves by a few frames, and
   `line_rate_1518` with no port held sends 98.87 % of line rate to the
   ports. `egress_half_rate` (R3-2), with port 5 drained at about half rate
   by its partner, passes on seeds 1 to 3 with the seven at line rate and
   never paused (`runs/pause_isolation_1.md`). A held port stays marked
   until its queue empties, so its client is held off whenever the port is
   overloaded for that time, and a stall shorter than 1,024 cycles is not
   seen. The hold-off scenarios send RPC frames only, so a held port fed
   by forwarded frames, which cannot be steered, is not covered.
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
12. A port counter read is answered 9 to 136 `clk_sys` cycles after it is
   issued, where the other registers answer after 6. The counter bank
   relies on the event rates of its sources to size its running counts,
   and nothing checks that rate in hardware. A block RAM word corrupted in
   operation stays wrong until the next `clk_sys` reset, and the requester
   must drop its request within 122 cycles of the answer, which the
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
   level every four frames lost 6,374 to 6,853 trace records in 5,000 to
   5,482 gaps in the trace capture testbench up to release 1.0, against
   about 1,460 stated in specification section 18.1. Every gap record takes
   a ring slot of its own, and the losses came one or two at a time. A lost
   record now starts a run of losses that lasts until the record FIFO is
   seen empty (section 18.1), and the pass loses 1,478 records in 82 gaps
   on seed 1, so `trace-tb-stated-loss` passes
   (`runs/trace_link_register_1.md`). At the end of an overload a run can
   lose records that the FIFO would have held, 8 more per hold in
   `trace_overflow`.
17. Every bitstream before run 5 had no delay on the RGMII inputs: nextpnr
   lets a DEL_VALUE from synthesis replace the DEL_MODE preset, and
   read_slang passes the default of 0. The taps are now given as a value
   (39, the SCLK_CENTERED preset) and were read back from the routed netlist
   by hand. No script checks them.
18. The crossing check cannot see the write-to-read path of the two LUT RAM
   FIFOs, which nextpnr does not time, and where an asynchronous and a
   clocked arrival reach one input it credits both to the clock.
19. The netlist smoke test uses the Yosys models of the logic cells and this
   project's own models of the block RAMs, PLL, clock gate, DDR cells,
   delays and pads, without delays, and checks only that requests are
   forwarded.
20. The headroom that held-off ports take was counted in the shared pool,
   so the ports feeding a stalled egress port brought *U* to *S* and held
   off ports with no frame for it: in release 1.0 the buffer testbench's
   `egress_isolation` carried 189 of 416 64-byte frames between three
   other ports, and at 1,518 bytes each got XOFF 64 times
   (`runs/buffer_tb_1.md`). Pages taken under XOFF are now counted in the
   port's reserve and left out of *T* (specification, section 17.2), and a
   port is released only once its reserve is empty. In this run
   `egress_isolation` carries 417 of 416 and 74 of 74 frames with no XOFF
   and is part of `buffer-tb`, so the known-miss step `buffer-tb-misses`
   has no scenario left. The ports that feed a stalled port without
   steering are still held off once their own pages reach *T*.
21. Two receive clocks missed in run 10 and were met on every seed of run 9
   and of the release run, on the same receive logic: port 1's cut flag
   takes `rx_er` through four LUTs and 4.9 ns of routing (116.81 MHz), and
   port 0's PAUSE quanta register takes its clock enable through nine LUTs
   (124.15 MHz), both in `mac_rx` (`runs/top_pnr_10.md`). The lowest
   receive clock of the release run is 127.31 MHz.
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
25. A step that `tests/suite.txt` lists as a known miss counted as the
   known miss whenever it failed, whatever the reason: in one CI run the
   engine testbench did not build, and `engine-tb-limits` was reported as
   its known miss. Each such step now names its failing cases and their
   reasons in `tests/cases/known_misses.txt`, and `scripts/run_tests.py`
   reads the step's output and the cases' logs. The step is a known miss
   only when every case left its verdict, exactly the listed cases failed,
   and every error of each matches its reason, with no simulator error.
   Any other failure, and a listed case that passes, fails the suite. With
   a source that does not compile added to each build, the engine, trace
   capture and buffer steps each fail with "no complete list of case
   verdicts", where the earlier runner reported all three as known misses.
   The release run judges each of its simulations the same way, one step per
   full-length run, and `build/release/steps.txt` gives such a step the
   verdict `known-miss` with its cases, so the exit status of `make release`
   no longer fails on the three stated protocol limits alone. This was
   tried on stand-in make targets, not on a release run. The top-level
   runner passed a scenario whose log held an RTL assertion message (a
   planted `$error` printed 2,488 `%Error` lines in a passing run). It now
   fails any run whose log holds `%Error`, seen to fail on a stand-in
   binary that prints one before its PASS line. The reasons are patterns, so a listed case whose figures change
   (records lost, frames carried) still counts as its known miss. In the
   engine coverage runs `murphi_pin_wrap_disable` fails on three outcomes
   that differ from its case file (HIT where REPIN is expected, then
   OLD_PIN and SPILL) instead of the lost pin, so the release step
   `engine-coverage-runs` fails. The coverage build draws other clock
   phases from the same seed (the first host command ends in cycle 8317
   against 8331), and the case's expected outcomes hold only at some
   phases.
26. The top-level bench allowed no SDRAM command at a clock edge inside a
   `clk_sdram` reset, while the specification (section 19.7) lets the
   SDRAM receive up to three cycles of commands decided before the reset.
   With the host slices `sdram_reset` met that case, and the check now
   allows those three edges. Its access sweep around the end of a reset also
   starts on one of three USB edges, so it cannot step over the first
   `clk_sys` cycle after the reset.

27. `cable_pull` failed on seed 2 of the release run of commit b55ab9d
   (`runs/release_run_2.md`): the egress reader held back a frame's last
   row while the release of the frame before waited, and `mac_tx` ran dry
   inside the frame. The reader now keeps a spare release register
   (`runs/egress_release_2.md`), `cable_pull` passes on seeds 1 to 3 in the
   release runs of commits d14dbee and 7bce7dd, and the top-level bench
   now fails any port that runs out of bytes inside a frame (seen to fail
   on the reader of commit b55ab9d).
28. On seeds 2 and 4 of release 1.0 `clk_sys` is set by the read side of
   the trace readout FIFO in `trace_link` (8.78 and 8.16 ns): the host
   record flag passes the owed-record logic and the FIFO's advance and fetch
   decisions, and then 4.0 to 4.6 ns of route to a block RAM or output
   register placed 50 to 70 columns away (`runs/top_pnr_16.md`). A register
   for the record in `trace_link` was tried and not kept, because the trace
   capture testbench then lost records. A register built again that way
   lost records alike, because it read the FIFO on the host port's ready of
   the cycle before and so took that ready as a promise for the next cycle.
   A two-record slice now hands the records to the host port, and the FIFO
   is read on a flop loaded from local flops (`runs/trace_link_register_1.md`).
   On seed 2 `clk_sys` then made 119.37 MHz, set by the host bridge's
   engine answer into the reply slice's enable (8.38 ns, 2.56 ns of it
   across 56 columns), and `rgmii_rxc[1]` missed at 121.85 MHz. In runs
   12 to 15 the slowest paths of other seeds were the egress queue's list
   flags (fixed in commit e4836d2), the counter bank's choice of a port's
   sample (8.42 ns) and, on `clk_sdram`, trace control's use of the SDRAM
   ready flag through a LUT placed 63 columns away (97.17 MHz on seed 4 of
   run 15). The host record enable that set seed 1 of the release run of
   commit 7bce7dd no longer appears.
29. A frame cut by an RXC stop before any of its words reached the
   receive FIFO was counted nowhere, which failed `worker_loss` on seed 3
   of the release run of commit 7bce7dd (port 6, `rx_cut` 1 where 2 were
   expected). `mac_rx` now flags such a frame and `mac_counters` counts it
   when the clock-loss detector fires (clock and reset plan, section 3.4).
   A frame whose clock stops within its first three byte times on the pins
   is still in the input registers and may go uncounted, which the
   specification states and the benches allow.
30. The cfg bus stage is written out in each of four blocks
   (`switch_core`, `pause_control`, `worker_table`, `mdio_master`) rather
   than kept in one module, and its copies are kept apart by a keep
   attribute that no script checks.
31. In `mac_port_tb` the end-of-run RX_CUT check took its expected count
   from `mac_counters`' own event signals. It now counts from the frames
   driven: every frame that may be cut and does not arrive good owes one
   cut, every frame expected with a cut or long status owes one, and a
   frame whose clock stops in its first three byte times owes none or one
   (38 to 41 in the run, RX_CUT 38). With `cut_dropped` planted at zero
   the old check passed (RX_CUT 37) and the new one fails. With flops at
   random start values (`+verilator+rand+reset+2`) the bench failed at its
   first check ("XON after reset"): it took a one-byte frame on the
   transmit pins at 258 ns, before the reset pin was released. The reset
   pin is low from time zero, so the resets take effect only at the first
   clock edge, and the pad registers of `rgmii_io` have no reset input and
   rely on the device's global reset, which their cell model leaves out.
   Every other flop on that path has a reset, so this is a bench matter:
   the transmit pins are now watched from the release of the reset pin,
   and `make shell_io-tb` also runs the bench with random start values on
   seeds 1 to 3 (30 seeds passed outside CI). The other unit benches of
   `shell_io-tb` still fail with random start values (for example "rd_valid
   high during reset" in `cdc_async_fifo_tb`) and run at zero start values
   only. The bench's reader never stalls for the 16 µs detection time, so
   the stated uncounted case of a frame with words in the FIFO that
   switch_core had not begun is never reached.
32. A port's cut events are summed in two bits. A cut by clock loss before
   the first word comes 16 µs after the port's last toggle and lone status
   word, so at most two cuts meet in one cycle (interface specification,
   section 3.2). A simulation assertion in `mac_counters` reports four cuts
   in one cycle and a clock-loss cut beside a dropped frame or a lone
   status word. It fired on four forced events and on a planted
   `lost_cut` that also followed `cut_dropped`, and it holds in
   `mac_port_tb` and the top-level short runs. Nothing checks it in
   hardware.
33. `trace_readout_cut` reads the drain flag of `trace_link` by its
   hierarchical name to count the readouts that met a drain. A cut by a
   stopped USB clock is seen about 16 µs later, after 220 to 280 more
   records, so a TRACE_READ sent at once after a late cut of that kind
   rarely meets the drain; the USB resets of the scenario do.
   `make top-tb-selfcheck` builds every row at once and cannot be limited
   to some rows.

## Rule Changes

The protocol models found that the first rules let a failed insert's
response, or a response racing a lost-count clear, take a session count to
zero with a request in flight. The pin epoch rules of the specification
(sections 5.1, 8.4, 10.2) close both, and the model, the RTL and the
testbench were changed together.
