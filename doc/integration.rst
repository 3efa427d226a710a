dpd_est integration notes
=========================

``dpd_est`` is delivered as a hardened block for IHP SG13G2. It is one flat level with
eight 512x32 single-port SRAMs, two asynchronous clocks and six scan chains. You place it
as a macro, feed its supply straps from the chip's TopMetal2 grid, and time it with a
setup model and a hold model at each corner. ``make views`` writes every view from the
finished layout into ``build/views``, and ``make views-check`` checks them. The figures in
these notes come from the layout of release 2.0 (runs R25 and R26), its sign-off with the
kit's graded Liberty at 125 MHz and at 118 MHz, and the views that ``make views`` wrote from
it (Releases, section Release 2.0, names the commit). Release 2.0 is a new build of
every layer. The section Release 2.0 lists what changed for the chip since release 1.3,
whose own section below is kept for the chips that use it.

Views
-----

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
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Setup models
     - ``dpd_est_slow_1p08V_125C_setup.lib`` and the same for ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
     - ``write_timing_model`` in a session of each corner, with late-derated delays
   * - Hold models
     - ``dpd_est_slow_1p08V_125C_hold.lib`` and the same for typ and fast
     - ``write_timing_model`` in a session of each corner, with early-derated delays
   * - Parasitics
     - ``dpd_est_slow_1p08V_125C.spef``, ``dpd_est_typ_1p20V_25C.spef``,
       ``dpd_est_fast_1p32V_m40C.spef``
     - one extraction with the platform's nominal rules, as sign-off extracts, with the
       capacitance scaled by 1.12 at slow (maximum RC) and 0.88 at fast (minimum RC)
   * - Netlists
     - ``dpd_est.v``, ``dpd_est_pg.v``
     - the final netlist without and with supply connections, fill cells left out
   * - Constraints
     - ``dpd_est_func_125.sdc``, ``dpd_est_func.sdc``, ``dpd_est_shift.sdc``,
       ``dpd_est_common.sdc``
     - the block's constraints with the port budgets given as numbers, reading no file
       outside the folder
   * - Scan chains
     - ``dpd_est_scan.txt``
     - traced through the final netlist
   * - Spare cells
     - ``dpd_est_spares.txt``
     - read from the finished DEF, one line a cell with master, location and cluster

Each corner's models are written in a session of their own, because with several
corners loaded a timing model takes the slow clock-to-output for every corner and hides
hold misses at the top. The models are written without the constraints' input driving
cell, since the model would otherwise count that cell into every arc. The functional
constraints hold ``test_mode`` and ``scan_en`` at 0, so the models describe functional
operation only. At the fast corner the cells are characterized at 1.32 V and -40 C and
the SRAM at 1.32 V and -55 C, the nearest fast view that the PDK gives.

Read ``dpd_est_func_125.sdc`` for the 125 MHz grade and ``dpd_est_func.sdc`` for the 118 MHz
grade. Each holds the whole functional constraints of its grade, with the core clock
period given once in its ``create_clock``, and reads only ``dpd_est_common.sdc``. The
models serve both grades, because no arc of theirs depends on the period.

Placement and routing blockage
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (LEF ``SIZE``)
     - 2034.24 x 1281.42 um, origin at the lower left corner (2088.48 x 1315.44 um in
       releases 1.0 to 1.1)
   * - Core
     - 2014.08 x 1258.74 um, from (10.08, 11.34) to (2024.16, 1270.08) um
   * - Cells
     - 41,550 placed cells without the SRAMs, 408 of them spare cells, and 87,549 fill
       cells (run R26 for the fill, R30 for the placed cells)
   * - SRAMs
     - eight ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um each

.. figure:: img/dpd_est_layout.png
   :width: 100%

   The placed layout of release 2.0, before the clock tree, with the standard cells coloured
   by unit, made by ``scripts/layout_picture.tcl``. Grey cells were added by the layout
   (static net trees, repair buffers and tie cells), and each white mark is a cluster of
   spare cells.

Place the block in R0. The pin sides below hold only in that orientation, and the
supply straps are vertical. The four forward banks sit in a row along the north core edge
in R0, with their pins facing south. The four feedback banks sit along the south core edge
mirrored (MX), in two pairs on either side of a gateway from x = 903.36 to 1130.88 um. The
logic fills the band between the two strips.

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline, the pin
shapes included, so route nothing over the block below TopMetal2. It has no TopMetal2.
The router that built the block reaches every signal pin through these obstructions from
outside the block edge: ``make views-check`` places the abstract in a top level, routes a
net from each of the 219 signal pins to a pin on the top's die edge on Metal1 to Metal5,
and finds no open and no router violation (33,053 um of wire, 426 vias). A router that
treats an obstruction over a pin as blocking needs the pins cut out of it. The abstract
carries antenna gate and metal areas for every signal pin that reaches a gate or a driver,
so your antenna check covers the nets that cross the block edge. The 13 unread AHB-Lite
inputs (``htrans[0]`` and ``hwdata[31:20]``) carry none.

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
     - y = 640.82 to 1043.38 um
   * - West
     - ``s_fb_tdata``, ``s_fb_tvalid``, ``s_fb_tready``
     - 34
     - Metal3
     - y = 241.40 to 612.04 um
   * - East
     - ``m_tap_tdata``, ``m_tap_tvalid``, ``m_tap_tlast``, ``m_tap_tready``
     - 51
     - Metal3
     - y = 624.02 to 728.38 um
   * - South
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, AHB-Lite, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 100
     - Metal2
     - x = 903.26 to 1130.98 um

No pins are placed on the north side. Each interface keeps its side and band from
release 1.0, and each edge keeps its pin order from release 1.1. On the smaller outline of
release 1.2 every pin has moved: each keeps its share of its band, taken from the release
1.1 floorplan (``flow/pin_plan.txt``), on the nearest track at least 0.96 um from its
neighbours. The south band is 54 um narrower, so the runs of pins at the minimum distance
there close up toward its west end. The abstract gives every position.

Release 2.0 moves one pair of pins. ``s_fb_tvalid`` and ``s_fb_tready`` leave the middle of
the feedback band (y = 431.66 and 419.48 um in release 1.2) for its north end, where they
sit next to ``s_fwd_tready`` and ``s_fwd_tvalid`` at y = 638.30 and 639.56 um, 1.26 um
apart (design review DR-26). Both streams' ``tvalid`` and ``tready`` pins then lie within
4 um, with the join gate and the four port buffers beside them, so every ``tvalid`` to
``tready`` arc is short, the two that cross between the streams included. Every other
pin keeps its side, band and order.

.. list-table:: Bands of release 1.1 and 1.2
   :header-rows: 1

   * - Pins
     - Release 1.1
     - Release 1.2
   * - ``s_fwd_*`` (west)
     - y = 658.04 to 1076.56 um
     - y = 640.82 to 1043.38 um
   * - ``s_fb_*`` (west)
     - y = 242.24 to 628.00 um
     - y = 241.40 to 612.04 um
   * - ``m_tap_*`` (east)
     - y = 640.40 to 748.96 um
     - y = 624.02 to 728.38 um
   * - south gateway
     - x = 903.26 to 1184.74 um
     - x = 903.26 to 1130.98 um

Supply pins
-----------

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps. Each strap
is 2.2 um wide and runs the full height of the die. The straps alternate between the nets
every 30 um, so each net has a strap every 60 um. The first ``VSS`` strap is centred at
x = 25.08 um and the first ``VDD`` strap at x = 55.08 um, which gives 34 ``VSS`` and 33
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
which gives 429 ``VDD`` and 442 ``VSS`` points.

The block's drop limit is 3% per rail, and sign-off measures it with these points only:
0.054% on ``VDD`` (0.65 mV) and 0.059% on ``VSS`` (0.70 mV) at 125 MHz in release 2.0. If your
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

``clk`` runs at 118 to 125 MHz and ``hclk`` at 75 MHz; the crossings are specified for
these clocks only. ``clk`` and ``hclk`` are asynchronous in functional mode. Every path
between them inside the block passes a synchronizer or a held word, and is bounded at 8.0
ns without a hold check. In shift mode the tester drives both clocks at 25 MHz in phase.

Both resets are active low and asserted asynchronously. ``rst_n`` is released through a
two-flop synchronizer in the core domain, which ``test_mode`` bypasses. ``hresetn`` must be
released synchronously to ``hclk``, as AHB-Lite requires, because the AHB slave uses it
directly. It is timed like the other AHB-Lite inputs, with recovery and removal checks at
the slave's registers. Each reset must stay asserted for at least 8 ``hclk`` cycles
(106.7 ns). A reset of one domain alone is allowed, and the specification describes its
effect (section 6, Resets and crossings).

Clock latency
-------------

The block's own clock check reads the final layout, after the routed timing ECO and the
fill, which the GDS and sign-off read, with the parasitics of each corner that the views
give: the nominal extraction with capacitance x1.12 (maximum RC) at slow, x1.0 at typical
and x0.88 (minimum RC) at fast, under the constraints' derates. It measures an insertion
delay of 2.273 ns for ``clk`` at the slow corner, with a skew of 0.531 ns over 6,671 clock
pins, the SRAM clock pins included (release 2.0, run R32). These equal the figures of the
routed stage before the ECO, because the ECO resizes and adds cells on data nets only and
changes no clock net. The tree clocks the SRAMs up to 0.5 ns ahead of the registers that
launch into them to save hold delay at the SRAM inputs, but no more than 0.52 ns ahead of
the latest tap, so an SRAM clock pin is the earliest sink, at 1.741 ns. The worst tree
slew is 0.216 ns at slow, 0.135 ns at typical and 0.088 ns at fast. ``hclk`` reaches its
registers in 0.810 to 0.835 ns at slow. Sign-off reads a mean arrival of 1.985 ns at the
port registers of ``clk``.

Balance your clock tree against the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of the models. They are given with the models' derates, so take the maximum from the
setup model and the minimum from the hold model. At the smallest input slew of the tables
they read as follows, the smaller of the rise and fall values for a minimum and the
larger for a maximum.

.. list-table:: Clock tree arcs (ns)
   :header-rows: 1

   * - Corner
     - ``clk`` min (hold model)
     - ``clk`` max (setup model)
     - ``hclk`` min (hold model)
     - ``hclk`` max (setup model)
   * - slow
     - 1.431
     - 2.219
     - 0.631
     - 0.774
   * - typ
     - 0.913
     - 1.374
     - 0.401
     - 0.472
   * - fast
     - 0.627
     - 0.944
     - 0.272
     - 0.324

Port timing budgets
-------------------

The budgets below are those of the functional constraints. Every minimum delay is 0 ns.
They count from the mean clock arrival at the block's registers, so your launching and
capturing registers must be balanced against that mean arrival.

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

The hand-off constraints give these budgets as numbers against the clock ports. An input
delay is the budget plus the mean clock arrival of its clock, and an output delay the
budget minus it, with the arrivals below. Before you read the constraints, set the Tcl
variable ``dpd_est_corner`` to ``slow``, ``typical`` or ``fast``. It chooses the derates
and the arrivals, and the constraints stop with an error when it is missing.

.. list-table:: Mean clock arrival at the registers, late-derated (ns)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``hclk``
   * - slow
     - 2.154
     - 0.828
   * - typical
     - 1.324
     - 0.502
   * - fast
     - 0.911
     - 0.340

Every output leaves a flop except ``s_fwd_tready`` and ``s_fb_tready``, which are the
registered room flag ANDed with both ``tvalid`` inputs. Each of the four port-to-port
paths has 8.474 - 3.4 - 3.4 - 0.25 = 1.42 ns at 118 MHz and 0.95 ns at 125 MHz. ``rst_n`` is bounded at 8.0 ns without a hold check,
because the core reset synchronizer absorbs its release. ``scan_in`` is bounded at 8.0 ns
into the ``hclk`` chain heads, also without a hold check. In shift mode every port has
10 ns of input and output delay against the 40 ns clock, ``rst_n`` is timed through the
synchronizer bypass to every flop, and only its hold into the two synchronizer stages is
cut.

The block was built with an ``sg13g2_buf_4`` driving each input, 0.010 pF on each output,
a maximum transition of 0.6 ns on data and 0.3 ns on clock nets, and a maximum fanout
of 8. Keep your drivers and loads within these values.

Aged margins and the timing models
----------------------------------

The block is built to the long-life grade. At the slow corner (1.08 V, 125 C) the late cell
derate is 1.10, which is the 5% grade on top of 5% OCV. The typical and fast corners use
1.05. Late net delays are derated by 1.05 at every corner. Early cell and net delays are
derated by 0.95 at every corner, because the grade gives no aging credit for hold.

.. list-table:: Derates that each model holds
   :header-rows: 1

   * - Model
     - Delay arcs (clock to output, ``tvalid`` to ``tready``, clock tree)
     - Setup and hold checks of the inputs
   * - Setup model, slow
     - cells 1.10, nets 1.05
     - late data and early clock, as the block's own timing
   * - Setup model, typical and fast
     - cells 1.05, nets 1.05
     - as above
   * - Hold model, every corner
     - cells 0.95, nets 0.95
     - as above

Read the setup model as the maximum and the hold model as the minimum library of the
block's cell (in OpenSTA, ``read_liberty -max`` and ``read_liberty -min``). The models
already carry the block's derates, so set the derates of the block instance to 1.0 and
apply your own OCV only to your own cells and nets:

.. code-block:: tcl

   set_timing_derate -late -cell_delay 1.0 [get_cells u_dpd_est]
   set_timing_derate -early -cell_delay 1.0 [get_cells u_dpd_est]

``u_dpd_est`` stands for your instance name. Time on-chip variation with common clock
path pessimism removed, as the block's own timing does.

Each model is written from the block's own libraries and parasitics, so its slews, pin
loads and port checks are those of the block's own timing. Its delay arcs are then
derated from the block's own timing of each arc: every value of a table is multiplied by
the cell derate, less the amount by which that would overstate the arc's wire delay,
which takes the net derate. Where cells and nets share one derate, as at typical and fast
and in every hold model, the tables are simply scaled. ``make views-check`` times each
model in a top level of its own, with the constraints' drive and load, and compares six
arcs with the block's own timing at the same corner and derate: ``m_tap_tvalid`` from
``clk``, the four ``tvalid`` to ``tready`` arcs of the capture streams and ``hrdata[0]``
from ``hclk``. It also holds the block's four ``tvalid`` to ``tready`` arcs to the 0.95 ns
budget of 125 MHz at every corner for setup, and to the 0.05 ns hold uncertainty for
hold. Every compared arc of the six models reads between 0.1 ps below and 3.7 ps above the
block (release 2.0), and a model written without the grade in its delay arcs fails by up
to 0.25 ns.

Sign-off times the block with the same graded kit Liberty that the layout and the views
read, and gives these worst slacks, ports included (release 2.0). They are the block's aged
margins. Hold and shift do not depend on the core clock's period, so the two grades share
those columns.

.. list-table:: Worst slack at sign-off (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup at 125 MHz
     - Setup at 118 MHz
     - Hold
   * - func, slow
     - +0.058
     - +0.532
     - +0.154
   * - func, typical
     - +0.594
     - +1.068
     - +0.116
   * - func, fast
     - +0.710
     - +1.184
     - +0.045
   * - shift, slow
     - +19.069
     - +19.069
     - +0.154
   * - shift, typical
     - +19.289
     - +19.289
     - +0.116
   * - shift, fast
     - +19.389
     - +19.389
     - +0.045

The aged setup margin of the core clock is therefore +0.058 ns at slow at 125 MHz and
+0.532 ns at 118 MHz, and the hold margin +0.045 ns at fast. The worst setup paths at
125 MHz end in the tap unit's bank and in the lane's tap operands, and the last of them
were closed by the timing ECO on the routed layout (run R25).

In shift mode you need no timing model. The chip's scan connections are timed against the
shift constraints' budgets (10 ns in and out of the 40 ns clock), which the block meets
with the slack above, and the tester's 25 MHz leaves the chip side the same room.

Scan and test mode
------------------

The block has six scan chains of 1,136 to 1,137 flops each, 6,820 flops in all. The chain
list ``dpd_est_scan.txt`` gives, for every chain, its ports and length, its flops in order
from ``scan_in`` to ``scan_out`` with the clock and reset of each, and the place of each
lockup latch. Only chain 3 changes clock: its flops 1 to 157 (every ``hclk`` flop of the block) are
clocked by ``hclk`` and flops 158 to 1,136 by ``clk``, with the lockup latch
``scan_lockup_3`` (``sg13g2_dllrq_1``, gated by ``hclk``) between flops 157 and 158. Every other chain stays
on ``clk``. The scan flush takes each chain's length from the list and shifts a single 1
and a random pattern through the final netlist, so the lengths in the list hold for the
netlist that you receive. The SRAMs are not on the chains.

To shift, hold ``test_mode``, ``scan_en``, ``rst_n`` and ``hresetn`` at 1 and drive ``clk``
and ``hclk`` together at 25 MHz. ``scan_en`` is also the test enable of every clock gate,
so the gated registers shift as well. ``test_mode`` must be 1 because the two stages of the
core reset synchronizer are on chain 2, and without the bypass the core flops would be
reset by the bits that shift through them. In functional mode hold ``test_mode`` and
``scan_en`` at 0.

Spare cells
-----------

The block holds 408 spare cells for metal-only changes, in 34 clusters of twelve cells
each. A cluster holds two register bits (``sg13g2_dfrbpq_1``), a datapath multiplexer
(``sg13g2_mux2_1``), gates for an enable (``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_and2_1``, ``sg13g2_a21oi_1``), an inverter, a buffer (``sg13g2_buf_4``) and the
three ``sg13g2_tielo`` cells that tie every input of the cluster low, at most eight
inputs each. Outputs are open. The cells of a cluster sit side by side in one row, placed
and fixed after global placement, so repair, the clock tree, hold repair, fill and the ECO
stage leave them where they are.

.. list-table::
   :header-rows: 1

   * - Clusters
     - Where
   * - ``spare_grid_0`` to ``spare_grid_17``
     - a grid of six columns and three rows over the band between the SRAM strips
   * - ``spare_seq_0`` to ``spare_seq_5``
     - along the sequencer, one at the centre of each sixth of its cells from west to east
   * - ``spare_ahb_0`` to ``spare_ahb_3``
     - along the AHB-Lite register file at the top of the south gateway
   * - ``spare_taps_0`` to ``spare_taps_5``
     - along the tap unit at the east end

``dpd_est_spares.txt`` gives the name, master, lower-left corner, orientation and cluster
of every spare cell. The spare flops are plain flops, so they are on no scan chain, and
the chain list says so. A change that uses one loses scan coverage of that bit.

A spare cell counts as used when an input is off its own cluster's tie cells or an output
drives a net. The list of a changed layout leaves the used cells out and gives them after
the free ones, on comment lines that begin with ``# used``, each with the net on every
connected pin. The chain list gives each used spare flop on an ``unscanned`` line with its
clock, reset and cell, because it carries function but is on no chain.

To take a spare cell in a metal-only change, work on the routed database of the release:

1. Pick the nearest cluster that has the master you need, from the spare list.
2. Clear the cell's dont-touch flag, disconnect each input that you use from the
   cluster's tie net (``spare_<cluster>_low_<n>``) and connect it to its new net. Leave
   unused inputs tied.
3. Connect the output to its loads, after you disconnect them from their old driver.
4. For a spare flop, connect ``CLK`` to a leaf net of the right clock near the cluster
   and ``RESET_B`` to the domain's reset tree or to a tie-high cell. Its reset pin is
   tied low, which holds it in reset, until you do.
5. Route only the touched nets: start an incremental global route, remove the wires of
   every net whose pins changed, end the incremental route and run the detailed router.
   Placement, fill and the base layers stay as they are.
6. Prove the patched netlist equal to the changed RTL, and run sign-off on the result.

Four-memory derivative ``dpd_est_m4``
--------------------------------------

``dpd_est_m4`` is a derivative of release 2.0 with four 1024x32 SRAMs in place of the
eight 512x32. Its function, ports, registers, port budgets and 125 MHz grade are those of
2.0, and its top module is ``dpd_est``, so the same instance can take either part. Build
its views with ``make VARIANT=m4 views``, which writes them under the same names into
``build/m4/views``, and check them with ``make VARIANT=m4 views-check``. The figures below
come from its layout in run R28.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.0
     - ``dpd_est_m4``
   * - Die, um
     - 2034.24 x 1281.42 (2,606,716 um2)
     - 1961.76 x 1236.06 (2,424,853 um2)
   * - Core, um
     - 2014.08 x 1258.74
     - 1941.60 x 1213.38
   * - SRAMs
     - eight ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - four ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` (416.64 x 336.46 um)
   * - Forward banks, lower left corners
     - four along the north edge
     - (10.08, 888.26) and (466.72, 888.26) um, R0
   * - Feedback banks, lower left corners
     - two each side of the gateway on the south edge
     - (10.08, 11.34) and (466.72, 11.34) um, MX
   * - Functional constraints
     - ``dpd_est_func_125.sdc`` (125 MHz), ``dpd_est_func.sdc`` (118 MHz)
     - ``dpd_est_m4_func.sdc`` (125 MHz only, with the internal multicycle path)
   * - Scan chains
     - six of 1,136 to 1,137 flops
     - six of 1,063 flops, 6,378 in all
   * - Spare cells
     - 408 in 34 clusters
     - 384 in 32 clusters, the same cell kinds

Every pin keeps its side and its place in the order of its edge, and lies at the same
share of its range, so only the positions along the shorter west and east ranges move.
The four capture handshake pins stay together where the two west groups meet.

.. list-table:: Pin spans of release 2.0 and of the derivative
   :header-rows: 1

   * - Pins
     - Release 2.0
     - ``dpd_est_m4``
   * - ``s_fwd_*`` (west)
     - y = 640.82 to 1043.38 um
     - y = 618.14 to 868.24 um
   * - ``s_fb_*`` (west)
     - y = 241.40 to 639.76 um
     - y = 379.16 to 617.92 um
   * - ``s_fwd_tvalid``, ``s_fwd_tready``, ``s_fb_tready``, ``s_fb_tvalid``
     - y = 642.18, 640.92, 639.66, 638.40 um
     - y = 619.50, 618.24, 617.82, 616.56 um
   * - ``m_tap_*`` (east)
     - y = 624.02 to 728.38 um
     - y = 608.06 to 675.04 um
   * - south gateway
     - x = 903.26 to 1130.98 um
     - x = 903.26 to 1130.98 um (the same positions)

The SRAM read of the derivative takes two core cycles inside the block, because the
1024x32 macro's clock to output is longer than a cycle at the slow corner. The store
keeps four cycles from read request to data, as in 2.0, so nothing changes at the ports
and the window still takes 41,064 cycles. The multicycle path in ``dpd_est_m4_func.sdc``
runs from the four macros' clock pins to the 64 read registers of the two stores only.
It lies inside the block, and the timing models hold only arcs from and to the ports,
so you need it only if you time the block flat. Its reason is given in the file.

The derivative's own clock check, on its final layout with the same parasitics (run R32),
measures an insertion delay of 2.170 ns for ``clk`` at the slow corner and a skew of 0.522
ns over 6,225 clock pins, the four SRAM clock pins included, whose earliest is the first
sink at 1.648 ns. The worst tree slew is 0.195 ns at slow. These too equal the routed
stage's before the ECO. Its SRAM taps keep 2.0's lead of up to
0.5 ns on the registers that launch into the macros, for the macro inputs' hold. Sign-off
reads a mean arrival of 1.885 ns at the port registers of ``clk``. Balance your tree
against these model arcs:

.. list-table:: Clock tree arcs of ``dpd_est_m4`` (ns)
   :header-rows: 1

   * - Corner
     - ``clk`` min (hold model)
     - ``clk`` max (setup model)
     - ``hclk`` min (hold model)
     - ``hclk`` max (setup model)
   * - slow
     - 1.351
     - 2.133
     - 0.601
     - 0.735
   * - typ
     - 0.869
     - 1.330
     - 0.379
     - 0.448
   * - fast
     - 0.605
     - 0.931
     - 0.258
     - 0.306

The aged setup margin of the derivative's core clock is +0.056 ns at slow at 125 MHz,
+0.600 ns at typical and +0.715 ns at fast, and its hold margin +0.016 ns at fast, +0.070
ns at typical and +0.097 ns at slow, the same in both modes. In shift mode its setup margin
is +19.066 ns. As in 2.0, the last setup misses were closed by the timing ECO on the
routed layout (run R28).

Release 2.0
-----------

Release 2.0 is a new build of every layer from the RTL, with the adaptation hold of
release 1.3 written into it, closed at 125 MHz and signed off again at 118 MHz. Outline,
macro places, grid, supply pins and the spare plan are those of release 1.2. A chip that
used release 1.3 sees these changes:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - What you see
   * - Speed grades
     - ``dpd_est_func_125.sdc`` constrains the core clock at 8.000 ns and
       ``dpd_est_func.sdc`` at 8.474 ns, with the same budgets. The timing models serve
       both. The aged margins are given above for each grade.
   * - Feedback handshake pins
     - ``s_fb_tvalid`` and ``s_fb_tready`` moved from the middle of the feedback band
       (y = 431.66 and 419.48 um) to its north end (y = 638.30 and 639.56 um), next to the
       forward pair (design review DR-26). No other pin moved. The worst ``tvalid`` to
       ``tready`` arc keeps +0.350 ns at slow against its 0.95 ns at 125 MHz, and the two
       arcs that cross between the streams are no longer than the two within a stream.
   * - Tap stream register slice
     - ``m_tap_tdata``, ``m_tap_tvalid`` and ``m_tap_tlast`` come from a two-word
       register slice, and ``m_tap_tready`` enters only its output register and skid flag
       (DR-27). Its path keeps +1.446 ns at slow and 125 MHz. The first beat of each
       stream comes one cycle later, so a window takes 41,064 cycles, 328.5 us at 125 MHz.
       The stream protocol and the beat spacing are unchanged.
   * - ``DROPS``
     - A dropped pair is counted one core cycle after it was taken. A register read
       crosses to the core and back over several cycles, so no read sees the difference.
   * - Adaptation hold
     - The same registers and behaviour as release 1.3, now with its core and window copies
       cleared by the core reset. Its four flops are on the scan chains, which hold 6,820
       flops in all, and all 408 spare cells are free again.
   * - Netlist and layout
     - 41,558 placed cells as the finish stage counts them, the eight SRAMs included
       (41,550 in sign-off's count), against 40,336, the hold, the slice and the registers that
       shorten the 125 MHz paths included. Every cell position differs from release 1.3.

Release 1.3 stays buildable from its release commit, f44af35, which holds the files that
its section below names.

Release 1.3: adaptation hold
----------------------------

Release 1.3 adds the adaptation hold of the interface description as a metal-only change
of the release 1.2 layout. It reconnects 18 of the 408 spare cells and two placed cells,
and adds, removes, moves or resizes no cell, fill included. The changed masks are Via1,
Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Every other layer of the 1.3 GDS,
Metal1, the base layers and both top metals included, equals the 1.2 GDS shape for shape
(``scripts/gds_xor.py``, a layer-by-layer XOR over the whole hierarchy). The Metal1
enclosures of the new Via1 cuts lie within the cells' own Metal1 pin shapes, so the Metal1
mask does not change.

.. list-table:: Spare cells that the change uses
   :header-rows: 1

   * - Cluster
     - Cells
     - Function
   * - ``spare_ahb_0``
     - ``dfrbpq_1_1``, ``nor2_1_1``, ``mux2_1_1``
     - the fabric flag (``hresetn`` reset), its set term and its load on a completed write
   * - ``spare_ahb_1``
     - ``nor2_1_1``, ``mux2_1_1``, ``and2_1_1``, ``inv_1_1``, ``a21oi_1_1``
     - the flag's next value, on a ``CMD`` write only, and ``STATUS`` bit 4 of a local read
   * - ``spare_ahb_2``
     - ``dfrbpq_1_1``, ``mux2_1_1``, ``inv_1_1``
     - the held word bit, loaded with every message; the inverter on the tie net is its
       ``RESET_B``
   * - ``spare_grid_3``
     - ``dfrbpq_1_1``, ``mux2_1_1``, ``inv_1_1``
     - the core copy, loaded when the core takes a message
   * - ``spare_grid_2``
     - ``dfrbpq_1_1``, ``mux2_1_1``, ``inv_1_1``
     - the window copy, loaded when a window starts
   * - ``spare_grid_8``
     - ``mux2_1_1``
     - holds the tap unit's ``sign_apply`` low in a held window

The used cells and the net on each of their pins, as the 1.3 spare list gives them:

.. code-block:: text

   spare_ahb_0_dfrbpq_1_1     CLK=clknet_leaf_8_hclk_tap_net D=hold_request_next Q=hold_request RESET_B=net10
   spare_ahb_0_mux2_1_1       A0=hold_request_set A1=hold_request S=_0513_ X=hold_request_written
   spare_ahb_0_nor2_1_1       A=hold_request B=net29 Y=hold_request_kept_n
   spare_ahb_1_a21oi_1_1      A1=hold_status A2=u_ahb._018_ B1=hold_read_data Y=hold_read_data_n
   spare_ahb_1_and2_1_1       A=u_ahb._005_ B=hold_request_next X=hold_status
   spare_ahb_1_inv_1_1        A=net7834 Y=hold_read_data
   spare_ahb_1_mux2_1_1       A0=hold_request A1=hold_request_written S=_0662_ X=hold_request_next
   spare_ahb_1_nor2_1_1       A=hold_request_kept_n B=net30 Y=hold_request_set
   spare_ahb_2_dfrbpq_1_1     CLK=clknet_leaf_9_hclk_tap_net D=hold_word_next Q=hold_word RESET_B=spare_ahb_2_high
   spare_ahb_2_inv_1_1        A=spare_ahb_2_low_2 Y=spare_ahb_2_high
   spare_ahb_2_mux2_1_1       A0=hold_word A1=hold_request_next S=net7682 X=hold_word_next
   spare_grid_2_dfrbpq_1_1    CLK=clknet_leaf_1_clk_tap_3_south_1_net D=hold_window_next Q=hold_window RESET_B=spare_grid_2_high
   spare_grid_2_inv_1_1       A=spare_grid_2_low_2 Y=spare_grid_2_high
   spare_grid_2_mux2_1_1      A0=hold_window A1=hold_core S=net6291 X=hold_window_next
   spare_grid_3_dfrbpq_1_1    CLK=clknet_leaf_9_clk_tap_4_south_1_net D=hold_core_next Q=hold_core RESET_B=spare_grid_3_high
   spare_grid_3_inv_1_1       A=spare_grid_3_low_2 Y=spare_grid_3_high
   spare_grid_3_mux2_1_1      A0=hold_core A1=hold_word S=net6519 X=hold_core_next
   spare_grid_8_mux2_1_1      A0=u_estimator.u_taps._3093_ A1=spare_grid_8_low_0 S=hold_window X=sign_apply_next

The placed cells ``u_ahb._364_`` (pin ``A1``, the read data of ``hrdata[4]``) and
``u_estimator.u_taps.sign_apply$_DFF_PP0_`` (pin ``D``) take the new logic's outputs. The
spare list of 1.3 gives each used cell after the free ones with the net on each of its
pins, and the chain list names the four used flops as unscanned. They are plain flops,
and a change of metal alone cannot give them a scan input, so scan covers 6,691 functional
flops in 1.3 and four flops of the hold are not scanned. Every new pin joins a net of at most
eight loads, and no new wire is longer than 362 um, so no spare buffer was needed. The
hop from the tap unit's ``a22oi_1`` to the gate's multiplexer (316 um) carries the block's
worst data transition in 1.3, 0.580 ns at slow against the 0.6 ns limit (run R22). The
change plan (``flow/hold_change.txt``) lists each connection.

The change was made by ``flow/13_hold.tcl`` (``make hold-eco``) on the routed 1.2
database, which ``make`` rebuilds bit for bit and ``make hold-start-check`` compares with
the release by its checksum. The stage reads the plan, lifts the dont-touch
flag of each cell while it moves a pin, moves the 59 pins, clears the wires of the 47 nets
that gain or lose a pin, routes them again with an incremental global route and the
detailed router on Metal2 to Metal5, checks antennas (none, so no repair by a change of
layer was needed), and fails if any cell differs from the start. It takes 14 s and
leaves no router violation. Sign-off counts 50 rerouted nets, the 47 touched ones and
three other nets whose wires the router changed. ``make signoff`` signs off both releases, and ``make
hold-own-checks`` runs the own checks on the 1.3 layout. The views of 1.3 are written into
``build/views_hold`` as those of 1.2 are into ``build/views``.

Checks of the views
-------------------

``make views-check`` fails if any of these fails, and each is seen to fail on a wrong
input that it writes or that the repository keeps in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds the views to
   * - Abstract
     - one pin for each port, each on the edge and layer that the floorplan assigns, supply
       pins on TopMetal1 only, no TopMetal2, obstructions over Metal1 to Metal5 and
       TopMetal1 apart from the pins
   * - Layout, netlists, parasitics
     - the GDS matches the abstract's size, the netlists and SPEF files carry every port
   * - Models
     - every port of the block, the supply pins, and the three arcs within 10 ps of the
       block's own timing
   * - Constraints
     - every clock created once, at the period that the sign-off configuration of its
       grade gives (and the design description, for the grade that it describes), no
       frequency, period, configuration or constraints file of another grade named, no
       file read but ``dpd_est_common.sdc``, budgets as numbers
   * - Scan chains
     - the scan flush reads the lengths from the list, and the list agrees with the
       stitching
   * - Pin access
     - a top level with the abstract placed routes every signal pin to its die edge with
       no open and no router violation; a pin set back under the obstruction and a routed
       top with one wire removed must fail
   * - Spare list
     - every spare cell of the finished layout is listed once and fixed, as free only
       where the netlist leaves it tied and open, as used with the netlist's net on each
       pin, and every used spare flop is on an ``unscanned`` line of the chain list; a
       layout with one spare left free to move must fail, and on a changed layout so must
       a list that offers a used spare as free and a chain list without an ``unscanned``
       line

Known limits
------------

The abstract obstructs the pin shapes too, as the abstract writer draws it. The project's
router reaches them, and another router was not tried. The views
cover functional mode with timing models and shift mode with constraints only. The slews
in the models are the underated ones, as in the block's own timing. The derating takes
each arc's wire delay at the smallest input slew of its table and the constraints' load,
and keeps it across the table. Every checked arc reads 1 to 4 ps long, from the model
writer's table points and the check's clock slew.
