R15: fewer layout additions and less clock power
================================================

The layout of R14 added 10,953 cells to the synthesized netlist. This run took cells and
power out of those additions with the RTL, outline, pins, floorplan and clock trunk
unchanged. Each attempt was built with ``make finish THREADS=3`` and judged by
``signoff run signoff/dpd_est.toml --only slack,electrical,clocks,power,ir -j 3`` on its
own copy of the finished layout. Cells are counted by ``tclsh scripts/cells_by_unit.tcl``
on ``build/layout/final.v``. Global routing had no overflow in any attempt.

Power grid
----------

Every Metal5 strap overlapped one Metal1 rail of its own net by 0.22 um. The grid joined
the two by one via array of at most four columns at the core centre, and that rail lost
its via stacks up to TopMetal1, so its east end hung on the array. The straps now sit
midway between two rails (offset 20.79 um), every rail keeps its stacks, and the Metal1
to Metal5 connection, which no longer makes a via, is gone. Without it the grid has the
same 8,447 rail stacks and 1,560 strap vias.

.. code-block:: text

   R14:  ir_drop_pct=2.53   (30.3 mV on VDD)
   R15:  ir_drop_pct=0.071  (0.85 mV on VDD), PASS ir 2 of 2 items

Static nets
-----------

Scan enable (7,166 pins) and the core reset (3,464 pins) came out of global placement
with 1,319 and 598 buffers and inverters. The placement stage now takes every net whose
pins are nearly all scan enable or asynchronous reset pins back to one net and plans a
fanout-8 tree over it from the pins up, with each buffer at its group's centre and sized
by the group's span. The trees need 1,023 and 495 buffers, the least that the fanout
limit allows, and the fabric reset 18. They are held from repair, which otherwise added
buffers to the reset trees against crosstalk and traded tree buffers for inverter pairs,
and are sized on their own against the slew limit at placement and at global route. They
hold still in function and cost no power (0.000 mW over 1,536 cells).

Planned trees on the 386 switching nets over the fanout limit were tried as well. At
placement they came to 49 more cells than repair uses there, once repair had mended their slew,
so those nets stay with repair.

Hold, ties and scan
-------------------

Hold repair at global route now pads only the ends that miss the hold margin, which
took the hold cells from 933 to 366. Of these, 323 sit at SRAM inputs, where the fast
corner asks about 0.3 ns of hold and the SRAM clock leads its launch registers by only 0.15 to
0.22 ns at fast, as the skew limit allows. Tie cells are shared over a span of 200 um
(582 cells against 553 for full groups of 8). All 155 ``hclk`` flops go on chain 3, so
one chain has a lockup latch whatever the placement, and the chain check fails a stitch
log that names another chain.

Clock leaves
------------

Left to choose, the tree builder drove most clusters of eight clock pins below the taps
from buf_8 and buf_16 cells. The clusters are now driven from buf_4 cells and buf_16 is
kept out of the leaf trees. The trees behind the clock gates still come out in buf_16,
whatever the buffer list says.

.. code-block:: text

   check_clock_tree: pass clk/insertion: 1.764 ns at u_estimator.u_dcd.x[5][9]$_DFFE_PP_/CLK, limit 2.7 ns
   check_clock_tree: pass clk/skew: 0.531 ns over 6970 clock pins, earliest 1.233 ns at u_store_fb.u_bank_0.u_sram/A_CLK, limit 0.6 ns
   check_clock_tree: pass slew/func/slow: worst 0.127 ns at u_estimator.u_taps.g_bank[5].u_gate.u_cell/GCLK, 0 of 10462 tree pins over 0.30 ns

Attempts
--------

Global placement with its timing repair switched off, with or without the synthesis
buffers taken out first, saved about 225 cells at placement but moved the solver west of
the lanes and the projection unit, against the floorplan's data flow, so the final flow
keeps the stock timing-driven global placement. A lower price of area against period in
repair saved 160 cells at placement and none at the end.

.. list-table:: Attempts, sign-off figures (setup at slow and hold at fast, both modes)
   :header-rows: 1

   * - Layout
     - Placed cells
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - IR drop
   * - R14
     - 47,400
     - 36.77
     - +0.493
     - +0.048
     - 2.53%
   * - Grid offset, router on 3 threads
     - 47,289
     - 36.40
     - +0.202
     - +0.048
     - 0.076%
   * - Placement without timing repair or synthesis buffers, hold, ties, chain 3
     - 46,407
     - 36.49
     - +0.229
     - +0.025
     - 0.080%
   * - Same, with static trees
     - 46,046
     - 36.69
     - +0.313
     - +0.013
     - 0.092%
   * - Stock placement, static trees
     - 46,215
     - 36.31
     - +0.417
     - +0.027
     - 0.072%
   * - Same, clock leaves at buf_8
     - 46,238
     - 36.07
     - +0.227
     - +0.031
     - 0.102%
   * - Same, clock leaves at buf_4 (kept)
     - 46,223
     - 34.30
     - +0.203
     - +0.018
     - 0.071%

.. list-table:: Cells added by the layout
   :header-rows: 1

   * - Kind
     - R14
     - R15
   * - Repair buffers
     - 7,649
     - 5,510
   * - Static net trees
     -
     - 1,536
   * - Clock tree
     - 1,495
     - 1,619
   * - Hold cells
     - 892
     - 366
   * - Tie cells
     - 706
     - 582
   * - Port buffers, antenna diodes, lockup latch, top-level cells
     - 372
     - 370
   * - Total placed
     - 47,400
     - 46,223

.. list-table:: Kept layout against R14
   :header-rows: 1

   * - Figure
     - R14
     - R15
   * - Power at typical on the workload
     - 36.77 mW
     - 34.30 mW
   * - Clock, sequential, combinational power
     - 12.43, 18.57, 5.75 mW
     - 10.19, 18.51, 5.58 mW
   * - Setup, func slow, typ, fast
     - +0.493, +0.898, +1.074 ns
     - +0.203, +0.916, +1.086 ns
   * - Setup, shift slow
     - +18.855 ns
     - +18.888 ns
   * - Hold, fast (both modes), slow
     - +0.048 ns
     - +0.018, +0.148 ns
   * - Data slew at slow
     - 0.566 ns
     - 0.443 ns
   * - Clock pin slew at typical (sign-off)
     - 80 ps
     - 82 ps

These attempts ran the detailed router on three threads. The committed flow (commit
3c9735b) keeps the router at eight threads, as in R14, because the routed result depends
on the thread count, so its figures differ slightly from the last row. Run R16 gives them
together with the RTL changes.

The floorplan, clock tree, TopMetal2 and scan flush checks pass (``make layout-checks
scan-flush``), and the placed netlist is proved equal to the RTL (``make equiv``). The
early sign-off on the placed design passes. DRC, LVS, the views and the full sign-off were
not run on this layout. Setup at slow fell from +0.493 to +0.202 ns with the grid offset
and the router's thread count (3 for 8) alone, before any other change. Hold at fast is
down to +0.018 ns, since hold repair no longer pads the ends that meet its margin.
