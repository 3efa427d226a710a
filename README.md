# dpd_est

`dpd_est` is the feedback path estimator of a digital predistorter. It captures windows
of 1,024 pairs of the forward reference and the gain-normalized amplifier feedback, adapts
the 24 taps of a memory polynomial (six orders, four delays) by a sign-data affine
projection update of order 4 solved by dichotomous coordinate descent, and streams the
taps to the actuator after every window. AHB-Lite registers on a 75 MHz fabric clock set
the step size and regularization floor and read back status and taps. The block is one
flat level on IHP SG13G2 with eight 512x32 SRAMs, closed for a 118 MHz core clock at the
slow corner under a long-life grade (5% late derate beyond OCV).

![Routed layout with the cells coloured by unit: forward banks along the north edge, feedback banks along the south edge around the gateway](doc/img/dpd_est_layout.png)

The picture shows the routed layout of run R10, which runs R12 to R14 rebuilt unchanged,
with the standard cells coloured by unit.

## Release 1.0.1

Release 1.0.1 is commit aa22585. A fresh clone of it, built with
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty `build/` beside the locked
files, rebuilt the layout of run R10 bit for bit, gave **SIGNOFF PASS** with the locked
limits, bench and vectors compared, and passed the project's own checks (run R14). Every
figure below comes from that run, which equals run R13 in the working checkout.

Changes from release 1.0 (commit e206841), which stays buildable from its commit:

- Sign-off reads the graded kit Liberty that synthesis, the layout and the views read, for
  the standard cells and the SRAMs, in place of the flow platform's older standard-cell
  copy and the SRAM file as installed. Setup at slow moved from +0.534 to +0.493 ns and
  hold at fast from +0.062 to +0.048 ns, and the views' own timing agrees with sign-off
  within 1.2 ps. The former open row `kit_liberty` is closed.
- The views check routes every signal pin of the abstract from a chip-side top level.
- The layout, the RTL and the views are unchanged.

On a clean clone `make ci` needs commit 3b736b5 or later. At aa22585 the bench ran
before the graded kit was made, and its sign-off corners read that kit, so `make ci`
stopped there. `make signoff` of release 1.0.1 makes the kit first and is not affected.

Closed: derated setup and hold and the transition limits in both modes, the trunk
script with insertion delay and skew within target, the cycle count of the netlist, and
the hand-off views (GDS, abstract, setup and hold timing models at each corner with the
grade in their arcs, parasitics at maximum, nominal and minimum RC, self-contained
constraints for both modes, and the scan chain list), each checked by `make views-check`,
which also routes every signal pin of the abstract from a chip-side top level. The
integration notes give the aged margins.

Open in `signoff/pending`:

- `placed_cells`: 47,400 placed cells against about 32,000 planned. The specification's
  size section gives the corrected plan by unit and what sets each unit's cost.

The RTL is frozen at commit c13a24d with `LANES = 1`, and the outline is fixed.

| Target | Limit | Measured |
|---|---|---|
| Core clock setup, slow 1.08 V 125 C, 1.10 late derate | 8.474 ns | WNS +0.493 ns, TNS 0 |
| Setup at typical and fast | 8.474 ns | +0.898 ns, +1.074 ns |
| Hold, every mode and corner, 50 ps uncertainty | 0 | worst +0.048 ns (fast) |
| Shift mode (both clocks 40 ns) | 40 ns | setup +18.855 ns, hold +0.048 ns |
| Core insertion delay at slow (own check) | 2.7 ns | 1.764 ns |
| Core skew at slow, SRAM clock pins included (own check) | 0.6 ns | 0.531 ns |
| Clock-tree pin slew, every corner and mode (own check) | 0.3 ns | 0.181 ns at slow |
| Clock-pin slew at typical (sign-off) | 150 ps | 80 ps |
| Data transition | 0.6 ns | 0.566 ns at slow |
| Trunk wire on Metal4 and Metal5 at double width (own check) | 100% | 100.00% of 102,170 um |
| Static IR drop | 3% | 2.53% on VDD (30.3 mV), 1.60% on VSS |
| DRC, LVS | 0 | 0 markers, LVS passes |
| Window time at `LANES = 1` | 1024 x 40 + 328 = 41,288 cycles | 41,058 |
| Outline (goal) | die at most 2,747,300 um2, 1.6:1 | die 2088.48 x 1315.44 um, core 2068.32 x 1292.76 um |
| Utilization at floorplan | 52% | 52.1%, 56.1% after routing |
| Placed cells | about 32,000 planned | 47,400 (open) |
| Tie cells, hold cells | | 706, 892 (327 at SRAM inputs) |
| Timing models against the block's own arcs (views check) | 10 ps | at most 9.2 ps |
| Abstract pin access, chip-side route of 219 pins (views check) | 0 opens, 0 violations | 0, 0 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 99.7% lines, 98.6% branches |
| Power, workload at 118 MHz, typical | | 36.77 mW |

The run table and the record of each run are in `runs/`.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the tools
named in `tools/README.rst`, which says which tool runs each step. The test command is

    make ci

which `.ci/run` calls. It runs the bench with the coverage and mutant checks, the
reference model's tests, the four-state simulation, the reset runs with late-resolving
and with steered synchronizers, the reset runs from a random start state, the bench's
self-test on faulty copies of the RTL, synthesis, the derate test, the layout through
detailed placement, the early sign-off on the placed design, the equivalence check of
the placed netlist against the RTL, and the floorplan check. `make signoff` rebuilds
everything to GDS and the hand-off views, runs the project's own checks (floorplan,
clock tree, TopMetal2 spacing, scan flush, four-state run, late-resolution, steered and
random-start resets, bench self-test, derate, views) and then the full sign-off. `make
signoff SIGNOFF_FLAGS=--record` also records the figures in `runs/signoff.csv`. `make
views` writes the hand-off views, which `doc/integration.rst` describes.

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
