R21: adaptation hold as a metal-only change of release 1.2
==========================================================

Release 1.3 adds the adaptation hold (specification, section Adaptation hold) to the
routed release 1.2 database, with the placed spare cells alone. This run planned the
change on the 1.2 netlist and spare list, made it with the layout change stage, and judged
each part with sign-off subsets in the working checkout (commits 990ee8b to ec2b731, all
with the plan and the stage of 990ee8b). The layout change stage takes 14 s.

Plan
----

The four registers of the RTL change (fabric flag, held word bit, core copy, window copy)
and their load multiplexers were put on the clusters nearest the nets they join. The
existing nets that the change reads were found in the routed 1.2 netlist by simulating
its logic on random values of every register and input and matching each net's response
with the function that the RTL gives it, then confirmed by the equivalence runs below:
``_0513_`` is the inverse of a completed write, ``_0662_`` a ``CMD`` data phase,
``u_ahb._005_`` the ``STATUS`` address, ``u_ahb._018_`` "not waiting for a core read",
``net7682`` the message issue, ``net6519`` the core's take of a message, ``net6291`` the
start of a window and ``u_estimator.u_taps._3093_`` the update enable before its flop.
The simulation script was a scratch tool and is not kept. Every net that gains a pin had
at most seven loads before it, as DR-22 asks. Each new wire is shorter than the 470 um
that a drive-1 cell can take within the 0.6 ns slew limit, so no spare ``buf_4`` was used.
The weakest hop is the tap unit's ``a22oi_1`` into the gate's multiplexer over 316 um,
which sign-off reads at 0.580 ns, the block's worst data transition (run R22).

``scripts/hold_change_table.py flow/hold_change.txt build/layout_hold/final.def --timing
<sign-off timing folder>`` writes the tables below from the change plan, the changed DEF
and sign-off's timing. Loads are counted after the change, and the distance is from the
cell to the nearest other cell on the net:

.. code-block:: text

   instance                             master                  x        y  pin      net                                    loads distance
   spare_ahb_0_nor2_1_1                 sg13g2_nor2_1      1066.1    113.4  A        hold_request                               3        7
   spare_ahb_0_nor2_1_1                 sg13g2_nor2_1      1066.1    113.4  B        net29                                      4       40
   spare_ahb_0_nor2_1_1                 sg13g2_nor2_1      1066.1    113.4  Y        hold_request_kept_n                        1       36
   spare_ahb_1_nor2_1_1                 sg13g2_nor2_1      1098.7    117.2  A        hold_request_kept_n                        1       36
   spare_ahb_1_nor2_1_1                 sg13g2_nor2_1      1098.7    117.2  B        net30                                      3       49
   spare_ahb_1_nor2_1_1                 sg13g2_nor2_1      1098.7    117.2  Y        hold_request_set                           1       43
   spare_ahb_0_mux2_1_1                 sg13g2_mux2_1      1059.4    113.4  S        _0513_                                     4       32
   spare_ahb_0_mux2_1_1                 sg13g2_mux2_1      1059.4    113.4  A0       hold_request_set                           1       43
   spare_ahb_0_mux2_1_1                 sg13g2_mux2_1      1059.4    113.4  A1       hold_request                               3        7
   spare_ahb_0_mux2_1_1                 sg13g2_mux2_1      1059.4    113.4  X        hold_request_written                       1       36
   spare_ahb_1_mux2_1_1                 sg13g2_mux2_1      1092.0    117.2  S        _0662_                                     5       66
   spare_ahb_1_mux2_1_1                 sg13g2_mux2_1      1092.0    117.2  A0       hold_request                               3       30
   spare_ahb_1_mux2_1_1                 sg13g2_mux2_1      1092.0    117.2  A1       hold_request_written                       1       36
   spare_ahb_1_mux2_1_1                 sg13g2_mux2_1      1092.0    117.2  X        hold_request_next                          3        9
   spare_ahb_0_dfrbpq_1_1               sg13g2_dfrbpq_1    1033.4    113.4  D        hold_request_next                          3       62
   spare_ahb_0_dfrbpq_1_1               sg13g2_dfrbpq_1    1033.4    113.4  CLK      clknet_leaf_8_hclk_tap_net                 8        9
   spare_ahb_0_dfrbpq_1_1               sg13g2_dfrbpq_1    1033.4    113.4  RESET_B  net10                                      3       48
   spare_ahb_0_dfrbpq_1_1               sg13g2_dfrbpq_1    1033.4    113.4  Q        hold_request                               3       26
   spare_ahb_1_and2_1_1                 sg13g2_and2_1      1100.6    117.2  A        u_ahb._005_                                3       21
   spare_ahb_1_and2_1_1                 sg13g2_and2_1      1100.6    117.2  B        hold_request_next                          3        9
   spare_ahb_1_and2_1_1                 sg13g2_and2_1      1100.6    117.2  X        hold_status                                1        2
   spare_ahb_1_inv_1_1                  sg13g2_inv_1       1105.4    117.2  A        net7834                                    1       38
   spare_ahb_1_inv_1_1                  sg13g2_inv_1       1105.4    117.2  Y        hold_read_data                             1        2
   spare_ahb_1_a21oi_1_1                sg13g2_a21oi_1     1103.0    117.2  A1       hold_status                                1        2
   spare_ahb_1_a21oi_1_1                sg13g2_a21oi_1     1103.0    117.2  A2       u_ahb._018_                                8       10
   spare_ahb_1_a21oi_1_1                sg13g2_a21oi_1     1103.0    117.2  B1       hold_read_data                             1        2
   spare_ahb_1_a21oi_1_1                sg13g2_a21oi_1     1103.0    117.2  Y        hold_read_data_n                           1       37
   u_ahb._364_                          sg13g2_o21ai_1     1117.4     94.5  A1       hold_read_data_n                           1       37
   spare_ahb_2_mux2_1_1                 sg13g2_mux2_1      1110.2    128.5  S        net7682                                    6       78
   spare_ahb_2_mux2_1_1                 sg13g2_mux2_1      1110.2    128.5  A0       hold_word                                  2       26
   spare_ahb_2_mux2_1_1                 sg13g2_mux2_1      1110.2    128.5  A1       hold_request_next                          3       21
   spare_ahb_2_mux2_1_1                 sg13g2_mux2_1      1110.2    128.5  X        hold_word_next                             1       26
   spare_ahb_2_inv_1_1                  sg13g2_inv_1       1123.7    128.5  Y        spare_ahb_2_high                           1       39
   spare_ahb_2_dfrbpq_1_1               sg13g2_dfrbpq_1    1084.3    128.5  D        hold_word_next                             1       26
   spare_ahb_2_dfrbpq_1_1               sg13g2_dfrbpq_1    1084.3    128.5  CLK      clknet_leaf_9_hclk_tap_net                 8       16
   spare_ahb_2_dfrbpq_1_1               sg13g2_dfrbpq_1    1084.3    128.5  RESET_B  spare_ahb_2_high                           1       39
   spare_ahb_2_dfrbpq_1_1               sg13g2_dfrbpq_1    1084.3    128.5  Q        hold_word                                  2       26
   spare_grid_3_mux2_1_1                sg13g2_mux2_1      1189.4    362.9  S        net6519                                    8      221
   spare_grid_3_mux2_1_1                sg13g2_mux2_1      1189.4    362.9  A0       hold_core                                  2       26
   spare_grid_3_mux2_1_1                sg13g2_mux2_1      1189.4    362.9  A1       hold_word                                  2      314
   spare_grid_3_mux2_1_1                sg13g2_mux2_1      1189.4    362.9  X        hold_core_next                             1       26
   spare_grid_3_inv_1_1                 sg13g2_inv_1       1202.9    362.9  Y        spare_grid_3_high                          1       39
   spare_grid_3_dfrbpq_1_1              sg13g2_dfrbpq_1    1163.5    362.9  D        hold_core_next                             1       26
   spare_grid_3_dfrbpq_1_1              sg13g2_dfrbpq_1    1163.5    362.9  CLK      clknet_leaf_9_clk_tap_4_south_1_net        8       22
   spare_grid_3_dfrbpq_1_1              sg13g2_dfrbpq_1    1163.5    362.9  RESET_B  spare_grid_3_high                          1       39
   spare_grid_3_dfrbpq_1_1              sg13g2_dfrbpq_1    1163.5    362.9  Q        hold_core                                  2       26
   spare_grid_2_mux2_1_1                sg13g2_mux2_1       853.9    362.9  S        net6291                                    7      238
   spare_grid_2_mux2_1_1                sg13g2_mux2_1       853.9    362.9  A0       hold_window                                2       26
   spare_grid_2_mux2_1_1                sg13g2_mux2_1       853.9    362.9  A1       hold_core                                  2      310
   spare_grid_2_mux2_1_1                sg13g2_mux2_1       853.9    362.9  X        hold_window_next                           1       26
   spare_grid_2_inv_1_1                 sg13g2_inv_1        867.4    362.9  Y        spare_grid_2_high                          1       39
   spare_grid_2_dfrbpq_1_1              sg13g2_dfrbpq_1     828.0    362.9  D        hold_window_next                           1       26
   spare_grid_2_dfrbpq_1_1              sg13g2_dfrbpq_1     828.0    362.9  CLK      clknet_leaf_1_clk_tap_3_south_1_net        4      106
   spare_grid_2_dfrbpq_1_1              sg13g2_dfrbpq_1     828.0    362.9  RESET_B  spare_grid_2_high                          1       39
   spare_grid_2_dfrbpq_1_1              sg13g2_dfrbpq_1     828.0    362.9  Q        hold_window                                2       26
   spare_grid_8_mux2_1_1                sg13g2_mux2_1       853.9    638.8  S        hold_window                                2      276
   spare_grid_8_mux2_1_1                sg13g2_mux2_1       853.9    638.8  A0       u_estimator.u_taps._3093_                  1      313
   spare_grid_8_mux2_1_1                sg13g2_mux2_1       853.9    638.8  X        sign_apply_next                            1      274
   u_estimator.u_taps.sign_apply$_DFF_PP0_ sg13g2_sdfrbpq_1    670.6    729.5  D        sign_apply_next                            1      274
   

Routed length of the nets that the change touched, in um:

.. code-block:: text

   _0513_                                   57  _0662_                                  130  clknet_leaf_1_clk_tap_3_south_1_net     203
   clknet_leaf_8_hclk_tap_net               76  clknet_leaf_9_clk_tap_4_south_1_net     131  clknet_leaf_9_hclk_tap_net              104
   hold_core                               340  hold_core_next                           31  hold_read_data                            4
   hold_read_data_n                         38  hold_request                             52  hold_request_kept_n                      36
   hold_request_next                        96  hold_request_set                         40  hold_request_written                     36
   hold_status                               3  hold_window                             295  hold_window_next                         31
   hold_word                               333  hold_word_next                           31  net10                                   143
   net29                                   108  net30                                   156  net6291                                 362
   net6519                                 258  net7682                                 174  net7834                                  38
   sign_apply_next                         275  spare_ahb_2_high                         41  spare_grid_2_high                        38
   spare_grid_3_high                        40  u_ahb._005_                              68  u_ahb._018_                              49
   u_estimator.u_taps._3093_               316

Clock leaf and reset of each flop. ``net10`` is the output of the ``hresetn`` input
buffer, the root of the fabric reset tree, with two loads before the change. The
``*_high`` nets are each cluster's spare inverter, whose input stays on the tie net:

.. code-block:: text

   spare_ahb_0_dfrbpq_1_1               sg13g2_dfrbpq_1    1033.4    113.4  CLK      clknet_leaf_8_hclk_tap_net                 8        9
   spare_ahb_2_dfrbpq_1_1               sg13g2_dfrbpq_1    1084.3    128.5  CLK      clknet_leaf_9_hclk_tap_net                 8       16
   spare_grid_3_dfrbpq_1_1              sg13g2_dfrbpq_1    1163.5    362.9  CLK      clknet_leaf_9_clk_tap_4_south_1_net        8       22
   spare_grid_2_dfrbpq_1_1              sg13g2_dfrbpq_1     828.0    362.9  CLK      clknet_leaf_1_clk_tap_3_south_1_net        4      106
   spare_ahb_0_dfrbpq_1_1               CLK clknet_leaf_8_hclk_tap_net               RESET_B net10
   spare_ahb_2_dfrbpq_1_1               CLK clknet_leaf_9_hclk_tap_net               RESET_B spare_ahb_2_high
   spare_grid_2_dfrbpq_1_1              CLK clknet_leaf_1_clk_tap_3_south_1_net      RESET_B spare_grid_2_high
   spare_grid_3_dfrbpq_1_1              CLK clknet_leaf_9_clk_tap_4_south_1_net      RESET_B spare_grid_3_high

Worst slack at each endpoint that the change drives, from sign-off's extracted
parasitics, setup at slow and hold at fast (the held word bit to the core copy is a
crossing, bounded to 8.0 ns):

.. code-block:: text

   spare_ahb_0_dfrbpq_1_1/D                         setup   5.375  hold   0.221
   spare_ahb_2_dfrbpq_1_1/D                         setup   4.753  hold   0.227
   spare_grid_2_dfrbpq_1_1/D                        setup   5.544  hold   0.148
   spare_grid_3_dfrbpq_1_1/D                        setup   4.794  hold   0.214
   u_ahb.hrdata_q[4]$_DFFE_PN0P_/D                  setup   4.015  hold   0.267
   u_estimator.u_taps.sign_apply$_DFF_PP0_/D        setup   3.712  hold   0.290

Synthesis of the change
-----------------------

A fresh synthesis of the patched RTL with the release script gave 33,336 cells against
the 32,702 of the 1.2 netlist, and mapped the lane and the solver differently (by cell
name, 393 cells of the lane gone and 786 new), so the lane's product points would have
stood against another mapping, which release 1.0.1's lane proof left undecided. That
netlist was not used. ``files.synth`` of 1.3 is the synthesized 1.2 netlist with the
change plan applied (``make hold-synth``): 59 connections, the 18 spare cells and four tie
cells added, 22 nets created. Every unit keeps its 1.2 cells.

Layout change
-------------

The first run of the stage stopped at once, because the database refuses to disconnect a
pin of a dont-touch cell and the spares carry that flag. The stage now lifts it for each
move and sets it again. Then:

.. code-block:: text

   hold: 59 connections in flow/hold_change.txt
   hold: 47 nets touched, 18 created, wires of 29 cleared
   hold: detailed route took 1 s
   hold: 0 antenna nets
   hold: 0 DRC markers
   hold: 0 cells added, removed, moved or resized

Sign-off subsets
----------------

Each check of ``dpd_est_hold`` ran on this layout in subsets, all passing in the end:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 87 s
   PASS  electrical   19 of 19 items passed, 88 s
   PASS  slack        42 of 42 items passed, 88 s
   PASS  clocks       16 of 16 items passed, 233 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  crossings    5 of 5 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 59 s
   PASS  routing      6 of 6 items passed, 247 s
   PASS  rtl          7 of 7 items passed, 375 s
         note: not a full proof: 116 of 21428 compare points rest on 20000 random cycles
   PASS  frozen       9 of 9 items passed, 86 s
   PASS  gatesim      24 of 24 items passed, 653 s
   PASS  lvs          10 of 10 items passed, 717 s
   PASS  ir           2 of 2 items passed, 730 s
   PASS  drc          3 of 3 items passed, 3245 s
   PASS  equiv        6 of 6 items passed, 27 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 55 s
   figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=50

The frozen check first failed on every layer from Metal1 to Metal5, because its
``layers`` list names the layers that must stay unchanged, not those that may change.
The configuration now lists TopVia1, TopMetal1, TopVia2 and TopMetal2 there, beside the
base layers, placement, pins, pin order and outline, and the check passes. The rtl check
leaves the same 116 product points of the lane to random cycles as it does for 1.2. The
equivalence checker proves the changed netlist equal to the patched RTL (exit 0, with the
synthesis stages of 1.2 as its guide, in about a minute).

The hold bench, the locked bench and the mutants ran on the patched RTL before the
layout existed: the locked bench passes unchanged, the hold bench passes its six runs,
mutants 29 of 30 and 18 of 20 are caught, and the one mutant drawn in the new logic
(``u_cdc_msg.hold_q`` stuck at 0) is caught by the hold bench's ``core_reset`` run.

``make hold-own-checks`` passed on this layout: the floorplan check with 18 spares used
and none against the plan, insertion delay 1.825 ns, skew 0.487 ns, tree slew 0.127 ns and
trunk 100% of 107,387 um as for 1.2, the TopMetal2 check, the scan flush with four
unscanned flops, the four-state and reset runs on the patched RTL, and the views check,
whose spare list offers 390 free cells and names the 18 used ones.

``scripts/gds_xor.py`` finds 8 of 34 layers different between the 1.2 and 1.3 GDS (Via1,
Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5) and refuses a copy with one more Activ
shape.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (R19)
     - 1.3 (this run)
   * - Setup slack, slow / typ / fast
     - +0.348 / +0.930 / +1.096 ns
     - +0.348 / +0.930 / +1.096 ns
   * - Hold slack, fast / typ / slow
     - +0.040 / +0.116 / +0.168 ns
     - +0.039 / +0.116 / +0.161 ns
   * - Insertion delay, skew, tree slew (slow)
     - 1.825, 0.487, 0.127 ns
     - 1.825, 0.487, 0.127 ns
   * - Clock pin slew at typ
     - 94 ps
     - 94 ps
   * - Power
     - 26.017 mW
     - 26.042 mW
   * - Clock, sequential, combinational power
     - 7.239, 13.235, 5.524 mW
     - 7.243, 13.255, 5.524 mW
   * - IR drop
     - 0.052%
     - 0.052%
   * - Placed cells, utilization
     - 40,336, 55.4%
     - 40,336, 55.4%
   * - Wire length, vias
     - 2,283,046 um, 331,010
     - 2,285,787 um, 331,109

Setup is unchanged: its worst path does not touch the change. The worst hold path at every
corner is the ``scan_in[5]`` input into a feedback bank's scan pin. Its input budget is
referenced to the clock pin of a register near the block's mean clock arrival, and the two
new clock sinks moved that choice from ``u_estimator.u_basis.root_q[0]`` (1.764 ns at slow)
to ``u_estimator.u_seq.floor_level[14]`` (1.756 ns), which takes 7 ps off the slack at
slow and 0.3 ps at fast. Power rises by 25 uW, from the four clocked flops and the new
wires. The clock figures of the own check are the same to the picosecond.

Not checked here: ``make signoff`` as one run, which the release run does.
