# Engine Testbench Run 1: RTL Against the Model

## 1. Setup

The engine testbench was run with `make engine-tb-short` (seed 1) on the
first complete engine RTL and the reference model. The harness holds the USB
bridge model, usb_fifo_port, host_bridge, register_file, engine_link and
dispatch_engine with the behavioral wrappers, and two-flop synchronizers for
the port levels. The clocks run at 50, 125 and 60 MHz, each drifting by a
random walk of up to 300 ppm, so their phases sweep through every offset.
The model is called once per clk_engine cycle with the inputs that the RTL
samples at that edge, the host requests included as engine_link presents
them.

op_ready, hreq_ready and running are compared in every cycle, and the
decision, host response and trace streams in order, field by field. The SRAM
rows of both ways and the stash are audited against the model at checkpoints
and at the end. The model's own decisions are checked against the rules of
sections 8 and 9 of the specification (entry before and after each decision,
outcome, tag, egress), and a ledger of the requests held at the workers
checks that no pin moves and no session is lost while requests are in
flight, and that no response is counted at a count of zero.

## 2. Result

The RTL and the model agreed on every compared item in every scenario. The
RTL emits decisions and trace records 2 cycles after the model's decision
cycle and host responses 5 cycles after it, constant over every run. The
scenarios and their sizes are given in the following table.

| scenario                           |    cycles | decisions | result |
|------------------------------------|-----------|-----------|--------|
| insert_storm                       |    69,551 |    14,440 | pass   |
| trickle_inserts                    |    23,472 |     2,424 | pass   |
| evict_race                         |   100,039 |    12,760 | pass   |
| overload_spill                     |    38,391 |     6,244 | pass   |
| responses_held                     |    30,279 |     4,414 | pass   |
| link_flap_short (0.5 ms)           |    53,384 |    10,212 | pass   |
| link_flap_long (2 ms)              |   128,255 |    28,956 | pass   |
| one_worker                         |    40,387 |     5,124 | pass   |
| zero_workers                       |    40,471 |     4,355 | pass   |
| hot_session                        |   178,148 |    37,366 | pass   |
| seed_write                         |    43,910 |     6,105 | pass   |
| slow_responses                     |   121,039 |     5,570 | pass   |
| collide                            |   174,780 |    32,104 | pass   |
| mixed                              |   274,348 |    60,166 | pass   |
| secded_single                      |    50,751 |     9,342 | pass   |
| secded_double                      |    50,815 |     9,300 | pass   |
| host_table                         |    31,440 |     5,028 | pass   |
| engine_reset                       |    73,721 |     7,459 | pass   |
| host_reset                         |    39,975 |     7,074 | pass   |
| stalls                             |    29,599 |     3,010 | pass   |
| case:engine_order                  |    10,763 |        11 | pass   |
| case:engine_outcomes               |    12,408 |        14 | pass   |
| case:engine_mover                  |    11,543 |        16 | pass   |
| case:engine_stash_full             |    12,503 |        44 | pass   |
| case:murphi_mask_after_port_down   |    11,127 |        10 | pass   |
| case:murphi_insert_fail_pin        |    91,323 |        26 | fail   |
| case:murphi_late_response_reinsert |   131,203 |         6 | fail   |
| case:murphi_lost_clear_late        |    91,267 |         6 | fail   |
| case:murphi_pin_wrap_disable       |    15,163 |        12 | fail   |
| case:murphi_pin_wrap_repin         |    14,995 |        14 | fail   |

The five failing cases are the protocol model's counterexamples replayed as
directed tests. In each of them the RTL and the model agree on every
decision, and the testbench's invariants fail, so each is a fault of the
specified semantics, not of either implementation. murphi_pin_wrap_disable
is the exception: it misses only its own expectations (HIT where it expects
REPIN), because the script assumes which of the two enabled workers the first
draw picks, so the case does not reach its counterexample yet. The lines
reported were:

```
murphi_insert_fail_pin:  response of a failed insert counted against the session's later entry
                         {v1 key 6258cbe87de9e289 w0 g0 c6 pe0 n1 age 19}
                         pin moved with 1 requests in flight (lost pin), request key 6258cbe87de9e289, outcome 5
murphi_lost_clear_late:  pin moved with 1 requests in flight (lost pin), request key 6258cbe07c1ff081, outcome 5
murphi_late_response_reinsert: pin moved with 1 requests in flight (lost pin), request key 6258cbe07c1ff081, outcome 5
murphi_pin_wrap_repin:   pin moved with 1 requests in flight (lost pin), request key 6258cbe07c1ff081, outcome 5
murphi_pin_wrap_disable: outcome HIT, expected REPIN, request key 6258cbe07c1ff081 handle 1
```

The same fault as murphi_insert_fail_pin appeared on its own in the first
version of the collide scenario, which overfilled the stash: the response to
a request whose insert failed carries pin epoch 0 and is counted against a
later insert of the same session. The collide scenario was then sized so
that its inserts do not fail, and the fault is left to the directed case.

## 3. Planted Faults

Each kind of check was seen to fail on a planted fault. `tb/engine/mutant_check.sh` copies the sources, applies one edit and
runs the named scenarios. Faults in the model are run against a stand-in
engine that runs the same faulty model (tb/engine/model_engine.sv), so only
the testbench's own rules can catch them. The faults and the first error
reported are given in the following table.

| fault                                        | caught by                | first error                                 |
|----------------------------------------------|--------------------------|---------------------------------------------|
| forwarding of the decision at issue + 4 off  | collide                  | trace mismatch, outcome 2/0                 |
| forwarding of the decision at issue + 6 off  | collide                  | host response mismatch, rdata               |
| stash busy marks ignored                     | insert_storm, stash case | stash slot 1 differs at the audit           |
| spill draw keeps the pinned worker           | overload_spill           | decision mismatch, egress and tag worker    |
| response decrements a count of zero          | slow_responses           | way 0 row 445 differs at the audit          |
| pin moves with a count above zero (RTL)      | overload_spill           | trace mismatch, outcome 5/4                 |
| RD# asserted without OE# (host port)         | host_table               | usb_bridge_model: RD# low with OE# high     |
| pin moves with a count above zero (model)    | overload_spill           | pin moved with count 3                      |
| response decrements a count of zero (model)  | slow_responses           | entry count 16383 after a counted response  |

The forwarding fault at issue + 4 was missed by every scenario until the
collide scenario was added, and both forwarding faults are caught by collide
alone. A row written by a
decision four cycles ahead and by none after it occurs only when the
operations of a frame meet on one row with bubbles between them, which
random sessions spread over 8,192 rows almost never do. The planted-fault
run is `make engine-tb-mutants`.

## 4. Line Coverage

`make engine-tb-coverage` reports 96.1 % of the 1,599 lines of rtl/ that the
harness compiles (every file of rtl/engine, rtl/host, rtl/common and the
behavioral wrappers). secded_encode and secded_decode show 0 % because their
only counted lines are inside the constant function that builds the check
masks at elaboration, which never runs during simulation. register_file
misses the per-port counter reads, the cfg bus and the global register
writes other than SOFT_RESET, and host_bridge misses the length errors of
register commands and the trace readout, none of which this harness drives.

## 5. Not Checked

The shell (MACs, packet buffer, switch_core) is not in this harness, so the
port levels are driven directly in clk_sys and the clk_sys reset is not
reported to the engine as every port going down. The trace readout command is
not exercised. A host access accepted in the first cycle of frame 0 cannot be
forced, because engine_link refuses every access that reaches it before the
engine runs. The engine reset scenario therefore has one access arrive during
the initialization pass (refused with status 3) and one right after frame 0.
