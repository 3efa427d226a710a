R22: release 1.3 from a fresh clone
===================================

Commit f44af35 was cloned into a new folder beside the working checkout, where the lock
check finds the locked files, and built with ``build/`` empty by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. The run took 4,905 s: synthesis, the ten layout stages of
release 1.2, its views and own checks, the hold sources, netlist and layout change, the
own checks of the changed layout, and the two sign-offs side by side, 2,746 s and 2,815 s
of them in DRC. Both ended with SIGNOFF PASS and the lock compared:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 2746 s
   figures: ... wire_length_um=2.283e+06 power_mw=26.017 period_ns=8.474 setup_slack_ns=0.34795
            hold_slack_ns=0.039589 ...
   SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  bench        16 of 16 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 397 s
   PASS  frozen       9 of 9 items passed, 399 s
   PASS  rtl          7 of 7 items passed, 1048 s
   PASS  mutants      2 of 2 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 2815 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... wire_length_um=2.2858e+06 power_mw=26.042 period_ns=8.474 setup_slack_ns=0.34795
            hold_slack_ns=0.039337 ...
   SIGNOFF PASS dpd_est_hold: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.2 was rebuilt bit for bit: the final DEF has the checksum of runs R19 and R20
(sha256 86d03c26a5f780652c0c8768cdd30423ef824c9cd8428f343da62daaacb20e3b), which
``make hold-start-check`` compared before the change started, and every sign-off figure
of ``dpd_est`` equals R20's. The changed layout's DEF has the checksum of the layout of
run R21 (2feb4026c41acd9a...), so R21's tables hold for it. The frozen check counted no
cell added, removed, moved or resized and 50 nets rerouted. ``--record`` wrote the 16
figures of ``dpd_est_hold`` into ``runs/signoff.csv`` and left those of ``dpd_est`` as they
were.

Every own check passed on both layouts: the floorplan, clock tree, TopMetal2 and scan
flush checks, the unit tests and proofs, the four-state, crossing and reset runs, the
bench self-test and the views check on release 1.2, and on the changed layout the same
layout checks, the plan's self-test, the scan flush with four unscanned flops, the
four-state, crossing and reset runs on the patched RTL, the views check with its two
wrong lists, and the hold bench's self-test. ``make hold-equiv`` (the equivalence
checker on the changed netlist against the patched RTL, and its wrong input) was added
to the own checks after this commit. It passed on the layout of R21, whose DEF is the
same file.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Setup slack, slow / typ / fast
     - +0.348 / +0.930 / +1.096 ns
     - +0.348 / +0.930 / +1.096 ns
   * - Hold slack, fast / typ / slow
     - +0.040 / +0.116 / +0.168 ns
     - +0.039 / +0.116 / +0.161 ns
   * - Insertion delay, skew (slow, own check)
     - 1.825 ns, 0.487 ns over 6,544 pins
     - 1.825 ns, 0.487 ns over 6,546 pins
   * - Tree slew, clock pin slew at typ
     - 0.127 ns, 94 ps
     - 0.127 ns, 94 ps
   * - Trunk on Metal4 and Metal5 at double width
     - 100% of 107,387 um
     - 100% of 107,387 um
   * - Worst data transition (slow)
     - 0.489 ns
     - 0.580 ns
   * - IR drop, VDD / VSS
     - 0.048% / 0.052%
     - 0.048% / 0.052%
   * - Power (clock, sequential, combinational)
     - 26.017 mW (7.239, 13.235, 5.524)
     - 26.042 mW (7.243, 13.255, 5.524)
   * - Placed cells, utilization
     - 40,336, 55.4%
     - 40,336, 55.4%
   * - Mutants, control mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Coverage by the locked bench
     - 99.7% lines, 99.0% branches
     - 99.7% lines, 99.0% branches

The hold slack moved as run R21 explains: the input budget's reference register changed
with the two new clock sinks. The worst data transition is now the input ``A0`` of the
multiplexer that gates the tap unit's update enable (``spare_grid_8_mux2_1_1``), which the
tap unit's ``a22oi_1`` drives over 316 um of wire. It meets the 0.6 ns limit by 20 ps. A
spare buffer would help only beside the driver, and no cluster lies within 200 um of it.
Power rose by 25 uW with the four clocked flops and the new wires.

``.ci/run`` on a clean clone of commit 9a093bb, with an empty ``HOME``, passed in 32
minutes at 4 threads, with the hold sources, the hold configuration's lock, design and
bench checks and the hold bench's self-test. The commits between f44af35 and 9a093bb add
``make hold-equiv``, its wrong input and the picture target, and change no RTL, plan,
stage or configuration.
