R33: release 3.0.3, one make signoff run
========================================

Release 3.0.3 is commit be02d63. This run cloned it afresh beside the locked files,
copied the lock in (``rsync -rl --exclude pending``, which changed no file), left
``build/`` empty and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` under
``/usr/bin/time -v``, with no other run on the machine. It took 9,775 s (2:42:57) and
ended with exit 0: all 9 steps passed, SIGNOFF PASS for ``dpd_est_m4``, ``dpd_est_fast``
and ``dpd_est`` (29 passed each, lock compared), and every own check of both parts
passed, including the clock tree check with each corner's parasitics and its four wrong
inputs.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time, s
     - Peak of the process tree, GB
     - Largest process, GB
   * - Build of the derivative to its views
     - 357
     - 1.56
     - 1.59
   * - Build of 2.0 to its views
     - 379
     - 1.57
     - 1.59
   * - Release checks, each part
     - 2 and 2
     - not sampled
     - 0.10 and 0.11
   * - Own checks of the derivative
     - 789
     - 0.92
     - 0.87
   * - Own checks of 2.0
     - 1,102
     - 1.84
     - 1.82
   * - Sign-off ``dpd_est_m4``
     - 2,430
     - 12.29
     - 4.61
   * - Sign-off ``dpd_est_fast``
     - 3,087
     - 12.34
     - 4.89
   * - Sign-off ``dpd_est``
     - 3,101
     - 12.41
     - 4.74

The machine's memory in use peaked at 12.71 GB and ``/usr/bin/time -v`` gives 5.12 GB as
the largest single process. Every step stayed under its figure in
``scripts/signoff_steps.txt``, which is unchanged. This run was on a machine new to the
project; the sign-offs took 8 to 18% longer than in run R31 and peaked 1.6 to 2.8 GB
lower. Neither was traced.

Results
-------

- Both final DEFs are at their released digests: 2.0 94511a8a... (run R26) and the
  derivative 46578995... (run R28); each release check's mirrored-filler self-test failed
  as it must.
- ``runs/signoff.csv``: the three sign-offs wrote their 17 figures each, and the file came
  out unchanged, so setup, hold, power, area, cells, window and exception figures equal
  runs R30 and R31 (2.0 at 118 MHz setup +0.532 ns, at 125 MHz +0.058 ns, hold +0.045 ns;
  derivative +0.056 ns and +0.016 ns; power 26.55, 28.07 and 26.33 mW).
- Clock tree check, ``clk`` at slow with maximum-RC wires: 2.0 2.273 ns insertion delay
  and 0.531 ns skew over 6,671 pins, the derivative 2.170 ns and 0.522 ns over 6,225, as
  in run R32; the slow corner fed the typical parasitics failed as it must in both parts.

CI
--

``.ci/run`` on a clean clone of commit be02d63 with an empty ``HOME`` passed in 824 s at
eight threads after this run, alone on the machine: 2.0 bench chain 823 s, 2.0 chain
654 s, derivative chain 354 s then the 2.0 reset runs 351 s.
