R12: release 1.0 from a fresh clone
===================================

Commit e206841 was cloned into an empty folder, with ``build/`` empty, and built with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The run took 1,703 s: synthesis,
the ten layout stages, the views, the project's own checks and the full sign-off.

.. code-block:: text

   PASS  goals        2 of 2 items passed
   figures: setup_slack_ns=0.53419 hold_slack_ns=0.061827 power_mw=36.28
            die_area_um2=2.7473e+06 cell_area_um2=8.6318e+05 wire_length_um=2.4346e+06
   SIGNOFF PASS dpd_est: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The finished layout's DEF has the same checksum as that of run R10, and every sign-off
figure equals R10's, so ``runs/signoff.csv`` was left unchanged by ``--record``. The lock
check had nothing to compare in the clone, because the locked limits are kept outside the
repository. In the working checkout it passed in R10 with the same limits file.

The own checks all passed: floorplan, clock tree (insertion delay 1.764 ns and skew
0.531 ns at slow, tree slew at most 0.181 ns, trunk 100.00% of 102,170 um), TopMetal2
spacing, the scan flush from the chain list, the four-state run, ``make cdc-late``,
``make cdc-race``, ``make reset-random``, ``make bench-selftest``, the derate test and the
views check, in which the six models agreed with the block's own arcs within 9.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (R10, R11)
     - R12
   * - Setup, worst
     - +0.534 ns
     - +0.534 ns
   * - Hold, worst
     - +0.062 ns
     - +0.062 ns
   * - Placed cells
     - 47,400
     - 47,400
   * - IR drop on VDD
     - 2.47%
     - 2.47%
   * - Clock latency, skew, slew at typical (sign-off)
     - 1.923 ns, 0.281 ns, 77.6 ps
     - 1.923 ns, 0.281 ns, 77.6 ps
   * - Power
     - 36.28 mW
     - 36.28 mW
   * - Mutants, coverage
     - 29/30, 18/20, 99.7%, 98.6%
     - 29/30, 18/20, 99.7%, 98.6%
   * - Views' own setup and hold with the kit's Liberty
     - +0.494 ns, +0.048 ns
     - +0.494 ns, +0.048 ns
