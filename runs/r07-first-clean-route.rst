R07: full sign-off after the trunk and port fixes
=================================================

The layout of commit a63e14a (trunk nets renamed, scan inputs buffered, slew repaired
with a 10% margin at global route) went through the whole sign-off. 27 checks passed,
among them DRC (0 markers), LVS, routing, antenna, the grid, IR drop, parasitics,
crossings, structure, gate-level simulation, equivalence and the RTL proof. Three
failed:

.. code-block:: text

   FAIL  slack        removal/shift/slow_1p08V_125C: -0.047118 ns, rst_n to
                      u_rst_sync.stage_q[1]/RESET_B; 1 of 3587 endpoints
   FAIL  electrical   slew/func/slow_1p08V_125C: 7 pins over; worst
                      u_estimator.u_gram.s_im_q[5]/RESET_B 0.6161 ns (at most 0.6)
   FAIL  record       runs/signoff.csv has no row for dpd_est
   figures: setup_slack_ns=0.41963 hold_slack_ns=-0.047118 power_mw=35.974
            cell_area_um2=8.6895e+05 die_area_um2=2.7473e+06

The removal miss is the raw ``rst_n`` into the first synchronizer stage in shift mode,
where the functional constraints already skip hold because the synchronizer absorbs the
release. In shift mode ``rst_n`` stays released while shifting, so hold is cut from it
there too, with that reason.

The slew misses moved from run to run (reset pins, then scan enable pins, then reset
pins of a lane) at 0.02 to 0.06 ns over the limit, always on nets that no repair had
touched. Two causes were found. Flops without a reset in the RTL have their reset pin
tied high, and one tie cell drove a long net of such pins; repair does not buffer tie
nets. Scan enable is constant under case analysis in the functional constraints, so
repair skipped it, while sign-off still holds its pins to the limit. Every tied pin now
has its own tie cell (3,586 added), slew repair keeps a 20% margin, and the ECO stage
repairs slew with the test ports free. On a copy of the layout with these changes,
``--only slack,electrical`` passed both checks in both modes at every corner.

.. list-table::
   :header-rows: 1

   * - Item
     - R07
     - After the fixes
   * - Slew pins over 0.6 ns at slow
     - 7
     - 0
   * - Shift-mode removal at slow
     - -0.047 ns
     - met
   * - Placed cells
     - 48,567
     - 51,402
