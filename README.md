# dpd_est

`dpd_est` is the feedback path estimator of a digital predistorter, handed to chip
integration as a hardened block on IHP SG13G2. It captures windows of 1,024 pairs of the
forward reference and the gain-normalized amplifier feedback, adapts the 24 taps of a
memory polynomial (six orders, four delays) by a sign-data affine projection update of
order 4 solved by dichotomous coordinate descent, and streams the taps to the actuator
after every window. AHB-Lite registers on a 75 MHz fabric clock set the step size, the
regularization floor and the adaptation hold. Release 2.0, one flat level with eight
512x32 SRAMs, is signed off at 118 MHz and at 125 MHz from one layout under a long-life
grade (5% late derate beyond OCV). Release 3.0's derivative `dpd_est_m4` has the same
function and ports with four 1024x32 SRAMs on a die 7% smaller, signed off at 125 MHz.

<img src="doc/img/dpd_est_layout.png" width="600" alt="Placed layout of release 2.0 with the cells coloured by unit: forward banks along the north edge, feedback banks along the south edge around the gateway">

Release 2.0 as run R26 placed it (unchanged since), before the clock tree, with the cells
coloured by unit and the spare clusters in white, as `make layout-picture` draws it.

## Targets and results

Every figure below comes from run R33 of release 3.0.3 (commit be02d63), unless its cell
names another run. `dpd_est` signs off the 2.0 layout at the specification's own 118 MHz
grade and `dpd_est_fast` at 125 MHz. Timing figures are worst slack, the port rows give
setup at slow, and each limit is marked as the specification's, the clock tree plan's
(plan, held by the own check) or the sign-off command's.

| Target | Limit | `dpd_est` (2.0, 118 MHz) | `dpd_est_fast` (2.0, 125 MHz) | `dpd_est_m4` (125 MHz) |
|---|---|---|---|---|
| Core clock setup, slow 1.08 V 125 C, 1.10 late derate | slack 0 at 8.474 or 8.000 ns (specification) | +0.532 ns, TNS 0 | +0.058 ns, TNS 0 | +0.056 ns, TNS 0 |
| Setup at typical and fast | slack 0 (specification) | +1.068, +1.184 ns | +0.594, +0.710 ns | +0.600, +0.715 ns |
| Hold in every mode, at fast, typical and slow | slack 0 with 50 ps uncertainty (specification) | +0.045, +0.116, +0.154 ns | +0.045, +0.116, +0.154 ns | +0.016, +0.070, +0.097 ns |
| Scan shift, both clocks 40 ns: setup, hold | slack 0 (specification) | +19.069, +0.045 ns | +19.069, +0.045 ns | +19.066, +0.016 ns |
| Fabric clock `hclk`, 13.333 ns: setup at slow, hold at fast | slack 0 (specification) | +1.727, +0.145 ns | +1.727, +0.145 ns | +2.053, +0.105 ns |
| Capture streams, 3.4 ns in and out: worst `tvalid` to `tready` arc | slack 0, the arc within 1.42 ns at 118 MHz and 0.95 ns at 125 MHz (specification) | +0.824 ns | +0.350 ns (arc 0.600 ns) | +0.359 ns |
| Tap stream, 4.2 ns in and out: `m_tap_tready` into the slice, tap outputs | slack 0 (specification) | +1.920, +3.285 ns | +1.446, +2.811 ns | +1.591, +2.700 ns |
| AHB-Lite, 6.0 ns in and 6.7 ns out: inputs, outputs | slack 0 (specification) | +2.980, +5.002 ns | +2.980, +5.002 ns | +3.435, +5.432 ns |
| Core insertion delay at slow, maximum-RC wires (own check, final layout) | 2.7 ns (plan) | 2.273 ns | 2.273 ns | 2.170 ns |
| Core skew at slow, maximum-RC wires, SRAM clock pins included (own check) | 0.6 ns (plan) | 0.531 ns | 0.531 ns | 0.522 ns |
| Clock tree slew: tree pins in every mode and corner with that corner's wires (own check), clock pins at typical | 0.3 ns (plan), 150 ps (sign-off) | 0.216 ns at slow, 82 ps | 0.216 ns at slow, 82 ps | 0.195 ns at slow, 76 ps |
| Data transition | 0.6 ns (specification) | 0.484 ns at slow | 0.484 ns at slow | 0.430 ns at slow |
| Trunk on Metal4 and Metal5 at double width (own check) | 100% (plan) | 100.00% of 108,424 um | 100.00% of 108,424 um | 100.00% of 97,760 um |
| Static IR drop, VDD and VSS | 3% per rail (specification) | 0.051%, 0.055% | 0.054%, 0.059% | 0.061%, 0.045% |
| Utilization at the floorplan, die | 52% within 51.5 to 52.5%, die goal of the configuration (specification) | 52.38%, 2,606,716 um2 (goal 2,747,300) | 52.38%, 2,606,716 um2 (goal 2,606,800) | 51.74%, 2,424,853 um2 (goal 2,490,000) |
| Placed cells, SRAMs not counted | about 32,000 planned (specification) | 41,550 with 408 spares, open | 41,550 with 408 spares, open | 39,467 with 384 spares, open |
| Window time at `LANES = 1` | at most 41,288 cycles (specification) | 41,064 cycles, 348.0 us | 41,064 cycles, 328.5 us | 41,064 cycles, 328.5 us |
| Mutants caught, all and control (locked bench alone) | 85% and 70% (sign-off) | 29 of 30, 18 of 20 (28, 18) | 29 of 30, 18 of 20 (28, 18) | 29 of 30, 19 of 20 (28, 18) |
| Coverage, lines and branches (locked bench alone) | 90% (sign-off) | 100%, 99.4% (99.7%, 99.0%) | 100%, 99.4% (99.7%, 99.0%) | 100%, 99.4% (99.7%, 99.0%) |
| DRC, LVS | 0 (sign-off) | 0 markers of 862 rules, LVS passes | 0 markers of 862 rules, LVS passes | 0 markers of 862 rules, LVS passes |
| Power on the workload at typical | none | 26.55 mW | 28.07 mW | 26.33 mW |

That run rebuilt both layouts bit for bit and reproduced every sign-off figure of runs R26,
R28 and R30, from which the integration notes and the release history give them (with R25
for 2.0, and R30 for the placed cells). The clock tree rows are timed with each corner's
wires, maximum RC at slow, as first measured in run R32; up to release 3.0.2 the check
timed the tree without wire parasitics and gave 1.869 ns and 0.561 ns for 2.0 (Releases,
section Release 3.0.3). The worst `hclk` endpoint is the `scan_in` path into the chain
head, bounded at 8.0 ns. `.ci/run` on a clean clone of commit be02d63 with
an empty `HOME` passed in 824 s (14 minutes) at eight threads, after run R33.

## Closed and open

Every target above is closed for all three configurations except placed cells, the one
row of `signoff/pending`: 41,550 in release 2.0 and 39,467 in the derivative, against
about 32,000 planned. `LANES = 1` is the smallest lane count, the solver, tap unit and
projection unit stay above their budgets, and the layout adds about 22% for the grade's
fanout and slew limits (specification, section Size and lane count). The 41,558 that
earlier releases gave for 2.0 is the finish stage's count, which includes the eight SRAMs.

Weak points that pass:

- Setup at 125 MHz rests on the routed timing ECO, +0.058 ns in 2.0 (0.158 ns short
  before it) and +0.056 ns in the derivative, whose hold at fast keeps +0.016 ns.
- The skew of 2.0 (0.531 ns) is within 0.07 ns of its limit, and its utilization at the
  floorplan (52.38%) so near the 52.5% ceiling that about 45 more scan flops would need
  the band or the outline revisited.
- The locked bench sees the derivative's repeat-read store only through the store's
  assertion, and alone it catches 28 of the 30 mutants, the test mode bench the 29th
  (Testbench, section Surviving mutants).
- The lane proof from reset compares RTL with RTL with `scan_en` low, its last identity
  step rests on the solver's ring simplifier, and its cut points on a written argument.
- The memory budget of `make signoff` counts only the steps' own peaks, sampled once a
  second at eight threads here, and one sign-off alone on the same layout peaked 12.60 GB
  in run R30, 15.15 GB in R31 and 12.41 GB in R33.
- The interface description's bounds on core read wait states and on the cycle in which
  `CORE_RESET` is first read as 0 were simulated with every synchronizer on time and
  all late; the upper bound with both resets released together counts a late core reset
  synchronizer, which the late simulation does not model, from a cycle model only. The
  `clk` edges at which START takes effect and the point at which a window is freed come
  from the RTL, not from a measurement here.
- A layout step's stamp holds neither the tool versions nor the thread count. Release
  2.0's final DEF came out the same at six and eight threads (run R26), and the
  derivative's was built at eight threads only.

Releases, the release history, gives each release's commit, run, figures and rebuild.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off, and the tools
that `tools/README.rst` names with their versions and the step that each runs. Only a
run that ends in **SIGNOFF PASS** counts as signed off. The test command is `make ci`,
which `.ci/run` calls with up to eight threads. It runs 2.0's bench with coverage and
mutants, the unit tests and proofs, synthesis, placement, early sign-off and equivalence
of both parts, with their checks, in three chains side by side, and logs each step in
`build/`.

`make signoff` rebuilds both parts to GDS and their hand-off views, fails unless each
final DEF is the released one (`make release-check`), runs each part's own checks and
signs off `dpd_est_fast`, `dpd_est` and `dpd_est_m4`. Its steps run side by side within
a memory budget of their measured peaks, 80% of the machine's memory by default, and log
to `build/signoff_steps/`. On a machine with other runs, give a smaller
`SIGNOFF_MEMORY_GB` or `SIGNOFF_SERIAL=1`. `SIGNOFF_FLAGS=--record` also writes the
figures to `runs/signoff.csv`. `make views` writes the hand-off views that the
integration notes describe. Put `VARIANT=m4` on any target to run it for the derivative
in `build/m4` (for example `make VARIANT=m4 eco views-check`). `make unit-tests` runs the
unit tests and proofs of the redesigned units against their released versions, and
`make path-groups` reports setup slack by path group at a stage (`REPORT_STAGE`, the
placed design by default), as runs R23 and R27 used it.

Synthesis, the layout stages, the routed timing and the views rerun when the content of
an input changes, not on a file date. A step's stamp in `build/layout/stamps/` holds the
digests of its files, its command and the value of every layout setting that its last
run read, so a placement setting reruns placement and the later stages only.

| Folder or file | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dpd_est`; `rtl/m4/` the derivative's store and bank wrapper |
| `tb/` | self-checking testbench, test mode bench, unit tests, proofs and the four-state check |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | generated vectors, the checks' negative inputs and the released units |
| `constraints/` | SDC for the functional mode at 118 and at 125 MHz, the derivative's functional mode, and the scan shift mode |
| `flow/` | one layout script per stage, with the derivative's settings in `flow/settings_m4.tcl` |
| `scripts/` | the project's own checks and the grade script |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configurations of both grades and of the derivative, and the specification's limits |
| `doc/` | specification, interface description, integration notes, design review, releases |
| `runs/` | run table and records |
| `design.json`, `design_m4.json` | the RTL and bench of release 2.0 and of the derivative |
