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
Murphi protocol models in `formal`, and the lab host tool in `sw`.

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
| `doc/host_tool.rst` | user guide of the lab host tool `rpchost` (specification, section 21) |
| `model/README.rst` | the C++ reference model and the fill measurement |
| `runs/` | records of the runs that decided something |

## Commands

| command | what it runs |
|---|---|
| `make test` | the CI suite: pin check, lint, unit tests, model tests, engine and top-level testbenches with short traffic, synthesis and pack of the whole device, the reset use check, planted faults. Steps run in lanes, three at once (`tests/suite.txt`); ends with `N passed, N failed` |
| `make model` | the Murphi protocol models (Debian package `rumur`), outside CI |
| `make buffer-tb` | the shared page pool and egress queue testbench, one run per scenario with a PASS or FAIL line each (CI step buffer-tb) |
| `make top-tb-selfcheck`, `make host-mutants`, `make host-bank-mutants`, `make shell_io-selfcheck`, `make sdram-tb-selfcheck`, `make buffer-tb-selfcheck` | hand-written planted faults of the top-level, host port, counter bank, shell, SDRAM controller, trace capture and buffer benches, each of which must be caught, outside CI (the CI step planted-faults runs the drawn faults of `tests/mutations/table.csv`) |
| `make sdram-model-check`, `make sdram-tb`, `make trace-tb` | the SDRAM model against good commands and one planted fault per checked figure, and the unit testbenches of the SDRAM controller and of trace capture with that model |
| `make sdram-clock-loss`, `make sdram-clock-loss-pause-one` | the directed benches of the returned SDRAM clock's loss (CI step sdram-clock-loss), and the one-cycle pause that is not detected (fails, known issue 22) |
| `make engine-tb-stimulus`, `make top-tb-stimulus` | one seed (`ENGINE_TB_SEED`, `TOP_TB_SEED`) in the plain, coverage and random-start builds, every stimulus digest equal |
| `make engine-tb-xinit`, `make top-tb-random-start` | the engine testbench's CI scenarios and cases, and the top-level short list, from random start values (`--x-initial unique`, `+verilator+rand+reset+2`; the top level also `--x-initial-edge`, so that a reset low from time zero acts then, clock and reset plan, section 3.6) |
| `make engine-tb-judge-selfcheck`, `make lane-check-selfcheck` | the known-miss judge failing a listed case on a wrong outcome, and the lane check failing on merged and missing cfg bus stage copies |
| `make reset-use-check`, `make reset-use-selfcheck` | flops that take a source cleared by another domain's asynchronous reset without a synchronizer (clock and reset plan, section 5.6), on a gate netlist of the whole device, and the check seen to pass on a synchronized flag and fail on the flag taken directly (CI step reset-use) |
| `python3 -m rpchost ...` (with `PYTHONPATH=sw`) | the lab host tool over the USB FIFO bridge or the top-level testbench's sockets (`doc/host_tool.rst`) |
| `make host-tool-regmap-check`, `make host-tool-test`, `make host-tool-sim` | the host tool's register map regenerated from the RTL and compared with the register tables; its unit tests (scripted streams, an emulated switch, the decoder against the model's trace stream); the tool against the top-level testbench in socket mode (CI steps host-tool-regmap, host-tool-unit and host-tool-sim) |
| `make host-tool-sim-line-rate`, `make host-tool-test-selfcheck` | counter reads at 64-byte line rate on seeds 1 to 3 (DR-22), and 21 planted faults in a copy of the tool, each caught, outside CI |
| `make release` | the release run outside CI: synthesis and pack with their netlist checks, place and route on seeds 1 to 4 side by side, each reset copy flop moved beside its inverter LUT before routing (`flow/reset_copy_place.py`, clock and reset plan, section 3.5; a seed is stopped after three hours), the release rule (`make release-check`), the crossing, pad path and delay tap checks (`make release-io`) with their own checks seen to fail, bitstream and placement picture, the lane check's self-check, and beside place and route two chains: the netlist smoke test, the full-length simulations on seeds 1 to 3 with coverage and the Icarus run; and in a build folder of their own the shell unit benches, the host tool against the simulated switch, the engine stimulus comparison and random-start runs and the top-level short list and random-start runs on seeds 1 to 3, and the top-level stimulus comparison on seed 1. Every step runs to its end; `build/release/steps.txt` gives each verdict, its time and the wall time |

`.ci/run` installs the Debian packages it uses and calls `make test`. Yosys
(with `read_slang`), nextpnr-ecp5, ecppack, Verilator 5 and Icarus 13 are
expected on the path. `build/` holds every output and may be a link to a
cache folder; flow stages are redone when their inputs' content changes.
The host tool needs Python 3.11 and, for the board transport only, pyftdi.

## Status

Release 2.2 is the release run of commit 4513397 (`runs/release_run_19.md`),
on the pins and clocks of release 1.0 (empty diff of the LPF and
`flow/clocks.txt` against commit e4836d2). It changes the following against
release 2.1 (commit 5cdfa73):

- Every decision written into the decision FIFO before an engine soft reset
  is delivered and its frame forwarded. The FIFO's write side is on the
  engine's hard reset, the shell writes a reset mark behind the last
  decision, and `switch_core` drops with DROP_RESET only the frames still
  undecided when it takes the mark (clock and reset plan, section 3.3).
- A PAUSE to the switch MAC address (SWITCH_MAC_HI and _LO) is obeyed and
  counted in PAUSE_RECEIVED. Every other MAC control frame is dropped and
  never forwarded (specification, sections 3.3 and 17.2).
- No flop takes an asynchronously asserted reset of another domain as data.
  Each reset bridge enters a reset of the other side on its own clock
  through a synchronizer, the engine and SDRAM soft resets are asserted on
  an edge of their own clock, and the `clk_sys` sides of the engine and
  receive crossings close on `clk_sys` flops. The reset use check finds any
  such use (clock and reset plan, sections 3.3, 5.2 and 5.6).
- A session's in-flight count is two 7-bit counts labelled with pin epochs,
  which the sweeper rotates, and a pin change keeps the pin epoch. A lost
  count, a re-pin of a busy entry and a count overflow hold the entry for
  100 epochs, and so does every insert within 100 epochs of an
  uncorrectable row or any reset (specification, sections 5.1, 5.2, 8.4,
  10.2 and 10.3, design review DR-42 to DR-52). The former protocol limits
  are closed, and their cases pass in CI.
- A request dispatched with label 0 by QUOTA or INSERT_FAIL writes its
  key's dispatch mark, and a new entry whose mark is under 100 epochs old
  is inserted held, so its pin does not move by MOVE while that request is
  in flight (specification, sections 8.4 and 8.7, DR-51). The 1,024 marks
  take one block RAM.
- The reset pin and a loss of PLL lock load the insert hold with 100, as
  the engine soft reset does, so a response from before the reset finds
  OLD_PIN against an entry inserted after it (sections 5.2, 10.3 and 14,
  DR-45). Every session that is new in the first 100 epochs after a reset,
  power-up included, is held.
- HOST_TIMEOUTS counts only engine accesses that timed out, not those
  refused at once.
- The digest of a table write's trace record is the whole 16-bit location.

The documents give the USB output setup margin at the bridge as 2.67 ns
(I/O budget, section 5) and state the counting of the FCS and of PAUSE
frames, writes beyond a field or to unmapped addresses, and other rules of
the register map and port counters.

Release run 19 (`runs/release_run_19.md`): `make release` from a clean
clone of commit 4513397 with an empty build folder exited 0 after 7,419 s,
with CI of the same commit beside it for 34 minutes, and every step passed
or was its listed known miss. All four seeds meet every clock with hold
(`clk_sys` 128.37, 132.15, 135.67 and 137.29 MHz, `clk_engine` 61.02 MHz or
more). Every crossing is within its bound, and the pad pins and delay taps
pass, on all four seeds; the bitstream of seed 1 packs. Before routing, the
flow moves each reset copy flop beside the inverter LUT that synthesis puts
before its LSR loads (`flow/reset_copy_place.py`, clock and reset plan,
section 3.5). The short and random-start top-level runs of seeds 1 to 3,
the full-length runs of seed 3, the new scenarios `pin_reset_in_flight` and
`quota_pin_hold` on every seed, every engine run, netlist smoke, the Icarus
four-state run and line coverage (95.7 % of 4,771 lines top level, 96.7 %
of 1,978 engine) pass. `pause_holdoff_mixed` fails at full length on seeds
1 and 2 and in the coverage build with the open isolation failure of known
issue 42, and the release run judges these three as that listed miss.
Release run 18 (`runs/release_run_18.md`) laid out the RTL before the
dispatch marks and the reset pin hold from commit 7b90673 and met the
release rule with seeds 1 to 3; release runs 16 and 17 of that RTL did not
(`runs/release_run_16.md`, `runs/release_run_17.md`).

Release 2.1 was the release run of commit 5b88ea1
(`runs/release_run_15.md`): `make release` from a clean clone with an
empty build folder exited 0 after 7,012 s, and every step passed or was its
listed known miss, on the pins and clocks of release 1.0. All four seeds
meet every clock with hold (`clk_sys` 126.18 MHz on the committed seed 1,
130.94 to 134.43 MHz on seeds 2 to 4). Against release 2.0 it loads trace
link's answer register on every cycle (DR-40), keeps the reset copy root map
once in `rpc_pkg` (DR-41) and gives each seed's place and route two hours.
The planted-fault tables were run on its RTL (commit a9aa549).

Release 2.0 adds a capacity weight to every worker and a session quota to
every ingress port (specification, sections 8.2, 8.4, 9.6 and 13.4), and
keeps a port held by PAUSE from taking the shared pool at 1,518 bytes
(section 17). It is the release run of commit b6af813
(`runs/release_run_7.md`): `make release` from a clean clone with an empty
build folder, 78 minutes of wall time, on the pins and clocks of release
1.0 (the diff of `constraints/rpc_switch.lpf` and `flow/clocks.txt` against
commit e4836d2 is empty). The committed seed 1 and seed 2 meet every clock
with hold (`clk_sys` 126.77 and 127.47 MHz), so the release rule is met;
seeds 3 and 4 miss `clk_sys` (114.85 and 124.50 MHz) and seed 3 also
`clk_sdram` (98.91 MHz), known issue 1. At the reset values of the new
registers the engine of release 2.0 decided exactly as release 1: its model
equalled the model of commit e4836d2 on every output of every cycle, and
the 192 digests of the release 1 model's streams matched. The engine and
tracker grew by 8.0 % in LUT4 out of context (known issue 34 gives the
flip-flops and carry cells, which grew by more). Release 1.0 is the release
run of commit e4836d2 (`runs/release_run_6.md`), and the earlier release
runs are in `runs/`.

The results are given in the following tables, and each names the run and
commit that made it.

### Met

| item | result | run |
|---|---|---|
| release 2 at reset values against release 1 | the table protocol of release 2.2 changes the entry word, and the route tags and trace records wherever a pin changes, a count is rotated, lost or at its limit, or an insert falls under the insert hold or a dispatch mark. Over 1,000,000 cycles of random traffic on seeds 1 to 3 the model equals the model of commit e4836d2 on every output of every cycle up to its first difference, which must be one that the table protocol makes (a pin epoch or outcome, a lost-count sweep record of one release alone, or a table word), and a planted weight fails the comparison. Of the 192 release 1 runs (32 scenarios and cases, seeds 1 to 3, short and full length) the runs listed with their reasons in `tests/cases/release1_changed.txt` differ from their release 1 digests, and every other run matches both digests, among them the 7 scenarios and cases that no row of the list names, on every seed and length; a listed run whose streams still match fails. The dispatch marks hold inserts after a failed insert of the same mark, which added `insert_storm` and `murphi_insert_fail_pin` at both lengths and `trickle_inserts`, `host_table`, `stalls` and `secded_single` at full length to that list | `make model-test` (CI step model-unit); the engine runs of release run 19 (seeds 1 to 3, short and full length), commit 4513397; `runs/pin_move_mend_1.md` |
| capacity weights | shares of new sessions and mean loads per unit of weight within ±10 % for weights 1, 2, 4 and 8 (+5.3, +3.8, +1.2 and −0.7 % of share at Λ = 29.07, seed 1); spills at exactly THRESHOLD × *w* and decisions during the walk equal to the model; a retire on the edge before the decision changes the pick as in the model (DR-15) | `runs/engine_tb_4.md` |
| session quota | every QUOTA request dispatched with pin epoch 0 and counted per port; quotas lowered in mid-traffic, evictions freeing quota, a double error at the quota (DR-16) and the count restored by an engine reset; `weights_quota` at 64-byte line rate on all ports with 7,727 to 7,989 QUOTA decisions a run, every frame forwarded and every readout equal to the model, seeds 1 to 3 | `runs/engine_tb_4.md`; `runs/release_run_7.md`, commit b6af813 |
| engine and tracker growth under a tenth | 9.3 % in LUT4 (25,439 against 23,285) with the labelled counts and the dispatch marks, 8.8 % before the marks (25,338); the marks add one block RAM (98 DP16KD with the table's 96 and the period counts'), no DSP, pin or clock; flip-flops and CCU2C grew by more (known issue 34). The weights and quota alone gave 8.0 % (25,150) | `runs/engine_ooc_11.md`, `make engine-synth` on commits c5281c8, af9372a and 4513397; `runs/engine_ooc_9.md` |
| session count in the protocol model | Murphi `table_quota` (without the sweeper and time) and `table_clients` pass with the invariant that SESSIONS equals the valid entries of a client plus its lost rows; `weak_count_stash` and `weak_count_mover`, which miscount a stash insert and a mover step, fail it | protocol models document, sections 2.5 and 4; `make model` on commit 06bdeb1 |
| engine, model agreement | every decision, trace record, host response and ready signal equal, table audits equal, and the session ledger checking SESSIONS after every decision, in the 55 scenarios and cases of the CI list (`ENGINE_TB_CI_TESTS` in `mk/engine_tb.mk`): the 32 of release 1, the 8 of release 2.0 (`weighted_share`, `weight_write`, `retire_candidate`, `quota_limit`, `quota_lowered`, `quota_sweep`, `quota_double_error`, `murphi_quota_lost_row`), `engine_port_clear_candidate`, `murphi_lost_row_in_flight`, `engine_table_write_digest`, `engine_pin_wrap_spill`, `engine_pin_epoch_kept`, `busy_lost_response`, `murphi_reset_in_flight`, `engine_count_zero_response`, the cases of the pin move mend (`engine_quota_pin_hold`, `engine_insert_fail_pin_hold`, `engine_pin_reset_in_flight`, `engine_mark_forward`, `engine_mark_forward_quota`) and `held:mixed` and `held:collide`, which keep the power-up insert hold; the 32 release 1 scenarios and cases also on seeds 1 to 3 at short and full length | CI step engine-tb on commit 4513397 (55 passed); `runs/release_run_19.md` |
| first failed insert | RTL equals model: storm 6,565 / 6,885 / 7,338 entries, trickle (one new session every 16 frames) 7,629 / 7,120 / 7,431 entries, for key seeds 1 / 2 / 3, unchanged at the reset values of release 2; with a quota of 500 on ports 0 to 3, storm 7,423 / 7,578 / 7,321 and trickle 8,223 / 7,842 / 7,629 | `runs/engine_tb_fill.md`, commit c208520; `runs/engine_tb_4.md` |
| no lost pin, no negative count | held by the engine testbench's own ledger in every scenario and case of the CI list, none of them a known miss: no pin moved with a request in flight, a request dispatched without an entry (QUOTA, INSERT_FAIL) under 99 epochs old among them, no count decremented at zero, no response counted against a count that it did not raise and no session lost with requests in flight. No scenario reaches the residual limitation of known issue 3. The former limit cases `murphi_late_response_reinsert`, `murphi_pin_wrap_disable`, `murphi_pin_wrap_repin`, `murphi_lost_row_in_flight`, `engine_pin_wrap_spill`, `engine_pin_epoch_kept`, `busy_lost_response`, `murphi_reset_in_flight` and `engine_count_zero_response` pass, the last catching the planted faults `decrement_at_zero` and `model_decrement_at_zero`. The cases `engine_quota_pin_hold`, `engine_insert_fail_pin_hold`, `engine_pin_reset_in_flight` and `engine_mark_forward` and the top-level scenarios `pin_reset_in_flight` and `quota_pin_hold` fail on commit 2cde56e and pass (`runs/pin_move_mend_1.md`) | CI steps engine-tb and top-tb on commit 4513397; `runs/release_run_19.md` |
| trace capture and SDRAM controller alone, a third over 100 MHz | trace capture 140.27 to 147.65 MHz on `clk_sdram` against 133 out of context, seeds 1 to 3; the SDRAM controller 158.38 and 167.95 MHz | `runs/trace_ooc_3.md`, commit fc2cf5a; `runs/trace_ooc_2.md`, commit d011844 |
| top level, line rate at 64 and 1,518 bytes | all eight ports with session churn, registers at their reset values, seeds 1 to 3 at full length, every frame delivered: 64 bytes 11.907 Mpps offered against 11.905, 1,518 bytes 0.650 of 0.650 Mpps, the clients on the wire for 100.00 % of the window at both sizes on every seed (at least 99.5 % required, design review DR-36); `mixed_sizes` 2.449, 2.398 and 2.354 Mpps, on the wire for 100.00, 100.00 and 99.61 % of the window | `runs/release_run_19.md`, commit 4513397 |
| one port held off by PAUSE for 2 ms | `pause_holdoff` at 64 bytes, `pause_holdoff_1518`, `pause_holdoff_mixed` and `egress_half_rate` at full length: every other port offered 99.99 % or more of its line rate during the hold and none was paused, nothing dropped, seeds 1 to 3; `egress_isolation` passes in the buffer testbench. A short run of `pause_holdoff_mixed` in the coverage build failed (known issue 42) | `runs/release_run_7.md`, commit b6af813; `runs/pause_isolation_1.md` |
| pause headroom (DR-1) | no headroom drop with the engine held in reset at 64, 65, 129 and 1,518 bytes, nor under incast (7,608 frames, seeds 1 and 2); headroom exact in the buffer unit testbench | `runs/top_tb_full.md`, `runs/top_tb_full_3.md`, `runs/top_tb_full_4.md`, `runs/buffer_tb_1.md` |
| trace readouts match the model | wrapped rings of 1,024 and 4,096 records after register and pin triggers, every record read over the USB port equal to the model's trace stream, pre- and post-trigger split checked, seeds 1 to 3 | `runs/release_1_0.md`, commit b86b264 |
| sustained trace rate | 11.92 to 11.96 M records/s at 64-byte line rate with refresh running, 0 lost, seeds 1 to 3 | `runs/release_run_19.md`, commit 4513397 (`trace_rate_64`); `runs/release_1_0.md`, commit b86b264 |
| records lost at a full FIFO | counted exactly (TRACE_LOST equals the records missing: 6,196, 6,178 and 6,179 on seeds 1 to 3) and marked by gap records; a sweeper pass with port records loses 1,478 records in 82 gaps against about 1,460 stated (`trace-tb-stated-loss`, now a test) | `runs/release_run_19.md`, commit 4513397 (`trace_overflow`); `runs/trace_link_register_1.md` |
| `clk_sdram` reset alone | capture disarmed, settings kept, status 5 until the SDRAM is ready (about 110 µs), a readout cut by the reset completed with fill records, accesses up to the first cycle after the reset | `runs/top_tb_trace_1.md`, `runs/top_tb_full_4.md` (`sdram_reset`) |
| SDRAM model | checks every command against the assumed figures and reports each of 26 planted violations | CI step sdram-model |
| worker marked down within 1 ms | 0.9 to 9.0 µs after in-band link loss, 16.2 µs after RXC stops (`worker_loss`, seeds 1 to 3), 128.1 µs after a cable pull seen over MDIO only | `runs/release_run_19.md`, commit 4513397; `runs/top_tb_cable_pull.md` |
| PHY set-up for fast link-down (DR-11) | every PHY written and read back before the poll; a PHY left in its standard mode takes 1,400 µs and fails the run | `runs/top_tb_cable_pull.md` |
| pins | 167 of 365, every port with a site, an I/O standard and its bank; the pin and bank plan's tables equal their generator's output, and the netlist's I/O cells and delay taps equal the plan | CI steps pins and pins-netlist |
| synthesis and pack | whole device: 47,628 LUT4, 5,024 CCU2C, 354 LUT RAM cells, 44,677 flip-flops, 188 of 208 DP16KD (one for the dispatch marks), 167 I/O, no multiplier; 63,272 of 83,640 logic cells placed (76 %), against 44,090 LUT4, 4,729 CCU2C, 39,954 flip-flops and 70 % in release 1.0; the lane, pad and reset copies (three roots) and the USB output registers each checked in the netlist, the reset copy roots read from `rpc_pkg` | `runs/release_run_19.md`, commit 4513397; CI step synth-pack |
| full-device place and route | every one of seeds 1 to 4 routes with router1 with no hold violation (4,020 s side by side; router1 2,135 to 3,204 s a seed, within the three-hour limit of a seed), each reset copy flop moved beside its inverter LUT before routing; the bitstream of seed 1 packs; the pins and clocks are those of release 1.0 (empty diff of the LPF and `flow/clocks.txt` against e4836d2) | `runs/release_run_19.md`, commit 4513397 |
| `clk_sys` at 125 MHz, release rule | all four seeds meet every clock with hold: `clk_sys` 128.37, 132.15, 135.67 and 137.29 MHz on seeds 1 to 4; `make release-check`: committed seed met, crossings met, other seeds met 3 of 3, 4 of 4 reported. Seed 1 has 0.21 ns to spare, and seed 3's `rgmii_rxc[1]` 0.10 ns (known issue 1) | `runs/release_run_19.md`, commit 4513397 |
| `clk_engine` at 50 MHz in the full device | 67.01, 67.60, 61.02 and 65.39 MHz on seeds 1 to 4, with the dispatch marks; the gated `matrix_clk` 203.33 MHz or more | `runs/release_run_19.md`, commit 4513397 |
| `clk_sdram`, receive, returned SDRAM and USB clocks | `clk_sdram` 123.58, 119.42, 125.42 and 119.90 MHz against 100 on seeds 1 to 4; every `rgmii_rxc` 134.84 MHz or more against 125 on seeds 1, 2 and 4 and 126.60 MHz or more on seed 3 (port 1, known issue 1), `sdram_clk_fb` 236.07 MHz or more against 100, `usb_clkout` 95.99 MHz or more against 60, on every seed | `runs/release_run_19.md`, commit 4513397 |
| crossings | every crossing listed, synchronized and within its bound on seeds 1 to 4; the check seen to fail on a bound of 0.1 period | `runs/release_run_19.md`, commit 4513397; `make cdc-selfcheck` |
| I/O budgets | positive setup and hold margins on RGMII receive and transmit, MDIO, SDRAM (returned-clock trace 0 to 2.5 ns) and USB, assumed figures marked; the USB outputs leave I/O registers (2.67 ns of setup margin at the bridge on the assumed figures); every pad pin that reaches fabric logic is listed (18 per seed, no USB output among them); the 66 delayed and 14 undelayed inputs match the pin plan on every seed; the checks seen to fail on stale USB rows, an unlisted pin and a wrong tap, and the output register check on three bad copies of `usb_io.sv` | `doc/io_budget.rst`; `runs/release_run_19.md`, commit 4513397 (`make release-io`); `make pad-flop-selfcheck` |
| line coverage | top-level testbench 95.7 % of 4,771 lines of `rtl/` (every scenario at short length, seed 1; `pause_holdoff_mixed` fails in it, known issue 42), engine testbench 96.7 % of 1,978 lines. The 26 lines of `secded_encode.sv` and `secded_decode.sv` are left out: they lie in functions that Verilator evaluates only at elaboration, and the continuous assignments that hold the two modules' logic carry no line point, so the two modules are checked by the SECDED scenarios alone. The assertions of `mac_counters` are left out too. The reset copy root function (`sys_copy_roots`), in `rpc_pkg` and called in a localparam declaration, is taken as elaboration-only and not counted as unhit (`rpc_switch_top`: 15 of 15 lines hit) | `runs/release_run_19.md`, commit 4513397 |
| planted faults | the drawn faults of `tests/mutations/table.csv` are caught in CI, m008 drawn in the rewritten USB sequencer among them; on the RTL of release 2.1 (commit a9aa549, the RTL of 5b88ea1) the engine (12 of 12), host port (10 of 10), counter bank (10 of 10), shell (15 of 15), SDRAM and trace (26 of 26) and buffer (9 of 9) tables are caught, and the top-level table catches 19 of 20, its row `usb_data_pad_reset_high` among them (`rest_skipped` survives, known issue 49). On commit 873f59f (the RTL of 4c032aa, the bench built with `--x-initial-edge`) the top-level table again catches 19 of 20, and `rest_skipped` survives (`runs/release_run_17.md`). Two rows that named lines of the USB port rewritten in commit 3b18ab2 were pointed at the new lines after they failed (host port fault 3, engine row `read_without_oe`). The host tool table (21 of 21) was last run on commit 6565c5f, with the same `sw/rpchost` | CI step planted-faults; `runs/release_run_15.md`, section 6 |
| four-state run after reset | Icarus runs the top level 200 µs past reset and finds every watched control output bit known, 0 errors, with the insert hold that the power-up reset loads; planted X sources are caught | `runs/release_run_19.md`, commit 4513397; CI step top-icarus |
| no NO_WORKER drop while a worker is healthy | incast at full length: 0 NO_WORKER decisions | `runs/top_tb_full_2.md`, commit 093f9fd |
| frame under way as a receive reset ends | dropped and counted in RX_CUT; `rxc_stop` passes at short and full length | `runs/top_tb_full_2.md`, commit 093f9fd; CI step top-tb |
| CI suite | `bash .ci/run` from a fresh clone of commit 389f02d with an empty HOME and a bare environment: 29 steps passed, none failed, and top-tb-holdoff-cases was its known miss (the short `pause_holdoff_mixed` run of seed 1, known issue 42), exit 0 after 1,376 s (23 min, nothing else on the host; the later commits change only documents); whole device synthesized and packed, planted faults m001 to m008 caught, reset-use passed. Commit 4513397, the commit of release run 19, passed the same 29 steps in 2,015 s beside that run. The clone of commit e3e423f failed host-tool-unit, whose committed model trace stream the dispatch marks changed (made again by its generator in commit 9c3f211), and top-icarus, which could not compile the mark SRAM's port connections (commit 4513397) | commit 389f02d; commit 4513397; commit e3e423f |
| smoke test on the synthesized netlist | `top_smoke_tb` passes on the `synth-top` netlist with the Yosys cell models, without the bench's clear of the power-up insert hold: 44 requests forwarded, a weight and a quota written and read back, SESSIONS and QUOTA_REFUSED read, no error | `runs/release_run_19.md`, commit 4513397; `make netlist-smoke` |
| frame cut by an RXC stop before its first word | counted in RX_CUT for every stop after 4 to 32, 40, 64, 100 and 600 bytes on the pins (`mac_port_tb`); `worker_loss` on seed 3 passes | `runs/release_run_6.md`, commit e4836d2; CI step shell-unit |
| readout reply cut by a lost USB link | six cuts by USB clock stop and USB reset per run, each later TRACE_READ equal to the capture, drains met and awaited, seeds 1 to 3 (`trace_readout_cut`) | `runs/release_run_6.md`, commit e4836d2; CI step top-tb |
| lab host tool over the USB FIFO bridge | `rpchost` (specification, section 21; `doc/host_tool.rst`) drives the simulated switch through its socket mode in CI: bring-up, workers, weights and quotas read back, counters against the bench's counts, a known table entry, a wrapped trace capture decoded equal to the model's stream, status 5 during a capture, a `clk_sdram` reset during a readout reported as a lost capture (DR-18 to DR-22); the register map generated from the RTL package equals the specification's tables; 21 of 21 planted faults in a copy of the tool caught (`make host-tool-test-selfcheck`, run on commit 6565c5f). The board transport has never run (known issue 44) | CI steps host-tool-regmap, host-tool-unit and host-tool-sim, commit 6565c5f |
| one stimulus per seed | the engine and top-level benches give one stimulus digest per seed in the plain, coverage and random-start builds; the release 1 digests are checked again in the engine coverage runs | `runs/engine_tb_5.md`; `runs/top_tb_random_start_2.md`; CI step engine-tb-xinit |
| random start values | the engine testbench (every CI scenario and case), the top-level short list and every unit bench of `shell_io-tb` pass with `--x-initial unique` and `+verilator+rand+reset+2`, seeds 1 to 3, the engine equal to the model, in the runs named here; the top level is built with `--x-initial-edge`, so that a reset low from time zero acts then, as in the device; without it every scenario of seed 3 failed on commit 4c032aa (release run 16) with the USB domain run from start values before its reset; with it the short list passes seed 3 (commit 873f59f) and seeds 1 to 3 in release runs 17 to 19; the engine and top-level runs of seed 1 in CI | `runs/engine_tb_5.md`; `runs/top_tb_random_start_2.md`; CI steps engine-tb-xinit, top-tb-random and shell-unit |
| trace checks that reach what they cover | the TRACE_READ wait for an empty slice reached (63 cycles); the sweeper pass loss checked against the bounds of section 18.1; every input delay tap read from the routed netlist of each seed and compared with the pin plan; the 153 flip-flops of the cfg bus stage copies counted; each seen to fail on a bad input | `runs/trace_checks_1.md`; `make release-io` |
| trace register latency | every trace register access is counted from `reg_valid` to `reg_done` in the top-level bench: 17 or 18 cycles with `clk_sdram` running, 5 in reset (interface, section 4.2), seen to fail on bounds of 18 to 20 and 6 (DR-33) | CI step top-tb, commit 7cbf53a |
| no reset of another domain taken as data | `make reset-use-check` finds 200 uses on the RTL of release 2.1 and none on the mended design; its self-check passes on a synchronized flag and on a request held in the counter's own clock, and fails on the flag taken directly, on a stale and an unparsed exemption row, on a netlist without `techmap` and on a missing netlist | `runs/reset_use_1.md`, commit ffa9b7f; CI step reset-use, commit 624994d |
| decisions before an engine reset delivered | `engine_reset_trace`: with a trace capture armed at 64-byte line rate, an engine soft reset lands in the engine cycle after a decision left the engine, and the frame of every request and response record in the capture leaves the switch; the scenario fails on the RTL of release 2.1 and passes on seeds 1 to 3 | top-level short runs on commit 624994d; CI step top-tb |
| MAC control frames | `mac_control`: a PAUSE of 0xFFFF quanta to the switch MAC address holds port 3, a PAUSE of zero quanta releases it, both count in PAUSE_RECEIVED alone, and a PFC frame and two other MAC control frames are never forwarded; it fails on the RTL of release 2.1 and passes on seeds 1 to 3. `mac_port_tb` catches the planted `own_address_ignored`, and `core_tb` checks that no MAC control frame is forwarded | top-level short runs on commit 624994d; CI steps top-tb and shell-unit; `make shell_io-selfcheck` |
| HOST_TIMEOUTS | `host_init_refused`: a REG_READ during the initialization pass after the reset pin is answered with status 3 at once, and HOST_TIMEOUTS then reads 0; it fails on the RTL of release 2.1 and passes on seeds 1 to 3. `host_port_tb` counts an access that timed out | top-level short runs on commit 624994d; CI steps top-tb and host-unit |
| table write digests | `engine_table_write_digest`: the config record of every TABLE_WRITE carries the whole 16-bit location as its digest, and the bench checks every config record against the written location | CI step engine-tb, commit 4c032aa |
| protocol models | `make model` decides all 34 runs: 19 table runs and 2 pipeline runs pass, `table_reset_pin`, `table_quota_pin`, `table_insert_pin` and `table_quota_pin_ageing` among them, the stated limit `table_quota_lost` fails as it must, and 12 planted faults fail their checks, four of them dropping the dispatch marks or the insert hold at the pin; the pin-moved check takes every request in flight | protocol models document, section 4; `make model` on commit aa86a89 (`formal/` unchanged since); `runs/pin_move_mend_1.md` |

### Open

| item | state | cause and plan |
|---|---|---|
| engine alone, about a third over 50 MHz | with the dispatch marks 60.94 MHz on seed 1 and 72.07 MHz on seed 4 against 67, seed 2 not routed after 100 minutes; on the RTL before the marks (release run 18) 68.26 and 71.18 MHz on seeds 2 and 4, seed 1 not routed (`runs/engine_ooc_11.md`). The weights and quota alone gave 72.88, 74.82 and 71.39 MHz (`runs/engine_ooc_9.md`) | seed 1's worst path is the decision cycle's lookup, stash insert and write record into the forwarded view, 84 % route, which the marks do not touch; `clk_engine` in the full device is the closing figure. Not changed (known issue 2) |
| `clk_sys` margin | 128.37 MHz on the committed seed 1 of release 2.2 (0.21 ns to spare), on the engine operation slice's accept path with a 2.90 ns hop across 48 rows; seed 3's `rgmii_rxc[1]` at 126.60 MHz (0.10 ns), on an `rgmii_io` receive flop to port 1's station crossing 34 rows away (`runs/release_run_19.md`) | not changed (known issue 1) |
| USB receive FIFO read on `clk_sys` | on seed 3 of full-device run 22 (commit 3b18ab2) the FIFO's read logic by the USB pads drove the clock enable of its block RAM placed at (55,70): `clk_sys` 119.90 MHz (`runs/top_pnr_22.md`); met on every seed of release 2.1 | the RAM stage that removes the enable adds a cycle that changes the engine bench's release 1 digests (`runs/release_run_13.md`, DR-39); not changed (known issue 1) |
| paths missed by seed 4 of release run 18 | `clk_sys` at 121.01 MHz on an egress reader decision that passes a `switch_core` LUT at (81,86) and comes back across the die, and `rgmii_rxc[2]` at 123.29 MHz on an input flop of port 2 at (32,78) whose logic was placed at (5,32) (`runs/release_run_18.md`); met on every seed of release run 19 | a register at each egress reader for the `switch_core` signal would remove the first path. Not changed (known issue 1) |
| `pause_holdoff_mixed` | with the top-level bench built with `--x-initial-edge`, seed 1 holds off ports 4 and 5 once each through their received pages (short and full length, plain and coverage builds), and seed 2 at full length holds off port 2 by its own egress queue at a window demand of 98.79 % (release runs 17 to 19); seeds 8 and 10 pass | the open isolation failure of known issue 42, which gives the steps of CI and of the release run that list it |

### Known Issues

1. `clk_sys` meets 125 MHz with little margin, and the limiting paths move
   with every change of the netlist or the placement. In release 2.2
   (release run 19, commit 4513397) every seed meets every clock, but the
   committed seed 1 has 0.21 ns to spare (128.37 MHz) on the engine
   operation slice's accept flop at (82,78), whose LUT at (75,40) feeds a
   flop at (73,88) in a hop of 2.90 ns, and seed 3's `rgmii_rxc[1]` has
   0.10 ns (126.60 MHz) on an `rgmii_io` receive flop at (13,52) whose
   station crossing logic was placed at (5,86). On the RTL before the
   dispatch marks (release run 18, commit 7b90673) seed 4 missed `clk_sys`
   at 121.01 MHz on an egress reader decision that passes a `switch_core`
   LUT at (81,86) and comes back across the die (a register at each egress
   reader would remove it), and `rgmii_rxc[2]` at 123.29 MHz on a path of
   the same kind as seed 3's here, and seed 2 had 0.08 ns on trace link's
   readout flag. None of these paths is changed. Other known paths of the same
   kind, not changed: the host bridge's reply choice from `engine_link`'s
   response synchronizer (0.08 ns to spare on seed 1 of release 2.1); the
   USB receive FIFO's read logic driving the clock enable of its block RAM
   (119.90 MHz on seed 3 of `runs/top_pnr_22.md`), whose RAM stage adds a
   cycle that changes the engine bench's release 1 digests (DR-39); port
   0's input register into `mac_rx` (121.42 MHz on seed 1 of
   `runs/top_pnr_20.md`), whose second input register loses the RX_CUT
   count of a frame cut after four bytes. Active-high reset copies, which
   would remove the inverter LUTs that `flow/reset_copy_place.py` places
   beside their copy flops, stalled router1 on three seeds of four
   (`runs/top_pnr_19.md`), a cause not found. Seed 1's router1 converged
   slowly in run 18 in a congested block of the engine's tracker and table
   pipeline around (44,60), 5,438 s alone on the host, and took 2,450 s in
   run 19; the limit of a seed is three hours. The logic fills 76 % of the
   device (63,272 of 83,640 logic cells) against the 56 % plan; the engine
   synthesizes to 25,439 LUT4 out of context (commit 4513397) against
   11,500 estimated. The port counters are held in one
   block RAM in place of flip-flops and a read multiplexer (interface
   specification, section 3.2), which saved 4,407 logic cells. The synthesized LUT4 count moves with
   the whole-device mapping rather than with the RTL, by up to 1,225 for a
   change of under 60 LUT4 in its own module (`runs/top_pnr_12.md`), a
   cause not found. The earlier release runs and the changes that followed
   each are in `runs/release_run_8.md` to `runs/release_run_18.md` and
   design review DR-31 to DR-41.
2. The engine out of context, with the capacity weights and the session
   quota, routed at 72.88, 74.82 and 71.39 MHz on seeds 1, 2 and 4 against
   67 MHz (`runs/engine_ooc_9.md`). With the labelled counts it routed at
   68.26 and 71.18 MHz on seeds 2 and 4, and with the dispatch marks as well
   at 60.94 and 72.07 MHz on seeds 1 and 4, one seed of each not routing in
   100 minutes (`runs/engine_ooc_11.md`), so the engine alone now meets the
   third over its clock on one seed of two that routed. Seed 3 did not finish routing on a busy
   host after 58 minutes, nor did the release 1 netlist on seed 3 after 86
   minutes, so the rule of two seeds of three rests on seeds 1 and 2. Run
   alone on its own core beside other work, seed 3 reached the target's
   two-hour time-out with 468 of 124,785 arcs unrouted, after about an hour
   between 357 and 731 overused arcs (`runs/engine_ooc_10.md`).
3. One residual limitation of the table protocol remains (specification,
   section 10.3): a response decided 100 epochs or more after its request
   can lower a session count that it did not raise (DR-42). The two-bit
   load period wraps as well, so a response delayed past 96 epochs can
   lower a current load (design review, section 2). Every reset, the reset
   pin and power-up included, loads the insert hold, so every session that
   is new in the first 100 epochs after it is held: no such pin moves by
   MOVE and no such entry is evicted in that time, 100 ms at the default
   epoch (DR-45). The engine and top-level benches clear that hold after
   the power-up initialization pass, in the RTL and the model in the same
   cycle, so that their other runs see counting entries from frame 0 as
   before. Only the runs about the hold keep it (known issue 60).
4. A re-pin of a busy session (after a port flap, for example), a lost
   response and a count overflow hold the session's entry for 100 epochs
   whatever RESP_TIMEOUT is: 100 ms at the default epoch and up to 134 s at
   the largest EPOCH_FRAMES (specification, section 5.1). While it is held,
   a request over the threshold spills and the pin does not move, so a
   session that loses a response about once every 100 epochs, or keeps more
   than 126 requests in flight, is held most of the time. This cost is
   accepted (DR-46), because a held session is still dispatched and no
   request is lost. A lost response is found and the count equals the
   requests in flight again within 3 RESP_TIMEOUT + 100 epochs and four
   sweeper passes (DR-43, `busy_lost_response`). No test measures the time
   a session is held.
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
7. The USB outputs (RD#, WR#, OE#, the data and their enables) leave output
   registers of their I/O cells, which take the next values of the port's
   flops on the same edge (I/O budget, section 5; design review DR-37), so
   their setup at the bridge no longer depends on the placement: 2.67 ns of
   margin on the assumed figures. Up to the release run of commit aa820af
   they left fabric flops, and that run missed the 2.67 ns route budget on
   seed 1 (4.23 ns). `make pack-top` checks that each is driven by an output
   register, and `make release-io` that no USB pad pin reaches fabric logic;
   in the release runs of commits ed63c0d and 5b88ea1 none did on any seed. The inputs
   pass DELAYG cells of 120 taps into I/O registers, whose hold margin of
   0.25 ns rests on an assumed tap spread of 25 %. The host port writes one
   byte every two cycles.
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
   The rate sent to each port is compared with its demand (the frames
   bound for it that entered the switch in the window) and must be 99 % of
   an ideal rate over windows of 1 ms or more (known issue 39). `egress_half_rate` (R3-2), with port 5 drained at about half rate
   by its partner, passes on seeds 1 to 3 with the seven at line rate and
   never paused (`runs/pause_isolation_1.md`). A held port stays marked
   until its queue empties, so its client is held off whenever the port is
   overloaded for that time, and a stall shorter than 1,024 cycles is not
   seen. `pause_holdoff_forward` holds port 3 at 1,518 bytes while port
   0's other frames, which cannot be steered, are forwarded to it: port 0
   is held off through its received pages and offers 82.2, 86.2 and 97.8
   %, the held queue reaches 312, 276 and 252 pages, and the other six
   offer 99.99 % or more and are never paused (seeds 1 to 3,
   `runs/pause_isolation_2.md`).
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
   (39, the SCLK_CENTERED preset), and `make release-io` reads every input
   delay tap (RGMII, DQ and USB) from the routed netlist of each seed and
   compares it with the pin plan (`scripts/tap_check.py`), seen to fail on
   one input at 38 taps and at none.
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
   (specification, section 19.6). `make sdram-clock-loss-pause-one` shows
   it (one record read shifted) and fails; the other directed cases of the
   returned clock's loss pass in `make sdram-clock-loss`, a CI step
   (`runs/sdram_clock_loss_2.md`).
23. The crossing check does not bound the LUT RAM read paths of the
   returned-clock command ring and return FIFO, the record FIFO and the
   engine FIFOs (design review R4-2), because nextpnr has no arc through
   LUT RAM.
24. A floorplan of the port slices does not place: the analytical placer
   stalls with the regions of `flow/floorplan.py`, and the static placer
   ignores them (`runs/floorplan_1.md`). The floorplan document gives the
   placer's own arrangement.
25. A step that `tests/suite.txt` lists as a known miss names its failing
   cases and their reasons in `tests/cases/known_misses.txt`, and
   `scripts/run_tests.py` reads the step's output and the cases' logs. The
   step is a known miss only when every case left its verdict, exactly the
   listed cases failed, and every error of each matches its reason, with no
   simulator error. Any other failure fails the suite, and so does a listed
   case that passes. With a source that does not compile added to each build, the
   engine, trace capture and buffer steps each fail with "no complete list
   of case verdicts". The release run judges each of its simulations the
   same way, one step per full-length run, and `build/release/steps.txt`
   gives such a step the verdict `known-miss` with its cases. The top-level
   runner fails any run whose log holds `%Error`, seen to fail on a
   stand-in binary that prints one before its PASS line. The reasons are
   patterns, so a listed case whose figures change (records lost, frames
   carried) still counts as its known miss. No reason accepts an outcome
   mismatch, and `make engine-tb-judge-selfcheck` (CI step
   engine-judge-check) runs the four table protocol cases against a miss
   table of its own: a planted MOVE expectation that the table lists is
   judged the known miss, and a further planted HIT expectation fails. On
   commit 6548b7b no step of the suite was a known miss: both cases of
   `top-tb-holdoff-cases` passed, and the step became a test. Since commit
   873f59f that step is a known miss again, with the short run of
   `pause_holdoff_mixed` on seed 1 as its listed case (known issue 42).
26. The top-level bench allowed no SDRAM command at a clock edge inside a
   `clk_sdram` reset, while the specification (section 19.7) lets the
   SDRAM receive up to three cycles of commands decided before the reset.
   With the host slices `sdram_reset` met that case, and the check now
   allows those three edges. Its access sweep around the end of a reset
   starts on one of three USB edges, and yet its fixed 4 ns steps passed
   over the first `clk_sys` cycle after the reset on seed 1 once the trace
   requests were registered (offsets −2 then 12 ns), which failed the run.
   When the steps miss that cycle, up to 24 further register accesses now
   aim at it from the nearest access after the reset (design review
   DR-32). The bench also checks the latency of every trace register
   access against the interface (17 or 18 cycles, 5 in reset, DR-33).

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
   On seed 2 of a run of the trace change alone `clk_sys` then made 119.37
   MHz, set by the host bridge's engine answer into the reply slice's enable
   (8.38 ns, 2.56 ns of it across 56 columns), and `rgmii_rxc[1]` missed at
   121.85 MHz. In the release 2.0 run no seed is set by either path (known
   issue 1). In runs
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
   attribute. `scripts/lane_check.py` counts each copy's flip-flops in the
   netlist of `make pack-top` (153 in 8 blocks), and `make
   lane-check-selfcheck` shows it failing on merged copies and on a netlist
   without the `mdio_master` copy. It counts flip-flops per source line, so
   two copies merged inside one block are not seen.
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
   `shell_io-tb` failed in 10 of 21 runs with random start values (for
   example "rd_valid high during reset" in `cdc_async_fifo_tb`), each
   because it checked at the first clock edge, before a reset low from time
   zero had acted; every flop involved has a reset. They now check from the
   edge after one in reset and run at random start values on seeds 1 to 3
   in CI, `cdc_async_fifo_tb` also with the RAM stage of the trace readout
   FIFO (`runs/top_tb_random_start_1.md`). The bench's reader never stalls for the 16 µs detection time, so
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

34. The engine and tracker grew by 8.0 % in LUT4 out of context (25,150
   against 23,285 on commit e4836d2), under the tenth of the statement of
   work, which counts its units in LUTs. In flip-flops they grew by 14.6 %
   (14,449 against 12,605) and in CCU2C by 16.5 % (1,645 against 1,412),
   over a tenth. The flip-flops are state that the specification requires:
   1,024 for the spill limits, 256 for the weights, 256 for the eight 32-bit
   QUOTA_REFUSED counters and 120 for the session counts. With the
   labelled counts of release 2.2 out-of-context synthesis gives 25,297
   LUT4 (8.6 %), 14,458 flip-flops (14.7 %) and 1,675 CCU2C (18.6 %) on
   commit 04a8d6d, not placed or routed. The LUT4 figure
   moves with the mapping: two functionally equal versions of the RTL gave
   23,964 and 25,150 LUT4 (`runs/engine_ooc_9.md`).
35. The insert hold is one counter for the whole table (specification,
   section 5.2). Every uncorrectable row read and every reset holds each
   new session inserted in the next 100 epochs, so that a request still in
   flight to a lost entry is never counted by a new one
   (`murphi_lost_row_in_flight`, `murphi_reset_in_flight`,
   `engine_pin_reset_in_flight`). A row with a hard fault, read
   uncorrectable on every sweeper pass, keeps every new session held, and
   held entries are not evicted for 100 epochs, so under churn the table
   fills and inserts fail sooner. This cost is accepted (DR-47), and no run
   or test repeats an uncorrectable row. The dispatch marks (specification,
   section 8.7) are 1,024 words shared by the keys whose way 0 rows agree in
   bits 9:0. A port refused by its quota at a high rate of new sessions, or
   a full table failing inserts, can mark most words, and then most new
   sessions of every port are held for 100 epochs and not evicted, which
   fills the table further. No run measures this, and the marks of the
   quota and fill scenarios are not counted (DR-51).
36. A row lost to an uncorrectable error stays counted in SESSIONS of its
   port until the next initialization pass, so the port can be refused a new
   session below its quota (specification, section 13.4). `quota_double_error`
   shows five such refusals on every seed and the count restored by an
   engine reset.
37. `weighted_share` draws its keys and draw seed from the run seed and
   shows the ±10 % tolerance at two levels, Λ = 29.07 and 21.81 per unit of
   weight (the weight-1 group +3.4 to +4.3 % and +1.8 to +5.8 % of share,
   seeds 1 to 3, CI and full length); the level itself does not change with
   the seed. `weights_quota` sets IDLE_LIMIT 1, so evictions free quota at
   the top level (109 to 126 at short length, 1,143 to 1,159 at full
   length), and checks the shares of new sessions of weights 1 and 2 within
   +1.6 and −0.8 % at a level of 37.6, seeds 1 to 3; the eviction check at
   short length rests on 1 to 10 new sessions a port. The port-clear term of
   the candidates' next-state loads is reached by `engine_port_clear_candidate`
   and, as a planted fault that removes it shows, by `zero_workers`, where
   the release 2.0 record said no run reached it. Verilator 5.046 gives no
   line count to an `if` or `else` branch whose body is a `return` in a
   function, so those lines read as missed in the line coverage
   (`load_tracker` 541 to 544, `two_choice` 46 to 49) (`runs/engine_tb_5.md`).
38. Trace capture alone missed 166 MHz on `clk_sys` on seed 3 by 0.03 ns,
   on the read of the readout FIFO's block RAM. A register stage now
   follows the block RAM, and with the registered host side of
   `trace_link` (commit bec9f01) trace capture makes 180.60, 187.13 and
   170.44 MHz on `clk_sys` and 144.53 MHz or more on `clk_sdram` on seeds 1
   to 3 (`runs/trace_ooc_5.md`). The block RAM read without its output
   register (4.26 ns) still sets every seed, with 0.16 ns to spare on seed
   3. The TRACE_READ wait for an empty slice is
   reached in the trace capture testbench (`read_behind_slice`, 63 cycles),
   not at the top level, because the host port cannot send a command while
   a reply is under way.
39. A port stall shorter than 1,024 cycles is not marked held, and the mark
   is cleared only when the port's queue empties. The rate sent to a port
   follows its demand: every rate window gives each port's demand, an ideal
   rate (the demand sent in arrival order at line rate after the switch's
   least latency) and the rate sent, and over windows of 1 ms or more a
   port sent under 99 % of its ideal fails the run, at every size. At full
   length `line_rate_1518` sends 98.87 % of line rate against an ideal of
   98.35 to 100.00 %, every port 0.30 % under its ideal, so about 0.8 % of
   the shortfall is the traffic and 0.3 % the switch. Over windows under 1
   ms ports are sent up to 1.4 % (1,518 bytes) and 3.8 % (mixed sizes) under
   the ideal, because some frames leave later than the least latency, and
   the cause was not found, so those rates are printed only
   (`runs/pause_isolation_2.md`).
40. The release 1 comparison of the model (`make model-test`) and the digest
   generator (`make engine-tb-digests`) take commit e4836d2 from the
   repository history, so they fail plainly in a shallow clone. In
   `make engine-tb-mutants` the model faults run against a stand-in engine
   whose timing changes every release 1 stream, so those runs only print
   their digests, and `weighted_share`, `collide` and
   `case:murphi_insert_fail_pin` reached the 1,200 s time-out there.
   The table protocol of release 2.2 changes the streams of the runs listed
   in `tests/cases/release1_changed.txt`, so for those runs the comparison
   checks only that they differ, each for its stated reason, and the
   random-traffic comparison of the model checks only that the first
   difference is one that the protocol makes. A fault that changes such a
   run further is caught only by the agreement of the engine with the model
   of this release.
41. The Murphi message model is cut down to stay under five minutes a run
   (protocol models document, sections 2.2, 2.4 and 2.5). `table_quota`
   runs without the sweeper and time, so it leaves out evictions,
   rotations, releases and the end of the insert hold, and it also leaves
   out links, configuration and host operations, requests from a port
   other than their key's and INSERT_FAIL. `table_links` runs with two
   generations. The ageing runs take either a second key or a second
   request. Every age moves one level at once, and the hold of 100 epochs is
   the level three response timeouts past the response timeout. The reset runs leave out
   the generation advance of a single soft reset. A held entry reaching the
   rotation row (DR-44) has no planted variant. Two larger quota sizes were
   stopped undecided.
42. `pause_holdoff_mixed` fails on some seeds with an open failure of
   isolation: a port is held off through its received pages, which wait in
   the queues of ports asked above their line rate. At mixed sizes a
   response is sized apart from its request, so the demand on an egress
   port wanders about its line rate (99.9 to 110.2 % over the window); a
   port asked for more than its line rate is held off by its own egress
   queue, which the specification (section 17.2) states as intended, and
   the check allows an XOFF only from the port's own egress queue at a
   window demand above its line rate. With the present bench, seed 1 holds
   off ports 4 and 5 once each through their received pages, at short and
   full length and in the coverage build, and seed 2 at full length holds
   off port 2 by its own egress queue at a window demand of 98.79 %
   (release runs 17 to 19); seed 3 and seeds 8 and 10 pass. A sweep of 40
   seeds on an earlier stimulus failed on 5 of them
   (`runs/pause_isolation_2.md`); it was not repeated on the present
   stimulus. CI step top-tb-holdoff-cases lists the short run of seed 1 as
   its known miss, and the release run lists its steps top-full-seed1,
   top-full-seed2 and top-coverage, each a known miss only when
   `pause_holdoff_mixed` alone fails in it for the reason given in
   `tests/cases/known_misses.txt`. No RTL was changed for it.
43. In the release run of release 2.1 (run 15), `engine-full-seed2` and
   `engine-coverage-runs` were judged as known misses only after two fixes
   to how they are judged (commits 2cbf3c9 and 1acda29), and that release
   was not run again after the fixes. `tests/cases/known_misses.txt` lists
   no engine case now, so every engine step of a release run must pass.
44. The host tool's board transport (pyftdi in synchronous FIFO mode, the
   link drop through the bridge's reset mode) has never run, because the
   machines that run the checks have no bridge, and pyftdi is not installed
   there. Its 1 s reply time-out, its 2 s wait limit and the 10 ms reset
   that must outlast the switch's USB clock monitor are not measured.
45. The host protocol carries no check code on commands. A byte lost on the
   way to the switch can merge two commands into one that is executed, a
   write whose reply times out may or may not have taken effect, and status
   3 does not tell a stopped engine from an engine access that timed out.
   The tool resynchronizes with a link drop and a SCRATCH probe, never
   repeats a write, and reads STATUS bit 9 to tell the two causes of status
   3 apart (specification, section 21.5). Every command of the tool's
   resynchronization overwrites SCRATCH.
46. Runs of the top-level bench in socket mode are not reproducible cycle
   for cycle, because the tool's bytes enter the bridge model at whichever
   poll finds them. The bench's counter-read check (DR-22) counts the events
   at the counter bank's own event registers, so the counting on the MAC
   side is checked only by the end-of-run reconcile after each session.
   Fill records are never decoded end to end, because a readout fails at the
   first one, as it must, and the model's trace stream holds no gap or fill
   records, so the decoder tests type those in from the trace record
   format. The simulated switch runs at about 19 µs of simulated time a
   second, so the tool's simulation time-outs are 120 s a reply.
47. With random start values the USB bridge model reports WR# and OE# low at
   its first `clk_usb` edge on seeds 10, 28 and 29 of `line_rate_64`: the
   flops that drive them are preset by a reset that acts only at that edge,
   and configuration sets them high on the device. No seed of the CI or
   release lists meets it, and the model is not changed. Before the SDRAM
   controller's reset acts, the SDRAM pins rely on configuration: the GSR
   values of their I/O registers and a cleared run synchronizer (clock and
   reset plan, section 3.6), which the simulation models with initial
   values. That a flop with no reset powers up at its REGSET value was not
   checked in a bitstream. Random start values depend on the seed alone, so
   each seed tests one start state.
48. The receive stream leaves each port slice through a register slice in
   `mac_counters`, one cycle later than before, and a frame counts as begun
   once its first word has entered that slice (clock and reset plan, section
   3.4). No test targets the difference. A reset copy's inverter LUT is not
   kept near its loads: in full-device run 17 one was placed 58 rows from
   its copy (7.82 ns).

49. Since commit bec9f01 the room flag of `trace_link`'s record slice feeds
   only the simulation check of every take, because fill records are taken
   by the same registered take as FIFO words. The planted row
   `slice_room_promised`, which kept that flag high after a load, then
   passed the trace capture bench, as a fault in a check's own reference
   must; it was taken out of `tb/trace/sdram_tb_bugs.txt` with the reason
   written there. `take_ahead_of_room` still plants a take without room,
   and the new rows `fill_not_taken` and `rest_skipped` (top-level table)
   plant faults in the fill take and the two rest cycles after an answer.
   `fill_not_taken` is caught. `rest_skipped` is not caught: on the RTL of
   commit aa820af `trace_readout` passes with it, and so do
   `trace_readout_cut`, `sdram_reset`, `trace_overflow` and `trace_rate_64`
   run by hand on the same faulty build. Without the rest a request still
   held by its requester can be taken a second time; whether that happens
   and why no check sees it was not looked into, and the row stays in the
   table as a miss.
50. In one full-device run of a work tree before commit 7cbf53a, seed 1
   missed `clk_sys` at 85.84 MHz on port 0's receive FIFO: the Gray to
   binary conversion of its write pointer, six LUTs in a chain, was placed
   alternately at two sites 16 rows apart (11.65 ns, `runs/release_run_9.md`,
   section 5). No other run showed it, and the conversion was not changed.
51. `mixed_sizes` failed in the coverage build of the release run of
   commit 6565c5f (`top-coverage`): at short length on seed 1 the clients
   were counted at 2.336 of 2.356 Mpps. The plain build fails the same draw,
   and its clients were on the wire for 100.00 % of the window and never
   paused: a frame count over a 280 µs window of mixed sizes is off by up
   to a large frame per port at each end. The line-rate scenarios now judge
   the clients' wire time in the window, as the hold-off checks do (design
   review DR-36), and pass on this draw; a copy whose clients pace their
   frames at the 40 % rate setting fails `mixed_sizes` at 88.61 %.
52. The clients' rate setting of the top-level bench (`rate_percent`) adds
   an idle time after each frame is queued, and the PHY model keeps up to
   three frames queued, so a setting below 100 % lowers the wire rate only
   where the idle time is long against a frame: at the 40 % setting
   `line_rate_64` was still on the wire for 99.91 % of the window, and for
   mixed sizes the idle time is reckoned from a size of zero. Every
   scenario that holds a client below line rate was not checked against
   this; the setting was not changed.

53. The engine and receive resets are asserted on an edge of the clock of
   their consumers, but nextpnr does not time the step from an asynchronous
   clear to a flop's output, and the `clk_sys` sides of the RX and
   operation FIFOs take two such steps after a `clk_sys` edge. `rx_open`
   and `rst_engine_sys_n` clear the port slices and the engine crossing
   asynchronously, so their release depends on the placement and is bounded
   only where the crossing check bounds the arrival at a reset
   synchronizer. The reset use check accepts every use of a reset asserted
   on the consumer's own clock (1,395 on release 2.1, `runs/reset_use_1.md`),
   and no check bounds their delay through the clears.
54. Apart from the engine and receive crossings, whose `clk_sys` sides close
   first, the far side of a reset bridge keeps accepting for up to three or
   four of its own edges after the other side's reset, and the words taken
   then are flushed. This applies to the USB FIFOs, the trace link and a
   `clk_sys` reset seen at the engine side, and the FIFO and handshake unit
   benches allow the far side four edges to close. The bridge relies on
   every reset of a side lasting at least two edges of its own clock, which
   every reset of the design does and nothing enforces (clock and reset
   plan, section 5.2).
55. The engine's reset mark must reach `switch_core` after
   `engine_reset_seen`, at which `switch_core` counts the frames that it had
   handed to the engine crossing. Only a simulation check in `switch_core`
   asserts that order.
   Two engine resets before the first mark arrives can drain too many
   frames and drop frames whose decisions still come, which no test tries.
   The drain counter depends on the decision pops, which adds logic to that
   path. `engine_reset_trace` cannot place the reset from the host port, so
   it repeats the arm and the reset until a reset lands in the engine cycle
   after a decision (at most 12 tries, 1 to 4 on seeds 1 to 4) and fails if
   none does.
56. The reset use check (clock and reset plan, section 5.6) recognizes the
   first stage of a synchronizer by the name `sync_meta_q` alone. It judges
   registers without a reset (12,808 on release 2.1) only through the flags
   that qualify them. It reads a gate netlist of its own and not the mapped
   `synth-top` netlist, whose cell types it does not model. It takes the
   RST input of IDDRX1F and ODDRX1F as asynchronous, and it counts every
   gate input as a dependency, so a masked path can be reported.
57. SWITCH_MAC_HI and _LO are written one at a time, so between the two
   writes a port compares received PAUSE frames against a mix of the old
   and new address, as the transmit source address already does. A MAC
   control frame with an unsupported opcode counts in RX_FRAMES, RX_BYTES,
   RX_OTHER and DROP_NOT_RPC, because the switch has no counter of
   unsupported opcodes, so a host cannot tell a PFC frame from an other
   frame that the port's setting dropped. The figures of specification
   section 17.2 (a new address applies 1 µs after its write, and a PAUSE to
   it may be missed within 0.2 µs of a reset) are not checked by a test,
   and `mac_control` watches the hold for its first 100 µs of 33.5 ms. Each
   port adds about 67 LUT4 in `mac_rx` and about 100 flip-flops in its
   SWITCH_MAC handshake for the own-address match.
58. The top-level bench cannot provoke an engine access that times out, so
   the count of a real time-out in HOST_TIMEOUTS is checked in
   `host_port_tb` alone. A table location with bit 13 set (0x23BB, for
   example) is accepted by the host port and traced with bit 13 kept, as
   the specification states, and no test covers it. The engine bench's
   release 1 trace digest clears bits 15:13 of table write records before
   hashing, and those bits are checked against the model and, by the
   config-record check, against the written location.
59. A host table write or delete lets the requests of the entries it
   replaces or deletes go without a hold, so the host must write an entry
   of a session with responses due as held (pin epoch 0), and must not
   delete one while its responses are due (specification, section 10.3).
   The host tool refuses a table write with a current count of 127. The
   host cannot see the dispatch marks, so a host write of a counting entry
   (pin epoch above 0) for a session with a QUOTA or INSERT_FAIL request in
   flight lets that request's pin move, as the rule above states for every
   request due. A hold at a count overflow is counted in no counter and is
   seen only as pin epoch 0 in the request's trace record (DR-52).
60. The engine and top-level benches clear the insert hold that the
   power-up reset loads, once, after the initialization pass: in the model
   through `em_clear_insert_hold` and in the RTL by forcing `insert_hold_q`
   of `dispatch_engine` to 0 over one edge. Every other run therefore
   starts with counting entries, as before the reset pin loaded the hold,
   and the power-up hold itself is run only by `held:mixed` and
   `held:collide` (the engine scenarios with the hold kept), by the reset
   pin cases `engine_pin_reset_in_flight` and `pin_reset_in_flight`, by
   the netlist smoke test and by the Icarus run, which force nothing. The
   short `held:` runs of CI end before the hold's 100 epochs, so only their
   full-length runs reach its release, and `held:collide` has no failed
   insert on seed 1. The RTL clear relies on Verilator's `release` of a
   flop, which keeps what the edge computed from the forced 0, where the
   standard keeps the forced value until the next assignment.
61. Neither Murphi model checks the forwarding of a dispatch mark: the
   message model decides atomically, and the pipeline model has no marks.
   The mark of the packet decision before is forwarded in the RTL from a
   copy of the last mark. The engine cases `engine_mark_forward` and
   `engine_mark_forward_quota` issue a failed insert or a QUOTA dispatch and
   a new session of the same mark in consecutive frames, and check that
   timing. The planted fault `mark_forward` of the engine table (forwarding
   off) fails both and no other run of the CI list. Only
   `engine_mark_forward_quota` runs the epoch serial past 100 first, so only
   it catches `mark_forward_serial` (the forwarded serial replaced by 0).
62. The message model checks INSERT_FAIL only without the sweeper and
   time, so never with a mark or hold that runs out (`table_insert_pin`
   with the sweeper did not finish in 300 s, more than 30 million states),
   and QUOTA with the sweeper only for one key (two keys, more than 110
   million states).
63. `make engine-smoke` (`tb/engine_smoke/engine_smoke_tb.sv`) no longer
   builds: it writes an entry field `count` that the labelled counts
   replaced. The target is in neither CI nor the release run, and the
   engine bench runs the engine against the model in its place.
64. `make engine-tb-release1-build`, and with it `engine-tb-digests`, does
   not build: the bench names `COUNT_LIMIT`, which the package of release
   1.0 lacks. The release 1 digests in `tests/cases/release1_digests.txt`
   can therefore not be made again, and the bench's guards for the release
   1 engine are not compiled.
65. The top-level scenarios `pin_reset_in_flight` and `quota_pin_hold` are
   not in the random-start list of CI (top-tb-random) or in the stimulus
   digest check.

## Rule Changes

The protocol models found that the first rules let a failed insert's
response, or a response racing a lost-count clear, take a session count to
zero with a request in flight. The pin epoch rules of the specification
(sections 5.1, 8.4, 10.2) close both, and the model, the RTL and the
testbench were changed together. In release 2.2 two labelled counts, which
the sweeper rotates, and holds of 100 epochs replace the single count with
an advancing pin epoch, which came round after three pin changes and kept a
lost response of a busy session counted. The message model checks the new
rules, and the rules it took are given in section 20 of the specification.
Its pin check then took every request in flight, and with two workers it
found that a request dispatched without an entry (QUOTA, INSERT_FAIL) let a
later entry of its key move its pin, and that the reset pin let a response
from before it be counted. The dispatch marks and the insert hold loaded by
the pin (specification, sections 5.2 and 8.7) close both, and the model
passes with them (`runs/pin_move_mend_1.md`).
