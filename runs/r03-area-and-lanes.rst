R03: area cuts and the lane count
=================================

The solver, the tap unit and the front end were reworked without changing any result
(commits 6ac39b5 and 8886053): one prepared column per row with a spare bit gives both
the full and the halved step, each residual row needs one adder, the stream reuses the
lane selects, and the front end lost its window flush, which could not change an output.

.. list-table:: Synthesized cells
   :header-rows: 1

   * - LANES
     - Before
     - After
     - Layout estimate after
   * - 1
     - 43,041
     - 39,444
     - met by 0.10 ns
   * - 2
     - 51,721
     - 47,705
     - met by 0.01 ns
   * - 3
     - 60,931
     - 56,033
     - met by 0.21 ns

Every value is above the 32,000 placed cells of the plan, so one lane comes nearest and
was chosen (commit c13a24d). The bench then measured 41,058 cycles a window against the
bound of 41,288. The solver is still 9,589 cells and the tap unit 7,666; the
specification gives the breakdown.
