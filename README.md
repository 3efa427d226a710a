# dpd_est

`dpd_est` is the feedback path estimator of a digital predistorter. It captures windows
of 1,024 pairs of the forward reference and the gain-normalized amplifier feedback, adapts
the 24 taps of a memory polynomial (six orders, four delays) by a sign-data affine
projection update of order 4 solved by dichotomous coordinate descent, and streams the
taps to the actuator after every window. AHB-Lite registers on a 75 MHz fabric clock set
the step size and regularization floor and read back status and taps. The block is one
flat level on IHP SG13G2 with eight 512x32 SRAMs, closed for a 118 MHz core clock at the
slow corner under a long-life grade (5% late derate beyond OCV).

![Placed layout: forward banks along the north edge, feedback banks along the south edge around the gateway](doc/img/dpd_est_layout.png)

The picture shows the placed design of run R04 (commit c13a24d RTL).

## Status

The design is **not signed off**. The RTL, the testbench, the reference model and the
layout flow through detailed placement are in place, and CI holds them. Clock trees,
routing, the GDS and the full sign-off run are the next work.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, derated | 8.474 ns | WNS +0.630 ns at placement, ideal clocks | R04 |
| Fabric clock | 13.333 ns | -4.114 ns at placement, from `scan_in` into scan data pins; constraint fixed after the run | R04 |
| Window time at `LANES = 1` | 1024 x 40 + 328 = 41,288 cycles | 41,058 | bench `workload`, commit c13a24d |
| Placed cells | about 32,000 planned | 45,543 | R04 |
| Synthesized cells | | 38,916 | R03 |
| Utilization at floorplan | 52% | 52.1% | R04 |
| Outline | 1.6:1 | 2068.32 x 1292.76 um core | R04 |
| Mutants caught | 26 of 30, 14 of 20 control | passing | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.7% lines, 99.0% branches | sign-off `coverage` |
| Insertion delay, skew, clock slew, trunk layers | 2.7 ns, 0.6 ns, 0.3 ns, 100% | not built yet | |
| Hold, IR drop, DRC, LVS | 50 ps, 3%, 0, 0 | not run yet | |

Open items are listed in `signoff/pending`. The run table and records are in `runs/`.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the tools
named in `tools/README.rst`, which says which tool runs each step. The test command is

    make ci

which `.ci/run` calls. It runs the bench, the mutant check, the reference model's tests,
the four-state simulation, synthesis, the layout through detailed placement, the early
sign-off on the placed design, the equivalence check of the placed netlist against the
RTL, and the floorplan check. `make signoff` rebuilds everything and runs the full
sign-off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dpd_est` |
| `tb/` | self-checking testbench and the four-state check |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | generated vectors and the checks' negative inputs |
| `constraints/` | SDC for the functional and the scan shift mode |
| `flow/` | one layout script per stage |
| `scripts/` | the project's own checks and the grade script |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface description, design review |
| `runs/` | run table and records |
