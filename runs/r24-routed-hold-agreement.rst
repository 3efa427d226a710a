R24: routed hold of the flow against sign-off
=============================================

On the routed 2.0 layout that the flow of commit b714698 builds at 8.000 ns, the route
stage read the fast-corner hold of ``clk`` at -0.021 ns with two failing endpoints,
while ``signoff run signoff/dpd_est_fast.toml --only slack`` read +0.0295 ns on the same
layout. The architecture plan, section 12, asks for the two to agree within 5 ps, so
that hold repair works on the figure that sign-off judges. The layouts of this run were
built in the working checkout from commit b714698 with the changes below, by
``make finish THREADS=3``.

Cause
-----

The flow's fast hold and sign-off's were compared endpoint by endpoint, with sign-off's
own timing facts (``timing/func/fast_1p32V_m40C/sta.tsv`` under its ``--out`` folder) and
the same layout timed in the router's timer with one setting changed at a time:

.. list-table::
   :header-rows: 1

   * - Session in the router's timer
     - Parasitics
     - Register endpoints, flow less sign-off
     - ``s_fwd_tready``
     - Fast hold WNS
   * - Both corners in one mode, slow role (the flow)
     - router's extraction for both corners
     - -75 to +55 ps
     - -133 ps
     - -0.021 ns
   * - Fast corner alone, fast role
     - router's extraction
     - -44 to +79 ps
     - -109 ps
     - +0.003 ns
   * - Both corners in one mode, slow role
     - sign-off's maximum and minimum RC
     - -86 to 0 ps (mean -13)
     - -141 ps
     - -0.030 ns
   * - Fast corner alone, fast role
     - sign-off's minimum RC, read after the SDC
     - -42 to +3 ps
     - -116 ps
     - -0.004 ns
   * - Fast corner alone, fast role
     - sign-off's minimum RC, read before the SDC
     - -17 to 0 ps
     - -123 ps
     - -0.012 ns

Three causes add up:

- Parasitics. The route stage extracted one nominal set with the router's own extractor
  and read it for both corners. That extractor gives about 8% more capacitance than
  OpenROAD's with the same rules, and sign-off scales OpenROAD's nominal capacitance by
  0.88 for the fast corner. The difference moved single endpoints by -44 to +79 ps.
- Derates. ``constraints/dpd_est_common.sdc`` sets the late cell derate from
  ``SIGNOFF_ROLE``, and the flow read the SDC once with the slow role for both corners.
  The fast corner's capture clocks were then delayed by 1.10 instead of 1.05, which cost
  13 ps of hold on average and up to 28 ps on the worst register endpoints.
- Port budgets. The budgets count from the register nearest the mean clock arrival
  (``-reference_pin``). For hold, the router's timer takes that register's early arrival
  at an input and its late arrival at an output, while sign-off's timer takes the early
  arrival at both. The two ``tready`` outputs, which both ``tvalid`` inputs reach through
  the join gate, read 116 to 123 ps less hold than in sign-off. Chain heads fed from
  ``scan_in`` and the tap outputs differ in the same way by 17 to 66 ps, depending on
  which register each timer chose as the reference.

Once the fast corner had its own session, role and minimum RC, 11,100 of the 11,171
endpoints timed from a register agreed with sign-off within 0.5 ps, and the other 71
differed by up to 23 ps at sign-off slacks of 0.135 ns and more, from the two timers'
delay calculation. The port budgets cannot
be read as sign-off reads them in the router's timer.

Fix
---

- The route stage (``flow/9_route.tcl``) now only routes and saves. OpenROAD then
  extracts the routed DEF with the kit's rules (``flow/12_extract.tcl``, as for the
  hand-off views), ``scripts/scale_spef.py`` scales the capacitance by 1.12 and 0.88, and
  ``flow/9_timing.tcl`` times each corner in an OpenROAD session of its own, with the SDC
  read for that corner's role and the parasitics read before it. It prints the same
  ``route:`` lines as before and writes ``9_route_slow.slacks`` and
  ``9_route_fast.slacks`` with the slack of every endpoint. ``make route`` and
  ``make finish`` run it.
- The global route stage (``flow/8_grt.tcl``) times each corner in a mode and scene of
  its own (``load_scenes`` and ``read_scene_timing`` in ``flow/settings.tcl``), so its
  hold repair sees the fast role's derates. Its report finds each clock in the corner's
  mode, and it stops if a clock has no path where it used to print 0.000 ns.
- ``scripts/sram_paths.tcl`` reads the corner's own parasitics.
- ``scripts/compare_slack.py`` prints the tables below from the flow's slack file and
  sign-off's timing facts.

Results
-------

On the layout built with these changes, the flow and sign-off agree at every endpoint of
the functional mode, setup at slow and hold at fast:

.. code-block:: text

   route: clk setup slow WNS -0.121 ns TNS -0.764 ns, 11 failing endpoints
   route: clk hold fast WNS 0.041 ns TNS 0.000 ns, 0 failing endpoints
   compare_slack: hold WNS flow +0.0410 ns, sign-off +0.0410 ns; 17811 endpoints on both sides, 0 only in the flow, 0 only in sign-off, 0 apart by more than 5 ps
   compare_slack: setup WNS flow -0.1213 ns, sign-off -0.1213 ns; 17824 endpoints on both sides, 0 only in the flow, 0 only in sign-off, 0 apart by more than 5 ps

The tables come from ``python3 scripts/compare_slack.py build/layout/9_route_fast.slacks
OUT/timing/func/fast_1p32V_m40C/sta.tsv --check hold``, where ``OUT`` is sign-off's
``--out`` folder. The flow's figures before were read in a session of the router's timer
set up as the old route stage, whose worst value equalled the stage's log; that session
and the variants above were scratch scripts and are not kept. The worst ten fast hold
endpoints of sign-off, before (layout of b714698, flow as it was) and after (this layout), in
ns:

.. list-table::
   :header-rows: 1

   * - Before: endpoint
     - Flow
     - Sign-off
     - After: endpoint
     - Flow
     - Sign-off
   * - ``u_taps.g_bank[7].g_tap[0].im_q[14]/SCD``
     - +0.0741
     - +0.0295
     - ``u_taps.g_bank[7].g_tap[0].im_q[14]/SCD``
     - +0.0410
     - +0.0410
   * - ``u_basis.stage_terms_q[22]/SCD``
     - +0.0792
     - +0.0476
     - ``u_gram.closed_re_q[5][4]/D``
     - +0.0517
     - +0.0517
   * - ``u_taps.g_bank[6].g_tap[0].re_q[12]/SCD``
     - +0.1067
     - +0.0516
     - ``u_store_fwd.u_bank_1.u_sram/A_DIN[29]``
     - +0.0522
     - +0.0522
   * - ``u_basis.stage_terms_q[38]/SCD``
     - +0.0590
     - +0.0524
     - ``u_basis.stage_terms_q[96]/SCD``
     - +0.0525
     - +0.0525
   * - ``u_taps.g_bank[4].g_tap[0].re_q[0]/SCD``
     - +0.0711
     - +0.0534
     - ``u_gram.closed_re_q[5][1]/D``
     - +0.0526
     - +0.0526
   * - ``u_gram.closed_im_q[5][7]/D``
     - +0.0576
     - +0.0534
     - ``u_gram.closed_re_q[5][7]/D``
     - +0.0527
     - +0.0527
   * - ``u_taps.g_bank[4].g_tap[0].re_q[11]/SCD``
     - +0.0796
     - +0.0545
     - ``u_store_fb.u_bank_2.u_sram/A_REN``
     - +0.0530
     - +0.0530
   * - ``u_store_fwd.u_bank_1.u_sram/A_DIN[29]``
     - +0.0462
     - +0.0546
     - ``u_store_fwd.u_bank_0.u_sram/A_MEN``
     - +0.0534
     - +0.0534
   * - ``u_gram.closed_re_q[5][4]/D``
     - +0.0658
     - +0.0546
     - ``u_basis.stage_terms_q[16]/SCD``
     - +0.0537
     - +0.0537
   * - ``u_basis.stage_terms_q[70]/SCD``
     - +0.0604
     - +0.0548
     - ``u_gram.closed_re_q[5][5]/D``
     - +0.0545
     - +0.0545
   * - Fast hold WNS of ``clk``
     - -0.0209
     - +0.0295
     - Fast hold WNS of ``clk``
     - +0.0410
     - +0.0410

The names leave out ``u_estimator.`` and the register suffixes. Before, the flow's own
worst endpoints were ``s_fwd_tready`` and ``s_fb_tready`` at -0.021 ns (sign-off +0.112)
and ``u_store_fb.u_bank_0.dout_q[16]/SCD`` from ``scan_in[0]`` at +0.033 ns (sign-off
+0.089).

Hold margin
-----------

The repairs still time estimated wires. On this layout, the global route estimate of the
fast scene read more hold than sign-off at the endpoints that sign-off reads under 80 ps
by 5 to 66 ps (median 30, 95th percentile 56). On the layout of b714698, the session of the
old flow read the same endpoints at -11 to +63 ps (median +11). Its 1.10 derate at the
fast corner had hidden about 25 ps of the estimate's optimism, so the old margin was
partly spent on a wrong derate. The worst endpoint at sign-off, ``im_q[14]/SCD``, read
+0.107 ns at global route, beyond any margin tried:

.. list-table::
   :header-rows: 1

   * - Hold margin, setup margin
     - Cells
     - Setup, slow (WNS, TNS, failing)
     - Hold, fast
   * - Layout of b714698, flow as it was, 0.065 and 0.05
     - 41,486
     - -0.0996 ns, -0.167 ns, 2
     - +0.0295 ns
   * - 0.065 and 0.05 (built)
     - 41,433
     - -0.121 ns, -0.764 ns, 11
     - +0.041 ns
   * - 0.070 and 0.05, global route only
     - 41,434
     - -0.115 ns, -0.650 ns, 10
     - +0.042 ns
   * - 0.070 and 0.05, clock tree and global route
     - 41,517
     - -0.148 ns, -0.354 ns, 9
     - +0.038 ns
   * - 0.065 and 0.10, global route only
     - 41,327
     - -0.147 ns, -0.494 ns, 6
     - +0.039 ns
   * - 0.070 and 0.10, global route only
     - 41,328
     - -0.133 ns, -0.454 ns, 6
     - +0.038 ns

The figures of the built layout and of the 0.070 layout are sign-off's, and the others
are the flow's routed figures, which equal sign-off's. A margin of 70 ps at both stages
added 84 cells and gained no hold, so the margin stays at 65 ps, which covers the
estimate's optimism at every endpoint that the repair reaches. Rebuilt from scratch, the
0.065 layout came out identical, with the same figures.

Setup
-----

Sign-off setup at slow reads -0.121 ns against -0.0996 ns on the layout of b714698. The flow
as it was read the ``tready`` ports 0.1 ns worse for setup as well, and its setup repair
at global route made 762 resizes and 164 buffers chasing them, which also sped the lane
path (``u_dcd.g_x[0].x_q[1]`` to ``u_taps.g_lane[0].d_im_q[16]``) that is now the worst.
In the new sessions the repair saw no violation at that point, since the global route
estimate reads the lane path 80 ps better than sign-off. The trials above moved setup
by up to 33 ps for margin changes of a few dozen cells, so the 21 ps is within what the
stage gives from run to run of its settings, and no setting was found that restores it.
At 118 MHz (``signoff/dpd_est.toml``) the same layout reads setup +0.353 ns and hold
+0.041 ns.

The routed extraction and the two timing sessions add about two minutes to
``make finish``, which took 3 min 37 s from the floorplan on three threads.

Not checked
-----------

- The flow times the functional mode only. Sign-off's hold figure also covers the shift
  mode, which read the same as the functional mode on both layouts (+0.0295 ns before,
  +0.0410 ns after).
- The clock tree stage and the timing ECO stage (``flow/11_eco.tcl``) still read both
  corners in one mode with the slow role, so their hold at the fast corner keeps the
  1.10 derate.
- The global route estimate is not corrected. Scaling its layer capacitance per corner
  made slow setup read about 0.9 ns worse, so it was left out.
