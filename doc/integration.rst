dpd_est integration notes
=========================

``dpd_est`` is delivered as a hardened block for IHP SG13G2. It is one flat level with
eight 512x32 single-port SRAMs, two asynchronous clocks and six scan chains. You place it
as a macro, feed its supply straps from the chip's TopMetal2 grid and time it with the
Liberty model of each corner. The figures in these notes come from the layout built from
commit ``caeac45`` (run R10) and from the view sessions of ``make views`` on that layout.
The slack table in the section on aged margins is the view sessions' own, with one
nominal extraction at every corner, so it is an estimate. Sign-off's figures for the same
layout are in the README.

Views
-----

``make views`` writes the views into ``build/views`` from the finished layout, and
``make views-check`` checks them. Each timing corner is written in a session of its own,
because with several corners loaded the timing model takes the slow clock-to-output for
every corner and hides hold misses at the top. The constraints are read without their
input driving cell (the view script sets ``::timing_view``), since the timing model
would otherwise count that cell into every arc.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - How it is made
   * - Layout
     - ``dpd_est.gds``
     - the finished layout, merged with the PDK's cell and SRAM layouts
   * - Abstract
     - ``dpd_est.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow session
   * - Timing models
     - ``dpd_est_slow_1p08V_125C.lib``, ``dpd_est_typ_1p20V_25C.lib``,
       ``dpd_est_fast_1p32V_m40C.lib``
     - ``write_timing_model`` in the session of each corner, from the functional mode
       constraints with extracted parasitics
   * - Parasitics
     - ``dpd_est_slow_1p08V_125C.spef`` and the same for typ and fast
     - ``extract_parasitics`` with the platform's RC rules in the session of each corner
   * - Netlists
     - ``dpd_est.v``, ``dpd_est_pg.v``
     - copies of the final netlist, without and with supply connections, fill cells left
       out
   * - Constraints
     - ``dpd_est_func.sdc``, ``dpd_est_shift.sdc``, ``dpd_est_common.sdc``
     - copies of the block's constraints as written

The functional mode constraints hold ``test_mode`` and ``scan_en`` at 0, so the timing
models describe functional operation only. At the fast corner the cells are characterized at
1.32 V and -40 C, and the SRAM at 1.32 V and -55 C, the nearest fast view that the PDK
gives. The RC rules
of the platform hold a single model, so the three SPEF files carry the same nominal
parasitics.

The abstract carries antenna gate and metal areas for every signal pin, so your antenna
check covers the nets that cross the block edge. It obstructs Metal1 to TopMetal1 over the
whole outline. Route nothing over the block below TopMetal2.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (LEF ``SIZE``)
     - 2088.48 x 1315.44 um, origin at the lower left corner
   * - Core
     - 2068.32 x 1292.76 um, from (10.08, 11.34) to (2078.40, 1304.10) um
   * - Cells
     - 49,124 placed cells and 92,097 fill cells
   * - SRAMs
     - eight ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um each

The four forward banks sit in a row along the north core edge in R0, with their pins
facing south. The four feedback banks sit along the south core edge mirrored (MX), in two
pairs on either side of a gateway from x = 903.36 to 1185.12 um. The logic fills the band
between the two strips.

Pins
----

Signal pins are 0.72 um deep from the block edge and 0.2 um wide, at least 0.96 um apart.

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
     - Pins
     - Layer
     - Span
   * - West
     - ``s_fwd_tdata``, ``s_fwd_tvalid``, ``s_fwd_tready``
     - 34
     - Metal3
     - y = 658.04 to 1090.42 um
   * - West
     - ``s_fb_tdata``, ``s_fb_tvalid``, ``s_fb_tready``
     - 34
     - Metal3
     - y = 243.50 to 624.22 um
   * - East
     - ``m_tap_tdata``, ``m_tap_tvalid``, ``m_tap_tlast``, ``m_tap_tready``
     - 51
     - Metal3
     - y = 516.92 to 699.82 um
   * - South
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, AHB-Lite, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 100
     - Metal2
     - x = 903.26 to 1184.74 um

No pins are placed on the north side.

Supply pins
-----------

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps. Each strap
is 2.2 um wide and runs the full height of the die. The straps alternate between the nets
every 30 um, so each net has a strap every 60 um. The first ``VSS`` strap is centred at
x = 25.08 um and the first ``VDD`` strap at x = 55.08 um, which gives 35 ``VSS`` and 34
``VDD`` straps. Below them, Metal5 straps 2.0 um wide at a pitch of 98.28 um carry the
supply across the rows, and a second set of Metal5 straps crosses the SRAMs' Metal4 supply
stripes.

The block has no TopMetal2. Connect it from your TopMetal2 grid through TopVia2 onto the
straps of the right net.

Feed points for IR drop
-----------------------

The block's static IR drop is measured with the supply fed only where the chip's grid
is assumed to meet the straps. The assumed grid is a set of horizontal TopMetal2 lines
that alternate between ``VDD`` and ``VSS``, with each net on a line every 100 um. In block
coordinates the ``VDD`` lines lie at y = 25 + 100k um and the ``VSS`` lines at
y = 75 + 100k um. Each crossing of a line with a strap of its own net is a feed point,
which gives 442 ``VDD`` and 455 ``VSS`` points.

The block's drop limit is 3% per rail, and sign-off measures it with these points only. If your
grid has a larger pitch or another offset, the block's drop figure no longer holds and the
block must be measured again with your feed points. The limit is shared out between the
levels, so your own drop down to the straps adds to the block's. Note that TopMetal2 lines
wider than 5 um must keep 5 um apart where they run side by side for more than 50 um.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk`` (core)
     - 8.474 ns (118 MHz)
     - 40 ns
     - 0.25 ns
     - 0.05 ns
   * - ``hclk`` (fabric, AHB-Lite)
     - 13.333 ns (75 MHz)
     - 40 ns
     - 0.40 ns
     - 0.05 ns

``clk`` and ``hclk`` are asynchronous in functional mode. Every path between them inside
the block passes a synchronizer or a held word, and is bounded at 8.0 ns without a hold
check. In shift mode the tester drives both clocks at 25 MHz in phase.

Both resets are active low and asserted asynchronously. ``rst_n`` is released through a
two-flop synchronizer in the core domain, which ``test_mode`` bypasses. ``hresetn`` must be
released synchronously to ``hclk``, as AHB-Lite requires, because the AHB slave uses it
directly. It is timed like the other AHB-Lite inputs, with recovery and removal checks at
the slave's registers. Each reset must stay asserted for at least 8 ``hclk`` cycles
(106.7 ns). A reset of one domain alone is allowed, and the specification describes its
effect (section 6, Resets and crossings).

The clock latency inside the block is given by the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each model. At zero input slew they read as follows.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min
     - ``clk`` max
     - ``hclk`` min
     - ``hclk`` max
   * - slow
     - 1.290 ns
     - 1.887 ns
     - 0.534 ns
     - 0.559 ns
   * - typ
     - 0.818 ns
     - 1.203 ns
     - 0.339 ns
     - 0.357 ns
   * - fast
     - 0.560 ns
     - 0.817 ns
     - 0.234 ns
     - 0.247 ns

The ``clk`` minimum is at the SRAM clock pins, which the tree clocks ahead of the
registers that launch into them to save hold delay at the SRAM inputs. Balance your clock
tree against these values.

Port timing budgets
-------------------

The budgets below are those of the functional constraints. Every minimum delay is 0 ns.
Input and output delays count from the mean clock arrival at the block's registers, not
from the clock port, so your launching and capturing registers must be balanced against
that mean arrival.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay max
     - Output delay max
   * - Capture streams
     - ``s_fwd_*``, ``s_fb_*``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
   * - Tap stream
     - ``m_tap_*``
     - ``clk``
     - 4.2 ns
     - 4.2 ns
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``,
       ``hresetn``, ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 6.0 ns
     - 6.7 ns
   * - Reset, test and scan
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 3.4 ns
     - 3.4 ns

Every output leaves a flop except ``s_fwd_tready`` and ``s_fb_tready``, which are the
registered room flag ANDed with both ``tvalid`` inputs. That port-to-port path has
8.474 - 3.4 - 3.4 - 0.25 = 1.42 ns. ``rst_n`` is bounded at 8.0 ns without a hold check,
because the core reset synchronizer absorbs its release. ``scan_in`` is bounded at 8.0 ns
into the ``hclk`` chain heads, also without a hold check. In shift mode every port has
10 ns of input and output delay against the 40 ns clock, ``rst_n`` is timed through the
synchronizer bypass to every flop, and only its hold into the two synchronizer stages is
cut.

The block was built with an ``sg13g2_buf_4`` driving each input, 0.010 pF on each output,
a maximum transition of 0.6 ns on data and 0.3 ns on clock nets, and a maximum fanout
of 8. Keep your drivers and loads within these values.

The constraints source ``/opt/signoff/sdc.tcl``, the sign-off command's procedures, for the mean clock
arrival. Where you do not have that file, give the budgets against the clock ports and
subtract the mean latency yourself.

Aged margins
------------

The block is built to the long-life grade. At the slow corner (1.08 V, 125 C) the late cell
derate is 1.10, which is the 5% grade on top of 5% OCV. The typical and fast corners use
1.05. Late net delays are derated by 1.05 at every corner. Early cell and net delays are
derated by 0.95 at every corner, because the grade gives no aging credit for hold.

.. list-table:: Worst slack inside the block (estimates)
   :header-rows: 1

   * - Corner
     - ``clk`` setup
     - ``clk`` hold
     - ``hclk`` setup
     - ``hclk`` hold
   * - slow, late derate 1.10
     - +0.264 ns
     - +0.194 ns
     - +2.122 ns
     - +0.307 ns
   * - typ, late derate 1.05
     - +0.773 ns
     - +0.132 ns
     - +3.092 ns
     - +0.182 ns
   * - fast, late derate 1.05
     - +0.981 ns
     - +0.060 ns
     - +3.581 ns
     - +0.104 ns

The aged setup margin of the core clock is therefore about 0.26 ns by this estimate, and
the hold margin at the fast corner 0.06 ns.

In the timing models, the setup and hold constraints of the inputs include the block's
derates. The clock-to-output arcs, the ``tvalid`` to ``tready`` arcs and the clock tree
path arcs are written without them. For example, in the view session of the run R06
layout, ``m_tap_tvalid`` arrived 2.853 ns after the ``clk`` edge at the slow corner with
derates and 2.595 ns without, and the model gave the second value. To time the block's outputs with its aged delays, apply the
derates to the block instance itself (``u_dpd_est`` stands for your instance name):

.. code-block:: tcl

   # slow corner
   set_timing_derate -late -cell_delay 1.10 [get_cells u_dpd_est]
   set_timing_derate -early -cell_delay 0.95 [get_cells u_dpd_est]

Use 1.05 for the late derate at the typical and fast corners. A cell delay derate does not
change the model's setup and hold constraints, so the input side is not derated twice.

The model leaves out exceptions with ``-to``, so it times ``scan_in`` into the ``hclk``
chain heads against a full ``hclk`` cycle with a hold check, where the block's constraints
give 8.0 ns and no hold check. This is tighter than the block's own constraints.

Scan chains
-----------

The block has six scan chains of 1,186 to 1,187 flops each, 7,117 flops in all. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and each ``scan_out`` is driven from the
last flop through a buffer. Chains 3 and 4 pass from ``hclk`` flops to ``clk`` flops
through a lockup latch (``sg13g2_dllrq_1``). Every other chain stays within one clock.
The SRAMs are not on the chains.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and drive ``clk`` and ``hclk`` together
at 25 MHz. ``scan_en`` is also the test enable of every clock gate, so the gated registers
shift as well. In functional mode hold both at 0. The chains are stitched by location, so
the order of flops in each chain is given only by the netlist.

Known limits
------------

The timing models' delay arcs carry no derate, as the section on aged margins explains,
and the models cover functional mode only. The three SPEF files carry one nominal
extraction, since the platform's RC rules hold one model.
