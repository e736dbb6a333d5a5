# Netlist Smoke Test 1

## 1. Setup

`make netlist-smoke` writes the `synth-top` netlist (`build/flow/top.json`)
as Verilog with Yosys and runs `top_smoke_tb` on it in Verilator 5.046. The
logic cells (LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4) take the Yosys models
from `share/yosys/lattice/common_sim.vh` and `ccu2c_sim.vh`, and the
tristate buffers the Yosys `simcells.v`, where they lie. The block RAMs, PLL,
clock gate, DDR cells and delays take this project's own models in
`tb/models/ecp5_sim`, and the pad cells (TRELLIS_IO) are renamed to
`netlist_pad`, because Verilator does not accept the comparison with z in
the Yosys pad model. The soft resets that the test forces are found under
the net names that Yosys keeps.

The run was made on the netlist of commit 9533f3f (commit
e0420e4 plus the changes of run 5, `runs/top_pnr_5.md`), and on the netlist
of commit a70cb05 (run 4) to bring up the flow.

## 2. Result

The test passes on both netlists, with the same figures as on the RTL:

```
717820000: all ports up
717820000: engine running
912044000: engine running again
1690620000: port 5 up again
top_smoke_tb: forwarded 43, errors 0
PASS
```

The runs are given in the following table.

| netlist | block RAM model | build | simulation | result |
|---|---|---|---|---|
| commit 9533f3f | own | 1,044 s, 3 threads | 228 s | pass, 43 forwarded |
| commit a70cb05 | own | not timed | 239 s | pass, 43 forwarded |
| commit a70cb05 | Yosys black box | not timed | not timed | fail, 0 of 4 forwarded in each round |
| working tree, port 0 RXD[0] pad wired to RXD[1] | own | not timed | 2 ms, timeout | fail, port 0 never up |

## 3. Cause and Fix of the First Failure

The first run used `cells_sim_ecp5.v`, whose DP16KD is only a black box.
Every block RAM then read zero, so the links and the engine came up but no
request got through the RX FIFOs:

```
ERROR at 747820000: 0 of 4 requests forwarded after start
top_smoke_tb: forwarded 16, errors 5
```

The target now takes the two Yosys files with the behavioural cell models
and this project's DP16KD model, which was extended to the 36-bit mode in
which Yosys maps wide memories (port A writes with four lane enables, port
B reads) and to the INITVAL parameters.

## 4. Planted Fault

To see the test fail on a wrong netlist, the working tree's netlist was
copied with the DELAYG of port 0's RXD[0] fed from the RXD[1] pad (one line
changed by hand) and simulated the same way. Port 0 never saw its in-band
link status, and the test stopped at its time limit:

```
FAIL: timeout, led_link 11111110, led_status 10
```

## 5. Not Checked

The smoke test checks only that requests are forwarded with a good FCS, not
their contents, and runs without delays, so it finds no timing fault. The
own models stand in for the block RAMs and I/O cells, so a fault in how
Yosys maps to them is found only as far as these models follow the device.
The netlist is the one before place and route.
