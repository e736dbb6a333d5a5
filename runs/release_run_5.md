# Release Run 5: Commit b98ad3a, Stopped

## 1. Setup

Commit b98ad3a was cloned into an empty folder with an empty build folder,
and `make release` was started. Run 16 on the RTL of the next commit met
the release rule while this run was in its simulations, so the run was
stopped during the coverage builds, after 65 minutes, and `make release`
was run on commit e4836d2 instead (`runs/release_run_6.md`). This run
shared the machine with run 16 and with `make top-tb-selfcheck`.

| step | result | time s |
|---|---|---|
| synth-pack | pass | 292 |
| netlist-smoke | pass | 866 |
| place-route | pass | 2,899 |
| release-check-selfcheck, cdc-selfcheck, io-check-selfcheck | pass | 25 |
| release-check | FAIL | 26 |
| io-check | pass | 19 |
| bitstream | pass | 6 |
| release-sim | stopped | - |

## 2. Result

The netlist was byte for byte that of run 15, and place and route gave run
15's figures (`runs/top_pnr_15.md`). The release rule reported `committed
seed 1 timing met, crossings met; other seeds met 0 of 3; seeds reported 4
of 4`.

Every one of the 22 top-level scenarios passed at full length on seeds 1,
2 and 3 before the stop, `worker_loss` and `mixed_sizes` on seed 3 among
them. `mixed_sizes` offered 2.405, 2.462 and 2.349 Mpps against line rates
of 2.405, 2.467 and 2.351, and `line_rate_1518` 0.649, 0.649 and 0.648
Mpps. On seed 3 of `worker_loss` the workers of port 6 were marked down
16.2 µs after its RXC stop. The engine testbench's full runs were not
judged, and coverage and the Icarus run were not reached.
