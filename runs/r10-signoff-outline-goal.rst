R10: sign-off with the outline goal
===================================

The layout of commit caeac45 (tie cells shared by location, SRAM clocks up to the skew
budget ahead of their launch registers, hold repair at 0.05 ns margin after the tree and
at global route, slew repair with the test ports free) went through ``make signoff``
with ``--record``, after the limits took the frozen outline as the ``die_area_um2`` goal:

.. code-block:: text

   PASS  goals        2 of 2 items passed
     window_cycle_excess | 98 (at most 328)
     die_area_um2 | 2.7473e+06 (at most 2.7473e+06)
   figures: setup_slack_ns=0.53419 hold_slack_ns=0.061827 power_mw=36.28
            die_area_um2=2.7473e+06 cell_area_um2=8.6318e+05 wire_length_um=2.4346e+06
   SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Slack by mode and corner (ns), ports included
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - +0.534
     - +0.901
     - +1.076
     - +0.244
     - +0.143
     - +0.062
   * - shift
     - +18.860
     - +19.227
     - +19.402
     - +0.245
     - +0.143
     - +0.062

TNS is zero everywhere. Sign-off reads a clock latency of 1.923 ns at slow, a skew of
0.281 ns over the registers and 77.6 ps of clock-pin slew at typical. IR drop is 2.47% on
VDD (29.6 mV, at a clock buffer in the east half) and 1.58% on VSS. DRC finds no marker
in 862 rules, the router's checker none, LVS passes, and the design has 47,400 placed
cells at 56.1% of the core. The worst data slew is 0.552 ns at slow, on a scan enable pin.
Power on the workload is 36.28 mW at typical. Mutants: 29 of 30 and 18 of 20 caught, the
same three survivors as before. Coverage: 99.7% of lines, 98.6% of branches.

The project's own checks passed on the same layout: insertion delay 1.764 ns and skew
0.531 ns at slow in both modes (the skew counts the SRAM clock pins, the earliest at 1.233
ns), worst clock-tree pin slew 0.181, 0.124 and 0.087 ns at slow, typical and fast, at
most 0.092 ns at a register or macro clock pin at slow, 100.00% of 102,170 um of trunk wire
on Metal4 and Metal5 at double width, the floorplan check, the TopMetal2 check, the scan
flush of all six chains, the four-state run, ``make cdc-late``, ``make cdc-race``, ``make
reset-random``, ``make bench-selftest``, the derate test and the views check.

Worst paths
-----------

The five worst setup paths at slow and hold paths at fast, from sign-off's reports of the
functional mode. The five worst setup paths all start at a port, and no register-to-register
path is among them.

.. list-table:: Setup at slow
   :header-rows: 1

   * - Slack
     - From
     - To
     - What limits it
   * - +0.534
     - ``s_fwd_tvalid`` (port)
     - ``s_fb_tready`` (port), capture
     - the budgeted port-to-port path of 8.474 - 3.4 - 3.4 - 0.25 = 1.42 ns, filled by
       the input buffer, the AND with the ready flag and the output buffer
   * - +0.622
     - ``m_tap_tready`` (port)
     - ``u_taps.fetch_group[4]``, tap unit
     - the 4.2 ns input budget, a hold delay cell on the input (0.67 ns at slow) that
       hold at fast needs against a clock latency of 0.8 ns, and eight levels of stream
       advance logic
   * - +0.627
     - ``s_fwd_tvalid`` (port)
     - ``s_fwd_tready`` (port), capture
     - as the first row
   * - +0.703
     - ``m_tap_tready`` (port)
     - ``u_taps.w_im_q[0][20]``, tap unit
     - as the second row, into the enable of the tap shift
   * - +0.708
     - ``m_tap_tready`` (port)
     - ``u_taps.w_im_q[0][18]``, tap unit
     - as the second row

.. list-table:: Hold at fast
   :header-rows: 1

   * - Slack
     - From
     - To
     - What limits it
   * - +0.062
     - ``u_store_fwd.u_bank_3.mem_en_q``, bank wrapper
     - SRAM ``A_MEN``
     - the SRAM's 0.140 ns hold against a flop at the pin, with the SRAM clock 0.08 ns
       ahead; no hold cell, because the repair's 0.05 ns margin was met
   * - +0.064
     - ``u_store_fb.u_bank_3.mem_en_q``, bank wrapper
     - SRAM ``A_MEN``
     - as the first row
   * - +0.070
     - ``u_store_fwd.u_bank_3.mem_write_q``, bank wrapper
     - SRAM ``A_WEN``
     - as the first row
   * - +0.074
     - ``u_store_fwd.u_bank_2.mem_en_q``, bank wrapper
     - SRAM ``A_MEN``
     - as the first row
   * - +0.075
     - ``u_store_fwd.u_bank_0.mem_write_q``, bank wrapper
     - SRAM ``A_WEN``
     - as the first row

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - R08 (4d936e8)
     - R10 (caeac45)
   * - Placed cells
     - 51,394
     - 47,400
   * - Tie cells
     - 4,427
     - 706
   * - Hold cells, all / at SRAM inputs
     - 1,318 / 526
     - 892 / 327
   * - Setup, worst of all corners
     - +0.460 ns
     - +0.534 ns
   * - Hold, worst of all corners
     - +0.078 ns
     - +0.062 ns
   * - Skew at slow (own check)
     - 0.474 ns
     - 0.531 ns
   * - IR drop
     - 2.04%
     - 2.47%
   * - Cell area
     - 891,759 um2
     - 863,183 um2
   * - Power
     - 35.98 mW
     - 36.28 mW

R08 counted hold cells only after the tree (517, 474 at SRAM inputs). The repair at
global route added more, which no report counted until ``scripts/sram_paths.tcl``. The
R08 figures above come from the layout of commit fe44589 rebuilt in this run and counted
the same way, each chain at the pin where it ends.

Open and unchecked
------------------

The placed count stays in ``signoff/pending`` against the plan. The timing models still
carry no derate on their delay arcs: models written with and without the SDC's derates
from the same session of this layout had equal arcs, so the integration notes keep the
instance derate. The IR drop rose by 0.4 points, with the hot spot at a clock buffer, and
was not studied further because it stays under the 3% limit.

The clock tree stage reports its own skew on placement parasitics, and there it reads
0.609 ns, over the 0.6 ns limit, where the check on the routed layout reads 0.531 ns.
The stage figure is not a target, but it shows that the margin of the SRAM reach is
thinner before routing than after.
