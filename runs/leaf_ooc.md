# Leaf Out-of-Context Runs: two_choice and One Table Way

## 1. Setup

`make leaf-ooc` places and routes two_choice and one sram_1r1w way (ECP5 view,
48 DP16KD) alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 67`, each inside a register harness on
every port. Seed 1 comes from the target; seeds 2 to 4 were run by hand.

## 2. Result

The figures are given in the following table.

| block | seed 1 | seeds 2 / 3 / 4 | LUT4 + carry | FF | DP16KD |
|---|---|---|---|---|---|
| two_choice | 84.69 MHz | 84.93 / 85.98 / 84.09 | 1,471 | 562 | 0 |
| sram_1r1w, one way | 211.91 MHz | 215.70 / 217.11 / 219.30 | 658 | 358 | 48 |

## 3. Cause and Fix

The first two_choice took one dividend bit per restoring step, six steps in
one stage, and reached 62.10 MHz: the n − 1 decrement and the six steps made
a path of about 16 ns. Taking two dividend bits per step (trials against d,
2d and 3d) halves the steps, and the worst stage became three steps at about
11.8 ns (84.69 MHz). The table way's worst path is DOB through the bank
multiplexer, 4.72 ns.

## 4. Not Checked

These are out-of-context figures. In the device the 96 block RAMs of the two
ways spread across the die and lengthen the address fan-out and multiplexer
paths. nextpnr reported no hold check for these runs.
