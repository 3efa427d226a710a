Runs
====

One row per run that decided something. Slack is at the slow corner with the 1.10 late
derate, in ns; placement figures use ideal clocks. Area is the standard-cell area in
um2 (macros add 637,759 um2, or 560,731 um2 in the four-memory derivative ``dpd_est_m4``). The record of each run gives the paths and the reasoning.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk / hclk
     - TNS clk / hclk
     - Hold WNS
     - Overflow
     - DRC
     - Cells / area
   * - `R01 <r01-first-synthesis.rst>`_
     - 0ad0215
     - synthesis, LANES = 2
     - -0.02 (estimate)
     - not reported
     - not run
     - not run
     - not run
     - 52,787 / 1,467,768
   * - `R02 <r02-solver-range.rst>`_
     - 03fc9f4
     - reference model, 8 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `R03 <r03-area-and-lanes.rst>`_
     - 8886053
     - synthesis, LANES = 1, 2, 3
     - +0.10, +0.01, +0.21 (estimate)
     - not reported
     - not run
     - not run
     - not run
     - 39,444 / 47,705 / 56,033 cells
   * - `R04 <r04-first-placement.rst>`_
     - c13a24d
     - detailed placement, LANES = 1
     - +0.630 / -4.114
     - 0.000 / -8.227
     - not run
     - not run
     - not run
     - 45,543 placed
   * - `R05 <r05-first-route.rst>`_
     - 4a23df7 (stages)
     - sign-off, plain clock tree
     - +0.450 (sign-off)
     - 0.000
     - -0.719 (shift, slow)
     - 0
     - 0
     - 846,150 um2 cell area
   * - `R06 <r06-designed-tree.rst>`_
     - 4a23df7
     - sign-off, 20 checks
     - +0.039 / +2.016 (route estimate)
     - 0.000
     - +0.080 (route estimate, fast)
     - 0
     - 0
     - 49,124 cells
   * - `R07 <r07-first-clean-route.rst>`_
     - a63e14a
     - full sign-off
     - +0.420 (sign-off)
     - 0.000
     - -0.047 (shift removal, slow)
     - 0
     - 0
     - 48,567 cells, 868,950 um2
   * - `R08 <r08-signoff-pass.rst>`_
     - 4d936e8
     - full sign-off, SIGNOFF PASS
     - +0.460 (worst, sign-off)
     - 0.000
     - +0.078 (fast)
     - 0
     - 0
     - 51,394 placed, 891,759 um2
   * - `R09 <r09-ties-and-sram-clock.rst>`_
     - e53039e
     - full sign-off, two checks failed
     - +0.411 (worst, sign-off)
     - 0.000
     - +0.090 (fast)
     - 0
     - 0
     - 863,470 um2 cell area
   * - `R10 <r10-signoff-outline-goal.rst>`_
     - caeac45
     - full sign-off, SIGNOFF PASS, outline goal in
     - +0.534 (worst, sign-off)
     - 0.000
     - +0.062 (fast)
     - 0
     - 0
     - 47,400 placed, 863,183 um2
   * - `R11 <r11-views-against-signoff.rst>`_
     - 4a5cf53
     - hand-off views and their checks on the R10 layout
     - +0.494 (views, kit Liberty)
     - 0.000
     - +0.048 (views, fast)
     - n/a
     - n/a
     - six models within 9 ps of the block
   * - `R12 <r12-release.rst>`_
     - e206841
     - release 1.0, fresh clone, full sign-off, SIGNOFF PASS
     - +0.534 (worst, sign-off)
     - 0.000
     - +0.062 (fast)
     - 0
     - 0
     - 47,400 placed, 863,183 um2
   * - `R13 <r13-kit-liberty-signoff.rst>`_
     - e67df7b
     - full sign-off with the graded kit Liberty, SIGNOFF PASS, lock compared
     - +0.493 (worst, sign-off)
     - 0.000
     - +0.048 (fast)
     - 0
     - 0
     - 47,400 placed, 863,183 um2
   * - `R14 <r14-release-1.0.1.rst>`_
     - aa22585
     - release 1.0.1, fresh clone, full sign-off, SIGNOFF PASS, lock compared
     - +0.493 (worst, sign-off)
     - 0.000
     - +0.048 (fast)
     - 0
     - 0
     - 47,400 placed, 863,183 um2
   * - `R15 <r15-layout-additions.rst>`_
     - 3c9735b, router on 3 threads
     - full flow, sign-off of slack, electrical, clocks, power and IR drop
     - +0.203 (worst, sign-off)
     - 0.000
     - +0.018 (fast)
     - 0
     - not run
     - 46,223 placed
   * - `R16 <r16-area-power-recovery.rst>`_
     - f54ddac
     - area and power recovery, six steps to sign-off subsets, full sign-off stopped at
       four own-check failures
     - +0.219 (worst, sign-off)
     - 0.000
     - +0.010 (fast)
     - 0
     - not run
     - 39,693 placed
   * - `R17 <r17-release-1.1-candidate.rst>`_
     - 767eccb
     - release 1.1 layout, fresh clone, full sign-off, SIGNOFF PASS, lock compared; views
       check misses one model arc by 0.7 ps
     - +0.165 (worst, sign-off)
     - 0.000
     - +0.033 (fast)
     - 0
     - 0
     - 39,875 placed, 756,193 um2
   * - `R18 <r18-release-1.1.rst>`_
     - 44fb9a3
     - release 1.1, fresh clone, full sign-off, SIGNOFF PASS, lock compared; views check
       misses one model arc by 0.7 ps
     - +0.165 (worst, sign-off)
     - 0.000
     - +0.033 (fast)
     - 0
     - 0
     - 39,875 placed, 756,193 um2
   * - `R19 <r19-outline-and-spares.rst>`_
     - 7ab5bd6
     - release 1.1 netlist on the 52% outline with spare cells, trials by sign-off
       subsets, then full sign-off in the working checkout, SIGNOFF PASS, lock compared,
       every own check passed
     - +0.348 (worst, sign-off)
     - 0.000
     - +0.040 (fast)
     - 0
     - 0
     - 40,336 placed, 767,128 um2
   * - `R20 <r20-release-1.2.rst>`_
     - b152177
     - release 1.2, fresh clone, full sign-off, SIGNOFF PASS, lock compared, every own
       check passed
     - +0.348 (worst, sign-off)
     - 0.000
     - +0.040 (fast)
     - 0
     - 0
     - 40,336 placed, 767,128 um2
   * - `R21 <r21-hold-change.rst>`_
     - 990ee8b to ec2b731
     - release 1.3, adaptation hold as a metal-only change of the 1.2 layout, every
       sign-off check of dpd_est_hold and every own check passing in subsets in the
       working checkout
     - +0.348 (worst, sign-off)
     - 0.000
     - +0.039 (fast)
     - 0
     - 0
     - 40,336 placed, 18 spares used
   * - `R22 <r22-release-1.3.rst>`_
     - f44af35
     - release 1.3, fresh clone, both configurations signed off, SIGNOFF PASS for
       dpd_est and dpd_est_hold, lock compared, every own check passed on both layouts,
       1.2 rebuilt bit for bit
     - +0.348 (worst, sign-off)
     - 0.000
     - +0.039 (fast)
     - 0
     - 0
     - 40,336 placed, 18 spares used
   * - `R23 <r23-trial-125mhz.rst>`_
     - 2f5bd41, 729d501, db09a1e
     - trial of the 125 MHz grade: placement by path group, then routed and read by
       sign-off at 8.000 ns after each RTL fix
     - +0.323 / +3.384 (placed); -0.019, then +0.113 (sign-off, 125 MHz)
     - 0.000
     - +0.025, then +0.041 (fast)
     - 0
     - 0 (flow)
     - 33,263 synthesized, 6,695 flops
   * - `R24 <r24-routed-hold-agreement.rst>`_
     - b714698 with the run's changes
     - release 2.0 at 8.000 ns, routed, the flow's routed timing against sign-off's slack
       subset, hold margin trials
     - -0.121 / +1.834
     - -0.764 / 0.000
     - +0.041 (fast)
     - 0
     - 0
     - 41,433 placed
   * - `R25 <r25-closure-125mhz.rst>`_
     - db09a1e to 9ff5ab3
     - closure at 125 MHz: RTL for the misses that equal timing showed, then the timing
       ECO on the routed database; sign-off subsets and every own check
     - -0.118, then +0.058 after the ECO (sign-off, 125 MHz); +0.532 at 118 MHz
     - 0.000
     - +0.045 (fast)
     - 0
     - 0 (flow)
     - 41,558 placed
   * - `R26 <r26-release-2.0.rst>`_
     - 63ef354
     - release 2.0, fresh clone, one layout signed off as dpd_est_fast and dpd_est, SIGNOFF
       PASS for both, lock compared, every own check passed
     - +0.058 at 125 MHz, +0.532 at 118 MHz (sign-off)
     - 0.000
     - +0.045 (fast)
     - 0
     - 0
     - 41,558 placed
   * - `R27 <r27-trial-m4.rst>`_
     - 726def2
     - dpd_est_m4 trial: placement, then routed and ECO in the flow
     - +0.449 placed; +0.056 after the routed ECO (flow)
     - 0.000
     - +0.016 (fast, flow)
     - 0
     - 0
     - 32,656 synthesized, 37,291 placed
   * - `R28 <r28-release-3.0.rst>`_
     - cec0b81
     - release 3.0, fresh clone: 2.0 rebuilt bit for bit and signed off as dpd_est_fast and
       dpd_est, dpd_est_m4 signed off (rerun alone after the kernel stopped it for memory),
       SIGNOFF PASS for all three, lock compared, every own check passed
     - dpd_est_m4 +0.056 (sign-off); 2.0 as R26
     - 0.000
     - +0.016 (fast)
     - 0
     - 0
     - 39,467 placed
   * - `R29 <r29-memory-and-time.rst>`_
     - d00eb0f
     - time and peak memory of every step of make signoff at eight threads: three
       sign-offs on R28's build and a fresh build with own checks of both parts, SIGNOFF
       PASS for all three, both final DEFs at their released digests
     - as R26 and R28
     - 0.000
     - as R26 and R28
     - 0
     - 0
     - as R26 and R28
   * - `R30 <r30-release-3.0.1.rst>`_
     - 482d184
     - release 3.0.1, fresh clone, one make signoff: both final DEFs at their released
       digests, every own check passed, SIGNOFF PASS for dpd_est_m4, dpd_est_fast and
       dpd_est in the one run, lock compared; clock tree read on the final layouts
     - dpd_est_m4 +0.056, 2.0 +0.058 (sign-off)
     - 0.000
     - +0.016 (derivative, fast), +0.045 (2.0, fast)
     - 0
     - 0
     - 39,467 and 41,558 placed
   * - `R31 <r31-release-3.0.2.rst>`_
     - 9e9b1cc
     - release 3.0.2, fresh clone, one make signoff: both final DEFs at their released
       digests, every own check passed, SIGNOFF PASS for dpd_est_m4, dpd_est_fast and
       dpd_est in the one run, lock compared; layout steps rerun on content (no step
       after touching every file, global placement onwards after a placement setting)
     - dpd_est_m4 +0.056, 2.0 +0.058 (sign-off)
     - 0.000
     - +0.016 (derivative, fast), +0.045 (2.0, fast)
     - 0
     - 0
     - 39,467 and 41,550 placed (sign-off's count)
   * - `R32 <r32-clock-tree-parasitics.rst>`_
     - 852aa8a
     - clock tree check with each corner's parasitics on both final layouts (rebuilt at
       their released digests): clk at slow 2.273 ns insertion, 0.531 ns skew in 2.0,
       2.170 and 0.522 ns in the derivative (1.869/0.561 and 1.820/0.480 before, timed
       without wires); own checks of both parts passed
     - not run (layouts unchanged)
     - not run
     - not run
     - not run
     - not run
     - 39,467 and 41,550 placed (unchanged)
   * - `R33 <r33-release-3.0.3.rst>`_
     - be02d63
     - release 3.0.3, fresh clone, one make signoff: both final DEFs at their released
       digests, every own check passed (the clock tree check with each corner's
       parasitics among them), SIGNOFF PASS for dpd_est_m4, dpd_est_fast and dpd_est in
       the one run, lock compared, runs/signoff.csv unchanged
     - dpd_est_m4 +0.056, 2.0 +0.058 (sign-off)
     - 0.000
     - +0.016 (derivative, fast), +0.045 (2.0, fast)
     - 0
     - 0
     - 39,467 and 41,550 placed (sign-off's count)
