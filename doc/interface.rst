dpd_est interface
=================

This is what you see at the ports of ``dpd_est`` and in its registers. The arithmetic
behind the taps is in the specification. The four-memory derivative ``dpd_est_m4`` has the
same ports, registers, timing at the ports and behaviour, cycle for cycle, so all of this
document holds for it too.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 125 MHz (118 MHz in the slower grade)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``s_fwd_tdata``
     - in
     - 32
     - ``clk``
     - forward reference ``d``, I in [15:0], Q in [31:16]
   * - ``s_fwd_tvalid``, ``s_fwd_tready``
     - in, out
     - 1, 1
     - ``clk``
     - handshake of the forward stream
   * - ``s_fb_tdata``
     - in
     - 32
     - ``clk``
     - gain-normalized feedback ``z``, same format
   * - ``s_fb_tvalid``, ``s_fb_tready``
     - in, out
     - 1, 1
     - ``clk``
     - handshake of the feedback stream
   * - ``m_tap_tdata``
     - out
     - 48
     - ``clk``
     - one tap a beat, I in [23:0], Q in [47:24]
   * - ``m_tap_tvalid``, ``m_tap_tlast``, ``m_tap_tready``
     - out, out, in
     - 1, 1, 1
     - ``clk``
     - tap stream handshake, ``tlast`` on the 24th beat
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 75 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     -
     - fabric reset, active low, asserted asynchronously, released on ``hclk``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 8, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode; 1 bypasses the core reset synchronizer for test
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     -
     - six scan chains, stitched in layout; ``scan_out`` is 0 in the RTL

``clk`` runs at 118 to 125 MHz and ``hclk`` at 75 MHz; the crossings are specified for
these clocks only. Every output leaves a flop except ``s_fwd_tready`` and ``s_fb_tready``.
After reset every output is 0 except ``hreadyout``, which is 1.

Capture streams
---------------

The block takes a pair only when ``s_fwd_tvalid`` and ``s_fb_tvalid`` are both high in
the same cycle. Both ``tready`` outputs equal ``ready and s_fwd_tvalid and s_fb_tvalid``,
where ``ready`` is a registered flag that is high whenever the core is out of reset. A
transfer therefore always moves one forward and one feedback sample together, and a
stream whose partner is not valid waits. ``ready`` is low during a core reset and in the
first cycle after the core reset synchronizer releases it.

While estimation runs, pairs are written to the fill window, pair ``i`` of a window to
address ``i``. When the 1,024th pair of a window has been written, the window is full and
is handed to the estimator, and the next pair starts the other window if it is free.
While no window is free, pairs are taken and discarded, and each discarded pair
increments the ``DROPS`` count one cycle after it was taken. While estimation is stopped, pairs are taken and
discarded without counting. A START command abandons a partly filled window and frees
full windows that the estimator has not taken yet, so every window processed after a
START holds pairs taken after it. The first pair taken in or after the cycle in which
START takes effect in the core starts a new window at address 0.

Tap stream
----------

After the last update of a window, the tap unit converts the taps to plain powers and
sends 24 beats, tap 0 first. The tap index is ``l = 4(k-1) + m`` for order ``k`` (1 to 6)
and delay ``m`` (0 to 3). ``m_tap_tdata``, ``m_tap_tlast`` and ``m_tap_tvalid`` are held
until the beat is accepted. A beat for order ``k`` carries its value in units of
2^-(19+k) for ``k >= 2`` and 2^-20 for ``k = 1``. With ``m_tap_tready`` high, beats 0 to
3 come 6 cycles apart, because the block forms each order-1 value one term a cycle, and
beats 4 to 23 follow in consecutive cycles, so the 24th beat comes 38 core cycles after
the first. The tap outputs come from a register slice, and ``m_tap_tready`` goes into that
slice's registers only, so the stream adds no logic behind your ``m_tap_tready`` beyond
one flop level (integration notes, section Port timing budgets).

.. list-table:: Stream format
   :header-rows: 1

   * - Beat
     - Tap
     - LSB weight
   * - 0 to 3
     - order 1, delays 0 to 3
     - 2^-20
   * - 4 to 7
     - order 2
     - 2^-21
   * - 8 to 11
     - order 3
     - 2^-22
   * - 12 to 15
     - order 4
     - 2^-23
   * - 16 to 19
     - order 5
     - 2^-24
   * - 20 to 23
     - order 6
     - 2^-25

The next window's first slot does not start before the 24th beat has been accepted, so
``m_tap_tready`` held low stalls the estimator after the current window.

AHB-Lite slave
--------------

The slave takes word accesses only (``hsize`` = 2, ``haddr[1:0]`` = 0). A transfer is
taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. An access of another size, an
unaligned address or an address outside the map ends with a two-cycle ERROR response. A
write to a read-only register is ignored and ends OKAY. A read that needs the core waits,
with ``hreadyout`` low, until the core answers: 5 to 8 wait states for ``WINDOWS``,
``DROPS`` and ``ERRPOW`` and 7 to 9 for ``TAP_I``, the most when a synchronizer of the
round trip resolves late. A write to ``CTRL``, ``FLOOR`` or ``CMD`` waits while an earlier
message to the core is still in flight. While ``CORE_RESET`` is 1, a write to ``CTRL`` or
``FLOOR`` only updates the register, whose value reaches the core when it is back, and a
write to ``CMD`` ends with ERROR and is lost. Other accesses complete with no wait state.
``hresetn`` is used directly, so an access in the first cycle after it rises is taken.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4450_4401
     - [31:8] block identifier 0x445044, [7:0] the number of lanes (1 in this build)
   * - 0x04
     - ``CTRL``
     - RW
     - 0x0000_0004
     - [3:0] ``MU_SHIFT``, step size ``mu = 2**-MU_SHIFT``; other bits read 0
   * - 0x08
     - ``FLOOR``
     - RW
     - 0x0000_0400
     - [19:0] regularization floor in units of 2^-15; other bits read 0
   * - 0x0C
     - ``CMD``
     - WO
     - 0
     - write 1 to bit 0 ``START``, bit 1 ``STOP``, bit 2 ``TAP_INIT``, bit 3 ``HOLD``,
       bit 4 ``RELEASE``; reads 0
   * - 0x10
     - ``STATUS``
     - RO
     - see below
     - [0] ``RUNNING``, [1] ``STOPPED``, [2] ``CORE_RESET``, [3] ``BUSY``, [4] ``HOLD``
   * - 0x14
     - ``WINDOWS``
     - RO, core
     - 0 on ``rst_n``
     - number of windows whose taps were streamed, wraps at 2^32
   * - 0x18
     - ``DROPS``
     - RO, core
     - 0 on ``rst_n``
     - number of pairs discarded while running, wraps at 2^32
   * - 0x1C
     - ``ERRPOW``
     - RO, core
     - 0 on ``rst_n``
     - tracked error power ``P`` in units of 2^-30
   * - 0x20
     - ``TAP_SEL``
     - RW
     - 0
     - [4:0] tap index for readback
   * - 0x24
     - ``TAP_I``
     - RO, core
     - none
     - captures tap ``TAP_SEL`` (48 bits) in the core and returns its I part,
       sign-extended; 0 for an index above 23; after reset tap 0 reads 0x0010_0000
   * - 0x28
     - ``TAP_Q``
     - RO
     - 0
     - Q part of the word captured by the last ``TAP_I`` read, sign-extended; an index
       above 23 captures 0; a ``TAP_I`` read that ends with ERROR captures nothing

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``RUNNING``
     - the core is running (after START, until the window in progress at STOP is
       streamed)
   * - 1
     - ``STOPPED``
     - the core is stopped, the last window's taps have been streamed, and the taps do
       not change
   * - 2
     - ``CORE_RESET``
     - the core is in reset as seen from the fabric; reads marked "core" end with ERROR
   * - 3
     - ``BUSY``
     - a message to the core is in flight
   * - 4
     - ``HOLD``
     - the hold request as the fabric holds it; reads also while ``CORE_RESET`` is 1

``RUNNING`` and ``STOPPED`` come from the core as one coded pair through synchronizers, so
they follow a command by a few cycles and never read 1 together. ``CORE_RESET`` stays 1
from a reset of either domain until the core is seen active and the whole configuration
has been delivered to it. Counting the first ``hclk`` cycle in which an access is taken
after ``hresetn`` rises as cycle 1, the first ``STATUS`` read to return it as 0 has its
address phase in cycle 15 to 18 when the core is out of reset, and in cycle 15 to 20 when
``rst_n`` rises no later than ``hresetn``. While it is 1, ``BUSY``, ``RUNNING`` and
``STOPPED`` read 0, so after reset ``STATUS`` reads 0x4 and then 0x2. A core read or a
``CMD`` write in that time ends with ERROR, while every other access, including one in the
first cycle after ``hresetn`` rises, is taken.

Commands
--------

``START`` makes the core capture and estimate. ``STOP`` makes it discard new pairs without
counting them, finish the window in progress, including its update-only pass and its
stream, and then stop. A partly filled window and a full window that the estimator has not
taken yet are not processed. A write of 0 to ``CMD`` still sends a message, which carries
the configuration only. ``TAP_INIT`` returns the taps to the identity predistorter and
leaves ``ERRPOW`` as it is. One write to ``CMD`` is one message to the core. Commands
written together in one word take effect on consecutive core cycles in the order
``TAP_INIT``, ``STOP``, ``START``. With ``STOP`` and ``START`` together, an idle core
(stopped, or running with no window in the estimator) starts again, and a core in a window
finishes the window and stops, because ``START`` arrives while it is still running and is
ignored.

A message reaches the core through three synchronizer stages, one of which can resolve a
cycle late, and the command order adds up to two more cycles. Count ``clk`` rising edges
from the ``hclk`` edge that ends the data phase of the ``CMD`` write. After a STOP, a pair
that arrives while no window is free is still counted in ``DROPS`` if it is taken at edge
1 to 3, may be counted at edge 4 to 7, and is not counted later. START takes effect at
edge 6 to 9: the first pair taken from then on begins the new window, and pairs taken
before it are discarded without counting.

Adaptation hold
---------------

``HOLD`` and ``RELEASE`` exist from release 1.3 on. ``ID`` is unchanged, so software
finds the hold by writing ``HOLD`` and reading ``STATUS`` bit 4 back (release 1.2 reads
it as 0).

While the hold is on, the core captures, estimates and streams every window as before,
but no window changes a tap. The model output, the error, ``ERRPOW``, the diagonal
loading, ``WINDOWS``, ``DROPS`` and the tap stream go on, and the stream carries the
unchanged taps. You can use it to keep the predistorter fixed while you watch ``ERRPOW``
across a bias or gain step of the amplifier. ``STOP`` is no substitute, because it also
stops capture and error tracking.

The request is a fabric flag. ``HOLD`` sets it and ``RELEASE`` clears it, and with both
in one write it ends cleared. A ``CMD`` write with neither bit leaves it as it is. The flag
travels to the core as configuration, with ``MU_SHIFT`` and ``FLOOR`` in every message,
and the core samples it when a window starts. A window that starts with the hold sampled
applies none of its 1,024 updates and no update-only pass. ``TAP_INIT`` is not held: it
returns the taps to the identity predistorter whatever the flag.

.. list-table:: When the request takes effect
   :header-rows: 1

   * - Case
     - Outcome
   * - ``HOLD`` written while stopped, ``START`` later
     - every window from the first is held
   * - ``HOLD`` and ``START`` in one write
     - the first window that the ``START`` begins is held
   * - ``HOLD`` or ``RELEASE`` written during a window
     - the window in progress keeps its setting; the next window that starts after the
       message has reached the core takes the new one
   * - ``STATUS`` read right behind a ``HOLD`` or ``RELEASE`` write
     - bit 4 returns the new value, as ``CTRL`` does
   * - ``CMD`` write that ends with ERROR (``CORE_RESET`` is 1)
     - the flag does not change
   * - ``CMD`` write that ends OKAY while the core goes into reset in its data phase
     - the flag is loaded although no message is sent, and the configuration sent after
       the core is back carries it
   * - ``rst_n`` alone
     - the flag keeps its value and reaches the core again with the configuration
   * - ``hresetn`` alone or both resets
     - the flag returns to 0 and the core receives it with the defaults

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``CTRL`` or ``FLOOR`` written during a window
     - the core receives the value at once but samples its configuration only when a
       window starts, so the window in progress keeps the old values
   * - ``START`` while running
     - ignored
   * - ``STOP`` while stopped
     - ignored
   * - ``TAP_INIT`` while running
     - ignored; the taps change only while the core is stopped
   * - core read while ``BUSY`` is 1
     - may see the core as it was before the message; read after ``BUSY`` is 0 to see
       its effect
   * - ``TAP_I`` read during a tap update
     - returns the tap as it stands in the cycle the core takes the request; I and Q
       always come from one 48-bit word that the block held
   * - ``TAP_I`` reads of all 24 taps while running
     - each word is consistent, but the set mixes updates; a set is consistent only
       while ``STOPPED`` is 1
   * - ``TAP_I`` read during the tap stream
     - returns the unconverted tap; the stream is not disturbed
   * - capture filling one window while the estimator reads the other
     - never collide: a window is owned by the capture until it is full and by the
       estimator until its update-only pass starts, ``24/LANES + 8`` cycles before the
       first beat of its stream, when the estimator frees it
   * - both windows busy when a pair arrives
     - the pair is discarded and counted in ``DROPS``
   * - ``rst_n`` during a message or read
     - the message is lost and the full configuration is sent again after the core is
       back; a pending read ends with ERROR
   * - ``hresetn`` during a message or read
     - the core discards a half-received message; nothing is replayed; the core keeps
       its last configuration until the fabric sends its defaults
   * - two masters' accesses
     - not applicable; the slave serves one AHB-Lite master

Figures
-------

The throughput is ``T = 24/LANES + 16`` core cycles a sample, 40 in this build of one
lane. The window time, from the acceptance of the window's 1,024th pair to the cycle in
which ``m_tap_tvalid`` of its first beat rises, with the estimator idle, is at most
``1024 T + 328`` cycles (41,288 at one lane, 29,000 at two). Release 2.0 takes 41,064
cycles, 328.5 us at 125 MHz. For a window that filled while the estimator was busy, the
same bound counts from the acceptance of the 24th beat of the stream before.
