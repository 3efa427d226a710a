R26: release 2.0
================

Release 2.0 is commit 63ef354. This run cloned it afresh beside the locked files, copied
the lock in (``rsync -rl --exclude pending``), left ``build/`` empty and ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``, which built the layout once, ran every own check and
signed the layout off as ``dpd_est_fast`` (125 MHz) and as ``dpd_est`` (118 MHz) side by
side. It took 4,352 s (72.5 minutes). A first attempt at commit 9ff5ab3 was stopped in
its own checks, because the scan flush self-test's wrong chain list still named the 1.3
place of chain 3's lockup latch, so the chain check passed it (fixed in commit 63ef354,
run R25). No design, constraint or flow file changed between the two.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  placement    3 of 3 items passed, 150 s
   PASS  crossings    5 of 5 items passed, 150 s
   PASS  antenna      1 of 1 items passed, 191 s
   PASS  macros       7 of 7 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 443 s
   PASS  bench        16 of 16 items passed, 481 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  electrical   19 of 19 items passed, 504 s
   PASS  slack        42 of 42 items passed, 506 s
   PASS  corners      17 of 17 items passed, 507 s
   PASS  routing      6 of 6 items passed, 509 s
   PASS  power        4 of 4 items passed, 553 s
   PASS  gatesim      24 of 24 items passed, 793 s
   PASS  constrained  19 of 19 items passed, 800 s
   PASS  clocks       16 of 16 items passed, 800 s
   PASS  exceptions   3 of 3 items passed, 800 s
   PASS  sdc          23 of 23 items passed, 801 s
   PASS  lvs          10 of 10 items passed, 898 s
   PASS  ir           2 of 2 items passed, 920 s
   PASS  rtl          7 of 7 items passed, 957 s
   PASS  mutants      2 of 2 items passed, 1249 s
   PASS  drc          3 of 3 items passed, 2919 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_window_cycles=41064 die_area_um2=2.6067e+06 power_mw=28.073 period_ns=8 setup_slack_ns=0.057754 hold_slack_ns=0.045432 window_cycle_excess=104
   SIGNOFF PASS dpd_est_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  crossings    5 of 5 items passed, 124 s
   PASS  placement    3 of 3 items passed, 158 s
   PASS  antenna      1 of 1 items passed, 179 s
   PASS  bench        16 of 16 items passed, 184 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  parasitics   3 of 3 items passed, 381 s
   PASS  electrical   19 of 19 items passed, 385 s
   PASS  slack        42 of 42 items passed, 397 s
   PASS  macros       7 of 7 items passed, 408 s
   PASS  corners      17 of 17 items passed, 412 s
   PASS  coverage     3 of 3 items passed, 414 s
   PASS  power        4 of 4 items passed, 508 s
   PASS  constrained  19 of 19 items passed, 623 s
   PASS  clocks       16 of 16 items passed, 623 s
   PASS  exceptions   3 of 3 items passed, 623 s
   PASS  sdc          23 of 23 items passed, 624 s
   PASS  routing      6 of 6 items passed, 644 s
   PASS  lvs          10 of 10 items passed, 823 s
   PASS  gatesim      24 of 24 items passed, 828 s
   PASS  ir           2 of 2 items passed, 900 s
   PASS  rtl          7 of 7 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 2956 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_window_cycles=41064 die_area_um2=2.6067e+06 power_mw=26.546 period_ns=8.474 setup_slack_ns=0.53175 hold_slack_ns=0.045432 window_cycle_excess=104
   SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF (sha256 94511a8ab45ffb9c63b33bda810da50e22add8f0c5346c491c2b2371a2e80fba)
is the one of run R25, built at six threads in the working checkout. ``--record`` wrote
the rows of ``dpd_est_fast`` into ``runs/signoff.csv`` and refreshed those of ``dpd_est``.

Own checks
----------

``make signoff`` ran every own check on the layout before the sign-offs, and each passed:
floorplan (utilization 52.38% at the floorplan, the four handshake pins within 5 um), clock
tree (insertion 1.869 ns, skew 0.561 ns, tree slew 0.127 ns, trunk 100% of 108,424 um),
TopMetal2 spacing, scan flush of six chains of 1,136 and 1,137 flops, four-state run,
late-resolving, steered and random-start resets, bench and hold bench self-tests, the unit
tests and proofs (the slice's included), the derate test and the views check with all four
``tvalid`` to ``tready`` arcs and the two grades' clock periods. Each check's wrong inputs
failed as they must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 125 MHz (``dpd_est_fast``)
     - 118 MHz (``dpd_est``)
   * - Setup, slow, typical, fast (ns)
     - +0.058, +0.594, +0.710
     - +0.532, +1.068, +1.184
   * - Hold, fast, typical, slow (ns)
     - +0.045, +0.116, +0.154
     - as at 125 MHz
   * - Shift setup and hold at slow and fast (ns)
     - +19.069, +0.045
     - as at 125 MHz
   * - Worst ``tvalid`` to ``tready`` arc, slow
     - 0.600 ns, slack +0.350 ns
     - slack +0.824 ns
   * - ``m_tap_tready`` into the slice, slow
     - slack +1.446 ns
     - slack +1.920 ns
   * - Data transition, clock pin slew at typical
     - 0.484 ns, 82 ps
     - as at 125 MHz
   * - Power on the workload at typical
     - 28.07 mW
     - 26.55 mW
   * - IR drop, VDD and VSS
     - 0.054%, 0.059%
     - 0.051%, 0.055%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20 (28 and 18 by the locked bench alone)
     - as at 125 MHz
   * - Coverage, lines and branches
     - 100%, 99.4% (99.7%, 99.0% by the locked bench alone)
     - as at 125 MHz
   * - DRC, LVS
     - 862 rules, no marker; LVS compared 129,107 instances, 41,935 nets and 221 ports
     - as at 125 MHz
   * - Synthesized cells, placed cells, window cycles
     - 33,488; 41,558; 41,064 (104 beyond 40,960)
     - as at 125 MHz

Not done here: the sign-off of the release did not rerun the trial's path groups, which
run R23 gives at commit 2f5bd41.
