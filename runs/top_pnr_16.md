# Full-Device Run 16: Queue Flags, Release Rule Met

## 1. Setup

The RTL of this run is that of commit e4836d2: commit b98ad3a with the
empty and single flags of the egress queue's lists taken from the old
flags and a compare of the old count. It was synthesized with `make
pack-top` (44,090 LUT4, 4,729 CCU2C, 354 TRELLIS_DPR16X4, 39,954
flip-flops, 187 DP16KD) and placed and routed on seeds 1 to 4 side by side
with `make pnr-seeds`, in a copy of the work tree, beside the release run of
commit b98ad3a. `scripts/timing_check.py`, `scripts/cdc_check.py` and
`scripts/io_check.py` were run on seeds 1 and 3 by hand. The release run
of the same commit repeats this place and route.

## 2. Result

Every seed routed with no hold violation. Seeds 1 and 3 meet every clock,
with their crossings and pad paths, so the release rule is met. Seeds 2 and
4 miss `clk_sys`.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 132.29 | 113.88 | 127.57 | 122.50 |
| `clk_sdram` | 100 | 119.96 | 110.41 | 118.78 | 107.08 |
| `clk_engine` | 50 | 68.37 | 67.20 | 62.96 | 65.29 |
| `rgmii_rxc[0..7]`, lowest | 125 | 157.98 | 137.53 | 153.44 | 125.93 |
| `usb_clkout` | 60 | 150.42 | 142.61 | 117.58 | 105.36 |

## 3. Paths

Both misses are the read side of the trace readout FIFO in `trace_link`:
the host record flag passes the owed-record logic and the FIFO's advance
and fetch decisions, and then 4.0 to 4.6 ns of route to the output
register's enable (seed 2, 8.78 ns) or the block RAM's read enable (seed 4,
8.16 ns), because the block RAM and the output register were placed 50 to
70 columns from the FIFO's read logic. A register for the record in
`trace_link`, so that the read enable hangs on a local flop, was tried in
the work tree and not kept: the trace capture testbench then lost records
(`TRACE_READ of 500 records returned 400`, with records missing from
the runs it read), and the cause was not found before the release.
