R08: sign-off pass
==================

The layout of commit 4d936e8, rebuilt from a clean stage chain with every tied pin on a
tie cell of its own, slew repaired with a 20% margin, and hold cut from ``rst_n`` only
into the reset synchronizer in shift mode, went through the whole sign-off with
``--record``:

.. code-block:: text

   SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.45951 hold_slack_ns=0.078181 power_mw=35.977
            die_area_um2=2.7473e+06 core_area_um2=2.6738e+06 cell_area_um2=8.9176e+05

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - +0.460
     - +0.852
     - +1.040
     - +0.265
     - +0.181
     - +0.078
   * - shift
     - +18.786
     - +19.178
     - +19.366
     - +0.265
     - +0.181
     - +0.078

TNS is zero everywhere. Sign-off reads a clock latency of 1.962 ns at slow, a skew of
0.272 ns over the registers and 79 ps of clock-pin slew at typical. IR drop is 2.04%
(24.5 mV), DRC and the router's checker find no violation, LVS passes, and the design
has 51,394 placed cells at 57.2% utilization of the core. The project's own checks on
the same layout all passed: insertion delay 1.814 ns and skew 0.474 ns at slow, worst
clock-tree slew 0.176 ns at slow, 100.00% of 103,042 um of trunk wire on Metal4 and
Metal5 at double width, the floorplan check, the scan flush of all six chains, the
four-state run, the late-resolution reset runs, the derate test, the views check and
the TopMetal2 spacing check.

Two items stay open in ``signoff/pending`` because no sign-off check measures them: the
timing models carry no late derate on their delay arcs, and the placed cell count is 60%
above the plan.
