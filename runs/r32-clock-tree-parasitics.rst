R32: clock tree check with each corner's parasitics
===================================================

The clock tree check (``make clock-tree-check``) timed the final layouts' trees at every
corner from an extraction made in its own session. This run measured what that gave,
found the cause, and measured both final layouts again with the check of commit 852aa8a,
which reads the views' parasitics of each corner.

Build
-----

Both parts were rebuilt from an empty ``build/`` on a machine new to the project, with
``make eco views`` at eight threads each, side by side: 2.0 in 376 s and the derivative
in 350 s, with 1.62 and 1.66 GB as their largest process. Both final DEFs came out at their held digests, 2.0
94511a8a... (run R26) and the derivative 46578995... (run R28), so the layouts are the
released ones. The views' parasitics are the nominal extraction of ``final.def`` scaled by
``scripts/scale_spef.py`` to capacitance x1.12 (slow, maximum RC), x1.0 (typical) and
x0.88 (fast, minimum RC), the files that the routed timing, the ECO and the views read.

Before and after
----------------

``clk`` at slow in functional mode; the shift mode gives the same figures. Before is the
check of commit 75f58b6, after the check of commit 852aa8a, both on the same final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 before
     - 2.0 after
     - ``dpd_est_m4`` before
     - ``dpd_est_m4`` after
   * - Insertion delay, latest sink
     - 1.869 ns
     - 2.273 ns (``u_basis.rho4_q[2]``)
     - 1.820 ns
     - 2.170 ns (lane 0 ``tap_re_q[3]``)
   * - Skew over all clock pins
     - 0.561 ns over 6,671
     - 0.531 ns over 6,671
     - 0.480 ns over 6,225
     - 0.522 ns over 6,225
   * - Earliest sink
     - 1.309 ns, a solver register
     - 1.741 ns, ``u_store_fb.u_bank_0`` SRAM clock pin
     - 1.339 ns, an SRAM clock pin
     - 1.648 ns, ``u_store_fwd.u_bank_0`` SRAM clock pin
   * - Worst tree slew at slow, typical, fast
     - 0.127, not recorded, not recorded ns
     - 0.216, 0.135, 0.088 ns
     - 0.127, not recorded, not recorded ns
     - 0.195, 0.139, 0.121 ns
   * - ``hclk`` insertion delay, skew
     - 0.662, 0.017 ns
     - 0.835, 0.025 ns
     - 0.662, 0.017 ns
     - 0.796, 0.025 ns

Every figure after is within the plan: insertion delay 2.7 ns, skew 0.6 ns, tree slew 0.3
ns. The tree is therefore not repaired and the layouts do not change. The check on the
routed stage before the ECO (``9_route.def`` with ``9_route_slow.spef``) gives the same
insertion delay and skew for both parts, since the ECO touches no clock net.

Cause
-----

The check called the layout tool's extraction in its own session and then read the
arrivals. That tool hands an in-session extraction to its timer only through a SPEF that
is written and read back, which its log says, so every figure before was timed with the
corner's library and no wire parasitics at all. Three trials on 2.0 at slow separate the
causes:

- The extraction moved before the constraints: 1.869 ns and 0.561 ns, as before, so the
  order of extraction and constraints was not the fault.
- The typical (unscaled) file read before and after the constraints: 2.217 ns and 0.504
  ns. This is the wire delay that the check had missed; the fault was larger than the
  missing capacitance factor.
- The slow (x1.12) file read after the constraints only: 2.273 ns and 0.531 ns, the same
  as reading it before and after.

The timing models of the same layouts read the maximum-RC file under the late derates and
give a ``clk`` clock tree path of up to 2.219 ns (2.0) and 2.133 ns (derivative) at the
models' smallest input slew, close to the check's new figures and far from the old ones.

The check's own cases
---------------------

The check now prints the file it read with its program line and fails when the file is
missing, carries no scaling it can parse, or is not the corner's. ``make clock-tree-check``
adds a fourth wrong input: the slow corner fed the typical parasitics must end in
``FAIL parasitics: ... capacitance x1.0, the slow corner reads x1.12``. The check of commit
75f58b6 ran on that input exits 0 with "7 passed, 0 failed", so the case fails there; the
check of commit 852aa8a fails the input as it must, and the case passes for both parts.
The three earlier wrong inputs (a trunk rerouted on a low layer, a trunk piece at single
width, a placed layout without a tree) still fail.

Own checks
----------

``make own-checks`` (2.0, eight threads) and ``make VARIANT=m4 own-checks-m4`` (six
threads) ran side by side on the rebuilt layouts with commit 852aa8a's check. Both passed,
every wrong input of every check failing as it must: 2.0 in 1,028 s (largest process
2.09 GB), the derivative in 764 s (0.87 GB).
Sign-off was not run in this run, since no layout, constraint or view changed; run R33
signs off all three configurations on the release commit.
