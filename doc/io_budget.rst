.. ============================================================================
.. io_budget.rst : timing budgets of the external interfaces
.. ============================================================================

======================
I/O Timing Budgets
======================

1. Design
=========

Every fast external interface is registered in the I/O cells of its bank,
so the budgets below depend on the I/O cells, the board and the far device,
and not on the placement of the fabric logic. MDIO (section 6) and the slow
control pins run from fabric flops. nextpnr does not time the paths between
pins and I/O registers, so each budget is arithmetic on the figures in its
table, and no tool run checks it. Every figure that is not fixed by this
design is marked *assumed*, with the document it is taken from or must be
checked against. A margin is the smallest slack over all the cases of an
interface.

The board is assumed to match each clock trace to its data traces within
0.1 ns (RGMII) or 0.2 ns (SDRAM) and to keep every trace below 0.3 ns. The
PHYs are assumed strapped to RGMII with internal delay on receive and without
internal delay on transmit, because the MDIO master writes no delay setting.

2. RGMII Receive
================

The PHY centres RXC in the data eye by its internal delay. RXC enters on a
PCLKT pin and reaches the IDDRX1F cells through a primary clock network. Each
data input passes a DELAYG of 39 taps, the SCLK_CENTERED preset, whose delay
matches that clock insertion, so the centring survives the trip from the
pins to the cells. The taps are given as a value, because nextpnr lets any
DEL_VALUE that synthesis passes replace the preset of DEL_MODE, and
read_slang passes the default of 0. Every bitstream up to run 4 was built
with no delay on these inputs. The figures of the budget are given in the
following table.

=========================================== ========= ===========================================================================
figure                                      value     source
=========================================== ========= ===========================================================================
data setup to RXC at the PHY (TsetupT)      1.2 ns    assumed, RGMII specification version 2.0, section 3.3 (internal delay)
data hold from RXC at the PHY (TholdT)      1.2 ns    assumed, RGMII specification version 2.0, section 3.3 (internal delay)
RXC half period, 45 % duty cycle            3.6 ns    assumed, RGMII specification version 2.0, section 3.3
board skew, RXC to data                     ±0.1 ns   assumed, board rule of section 1
IDDRX1F setup, centred clock with DELAYG    0.5 ns    assumed, ECP5 and ECP5-5G Family Data Sheet, generic DDR X1 input timing
IDDRX1F hold, centred clock with DELAYG     0.5 ns    assumed, same table
DELAYG, 39 taps of 25 ps                    0.975 ns  assumed tap, Lattice DELAYG simulation library; 39 is nextpnr's SCLK_CENTERED preset
residual of the DELAYG match over PVT       ±0.3 ns   assumed
=========================================== ========= ===========================================================================

The slack of each edge is given in the following table. The same figures hold
for the rising edge (RXD[3:0] and RX_DV) and the falling edge (RXD[7:4] and
RX_DV xor RX_ER).

=========== =============================== ========
check       arithmetic                      slack
=========== =============================== ========
setup       1.2 − 0.1 − 0.3 − 0.5           0.3 ns
hold        1.2 − 0.1 − 0.3 − 0.5           0.3 ns
=========== =============================== ========

A PHY without internal receive delay gives data and clock edges together
(TskewT of ±0.5 ns) and would leave no setup time at all. Such a PHY must be
set to internal delay, or the DELAYG value changed and this budget redone.

3. RGMII Transmit
=================

TXD and TX_CTL leave ODDRX1F cells on ``clk_sys``, which drive the low nibble
while the clock is high and the high nibble while it is low. TXC leaves an
ODDRX1F on ``clk_tx90`` with the constants 1 and 0, so it trails the data by
one VCO cycle, exactly 2.0 ns, and every TXC edge falls in the middle of a
4 ns data window. The PHY must not add its own transmit delay. The figures of
the budget are given in the following table.

=========================================== ========= ===========================================================================
figure                                      value     source
=========================================== ========= ===========================================================================
TXC delay after data, nominal               2.0 ns    this design, PLL phase of section 2 of the clock and reset plan
half-period error of each PLL output        ±0.1 ns   assumed, typical of PLL output duty cycle figures of such parts
output skew, same bank, both clock nets     ±0.3 ns   assumed, ECP5 and ECP5-5G Family Data Sheet, generic DDR X1 output timing
PLL output-to-output phase error            ±0.1 ns   assumed
board skew, TXC to data                     ±0.1 ns   assumed, board rule of section 1
PHY setup, delay off (TsetupR)              1.0 ns    assumed, RGMII specification version 2.0, section 3.3
PHY hold, delay off (TholdR)                1.0 ns    assumed, RGMII specification version 2.0, section 3.3
=========================================== ========= ===========================================================================

The skews add to 0.5 ns. The slack of each edge is given in the following
table.

================== ======================================= ========
check              arithmetic                              slack
================== ======================================= ========
rising, setup      2.0 − 0.5 − 1.0                         0.5 ns
rising, hold       (4.0 − 0.1) − 2.0 − 0.5 − 1.0           0.4 ns
falling, setup     (6.0 − 0.1) − (4.0 + 0.1) − 0.5 − 1.0   0.3 ns
falling, hold      8.0 − (6.0 + 0.1) − 0.5 − 1.0           0.4 ns
================== ======================================= ========

4. SDRAM at 100 MHz
===================

``sdram_clk`` leaves an ODDRX1F on ``clk_sdram`` with the constants 1 and 0.
The clock is returned on ``sdram_clk_fb`` (PCLKT0_0) over a trace that is
matched to DQ and leaves the SDRAM's clock pin, and every other SDRAM pin is
registered in its I/O cell on that returned clock. Commands, addresses, DQM
and write data leave their registers on a returned edge and are taken by the
SDRAM on its next edge. Read data is taken through a DELAYG set to 59 taps, the
SCLK_ZEROHOLD preset, on the returned edge one period after the SDRAM edge that launched it.
The delay of the clock output, which the data sheet gives as a maximum only,
therefore drops out of both directions.

The DQ output and input registers of a pin share one I/O logic cell, which
has a single clock (nextpnr stops with "conflicting clocks" otherwise), so
they cannot run on two clocks. Capture on ``clk_sdram`` would need at least
2.5 ns of clock output delay to hold the data, against the 1.5 ns assumed
below. The controller logic stays on ``clk_sdram``, and its command stream
reaches the returned clock through an eight-slot ring with a fixed delay
(specification, section 19.6).

The figures of the budget are given in the following table. The SDRAM
figures are typical values that the data sheets of 16-bit SDR SDRAMs of the
143 MHz grade give, and are all assumed.

=========================================== ========= ===========================================================================
figure                                      value     source
=========================================== ========= ===========================================================================
input setup, command, DQM and data (tIS)    1.5 ns    assumed, SDR SDRAM data sheet, AC characteristics
input hold, command, DQM and data (tIH)     0.8 ns    assumed, same table
access time from clock, CAS latency 3       5.4 ns    assumed, same table
output hold from clock (tOH)                2.5 ns    assumed, same table
output to high impedance (tHZ)              5.4 ns    assumed, same table
clock pin to output pad, I/O register       5.4 ns    assumed, ECP5 and ECP5-5G Family Data Sheet, external switching characteristics
clock pin to output pad, minimum            1.5 ns    assumed, the data sheet gives maxima only, to be confirmed with the vendor timing model
input setup with SCLK_ZEROHOLD delay        1.3 ns    assumed, ECP5 and ECP5-5G Family Data Sheet, external switching characteristics
input hold with SCLK_ZEROHOLD delay         0.0 ns    assumed, same table
input hold, no delay                        2.7 ns    assumed, same table
board trace, every SDRAM signal             ≤0.3 ns   assumed, board rule of section 1
returned clock trace against DQ             ±0.2 ns   assumed, board rule of section 1
returned clock trace *f*                    ≤0.3 ns   assumed, board rule of section 1, limit 2.5 ns derived below
=========================================== ========= ===========================================================================

The slack of each check is given in the following table. The output checks
take the latest and the earliest arrival after a returned edge, which
follows the SDRAM's edge by the returned clock trace.

=============================== ================================= =========
check                           arithmetic                        slack
=============================== ================================= =========
output setup at the SDRAM       10.0 − 0.3 − 5.4 − 0.3 − 1.5      2.5 ns
output hold at the SDRAM        0.0 + 1.5 + 0.0 − 0.8             0.7 ns
read setup                      10.0 − 5.4 − 0.2 − 1.3            3.1 ns
read hold                       2.5 − 0.2 − 0.0                   2.3 ns
DQ turnaround, READ to WRITE    10.0 + 1.5 − 5.4 − 0.3            5.8 ns
=============================== ================================= =========

Without the input delay the read hold slack would be 2.5 − 0.2 − 2.7 =
−0.4 ns, so the DQ inputs need their DELAYG cells. The turnaround row takes
a WRITE eight cycles after a READ, the shortest spacing the controller
allows, and compares the SDRAM's release of DQ after the last read word
with the FPGA's earliest drive. The output hold slack is the smallest and
rests on the assumed minimum output delay.

The returned clock trace *f* runs from the SDRAM's clock ball to the
``sdram_clk_fb`` ball. Every returned edge follows the SDRAM's edge by *f*,
so *f* enters the output checks and the read hold directly. The limits it
sets are given in the following table, with *d* the DQ trace.

=============================== ============================== =====================
check                           slack                          limit on *f*
=============================== ============================== =====================
output setup at the SDRAM       10.0 − *f* − 5.4 − 0.3 − 1.5   *f* ≤ 2.8 ns
read hold                       2.5 + *d* − *f* − 0.0          *f* ≤ 2.5 ns at *d* = 0
output hold at the SDRAM        0.0 + *f* + 1.5 + 0.0 − 0.8    none for *f* ≥ 0
=============================== ============================== =====================

The board must therefore keep *f* between 0 and 2.5 ns, whatever the DQ
traces, and the budget above assumes 0.3 ns. The trace must leave the
SDRAM's clock ball as a short continuation of the clock line. With a
series-terminated clock driver the SDRAM sees a half-swing step on each
edge until the reflection from the end of the continuation returns, 2\ *f*
later. That is 0.6 ns at the assumed length but the whole 5 ns phase at the
timing limit, so the 2.5 ns limit is one of timing only. The clock's signal
integrity was not simulated.

``sdram_clk_fb`` takes a primary clock network. With ``clk_sdram`` and the
engine's gated ``matrix_clk`` the plan uses 15 of the 16 networks, so one
more gated clock is possible.

5. USB FIFO Bridge at 60 MHz
============================

The bridge runs in synchronous FIFO mode and drives CLKOUT, which enters on
PCLKT1_0 as ``clk_usb``. Data, RXF# and TXE# pass a DELAYG of 120 taps and
are registered in the I/O cells (``u_usb_io``, IFS1P3DX and IFS1P3BX). RD#,
WR#, OE#, the output data and the data enables leave output registers of the
I/O cells (``u_usb_io``, OFS1P3DX for the data, OFS1P3BX for the others).
Each register takes the next value of a flop of ``usb_fifo_port`` on the same
edge and resets as that flop does, so the pad follows the flop with no routed
path between them, and the flop stays in the fabric for the port's own logic.
The data pads are BB cells placed in ``u_usb_io``, whose T inputs leave the
enable registers. The figures of the budget are given in the following
table. The bridge figures are typical values that the data sheets of such
USB FIFO bridges give for synchronous FIFO mode.

=========================================== ============ ===========================================================================
figure                                      value        source
=========================================== ============ ===========================================================================
CLKOUT period                               16.67 ns     bridge data sheet, synchronous FIFO timing
bridge output delay after CLKOUT            1.0–7.15 ns  assumed, bridge data sheet, synchronous FIFO timing
bridge input setup (data, RD#, WR#, OE#)    8.0 ns       assumed, same table
bridge input hold                           0.0 ns       assumed, same table
clock pin to output pad, I/O register       5.4 ns       assumed, ECP5 and ECP5-5G Family Data Sheet, external switching characteristics
input setup, I/O register, no delay         0.0 ns       assumed, same table
input hold, I/O register, no delay          2.7 ns       assumed, same table
DELAYG tap                                  25 ps ±25 %  assumed, Lattice DELAYG simulation library, spread not published
board delay                                 0–0.3 ns     assumed, board rule of section 1
=========================================== ============ ===========================================================================

The delay must hold the earliest bridge output past the 2.7 ns hold of the
I/O register at the shortest tap, with CLKOUT on the longest trace and the
data on the shortest, and the latest output must still meet setup at the
longest tap. The hold needs 2.7 + 0.3 − 1.0 = 2.0 ns, which is 107 taps of
18.75 ps, and setup allows up to 9.22 ns, which is 295 taps of 31.25 ps and
more than the 127 that the cell has. 120 taps (2.25 to 3.75 ns) give the
hold 13 taps of margin and keep seven in hand for a correction once the
board is measured. The data sheet figures for the SCLK_ZEROHOLD preset
(1.3 ns setup, 0.0 ns hold) are not used, because its 59 taps (1.48 ns
nominal) would not cover the 2.7 ns hold of the same table.

The slack of each check is given in the following table.

=============================== ===================================== =========
check                           arithmetic                            slack
=============================== ===================================== =========
FPGA outputs, setup at bridge   16.67 − 0.3 − 5.4 − 0.3 − 8.0          2.67 ns
FPGA outputs, hold at bridge    output delay ≥ 0                      met
FPGA inputs, setup              16.67 − 7.15 − 0.3 − 3.75 − 0.0        5.47 ns
FPGA inputs, hold               1.0 + 0.0 + 2.25 − 0.3 − 2.7           0.25 ns
=============================== ===================================== =========

Up to the release run of commit aa820af the outputs left flops in the fabric,
and the routed delay from those flops to the pads added to the clock-to-out
of an I/O register, so the setup at the bridge held only while that delay
stayed within 2.67 ns. That release run missed it on seed
1, where one data output arrived 4.23 ns after its flop, placed 42 columns
from its pad. Two checks now hold the output registers in place: at
``make pack-top`` every USB data output and enable, RD#, WR# and OE# must be
driven by a flop that Yosys marks for the I/O cell, with no other load
(``scripts/pad_flop_check.py``; ``make pad-flop-selfcheck`` sees it fail on
copies of ``usb_io.sv`` whose outputs leave fabric flops or bypass the
registers), and ``make release-io`` fails on any USB pad pin of a routed
seed that reaches fabric logic, as no row of ``flow/io_paths.txt`` lists one.

6. MDIO at 2.5 MHz
==================

``mdio_master`` runs on ``clk_sys`` and drives MDC from a flop, high and low
for 25 cycles each (400 ns period). MDIO changes with the falling edge of
MDC, in write frames for all 64 bits, and read data is taken one ``clk_sys``
cycle before a rising edge, through a two-flop synchronizer. The figures of
the budget are given in the following table.

=========================================== ============ ===========================================================================
figure                                      value        source
=========================================== ============ ===========================================================================
MDC high and low time                       200 ns       this design
MDIO setup and hold at the PHY              10 ns        assumed, IEEE 802.3, clause 22.3.4
PHY output delay after MDC rising           0–300 ns     assumed, IEEE 802.3, clause 22.3.4
skew between MDC and MDIO outputs           ≤10 ns       assumed
sample point after MDC rising               392 ns       this design, 49 cycles of 8 ns
synchronizer sampling uncertainty           ≤16 ns       this design, two ``clk_sys`` cycles
PHY ready for MDIO after its reset pin      ≤102.4 µs    assumed, four idle frames before the first write
=========================================== ============ ===========================================================================

The slack of each check is given in the following table.

=============================== ================================= =========
check                           arithmetic                        slack
=============================== ================================= =========
MDIO setup at the PHY           200 − 10 − 10                     180 ns
MDIO hold at the PHY            200 − 10 − 10                     180 ns
read data at the sample point   392 − 16 − 300                    76 ns
=============================== ================================= =========

7. Link Loss to Workers Down
============================

The 1 ms from the loss of a worker link to its workers being marked down is
counted from the cable pull. The PHYs are set up for fast link-down
(specification, section 15.3), and the part of the 1 ms that the PHY takes to
detect the loss is an assumed figure. The switch's part runs from the PHY's
report, in-band or in its link status bit, to the engine's port event. The
figures are given in the following table.

=========================================== ============ ===========================================================================
figure                                      value        source
=========================================== ============ ===========================================================================
PHY detection with fast link-down on        ≤0.7 ms      assumed, must be checked against the data sheet of the fitted PHY
frame on the wire before in-band status     ≤12.2 µs     this design, 1,526 bytes of a 1,518-byte frame with preamble
in-band filter and synchronizer             ≤0.1 µs      this design, 8 inter-frame words and 3 ``clk_sys`` cycles
MDIO poll, loss just after a read           ≤212.0 µs    this design, 8 frames of 25.6 µs and the 18 bits after the register address
port event in the engine                    ≤1.0 µs      this design, 2 synchronizer cycles, 8 port events one a frame, pipeline
=========================================== ============ ===========================================================================

The time of each path and the slack against 1 ms are given in the following
table. The MDIO path alone counts for a PHY whose in-band status does not
change.

=============================== ================================= =========
path                            arithmetic                        slack
=============================== ================================= =========
in-band status                  1000 − 700 − 12.2 − 0.1 − 1.0     286.7 µs
MDIO link bit                   1000 − 700 − 212.0 − 1.0          87.0 µs
=============================== ================================= =========

The MDIO path holds only while the poll runs. A set-up pass started by the
host stops the poll for 409.6 µs, or up to 1,228.8 µs when every PHY is
written three times, and in that time only the in-band status and the
clock-loss detector report a loss within 1 ms. A PHY that was not set up
keeps the link-fail delay of 350 to 750 ms and misses the 1 ms by far.

8. What Was Not Checked
=======================

None of these budgets is checked by a tool. The assumed figures must be
replaced by the data sheet values of the parts on the board, and the slack
recomputed, before a board is built. ``make trace-sdram-pnr`` places the
SDRAM controller on its pins and fails when a register of an SDRAM pin is
left outside its I/O cell. ``make release-io`` reads the delay taps of the
RGMII, DQ and USB inputs from the routed netlist of every seed and compares
them with the pin plan. The width of the PHY reset pulse, which lasts while
the reset pin or PLL lock holds ``rst_sys_hard_n`` low, is not checked
against the minimum of the PHY.
