R04: first placement at one lane
================================

The flow ran from synthesis to detailed placement with repair (commit c13a24d RTL,
flow of commit 703361a). The core is 2068.32 x 1292.76 um at 52.1% utilization, 54.0%
after placement, with 45,543 placed cells, six scan chains of 1,186 to 1,187 flops and
two lockup latches. With ideal clocks at the slow corner:

.. code-block:: text

   place: clock clk WNS 0.630 ns TNS 0.000 ns, 0 failing endpoints
   place: clock hclk WNS -4.114 ns TNS -8.227 ns, 2 failing endpoints

The worst ``clk`` path runs from a lane operand register into the first stage of a
multiplier, at 7.25 ns of 7.88 ns. The two ``hclk`` misses are not functional paths. They
run from the ``scan_in`` ports, budgeted against ``clk``, into the scan data pins of the
first ``hclk`` flop of two chains, which ``scan_en = 0`` deselects in functional mode.

Decision: in the functional constraints, the paths from ``scan_in`` are false, with that
reason. Placement is within the 5% target with 0.63 ns to spare.
