R27: trial of the four-memory derivative through placement
===========================================================

The derivative ``dpd_est_m4`` takes four 1024x32 SRAMs in place of the eight 512x32 and
keeps 2.0's function, ports and 125 MHz grade. This run synthesized its RTL (commit
efc1274) and placed it with ``make VARIANT=m4 place THREADS=8`` at commit 726def2, with the
outline computed at 52% and 1.6:1 from the netlist, then read the placed design with
``make VARIANT=m4 path-groups``. Placement slack uses ideal clocks, with scan flops, clock
gates, the 1.10 late derate and the 0.25 ns setup uncertainty in. The same layout was
routed at once, since the whole flow takes under three minutes.

Outline and cells
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - dpd_est_m4 (this run)
     - Release 2.0 (R26)
   * - Synthesized cells, registers
     - 32,656, 6,378
     - 33,488, 6,820
   * - Cells at placement (before the clock tree)
     - 37,291
     - not recorded
   * - Core, um
     - 1941.60 x 1213.38
     - 2014.08 x 1258.74
   * - Die, um2
     - 2,424,853 (goal at most 2,490,000)
     - 2,606,716
   * - Utilization at the floorplan
     - 52.0%
     - 52.38%
   * - Spare cells
     - 384 in 32 clusters
     - 408 in 34 clusters

The die is 181,863 um2 (7.0%) smaller than 2.0's. The macros take 560,731 um2 against
637,759 um2, and the stores hold 442 fewer register bits: four bank wrappers of 45 bits
against eight of 77, since a 1024x32 bank has no output register. The outline is now
frozen in ``flow/settings_m4.tcl``.

Placed design by path group
---------------------------

No endpoint fails. The worst slack is +0.449 ns, on the capture join. The SRAM read has
two cycles and 6.3 ns to spare, so it no longer sets the ceiling of the grade as in 2.0.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst slack (ns)
     - Worst path
   * - SRAM read, two cycles
     - 64
     - +6.295
     - ``u_store_fwd.u_bank_0.u_sram/A_DOUT[18]`` to ``u_store_fwd.rd_data_q[18]``
   * - SRAM inputs
     - 180
     - +6.749
     - ``u_store_fwd.u_bank_0.mem_en_q`` to ``u_sram/A_MEN``
   * - Capture ports
     - 95
     - +0.449
     - ``s_fb_tvalid`` to ``s_fwd_tready``
   * - Solver iteration
     - 1,702
     - +0.744
     - ``u_dcd.use_half`` to ``u_dcd.g_res[4].g_wide.res_q[6]``
   * - Lane
     - 706
     - +0.630
     - ``u_taps.read_group_q[0]`` to ``u_lane.tap_im_q[1]``
   * - Projection unit
     - 3,256
     - +0.641
     - ``u_gram.negate_im_q`` to ``u_gram.open_re_q[20]``
   * - Basis generator
     - 3,878
     - +0.878
     - ``u_basis.factor_a_q[0]`` to ``u_basis.partial_low_q[22]``
   * - Tap unit
     - 4,524
     - +0.753
     - ``u_taps.g_lane[0].swap_q[3]`` to ``u_taps.g_lane[0].d_re_q[16]``
   * - Sequencer
     - 777
     - +0.751
     - ``u_lane.acc_im[2]`` to ``u_seq.power_step[31]``
   * - Tap ports
     - 102
     - +1.842
     - ``m_tap_tready`` to ``u_taps.u_slice.m_data[5]``

Floorplan
---------

.. image:: ../doc/img/dpd_est_m4_layout.png
   :width: 640

The two forward banks sit side by side at the west end of the north edge and the two
feedback banks below them at the south edge, with a 513 um band between the pairs that
takes capture, the basis generator and part of the projection unit. The lanes, the
solver and the tap unit fill the macro-free east half, and the gateway lies east of the
feedback pair (903.36 to 1130.88 um).

The east half was checked for crowding, since the plan moves the pairs towards the middle
of their edges if it crowds. It does not: the cell area over the row area is 42.8% in the
band west of the gateway's west end and 40.2% east of it (``6_place.odb``, no fill). The
bank-to-reader wires are short enough: the read registers sit at the banks, their nets
to the sequencer reach at most 377 um (forward) and 83 um (feedback) of half perimeter,
and those paths keep +6.47 ns and +6.78 ns. So the pairs stay at the west ends.

The tree to the SRAM clock pins was read on the routed layout: each of the four SRAM
taps is 0.32 to 0.42 ns ahead of the registers that launch into its macro (the taps aim
at 0.5 ns, as in 2.0), so the macro inputs need 151 hold cells, 31 on addresses and 117
on data, against about 350 budgeted for eight banks.

First route
-----------

The same placement through the clock tree, global and detailed route and the routed
timing ECO (``make VARIANT=m4 eco THREADS=8``):

::

    cts: slow clk insertion 2.082 ns, skew 0.527 ns over 6225 clock pins
    cts: slow clock slew at most 0.180 ns on 9621 tree pins, 0.140 ns at register and macro clock pins
    grt: overflow 0
    route: 0 DRC markers
    eco: before clk setup slow WNS -0.294 ns TNS -1.270 ns, 20 failing endpoints
    eco: clk setup slow WNS 0.056 ns TNS 0.000 ns, 0 failing endpoints
    eco: clk hold fast WNS 0.016 ns TNS 0.000 ns, 0 failing endpoints

Not checked in this run: sign-off, the floorplan check on the derivative, the views.
