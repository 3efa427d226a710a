R25: closure at 125 MHz
=======================

This run took release 2.0 from the trial of R23 to a layout that meets 125 MHz at
sign-off, in the working checkout, commits db09a1e to 9ff5ab3. Each layout was built
from floorplan to the last stage in one to three and a half minutes and read with
``signoff run signoff/dpd_est_fast.toml --only slack`` (about three minutes), and
the last one with the electrical, power, IR and clock checks and every own check too.

Timing that sign-off agrees with
--------------------------------

After the DROPS fix and the pin move of DR-26 (commit a72b35e), the flow's own figure after
routing read +0.031 ns and sign-off +0.091 ns at 125 MHz. Run R24 then made the flow time
the routed layout as sign-off does, one corner a session on sign-off's parasitics, and
changed the global route stage's repair accordingly. Its first layout (commit 8cb8d41)
read -0.118 ns, 22 endpoints, in the flow and at sign-off alike. The old repair had been
chasing the ``tready`` ports, which the router's timer reads about 0.1 ns too short for
hold, and had sped up the paths that now surfaced.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 182 s
           fail setup/func/slow_1p08V_125C: -0.11848 ns (at least 0),
           u_estimator.u_gram.first_select_q[3]$_DFF_PP0_/Q to u_estimator.u_gram.s_re_q[16]$_DFF_P_/D;
           22 of 14030 endpoints miss, by 1.018 ns in all

RTL for the misses
------------------

The 22 endpoints fell into three causes, each read from the path report:

- The tap unit's 24-way read of the bank is selected by the read group, which was formed
  from the stream counters in the same cycle (``u_taps.beat`` to the bank and to the
  lane's tap operands, 19 endpoints). The read group and the one-hot conversion step are
  now registers loaded from the next stream position.
- The projection unit's term pick hung on one select register with 192 loads a bit; the
  path spent 1.26 ns from its clock pin to the first pick gate
  (``u_gram.first_select_q`` to ``u_gram.s_re_q``, 2 endpoints). The select is now kept in
  copies.
- The solver's step shift added ``!use_half`` to the step scale in front of a 34-bit
  shifter (1 endpoint). It is now picked from two registers.

Every new register equals the logic that it replaces in every cycle, reset included, so
the function is unchanged. The locked bench, the test-mode bench and the hold bench pass
(``--only lock,design,bench,coverage``), with 99.7% of lines and 99.0% of branches by the
locked bench alone.

.. list-table::
   :header-rows: 1

   * - Layout
     - Select copies
     - Worst setup, 125 MHz (flow, equal to sign-off)
     - Failing endpoints
     - Utilization at floorplan
   * - before the RTL changes (8cb8d41)
     - 1
     - -0.118 ns
     - 22
     - 52.36%
   * - all three changes
     - 6
     - -0.066 ns
     - 2
     - 52.48%
   * - all three changes (f22e440)
     - 3
     - -0.158 ns
     - 62
     - 52.38%

Six copies of the select left 0.02 points of utilization below the floorplan check's
52.5% ceiling, so three copies were kept. That layout placed differently and came out
worse, with the projection sum, a solver column register and the tap read on top. The
spread between the two layouts is of the order of the misses, so the rest was left to a
repair on the routed database rather than to more RTL.

Timing ECO
----------

``flow/11_eco.tcl`` now times the slow corner alone on the routed parasitics, which equal
sign-off's, repairs slew and setup with a 0.05 ns margin, lets only new and resized cells
move, reroutes the touched nets and writes the final views. Its result is extracted and
timed one corner a session, as the routed stage is.

.. code-block:: text

   eco: before clk setup slow WNS -0.158 ns TNS -2.247 ns, 62 failing endpoints
   eco: after clk setup slow WNS 0.008 ns TNS 0.000 ns, 0 failing endpoints
   eco: 33 cells changed, wires of 73 nets cleared
   eco: 0 DRC markers
   eco: 0 antenna nets
   eco: clk setup slow WNS 0.058 ns TNS 0.000 ns, 0 failing endpoints
   eco: clk hold fast WNS 0.045 ns TNS 0.000 ns, 0 failing endpoints

Sign-off on the result (commit ef8db26, the same final DEF as the release):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 188 s
   PASS  slack        42 of 42 items passed, 188 s
   PASS  power        4 of 4 items passed, 189 s
   PASS  clocks       16 of 16 items passed, 342 s
   PASS  ir           2 of 2 items passed, 368 s
   figures: power_mw=28.073 period_ns=8 setup_slack_ns=0.057754 hold_slack_ns=0.045432

At 118 MHz the same layout reads +0.532 ns. The final DEF (sha256 94511a8a...) was built
at six and at eight threads with the same result.

Own checks
----------

``make views own-checks`` on that layout failed three items, all in the checks' own
wrong inputs, not in the design. The bench self-test's ``drops_late.sed`` no longer
matched the registered drop, so the bench passed on its copy; the script now widens the
registered drop and the ``commands`` run fails again (commit 48919f6). The pin access
test's cut wire case read the default views folder (commit 43ccd70). The scan flush
self-test's ``scan_chains_moved_lockup.sed`` still moved chain 3's lockup latch from
between flops 155 and 156, where 1.3 had it; chain 3 now begins with 157 ``hclk`` flops,
so the script matched nothing and the chain check passed the list (commit 63ef354; this
one was first read in the release run's log, run R26). With the three fixed, every own
check passes. The
clock tree check reads the routed stage; run on the ECO's layout as well, it gave the
same figures (insertion 1.869 ns, skew 0.561 ns, tree slew 0.127 ns, trunk 100% of
108,424 um), since the ECO touches no clock net.

Not done: the ECO repairs setup and slew at the slow corner only. Hold is judged after it
at the fast corner, where it kept +0.045 ns; a miss there would need a repair in a fast
session of its own. The 125 MHz margin of +0.058 ns rests on the ECO, and the layout
before it misses by 0.158 ns.
