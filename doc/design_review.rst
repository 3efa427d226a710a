Design review
=============

The plan was read against the requirements before design work started, with concrete
cases worked through it: the arithmetic of the update, the schedule, the crossings and
resets, the formats at full scale, and the timing budgets at the slow corner. Each row
below is a case that broke the plan, the fix now in the specification, and the test or
run that covers it. Findings DR-13 to DR-16 came from a second reading of the plan after
the first fixes. Rows DR-17 to DR-21 record the area and power changes of release 1.1,
each with its reason, the change and the check that covers it. No separate reading of
the plan was made for them. Rows DR-22 to DR-25 are the cases found when the plan for the
adaptation hold of release 1.3 was read against the release 1.2 layout. Rows DR-26 and DR-27
are the cases found when the plan for the 125 MHz grade of release 2.0 was read against the
sign-off reports of releases 1.0.1 and 1.1. Rows DR-28 and DR-29 are the cases found when
the plan for the four-memory derivative ``dpd_est_m4`` was read against the released 2.0
sources and run records, its locked limits and the kit's views of the 1024x32 SRAM. Bench
runs are named by their ``+test`` argument, model tests by their pytest name.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With ``u(n) = [3, -1]``, ``u(n-1) = [1, 2]``, ``e = [1, 0]`` and ``mu = 1``, solving
       with ``csgn(U)^H U`` leaves a-posteriori errors of ``[6/14, 9/14]`` instead of 0.
     - high
     - Solve with ``A = U^T conj(csgn(U))`` and update ``w += mu conj(csgn(U)) h``.
     - model test of the exact solve; every bench run compares with the model
   * - DR-02
     - The last slot's solution is never applied, and a stalled stream mixes the taps of
       two windows.
     - high
     - Update-only pass after the last slot, then the stream; the next window waits for
       the 24th beat.
     - ``backpressure``, ``workload``
   * - DR-03
     - A reset of one domain clears its toggle, so the other side replays or invents a
       transfer.
     - high
     - Active flags through synchronizers, no request issued or taken while either side
       is inactive, toggles copied on leaving reset, held words without reset, full
       configuration sent again.
     - ``handshake``, ``core_reset``, ``fabric_reset``, ``both_handshake`` (both resets
       in every ``clk`` period of a transfer), and ``make reset-random``, which reruns the
       reset runs from random register and SRAM contents
   * - DR-04
     - The first AHB transfer after ``hresetn`` is lost behind a reset synchronizer.
     - high
     - The AHB slave uses ``hresetn`` directly, with recovery and removal timed.
     - ``registers``, ``fabric_reset``
   * - DR-05
     - Per-stream skid registers leave the streams shifted by one sample for good after a
       core reset in mid-traffic.
     - high
     - Capture takes whole pairs only; ``tready`` is the registered room flag and both
       ``tvalid``.
     - ``skew``; sign-off timing of the ``tvalid`` to ``tready`` path
   * - DR-06
     - Regularization from the current error is ready 10 cycles after the solver starts,
       which costs 39,240 cycles a window.
     - high
     - ``delta(n) = max(floor, kappa P(n-1))``, with ``P`` updated during the solver
       cycles.
     - model and bench share the definition; ``FIGURE window_cycles`` of ``workload``
   * - DR-07
     - ``A_0j`` needs terms of samples up to ``n-6``, but only four samples were kept.
     - medium
     - ``A`` is built from stored products ``G`` of sample pairs (section 4.3 of the
       specification), with a four-sample history.
     - model test of ``A`` against the direct 24-term sum; bench against the model
   * - DR-08
     - A new window's first regressors and errors mix samples of the previous window.
     - medium
     - Seven priming slots without update, and the error history and pending solution
       cleared at the window start. The priming slots replace every regressor, sign and
       ``G`` value that an update slot reads.
     - ``unrelated``; model priming test
   * - DR-09
     - ``0x8000_8000`` gives ``|z|`` of 46,341 codes, beyond a signed 16-bit operand, and a
       tap of ``0x7FFF80`` rounds to ``0x8000``.
     - medium
     - Formats with headroom (``rho = |z|/2``, terms below 0.59) and symmetric saturation
       at every rounding point.
     - ``fullscale``; model full-scale test
   * - DR-10
     - A flop at the SRAM pin misses the 0.95 ns address hold at slow by about 0.6 ns.
     - medium
     - Hold delay cells in front of each macro from hold repair; ``A_BM`` tied high. The
       SRAM clock taps run up to 0.5 ns ahead of the registers that launch into them, as
       far as the 0.6 ns skew limit allows, which leaves 327 hold cells at the SRAM inputs
       (run R10).
     - sign-off hold at slow and fast after routing (runs R07, R10); the SRAM path report
       of run R09
   * - DR-11
     - A tree built to 0.3 ns clock slew at slow gives about 0.195 ns at typical, above the
       150 ps that sign-off holds.
     - medium
     - Build the tree to 0.22 ns at slow; a clock gate drives a leaf buffer or at most
       six flops.
     - sign-off clocks check and the project's clock tree check (run R07)
   * - DR-12
     - The compare that decides halving at a pass boundary happens in the cycle that must
       already prepare the next column.
     - medium
     - Prepare the column for both amplitudes and select with the pass flag.
     - ``halving``; model solver test
   * - DR-13
     - Every term ``z |z|^(k-1)`` has the sign of ``z``, so the six taps of a delay always
       get the same increment. Starting from the identity, a target with
       ``w(3,0) = 0.1`` also drives ``w(1,0)`` to 1.1 and the other orders to 0.1.
     - high
     - Radial polynomials ``|z|^(k-1)/2^(k-1) - 2^-(k+1)`` that change sign at different
       envelopes, term signs ``s_k csgn(z)``, ``A`` and increments from each term's own
       sign, and conversion to plain powers in the stream.
     - model convergence test (fails with plain powers); ``workload``
   * - DR-14
     - Sixteen visits in a fixed order make two passes, so one solve reaches at most two
       amplitudes. With ``R_pp + delta = 1``, a first amplitude of 1/2 and residuals of
       0.1, nothing is ever updated.
     - high
     - The first amplitude of each slot follows the leading ones of ``P`` and ``R_00``,
       clamped to the 12 amplitude bits.
     - model convergence tests from large and small errors; the ``smallsig`` case in the
       ``both_resets``, ``skew`` and ``commands`` runs
   * - DR-15
     - The toggle and the reset state cross in separate synchronizers, which can resolve
       a cycle apart, so a reset's toggle change can be taken as a request. After a core
       reset a cleared acknowledge can complete a pending read with stale data.
     - high
     - Toggles cross through one more stage than the active flags, receivers arm two
       cycles after the sender is seen active, and a sender sets ``active`` only after its
       toggles are restored. A pending read ends with ERROR when the core goes inactive.
     - ``handshake``, ``core_reset``, ``reset_race``, ``make cdc-late``, which reruns the
       reset runs with synchronizers that resolve a cycle late at random, and ``make
       cdc-race``, which resolves the active flags late and the toggles on time and fails
       with ``u_sync_msg_req`` or ``u_sync_read_ack`` cut to two stages
   * - DR-16
     - A tap needs two AHB reads, so I and Q can come from different updates, and a set of
       24 taps read during estimation mixes about 14 updates.
     - medium
     - ``TAP_I`` captures the whole 48-bit tap in one core cycle and ``TAP_Q`` returns the
       other half of that word. A full set is consistent while ``STOPPED`` is 1.
     - ``halving`` (readback when stopped), ``commands``, ``unrelated`` (reads while the
       estimator runs, against the model's tap trajectory)
   * - DR-17
     - The tap unit synthesized to 7,666 cells against 3,500 planned. About 1,200 of them
       formed the order-1 conversion for the stream in parallel (six selects of four taps
       and ten 26-bit adders), which is used for four beats a window, and the sign stage
       selected each sign bit from 24 groups.
     - low
     - The order-1 value is formed one term a cycle in lane 0's update adder, which is idle
       while the taps stream, from the tap select that the update already has. The sign
       stage picks four history rows by delay and then the bit by order. The stream
       starts 5 cycles later and takes 17 cycles longer, which the window time absorbs
       (41,063 cycles against 41,288).
     - ``make taps-unit``, which runs the unit beside the released one with random
       updates, stalls, TAP_INIT, readback and a reset, and ``make taps-unit-selftest``;
       every bench run against the model; ``FIGURE window_cycles`` of ``workload``
   * - DR-18
     - The lane's four 16x16 products take 4,240 of its 7,128 synthesized cells
       (release 1.0.1), while the placed design stands at 47,400 cells against about
       32,000 planned. A pre-adder in front of the first multiplier stage would land on
       the worst path of the block, from a lane operand register into that stage. The
       lane's registers are also clocked in all 40 cycles of a slot, though only 25
       carry a product.
     - low
     - Three products ``c(a + b)``, ``a(d - c)`` and ``b(c + d)``, with the pre-adders in a
       stage of their own behind the operand registers and each product formed in one
       stage, so the lane keeps its latency and its behaviour at the ports. Each stage
       is clock gated by its load or valid flag. The lane synthesizes to 5,765 cells and
       348 flops.
     - ``make lane-unit``, which runs the lane beside the released lane on corner,
       full-scale and random operands with core resets in between, and fails with the
       pre-sum wrapped at 16 bits (``lane_presum_wrap.sed``); every bench run against
       the model; ``make xcheck``; ``make lane-proof``, which proves the lane equal to
       the released lane at its ports and fails on the wrapped pre-sum; ``make
       lane-proof-reset``, which proves the same from reset with the product identity
       proved on the module that the harness reads. The equivalence checker's proof
       (``make lane-equiv``) ends undecided.
   * - DR-19
     - The projection unit stores twelve ``G`` values (456 flops), of which six are formed
       again from the line in every slot, and the sequencer holds eleven register groups
       by multiplexers that load once or twice a slot. The two units came to 4,652 and
       2,382 synthesized cells against 2,800 planned (size section of the specification).
     - low
     - The projection unit forms 22 ``G`` values a slot and keeps only the six that lie
       before the line, with its job and sum registers behind clock gates, so advances
       must be at least 24 cycles apart. The sequencer's load-enable groups sit behind
       clock gates whose test enable is ``scan_en``.
     - ``make equiv-seq`` (proof against the released sequencer); ``make gram-unit``
       (``A`` against the released unit in every cycle, slots of 24 to 70 cycles); the
       test mode bench in sign-off and ``make test-mode``; every bench run
   * - DR-20
     - The solver clocks all of its 848 flops in every cycle, although it is busy for
       about 18 of the 40 cycles of a slot at ``LANES = 1`` and most of its registers
       hold their value between loads. Each held bit costs a hold multiplexer, so the
       solver synthesized to 9,589 cells against 3,500 planned.
     - low
     - The slot set-up registers, the halved threshold, the operands, the error history,
       the residuals and the solution are clocked through clock gates that are enabled
       only in the cycles that load them. The operands load in the init cycle and the
       iterations only. The function and the cycle behaviour at the solver's ports are
       unchanged.
     - ``make dcd-equiv`` (see DR-21), whose self-test checks that a copy whose operand
       gate misses the init cycle is found to differ; every bench run
   * - DR-21
     - Every row prepares the next column entry through a 12-position shift to the scale
       of the step, and a second multiplexer picks one place more for the halved
       amplitude (DR-12), so the solver holds 25-bit scaled columns and needs two
       selections a row.
     - low
     - The column registers hold the unscaled 22-bit entries of the real form, and one
       shift after them applies the scale of the step, one place less when the amplitude
       halves. The first amplitude resets to 11 and both scale registers to 0, so a scale
       above 11 never reaches that shift. The solver of release 1.0.1 did not reset the
       first amplitude, which a solve started without a slot set-up after a reset could see.
     - ``make dcd-equiv``, which proves the solver equal to the one of release 1.0.1 with
       the same three resets; ``make dcd-unit``, which runs the solver beside the released
       one on random slots and checks the reset; every bench run
   * - DR-22
     - The reset and tie-high nets are split into groups of eight and most clock leaves
       carry eight sinks, so joining a spare flop's ``RESET_B`` or ``CLK`` to the nearest
       such net makes nine loads, which the fanout limit fails, and no buffer can be
       added in a metal-only change.
     - high
     - The change plan names for every new pin a net with at most seven loads: the
       ``hresetn`` input buffer's output for the fabric flag, each cluster's spare
       inverter on its tie net for a logic 1, and clock leaves with room. The held word
       bit and the core and window copies have no reset, in the RTL change as in the
       layout.
     - the change plan's load table (run R21); the layout change stage fails on a net
       above eight loads; sign-off's electrical check on the hold layout, which checks the
       fanout limit
   * - DR-23
     - A ``CMD`` write that completes while the core goes into reset sends no message and
       marks no resend for ``CMD``, so a flag loaded with the message would stay 0 and the
       windows after the reset would adapt although the write ended OKAY.
     - medium
     - The flag loads on every ``CMD`` write that ends OKAY, whether or not its message
       is sent, and the resend after the reset carries it.
     - hold bench run ``core_reset``, which fails on a copy that loads the flag only with a
       sent message (``make hold-bench-selftest``)
   * - DR-24
     - ``STATUS`` read right behind a ``HOLD`` or ``RELEASE`` write loads its read data at
       the edge that writes the flag, so it returns the old bit.
     - medium
     - ``STATUS`` bit 4 reads the flag's next value, as ``CTRL`` is forwarded.
     - hold bench run ``status``, which fails on a copy that reads the flag register
       (``make hold-bench-selftest``)
   * - DR-25
     - The spare list counts every fixed spare as free, so the 1.3 list would offer the
       cells that the change used, and the next change could take one and cut the hold.
     - medium
     - The spare list leaves out a spare whose inputs are off its cluster's tie net or
       whose output drives a net.
     - in release 1.3 (commit f44af35), the views check of the hold layout, which failed on
       a list that offers one used spare; release 2.0 uses no spare, and ``make
       views-check`` fails on a list that leaves a spare free to move
       (``spare_list_free.sed``)
   * - DR-26
     - Each ``tready`` is the room flag and both ``tvalid``, so four port-to-port arcs
       share the 0.95 ns that 125 MHz leaves between the 3.4 ns budgets. The views check
       timed only ``s_fwd_tvalid`` to ``s_fwd_tready``, and ``s_fwd_tvalid`` to
       ``s_fb_tready`` read 0.890 ns at 1.0.1, 0.09 ns longer, because the feedback pair
       sat about 200 um down its half of the west edge, which puts the arc near 0.98 ns
       by 1.1.
     - medium
     - The feedback ``tvalid`` and ``tready`` move next to the forward pair where the two
       west pin groups meet, a region at the core edge there holds the join gate and the
       four port buffers, and the integration notes list the move.
     - sign-off's port-to-port paths of all four arcs at slow in both configurations (run
       R26: the worst arc 0.600 ns at 125 MHz, the crossing arcs no longer than the
       same-stream arcs); the views check, which times all four arcs and fails on a model with a crossing arc
       beyond 0.95 ns (``views_bad_crossing_arc.sed``); the floorplan check's
       ``pins/handshake`` item, which fails with the pair apart
       (``floorplan_handshake_apart.sed``)
   * - DR-27
     - ``m_tap_tready`` reaches about 110 enables and selects through the beat load. Sign-off
       of 1.0.1 left +0.493 ns at 8.474 ns, about +0.02 ns at 8.000 ns, and the 2.0 trial
       read +0.050 ns (run R23).
     - medium
     - A register slice (a skid buffer of two words) on the tap stream, so that
       ``m_tap_tready`` goes only into the slice's output register and skid flag. It
       costs one cycle a window and none a sample.
     - sign-off slack of the ``m_tap_tready`` paths at slow (+0.050 ns before and +0.964 ns
       after the slice in run R23, +1.446 ns in release 2.0, run R26); the locked bench's ``backpressure`` and ``handshake`` runs and
       its window cycle figure (41,064); the slice's unit test, ``make slice-unit``
   * - DR-28
     - CI took 29 to 32 minutes at four threads for 2.0 alone, against a 20-minute aim, and a
       second synthesis, placement, bench and early sign-off add about 8 to 15 minutes. The
       plan's list for the derivative also left out the equivalence check of its placed
       netlist and the floorplan and scan check, which a new floorplan needs most.
     - medium
     - The derivative's chain (lock, design and bench checks, synthesis, placement, early
       sign-off, equivalence of the placed netlist, floorplan and scan check) runs beside
       2.0's in its own build folder, sharing the graded kit, with no step dropped and
       every step timed.
     - ``.ci/run`` on a clean clone with each step timed: 1,140 s at eight threads in three
       chains, the derivative's 590 s (run R28); a derivative netlist with one swapped gate
       fails its equivalence check (``make VARIANT=m4 equiv-selftest``), and a derivative
       floorplan with a bank off its edge fails the floorplan check
       (``floorplan_bank_off_edge_m4.sed``)
   * - DR-29
     - The plan gave the multicycle path a reason from a Liberty ``when`` on the clock to
       output arc, but the only ``A_DOUT`` arc of each 1024x32 Liberty file is a rising
       edge arc from ``A_CLK`` with no condition. The timer launches ``A_DOUT`` at every
       edge, so with setup 2 and hold 1 it never judges the edge between access and
       capture, and a later change that touches the bank in that cycle would pass timing.
     - medium
     - The reason of the exception rests on the kit's behavioural model and datasheet (the
       output changes only on a read or a write-through) and says what breaks it. The store
       asserts that no bank is read or written in the cycle after its read, and a formal
       proof covers the store's bank enables, where capture's writes meet the reads.
     - the store's assertion in every bench run, which fails 11 of the locked bench's 12
       runs on a store that repeats each read one cycle later
       (``store_repeat_read.sed``, ``make store-m4-repeat-read``); the store's formal
       proof and its self-test on the same store (``make store-m4-proof``);
       ``make store-m4-unit``; sign-off's exceptions check, which lists the multicycle path
       with its reason and asks for the project's proof (run R28)

The same reading noted that the plan expected less skew in the derivative from fewer far
sinks. Release 2.0's skew (0.531 ns at slow with maximum-RC wires, run R32) is set on purpose
by SRAM clock taps that lead the registers launching into the macros by about 0.5 ns, for
the macro inputs' hold, so the derivative keeps that lead and reads about the same skew
(0.522 ns on its final layout, run R32). A smaller
lead would cost hold cells in front of the macros.
