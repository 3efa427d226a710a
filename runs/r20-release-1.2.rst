R20: release 1.2 from a fresh clone
===================================

Commit b152177 was cloned into a new folder beside the working checkout, where the lock
check finds the locked files to compare against, and built with ``build/`` empty by
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The run took 3,817 s: synthesis, the
ten layout stages, the views, the project's own checks and the full sign-off, 2,620 s of
it in DRC.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 292 s
   PASS  lvs          10 of 10 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 996 s
   PASS  drc          3 of 3 items passed, 2620 s
   figures: die_area_um2=2.6067e+06 cell_area_um2=7.6713e+05 power_mw=26.017
            setup_slack_ns=0.34795 hold_slack_ns=0.039589 bench_window_cycles=41063
   SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The finished layout's DEF has the same checksum as that of run R19 (sha256 86d03c26...),
every sign-off figure equals R19's, and ``--record`` left ``runs/signoff.csv``
unchanged. The lock check compared the locked limits, bench and bench vectors and found
no difference. Every own check passed: the floorplan check, the clock tree check, the
TopMetal2 check, the scan flush, the unit tests and proofs with the new lane proof, the
four-state run, the reset runs, the bench self-test, the derate test and the views check
with its pin access test and spare list.

``.ci/run`` on another clean clone of b152177, with an empty ``HOME``, passed in 28
minutes at 4 threads, the equivalence of the placed netlist with the spares included.
