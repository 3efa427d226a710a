R13: sign-off with the graded kit Liberty
=========================================

Until this run, sign-off timed the block with the flow platform's copy of the
standard-cell Liberty (revision 0.1.3) and the SRAM with the kit's file as installed.
Synthesis, the layout and the views read the graded copies of the kit's own files
(revision 0.1.4, with the grade's transition limits), so the signed-off slack was not the
slack of the block that was built and handed off. The views' own timing showed the gap in
run R11: +0.494 ns of setup at slow against sign-off's +0.534 ns.

The sign-off configuration now lists the three corners with the roles and RC that
sign-off gave them by default (slow with maximum RC, typical with nominal, fast with
minimum) and points each at the graded copy in ``build/kit``. The SRAM macro gets its
graded kit Liberty by role, the fast one characterized at -55 C. The timing scripts that
sign-off wrote show which files were read:

.. code-block:: text

   timing/func/slow_1p08V_125C/sta.tcl: set ::so::libs [list
       ".../build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"
       ".../build/kit/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"]
   timing/func/fast_1p32V_m40C/sta.tcl: set ::so::libs [list
       ".../build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"
       ".../build/kit/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"]

The layout is the unchanged one of run R10 (same DEF checksum). ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran at commit e67df7b in the working checkout, where the lock
check compares the locked files, in 2,437 s.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.49281 hold_slack_ns=0.047977 power_mw=36.766
   SIGNOFF PASS dpd_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No check failed, so no ECO was needed. The worst setup path is still the
``m_tap_tready`` input into the tap unit, and the worst hold path a bank's enable register
into its SRAM at fast.

.. list-table:: Worst slack, ports included (ns)
   :header-rows: 1

   * - Mode, corner
     - Sign-off R10, setup
     - Sign-off R13, setup
     - Views, setup
     - Sign-off R10, hold
     - Sign-off R13, hold
     - Views, hold
   * - func, slow
     - +0.534
     - +0.4928
     - +0.494
     - +0.244
     - +0.2197
     - +0.220
   * - func, typ
     - +0.901
     - +0.8976
     - +0.898
     - +0.143
     - +0.1253
     - +0.125
   * - func, fast
     - +1.076
     - +1.0735
     - +1.073
     - +0.062
     - +0.0480
     - +0.048
   * - shift, slow
     - +18.860
     - +18.8545
     - +18.854
     - +0.245
     - +0.2197
     - +0.220
   * - shift, typ
     - +19.227
     - +19.2235
     - +19.224
     - +0.143
     - +0.1253
     - +0.125
   * - shift, fast
     - +19.402
     - +19.3995
     - +19.399
     - +0.062
     - +0.0480
     - +0.048

The views' own timing (hand-off constraints and parasitics) now agrees with sign-off
within 1.2 ps in all twelve cases. The remaining difference comes from the hand-off
constraints, which give the port budgets against the mean clock arrival.

Other figures moved with the slower cells: worst data slew 0.552 to 0.566 ns, clock-pin
slew at typical 77.6 to 80.4 ps, static IR drop on VDD 2.47% to 2.53% (30.3 mV) and on
VSS 1.58% to 1.60%, power on the workload 36.28 to 36.77 mW. Clock latency (1.922 ns) and
skew (0.281 ns) at slow are unchanged to the picosecond.

In the same commit series the views check gained a pin access test. A top level places the
abstract, routes a net from each of the 219 signal pins to its die edge on Metal1 to
Metal5 with the project's router, and checks every net for opens and the router's report
for violations. The abstract as written passed with 33,053 um of wire, 426 vias and no
violation. A pin set 2 um back under the obstruction failed with one short against the
block, and a routed top with one wire removed failed as an open.
