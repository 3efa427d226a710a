R09: shared tie cells and the SRAM clock ahead of its registers
================================================================

Three changes to the layout flow were made and judged on layouts that ran from the
changed stage to detailed routing, each in a folder of its own. The layout of commit
e53039e, which has the first two, then went through the whole sign-off.

Tie cells
---------

R07 gave every tied pin a tie cell of its own, because one shared tie cell drove a net
across the block whose slew sign-off read at 0.616 ns at slow, over the 0.6 ns limit.
The finished layout then had 4,427 tie cells. The placement stage now splits the tied
pins by location after the first repair: the longer side of a group's bounding box is cut
near its median pin, at a whole number of full groups, until a group has at most 8 pins
(``set_max_fanout 8``) within a span of 100 um (half the perimeter of its bounding box).
One tie cell drives each group from its centre. The groups are set dont_touch, because
later repairs otherwise gave every SRAM pin its own tie cell again.

The span was derived from measured slew. On the flow's extraction at slow, layouts with
the span lifted and the fanout at 8 or at 200 read:

.. list-table:: Worst slew on a tie net at slow (flow extraction)
   :header-rows: 1

   * - Pins a net
     - Wire of the net
     - Slew
   * - 200
     - 2,400 to 3,400 um
     - 0.12 to 0.33 ns
   * - 8
     - 1,280 to 1,460 um
     - 0.035 to 0.097 ns
   * - 8 (span 100 um)
     - 80 to 180 um
     - 0.005 ns at most

The slew of a tie net grows with its wire, roughly with the square of the length, and
with its pins. With sign-off's maximum RC (the nominal capacitance times 1.12), even an
8-pin net across the core stays near 0.11 ns. The fanout limit therefore sets the group
size, and the span only keeps each tie net as short as an ordinary local net. A span of
100 um costs 153 more tie cells than no span at all and saves the long wires.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (commit fe44589)
     - After (commit e53039e)
   * - Tie cells
     - 4,427
     - 706
   * - Worst slew on a tie net, slow, flow extraction
     - 0.002 ns
     - 0.005 ns
   * - Tie net wire
     - 66.0 mm
     - 55.6 mm
   * - Placed cells
     - 51,394 (sign-off, R08)
     - 47,400 (R10)

SRAM clock and hold cells
-------------------------

``scripts/sram_paths.tcl`` reports, for each macro at one corner, the clock arrival, how
far it leads the registers that launch into the macro, the worst hold and setup slack of
each input group, the hold cells in front of each group and the setup slack of the DOUT
registers. On the layout of R08, hold at the SRAM inputs bound only at the fast corner
(+0.100 to +0.170 ns, set by the repair margin), where the clocks led their launch
registers by only 0.09 to 0.17 ns. At slow the same pins had +0.20 to +0.62 ns of hold,
the inputs had at least +6.4 ns of setup and the DOUT registers +0.94 ns.

An earlier SRAM clock takes hold delay off every input and adds setup slack to DOUT. Its
only costs are input setup, which has slack to spare, and skew, because the SRAM clock
pins become the earliest sinks of the tree. The taps were aimed at no lead, at the 0.3 ns
of R08, and at 0.5 ns with two reaches (the furthest a tap may lead the latest tap):

.. list-table:: SRAM clock lead against hold cells and skew (layouts from one placement)
   :header-rows: 1

   * - Aim, reach (ns)
     - Lead at slow
     - Skew at slow (own check)
     - Hold cells, all / at SRAM inputs
     - DOUT setup, slow
     - SRAM hold, fast
   * - 0, 0.4
     - 0.04 to 0.07
     - 0.281
     - 1,475 / 679
     - +0.734
     - +0.108
   * - 0.3, 0.4 (R08)
     - 0.26 to 0.40
     - 0.427
     - 1,422 / 631
     - +1.002
     - +0.092
   * - 0.5, 0.6
     - 0.48 to 0.60
     - 0.634, over the limit
     - 1,119 / 320
     - +1.176
     - +0.086
   * - 0.5, 0.52
     - 0.37 to 0.52
     - 0.531
     - 1,147 / 352
     - +1.119
     - +0.089

The lead is worth its cost: each step saved hold cells and gained DOUT slack. The reach,
and not the aim, binds, so it is set to 0.52 ns, which keeps the skew 0.07 ns under the
0.6 ns limit. The skew check counts the SRAM clock pins, so no larger lead is allowed.

Hold repair at global route
---------------------------

The count of every hold cell by the pin at the end of its chain showed that most hold
cells came from the repair at global route, which used a margin of 0.1 ns on every
endpoint, and that 567 of the 1,147 ended on flop data and scan inputs. A layout with the
margin at 0.05 ns, the margin after the tree, had 886 hold cells, and
``signoff run --only slack,electrical`` on it passed every item with hold +0.062 ns and
setup +0.534 ns at the worst corner. Commit d46483b takes that margin.

Sign-off of commit e53039e
--------------------------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 8 pins over; worst
          u_estimator.u_basis.stage_terms_q[156]$_DFF_P_/SCE 0.6059 ns (at most 0.6)
   FAIL  record       17 of 18 items passed
     fail cell_area_um2: 8.6347e+05, recorded as 8.9176e+05 (within 1.78e+04)
   figures: setup_slack_ns=0.41114 hold_slack_ns=0.090316 power_mw=36.294
   SIGNOFF FAIL dpd_est (not signed off): 28 passed; failed: electrical, record

The record failure is the smaller cell area against the figures that R08 recorded, and
goes with the next recorded run. The slew misses are scan enable pins. Case analysis holds
``scan_en`` at 0, so the repairs after the tree skipped its buffer tree, while sign-off
still holds its pins to the limit. The placement change moved the tree's leaves enough to
take eight pins over. Commit 82b84e9 frees ``scan_en`` and ``test_mode`` while
``repair_design`` runs after the tree and at global route. On that layout the slack and
electrical checks passed with the worst slew at 0.552 ns, on a scan enable pin. The own
checks passed on the R09 layout, with skew 0.531 ns and insertion delay 1.764 ns.
