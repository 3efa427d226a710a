R23: trial of the 125 MHz grade through placement
=================================================

Release 2.0 closes the same block with ``clk`` at 8.000 ns. This run took the RTL with the
adaptation hold written in (commit 2f5bd41, before the tap stream slice) and the release
1.2 flow with synthesis and every layout stage working to 8.000 ns, and read the placed
design by path group with ``make path-groups`` (``scripts/path_groups.tcl``). Placement
slack uses ideal clocks, with scan flops, clock gates, the 1.10 late derate and the
0.25 ns setup uncertainty in. The whole layout took 59 s at eight threads, so the same
RTL was also routed and read by sign-off at once.

Placed design by path group
---------------------------

Synthesis gave 33,263 cells and 6,695 flops (32,702 cells in release 1.2). At placement
no endpoint fails, and the worst slack is +0.323 ns, 4% of the period, on an SRAM read.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst slack (ns)
     - Worst path
   * - Solver iteration
     - 1,690
     - +0.771
     - ``u_dcd.use_half`` to ``u_dcd.g_res[0].g_wide.res_q[18]``
   * - Lane
     - 706
     - +0.667
     - ``u_lane.u_mult_k3.x_q[1]`` to ``u_lane.u_mult_k3.product[31]``
   * - Projection unit
     - 3,226
     - +0.572
     - ``u_gram.first_select_q[4]`` to ``u_gram.s_re_q[17]``
   * - Basis generator
     - 3,878
     - +0.833
     - ``u_basis.factor_b_q[0]`` to ``u_basis.partial_low_q[23]``
   * - Tap unit
     - 4,138
     - +0.593
     - ``u_taps.g_lane[0].swap_q[0]`` to ``u_taps.g_lane[0].d_im_q[16]``
   * - Sequencer
     - 777
     - +0.995
     - ``u_lane.acc_im[1]`` to ``u_seq.power_step[31]``
   * - SRAM read
     - 256
     - +0.323
     - ``u_store_fwd.u_bank_0.u_sram/A_DOUT[11]`` to ``u_store_fwd.u_bank_0.dout_q[11]``
   * - Capture ports
     - 126
     - +0.355
     - ``s_fwd_tvalid`` to ``s_fb_tready``
   * - Tap ports
     - 160
     - +1.128
     - ``m_tap_tready`` to ``u_taps.w_re_q[0][3]``
   * - AHB-Lite
     - 465
     - +3.384
     - ``haddr[3]`` to ``u_ahb.hrdata_q[11]``
   * - Crossings
     - 149
     - +3.542
     - ``u_cdc_read.hold_word_read[6]`` to ``u_cdc_read.hold_word_resp[7]``
   * - Sample stores, capture, others
     - 2,092
     - +3.130
     - ``u_capture.write_addr_q[9]`` to ``u_store_fwd.u_bank_0.din_q[7]``

Paths inside the estimator carry the ``u_estimator.`` prefix, left out above. The report
also gives the full worst path of each group. The projection unit's worst path, for
example, reads:

.. code-block:: text

   Startpoint: u_estimator.u_gram.first_select_q[4]$_DFF_PP0_
   Endpoint: u_estimator.u_gram.s_re_q[17]$_DFF_P_
                                        6.830   data arrival time
                              -0.349    7.401   library setup time
                                        0.572   slack (MET)

The path that bound release 1.2, a sign register of the basis generator's line into the
projection unit's sum, is no longer near the top: with synthesis and repair aimed at
8.000 ns, the sum's endpoints are led by the job select register, and the basis to
projection paths keep more than 6 ns at sign-off. Placement is within the 5% that the
plan allows, so no RTL was restructured before routing.

Routed and signed off
---------------------

The same netlist, routed, read at sign-off (``signoff run signoff/dpd_est_fast.toml
--only slack``):

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 155 s
           fail setup/func/slow_1p08V_125C: -0.01917 ns (at least 0),
           u_estimator.u_taps.beat[3]$_DFFE_PP0P_/Q to u_estimator.g_lane[0].u_lane.tap_re_q[0]$_DFF_P_/D;
           3 of 13828 endpoints miss, by 0.0274 ns in all
   figures: period_ns=8 setup_slack_ns=-0.01917 hold_slack_ns=0.024856

At 118 MHz the same layout read +0.455 ns. ``m_tap_tready`` kept only +0.050 ns at
125 MHz through the beat load (design review DR-27).

Changes that followed
---------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Sign-off at 125 MHz after it
   * - 729d501
     - tap stream register slice (DR-27): ``m_tap_tready`` enters only the slice's output
       register and skid flag
     - ``m_tap_tready`` +0.050 to +0.964 ns; worst setup -0.100 ns on a new path,
       ``s_fwd_tvalid`` into the ``DROPS`` counter
   * - db09a1e
     - the drop is registered before the counter adds it, so the stream ports leave the
       counter's carry chain
     - worst setup +0.113 ns (``u_gram.first_select_q[3]`` to ``u_gram.s_re_q[16]``),
       hold +0.041 ns at fast

Synthesis had folded the drop condition into the carry-in of the 32-bit counter, so that
the input port with its 3.4 ns budget reached the counter's top bit through 14 gates.
The counter now lags a drop by one cycle, which no register read can see, since a read
of ``DROPS`` crosses to the core and back over several cycles.

Not done here: the capture ports' crossing arc was read only as the worst path to each
``tready`` (``s_fwd_tvalid`` to ``s_fb_tready`` +0.378 ns after db09a1e); the pin move of
DR-26 follows.
