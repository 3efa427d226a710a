R30: release 3.0.1, one make signoff run for every configuration
==================================================================

Release 3.0.1 is commit 482d184. This run cloned it afresh beside the locked files,
copied the lock in (``rsync -rl --exclude pending``, which changed no file), left
``build/`` empty and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` under
``/usr/bin/time -v``, with no other run on the machine. It took 9,008 s (150
minutes) and ended with exit 0, SIGNOFF PASS for ``dpd_est_m4``, ``dpd_est_fast`` and
``dpd_est`` in that one run and every own check of both parts passed.

Steps
-----

``make signoff`` ran its nine steps within the default budget of 37.8 GB, 80% of the
machine's 47.2 GB. ``--record`` made the three sign-offs run one after another, so each
sign-off ran with the machine to itself once the own checks had ended.

.. list-table::
   :header-rows: 1

   * - Step
     - Time, s
     - Peak of the process tree, GB
     - Largest process, GB
   * - Build of the derivative to its views
     - 323
     - 1.59
     - 1.62
   * - Build of 2.0 to its views
     - 343
     - 1.52
     - 1.54
   * - Release checks, each part
     - 1 and 2
     - not sampled
     - 0.10 and 0.11
   * - Own checks of the derivative
     - 835
     - 0.93
     - 0.87
   * - Own checks of 2.0
     - 1,141
     - 2.12
     - 2.17
   * - Sign-off ``dpd_est_m4``
     - 2,175
     - 12.69
     - 4.63
   * - Sign-off ``dpd_est_fast``
     - 2,974
     - 12.60
     - 4.89
   * - Sign-off ``dpd_est``
     - 2,688
     - 14.38
     - 4.63

The machine's memory in use peaked at 15.05 GB, during the sign-off of ``dpd_est``.
``/usr/bin/time -v`` gives 5.13 GB (5,131,156 kB) as the largest single process of the
whole run and 2:30:07 of wall time. The sign-off of ``dpd_est`` peaked at 14.38 GB here,
alone on the machine, against 12.25 GB in run R29, where it shared the cores and fewer of
its checks ran at once. ``scripts/signoff_steps.txt`` now carries the larger figure of the
two runs for each step. At the default budget this changes no step's start: two
sign-offs run side by side (26.3 GB) and the third needs 40.7 GB with them, so it waits.
Each sign-off's DRC took 2,166 to 2,964 s, most of its time.

Both final DEFs are the released ones:

::

    release-check: build/layout/final.def has sha256 94511a8ab45ffb9c63b33bda810da50e22add8f0c5346c491c2b2371a2e80fba
    release-check: build/layout/final.def is the release 2.0 layout of run R26
    release-check: build/m4/layout/final.def has sha256 4657899573ec43d3c28390c90f37d1742bdc357c11964e8f3a041aca858cc05d
    release-check: build/m4/layout/final.def is the derivative's release 3.0 layout of run R28

Each self-test mirrored one filler cell of a copy, which failed as it must.

Clock tree on the final layouts
-------------------------------

The clock tree check read ``final.def`` of each part, after the routed ECO and the fill,
in both modes at all three corners:

::

    pass clk/insertion: 1.869 ns at u_store_fb.u_bank_0.dout_q[9]$_DFF_P_/CLK, limit 2.7 ns
    pass clk/skew: 0.561 ns over 6671 clock pins, earliest 1.309 ns at u_estimator.u_dcd.g_x[1].x_q[0]$_DFF_P_/CLK, limit 0.6 ns
    pass slew/func/slow: worst 0.127 ns at u_estimator.u_dcd.g_x[7].u_gate_x.u_cell/GCLK, 0 of 10485 tree pins over 0.30 ns, 0 not found
    pass trunk/wire: 100.00% of 108424 um on Metal4 and Metal5 at 2x width (Metal5 57963 um, Metal4 50461 um)
    (dpd_est_m4)
    pass clk/insertion: 1.820 ns at u_estimator.u_taps.u_slice.m_data[9]$_DFFE_PP0P_/CLK, limit 2.7 ns
    pass clk/skew: 0.480 ns over 6225 clock pins, earliest 1.339 ns at u_store_fb.u_bank_1.u_sram/A_CLK, limit 0.6 ns
    pass slew/func/slow: worst 0.127 ns at u_estimator.u_gram.g_keep[3].u_gate_keep.u_cell/GCLK, 0 of 9621 tree pins over 0.30 ns, 0 not found
    pass trunk/wire: 100.00% of 97760 um on Metal4 and Metal5 at 2x width (Metal5 55692 um, Metal4 42067 um)

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0, routed stage (R26)
     - 2.0, final layout
     - Derivative, routed stage (R28)
     - Derivative, final layout
   * - Insertion delay at slow
     - 1.869 ns
     - 1.869 ns
     - 1.820 ns
     - 1.820 ns
   * - Skew at slow
     - 0.561 ns
     - 0.561 ns
     - 0.480 ns
     - 0.480 ns
   * - Tree pin slew, slow, typical, fast
     - 0.127, 0.086, 0.060 ns
     - 0.127, 0.086, 0.060 ns
     - 0.127, 0.086, 0.060 ns
     - 0.127, 0.086, 0.060 ns
   * - Trunk on Metal4 and Metal5 at double width
     - 100.00% of 108,424 um
     - 100.00% of 108,424 um
     - 100.00% of 97,760 um
     - 100.00% of 97,760 um

The figures do not move, because the routed ECO resizes and adds cells on data nets
only, no clock net or clock cell changes, and the fill adds no load. Shift mode gives the
same figures. The three wrong inputs failed on both parts, the new one with the trunk
share:

::

    FAIL trunk/wire: 99.81% of 108424 um on Metal4 and Metal5 at 2x width (Metal5 57963 um, Metal4 50255 um, Metal2 206 um)
    FAIL trunk/wire: 99.82% of 97760 um on Metal4 and Metal5 at 2x width (Metal5 55692 um, Metal4 41890 um, Metal2 178 um)

Hand-off constraints and the lane
---------------------------------

::

    check_views: pass sdc/periods: dpd_est_func.sdc clk 8.474 hclk 13.333; dpd_est_func_125.sdc clk 8.000 hclk 13.333; dpd_est_shift.sdc clk 40.000 hclk 40.000 ns, ...
    check_views: pass sdc/periods: dpd_est_m4_func.sdc clk 8.000 hclk 13.333; dpd_est_shift.sdc clk 40.000 hclk 40.000 ns, ...
    check_views: pass sdc/own_grade: each file names no other grade's frequency, period, configuration or constraints file
    check_views: FAIL sdc/periods: dpd_est_m4_func.sdc creates clk at 8.474 ns, not 8.000 ns from signoff/dpd_est_m4.toml and design_m4.json
    lane-proof-reset: proved, and the cover reached
    lane-proof-identity: proved
    clock gate model: 73728 compares, 0 differences

The ``FAIL`` line is the derivative's wrong input, which must fail. The lane proof from
reset ran with 2.0's unit tests and its three self-tests failed as they must, so
``lane_equiv`` is no longer pending.

Sign-off
--------

::

    SIGNOFF PASS dpd_est_m4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=26.329 period_ns=8 setup_slack_ns=0.05623 hold_slack_ns=0.016274 ...
    SIGNOFF PASS dpd_est_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=28.073 period_ns=8 setup_slack_ns=0.057754 hold_slack_ns=0.045432 ...
    SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=26.546 period_ns=8.474 setup_slack_ns=0.53175 hold_slack_ns=0.045432 ...

The lock was compared in all three (3 of 3 items each). Every figure equals R26's for
2.0 and R28's for the derivative. The record check is not applicable in a run with
``--record``.

``--record`` wrote ``runs/signoff.csv`` once a sign-off, and the file came out unchanged.

Not run or unchecked: CI ran separately, after this run (Releases, section Release
3.0.1). The release checks ended within a second, before the first sample, so their tree
peak is not known; their largest process was 0.11 GB.
