.. ============================================================================
.. floorplan.rst : placement of the units on the die
.. ============================================================================

=========
Floorplan
=========

1. Design
=========

The LFE5U-85F is an array of 126 × 95 tiles with four rows of block RAM
(Y 22, 46, 70 and 82, 52 DP16KD each) and I/O on all four edges. The PHYs sit
on the left and right edges at 2.5 V, ports 0 to 3 on the left (pads X0, Y29
to Y62) and ports 4 to 7 on the right (X126, the same rows), and the SDRAM
and USB bridge on the top edge at 3.3 V (pin and bank plan). The placement
follows from those pins and from the block RAMs that each unit needs. It is given in the following
table for the release run of commit b86b264 (seed 1), with the span of the
middle 80 % of each unit's cells in tiles.

======================== =============== ============== ============ ==============================================
unit                     X               Y              block RAMs   reason
======================== =============== ============== ============ ==============================================
dispatch engine          32 to 102       8 to 61        97           96 table RAMs and the tracker, upper rows
packet buffer and core   16 to 97        65 to 91       75           buffer 64, operations 6, queues 3, pages 2
port slices              4 to 122        20 to 81       8            beside their PHY banks, left and right edges
trace capture            3 to 25         5 to 26        4            beside the SDRAM pins
SDRAM controller         7 to 26         2 to 33        0            I/O registers in the pads
host port and counters   22 to 111       3 to 60        3            USB FIFOs 2, counter bank 1
======================== =============== ============== ============ ==============================================

The picture shows the same run: the engine in red, the packet path in
green, the port slices in yellow, trace capture in blue, the SDRAM
controller in cyan, the counter bank in purple, the register file in
magenta and the block RAM rows in white.

.. image:: floorplan_release.png

2. Regions
==========

The regions of the plan keep each pair of port slices beside its bank, so
that the paths between a MAC and the credited transmit FIFO stay short. They
are given in the following table, in tiles, and are written in
``flow/floorplan.py``, a nextpnr pre-place script.

===================== ========== ========== =====
region                X          Y          ports
===================== ========== ========== =====
``ports_left_upper``  2 to 24    44 to 68   0, 1
``ports_left_lower``  2 to 24    20 to 48   2, 3
``ports_right_lower`` 100 to 122 20 to 48   4, 5
``ports_right_upper`` 100 to 122 44 to 68   6, 7
===================== ========== ========== =====

The static placer of the committed flow ignores regions until its
legalization, and the analytical placer that honours them did not finish
with them on this design (run record ``floorplan_1``). The committed flow
therefore places without regions, and ``make place-floorplan`` reproduces
the regioned placement.

3. Limits
=========

No region has been routed, so the floorplan of this document is the
placer's own arrangement in the release run of commit b86b264. The host port and the
counter bank spread over 90 columns between the USB pins, the engine and
the port slices, and their reset and register paths are among the last
``clk_sys`` misses of that run. Regions for the packet buffer and the
engine were not tried with the analytical placer.
