R18: release 1.1 from a fresh clone
===================================

Commit 44fb9a3 was cloned into a new folder beside the working checkout, where the lock
check finds the locked files to compare against, and built with ``build/`` empty by
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The run took 3,687 s: synthesis,
the ten layout stages, the views, the project's own checks and the full sign-off.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.1652 hold_slack_ns=0.03325 power_mw=25.877 synth_cells=32694
            cell_area_um2=7.5619e+05 wire_length_um=2.3195e+06 bench_window_cycles=41063
   SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The finished layout's DEF has the same checksum as that of run R17, every sign-off figure
equals R17's, and ``--record`` left ``runs/signoff.csv`` unchanged. The lock check
compared the locked limits, bench and bench vectors and found no difference.

The own checks passed but the views check, which fails as in R17 on one model arc:

.. code-block:: text

   check_models: FAIL clk to m_tap_tvalid: model 2.9261 ns, block 2.9154 ns, difference +0.0107 ns (within 0.010)

Every wrong input of the views check failed as it must before the arcs were compared,
the model without the grade among them. The floorplan check reported the starting
utilization as pending (49.16% of the core), the clock tree check gave 1.897 ns of
insertion and 0.560 ns of skew at slow, and the scan flush, unit tests and proofs,
four-state run, reset runs, bench self-test, derate test and pin access test passed.
