R06: designed clock trunk, second sign-off
==========================================

The committed flow with the designed trunk (commit 4a23df7)
routed with zero overflow, zero router markers and zero antenna violations. Its own
checks gave an insertion delay of 1.827 ns, a skew of 0.487 ns and a worst tree slew of
0.181 ns at slow, 100.00% of 97,789 um of trunk wire on Metal4 and Metal5 at double
width, and 668 hold cells, 559 of them at SRAM inputs. Sign-off passed slack in every
mode and corner, clocks, sdc, constrained, exceptions, routing, LVS, coverage, mutants
and the bench, and failed two checks. The run was stopped after those 20 checks, before
DRC, gate-level simulation, power and IR drop, once both faults were understood:

.. code-block:: text

   FAIL  parasitics   51 of 49471 loaded nets have no or partial parasitics: clk_rib_0,
                      clk_rib_1, clk_rib_2, clk_rib_3, clk_rib_4 and 46 more
   FAIL  electrical   18 pins over; worst u_estimator.u_basis.stage_terms_q[156]/RESET_B
                      0.6328 ns (at most 0.6); scan_in[3], scan_in[4] have no buffer

The trunk script named each trunk buffer and its output net alike. The parasitics file
then mapped both to one name, and the timer attached no parasitics to those nets. The
nets now carry a ``_net`` suffix. The reset pins were repaired to the limit from
placement estimates and ended 0.03 ns over once extracted, so slew repair at global
route now keeps a 10% margin. The ``scan_in`` ports had no load at synthesis, so port
buffering skipped them; the stitch stage now adds and keeps a buffer at each.
