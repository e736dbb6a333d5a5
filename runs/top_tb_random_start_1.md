# Top-Level Testbench Run 1: One Stimulus per Seed and Random Start Values

## 1. Setup

The top-level testbench was run in Verilator 5.046 through
`tb/top/run_top_tb.py` at short length, one to three runs side by side on a
host shared with other jobs. "Before" is the testbench of commit 36ab2eb
with only a digest of the frames handed to the PHYs added, "after" is the
testbench of this change. Every run now prints a stimulus digest: a hash of
every random draw of every stream and of every frame handed to each PHY,
with the draw and frame counts. Random start values are given by
`+verilator+rand+reset+2 +verilator+seed+N` with N equal to the run seed.
The build option `--x-initial unique` is Verilator's default, and the
generated model of a small test module was byte for byte the same with and
without it, so one build serves the zero and the random start values.

The engine's simulation assertions in `load_tracker`, `dispatch_engine`
and `engine_regs` are not gated by a reset and fire in the first engine
cycle with random start values (section 3). The random-start runs below
therefore used a copy of the RTL in which only those three `always` blocks
wait for an edge with the engine reset low. It differed from this change
in those blocks and in one comment only. The plain and coverage binaries
were built before the `mac_counters` change of section 3 and that comment.

## 2. Stimulus

Every random value of the testbench came from the one `$urandom` generator
of the Verilator model: the oscillator drift, each PHY's offset and drift
walk, each client's sizes, kinds and sessions, each worker's answer delay
and sizes, and the host scenarios' choices. Frame identifiers and session
keys came from counters shared by the eight ports, and the key seed was
taken at time zero, where the run seed may not yet have been read. Each
PHY's client and receiver wakes every 200 ns while it waits, so several
processes draw in one time step, in the order the scheduler runs them. That
order differs between the plain and the coverage build.

Each source now draws from a generator of its own (a SplitMix64 step),
seeded from the run seed and the stream number: the oscillator, the PHY of
each port (its offset, and the seed of the drift walk inside the PHY model),
the client of each port, the worker answers of each port, and the host
scenarios. Identifiers and keys are numbered per port, and the key seed is
taken when the sessions are filled. `tb/top/stimulus_check.py` compares the
digest lines of the same scenarios in several log directories.

The digests of seed 1 are given in the following table.

| scenario              | build        | before                     | after                      |
|-----------------------|--------------|----------------------------|----------------------------|
| `line_rate_64`        | plain        | 63d6f25448c6000a, pass     | 4cf43d649b0c04f3, pass     |
| `line_rate_64`        | coverage     | f34ba15f51bff61f, pass     | 4cf43d649b0c04f3, pass     |
| `line_rate_64`        | random start | 63d6f25448c6000a, fail     | 4cf43d649b0c04f3, pass     |
| `pause_holdoff_mixed` | plain        | ddeafb780830c07b, pass     | 0f8ab6b0c02645e4, pass     |
| `pause_holdoff_mixed` | coverage     | bfbdc2d29b7212e5, fail     | 0f8ab6b0c02645e4, pass     |
| `pause_holdoff_mixed` | random start | not run                    | 0f8ab6b0c02645e4, pass     |

Before, the coverage build queued 4,848 frames in `pause_holdoff_mixed`
against 5,086 in the plain build, and failed as in the known issues:

```
2997190000 port 0 during the hold-off: offered 90.41 %, delivered 99.39 % of line rate, paused 10 times for 165.0 us
```

After the change the three builds gave equal digests for `line_rate_64`,
`errored`, `trace_readout_cut`, `weights_quota` and `pause_holdoff_mixed`
(5 equal, 0 failed), and the plain and random-start runs of all sixteen
scenarios of the short list gave equal digests (16 equal, 0 failed). The
new stimulus of `pause_holdoff_mixed` passes in all three builds, with
port 0 offering 100.00 % and never paused, so the failing draw of the known
issues is not reproduced by it. The cause of that failure was not looked
for here.

The comparison was made with the runner and `stimulus_check.py` on the
binaries of this change, the same commands that `make top-tb-stimulus` and
`make top-tb-random-start` run; the make targets themselves were only
expanded with `make -n`. The check was seen to fail on a log with no digest
line (an old log: "0 digest lines") and on logs of two seeds
(`line_rate_64`, seed 1 against seed 2: 4cf43d649b0c04f3 against
1345fa2ec86d44a6).

## 3. Random Start Values

Every unit bench of `shell_io-tb` was run with random start values. Before
the change they failed at their first clock edges:

```
ERROR: rd_valid high during reset                    (cdc_async_fifo_tb, seed 1)
ERROR: wr_level 2392 above depth                     (fifo 11/1, seed 1)
ERROR at 0: sys copies 101, root 0 after 000         (clock_reset_tb, seed 4)
ERROR at 4292000: one engine_reset_seen pulse        (clock_reset_tb, seed 1)
```

The resets of these benches are low from time zero, which a two-state
simulator does not see as a falling edge, so a flop on an asynchronous reset
keeps its random start value until the first edge of its clock, and a reset
chain clears one stage per edge. Every flop involved has a reset. The
benches sampled at that first edge, and their own scoreboards took a word,
a sequence step or an epoch from it. They now watch each side from its
second edge (`cdc_async_fifo_tb`, `cdc_handshake_tb`) and from the eighth
`clk_sys` edge (`clock_reset_tb`). No RTL was changed for them.

| bench                        | seeds | failed before | failed after |
|------------------------------|-------|---------------|--------------|
| `cdc_async_fifo_tb` (3 sizes) | 1–3   | 7 of 9        | 0 of 9       |
| `cdc_async_fifo_tb` (3 sizes) | 1–10  | not run       | 0 of 30      |
| `cdc_handshake_tb`           | 1–3   | 1 of 3        | 0 of 3       |
| `cdc_handshake_tb`           | 1–10  | not run       | 0 of 10      |
| `clock_reset_tb`             | 1–5   | 4 of 5        | 0 of 5       |
| `clock_reset_tb`             | 1–10  | not run       | 0 of 10      |
| `sync_reset_tb`              | 1–5   | 0 of 5        | 0 of 5       |
| `mac_port_tb`                | 1–3   | 0 of 3        | 0 of 3       |

At the top level every random-start run on seed 1, with the testbench of
commit 36ab2eb and with this testbench before its reset fixes, failed in the
first engine cycle:

```
[252000] %Error: load_tracker.sv:570: ... candidate loads 25332 41625 taken early, 36437 36437 in the decision cycle
  252000 ERROR: decision without an operation: handle 287 kind 1 action 1 cause 1 egress 0 tag 9479
  252000 ERROR: port 2 ran out of bytes inside a frame
1320190000 ERROR: port 5: 3 frames from the switch with bad framing or FCS, last: port 5 frame of 2 wire bytes ...
```

The probe compared the engine while its resets still read high from their
start values, and the underrun check and the PHYs took the pins before the
reset had acted. The fragments of one or two bytes come from the transmit
pad registers, which have no reset (clock and reset plan, section 3.6). The
probe now starts at the edge after one with both engine resets low, the
underrun check at the release of the reset pin, and PHY errors before that
release are excused. The checks of `load_tracker.sv` (lines 567 to 578)
fired. Those of `dispatch_engine.sv` (1968 to 1973) and `engine_regs.sv`
(183 to 189) have the same form and were gated in the copy as well. None
of them waits for a reset, and they are left to the engine.

On seed 2, three more checks fired in the first cycles, each on a flop that
has a reset but had not yet seen an edge of it:

```
[252000] %Error: mac_counters.sv:251: ... clock loss cut with a dropped frame 0 or a lone status word 1
[252000] %Error: trace_link.sv:412: ... owed flags 0 1 with 6194023 records owed
[277600] %Error: sdram_model.sv:133: ... VIOLATION init: ACTIVE after 1 NOP cycles with CKE high, 10000 needed (cycle 2, 277600)
```

The check of `mac_counters` now waits for an edge in reset, as the engine
checks do in the copy. The check of `trace_link` waits on a flop with an
asynchronous reset, which keeps its start value until its first edge, and
the SDRAM model judges the pins from the first `clk_sdram` edge, while the
SDRAM pad registers are cleared only by their first edge with the reset
high. Both are outside the shell and are reported, not changed.

The results of the short list with random start values, on the copy with
the engine checks gated, are given in the following table.

| seed | passed | failed | errors of the failed runs                                  |
|------|--------|--------|------------------------------------------------------------|
| 1    | 16     | 0      | none                                                       |
| 2    | 0      | 16     | `mac_counters`, `trace_link`, SDRAM model init, at 252 and 277.6 ns only |
| 3    | 16     | 0      | none                                                       |

Seed 2 was run before the `mac_counters` change, except its last
scenario. That run (`weights_quota`) and reruns of `line_rate_64` and `sys_reset` after the
change show only the `trace_link` and SDRAM model errors. On seeds 2 and 3
the random-start and plain runs of `weights_quota` gave equal digests. No
run failed after the reset had acted.

## 4. Sessions Evicted and Shares by Weight

`weights_quota` now sets the shortest epoch (1,024 frames, 82 µs) and an
idle limit of one epoch, so the sweeper evicts idle sessions within the run.
A port whose quota is never raised (2, 6 and 7) can take a new session after
a refusal only once an eviction has brought SESSIONS below the quota, and
the scenario requires at least one such session and one eviction.

The run then ends with a window for the share rule of the specification
(section 9.6), in the case its derivation covers: two workers per port
enabled, of weight 1 and 2 (*n* = 16, *W* = 24, largest share 2/24 against
2/16), every request a new session and every answer after 150 µs. About
5.9 M requests/s then hold about 890 in flight, 37 per unit of weight, where
the band of a weight 1 worker, 1 + 16/48, is 3.6 % of the level. The loads
are sampled from the model every 2 µs over 300 µs (short) or 1,500 µs
(full), and the new sessions (NEW, NEW_STASH, INSERT_FAIL and QUOTA) are
counted from the model's trace stream, whose every record equals the RTL's.

| length | seed | evictions | new sessions after a refusal (ports 2, 6, 7) | level | weight 1 share | weight 2 share | result |
|--------|------|-----------|----------------------------------------------|-------|----------------|----------------|--------|
| short  | 1    | 117       | 5, 1, 10                                     | 37.56 | +1.6 %         | −0.8 %         | pass   |
| short  | 2    | 109       | 1, 0, 9                                      | 37.58 | +0.5 %         | −0.3 %         | pass   |
| short  | 3    | 126       | 1, 0, 10                                     | 37.56 | +1.1 %         | −0.5 %         | pass   |
| full   | 1    | 1,159     | 32, 37, 77                                   | 37.80 | +1.3 %         | −0.7 %         | pass   |
| full   | 2    | 1,144     | 25, 37, 84                                   | 37.76 | +1.4 %         | −0.7 %         | pass   |
| full   | 3    | 1,143     | 32, 35, 82                                   | 37.83 | +1.4 %         | −0.7 %         | pass   |

Every frame was forwarded in every run (6,116 to 6,118 short, 33,528 to
33,542 full) at 11.905 to 11.907 Mpps. The short run takes 140 to 167 s
and the full run 350 to 370 s. With the weights of the window swapped and an
idle limit of 100 epochs, the short run on seed 1 failed with

```
ERROR: no sweeper eviction in the run
ERROR: no port whose quota was never raised took a new session after a refusal, so no eviction freed quota
ERROR: share of the weight 1 workers 0.6652, outside 0.3333 +/- 10 %
```

## 5. Not Run or Not Checked

- CI step top-tb-random fails on this change as it stands, on the
  `load_tracker` checks in the first engine cycle of seed 1, until the
  engine's three checks wait for the engine reset. It was not run through
  `make test`. It adds about the time of CI step top-tb to the top lane
  (the longest scenario, `sys_reset`, took 216 to 226 s here).
- Seed 2 of the random-start short list still fails on the `trace_link`
  check and the SDRAM model's init check (section 3), outside the shell.
- The random-start runs used a copy of the RTL with the engine's checks
  gated, so the RTL as committed was run with random start values only as
  far as the first failing check of each run.
- `make top-tb-stimulus`, `make top-tb-random-start` and `make test` were
  not run end to end; their commands were run by hand on the same binaries.
- `make top-tb-coverage` and `make top-tb-selfcheck` were not run, so the
  line coverage of this testbench is not measured again. The coverage build
  ran five scenarios only. `make shell_io-tb`, with every unit bench at zero
  and at random start values on seeds 1 to 3, passes in 52 s including its
  rebuilds.
- Of `make shell_io-selfcheck`, the five rows on the changed benches were
  run by hand with its commands and are each caught (`fifo_ready_in_reset`:
  "wr_ready high during reset" at 12 ns, `fifo_binary_pointer`,
  `handshake_early_release`, `divider_in_domain_reset`, `copy_not_cleared`:
  "sys copies 111" at 312 ns). The other rows were not rerun.
- Only seed 1 of `pause_holdoff_mixed` was run, short, in the three builds.
