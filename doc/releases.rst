dpd_est releases
================

``dpd_est`` is released as a hardened block on IHP SG13G2. Release 2.0, with eight
512x32 SRAMs, serves a 125 MHz and a 118 MHz grade from one layout, and release 3.0 adds
the derivative ``dpd_est_m4`` with four 1024x32 SRAMs at 125 MHz and keeps release 2.0 as
released. Each release is a commit of this repository, signed off in a recorded run.

To rebuild a release, clone the repository, check out the release commit, copy the locked
files in and run the sign-off:

.. code-block:: sh

   git clone <repository> dpd_est-<release>
   cd dpd_est-<release>
   git checkout <commit>
   rsync -rl --exclude pending <locked files>/ .
   make signoff THREADS=8 SIGNOFF_FLAGS=--record

``<locked files>`` is the folder of locked limits, benches and vectors that the releases
were signed off against. ``SIGNOFF_FLAGS=--record`` also writes the figures into
``runs/signoff.csv``, as runs R20, R26, R28, R30, R31 and R33 did. Releases 1.2 and 1.3
build together from one commit (section Release 1.3).

Release 3.0.3
-------------

Release 3.0.3 moves no layout. Against release 3.0.2 it changes:

- The clock tree check times each corner with that corner's parasitics of the views
  (capacitance x1.12 at slow, x1.0 at typical, x0.88 at fast), prints the file it read
  and fails on a file that is not the corner's; the slow corner fed the typical file is a
  new wrong input of the check. Up to release 3.0.2 the check timed the tree with no wire
  parasitics at all, because the layout tool's extraction in the check's own session never
  reached its timer. On the same layouts ``clk`` at slow now reads 2.273 ns insertion delay
  and 0.531 ns skew in 2.0 (1.869 and 0.561 ns before) and 2.170 and 0.522 ns in the
  derivative (1.820 and 0.480 ns before); tree slew at slow 0.216 and 0.195 ns (0.127 ns
  before). All stay within the plan's 2.7 ns, 0.6 ns and 0.3 ns (run R32). The clock
  figures of the earlier sections below are the old check's.
- The interface description states eleven behaviours at the ports that it left open or
  gave wrong: the end point of the window time and its bound for a window that waited,
  the ``clk`` edges at which START takes effect, what an idle core is, the counts and
  taps that ``hresetn`` alone keeps, ``ERRPOW`` across ``TAP_INIT``, ``TAP_Q`` after an
  unusual ``TAP_I`` read, a core read behind a message, the wait states of a core read
  (5 to 8, 7 to 9 for ``TAP_I``) and the cycle in which ``CORE_RESET`` is first read as 0,
  the clock frequencies for which the crossings are specified, and when the estimator
  frees a window. The specification and the integration notes follow where they give the
  same figures. The design is unchanged.

Release 3.0.3 is commit be02d63. A fresh clone of it, built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from an empty ``build/`` beside the locked files with no other
run on the machine, held both final DEFs at their released digests, passed every own
check of both parts, the clock tree check with its four wrong inputs among them, and gave
**SIGNOFF PASS** for ``dpd_est_m4``, ``dpd_est_fast`` and ``dpd_est`` in that one run,
with the lock compared and ``runs/signoff.csv`` unchanged (run R33, 9,775 s, on a machine
new to the project). The machine's memory in use peaked at 12.71 GB and the largest
single process at 5.12 GB. ``.ci/run`` on a clean clone of commit be02d63 with an empty
``HOME`` passed in 824 s (14 minutes) at eight threads, after run R33. Later commits change
only documents and run records.

Release 3.0.2
-------------

Release 3.0.2 moves no layout. Against release 3.0.1 it changes:

- The README is a one-page hand-off that opens with the design, one picture and one table
  of targets against the results of all three configurations. The release history moved
  here, and the two identical pictures of the placed 2.0 layout became one file, which
  ``make layout-picture`` draws again byte for byte from the placed stage.
- The layout stages, the routed extraction and timing, and the views rerun when the
  content of an input changes, not on a file date. Each step's stamp in
  ``build/layout/stamps`` holds the digests of its files (script, hooks, constraints, the
  checkpoint or parasitics that it reads, kit files), its command, and the value of every
  layout setting that its last run read. The settings record their first read of each
  variable, procedure and environment entry when ``LAYOUT_READS`` names a file. After a
  run the stamp takes the new record but keeps its date, so the record alone reruns
  nothing. A placement setting therefore reruns global placement and the later stages
  only, and a build copied under a newer checkout reruns nothing whose inputs are
  unchanged. Stamping takes about 12 s for each part.
- ``signoff/pending`` and the integration notes give 2.0's placed cells as sign-off counts
  them, 41,550 without the eight SRAMs. Releases up to 3.0.1 gave 41,558, the finish
  stage's count, which includes them.

Release 3.0.2 is commit 9e9b1cc. A fresh clone of it, built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from an empty ``build/`` beside the locked files with no other
run on the machine, held both final DEFs at their released digests, passed every own
check of both parts and gave **SIGNOFF PASS** for ``dpd_est_m4``, ``dpd_est_fast`` and
``dpd_est`` in that one run, with the lock compared and every figure of run R30 unchanged
but the bench's simulation time (run R31, 9,116 s). The machine's memory in use peaked at
15.71 GB and the largest single process at 4.94 GB. The sign-off of ``dpd_est_fast``
peaked at 15.15 GB, 2.5 GB above R30, so ``scripts/signoff_steps.txt`` now carries the
largest peak of runs R29 to R31 for each step. On that run's finished build, touching all
320 committed files and running ``make eco views`` for both parts reran no step and wrote
no file (about 10 s a part), and in a scratch copy the change of ``place_density`` from
0.62 to 0.60 reran global placement and every later stage and view step of both parts,
and no earlier stage. ``.ci/run`` on a clean clone of commit 9e9b1cc with an empty
``HOME`` passed in 786 s (13 minutes) at eight threads, after run R31. Later commits change only
documents, run records and the measured peaks.

.. list-table:: Steps of ``make signoff`` at eight threads, run R31
   :header-rows: 1

   * - Step
     - Time
     - Peak
   * - Build of 2.0, of the derivative
     - 450 s, 418 s
     - 1.50 GB, 1.56 GB
   * - Own checks of 2.0, of the derivative
     - 1,358 s, 1,051 s
     - 2.68 GB, 0.94 GB
   * - Sign-off ``dpd_est_m4``
     - 2,148 s
     - 13.87 GB
   * - Sign-off ``dpd_est_fast``
     - 2,860 s
     - 15.15 GB
   * - Sign-off ``dpd_est``
     - 2,625 s
     - 14.39 GB

Open in ``signoff/pending`` at release 3.0.2: ``placed_cells`` (41,550 in 2.0, 39,467 in
the derivative, against about 32,000 planned).

Weak points of release 3.0.2:

- A layout step's stamp holds neither the tool versions nor the thread count. Release
  2.0's final DEF came out the same at six and eight threads (run R26), and the
  derivative's was built at eight threads only.
- A file that a step reads without naming it as an input or through a setting is not in
  its stamp. The steps name their scripts, hooks, constraints, checkpoints, parasitics,
  the kit's GDS and the platform's RC files, and a setting that names files adds their
  digests.
- The builds took 450 s and 418 s against 343 s and 323 s in R30. Stamping takes about
  10 s a part, and the rest was not traced.

Release 3.0.1
-------------

Release 3.0.1 moves no layout and closes the checks around both: the clock tree targets
on the final layouts, one ``make signoff`` run that signs off every configuration,
hand-off constraints per grade and the lane's equivalence proof. ``make signoff`` holds each part's final DEF to its released digest (``make
release-check``), 2.0 to run R26's 94511a8a... and the derivative to run R28's
46578995..., each with a self-test that mirrors one filler cell of a copy and must fail.
Against release 3.0 it changes:

- The clock tree check reads each part's final layout, after the routed timing ECO and
  the fill, which the GDS and sign-off read, in both modes and at all three corners. A
  third wrong input moves one trunk piece from Metal4 down to Metal2 in a copy of the
  final DEF, and the trunk share fails on it. The figures equal those of the routed stage
  before the ECO (table below, run R30), because the ECO resizes and adds cells on data
  nets only and changes no clock net. At release 3.0 the check read the routed stage
  before the ECO.
- ``make signoff`` runs its steps side by side while the peaks measured for them fit a
  memory budget, by default 80% of the machine's memory (37.8 of 47.2 GB here), which
  leaves 9.4 GB for the system and the page cache. Runs R29 and R30 measured every step
  at eight threads: a sign-off peaks at 12.3 to 14.4 GB and takes at least about 36
  minutes, a build 1.6 GB, the own checks 0.9 to 2.6 GB (table below). The builds and own
  checks of both parts therefore run together, two sign-offs side by side and the third
  after them. ``SIGNOFF_SERIAL=1`` runs one step at a time and ``SIGNOFF_MEMORY_GB`` sets
  another budget. With ``SIGNOFF_FLAGS=--record`` the sign-offs run one after another, so
  only one writes ``runs/signoff.csv`` at a time. Each step's time and peak go to
  ``build/signoff_steps/memory.csv``, and a sign-off that ends without SIGNOFF PASS fails
  the run with its name and log.
- Each functional hand-off constraints file holds its own grade alone, with the core
  period once in its ``create_clock``. For 2.0 these are ``dpd_est_func.sdc`` at 118 MHz
  and ``dpd_est_func_125.sdc`` at 125 MHz, for the derivative ``dpd_est_m4_func.sdc`` at
  125 MHz with the multicycle path and its reason. ``make views-check`` compares every
  ``create_clock`` with the sign-off configuration of its grade and the design
  description, and refuses another grade's frequency or period in a file. The models,
  abstracts and parasitics are byte-identical to 3.0's.
- ``make lane-proof-reset`` proves the lane equal to the released lane from reset, with
  the product identity proved on the module that the harness reads and the clock gate
  model compared with the kit's cell (Testbench, section Lane proof from reset). It runs
  with the unit tests, so ``lane_equiv`` has left the pending list.

Release 3.0.1 is commit 482d184. A fresh clone of it, built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from an empty ``build/`` beside the locked files with no other
run on the machine, held both final DEFs at their released digests, passed every own
check of both parts and gave **SIGNOFF PASS** for ``dpd_est_m4``, ``dpd_est_fast`` and
``dpd_est`` in that one run, with the lock compared and the figures of R26 and R28
unchanged (run R30, 9,008 s). The machine's memory in use peaked at 15.05 GB and the
largest single process at 5.13 GB. The figures of this section come from R30. Later
commits change only documents, run records and the measured peaks in
``scripts/signoff_steps.txt``, which leave the order of the steps unchanged. ``.ci/run``
on a clean clone of commit 482d184 with an empty ``HOME`` passed in 854 s (14 minutes) at
eight threads, after run R30, in the same three chains with the scheduler's self-test and
the lane proof from reset added.

.. list-table:: Clock tree, own check
   :header-rows: 1

   * - Figure
     - Limit
     - 2.0, routed stage (R26)
     - 2.0, final layout (R30)
     - Derivative, routed stage (R28)
     - Derivative, final layout (R30)
   * - Core insertion delay at slow
     - 2.7 ns
     - 1.869 ns
     - 1.869 ns
     - 1.820 ns
     - 1.820 ns
   * - Core skew at slow, SRAM clock pins included
     - 0.6 ns
     - 0.561 ns
     - 0.561 ns
     - 0.480 ns
     - 0.480 ns
   * - Tree pin slew, every mode and corner
     - 0.3 ns
     - 0.127 ns at slow
     - 0.127 ns at slow
     - 0.127 ns at slow
     - 0.127 ns at slow
   * - Trunk on Metal4 and Metal5 at double width
     - 100%
     - 100.00% of 108,424 um
     - 100.00% of 108,424 um
     - 100.00% of 97,760 um
     - 100.00% of 97,760 um

.. list-table:: Steps of ``make signoff`` at eight threads
   :header-rows: 1

   * - Step
     - Time alone (R30)
     - Peak (R30)
     - Peak sharing the machine (R29)
   * - Build of 2.0, of the derivative
     - 343 s, 323 s
     - 1.52 GB, 1.59 GB
     - 1.50 GB, 1.54 GB
   * - Own checks of 2.0, of the derivative
     - 1,141 s, 835 s
     - 2.12 GB, 0.93 GB
     - 2.60 GB, 1.01 GB
   * - Sign-off ``dpd_est_m4``
     - 2,175 s
     - 12.69 GB
     - 13.52 GB
   * - Sign-off ``dpd_est_fast``
     - 2,974 s
     - 12.60 GB
     - 12.31 GB
   * - Sign-off ``dpd_est``
     - 2,688 s
     - 14.38 GB
     - 12.25 GB

A peak is the summed memory of the step's processes, sampled once a second. In R30 the
sign-offs ran one after another for ``--record``, with the two own-check steps beside them
at first. At the default budget the builds and own checks run together, two sign-offs side
by side (26.3 GB planned) and the third after one of them. A run without ``--record``
therefore plans at most about 29 GB.

``lane_equiv`` was open in ``signoff/pending`` up to release 3.0. The equivalence
checker's proof of the three-multiplier lane against the released lane ends undecided (70
compare points open after 1,800 s), because the lane's three products and the released
lane's four meet only at the accumulators. A second method, ``make lane-proof``, proves
the two lanes equal at their ports in every cycle, but it joins its identity steps to the
product functions by a written argument, models the clock gate from its Liberty function
and starts from equal accumulators. The third, ``make lane-proof-reset``, starts from
reset, proves the identity on the module that the harness reads and compares the gate
model with the kit's cell by simulation. It passes (run R30), and release 3.0.1 takes the
item off the list. ``make lane-unit`` runs both lanes side by side on corner, full-scale
and random operands.

Open in ``signoff/pending`` at release 3.0.1: ``placed_cells`` (41,558 in 2.0, 39,467 in
the derivative, against about 32,000 planned). Every other figure of both parts is the one
of release 3.0 (R26 for 2.0, R28 for the derivative), since neither layout changed.

Weak points of release 3.0.1:

- The peaks are sampled once a second and hold for this machine at eight threads, and a
  sign-off alone peaked 2.1 GB higher than beside other runs. The budget counts only the
  steps' own peaks, not other runs on the machine.
- The lane proof from reset compares RTL with RTL with ``scan_en`` low, its last identity
  step rests on the solver's ring simplifier, and the soundness of its cut points is a
  written argument.
- The layout stages rerun when an input is newer than their output, not when its content
  changes, so a build copied under a newer checkout repeats them (the synthesis and kit
  stages use content stamps). Release 3.0.2 gives them content stamps.

Release 3.0: the four-memory derivative ``dpd_est_m4``
------------------------------------------------------

.. figure:: img/dpd_est_m4_layout.png
   :width: 100%

   Placed layout of ``dpd_est_m4``: two forward banks at the west end of the north edge,
   two feedback banks below them at the south edge, the lanes, solver and tap unit in the
   east half.

``dpd_est_m4`` has the function, ports, registers, port budgets and 125 MHz grade of
release 2.0, and its top module is ``dpd_est``, so the locked bench, the test-mode bench and
the hold bench run against it unchanged. Only the sample store and the bank wrapper differ
(``rtl/m4``, specification, section Four-memory derivative). Each stream keeps window
``w`` in bank ``w``, a 1024x32 SRAM, whose clock to output of about 7.98 ns at slow under
the derate takes two cycles. The store gives the macro the cycle of 2.0's bank output
register, so read data still come four cycles after the request and a window still takes
41,064 cycles. The multicycle path from the macros to the 64 read registers holds only
while no bank is read or written in the cycle after its read (design review DR-29). The
store asserts that rule in every simulation, ``make store-m4-proof`` proves it on the
stores' bank enables with capture, the sequencer and the basis driving them, and a store
that repeats each read one cycle later fails the assertion, the proof and the locked
bench. ``make store-m4-unit`` runs the derivative's store beside 2.0's on the same
requests. Its configuration is ``signoff/dpd_est_m4.toml`` (``dpd_est_m4``) with the locked
``signoff/dpd_est_m4.limits.toml``, its design description ``design_m4.json``, and ``make
VARIANT=m4`` builds it in ``build/m4``.

The outline is the one that 52% gives at 1.6:1 for the derivative's netlist: a core of
1941.60 x 1213.38 um and a die of 1961.76 x 1236.06 um, 2,424,853 um2 against 2,606,716
um2 for 2.0 (7.0% less, goal at most 2,490,000 um2). Each stream's two banks sit side by
side at the west end of their edge, forward on the north edge and feedback on the south
edge, with capture, the basis generator and part of the projection unit in the band
between them, and the lanes, the solver and the tap unit in the macro-free east half (run
R27, which gives the trial through placement by path group). The east half did not crowd
(40% of its rows filled against 43% in the band), so the pairs stayed at the west ends.
Every pin keeps 2.0's side and order, at its share of its new range, with the four capture
handshake pins together (DR-26). The integration notes give the pin spans against 2.0.
The picture shows the placement of run R27, which release 3.0 builds unchanged.

Release 3.0 is commit cec0b81. A fresh clone of it, built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from an empty ``build/`` beside the locked files, rebuilt release
2.0's layout bit for bit (final DEF sha256 94511a8a..., which ``make release-2.0-check``
holds), gave **SIGNOFF PASS** for ``dpd_est_fast`` and ``dpd_est`` with the lock compared
and the figures of R26, and passed every own check on both layouts (run R28, 6,733 s). The
kernel's out-of-memory killer stopped the derivative's sign-off in that run, because a
second full run shared the machine. It was run again alone in the same clone with the
same command and gave **SIGNOFF PASS** for ``dpd_est_m4`` with the lock compared (2,420 s).
The derivative's figures below come from R28. ``.ci/run`` on a clean clone with an empty
``HOME`` passed at commit f5d64e6 in 19 minutes at eight threads, in three chains side by
side (2.0's bench chain 1,139 s, the rest of 2.0 919 s, the derivative's chain 590 s
followed by 2.0's reset runs 435 s), with the derivative's sign-off running beside it.
Later commits change only documents and run records, except 53e6bb3, which rebalanced the
CI chains and leaves ``make signoff`` as released.

.. list-table:: Release 3.0 against release 2.0
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.0 (R26)
     - ``dpd_est_m4`` (R28)
   * - Die
     - 2,606,800 um2 (2.0), 2,490,000 um2 (derivative)
     - 2,606,716 um2
     - 2,424,853 um2, 7.0% less
   * - Utilization at floorplan
     - 52% (band 51.5 to 52.5%)
     - 52.38%
     - 51.74%
   * - Core clock setup, slow 1.08 V 125 C, 1.10 late derate, 125 MHz
     - 0
     - +0.058 ns
     - +0.056 ns, TNS 0
   * - Setup at typical and fast
     - 0
     - +0.594, +0.710 ns
     - +0.600, +0.715 ns
   * - Hold, every mode and corner
     - 0
     - +0.045 ns (fast), +0.116 (typical), +0.154 (slow)
     - +0.016 ns (fast), +0.070 (typical), +0.097 (slow)
   * - Shift mode (both clocks 40 ns)
     - 0
     - setup +19.069 ns, hold +0.045 ns
     - setup +19.066 ns, hold +0.016 ns
   * - Core insertion delay at slow (own check)
     - 2.7 ns
     - 1.869 ns
     - 1.820 ns
   * - Core skew at slow, SRAM clock pins included (own check)
     - 0.6 ns
     - 0.561 ns
     - 0.480 ns
   * - Clock-tree pin slew, every corner and mode (own check)
     - 0.3 ns
     - 0.127 ns at slow
     - 0.127 ns at slow
   * - Clock-pin slew at typical (sign-off)
     - 150 ps
     - 82 ps
     - 76 ps
   * - Data transition
     - 0.6 ns
     - 0.484 ns at slow
     - 0.430 ns at slow
   * - Trunk wire on Metal4 and Metal5 at double width (own check)
     - 100%
     - 100.00% of 108,424 um
     - 100.00% of 97,760 um
   * - Static IR drop
     - 3%
     - 0.054% VDD, 0.059% VSS
     - 0.061% VDD, 0.045% VSS
   * - Power, workload, typical, 125 MHz
     -
     - 28.07 mW
     - 26.33 mW
   * - Placed cells
     - about 32,000 planned
     - 41,558 with 408 spares (open)
     - 39,467 with 384 spares (open)
   * - Window time at ``LANES = 1``
     - 41,288 cycles
     - 41,064
     - 41,064
   * - Mutants caught
     - 85% and 70%
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - Coverage
     - 90% lines and branches
     - 100%, 99.4%
     - 100%, 99.4%
   * - DRC, LVS
     - 0
     - 0 markers, LVS passes
     - 0 markers, LVS passes

The derivative's figures differ from 2.0's for these reasons:

- Die and utilization: four 1024x32 macros take 560,731 um2 against 637,759 um2, and the
  stores hold 442 fewer register bits (no output register at a 1024x32 bank), so the
  outline computed at 52% is 7.0% smaller. The floorplan check reads 51.74% at the grid
  stage against 52.0% that the floorplan stage sized for.
- Setup: the SRAM read no longer limits the grade, and the worst paths are 2.0's, the
  projection unit's term select and the tap unit's read group, which the routed timing ECO
  closes as in 2.0 (before it, -0.294 ns at 20 endpoints). A placement region that held
  the projection unit together cut the failing endpoints to 6 but raised the skew to
  0.741 ns and left hold failing at fast, so it was dropped (run R28 record).
- Hold at fast fell to +0.016 ns, the same 65 ps repair margin on a different placement.
  The flow's routed hold equals sign-off's, as in 2.0.
- Insertion and skew fell with four SRAM clock pins instead of eight, all in the west
  half, with 2.0's 0.5 ns lead of the SRAM taps kept for the macro inputs' hold (151 hold
  cells there).
- Trunk, power and placed cells fell with the smaller outline, the four fewer macros and
  the 442 fewer register bits. The IR drop moved with the grid's feed points on the new
  outline.
- Mutants: one more control mutant is caught, a bank's address register loading while the
  SRAM idles, by a check bound into every 1024x32 macro that the derivative's
  configuration runs with the locked bench's workload.

At release 3.0, ``placed_cells`` (39,467 in the derivative) and ``lane_equiv`` were open.
Release 3.0.1 closes ``lane_equiv``.

Weak points of release 3.0 that pass:

- The derivative's setup margin of +0.056 ns rests on the timing ECO, as 2.0's does.
- Its hold at fast keeps +0.016 ns.
- The locked bench sees the repeat-read store only through the store's assertion, since
  the repeated read returns the same word in a simulation without delays.

At release 3.0 the clock tree check read the routed stage before the ECO. Release 3.0.1
reads the final layouts and finds the same figures.

Release 2.0
-----------

Release 2.0 is a new all-layer build with the function of release 1.3, closed with the
core clock at 8.000 ns (125 MHz) at the slow corner under the long-life grade (5% late
derate beyond OCV). Its configuration ``signoff/dpd_est_fast.toml`` (``dpd_est_fast``)
includes the locked limits of the 125 MHz grade, and ``signoff/dpd_est.toml``
(``dpd_est``) signs off the same layout at 118 MHz, so one part serves both speed grades.
Against release 1.3 it changes:

- The adaptation hold is ordinary RTL and model code now, with a core reset on its copies
  and every one of its flops on a scan chain (interface description, section Adaptation
  hold).
- The tap stream leaves through a register slice, so ``m_tap_tready`` enters one flop
  level (design review DR-27). A window takes one cycle more, 41,064 in all.
- ``s_fb_tvalid`` and ``s_fb_tready`` sit next to the forward pair, with the capture join
  and the four port buffers beside them (DR-26). No other pin moved.
- For 125 MHz the RTL registers a dropped pair before the ``DROPS`` counter adds it, keeps
  the tap unit's read group and conversion step in registers, copies the projection
  unit's term select three times and picks the solver's step shift from two registers
  (runs R23 and R25). Each change is cycle-exact, and the benches and the equivalence
  check cover it.
- The flow times the routed layout one corner a session with sign-off's parasitics, so
  its hold equals sign-off's at every endpoint (run R24), and a timing ECO on the routed
  database closes the last setup misses (run R25).

The integration notes list every change that the chip sees, with the aged margins at
both clocks.

Release 2.0 is commit 63ef354. A fresh clone of it, built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from an empty ``build/`` beside the locked files, gave **SIGNOFF
PASS** for ``dpd_est_fast`` at 125 MHz and for ``dpd_est`` at 118 MHz from one layout,
with the locked limits, benches and vectors compared in both, and every own check passed
(run R26, 4,352 s). The 2.0 figures below come from R26. Run R23 gives the trial through
placement by path group, R24 the flow's routed timing against sign-off's, and R25 the
closure. ``.ci/run`` on clean clones with an empty ``HOME`` passed at commit cf648be,
which adds only documents and run records to the release, in 29 minutes at 4 threads,
and before the release at commit 9ff5ab3 in 32 minutes.

Closed for 2.0: setup, hold and transition limits at both grades in both modes, the four
``tvalid`` to ``tready`` arcs within the 0.95 ns of 125 MHz, the ``m_tap_tready`` path
behind the slice, the trunk, insertion and skew, IR drop, the window cycle bound, and the
hand-off views for both grades (GDS, abstract, setup and hold models at each corner with
the grade in their arcs, parasitics at each RC, constraints for ``func`` at 125 and
118 MHz and for ``shift``, chain list, spare list), each checked by ``make views-check``.
The flow's hold after routing equals sign-off's at every endpoint (run R24).

Open in ``signoff/pending`` at release 2.0: ``placed_cells``, 41,558 placed cells, 408 of
them spares, against about 32,000 planned (the specification's size section gives the
plan by unit), and ``lane_equiv`` (section Release 3.0.1).

Weak points of release 2.0 that pass:

- The setup margin at 125 MHz is +0.058 ns, and it rests on the timing ECO, since the
  layout before it misses by 0.158 ns.
- The clock skew of 0.561 ns is within 0.04 ns of its limit.
- Utilization at the floorplan is 52.38% against a ceiling of 52.5%, so the next change
  that adds about 45 scan flops needs the band or the outline revisited.

.. list-table:: Releases 1.2, 1.3 and 2.0
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2 (R19)
     - Release 1.3 (R22)
     - Release 2.0 (R26)
   * - Core clock setup, slow 1.08 V 125 C, 1.10 late derate
     - 8.000 ns (2.0), 8.474 ns
     - +0.348 ns at 118 MHz
     - +0.348 ns at 118 MHz
     - +0.058 ns at 125 MHz, +0.532 ns at 118 MHz, TNS 0
   * - Setup at typical and fast
     - as above
     - +0.930, +1.096 ns
     - +0.930, +1.096 ns
     - +0.594, +0.710 ns at 125 MHz; +1.068, +1.184 ns at 118 MHz
   * - Hold, every mode and corner, 50 ps uncertainty
     - 0
     - +0.040 ns (fast)
     - +0.039 ns (fast)
     - +0.045 ns (fast), +0.116 (typical), +0.154 (slow)
   * - Shift mode (both clocks 40 ns)
     - 40 ns
     - setup +18.911 ns, hold +0.040 ns
     - setup +18.911 ns, hold +0.039 ns
     - setup +19.069 ns, hold +0.045 ns
   * - ``tvalid`` to ``tready``, worst of four arcs, slow
     - 0.95 ns at 125 MHz
     - not timed at 125 MHz
     - not timed at 125 MHz
     - 0.600 ns (slack +0.350)
   * - ``m_tap_tready`` into the block, slow, 125 MHz
     - slack 0
     - about +0.02 ns (DR-27)
     - as 1.2
     - +1.446 ns
   * - Core insertion delay at slow (own check)
     - 2.7 ns
     - 1.825 ns
     - 1.825 ns
     - 1.869 ns
   * - Core skew at slow, SRAM clock pins included (own check)
     - 0.6 ns
     - 0.487 ns
     - 0.487 ns
     - 0.561 ns
   * - Clock-tree pin slew, every corner and mode (own check)
     - 0.3 ns
     - 0.127 ns at slow
     - 0.127 ns at slow
     - 0.127 ns at slow
   * - Clock-pin slew at typical (sign-off)
     - 150 ps
     - 94 ps
     - 94 ps
     - 82 ps
   * - Data transition
     - 0.6 ns
     - 0.489 ns at slow
     - 0.580 ns at slow
     - 0.484 ns at slow
   * - Trunk wire on Metal4 and Metal5 at double width (own check)
     - 100%
     - 100.00% of 107,387 um
     - 100.00% of 107,387 um
     - 100.00% of 108,424 um
   * - Static IR drop
     - 3%
     - 0.048% VDD, 0.052% VSS
     - 0.048% VDD, 0.052% VSS
     - 0.054% VDD, 0.059% VSS at 125 MHz
   * - Power, workload, typical
     -
     - 26.02 mW at 118 MHz
     - 26.04 mW at 118 MHz
     - 28.07 mW at 125 MHz, 26.55 mW at 118 MHz
   * - Placed cells
     - about 32,000 planned
     - 40,336 with 408 spares (open)
     - 40,336, 18 spares used (open)
     - 41,558 with 408 spares (open)
   * - Utilization at floorplan
     - 52% (band 51.5 to 52.5%)
     - 51.85%
     - as 1.2
     - 52.38%
   * - Window time at ``LANES = 1``
     - 41,288 cycles
     - 41,063 (348.0 us at 118 MHz)
     - 41,063
     - 41,064, 328.5 us at 125 MHz
   * - Mutants caught
     - 85% and 70%
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (28 of 30 by the locked bench alone)
   * - Coverage
     - 90% lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
     - 100% lines, 99.4% branches (99.7%, 99.0% by the locked bench alone)
   * - DRC, LVS
     - 0
     - 0 markers, LVS passes
     - 0 markers, LVS passes
     - 0 markers, LVS passes

The 2.0 figures moved against 1.3 for these reasons:

- Setup: the core clock is 0.474 ns shorter. At 118 MHz the same layout keeps +0.532 ns,
  0.184 ns more than 1.2, because every stage of the flow repairs to 8.000 ns.
- Hold rose from +0.039 to +0.045 ns at fast. The global route repair now times the fast
  corner with its own derate, and the routed hold figure equals sign-off's (run R24).
- Insertion and skew rose by 0.044 and 0.074 ns with 125 more clock pins (the hold, the
  slice and the timing registers) and a new placement. The earliest sink is now a solver
  register at 1.309 ns rather than an SRAM clock pin.
- Data transition fell to 0.484 ns. The worst of 1.3 was the hop of its metal-only change,
  and 2.0 repairs slew again in its ECO.
- IR drop and power rose with the clock. 28.07 mW at 125 MHz is 7.8% above 1.3 at
  118 MHz, and at 118 MHz 2.0 takes 26.55 mW, 2% above 1.3, for 1,222 more cells.
- Placed cells rose by 1,222 and utilization at the floorplan by 0.53 points, for the hold
  and its scan flops, the 49-bit slice with its skid register, 24 flops that shorten the
  125 MHz paths, and repair at 8.000 ns.
- The clock pin slew at typical fell from 94 to 82 ps and the trunk grew by 1,037 um, both
  with the new placement of the tree's leaves and taps.
- The window takes one cycle more, for the slice.

Release 1.3
-----------

.. figure:: img/dpd_est_hold_change.png
   :width: 70%

   Release 1.3 change: the spare cells used, in green, and the nets that the change routed,
   in yellow, between the AHB-Lite register file at the south gateway and the tap unit's
   update enable.

Release 1.3 added the adaptation hold to the routed release 1.2 database as a metal-only
change. 18 of the 408 spare cells and two placed cells were reconnected, and only Via1 to
Via4 and Metal2 to Metal5 differ from the 1.2 GDS (picture above, run R22). Release 1.3
is commit f44af35 and release 1.2 commit b152177. Both build from commit f44af35, which
holds the change stages that 2.0 no longer carries. Clone the repository, check out that
commit beside the locked files, copy the locked files in, and build both:

.. code-block:: sh

   git clone <repository> dpd_est-1.3
   cd dpd_est-1.3
   git checkout f44af35
   rsync -rl --exclude pending <locked files>/ .
   make signoff THREADS=8

``make signoff`` there rebuilds the 1.2 layout bit for bit, makes the 1.3 change on it and
signs off ``dpd_est`` and ``dpd_est_hold`` side by side (run R22, 4,905 s). The locked
``signoff/dpd_est_hold.limits.toml`` stays in this repository, as the lock needs it.

Release 1.2
-----------

Release 1.2 is commit b152177, and it builds from commit f44af35 with release 1.3 (section
Release 1.3). A fresh clone of b152177, built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from an empty ``build/`` beside the locked files, rebuilt the
layout of run R19 bit for bit and gave **SIGNOFF PASS** with the locked limits, bench and
vectors compared, and every own check passed, the views check and the lane proof included
(run R20, 3,817 s). ``.ci/run`` on a clean clone of the same commit with an empty ``HOME``
passed in 28 minutes at 4 threads.

The figures in the 1.2 column of the table in section Release 2.0 come from run R19,
built in the working checkout at commit 7ab5bd6 by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. It gave **SIGNOFF PASS** with the locked limits, bench and
vectors compared, and every own check passed, the views check included. The commits after
it add the lane proof (``make lane-proof``, which passed on its own and now runs with the
unit tests) and documents, and change no RTL, flow or setting. The run record of R19 gives
the details and the trials that led to it.

Release 1.2 lays the netlist of release 1.1 out again, unchanged, with the same pin sides,
data flow, clock trunk design and grade:

- The outline is the one that 52% starting utilization gives at 1.6:1, now that the
  netlist is smaller: a core of 2014.08 x 1258.74 um and a die of 2034.24 x 1281.42 um
  (2,606,716 um2, against 2,747,267 um2 before). The floorplan check reads 51.85% at the
  floorplan and passes without a pending row. Each edge keeps its pin order of release
  1.1, and every pin moved with its band (integration notes, section Pins).
- 408 spare cells in 34 clusters, each with two flops, a multiplexer, four gates, an
  inverter, a buffer and three tie cells, are placed and fixed over the core and along the
  sequencer, the AHB-Lite register file and the tap unit. They are listed in a hand-off
  view, and the integration notes say how a metal-only change takes one.
- The timing models are derated from the block's own timing of each arc, so their slews
  stay the block's own, and every checked model arc agrees with the block within 3.6 ps
  (10.7 ps before).
- The SRAM clock taps no longer end a step ahead of their bound, every port keeps its
  buffer, and hold is repaired to 65 ps (run R19).

The locked bench alone catches 28 of the 30 mutants that sign-off draws, against 29 in
release 1.0.1. The new survivor, a stuck bit of a kept ``G`` value in the projection unit,
is caught by the test mode bench, which sign-off runs as an extra bench, because the
locked bench cannot change. The testbench notes give the three survivors and why no port
shows them (Testbench, section Surviving mutants).

Release 1.1, release 1.0.1 and the RTL freeze
---------------------------------------------

Release 1.1 stays buildable from commit 44fb9a3 (run R18 gives its figures), and release
1.0.1 from commit aa22585 (run R14). On a clean clone of aa22585, ``make signoff`` works
as released, while ``make ci`` needs commit 3b736b5 or later, because at aa22585 the
bench ran before the graded kit was made.

The RTL was frozen at commit c13a24d with ``LANES = 1``. Release 1.1 changed five of its
units. Release 1.2 keeps the RTL of release 1.1 and fixes the outline that 52% gives.
