R01: first synthesis
====================

The whole RTL at ``LANES = 2`` (commit 0ad0215) was synthesized at the slow corner with
the graded library and the functional constraints. It gave 52,787 cells, 8,279 of them
registers, against about 30,000 in the plan. Synthesis estimated that the layout would
miss the 8.474 ns clock by 0.02 ns. Its ideal-clock slacks before repair were worse:

.. code-block:: text

   Endpoint u_estimator/g_lane[0].u_lane/u_mult_ir/part_high[22]$_DFF_P_/D, slack -1.4081
   Endpoint u_estimator/u_taps/g_bank[0].g_tap[1].im_q[7]$_DFF_PP0_/D, slack -1.3964
   Note: [FLOW-040] 52787 cells, 8279 of them registers; the clock of 8.47 ns is missed
         by 0.02 ns, by an estimate of the layout

The ideal-clock paths count fan-out without buffers, so they were judged at placement
rather than in the RTL. By unit the estimator held 49,113 cells. The solver (about
12,100) and the tap unit (about 10,800) were three times their budgets, and the
projection unit (4,600) twice its budget.

Decision: cut the solver, the tap unit and the front end before setting the lane count
(R03).
