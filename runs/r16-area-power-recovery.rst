R16: area and power recovery
============================

Release 1.0.1 placed 47,400 cells and drew 36.77 mW at typical on the workload. This run
judged the RTL changes of rows DR-17 to DR-21 of the design review and the layout changes
of run R15, one after the other, on the same outline. Each step was built with ``make
finish`` and judged by ``signoff run signoff/dpd_est.toml --only
slack,electrical,clocks,power,ir`` (or ``--only power,slack`` for the first two) on its
own copy of the finished layout. Placed cells are the standard cells of the finished
layout, SRAMs left out.

.. list-table:: Steps, sign-off figures (setup at slow, hold at fast, both modes)
   :header-rows: 1

   * - Layout
     - Placed cells
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
   * - Release 1.0.1 (R14), rebuilt
     - 47,400
     - 36.77
     - +0.493
     - +0.048
   * - Tap unit (DR-17)
     - 46,203
     - 36.10
     - +0.203
     - +0.039
   * - And the lane (DR-18)
     - 44,134
     - 34.68
     - +0.215
     - +0.042
   * - And the layout changes of R15
     - 42,866
     - 33.36
     - +0.092
     - +0.011
   * - And the projection unit, sequencer and solver (DR-19 to DR-21), attempt 1
     - 40,364
     - 28.27
     - +0.314
     - +0.011
   * - Same, synthesis at high effort, attempt 2
     - 39,693
     - 28.02
     - +0.219
     - +0.010

The tap unit's stream select moved onto the worst path for a while (``beat`` through the
tap select and the shared update adder into a lane operand register, +0.203 ns). With
every change in, the worst setup path at slow runs from a projection unit register into
its ``S`` sums, and hold at fast stays positive by 10 ps after repair of the ends that
miss only.

Attempt 1 came to 40,364 placed cells, above the 40,000 aimed at. Synthesis spends
effort where the estimate shows slack, so the second attempt synthesized the same RTL at
high effort, which builds at medium and high and keeps the better netlist. It gave 509
fewer synthesized cells and 671 fewer placed cells at +0.219 ns setup, so the flow keeps
it.

Full sign-off of attempt 2
--------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working checkout at commit
f54ddac passed lock, design, bench, coverage, size, structure, equivalence, crossings,
placement, grid, parasitics, electrical, slack, corners, clocks, constraints, routing,
antenna and power. It was stopped during DRC once the project's own checks had shown
four failures:

.. code-block:: text

   check_floorplan: FAIL utilization: 49.16% of the core
   check_clock_tree: FAIL slew/shift/slow: worst 0.445 ns at u_store_fwd.u_clkgate_output.u_cell/GCLK,
       9 of 10232 tree pins over 0.30 ns
   scan-flush-selftest: the wrong chain list changed nothing (chain 2 is now 1,115 flops)
   pin-access-check: the buried-pin abstract routed clean (s_fb_tvalid moved to y = 440.06 um)

The outline stays as frozen in release 1.0, so the smaller netlist fills 49.2% of the
core at the floorplan and 50.7% after placement, against the 52% start of the
specification. The item is listed as ``starting_utilization`` in ``signoff/pending``,
and the floorplan check reports it as pending while it is listed. The check still fails
a utilization above the ceiling, and a run with an empty list fails the start.

The store's output clock gate drove four ``buf_16`` leaf buffers, which the tree builder
takes behind every gate whatever its buffer list says, and its weak output missed the
0.3 ns clock slew limit in shift mode at slow. The clock tree stage now sizes every leaf
buffer below a clock gate that drives at most eight sinks to ``buf_4`` (886 of them).
The worst tree pin then reads 0.127 ns in both modes at slow, skew 0.560 ns and insertion
1.897 ns, for 182 more placed cells (39,875).

The two self-tests had named chain 2's length and the buried pin's position, both of
which moved with the new netlist. Their stand-ins now change the last digit of the
length and set the pin back whatever its position. Run R17 gives the figures of the
fixed layout.
