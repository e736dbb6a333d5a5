# Floorplan Run 1: Port Slice Regions

## 1. Setup

`flow/floorplan.py` is a nextpnr pre-place script that constrains the cells
of each port slice (`g_port[i]`: RGMII cells' fabric logic, MAC receive and
transmit, RX FIFO, counters, pause crossing) to a rectangle next to its
bank. Ports 0 to 3 sit on the left edge (pads at X0, Y29 to Y62) and ports 4
to 7 on the right edge (X126), two ports to a region of 23 × 25 tiles that
takes in one block RAM row. Carry chains are left unconstrained, because the
placer moves a chain as one cluster. `make place-floorplan` places the
netlist of commit 007ad23 with the analytical placer (`--placer heap`),
since the static placer of the committed flow ignores regions until its
legalization.

## 2. Result

The script constrained 10,791 cells (2,655 to 2,809 a region). The placer
then did not finish:

```
Info: Running main analytical placer, max placement attempts per cell = 63640841.
```

After its four initial iterations it made no further report in 17 minutes,
and the run was stopped. Three earlier tries of the same regions on the
netlist of commit e0420e4 (every cell of the slices, carry chains moved with
their port, and carry chains left out) each ended in the first legalization,
with 10,000 attempts a cell:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_978$CCU2_COMB0' of type
'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

The analytical placer of nextpnr 0.11.1 without regions runs normally on the
same netlist (27 s an iteration). The committed flow therefore places without
regions, and the floorplan of the hand-off (floorplan document) is the
arrangement that the static placer makes, as in the run pictures.

## 3. Not run

Regions for the packet buffer and the engine were not tried, nor the
simulated-annealing placer with regions, which takes hours on a design of
this size.
