R11: hand-off views against sign-off
====================================

``make views`` and ``make views-check`` ran from an empty views folder on the layout of
run R10, at commit 4a5cf53, in 53 s with 4 threads and 6 jobs. Every check passed and
every wrong input failed.

Why the views disagreed with sign-off
-------------------------------------

The views of R08 gave +0.192 ns of ``clk`` setup slack at slow where sign-off gave
+0.460 ns, and those of R10 +0.264 ns against +0.534 ns. The sessions were rerun with one
input at a time made the same as sign-off's, and four causes were found:

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect
     - Fix
   * - The views used the router's own extraction, and the same nominal file at every
       corner
     - about 8% more capacitance (median over the nets above 1 fF), and no maximum or
       minimum RC
     - extraction by OpenROAD with the platform's rules, which matched sign-off's file net
       for net, scaled by 1.12 at slow and 0.88 at fast as sign-off scales it
   * - The port budgets are given with ``-reference_pin`` to a register at the mean
       arrival, and the views' timer derates that clock path late at the launch and early
       at the capture
     - 0.33 ns on the ``tvalid`` to ``tready`` path at slow, which sign-off's timer does not
       count
     - hand-off constraints with the budgets as numbers against the clock ports
   * - Sign-off times with the flow platform's copy of the standard-cell Liberty (revision
       0.1.3), the views with the kit's own (revision 0.1.4)
     - up to 0.38 ns on register paths at slow (``u_gram.s_im_q[17]``: +0.511 ns against
       +0.893 ns), 0.014 to 0.025 ns of hold
     - none: the views keep the kit's Liberty, which the layout was built with
   * - The views leave out the input driving cell
     - faster input edges on port paths
     - the timing sessions keep it, only the model sessions leave it out

With the platform's Liberty in place of the kit's, the same sessions gave sign-off's
worst slack to the last digit in all twelve cases (two modes, three corners, setup and
hold), for example +0.5342 ns setup at slow and +0.0618 ns hold at fast. With the kit's
Liberty they give:

.. list-table:: Worst slack, ports included (ns)
   :header-rows: 1

   * - Mode, corner
     - Views, setup
     - Sign-off, setup
     - Views, hold
     - Sign-off, hold
   * - func, slow
     - +0.494
     - +0.534
     - +0.220
     - +0.244
   * - func, typ
     - +0.898
     - +0.901
     - +0.125
     - +0.143
   * - func, fast
     - +1.073
     - +1.076
     - +0.048
     - +0.062
   * - shift, slow
     - +18.854
     - +18.860
     - +0.220
     - +0.245
   * - shift, typ
     - +19.224
     - +19.227
     - +0.125
     - +0.143
   * - shift, fast
     - +19.399
     - +19.402
     - +0.048
     - +0.062

The Liberty revision stays open in ``signoff/pending`` as a fault of the sign-off
command's kit copy, with these figures standing in. The layout flow's own slack at
global and detailed routing reads the kit's Liberty too, which is part of why it ran
0.2 to 0.3 ns below sign-off in R09 and R10.

Aged models
-----------

The model writer leaves derates out of the delay arcs of a model and applies them to its
port checks only: models written with and without the constraints' derates had equal
arcs. The setup model is therefore written from copies of the libraries whose cell delays
are multiplied by the late cell derate (1.10 at slow) and of the parasitics whose
resistances are multiplied by the late net derate (1.05), with the timer's late derates at
1.0 and its early ones divided by the same factors, so that the port checks stay as the
block's own. The hold model takes the early derates (0.95) the same way.

.. code-block:: text

   check_models: pass clk to m_tap_tvalid: model 2.9771 ns, block 2.9679 ns, difference +0.0092 ns
   check_models: pass s_fwd_tvalid to s_fwd_tready: model 0.8035 ns, block 0.8021 ns, difference +0.0014 ns
   check_models: pass hclk to hrdata[0]: model 1.2963 ns, block 1.2917 ns, difference +0.0046 ns
   check_models: FAIL clk to m_tap_tvalid: model 2.7089 ns, block 2.9679 ns, difference -0.2590 ns

The first three lines are the slow setup model, the last the model written as before, with
no derate in its arcs. Across the six models the largest difference is +0.0092 ns, at the
slow setup model's ``m_tap_tvalid``, where the scaled wire resistance shifts the driver's
effective load a little. That is within the 10 ps of the check but leaves it only 0.8 ps.

Other views
-----------

The hand-off constraints count the budgets from the mean late-derated clock arrival at
the registers: 2.087, 1.291 and 0.894 ns for ``clk`` and 0.685, 0.421 and 0.294 ns for
``hclk`` at slow, typical and fast. The chain list gives six chains of 1,186 to 1,187
flops, one lockup latch (chain 3, between flops 155 and 156), and the scan flush read its
lengths from it. The abstract check found every pin on its assigned edge and layer, the
supplies on TopMetal1 only, no TopMetal2 and no opening in the obstructions. Note that the
obstructions also cover the pin shapes, which the check allows.

Since run R13, sign-off reads the same graded kit Liberty as the views, and the two agree
within 1.2 ps in all twelve cases.
