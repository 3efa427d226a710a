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

The picture shows the placed layout of runs R19 and R20 (release 1.2), before the clock
tree, with the standard cells coloured by unit and each cluster of spare cells marked in
white.

## Release 1.3

Release 1.3 adds an adaptation hold: `CMD` bit 3 `HOLD` keeps the taps while the block
goes on capturing, estimating, tracking `ERRPOW` and streaming, and bit 4 `RELEASE` ends
it (interface description, Adaptation hold). It is made as a metal-only change of the
routed release 1.2 database: 18 of the 408 spare cells and two placed cells are
reconnected, no cell is added, removed, moved or resized, and only Via1 to Via4 and
Metal2 to Metal5 differ from the 1.2 GDS. The change is a patch to the RTL and the model
in `eco/`, a change plan in `flow/hold_change.txt` and one layout stage,
`flow/13_hold.tcl`. Its configuration is `signoff/dpd_est_hold.toml` (`dpd_est_hold`),
with the limits of `dpd_est`, the 1.2 layout as the frozen start and the hold bench beside
the locked bench. The integration notes give the cells, nets and masks.

Release 1.2 stays as released and buildable: its RTL, constraints and layout scripts are
unchanged, and `make signoff` rebuilds its layout bit for bit before it starts the change
(`make hold-start-check` holds the checksum). `make signoff` signs off both releases.

![Release 1.3 change: the spare cells used, in green, and the nets that the change routed, in yellow, between the AHB-Lite register file at the south gateway and the tap unit's update enable](doc/img/dpd_est_hold_change.png)

The picture shows the changed layout of runs R21 and R22 around the change, written by `make
hold-picture`: the 20 cells that the change rewires and the 34 nets that it joins them to.

Release 1.3 is commit f44af35. A fresh clone of it, built with
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty `build/` beside the locked
files, rebuilt the 1.2 layout bit for bit and gave **SIGNOFF PASS** for both `dpd_est` and
`dpd_est_hold`, with the locked limits, bench and vectors compared, and every own check
passed on both layouts (run R22, 4,905 s). The 1.3 figures below come from R22. Run R21
records the change plan and its trials. `.ci/run` on a clean clone of commit 9a093bb,
which adds only the hold equivalence target and the picture target, passed in 32 minutes.

Closed for 1.3: the hold's function, tested by the hold bench against the model (six runs,
each failing on a faulty copy of the RTL), with the locked bench passing unchanged on the
patched RTL; equivalence of the changed layout with the changed 1.2 netlist and the rtl
check against the patched RTL in sign-off, and the equivalence checker's proof against the
patched RTL (`make hold-equiv`); the frozen check with no cell added, removed, moved or
resized; the used spares left out of the spare list; every own check on the changed
layout. The open items below hold for both releases. Two things differ from a new
design: a fresh synthesis of the patched RTL maps the lane differently from 1.2 (run R21),
so `files.synth` is the synthesized 1.2 netlist with the change written in, and the four
flops of the hold are on no scan chain, as a metal-only change cannot give them scan
inputs.

## Release 1.2

Release 1.2 is commit b152177. A fresh clone of it, built with
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty `build/` beside the locked
files, rebuilt the layout of run R19 bit for bit and gave **SIGNOFF PASS** with the locked
limits, bench and vectors compared, and every own check passed, the views check and the
lane proof included (run R20, 3,817 s). `.ci/run` on a clean clone of the same commit
with an empty `HOME` passed in 28 minutes at 4 threads.

The figures in the 1.2 column below come from run R19, built in the working checkout at
commit 7ab5bd6 by `make signoff THREADS=8 SIGNOFF_FLAGS=--record`. It gave **SIGNOFF
PASS** with the locked limits, bench and vectors compared, and every own check passed,
the views check included. The commits after it add the lane proof (`make lane-proof`,
which passed on its own and now runs with the unit tests) and documents, and change no
RTL, flow or setting. The run record of R19 gives the details and the trials that led to
it.

Release 1.2 lays the netlist of release 1.1 out again, unchanged, with the same pin
sides, data flow, clock trunk design and grade:

- The outline is the one that 52% starting utilization gives at 1.6:1, now that the
  netlist is smaller: a core of 2014.08 x 1258.74 um and a die of 2034.24 x 1281.42 um
  (2,606,716 um2, against 2,747,267 um2 before). The floorplan check reads 51.85% at the
  floorplan and passes without a pending row. Each edge keeps its pin order of release
  1.1, and every pin moved with its band (integration notes, Pins).
- 408 spare cells in 34 clusters, each with two flops, a multiplexer, four gates, an
  inverter, a buffer and three tie cells, are placed and fixed over the core and along the
  sequencer, the AHB-Lite register file and the tap unit. They are listed in a hand-off
  view, and the integration notes say how a metal-only change takes one.
- The timing models are derated from the block's own timing of each arc, so their slews
  stay the block's own, and every checked model arc agrees with the block within 3.6 ps (10.7 ps before).
- The SRAM clock taps no longer end a step ahead of their bound, every port keeps its
  buffer, and hold is repaired to 65 ps (run R19).

Release 1.1 stays buildable from commit 44fb9a3 (run R18 gives its figures), and release
1.0.1 from commit aa22585 (run R14). On a clean clone of aa22585, `make signoff` works as
released, while `make ci` needs commit 3b736b5 or later, because at aa22585 the bench ran
before the graded kit was made.

Closed: derated setup and hold and the transition limits in both modes, the trunk
script with insertion delay and skew within target, the cycle count of the netlist, the
starting utilization, and the hand-off views (GDS, abstract, setup and hold timing models
at each corner with the grade in their arcs, parasitics at maximum, nominal and minimum
RC, self-contained constraints for both modes, the scan chain list and the spare cell
list), each checked by `make views-check`, which also routes every signal pin of the
abstract from a chip-side top level. The integration notes give the aged margins.

Open in `signoff/pending`:

- `placed_cells`: 40,336 placed cells, 408 of them spares, against about 32,000 planned.
  The specification's size section gives the plan by unit and what sets each unit's cost.
- `lane_equiv`: the equivalence checker's proof of the three-multiplier lane against the
  released lane ends undecided (70 compare points open after 1,800 s). A second method,
  `make lane-proof`, proves the two lanes equal at their ports in every cycle, with the
  multipliers cut and paired on equal operands and the product identity proved in eight
  steps (Testbench, section Lane proof). It passes in about 30 s and fails on a wrapped
  pre-sum, but it joins its identity steps to the product functions by a written
  argument, models the clock gate from its Liberty function and starts from equal
  accumulators, so the item stays listed. `make lane-unit` runs both lanes side by side on
  corner, full-scale and random operands.

The locked bench alone catches 28 of the 30 mutants that sign-off draws, against 29 in
release 1.0.1. The new survivor, a stuck bit of a kept `G` value in the projection
unit, is caught by the test mode bench, which sign-off runs as an extra bench, because
the locked bench cannot change. `tb/README.rst` gives the three survivors and why no port
shows them.

The RTL was frozen at commit c13a24d with `LANES = 1`. Release 1.1 changed five of its
units. Release 1.2 keeps the RTL of release 1.1 and fixes the outline that 52% gives.

| Target | Limit | Release 1.1 (R18) | Release 1.2 (R19) | Release 1.3 (R22) |
|---|---|---|---|---|
| Core clock setup, slow 1.08 V 125 C, 1.10 late derate | 8.474 ns | WNS +0.165 ns, TNS 0 | WNS +0.348 ns, TNS 0 | WNS +0.348 ns, TNS 0 |
| Setup at typical and fast | 8.474 ns | +0.901 ns, +1.079 ns | +0.930 ns, +1.096 ns | +0.930 ns, +1.096 ns |
| Hold, every mode and corner, 50 ps uncertainty | 0 | worst +0.033 ns (fast) | worst +0.040 ns (fast) | worst +0.039 ns (fast) |
| Shift mode (both clocks 40 ns) | 40 ns | setup +18.861 ns, hold +0.033 ns | setup +18.911 ns, hold +0.040 ns | setup +18.911 ns, hold +0.039 ns |
| Core insertion delay at slow (own check) | 2.7 ns | 1.897 ns | 1.825 ns | 1.825 ns |
| Core skew at slow, SRAM clock pins included (own check) | 0.6 ns | 0.560 ns | 0.487 ns | 0.487 ns |
| Clock-tree pin slew, every corner and mode (own check) | 0.3 ns | 0.127 ns at slow | 0.127 ns at slow | 0.127 ns at slow |
| Clock-pin slew at typical (sign-off) | 150 ps | 94 ps | 94 ps | 94 ps |
| Data transition | 0.6 ns | 0.463 ns at slow | 0.489 ns at slow | 0.580 ns at slow |
| Trunk wire on Metal4 and Metal5 at double width (own check) | 100% | 100.00% of 108,190 um | 100.00% of 107,387 um | 100.00% of 107,387 um |
| Static IR drop | 3% | 0.059% on VDD (0.71 mV), 0.044% on VSS | 0.048% on VDD (0.57 mV), 0.052% on VSS (0.63 mV) | 0.048% on VDD, 0.052% on VSS |
| DRC, LVS | 0 | 0 markers, LVS passes | 0 markers, LVS passes with the spares | 0 markers, LVS passes |
| Window time at `LANES = 1` | 1024 x 40 + 328 = 41,288 cycles | 41,063 | 41,063 | 41,063 |
| Outline (goal) | die at most 2,747,300 um2, 1.6:1 | die 2088.48 x 1315.44 um, core 2068.32 x 1292.76 um | die 2034.24 x 1281.42 um, core 2014.08 x 1258.74 um | as 1.2 |
| Utilization at floorplan | 52% | 49.2% (open), 52.1% after routing | 51.85% at the grid stage, 55.4% after routing | as 1.2 |
| Placed cells | about 32,000 planned | 39,875 (open) | 40,336 with 408 spares (open) | 40,336, 18 spares used (open) |
| Tie cells, hold cells | | 547, 497 | 534, 615 | as 1.2 |
| Timing models against the block's own arcs (views check) | 10 ps | at most 10.7 ps (open) | at most 3.6 ps | within 10 ps (views check) |
| Abstract pin access, chip-side route of 219 pins (views check) | 0 opens, 0 violations | 0, 0 | 0, 0 | 0, 0 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30 (28 by the locked bench alone), 18 of 20 | 29 of 30 (28 by the locked bench alone), 18 of 20 | 29 of 30, 18 of 20 (hold bench catches the one drawn in the change) |
| Coverage | 90% lines and branches | 99.7% lines, 99.0% branches | 99.7% lines, 99.0% branches | 99.7% lines, 99.0% branches |
| Power, workload at 118 MHz, typical | | 25.88 mW | 26.02 mW | 26.04 mW |

Release 1.2 keeps or betters every figure of release 1.1 but four. Power rose by
0.14 mW (0.5%): the sign-off report gives 7.24 mW in the clock tree, 13.23 mW in the
flops and 5.52 mW in the logic, against 7.21, 13.20 and 5.45 mW, which follows the 118
more hold cells and 44 more repair buffers of the new placement, while the spares draw
0.1 uW. Data transition rose from 0.463 to 0.489 ns, at the input of a repair buffer on a
long wire of the new placement. The VSS drop rose from 0.044% to 0.052%, at a clock buffer
of the lane, with one strap fewer on the narrower die. Placed cells rose by 461: the 408
spares and the 118 hold cells for the 65 ps hold margin, less 65 elsewhere. Release
1.0.1's figures are in run R14.

Release 1.3 keeps every figure of release 1.2 but three. Hold at fast fell by 0.3 ps
and at slow by 7 ps, because the input budget is referenced to a register near the mean
clock arrival and the two new clock sinks moved that choice to a register 7 ps earlier.
The worst data transition rose from 0.489 to 0.580 ns, at the input of the multiplexer
that gates the tap unit's update enable, which the unit's `a22oi_1` drives over 316 um,
within the 0.6 ns limit by 20 ps. Power rose by 25 uW with the four new flops and wires.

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

For release 1.3, `make signoff` then checks that the rebuilt layout is that of release
1.2, patches copies of the RTL and the model (`make hold-sources`), writes the changed
netlist (`make hold-synth`), makes the layout change (`make hold-eco`), runs the own checks
on the changed layout and the patched RTL (`make hold-own-checks`, views in
`build/views_hold`) and signs off `dpd_est` and `dpd_est_hold` side by side. `make ci` also
runs the hold configuration's lock, design and bench checks on the patched RTL.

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
| `eco/` | the release 1.3 change to the RTL and the model, as patches |
| `signoff/` | sign-off configurations of both releases and the specification's limits |
| `doc/` | specification, interface description, design review |
| `runs/` | run table and records |
