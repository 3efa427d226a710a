R14: release 1.0.1 from a fresh clone
=====================================

Commit aa22585 was cloned into a new folder beside the working checkout, where the lock
check finds the locked files to compare against, and built with ``build/`` empty by
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The run took 2,391 s: synthesis, the
ten layout stages, the views, the project's own checks and the full sign-off.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.49281 hold_slack_ns=0.047977 power_mw=36.766
            die_area_um2=2.7473e+06 cell_area_um2=8.6318e+05 wire_length_um=2.4346e+06
   SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The finished layout's DEF has the same checksum as that of runs R10 and R13, every
sign-off figure equals R13's, and ``--record`` left ``runs/signoff.csv`` unchanged. The
lock check compared the locked limits, bench and bench vectors and found no difference.

The own checks all passed: floorplan, clock tree (insertion delay 1.764 ns and skew
0.531 ns at slow), TopMetal2 spacing, the scan flush, the four-state run, the reset runs,
the bench self-test, the derate test and the views check, with the pin access test
routing all 219 signal pins (33,053 um, 426 vias, no violation).

.. list-table::
   :header-rows: 1

   * - Figure
     - README (R13)
     - R14
   * - Setup, worst, func slow
     - +0.493 ns
     - +0.493 ns
   * - Hold, worst, func fast
     - +0.048 ns
     - +0.048 ns
   * - Placed cells
     - 47,400
     - 47,400
   * - IR drop on VDD
     - 2.53%
     - 2.53%
   * - Clock latency, skew, slew at typical (sign-off)
     - 1.922 ns, 0.281 ns, 80.4 ps
     - 1.922 ns, 0.281 ns, 80.4 ps
   * - Power
     - 36.77 mW
     - 36.77 mW
   * - Mutants, coverage
     - 29/30, 18/20, 99.7%, 98.6%
     - 29/30, 18/20, 99.7%, 98.6%
