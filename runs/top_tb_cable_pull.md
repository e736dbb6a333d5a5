# Top-Level Testbench: PHY Set-Up and Cable Pull

## 1. Cause and Fix

A 1000BASE-T PHY in its standard mode keeps its link status up for the
802.3 link-fail delay (350 to 750 ms) after its cable is pulled, so neither
the MDIO poll nor the in-band status can mark the workers down within 1 ms.
The project's PHY model had no such delay and reported the loss at once, so
the earlier worker_loss run could not see the fault.

`mdio_master` now writes the set-up register of every PHY after reset
(register 26, value 0x0200, fast link-down with no delay, specification
section 15.3), reads it back under the mask 0x0E00 and repeats the write up
to three times before it starts the poll. The result is reported in
PHY_STATUS and PHY_READBACK_ERRORS (interface specification, section 3.3).
The PHY model keeps the link-fail delay, scaled by 1/250 to 1.4 ms, until its
set-up register holds the fast link-down value, and then drops its link bit
and its in-band status at the pull.

## 2. Runs

The scenario cable_pull pulls the cable of port 5, whose PHY reports the loss
in-band and over MDIO, and then that of port 2, whose PHY model keeps its
in-band status up so that only the MDIO poll reports it. The times are taken
from the pull to the MAC's in-band link level, to the polled link bit and to
the engine's port event. The runs are given in the following table.

| run                                          | port | in-band    | MDIO bit   | workers down | result          |
|----------------------------------------------|------|------------|------------|--------------|-----------------|
| seed 1                                       | 5    | 0.3 µs     | 64.9 µs    | 0.5 µs       | pass            |
| seed 1                                       | 2    | held up    | 128.0 µs   | 128.2 µs     | pass            |
| seed 2                                       | 5    | 4.5 µs     | 64.9 µs    | 4.7 µs       | pass            |
| seed 2                                       | 2    | held up    | 128.0 µs   | 128.2 µs     | pass            |
| seed 1, `+phy_setup_ignored=5`               | 5    | 1,400.1 µs | 1,498.0 µs | 1,400.4 µs   | FAIL, as it must |
| planted fault phy_setup_unwritten            | 5    | 1,400.1 µs | 1,498.1 µs | 1,400.4 µs   | FAIL, as it must |
| planted fault phy_setup_unwritten            | 2    | held up    | 1,561.6 µs | 1,561.8 µs   | FAIL, as it must |

With `+phy_setup_ignored=5` the PHY model drops the writes to its set-up
register. The switch writes it three times, sets the failed bit of PHY 5 and
goes on, and the run reports the missed limit first.

```
2613220000 port 5 cable pulled: in-band link down after 1400.1 us, MDIO link bit clear after 1498.0 us, workers marked down after 1400.4 us
2613220000 ERROR: workers of port 5 not marked down within 1 ms of the cable pull (after 1400.4 us)
3043055000 ERROR: PHY_STATUS 00ff20df after reset: set up 11011111, failed 00100000, link 11111111, busy 0, expected link 11111111
3043835000 ERROR: PHY_READBACK_ERRORS 3 after reset
```

The planted fault (tests/cases/top_bugs.txt) leaves the write frames
undriven, so no PHY is set up, and its ports come up only after every PHY
has failed three times (1,539 µs). It was built and run with the recipe of
`make top-tb-selfcheck`, one row at a time, and the four earlier rows were
caught as before.

| fault                 | scenario     | first error                                                                 |
|-----------------------|--------------|-----------------------------------------------------------------------------|
| udp_checksum_kept     | line_rate_64 | frame 4 (kind 0) from port 1 on port 2 differs: byte 41 5e/00               |
| tie_to_second         | line_rate_64 | decision mismatch at engine cycle 45658                                     |
| fcs_count_as_runt     | errored      | port 1: 95 frames on the wire, 96 counted by the MAC                        |
| lone_status_uncounted | rxc_stop     | port 2: 100 frames on the wire, 99 counted by the MAC                       |
| phy_setup_unwritten   | cable_pull   | workers of port 5 not marked down within 1 ms of the cable pull (1400.4 µs) |

`make top-tb-short` with the nine earlier scenarios and cable_pull ended
with `10 passed, 0 failed` (seed 1), and `make top-icarus` passed with MDIO
driven and known through the first set-up frames.

The scenario also checks that each PHY saw exactly one set-up write after
reset and a second one after a pass started through PHY_SETUP_START, which
took 416.3 µs, and that PHY_STATUS reads 0x00FF00FF after each pass.

## 3. Before and After

The figures of seed 1 before and after the change are given in the
following table.

| figure                                      | before            | after                  |
|---------------------------------------------|-------------------|------------------------|
| MDIO writes per PHY after reset             | 0                 | 1                      |
| every port up after the reset pin           | not printed       | 719.0 µs               |
| bring-up of the testbench done              | 400.4 µs          | 912.4 µs               |
| worker_loss, port 5 link loss to workers    | 10.4 µs           | 0.5 µs                 |
| cable pull on a PHY in its standard mode    | not modelled      | 1,400.4 µs, fail       |
| mdio_master alone, LUT4 / CCU2C / FF        | 39 / 10 / 32      | 242 / 25 / 241         |

Before the change the ports came up with the first poll round, 204.8 µs
after the MDIO master left reset. The shorter worker_loss time comes from
where the link loss now falls against the frames on the wire of port 5, not
from the set-up.

## 4. Synthesis

The whole device was synthesized with `make pack-top` and packed. The first
version of `mdio_master` selected each MDIO bit from a 64-bit frame word. On
that netlist the `&mfs` step of ABC aborted in the partition of 18,301
flip-flops that holds the shell, and Yosys went on with the mapping that ABC
had written before the abort, 1,278 LUT4 more than the same flow on the
checkout before the change.

```
ABC: yosys-abc: /.in/yosys/abc/src/misc/util/abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
Warning: ABC: execution of command ""/usr/local/bin/yosys-abc" -s -f /tmp/yosys-abc-c95cXp/abc.script 2>&1" failed: return code 134.
```

The frame word was cut to the 32 bits that follow the preamble, since the
preamble is all ones, and ABC then ran through. The cell counts are
given in the following table.

| netlist                                  | LUT4   | CCU2C | TRELLIS_FF | ABC abort |
|------------------------------------------|--------|-------|------------|-----------|
| checkout before the change               | 43,064 | 5,488 | 35,836     | no        |
| set-up, 64-bit frame word                | 44,342 | 5,503 | 36,045     | yes       |
| set-up, 32-bit frame word                | 42,947 | 5,503 | 36,045     | no        |

The packed design of the last row uses 58,589 of 83,640 logic cells
(70.0 %). The abort depends on the shape of the whole partition, so a later
change elsewhere can bring it back, and the synthesis step does not fail on
it.

## 5. Not Checked

The set-up register, its value and the PHY's own detection time with fast
link-down on are assumed, and no real PHY was used. The 1/250 scaling of the
link-fail delay only has to keep it above 1 ms. A link lost while a host-started
pass runs is reported over MDIO only after the pass, which no scenario
exercises. The full-length runs and line coverage were not rerun.
