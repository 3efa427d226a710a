dpd_est specification
=====================

``dpd_est`` estimates the 24 complex taps of a memory-polynomial predistorter. It
captures windows of 1,024 sample pairs of the forward reference ``d`` and the
gain-normalized amplifier feedback ``z``, adapts the taps with a sign-data affine
projection update of order 4, and streams the taps to the actuator after every window.
Each sample's projection is solved by dichotomous coordinate descent (DCD) in 16 cycles.

The block is one flat level on IHP SG13G2 with eight 512x32 single-port SRAMs. Release
2.0 serves two speed grades from one layout: the core clock ``clk`` runs at 125 MHz
(8.000 ns), or at 118 MHz (8.474 ns) in the slower grade, at the slow corner (1.08 V,
125 C) under the long-life timing grade. The AHB-Lite control port runs on the fabric
clock ``hclk`` at 75 MHz, asynchronous to ``clk``. Ports, registers and the behaviour seen at them are in the
interface description. This document gives the function
bit-exactly, the schedule, the resets and crossings, and the physical plan.

The four-memory derivative ``dpd_est_m4`` (section 10) differs from release 2.0 only in
its sample stores and its outline.

The reference model, written in Python, is the executable form of sections 2 to 4. Where
this text and the model disagree, the disagreement is a fault in one of them.

1. Data flow
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Capture
     - ``dpd_capture``
     - takes a pair only when both streams are valid, writes pair ``i`` of the fill
       window to address ``i``, hands full windows to the estimator, discards and counts
       pairs while no window is free
   * - Sample stores
     - ``dpd_sample_store``, ``dpd_sram_bank``
     - one store per stream, each with four banks; window 0 is banks 0 and 1, window 1
       is banks 2 and 3 (low and high 512 samples)
   * - Sequencer
     - ``dpd_seq``
     - window and slot schedule, error power, start and stop, status
   * - Basis generator
     - ``dpd_basis``
     - envelope, radial polynomials, the 24 regressor terms and their signs
   * - Lanes
     - ``dpd_mac_lane`` x ``LANES``
     - model output ``y``, error ``e0``, error power products
   * - Projection unit
     - ``dpd_gram``
     - the 4x4 complex sign-data matrix ``A``
   * - Solver
     - ``dpd_dcd``
     - cyclic DCD on the 8x8 real form of ``(A + delta I) h = e``
   * - Tap unit
     - ``dpd_taps``
     - 24 taps in flops, update on read, conversion and streaming
   * - Fabric side
     - ``dpd_ahb``, ``dpd_cdc_*``
     - registers, crossings, tap readback
   * - Wrappers
     - ``dpd_sram_bank``, ``dpd_clkgate``, ``dpd_sync``, ``dpd_rst_sync``
     - SRAM, clock gate, two-flop synchronizer, core reset synchronizer

``LANES`` is 1, 2 or 3 and sets the sample period ``T = 24/LANES + 16`` core cycles.

2. Number formats
-----------------

All arithmetic is on two's-complement integers. A value is written as its integer code;
its real value is the code times the weight of one LSB. The following operators are used
throughout and are the only sources of rounding.

``shift(x, s)``
   ``x * 2**s`` for ``s >= 0``. For ``s < 0`` it is ``floor((x + 2**(-s-1)) / 2**(-s))``,
   round half up, done in hardware as an add and an arithmetic right shift.

``sat(x, N)``
   clamps ``x`` to ``[-(2**(N-1) - 1), 2**(N-1) - 1]``. The negative limit is one above
   the two's-complement minimum so that every saturation is symmetric.

``sgn(x)``
   ``+1`` for ``x >= 0``, ``-1`` otherwise. ``sgn(0) = +1``.

``csgn(z)``
   ``sgn(Re z) + j sgn(Im z)``.

Complex values are pairs of equal-width components (I real, Q imaginary).

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Width
     - LSB weight
     - Range or note
   * - Input sample ``z``, ``d`` (each component)
     - 16
     - 2^-15
     - I in ``tdata[15:0]``, Q in ``tdata[31:16]``
   * - Envelope ``rc = |z|``
     - 16 unsigned
     - 2^-15
     - at most 46,340 (``0x8000_8000``)
   * - Radial variable ``rho = |z|/2`` and its powers
     - 16 (non-negative)
     - 2^-15
     - below 0.71
   * - Radial polynomial ``p_k``
     - 16
     - 2^-15
     -
   * - Regressor term ``phi_k`` (each component)
     - 16
     - 2^-15
     - below 0.59 in magnitude for ``k >= 2``
   * - Tap ``w`` (each component)
     - 24
     - 2^-20
     - range +-8
   * - Tap operand of the lane multiplier
     - 16
     - 2^-12
     - ``sat(shift(w, -8), 16)``
   * - Model output ``y`` (each component)
     - 40
     - 2^-27
     - exact sum, no rounding
   * - Error ``e0`` and residuals ``r``
     - 24
     - 2^-19
     - range +-16
   * - Matrix ``A`` (each component)
     - 21
     - 2^-15
     - exact
   * - Real-form column of ``A + delta I``
     - 22
     - 2^-15
     - exact
   * - Regularization ``delta``, floor
     - 20 unsigned
     - 2^-15
     -
   * - Error power ``P``
     - 32 unsigned
     - 2^-30
     -
   * - Solution ``h`` (each component)
     - 14
     - 2^-13
     - at most 2 x 2^11 codes in magnitude
   * - Streamed tap of order ``k``
     - 24
     - 2^-(19+k)
     - see section 4.4

3. Regressor
------------

3.1 Envelope and radial polynomials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each feedback sample ``z = zi + j zq``:

.. code-block:: text

   P2   = zi*zi + zq*zq                      (32 bits unsigned, at most 2**31)
   rc   = floor(sqrt(P2))                    (16 bits, integer square root)
   rho1 = rc >> 1
   rho2 = P2 >> 17
   rho3 = (rho2 * rho1) >> 15
   rho4 = (rho2 * rho2) >> 15
   rho5 = (rho4 * rho1) >> 15

   p_1 = 32768 (exactly 1, never stored)
   p_2 = rho1 - 4096      p_3 = rho2 - 2048      p_4 = rho3 - 1024
   p_5 = rho4 - 512       p_6 = rho5 - 256

The offsets are ``c_k = 2**-(k+1)``. Each ``p_k`` for ``k >= 2`` is a polynomial in
``|z|`` of degree ``k - 1`` that changes sign at its own envelope (``|z|`` = 0.25, 0.50,
0.63, 0.71 and 0.76 of full scale for ``k`` = 2 to 6). The six polynomials span the same
space as the plain powers ``|z|**(k-1)``, so the model is still a memory polynomial. The
offsets exist because the update of a sign-data algorithm moves every term in the
direction of that term's sign. With plain powers all six terms of a sample share the
sign of ``z``, the six taps of one delay then always receive the same increment, and only
four of the 24 degrees of freedom can adapt. With the offsets the signs of the six terms
differ whenever ``|z|`` lies between the crossing points. Below 0.25 of full scale every
``p_k`` with ``k >= 2`` is negative, so samples that small still move the taps of orders 2
to 6 of one delay together, and the higher orders are learned from the larger samples.

3.2 Terms and signs
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   phi_1 = z
   phi_k = (shift(zi * p_k, -15), shift(zq * p_k, -15))      k = 2..6

   s_1 = +1,  s_k = sgn(p_k)                                 k = 2..6
   c   = conj(csgn(z)) = sgn(zi) - j sgn(zq)

The sign taken for term ``k`` of a sample is ``s_k * csgn(z)``. It equals the sign of
``phi_k`` whenever both components of ``phi_k`` are non-zero, and it is defined from
``p_k`` and ``z`` so that it does not depend on rounding. No saturation is needed:
``|zi * p_k| < 2**15 * 19075``.

The regressor of sample ``n`` is the vector ``u(n)`` of 24 terms ``phi_k(z(n-m))`` with
tap index ``l = 4(k-1) + m`` for ``k = 1..6`` and delay ``m = 0..3``.

4. Adaptation
-------------

A window holds samples ``n = 0..1023``. Each sample is handled in one slot of ``T``
cycles. Samples 0 to 6 only fill the histories (priming slots). Samples 7 to 1023 are
update slots. After slot 1023 one update-only pass applies the last solution, then the
taps are streamed. A window starts with the error history and the pending solution
cleared. The regressor terms, signs and ``G`` values are not cleared, because the priming
slots replace every value that an update slot reads: ``A(n)`` for ``n >= 6`` and the
regressor of slot ``n >= 7`` use samples of the window only. The taps and the error power
``P`` carry over from window to window.

The configuration used by a window (``MU_SHIFT`` and ``FLOOR``, see the interface
description) is sampled when the window starts and held until it ends. The step size is
``mu = 2**-M`` with ``M = MU_SHIFT`` in 0..15.

4.1 Model output and error
~~~~~~~~~~~~~~~~~~~~~~~~~~

In every slot, with the taps ``w`` after the update of that slot (section 4.4):

.. code-block:: text

   v_l   = (sat(shift(Re w_l, -8), 16), sat(shift(Im w_l, -8), 16))
   y     = sum over l of  phi_l * v_l                         (exact complex products)
   e0    = (sat(16 * Re d - shift(Re y, -8), 24),  sat(16 * Im d - shift(Im y, -8), 24))

Each complex product is exact. A lane forms ``(a + jb)(c + jd)`` from three signed
products of a 16-bit operand and a 17-bit sum, ``k1 = c(a + b)``, ``k2 = a(d - c)`` and
``k3 = b(c + d)``, with ``Re = k1 - k3`` and ``Im = k1 + k2``. The sum over the 24
products is exact in any order, so the split over lanes does not change the result.

4.2 Error vector, error power and regularization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The error vector of update slot ``n`` is ``e(n) = [e0(n), e1(n), e2(n), e3(n)]`` with

.. code-block:: text

   decay(x) = x - (x >>> M)  for M >= 1,   0 for M = 0      (each component, arithmetic shift)
   e_j(n)   = decay(e_(j-1)(n-1))                            j = 1..3

and ``e_j(n-1) = 0`` for the first update slot of a window (``n = 7``).

The error power is updated once in every update slot, after ``e0(n)`` is known:

.. code-block:: text

   q   = (sat(shift(Re e0, -4), 16),  sat(shift(Im e0, -4), 16))
   E2  = Re(q)**2 + Im(q)**2
   P   = P + ((E2 - P) >>> 5)                                 (arithmetic shift, floor)

``P`` is 0 after a core reset. Because of the floor in the update, ``P`` does not rise
from 0 while the error power stays below about 2^-25, so for such small errors ``delta``
stays at ``FLOOR`` and the first amplitude stays at its smallest value. The solver of
slot ``n`` uses ``P`` as it stood at the end
of the previous update slot, so neither ``delta`` nor the first amplitude waits for
``e0(n)``:

.. code-block:: text

   delta = max(FLOOR, P >> 12)                                (kappa = 8)

4.3 Projection matrix
~~~~~~~~~~~~~~~~~~~~~

For two samples ``t1`` and ``t2`` of the window:

.. code-block:: text

   S(t1, t2) = sum over k of  s_k(t2) * phi_k(t1)             (exact)
   G(t1, t2) = c(t2) * S(t1, t2)                              c = a - j b, a, b = +-1
             = (a Re S + b Im S) + j (a Im S - b Re S)
   A_ij(n)   = sum over m = 0..3 of  G(n-i-m, n-j-m)          i, j = 0..3

``A(n) = U(n)^T conj(csgn(U(n)))`` with the term signs of section 3.2, and its diagonal
has a non-negative real part. Each slot needs seven new ``G`` values, ``G(n, n-j)`` for
``j = 0..3`` and ``G(n-i, n)`` for ``i = 1..3``. The new row and column of ``A`` are sums of
four ``G`` values each, and ``A_ij(n) = A_(i-1)(j-1)(n-1)`` for the rest. Of the 28 ``G``
values in the new row and column, 22 have both samples in ``n`` to ``n-4`` and are formed
again in every slot. The other six, ``G(n-3, n-5)``, ``G(n-2, n-5)``, ``G(n-3, n-6)`` and
their mirror images ``G(n-5, n-3)``, ``G(n-5, n-2)`` and ``G(n-6, n-3)``, were formed in
one of the two slots before and are kept. ``A(n)`` for ``n < 6`` holds values from before
the window and is never used.

4.4 Solver
~~~~~~~~~~

The solver works on the real form of ``M = A(n) + delta I``. The unknown vector is
``x = [Re h_0..3, Im h_0..3]`` in codes of 2^-13, the residual vector is
``r = [Re e_0..3, Im e_0..3]``, and column ``p`` of the real form is

.. code-block:: text

   p = 0..3 (q = p):      rows 0..3: Re M(., q)      rows 4..7: Im M(., q)
   p = 4..7 (q = p - 4):  rows 0..3: -Im M(., q)     rows 4..7: Re M(., q)

``delta`` is added to ``Re M(q, q)`` only. The diagonal of the real form is
``R_pp = Re A_qq(n) + delta``.

The amplitude is ``alpha = 2**(-2 - a)``. The first amplitude of a slot comes from the
leading-one positions of ``P`` and of ``R_00``, which scale the expected solution
``sqrt(P) / R_00``. Starting one step above that estimate lets the two passes resolve
the solution to the nearest bit and keeps the solver working at every error level:

.. code-block:: text

   LP = floor(log2(P))        (P > 0)
   LR = floor(log2(R_00))     (0 when R_00 = 0)
   a0 = 11                               when P = 0
   a0 = clamp(LR + ((31 - LP) >> 1) - 18, 0, 11)   otherwise

A core reset sets the first amplitude to 11, its value for ``P = 0``, so a solve that
starts before the first slot set-up after a reset works from the smallest amplitude.
Because the sequencer sets up every slot before it starts the solver, the results of a
window do not depend on this value.

Iteration ``i = 0..15`` visits index ``p = ORDER[i mod 8]`` with
``ORDER = 1, 2, 3, 5, 6, 7, 0, 4``:

.. code-block:: text

   a = a0                                      i = 0..7
   a = a0 if any update in i = 0..7, else min(a0 + 1, 11)     i = 8..15

   threshold = shift(R_pp, 1 - a)
   if |r_p| > threshold:
       g     = sgn(r_p)
       x_p   = x_p + g * 2**(11 - a)
       r_j   = sat(r_j - g * shift(col_p[j], 2 - a), 24)      j = 0..7

Rows 0 and 4 hold ``e0(n)``, which the lanes deliver during the first six iterations.
Those iterations never visit index 0 or 4. Their updates to rows 0 and 4 are summed
exactly in 27 bits and added once, ``r_0 = sat(Re e0 + c_0, 24)`` and
``r_4 = sat(Im e0 + c_4, 24)``, before iteration 6. ``x`` starts at 0. The solution is
``h_q = x_q + j x_(q+4)``. The twelve amplitude bits are ``a = 0..11``, that is ``alpha``
from 2^-2 down to 2^-13. The range sits low because the solution of a slot is a small
correction: with the top at 4, the first amplitude was clamped to the smallest value in
nine slots of ten and errors below about ``R_00 / 1024`` were never corrected.

4.5 Tap update and streaming
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The taps start at reset, and on the TAP_INIT command, as the identity predistorter:
``w(1,0) = 2**20`` (1.0), every other tap 0. In slot ``n`` the taps take the solution
``h(n-1)`` of the previous update slot, if there is one, as the lanes read them:

.. code-block:: text

   for tap (k, m), with t_p = n - 1 - m - p:
       D     = sum over p = 0..3 of  s_k(t_p) * c(t_p) * h_p(n-1)       (exact)
       w     = (sat(Re w + shift(Re D, 7 - M), 24),  sat(Im w + shift(Im D, 7 - M), 24))

where ``c(t) * h = (a Re h + b Im h) + j (a Im h - b Re h)``. This is
``w(n) = w(n-1) + mu conj(csgn(U(n-1))) h(n-1)``. The update-only pass after slot 1023
applies ``h(1023)`` in the same way with ``n = 1024``.

The stream carries each tap converted to plain powers, ``sum over k of v_k z |z|**(k-1)``.
Because ``phi_k = z (|z|**(k-1) 2**-(k-1) - c_k)``:

.. code-block:: text

   order 1:      v(1, m) = sat(w(1, m) - sum over k = 2..6 of shift(w(k, m), -(k+1)), 24)
                 LSB 2^-20
   order k >= 2: v(k, m) = w(k, m)          LSB 2^-(19+k)

Beat ``b = 0..23`` carries tap ``l = b`` (``l = 4(k-1) + m``), I in ``tdata[23:0]`` and Q
in ``tdata[47:24]``. The AHB readback returns the unconverted ``w``.

The tap unit forms each order-1 value one term a cycle in the adder of its update stage,
which is idle while the taps stream. The beats leave through a register slice (a skid
buffer of two words), so ``m_tap_tready`` reaches only the slice's output register and
its skid flag, never the beat logic. With ``m_tap_tready`` held high, beat 0 is accepted
9 cycles after the stream starts, beats 0 to 3 follow one another 6 cycles apart, and
beats 4 to 23 come in consecutive cycles, so the 24th beat is accepted 47 cycles after
the stream starts. ``stream_done`` follows the acceptance of the 24th beat at the port. The unit relies on the sequencer to start a stream only when no
stream is in progress and when no tap update or TAP_INIT is still to be written, and to
apply no update or TAP_INIT until ``stream_done``.

4.6 Adaptation hold
~~~~~~~~~~~~~~~~~~~

Release 1.3 added a hold request, ``CMD`` bit 3 ``HOLD`` to set it and bit 4 ``RELEASE``
to clear it (``RELEASE`` wins in one write), read as ``STATUS`` bit 4. The request is
configuration. It lives in a fabric flag that ``hresetn`` clears and that every ``CMD``
write ending OKAY loads, including one whose message is not sent because the core went
into reset in its data phase. ``STATUS`` bit 4 reads the flag's next value, so a read
right behind the write sees it. Every message carries the flag beside ``MU_SHIFT`` and
``FLOOR`` in its held word, the core copies it when it takes the message, and the
sequencer samples the copy when a window starts, as it samples ``MU_SHIFT``.

A window that starts with the hold sampled keeps ``sign_apply`` of the tap unit low, so
none of its slots and not its update-only pass change a tap: ``w(n) = w(n-1)``. Every
other step of the window runs as in sections 4.1 to 4.5, including the solver, ``P``
and the stream, which carries the unchanged taps. ``TAP_INIT`` is not held.

Both copies are cleared by the core reset. Release 1.3 built them without a reset, which
gives the same behaviour: the fabric sends its whole configuration after either reset,
and a window can start only after a ``START`` that comes in a later message, so each copy
is loaded before it is read. Every flop of the hold is on a scan chain.

5. Schedule
-----------

.. list-table:: One slot at ``LANES = 2`` (``T = 28``)
   :header-rows: 1

   * - Cycles
     - Work
   * - 0 to 12
     - the tap unit forms the increment of group ``c`` in cycle ``c`` and updates taps
       ``l = 2c`` and ``2c + 1`` with ``h(n-1)`` in cycle ``c + 1``, which also loads them
       as lane operands; the lanes multiply with ``phi_l(n)``
   * - 12 to 27
     - 16 solver iterations on ``A(n)``, ``delta`` and ``e(n)``; ``e0(n)`` is ready before
       iteration 6; the lanes square ``e0(n)`` for ``P``
   * - whole slot
     - the basis generator and projection unit form the terms and ``A`` of the next
       samples, the sample stores read ahead

The lane pipeline is a pre-add stage, a multiply stage, one accumulate and one error
stage, so ``e0(n)`` is registered four cycles after the last operand load (cycle 16 at
two lanes) and joins rows 0 and 4 of the residual in iteration 5. The solver visits the
six residuals of ``e1..e3`` first for that reason. The regressor and ``A`` of sample
``n+1`` are complete before slot ``n`` ends, because the basis generator and the
projection unit need nothing from the adaptation loop.

The projection unit forms the 22 ``G`` values of section 4.3 one a cycle after each
``advance`` and has the staged row and column complete 24 cycles after it, so two
advances must be at least 24 cycles apart. The slot is at least that long at every lane
count (``T = 24`` at ``LANES = 3``). An assertion in the unit fails on an advance that
comes while its jobs are still running.

A window takes 1,024 slots, the update-only pass of ``24/LANES`` cycles and the pipeline
fill, so the window time is ``1024 T`` plus a fixed overhead. The specification allows
at most 328 cycles of overhead, measured from the acceptance of the window's last pair
to the cycle in which ``m_tap_tvalid`` of that window's first beat rises, when the
estimator is idle. The stream starts
``24/LANES`` cycles into the update-only pass, and its first beat follows 9 cycles later
because the order-1 values are formed one term a cycle and the port's register slice
adds one (section 4.5). At ``LANES = 1`` the overhead is therefore 104 cycles, a window
time of 41,064 cycles, which takes 328.5 us at 125 MHz and 348.0 us at 118 MHz. The next window's
first slot starts only after the 24th beat has been accepted.

6. Resets and crossings
-----------------------

Both resets are asserted asynchronously. ``rst_n`` is released through a two-flop
synchronizer in the core domain, which ``test_mode`` bypasses. ``hresetn`` is released
synchronously to ``hclk`` by the fabric, as AHB requires, so the AHB slave uses it
directly and an access in the first cycle after it rises is taken.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - capture, the stores' control, the estimator and the taps return to reset;
       ``s_fwd_tready``, ``s_fb_tready`` and ``m_tap_tvalid`` are low; the fabric
       registers keep their values; a read that needs the core ends with an ERROR
       response while the core is in reset; once the core is back, the fabric sends its
       whole configuration again
   * - ``hresetn`` alone
     - registers return to their defaults and the fabric sends them to the core once
       it is out of reset; ``WINDOWS``, ``DROPS``, ``ERRPOW`` and the taps are core
       state and are kept; the core keeps running with its last copy until that message
       arrives, so a window in progress finishes with the old values
   * - both
     - everything returns to reset; the core starts with the register defaults

Each reset must stay asserted for at least 8 ``hclk`` cycles (106.7 ns), which is also
more than 12 ``clk`` cycles. That covers the two synchronizer stages of each side and a
handshake in flight in either direction.

6.1 Crossing protocol
~~~~~~~~~~~~~~~~~~~~~

Two channels cross between the domains, each a toggle request and a toggle
acknowledge over a held word:

* the message channel from ``hclk`` to ``clk`` carries configuration and commands;
* the read channel from ``hclk`` to ``clk`` carries a read request, and its
  acknowledge from ``clk`` to ``hclk`` comes with a held 48-bit response word.

Each domain publishes an ``active`` flag, a flop that its own reset clears. Leaving
reset, a domain waits four cycles so that its synchronizers hold valid copies of the
other side's toggles, copies each remote toggle into its own toggle without acting on
it, and sets ``active`` one cycle later. The other side sees ``active`` through a
two-flop synchronizer and every toggle through a three-flop synchronizer. The extra
stage on the toggles means that the toggle change caused by a reset is never seen before
the reset itself, whatever the synchronizers resolve. A receiver is armed only after it
has seen the sender's ``active`` high for two cycles. While it is not armed it copies
the synchronized toggle into its last-seen register without acting. A sender issues a
request only while the receiver is seen active and armed, and the fabric issues its first
request no earlier than three ``hclk`` cycles after setting its own ``active``, so that a
core synchronizer that resolves a cycle late has armed before the request arrives.
``RUNNING`` and ``STOPPED`` cross as one two-bit code from a core flop pair, so the
fabric never sees both or neither. A side that sees the other
side leave ``active`` drops what it was waiting for: a pending read ends with an ERROR
response, and a pending message is replaced by the full configuration once the core is
back. The held words have no reset and change only when a request is issued.

Every crossing data path is bounded by ``set_max_delay -ignore_clock_latency`` of 8.0 ns
and is not checked for hold, because the held word is stable for at least two receiver
cycles before the synchronized toggle reaches the receiver.

7. Physical plan
----------------

See the integration notes for the outline, pins and power grid as built. The plan is:
forward banks in a row along the north core edge in R0 with their pins facing south,
feedback banks along the south edge mirrored (MX), split into two pairs by a gateway of
at least 120 um, capture at the west end next to the stream pins, basis generator and
projection unit west of the lanes, the solver east of them, and the tap unit at the east
edge next to the tap port. Clocks, resets, AHB-Lite and scan enter in the south gateway.
The outline is a 1.6:1 rectangle sized for 52% utilization at the floorplan.

The floorplan stage sizes the core from the synthesized netlist. The standard cells
(579,648 um2), the growth of 6,691 flops to their scan versions (97,056 um2), the 408
spare cells (6,477 um2) and the eight SRAMs (637,759 um2) fill 1,320,941 um2. At 52% that
asks for a core of 2,540,270 um2, which at 1.6:1 and on the row and site grid is
2014.08 x 1258.74 um. The south strip needs four banks of 416.64 um, a 20 um halo on
each side of each pair and the 120 um gateway, 1,906.56 um in all, so 107.52 um are left
for the gateway to grow to 227.52 um. The north strip needs 1,786.56 um. Between the
strips the band is 836.06 um high. Each edge keeps the pin order of release 1.1
(``flow/pin_plan.txt``), with each pin at its share of its band.

Release 2.0 keeps this outline. Its netlist has 591,182 um2 of standard cells and 6,820
flops, whose scan versions add 98,948 um2, so with the spares and the SRAMs it asks for
1,334,367 um2. The floorplan check reads 52.38% of the core at the floorplan (run R25),
within its band of 51.5 to 52.5%. At 52% the netlist would ask for a core of 2026.08 x
1266.30 um. The feedback stream's ``tvalid`` and ``tready`` moved next to the forward pair
(design review DR-26), and no other pin moved.

Spare cells for metal-only changes are placed in 34 clusters after global placement, 18
on a grid over the band and 16 along the sequencer, the AHB-Lite register file and the
tap unit, which most control changes touch. Each cluster has two flops, a multiplexer,
four gates, an inverter, a buffer and three tie cells that hold every input low.

8. Size and lane count
----------------------

The lane count was set after the first synthesis. The design at two lanes came to
47,705 synthesized cells and at three to 56,033, both well above the 32,000 placed cells
of the plan, so ``LANES = 1`` comes nearest and is the value built. A sample then takes
``T = 40`` core cycles and a window about 41,000.

The planned size is corrected here to what the RTL of release 1.1 gives: about 32,700
synthesized and 39,900 placed cells at ``LANES = 1``. The table gives the plan, the
synthesized cells of release 1.0.1, the synthesized cells of release 1.1, which release
1.2 keeps, and the placed cells of both releases, by unit. Cells are synthesized at the
slow corner with the graded library (before scan, clock tree and repair), and placed
cells are those of the finished layouts of runs R17 (release 1.1) and R19 (release 1.2).
Scan adds no cells, because each flop is swapped for its scan version in place. The
layout rows are the cells that placement, the clock tree and repair add outside the units.

.. list-table:: Cells by unit at ``LANES = 1``
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized, 1.0.1
     - Synthesized
     - Placed, 1.1
     - Placed, 1.2
     - Flops
     - What sets the cost
   * - Solver (``dpd_dcd``)
     - 3,500
     - 9,589
     - 7,519
     - 7,098
     - 7,081
     - 824
     - one iteration a cycle: eight saturating 24-bit residual updates and the column shift to the step scale; the held registers are clock gated (DR-20, DR-21)
   * - Tap unit (``dpd_taps``)
     - 3,500
     - 7,666
     - 4,540
     - 4,288
     - 4,278
     - 1,442
     - 1,152 tap flops on 24 clock gates and one increment datapath; the order-1 conversion of the stream is formed one term a cycle (DR-17), and part of the tap select now sits in the estimator glue
   * - Lane (``dpd_mac_lane``), one
     - 6,000
     - 7,128
     - 5,812
     - 5,545
     - 5,533
     - 348
     - three 16x17 products behind a pre-add stage and the complex accumulator, each stage clock gated (DR-18)
   * - Projection unit (``dpd_gram``)
     - 2,000
     - 4,652
     - 4,290
     - 4,133
     - 4,094
     - 1,259
     - ``A`` held stable for the slot (672 flops), six kept ``G`` values and 22 ``G`` jobs a slot (DR-19)
   * - Basis generator (``dpd_basis``)
     - 4,500
     - 3,815
     - 3,706
     - 3,607
     - 3,616
     - 1,431
     - envelope, radial polynomials and the delay line of terms and signs
   * - Sequencer (``dpd_seq``) and estimator glue
     - 800
     - 2,382
     - 3,171
     - 2,923
     - 2,920
     - 301
     - slot schedule, error power, the lane and solver operand selects and the tap select; the load groups are clock gated (DR-19)
   * - Sample stores and bank wrappers
     - 1,000
     - 1,954
     - 1,953
     - 1,705
     - 1,708
     - 698
     - registered address, data and control at each of eight macros
   * - Capture
     - 1,000
     - 490
     - 454
     - 443
     - 442
     - 127
     - window states and the 32-bit drop count
   * - Fabric side and crossings
     - 800
     - 988
     - 980
     - 903
     - 905
     - 261
     - registers, held crossing words and their synchronizers
   * - Top level
     -
     - 242
     - 269
     - 194
     - 189
     - 0
     - glue between the units
   * - Layout: repair buffers
     -
     -
     -
     - 4,586
     - 4,630
     -
     - the fanout limit of 8 on switching nets and the slew limit on wires across a 2 mm core
   * - Layout: static net trees
     -
     -
     -
     - 1,484
     - 1,484
     -
     - planned fanout-8 trees of the smallest buffers by span on scan enable and both resets, the least that the fanout limit allows
   * - Layout: clock tree
     -
     -
     -
     - 1,708
     - 1,698
     -
     - the designed trunk, leaf clusters of at most 8 driven from buf_4, and the trees below 90 clock gates
   * - Layout: hold cells
     -
     -
     -
     - 497
     - 615
     -
     - mostly at SRAM inputs, where the fast corner asks about 0.3 ns of hold
   * - Layout: tie cells
     -
     -
     -
     - 547
     - 534
     -
     - reset pins of flops without a reset and SRAM test and mask pins, in groups of at most 8 within 200 um
   * - Layout: port buffers and others
     -
     -
     -
     - 214
     - 201
     -
     - one buffer on each signal port, antenna diodes and a scan lockup latch
   * - Layout: spare cells
     -
     -
     -
     -
     - 408
     - 68
     - 34 clusters of nine spare gates and three tie cells for metal-only changes (section 7)
   * - Total
     - 32,000
     - 38,908
     - 32,694
     - 39,875
     - 40,336
     - 6,691, and 68 spare
     -

The eight SRAMs come on top of these counts. Release 1.0.1 placed 47,400 cells (run R14).
Release 1.2 places 461 cells more than release 1.1 from the same netlist: the 408 spare
cells and 118 more hold cells for its 65 ps hold margin, less 65 cells that the smaller
outline saves in the units, ties, clock tree and port buffers.
Release 1.1 takes 6,214 synthesized and 7,525 placed cells out of it with the same
function, ports and outline. The redesigned units and their checks are rows DR-17 to
DR-21 of the design review, and runs R15 to R17 record the attempts. The solver, tap unit and
projection unit remain above their budgets, because the requirements fix one solver
iteration a cycle, 24 taps held in flops and the full-rate matrix, and the layout still
adds 22% to the synthesized count for the fanout and slew limits of the grade.

9. RTL freeze
-------------

The RTL was frozen at commit c13a24d, with ``LANES = 1``. The first full sign-off runs
found no fault in it, and every change up to release 1.0.1 was to constraints, the layout
flow and the testbench. Release 1.1 changed the solver, tap unit, lane, projection unit
and sequencer for area and power (section 8), with the same function and ports. Release
1.1 kept the outline that release 1.0's netlist gave, so its smaller netlist filled only
49.2% of the core. Release 1.2 lays the release 1.1 netlist out, with spare cells, on the
outline that 52% starting utilization gives at 1.6:1 (section 7), which is now fixed:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 2034.24
     - 1281.42
     - 2,606,716
   * - Core
     - 2014.08
     - 1258.74
     - 2,535,203

Release 1.0 to 1.1 used a die of 2088.48 x 1315.44 um and a core of 2068.32 x 1292.76 um.

After the freeze an RTL change needs a reason from a report, a review or a failing test,
and the floorplan keeps this outline whatever the synthesized area. Release 2.0 wrote the
adaptation hold of release 1.3 into the RTL, added the tap stream's register slice
(design review DR-27) and, for the 125 MHz grade, registers a dropped pair before the
``DROPS`` counter adds it (run R23).

10. Four-memory derivative
--------------------------

``dpd_est_m4`` is a derivative of release 2.0 for a chip that takes fewer, larger
memories. It has the same function, ports, registers, schedule and 125 MHz grade, and its
top module is ``dpd_est``. Only the sample store and the bank wrapper differ (``rtl/m4``):
each stream has two ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` banks, and window ``w`` is bank
``w``. The design description ``design_m4.json`` names the files, and ``make VARIANT=m4``
builds the derivative in ``build/m4``.

The 1024x32 macro's clock to ``A_DOUT`` is 7.25 ns at slow in the kit's Liberty, about
7.98 ns under the late derate, which is more than a cycle leaves. The read therefore
takes two cycles, and the store keeps 2.0's timing at its read port by giving the macro
the cycle of 2.0's bank output register:

.. list-table:: A read issued in cycle ``t``
   :header-rows: 1

   * - Edge
     - Release 2.0
     - ``dpd_est_m4``
   * - ``t+1``
     - the bank registers address and controls
     - the bank registers address and controls
   * - ``t+2``
     - the macro is read
     - the macro is read
   * - ``t+3``
     - the bank's output register takes ``A_DOUT``
     - nothing (``A_DOUT`` settles)
   * - ``t+4``
     - the store's read register takes the selected bank
     - the store's read register takes ``A_DOUT`` of the selected bank

The read data appear four cycles after ``rd_en`` in both, so the sequencer and the
window time (41,064 cycles) are those of 2.0. The path from a macro's clock to the 64
read registers of the two stores is a multicycle path of two cycles for setup, with
hold checked at the access edge.

This holds only while no bank is read or written in the cycle after its read, because
``A_DOUT`` changes at every read or write-through (the kit's behavioural model and
datasheet), and the timer, whose Liberty arc has no condition, cannot see a second
access. The rule holds in the design for two reasons. The sequencer reads a stream at
most once in five cycles (a feedback read waits for its word, and a forward read comes
once a slot). Capture writes only the window that it fills, and the estimator reads only
a window that capture has handed over. The store asserts the rule in every simulation,
and a formal proof covers the store's bank enables with capture and the sequencer
driving them. A change that reads or writes a bank in the cycle after its read breaks
the exception.

The outline is sized as in section 7. The derivative's netlist has 565,663 um2 of
standard cells and 6,378 flops, whose scan versions add 92,455 um2. With 384 spare cells
(6,096 um2) and the four SRAMs (560,731 um2) it fills 1,224,945 um2, which at 52% and
1.6:1 gives a core of 1941.60 x 1213.38 um and a die of 1961.76 x 1236.06 um
(2,424,853 um2, 7.0% less than 2.0). The two forward banks sit side by side at the west
end of the north edge (R0) and the two feedback banks at the west end of the south edge
(MX), 40 um apart within a pair. The band between the pairs is 500.46 um high and holds
capture, the basis generator and part of the projection unit. The lanes, the solver and
the tap unit sit in the macro-free east half, with the tap unit at the east edge. The
gateway starts at the feedback pair's halo and is 227.52 um wide, as in 2.0. Each edge
keeps 2.0's pin order, with every pin at its share of its new range, so the four
capture handshake pins stay together. The spare plan keeps the cell kinds, with 32
clusters (16 on an 8 by 2 grid over the band) for a die about 7% smaller.
