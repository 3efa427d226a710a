R28: release 3.0, the four-memory derivative beside release 2.0
================================================================

Release 3.0 is commit cec0b81. This run cloned it afresh beside the locked files, copied
the lock in (``rsync -rl --exclude pending``), left ``build/`` empty and ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``. That rebuilt release 2.0 and held its final DEF to the
digest of run R26, ran 2.0's own checks and signed it off as ``dpd_est_fast`` and
``dpd_est``, while the derivative ``dpd_est_m4`` was built, ran its own checks and was
signed off beside it. It took 6,733 s (112 minutes) on a machine that also carried
another full run and CI.

::

    release-2.0-check: build/layout/final.def has sha256 94511a8ab45ffb9c63b33bda810da50e22add8f0c5346c491c2b2371a2e80fba
    release-2.0-check: build/layout/final.def is the release 2.0 layout of run R26
    signoff: dpd_est_m4 build passed in 522 s
    signoff: dpd_est_m4 own checks passed in 1064 s

The derivative's final DEF has sha256 4657899573ec43d3c28390c90f37d1742bdc357c11964e8f3a041aca858cc05d,
the same as the working checkout built at eight threads, and its placement is the one of
run R27.

Release 2.0
-----------

Release 2.0 was rebuilt bit for bit and signed off as released, with the same figures as
run R26 (``--record`` wrote 16 figures a configuration into ``runs/signoff.csv`` and none
changed):

::

    figures: bench_window_cycles=41064 ... power_mw=28.073 period_ns=8 setup_slack_ns=0.057754 hold_slack_ns=0.045432 ...
    SIGNOFF PASS dpd_est_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_window_cycles=41064 ... power_mw=26.546 period_ns=8.474 setup_slack_ns=0.53175 hold_slack_ns=0.045432 ...
    SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The derivative
--------------

The derivative's sign-off did not end in the full run. The machine also carried a second
full sign-off of both parts in another checkout and a CI run, and the kernel's
out-of-memory killer stopped the sign-off process of ``dpd_est_m4`` after 22 of its checks
had passed (its log ends after ``power``, with no verdict, and ``make signoff`` ended with
exit 1). Every check of 2.0 and every own check of both parts had passed. The derivative's
sign-off was then run again alone in the same clone, on the same layout and views, with
the same command that ``make signoff`` gives it (``signoff run signoff/dpd_est_m4.toml -j 8
--record``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  crossings    5 of 5 items passed, 135 s
   PASS  grid         7 of 7 items passed, 424 s
   PASS  placement    3 of 3 items passed, 426 s
   PASS  electrical   19 of 19 items passed, 467 s
   PASS  parasitics   3 of 3 items passed, 473 s
   PASS  slack        42 of 42 items passed, 489 s
   PASS  corners      17 of 17 items passed, 496 s
   PASS  routing      6 of 6 items passed, 514 s
   PASS  bench        16 of 16 items passed, 563 s
   PASS  macros       7 of 7 items passed, 720 s
   PASS  power        4 of 4 items passed, 793 s
   PASS  coverage     3 of 3 items passed, 823 s
   PASS  lvs          10 of 10 items passed, 841 s
   PASS  constrained  19 of 19 items passed, 851 s
   PASS  clocks       16 of 16 items passed, 851 s
   PASS  exceptions   3 of 3 items passed, 851 s
   PASS  sdc          23 of 23 items passed, 851 s
   PASS  gatesim      24 of 24 items passed, 919 s
   PASS  ir           2 of 2 items passed, 1040 s
   PASS  rtl          7 of 7 items passed, 1180 s
   PASS  mutants      2 of 2 items passed, 1289 s
   PASS  drc          3 of 3 items passed, 2411 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_window_cycles=41064 bench_lanes=1 synth_cells=32656 die_area_um2=2.4249e+06 core_area_um2=2.3559e+06 cell_area_um2=7.3266e+05 wire_length_um=1.9595e+06 power_mw=26.329 period_ns=8 setup_slack_ns=0.05623 hold_slack_ns=0.016274 timed_endpoints=33609 exceptions=17 excepted_endpoints=581 max_delays_ns=8 multicycles=3 window_cycle_excess=104
   SIGNOFF PASS dpd_est_m4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rerun took 2,420 s. --record wrote the derivative's 17 figures into
runs/signoff.csv.

Closure of the derivative
-------------------------

The derivative's layout is that of run R27, built unchanged. Before the routed timing ECO
it missed setup at 20 endpoints, in the classes that 2.0 had before its own ECO (run
R25): the projection unit's term select into its sums, the tap unit's read group into
the tap bank, and the same read group into the lane's tap operands.

.. list-table:: Routed layout before the ECO, slow corner (``make VARIANT=m4 path-groups REPORT_STAGE=9_route``)
   :header-rows: 1

   * - Group
     - Failing endpoints
     - Worst slack (ns)
     - Worst path
   * - Projection unit
     - 5
     - -0.294
     - ``u_gram.first_select_q[9]`` to ``u_gram.s_im_q[13]``
   * - Tap unit
     - 13
     - -0.119
     - ``u_taps.read_group_q[3]`` to ``u_taps.g_bank[4].g_tap[0].im_q[0]``
   * - Lane
     - 2
     - -0.010
     - ``u_taps.read_group_q[3]`` to ``u_lane.tap_im_q[0]``
   * - SRAM read, two cycles
     - 0
     - +6.414
     - ``u_store_fwd.u_bank_0.u_sram/A_DOUT[11]`` to ``u_store_fwd.rd_data_q[11]``

The derivative keeps 2.0's RTL outside its stores, so these classes could only be
treated in the layout. The placed design showed the projection unit split between the
band and the north-east corner beside the solver (2,112 of its 4,362 cells west of the
gateway). A trial held the unit in a region of the band from 380 to 1,300 um, clear of
the bank register strips. It left 6 failing endpoints instead of 20, but the worst stayed
at -0.300 ns, the clock tree grew to 2.542 ns of insertion and 0.741 ns of skew (over the
0.6 ns limit), and hold at fast failed by 16 ps after the ECO. The region was dropped,
and the routed ECO (``flow/11_eco.tcl``, as in 2.0) closes the misses: 22 cells changed
and the wires of 48 nets rerouted, with no DRC marker and no antenna violation, to
+0.056 ns. Hold is judged at fast after it: +0.016 ns.

Figures against release 2.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R26, R28)
     - ``dpd_est_m4`` (R28)
   * - Die
     - 2,606,716 um2
     - 2,424,853 um2 (7.0% less; goal at most 2,490,000)
   * - Utilization at the floorplan (floorplan check)
     - 52.38%
     - 51.74%
   * - Setup, slow / typical / fast, 125 MHz
     - +0.058 / +0.594 / +0.710 ns
     - +0.056 / +0.600 / +0.715 ns
   * - Hold, fast / typical / slow
     - +0.045 / +0.116 / +0.154 ns
     - +0.016 / +0.070 / +0.097 ns
   * - Shift, setup and hold
     - +19.069, +0.045 ns
     - +19.066, +0.016 ns
   * - Insertion, skew at slow (own check)
     - 1.869, 0.561 ns
     - 1.820, 0.480 ns
   * - Tree slew at slow (own check), clock pin slew at typical (sign-off)
     - 0.127 ns, 82 ps
     - 0.127 ns, 76 ps
   * - Data transition at slow
     - 0.484 ns
     - 0.430 ns
   * - Trunk on Metal4 and Metal5 at double width
     - 100% of 108,424 um
     - 100% of 97,760 um
   * - IR drop, VDD and VSS
     - 0.054%, 0.059%
     - 0.061%, 0.045%
   * - Power at 125 MHz, typical, workload
     - 28.07 mW
     - 26.33 mW
   * - Placed cells
     - 41,558 (408 spares)
     - 39,467 (384 spares)
   * - Window
     - 41,064 cycles
     - 41,064 cycles
   * - Mutants, coverage
     - 29/30, 18/20; 100%, 99.4%
     - 29/30, 19/20; 100%, 99.4%
   * - DRC, LVS
     - 0 markers, passes
     - 0 markers, passes

CI
--

``.ci/run`` on a clean clone of commit 53e6bb3 with an empty ``HOME`` passed in 2,548 s
at eight threads while this run and a second full run shared the machine (load average
up to 55), and on a clean clone of f5d64e6 in 1,140 s, beside the derivative's sign-off
only:

::

    ci 2.0 bench: chain passed in 1139 s
    ci 2.0: chain passed in 919 s
    ci m4: chain passed in 590 s
    ci 2.0 late: reset-random passed in 435 s
    ci: passed in 1140 s

The longest steps are 2.0's bench with its coverage and mutant checks (854 s) and 2.0's
unit tests (531 s).

Not checked or weak
-------------------

- ``make signoff`` runs three sign-offs at once. With a second full run on the machine,
  they did not fit its 47 GB, and the derivative's sign-off was killed. The run alone was
  not repeated to show that they fit.
- The derivative's setup margin rests on the routed ECO, and its hold at fast keeps
  +0.016 ns.
- The locked bench sees the repeat-read store only through the store's assertion, since
  the repeated read returns the same word in a simulation without delays.
- The derivative's hand-off ``func`` constraints carry 2.0's 118 MHz default and comments
  from the files that they are written from, although the derivative has only the
  125 MHz grade.
