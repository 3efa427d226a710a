R29: memory and time of each step of make signoff
==================================================

In run R28 the kernel's out-of-memory killer stopped the derivative's sign-off, because
``make signoff`` ran three sign-offs at once beside two builds while the machine carried
another full run. This run measured each step at ``THREADS=8`` on the 47 GB, 15-core
machine, so that ``make signoff`` can be scheduled from the figures. Every step ran under
``scripts/memtime.py``, which sums the proportional set size of the step's process tree
once a second and also reports the largest single process, the figure that
``/usr/bin/time -v`` gives.

Two parts ran side by side at commit d00eb0f. The three sign-offs ran on a copy of
run R28's build, each with ``signoff run signoff/NAME.toml -j 8``. A fresh clone with an
empty ``build/`` made the kit, then built both parts to their views at once (``make eco
views`` and ``make VARIANT=m4 eco views``) and then ran both parts' own checks at once.
Two checks of other work at three threads each shared the machine for most of the run,
so every step took longer than it would alone (the derivative's sign-off took 2,420 s
alone in R28).

.. list-table::
   :header-rows: 1

   * - Step
     - Time, s
     - Peak of the process tree, GB
     - Largest process, GB
   * - Sign-off ``dpd_est_m4``
     - 4,158
     - 13.52
     - 4.35
   * - Sign-off ``dpd_est_fast``
     - 4,580
     - 12.31
     - 4.90
   * - Sign-off ``dpd_est``
     - 4,665
     - 12.25
     - 4.76
   * - Build of 2.0 to its views
     - 1,156
     - 1.50
     - 1.54
   * - Build of the derivative to its views
     - 1,058
     - 1.54
     - 1.56
   * - Own checks of 2.0
     - 2,227
     - 2.60
     - 2.62
   * - Own checks of the derivative
     - 1,930
     - 1.01
     - 0.95

The machine's memory in use peaked at 36.45 GB of 47.2 GB, with all three sign-offs,
both own-check steps and the two other checks running. The summed peaks of those steps
come to 41.7 GB, because their peaks did not fall together. A sign-off's peak comes from
the checks that its ``-j 8`` runs at once. Its longest check is DRC (4,146 to 4,652 s
here, 2,411 s alone in R28), so a sign-off takes at least about 40 minutes.

All three sign-offs gave SIGNOFF PASS with 30 checks, the record check included, and both
fresh final DEFs have the released digests (2.0: 94511a8a..., the derivative:
46578995...).

::

    SIGNOFF PASS dpd_est_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpd_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpd_est_m4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Schedule
--------

Three sign-offs need 38.1 GB by their summed peaks, which leaves too little of 47.2 GB
for the system and the page cache, and R28 showed that they do not fit beside a second
run. ``make signoff`` therefore runs its steps through ``scripts/run_steps.py`` with these
peaks, rounded up, in ``scripts/signoff_steps.txt``. A step starts once the steps before
it allow and the summed peaks of the running steps and its own fit the budget, by
default 80% of the machine's memory (37.8 GB here). So both builds and both parts' own
checks run together, two sign-offs run side by side, and the third starts when one of
them ends. ``SIGNOFF_SERIAL=1`` runs one step at a time and ``SIGNOFF_MEMORY_GB`` sets
another budget. With ``SIGNOFF_FLAGS=--record`` the sign-offs run one after another, so
that only one of them writes ``runs/signoff.csv`` at a time.

Not measured: the release checks, which only take a digest. Sampling once a second can
miss a peak that lasts less than a second. The figures hold for this machine and eight
threads.
