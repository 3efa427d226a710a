R19: release 1.1 netlist on the 52% outline, with spare cells
==============================================================

Release 1.1 kept the outline of release 1.0, so its netlist filled 49.2% of the core at
the floorplan against the specification's 52%. This run lays the same synthesized netlist
(32,694 cells, unchanged) out on the outline that 52% gives, adds spare cells, and
derates the timing models' arcs from the block's own timing. The layout stages take
about a minute at 8 threads, so each trial below was judged by a sign-off subset on its
routed layout.

Outline
-------

The floorplan stage now counts the spare cells before it sizes the core:

.. code-block:: text

   floorplan: 408 spare cells in 34 clusters add 6477 um2
   floorplan: standard cells 579648 um2, 6691 flops add 97056 um2 for scan
   floorplan: 8 macros 637759 um2, filled 1320941 um2 at 52% gives core 2540270 um2
   floorplan: computed core 2014.08 x 1258.74 um, no outline frozen
   floorplan: north strip needs 1786.56 um, south strip 1906.56 um
   floorplan: south gateway 903.36 to 1130.88 um, 227.52 um wide

Both strips fit, with 107.52 um to spare in the south strip. The core was then frozen in
the settings. The die is 2034.24 x 1281.42 um (2,606,716 um2), below the 2,747,300 um2 of
the outline goal. The floorplan check reads 51.85% at the grid stage, where the spares
are not yet placed, and passes without a pending row.

Pins keep each edge's order of release 1.1: ``scripts/pin_plan.tcl`` wrote each pin's
share of its band from the release 1.1 floorplan, and the floorplan stage puts each pin
at that share of the new band, on a track at least 0.96 um from its neighbour. A
comparison of the pin order on each edge of the release 1.1 and 1.2 DEFs found all three
edges equal. The floorplan check now holds the order and fails a plan with two tap port
pins swapped.

Trials
------

First layout (commit d61944c). The clock tree check read a skew of 0.590 ns at slow, with
the macro clock pin of ``u_store_fwd.u_bank_0`` the earliest sink at 1.235 ns. The SRAM
taps aim ahead of the registers that launch into them, but no further than 0.52 ns ahead
of the latest tap, and their delay buffers were counted by rounding down, so a tap could
end up to one 0.1 ns step ahead of that bound. Rounding up took the skew to 0.559 ns, with
a register as the earliest sink, for 71 more hold cells at the SRAM inputs.

The sign-off subset on that layout failed one electrical item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: s_fwd_tvalid
   figures: power_mw=25.897 setup_slack_ns=0.15136 hold_slack_ns=0.002933

Global placement's repair had rebuffered the port, and timing repair then removed the
buffer from the capture's 1.42 ns ``tvalid`` to ``tready`` path. The port nets are now kept
from repair, and the buffer stays (``input104``). Its IR items stopped with an error
because the run started before the feed points of the new outline were written. LVS,
routing, antennas, equivalence and the clock checks passed with the spares in.

The worst hold path of that layout ran between two solver flops on different clock gate
branches, into a scan data pin, at +0.003 ns at fast. The flow's own estimate after routing
had read +0.028 ns there. Three hold margins were tried on the same placement:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Hold cells
     - Flow estimate, hold fast
     - Sign-off hold, fast
     - Sign-off setup, slow
     - Power
   * - 0.050 ns
     - 528
     - +0.010 ns
     - +0.023 ns
     - +0.321 ns
     - not run
   * - 0.065 ns
     - 559
     - +0.008 ns
     - +0.040 ns
     - +0.348 ns
     - 26.02 mW
   * - 0.080 ns
     - 772
     - +0.056 ns
     - +0.049 ns
     - +0.324 ns
     - not run

The flow's estimate after routing uses one nominal extraction, while sign-off times the
fast corner at minimum RC, and the two disagree by up to 25 ps in either direction. A
margin of 0.065 ns keeps more hold than release 1.1 (+0.033 ns) for 31 cells, and is the
one built.

Timing models
-------------

The views check of release 1.1 failed the slow setup model's arc from ``clk`` to
``m_tap_tvalid`` by 0.7 ps. On the release 1.1 layout, the path was timed pin by pin in
one session with each set of inputs (slews and times in ns):

.. list-table::
   :header-rows: 1

   * - Session
     - Slew at ``clk_trunk_north_2/X``
     - Slew at ``clk_rib_7/A``
     - Arc from ``clk``
   * - block's own: plain libraries, derates 1.10 and 1.05
     - 0.0791
     - 0.1100
     - 2.8906
   * - scaled delay tables, plain wires, net derate 1.05
     - 0.0829
     - 0.1137
     - +7.6 ps
   * - plain tables with cell derate, resistance x1.05
     - 0.0788
     - 0.1118
     - -0.5 ps
   * - both, as the model was written
     - 0.0828
     - 0.1156
     - +7.3 ps

The library copies with scaled delay tables gave slower slews along the clock tree, which
a derate leaves alone, and that carried 7.3 of the 10.7 ps. The rest is the model's
table interpolation (+2.4 ps) and the checker's ``clk`` slew (+1.1 ps). The models are
now written from the block's own libraries and parasitics, every delay arc is timed in
the same session at derates of 1.0 and at the step's derates, and each table is scaled by
the cell derate less the wire share that takes the net derate. On the release 1.1 layout
the 18 checked arcs then agree within 3.5 ps, the slow setup arc at +3.4 ps.

Sign-off
--------

Commit 7ab5bd6 was built in the working checkout by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, from the synthesized netlist of release 1.1 through the ten
layout stages, the views, the own checks and the full sign-off, in about 70 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 364 s
   PASS  lvs          10 of 10 items passed, 693 s
   PASS  ir           2 of 2 items passed, 758 s
   PASS  mutants      2 of 2 items passed, 1118 s
   PASS  drc          3 of 3 items passed, 2732 s
   figures: die_area_um2=2.6067e+06 core_area_um2=2.5352e+06 cell_area_um2=7.6713e+05
            power_mw=26.017 setup_slack_ns=0.34795 hold_slack_ns=0.039589
   SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

LVS compared 127,569 instances, the spare cells among them, and sign-off's equivalence
and RTL checks passed with the spares in. Every own check passed: the floorplan check
(spare items, pin order and the wide core among its wrong inputs), the clock tree check
(insertion 1.825 ns, skew 0.487 ns, tree slew at most 0.127 ns, 100.00% of 107,387 um of
trunk), the views check with all 18 model arcs between +0.8 and +3.6 ps and the model
without the grade failing by up to 0.24 ns, the pin access test, the scan flush, the unit
tests and proofs, the four-state run, the reset runs, the bench self-test, the TopMetal2
check and the derate test. ``make equiv`` proved the placed netlist with the spares equal
to the RTL (exit 0). ``make lane-proof`` was added after this run and passed on its own.

While the sign-off ran, ``make eco`` was run on the same layout to see the spares through
the ECO stage. All 408 stayed fixed in place. Its own timer, reading sign-off's
parasitics, found one hold end at -0.004 ns that sign-off reads as met, resized one cell
and cleared the wires of no net, although the router's repair reported one net without
wires. The ECO stage is not part of ``make signoff`` and was left as it is. The stage also
rewrote the finished layout files for half a minute. The sign-off's DRC had taken its copy
of the GDS 20 minutes before, and every other check had read its inputs by then, so the
finish stage was run again at once, and the final DEF that the sign-off report hashes is
the one that the finish stage writes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R18)
     - R19
   * - Setup, worst, func slow, typ, fast
     - +0.165, +0.901, +1.079 ns
     - +0.348, +0.930, +1.096 ns
   * - Hold, worst, fast, typ, slow (both modes)
     - +0.033, +0.102, +0.153 ns
     - +0.040, +0.116, +0.168 ns
   * - Insertion delay and skew at slow (own check)
     - 1.897 ns, 0.560 ns
     - 1.825 ns, 0.487 ns
   * - Data slew, clock pin slew at typical
     - 0.463 ns, 94 ps
     - 0.489 ns, 94 ps
   * - IR drop, VDD and VSS
     - 0.059%, 0.044%
     - 0.048%, 0.052%
   * - Power at typical on the workload (clock, sequential, combinational)
     - 25.88 mW (7.21, 13.20, 5.45)
     - 26.02 mW (7.24, 13.23, 5.52)
   * - Placed cells, hold cells, tie cells
     - 39,875, 497, 547
     - 40,336 with 408 spares, 615, 534
   * - Die
     - 2088.48 x 1315.44 um
     - 2034.24 x 1281.42 um
   * - Utilization at the floorplan, after routing
     - 49.2%, 52.1%
     - 51.85%, 55.4%
