# dpd_est

`dpd_est` is the feedback path estimator of a digital predistorter. It captures windows
of 1,024 pairs of the forward reference and the gain-normalized amplifier feedback, adapts
the 24 taps of a memory polynomial (six orders, four delays) by a sign-data affine
projection update of order 4 solved by dichotomous coordinate descent, and streams the
taps to the actuator after every window. AHB-Lite registers on a 75 MHz fabric clock set
the step size and regularization floor and read back status and taps. The block is one
flat level on IHP SG13G2 with eight 512x32 SRAMs, closed for a 118 MHz core clock at the
slow corner under a long-life grade (5% late derate beyond OCV).

![Placed layout with the cells coloured by unit: forward banks along the north edge, feedback banks along the south edge around the gateway](doc/img/dpd_est_layout.png)

The picture shows the placed layout of runs R17 and R18 (release 1.1), before the clock
tree, with the standard cells coloured by unit.

## Release 1.1

Release 1.1 is commit 44fb9a3. A fresh clone of it, built with
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty `build/` beside the locked
files, rebuilt the layout of run R17 bit for bit and gave **SIGNOFF PASS** with the locked
limits, bench and vectors compared (run R18). The project's own checks passed except the
views check, whose slow setup model misses one arc by 0.7 ps (`model_arcs` below). Every
figure in the 1.1 column comes from that run, which equals run R17.

Release 1.1 takes cells and power out of release 1.0.1 on the same outline, with the same
function, ports, pin sides and clock trunk:

- The tap unit forms the order-1 conversion of the stream one term a cycle, the lane
  forms its complex product with three multipliers, the projection unit keeps six `G`
  values in place of twelve, and the sequencer and solver clock-gate their held registers
  in place of hold multiplexers (design review rows DR-17 to DR-21, each with its check).
- Scan enable and both resets get planned fanout trees, hold repair pads only the ends
  that miss, ties are shared wider, clock leaves are driven from `buf_4`, also below the
  clock gates, and the Metal5 straps sit midway between the rails (runs R15 and R16). The
  last change took the IR drop from 2.53% to 0.06%, because one rail per strap had lost
  its feed.
- Synthesis runs at high effort (run R16).

The result is 39,875 placed cells against 47,400 and 25.88 mW against 36.77 mW on the
workload at typical. Setup at slow fell from +0.493 to +0.165 ns and hold at fast from
+0.048 to +0.033 ns, both still met with the grade. The window takes 41,063 cycles
against 41,058, within the 41,288 of the specification.

Release 1.0.1 stays buildable from commit aa22585 (run R14 gives its figures). On a clean
clone its `make signoff` works as released, while `make ci` needs commit 3b736b5 or later,
because at aa22585 the bench ran before the graded kit was made.

Closed: derated setup and hold and the transition limits in both modes, the trunk
script with insertion delay and skew within target, the cycle count of the netlist, and
the hand-off views (GDS, abstract, setup and hold timing models at each corner with the
grade in their arcs, parasitics at maximum, nominal and minimum RC, self-contained
constraints for both modes, and the scan chain list), each checked by `make views-check`,
which also routes every signal pin of the abstract from a chip-side top level. The
integration notes give the aged margins.

Open in `signoff/pending`:

- `placed_cells`: 39,875 placed cells against about 32,000 planned. Release 1.1 meets the
  40,000 aimed at, and the specification's size section gives the plan by unit and what
  sets each unit's cost.
- `starting_utilization`: the outline stays as frozen in release 1.0 at 52.1%, so the
  smaller netlist fills 49.2% of the core at the floorplan against the 52% start. The
  floorplan check reports it as pending while it is listed.
- `model_arcs`: the slow setup model's arc from `clk` to `m_tap_tvalid` reads 10.7 ps
  above the block's own timing, against the 10 ps of the views check, so `make
  views-check` fails. The model errs on the pessimistic side, and the other 17 arcs agree
  within 6.2 ps.
- `lane_equiv`: the proof of the three-multiplier lane against the released lane ends
  undecided (70 compare points open after 1,800 s). The lane is checked by `make
  lane-unit`, which runs both lanes side by side on corner, full-scale and random
  operands, by the bench against the model and by the four-state run.

The locked bench alone catches 28 of the 30 mutants that sign-off draws, against 29 in
release 1.0.1. The new survivor, a stuck bit of a kept `G` value in the projection
unit, is caught by the test mode bench, which sign-off runs as an extra bench, because
the locked bench cannot change. `tb/README.rst` gives the three survivors and why no port
shows them.

The RTL was frozen at commit c13a24d with `LANES = 1`. Release 1.1 changes five of its
units, and the outline stays fixed.

| Target | Limit | Release 1.0.1 (R14) | Release 1.1 (R18) |
|---|---|---|---|
| Core clock setup, slow 1.08 V 125 C, 1.10 late derate | 8.474 ns | WNS +0.493 ns, TNS 0 | WNS +0.165 ns, TNS 0 |
| Setup at typical and fast | 8.474 ns | +0.898 ns, +1.074 ns | +0.901 ns, +1.079 ns |
| Hold, every mode and corner, 50 ps uncertainty | 0 | worst +0.048 ns (fast) | worst +0.033 ns (fast) |
| Shift mode (both clocks 40 ns) | 40 ns | setup +18.855 ns, hold +0.048 ns | setup +18.861 ns, hold +0.033 ns |
| Core insertion delay at slow (own check) | 2.7 ns | 1.764 ns | 1.897 ns |
| Core skew at slow, SRAM clock pins included (own check) | 0.6 ns | 0.531 ns | 0.560 ns |
| Clock-tree pin slew, every corner and mode (own check) | 0.3 ns | 0.181 ns at slow | 0.127 ns at slow |
| Clock-pin slew at typical (sign-off) | 150 ps | 80 ps | 94 ps |
| Data transition | 0.6 ns | 0.566 ns at slow | 0.463 ns at slow |
| Trunk wire on Metal4 and Metal5 at double width (own check) | 100% | 100.00% of 102,170 um | 100.00% of 108,190 um |
| Static IR drop | 3% | 2.53% on VDD (30.3 mV), 1.60% on VSS | 0.059% on VDD (0.71 mV), 0.044% on VSS |
| DRC, LVS | 0 | 0 markers, LVS passes | 0 markers, LVS passes |
| Window time at `LANES = 1` | 1024 x 40 + 328 = 41,288 cycles | 41,058 | 41,063 |
| Outline (goal) | die at most 2,747,300 um2, 1.6:1 | die 2088.48 x 1315.44 um, core 2068.32 x 1292.76 um | same |
| Utilization at floorplan | 52% | 52.1%, 56.1% after routing | 49.2% (open), 52.1% after routing |
| Placed cells | about 32,000 planned | 47,400 | 39,875 (open) |
| Tie cells, hold cells | | 706, 892 (327 at SRAM inputs) | 547, 497 |
| Timing models against the block's own arcs (views check) | 10 ps | at most 9.2 ps | at most 10.7 ps (open), 6.2 ps on the other 17 arcs |
| Abstract pin access, chip-side route of 219 pins (views check) | 0 opens, 0 violations | 0, 0 | 0, 0 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | 29 of 30 (28 by the locked bench alone), 18 of 20 |
| Coverage | 90% lines and branches | 99.7% lines, 98.6% branches | 99.7% lines, 99.0% branches |
| Power, workload at 118 MHz, typical | | 36.77 mW | 25.88 mW |

The run table and the record of each run are in `runs/`.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the tools
named in `tools/README.rst`, which says which tool runs each step. The test command is

    make ci

which `.ci/run` calls. It runs the bench with the coverage and mutant checks, the
reference model's tests, the four-state simulation, the reset runs with late-resolving
and with steered synchronizers, the reset runs from a random start state, the bench's
self-test on faulty copies of the RTL, the unit tests and proofs of the redesigned units
against their released versions (`make unit-tests`), synthesis, the derate test, the layout through
detailed placement, the early sign-off on the placed design, the equivalence check of
the placed netlist against the RTL, and the floorplan check. `make signoff` rebuilds
everything to GDS and the hand-off views, runs the project's own checks (floorplan,
clock tree, TopMetal2 spacing, scan flush, four-state run, late-resolution, steered and
random-start resets, bench self-test, unit tests, derate, views) and then the full
sign-off. `make
signoff SIGNOFF_FLAGS=--record` also records the figures in `runs/signoff.csv`. `make
views` writes the hand-off views, which `doc/integration.rst` describes.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dpd_est` |
| `tb/` | self-checking testbench, test mode bench, unit tests and the four-state check |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | generated vectors, the checks' negative inputs and the released units |
| `constraints/` | SDC for the functional and the scan shift mode |
| `flow/` | one layout script per stage |
| `scripts/` | the project's own checks and the grade script |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface description, design review |
| `runs/` | run table and records |
