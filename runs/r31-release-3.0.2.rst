R31: release 3.0.2, content-stamped layout steps and one make signoff run
=========================================================================

Release 3.0.2 is commit 9e9b1cc. This run cloned it afresh beside the locked files,
copied the lock in (``rsync -rl --exclude pending``, which changed no file), left
``build/`` empty and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` under
``/usr/bin/time -v``, with no other run on the machine. It took 9,116 s (2:31:55) and
ended with exit 0, SIGNOFF PASS for ``dpd_est_m4``, ``dpd_est_fast`` and ``dpd_est`` in
that one run and every own check of both parts passed. Two more runs on the finished
build then showed when the layout steps rerun.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time, s
     - Peak of the process tree, GB
     - Largest process, GB
   * - Build of the derivative to its views
     - 418
     - 1.56
     - 1.58
   * - Build of 2.0 to its views
     - 450
     - 1.50
     - 1.54
   * - Release checks, each part
     - 2 and 2
     - not sampled
     - 0.10 and 0.11
   * - Own checks of the derivative
     - 1,051
     - 0.94
     - 0.90
   * - Own checks of 2.0
     - 1,358
     - 2.68
     - 2.70
   * - Sign-off ``dpd_est_m4``
     - 2,148
     - 13.87
     - 4.48
   * - Sign-off ``dpd_est_fast``
     - 2,860
     - 15.15
     - 4.71
   * - Sign-off ``dpd_est``
     - 2,625
     - 14.39
     - 4.68

The machine's memory in use peaked at 15.71 GB, during the sign-off of ``dpd_est_fast``,
and ``/usr/bin/time -v`` gives 4.94 GB as the largest single process. Three steps peaked
above the figures of ``scripts/signoff_steps.txt``: own checks of 2.0 (2.68 against 2.6 GB),
``dpd_est_m4`` (13.87 against 13.6 GB) and ``dpd_est_fast`` (15.15 against 12.7 GB, which
is 2.5 GB above its peak in R30 on the same layout). The file now carries the largest of
runs R29 to R31. At the default budget of 37.8 GB two sign-offs still run side by side
(29.1 GB planned) and the third after them.

The builds took 450 s and 418 s against 343 s and 323 s in R30. Stamping takes about
10 s a part, and the rest was not traced.

Both final DEFs are the released ones:

::

    release-check: build/layout/final.def has sha256 94511a8ab45ffb9c63b33bda810da50e22add8f0c5346c491c2b2371a2e80fba
    release-check: build/layout/final.def is the release 2.0 layout of run R26
    release-check: build/m4/layout/final.def has sha256 4657899573ec43d3c28390c90f37d1742bdc357c11964e8f3a041aca858cc05d
    release-check: build/m4/layout/final.def is the derivative's release 3.0 layout of run R28

Each self-test mirrored one filler cell of a copy, which failed as it must.

Sign-off
--------

::

    SIGNOFF PASS dpd_est_m4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_est_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared in all three. Every figure in the three reports equals R30's,
except the bench's simulation time. ``placed_cells`` reads 41,550 for 2.0 and 39,467 for
the derivative, without the SRAMs. The clock tree check gives R30's figures on both final
layouts (2.0 1.869 ns insertion, 0.561 ns skew, 100.00% of 108,424 um trunk; derivative
1.820 ns, 0.480 ns, 100.00% of 97,760 um). ``--record`` left ``runs/signoff.csv``
unchanged.

Rerun on content
----------------

Every layout stage, the routed extraction and timing, and every view step has a stamp
that holds the digests of its files, its command and the values of the layout settings
that its last run read. Two runs on this run's finished build show what that gives.

First, all 320 committed files of the clone were touched, and ``make THREADS=8 eco
views`` and ``make VARIANT=m4 THREADS=8 eco views`` ran one after the other. Both ended
with exit 0 in 10.2 s and 9.9 s, printed no step, and wrote no file under ``build/``
(``find -L build/ -newer`` a marker made before the touch lists none).

Second, a scratch copy of the clone and its build had one line of ``flow/settings.tcl``
changed, ``set place_density 0.62`` to ``0.60``, and ran ``make THREADS=7 eco views`` for
each part side by side:

::

    stamp: 4_gplace inputs changed
    layout: 4_gplace
    stamp: 5_stitch inputs changed
    layout: 5_stitch
    ...
    layout: 11_eco
    eco: clk setup slow WNS 0.055 ns TNS 0.000 ns, 0 failing endpoints
    ...
    stamp: views_fast_timing_shift inputs changed
    views: fast timing shift

Each part reran global placement (``4_gplace``, the first stage that reads
``place_density``) and every later stage, the extraction and timing of the routed and
ECO stages, and every view step, and no earlier stage: 2.0 in 296 s (38 stamps changed),
the derivative in 269 s (35). The checkpoints of ``1_floorplan``, ``2_scan`` and
``3_pdn`` kept their digests in both parts, while every later checkpoint and both final
DEFs changed (2.0's ECO closed at +0.055 ns, the derivative's at +0.062 ns). The routed
stage's own timing (``9_route_*.slacks``) did not rerun, because ``make eco`` does not
ask for it, and ``make finish`` would. The scratch copy was then removed, and this run's
clone and build were not changed by it.

Not run or unchecked: CI ran separately, after this run (Releases, section Release
3.0.2). The stamps hold neither the tool versions nor the thread count. The release
checks ended before the first memory sample, so their tree peak is not known.
