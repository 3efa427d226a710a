R17: sign-off of the release 1.1 layout
=======================================

Commit 767eccb, which holds the RTL, flow and synthesis of release 1.1 with the clock
gate leaf fix of run R16, was cloned into a new folder beside the working checkout, where
the lock check finds the locked files, and built with ``build/`` empty by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``. The run took 4,150 s, 2,760 s of it in DRC, beside
other runs. Its finished DEF is the same, byte for byte, as that of the layout that the
sign-off subset had judged after the fix in a separate worktree.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.1652 hold_slack_ns=0.03325 power_mw=25.877 synth_cells=32694
            cell_area_um2=7.5619e+05 wire_length_um=2.3195e+06 bench_window_cycles=41063
   SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check compared the locked limits, bench and bench vectors and found no
difference. Mutants were 29 of 30 caught over all modules and 18 of 20 in control logic.
The locked bench alone caught 28 of 30, and the test mode bench caught a stuck bit of a
kept ``G`` value. Coverage was 99.7% of lines and 99.0% of branches by the locked bench
alone.

Own checks
----------

Every own check passed but the views check. Its stand-in with a hole in the Metal3
obstruction cut the allowed notch around pin ``s_fb_tvalid`` at its release 1.0.1
position, and release 1.1 moved the pin within its band (y = 440.06 um), so the notch
counted as a second hole and the expected message did not match. With the notch at the
new position the views check ran to the model arcs, where one of 18 misses:

.. code-block:: text

   check_models: FAIL clk to m_tap_tvalid: model 2.9261 ns, block 2.9154 ns, difference +0.0107 ns (within 0.010)
   check_models: pass s_fwd_tvalid to s_fwd_tready: model 0.8903 ns, block 0.8896 ns, difference +0.0007 ns (within 0.010)
   check_models: pass hclk to hrdata[0]: model 1.4141 ns, block 1.4089 ns, difference +0.0052 ns (within 0.010)

This is the slow setup model, and it errs on the pessimistic side. The other 17 arcs
agree within 6.2 ps, and release 1.0.1's worst was 9.2 ps on the same kind of arc. The
setup model is written from libraries and wires whose delays carry the grade, the wires
by a 1.05 scale on their resistance, which also slows the slews along the wire. The
block's own timing derates net delays and leaves slews alone. By reasoning only, not
confirmed by a run, the longer clock path of release 1.1 (insertion 1.897 ns against
1.764 ns) adds to that difference. The arc is listed as ``model_arcs`` in
``signoff/pending``. The self-test on a model without the grade now runs before the arcs,
so that a miss among them no longer skips it.

The clock tree check gave an insertion delay of 1.897 ns and a skew of 0.560 ns at slow,
at most 0.127 ns of slew on any tree pin, and 100.00% of 108,190 um of trunk on Metal4 and
Metal5 at double width. The floorplan check passed with the starting utilization pending
(49.16% of the core). The scan flush, the unit tests and proofs of the redesigned units,
the four-state run, the reset runs, the bench self-test, the derate test and the pin
access test passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (R14)
     - R17
   * - Setup, worst, func slow, typ, fast
     - +0.493, +0.898, +1.074 ns
     - +0.165, +0.901, +1.079 ns
   * - Hold, worst, fast, typ, slow (both modes)
     - +0.048, +0.125, +0.220 ns
     - +0.033, +0.102, +0.153 ns
   * - Setup, shift slow
     - +18.855 ns
     - +18.861 ns
   * - Placed cells
     - 47,400
     - 39,875
   * - Power at typical on the workload (clock, sequential, combinational)
     - 36.77 mW (12.43, 18.57, 5.75)
     - 25.88 mW (7.21, 13.20, 5.45)
   * - IR drop on VDD, VSS
     - 2.53%, 1.60%
     - 0.059%, 0.044%
   * - Data slew at slow
     - 0.566 ns
     - 0.463 ns
   * - Clock latency, skew, pin slew at typical (sign-off)
     - 1.922 ns, 0.281 ns, 80.4 ps
     - 1.995 ns, 0.404 ns, 94.1 ps
   * - Window time
     - 41,058 cycles
     - 41,063 cycles
