R05: first route and sign-off
=============================

The flow was taken through routing to GDS for the first time, with a plain clock tree in
place of the designed trunk (the trunk stage was not ready), and the whole sign-off ran
once on the result. The run used the routing stages and the grid fix that commit
4a23df7 later added, on the placement of commit 703361a; its clock tree was never
committed.

Global routing first failed with about 5,000 congested gcells and no capacity on Metal2
to Metal4 along every Metal5 strap:

.. code-block:: text

   [ERROR GRT-0116] Global route failed, overflow on Metal2 and Metal4

The grid connected Metal1 to Metal5 with a via array under the whole length of each
strap, because each strap lies on a rail of its own net. That is 5,044 cuts a strap
(``via1_2_2068320_220_1_5044``), a wall that no vertical track can cross. Limiting the
connection to four columns gave zero overflow, with usage of about 30% on Metal2 and
Metal3, 20% on Metal4 and 16% on Metal5.

The sign-off verdict was SIGNOFF FAIL with 24 checks passed, among them routing (0
markers), DRC (0), LVS, antenna, the grid and IR drop (VDD 2.53%, VSS 1.73%). The misses:

.. code-block:: text

   FAIL  slack        hold/shift/slow_1p08V_125C -0.71931 ns, u_start_fabric.active_q to
                      u_start_core.u_sync_remote_active.stage_q[0]; 36 of 14635 endpoints
   FAIL  electrical   65 pins over 0.6 ns slew, worst SCE pins of scan_en at 0.798 ns;
                      118 ports meet logic with no buffer
   FAIL  structure    lockup latches and 13 unread AHB inputs not listed
   FAIL  crossings    216 crossings with no entry
   FAIL  constrained  scan_in into hclk scan data pins unbounded

The shift-mode hold misses are the functional crossings between the two clocks, whose
data pins ``scan_en = 1`` deselects while shifting; hold on them is now cut in the
shift constraints with that reason, while scan data pins and lockup latches stay timed.
Ports are buffered before global placement, the structure and crossing entries were
written, and ``scan_in`` into ``hclk`` chain heads is bounded like a crossing.
