# Top-Level Testbench Run 2: Random Start Values on Seeds 1 to 3

## 1. Setup

The top-level testbench was run in Verilator 5.046 through `make
top-tb-short` and `make top-tb-random-start` with five jobs, on a host shared
with other jobs. The testbench of the previous change did not build, because
the socket's table row query still read the key counter as one number after
the keys had been numbered per port. It now looks the key up in every port's
sequence. "Before" is that testbench on the RTL of the previous change,
"after" is this change.

The plain runs are now kept per seed (`build/top_tb/short_N`). The
random-start target compared every seed with one plain directory, which held
whichever seed had run last, so seeds 2 and 3 could not pass it after seed 1.

The first failures of a random-start run all come in the first 300 ns, so the
reset phase was also run on many seeds: `line_rate_64` with
`+verilator+rand+reset+2 +verilator+seed+N +verilator+error+limit+1000`,
stopped after 25 s of wall time (about 335 µs simulated, past the SDRAM
initialization and the set-up of five PHYs).

## 2. Causes and Fixes

Every check that fired sampled a state that its reset had not yet cleared.
A reset that is low from time zero gives a two-state simulator no falling
edge, so a flop on an asynchronous reset keeps its start value until its
first clock edge, and the reset input of a unit is itself a flop of the reset
chain that can start high. Checks gated by `rst_n` alone therefore ran in the
first cycle on seeds where `rst_n` started high:

```
[252000] %Error: engine_regs.sv:187: ... quota test of port 3 formed early differs from the decision cycle
[252000] %Error: load_tracker.sv:571: ... candidate loads 17166 58866 taken early, 32058 32058 in the decision cycle
[252000] %Error: trace_link.sv:415: ... owed flags 0 1 with 6194023 records owed
[252000] %Error: sdram_controller.sv:627: ... early decision 1, write 1, against 0 from the waits
[267800] %Error: sdram_phy.sv:316: ... read word lost at a full return FIFO
```

The checks of `load_tracker`, `dispatch_engine`, `engine_regs`,
`trace_link` and `sdram_controller` now wait for a clock edge with their
reset low, as that of `mac_counters` already did, and the check of
`sdram_phy` for a returned edge with `run_fb` low. No logic was changed.

The SDRAM model reported commands before the initialization wait:

```
[277600] %Error: sdram_model.sv:133: ... VIOLATION init: ACTIVE after 1 NOP cycles with CKE high, 10000 needed (cycle 2, 277600)
[287600] %Error: sdram_model.sv:133: ... VIOLATION init: AUTO REFRESH after 0 NOP cycles with CKE high, 10000 needed (cycle 3, 287600)
```

The model judges the pins correctly at every edge, as the part does. The
commands came from the SDRAM I/O registers and the returned-clock side, whose
resets are synchronous and act on the first returned edge with `run_fb` low.
On the device configuration sets each I/O register to the value of its own
reset by GSR (CKE, BA, A and DQ low, CS#, RAS#, CAS#, WE#, DQM and the DQ
output disable high) and clears the two flops of `u_phy.u_run_sync`, so the
pins sit in their reset state until `core_rst_n` has crossed, and before the
end of configuration no SDRAM pin is driven. The prototype relies on these
configuration values, which the clock and reset plan (section 3.6) now
states. The simulation now gives the same start: the behavioral models of
the ECP5 I/O registers start at their GSR value, and `sdram_phy` starts the
run synchronizer at zero in simulation. With the models alone the first
violation above was gone, but seeds 19 and 27 still showed the second one,
a command built from start values of the returned-clock side on its second
or third edge.

## 3. Results

The reset phase of `line_rate_64` with random start values is given in the
following table. "Models" is this change without the start value of the run
synchronizer.

| seeds  | before                                                       | models                          | after |
|--------|--------------------------------------------------------------|---------------------------------|-------|
| 1–10   | 7 of 10 fail (engine 4, trace 5, SDRAM model 3, USB bridge 1) | 1 of 10 fails (USB bridge, 10)  | 1 of 10 fails (USB bridge, 10) |
| 11–12  | not run                                                      | 0 of 2 fail                     | 0 of 2 fail |
| 13–29  | not run                                                      | 4 of 17 fail (SDRAM model 19 and 27, USB bridge 28 and 29) | 2 of 17 fail (USB bridge, 28 and 29) |

The short list of sixteen scenarios is given in the following table.

| seed | plain run       | random start values | stimulus digests |
|------|-----------------|---------------------|------------------|
| 1    | 16 passed       | 16 passed           | 16 equal         |
| 2    | 16 passed       | 16 passed           | 16 equal         |
| 3    | not run         | 16 passed           | not compared     |

Lines of `make top-tb-random-start TOP_TB_SEED=2`:

```
PASS sys_reset              260.6 s  exit 0  build/top_tb/random_2/sys_reset.log
sys_reset              b9ed0c703c25a16b    121404    5753  build/top_tb/short_2
sys_reset              b9ed0c703c25a16b    121404    5753  build/top_tb/random_2
16 equal, 0 failed
```

Before this change seed 2 failed in all sixteen scenarios with random start
values (Top-Level Testbench Run 1, section 3). The plain runs of seed 2 were
made before the last two edits (the run synchronizer's start value and the
form of the checks' start flag), which give the same simulation when every
flop starts at zero.

## 4. Readout FIFO Stage

`cdc_async_fifo_tb` now takes the `RAM_STAGE` parameter, and `shell_io-tb`
builds it as the readout FIFO of `trace_link` is built (`ADDR_BITS` 9, block
RAM, `RAM_STAGE` 1) and runs it at zero and at random start values on seeds
1 to 3. All four runs pass. With `staged_q` kept instead of cleared by the
read-side reset (planted fault `stage_not_cleared` of `shell_io-selfcheck`),
the bench fails at zero and at random start values:

```
ERROR: word 002777 after reset, expected a new epoch from sequence 0
```

`make shell_io-tb` passes with the new bench: eight benches at zero start
values and 24 runs at random start values.

## 5. Not Run or Not Checked

- The USB bridge model reports `WR# low with OE# low` at 16.7 ns on seeds
  10, 28 and 29. `oe_n_q` and `wr_n_q` of `usb_fifo_port` are preset by
  their reset, and the model samples them at the first `clk_usb` edge,
  before that reset has acted. On the device configuration sets them high.
  The model is not changed here, and no seed of the CI short list shows it.
- The plain short list of seed 3 was not run, so `make top-tb-random-start
  TOP_TB_SEED=3` ends with "0 equal, 16 failed" on the missing plain logs,
  although its sixteen runs pass.
- `make top-tb-stimulus`, `make top-tb-coverage`, `make top-tb-selfcheck`
  and CI step engine-tb-xinit were not run. The engine's checks changed only
  in when they start. `make engine-lint` and `make trace-lint` pass.
- The I/O register models are also used by CI steps sdram-tb, trace-tb,
  sdram-clock-loss and top-icarus and by the netlist smoke test, none of
  which was run on this change. At zero start values the models now start
  the preset registers (CS#, RAS#, CAS#, WE#, DQM, DQ output disable) high
  instead of low.
- Only the new row of `shell_io-selfcheck` was run, by hand with its
  commands.
- The fabric flops' configuration value is taken from the clock and reset
  plan (section 3.6) and was not read from a bitstream.
