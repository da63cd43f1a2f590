bluestem-pcc specification
==========================

bluestem-pcc removes the echo of the terminal's own carrier from the received
composite, so that the far-end carrier can be demodulated on the same
frequency. The received signal arrives on two converter lanes (I and Q), each
on its own forwarded clock. After capture, deskew and resampling to two samples
per symbol, an adaptive FIR builds a replica of the own carrier from the
transmit reference, and the replica is subtracted. The residual drives the
far-end path: an equalizer, a carrier phase loop and a 16APSK slicer, whose
soft decisions leave on the east edge. The decisions are remodulated and
subtracted from the residual once more, so that the replica adapts on a
residual that is nearly free of the far-end signal.

The block is one flat level, ``bluestem_pcc``, in IHP SG13G2. Ports and
registers are specified in the interface description. This document specifies
the function to the bit, the schedule, the clocks and resets, and the physical
plan.

Notation
--------

All data are two's complement integers. ``sat_N(x)`` clamps ``x`` to
``[-2^(N-1), 2^(N-1)-1]``. ``x >>> k`` is an arithmetic shift right, which
rounds towards minus infinity. Complex values are written as pairs
``(re, im)``, and a complex product is computed exactly before any shift:
``(a, b)(c, d) = (ac - bd, ad + bc)``. ``conj((a, b)) = (a, -b)``. A shift or
saturation applied to a complex value applies to each part.
``rnd(x, k)`` is ``(x + 2^(k-1)) >>> k`` for ``k > 0`` and ``x`` for
``k = 0``. Every adaptation step uses it, because a floor shift of a small
gradient gives only 0 or -1 and would walk a tap or the integrator one way.

Constellation
-------------

The transmit reference and the far-end signal both use 16APSK with a ring
ratio of 2.7. The point of symbol index ``s`` is ``P[s]``, 8-bit signed:

===== =========== ===== ===========
index point       index point
===== =========== ===== ===========
0     (28, 28)    8     (-76, 76)
1     (-28, 28)   9     (-104, 28)
2     (-28, -28)  10    (-104, -28)
3     (28, -28)   11    (-76, -76)
4     (104, 28)   12    (-28, -104)
5     (76, 76)    13    (28, -104)
6     (28, 104)   14    (76, -76)
7     (-28, 104)  15    (104, -28)
===== =========== ===== ===========

Indices 0 to 3 are the inner ring at 45, 135, 225 and 315 degrees, radius 40.
Indices 4 to 15 are the outer ring at 15 + 30(s - 4) degrees, radius 108.

Phase table
-----------

A phase is 16 bits unsigned, a full turn being 65536. ``CS(theta)`` is the
pair ``(c, s)`` with ``c = round(511 cos(2 pi i / 256))`` and
``s = round(511 sin(2 pi i / 256))``, where ``i`` is ``theta[15:8]``. Rounding
is to the nearest integer. No entry lies on a half.

Data flow
---------

==================== ============================ ===========================
unit                 module                       clock
==================== ============================ ===========================
lane capture (I, Q)  ``pcc_lane_rx``              own lane clock; read side
                                                  on clk_core
deskew               ``pcc_deskew``               clk_core, gated
resampler            ``pcc_resampler``            clk_core, gated
reference window     ``pcc_ref_window``           tx_clk write, clk_core read
replica              ``pcc_replica``,             clk_core, gated
                     ``pcc_replica_pair``
residual, capture    ``pcc_residual``,            clk_core; capture read-back
                     ``pcc_capture``              ungated
equalizer            ``pcc_equalizer``            clk_core, gated
carrier loop         ``pcc_carrier_loop``         clk_core, gated
slicer               ``pcc_slicer``               clk_core, gated
remodulator          ``pcc_remod``                clk_core, gated
decision output      ``pcc_dec_out``              clk_core, ungated
run control          ``pcc_run_ctrl``             clk_core, ungated
register ring        ``pcc_ring_node``,           ring_clk; clk_core
                     ``pcc_regs``
==================== ============================ ===========================

Wrappers ``pcc_clock_gate``, ``pcc_sync``, ``pcc_reset_sync``,
``pcc_sram_2p`` and ``pcc_sram_1p`` hold the kit clock gate, the
synchronizers and the macros. ``REPLICA_TAPS`` in ``pcc_pkg`` sets the replica
length. It is even, from 12 to 24. ``P = REPLICA_TAPS / 2`` is the number of
tap pairs.

Lane capture
------------

Each lane delivers one 12-bit sample and a marker bit on every rising edge of
its clock. The input registers sit at the west pins. Every sample is written
into a 32-entry elastic buffer, unless the buffer is full as the writer sees
it, in which case the sample is dropped. The write pointer is 6 bits (5 address
bits and a wrap bit) and crosses to clk_core in Gray code through a two-stage
synchronizer. The read pointer crosses back the same way.

The read side pops a sample whenever the deskew takes one. While the
canceller is idle the read side discards every sample that arrives, so the
buffer never fills. An occupancy of 30 or more, as the read side sees it, sets
the lane's overflow flag and restarts the deskew.

Deskew
------

Deskew pairs lane I sample ``k`` after the frame marker with lane Q sample
``k`` after its marker. It searches after reset, after a lane reset, after the
canceller is enabled, after a restart and after a loss of alignment.

While searching, each lane is popped and its samples discarded until a sample
with its marker reaches the head, which is then held. When the first of the
two markers is held, deskew counts the samples that it discards from the other
lane. If that count exceeds 8 before the other marker arrives, the skew error
flag is set, both held markers are discarded and the search starts again.
When both markers are held, deskew is aligned. From then on it pops a pair
only when both lanes hold a sample, and delivers ``(I, Q)`` pairs. A pair
whose two marker bits differ means that alignment is lost. It sets the
alignment-lost flag and the search starts again. The pair is not popped, so a
lane whose head sample carries its marker holds it for the new search.

The count is taken at the read side, in samples of the later lane. Both lanes
reach the read side with the same latency (input register, buffer write,
two-stage pointer synchronizer and head register), so a sample arrives at the
first clk_core edge that sees its write pointer. The count is the number of
samples of the later lane that arrive in the cycle in which the earlier marker
arrives, or later, and before the later marker.

At the pins, the later marker leaves ``n T + theta`` after the earlier one,
where ``T`` is the lane period, ``n`` a whole number of samples and
``0 <= theta < T``. The ``n`` samples of the later lane that leave from the
earlier marker on are always counted. The sample before them leaves
``T - theta`` ahead of the earlier marker, and it is counted as well when both
arrive in one clk_core cycle, which can only happen when ``T - theta`` is
shorter than the clk_core period ``Tc``. The count is therefore ``n`` for
``theta <= T - Tc``, and ``n`` or ``n + 1`` for a larger ``theta``, depending on
where the clk_core edges fall.

Either lane may be the later one. Deskew aligns at a count of 8 or less, so a
skew of up to 7 samples, and of 8 samples with ``theta <= T - Tc`` (11.49 ns
with 20 ns lanes), is always aligned. A skew of 9 samples or more is always
refused, and every refused search sets ``FLAGS.SKEW_ERR``. A skew of 8 samples
with a larger ``theta`` is aligned or refused at each search, and when it is
aligned the pairing is still by marker and correct.

Deskew also counts the pairs since the last marker pair (16 bits, held at its
maximum). The marker pair counts 0. The count of the first pair that a run
takes is reported as ``START_INDEX``. The run count in the same register moves
one cycle after the index is loaded, so a read that shows a new count always
shows that run's index.

Reference window
----------------

The writer runs on tx_clk. After ``rst_tx_n``, it discards symbols until one
arrives with ``tx_marker`` and ``tx_valid`` both high. That symbol is written
at address 0, and every later symbol with ``tx_valid`` at the next address,
modulo 16,384. ``tx_marker`` is ignored after the first. Symbol address ``a``
lies in macro ``a[13:12]``, row ``a[11:3]``, bits ``4 a[2:0] + 3`` down to
``4 a[2:0]``. The writer collects eight symbols and writes the whole word on
port A when the eighth arrives. The word pointer ``W`` advances at the tx_clk
edge of that write and counts complete words
(11 bits and a wrap bit) and crosses to clk_core as a 12-bit Gray code.

The reader runs on clk_core. It reads one word on port B for every eight
symbols and registers the data next to the macro. The read address of symbol
``m`` of a run is ``R0 + m`` modulo 16,384.

The window is filled once the synchronized ``W`` has advanced at least
``REF_DELAY / 8 + 2`` times (integer division) since ``rst_tx_n``. The pointer
synchronizer and this count sit on the ungated branch of clk_core, so the
window fills while the canceller is idle. A
``REF_DELAY`` below 16 or above 16,320 sets the range flag, and no run starts.
The flag is set in every cycle in which ``REF_DELAY`` is out of range, so a
clear holds only once it is back in range.

The distance is ``(8 W - a_r)`` modulo 16,384, where ``a_r`` is the address of
the symbol being read. It is measured in the cycle in which the synchronized
``W`` is seen to change, because the writer's symbol position is then known to
within one symbol, and ``REF_DIST`` reports the last such measurement. The
reader fetches one word ahead: as it enters word ``k`` it fetches word
``k + 1``. The distance is therefore also checked at every word that the reader
enters, with ``a_r`` the word's first symbol, so that the word fetched is one
that the synchronized ``W`` shows complete in this lap. A distance below 16 or
above 16,368 at either check sets the reference error flag and stops the run
before the fetched word is used. A writer that pauses is caught as the reader
enters the last word written.

Run control
-----------

A run is the span over which the datapath processes one continuous stream of
symbols. A run starts when all of the following hold:

- ``ENABLE`` is set and no reset synchronized into clk_core is asserted;
- deskew is aligned;
- the reference window is filled and ``REF_DELAY`` is in range;
- the synchronized ``W`` changes (the start event).

At the start event ``R0 = (8 W - REF_DELAY)`` modulo 16,384. The reader
fetches its first words, and the datapath then takes the next pair that the
deskew delivers as ``x[0]``. Symbol ``m`` of the run uses reference address
``R0 + m``.

A run stops when ``ENABLE`` is cleared, on ``RESTART``, when deskew loses
alignment or restarts, on a lane overflow, on the reference error, and when
``rst_tx_n`` or any lane reset is asserted. The slot in progress completes,
no further slot starts, and the decision-directed recursion drains for 8
cycles. If ``ENABLE`` is still set, the next run starts as above, so the
reader is always reloaded at the programmed delay before the replica adapts
again.

At a start the datapath's pipelines, histories and the resampler window are
cleared, and the replica taps, the equalizer taps, the loop phase and the
integrator return to their reset values. Only the resampler trim is kept. The
taps are not kept because the first pair of a run is chosen by a pointer
change of another clock, so from one run to the next the sample phase against
the reference and the far-end symbols can move by one lane sample, which is
half a symbol.

Configuration registers other than ``CTRL`` and ``LOCK`` must be written while
no run is active. A write during a run takes effect at a symbol that is not
specified. ``LOCK`` takes effect at the lock monitor's next evaluation (Lock
monitor).

Idle and the root clock gate
----------------------------

Idle means that ``ENABLE`` is clear. The root clock gate of clk_core feeds the
deskew, the resampler, the reference reader, the replica, the residual and
capture write side, the equalizer, the carrier loop, the slicer and the
remodulator. Its enable is high while ``ENABLE`` is set, while a run is
draining, and while any reset synchronized into clk_core is asserted. The
enable is taken from a flip-flop on the ungated branch, so the gate follows
these conditions one cycle later. When
``ENABLE`` is cleared, the gate closes only after the run has stopped at a
slot boundary and the recursion has drained. The decision output buffer, the
registers, capture read-back, the lane read sides and the reset and
handshake logic sit on the ungated branch, which passes through a second gate
of the same cell with its enable held high.

Resampler
---------

The resampler turns the deskewed pairs ``x[k]`` (12-bit I and Q) into two
samples per symbol with a cubic Farrow interpolator (Catmull-Rom). Output
``p`` uses a base index ``b_p`` and a 16-bit fraction ``f_p``. At a start
``b_0 = 1`` and ``f_0 = 64 MU_INIT``. After each output

``t = f_p + STEP_EFF``, ``b_(p+1) = b_p + (t >>> 16)``, ``f_(p+1) = t mod 65536``

where ``STEP_EFF = clamp(STEP + TRIM, 49152, 81920)``. With ``STEP`` at 65536
the output rate equals the input rate. For each of I and Q, with
``m1 = x[b-1]``, ``x0 = x[b]``, ``x1 = x[b+1]``, ``x2 = x[b+2]`` and
``u = f >>> 6`` (10 bits):

.. code-block:: text

   c1 = x1 - m1
   c2 = 2 m1 - 5 x0 + 4 x1 - x2
   c3 = x2 - m1 + 3 (x0 - x1)
   t  = ((c3 u) >>> 10) + c2
   t  = ((t u) >>> 10) + c1
   t  = (t u) >>> 10
   y  = 2 x0 + t

``y`` is 14 bits and cannot overflow, since the kernel's gain is at most 1.25.
Output ``2m`` is sample 0 of symbol ``m``, ``y_0(m)``, and output ``2m + 1``
is sample 1, ``y_1(m)``.

The trim loop holds the reader's distance from the writer at the value that
it had when the run started. ``DIST0`` is the first distance measured in a
run. At the end of every 1,024th symbol of a run (``m mod 1024 = 1023``) and
while ``TRIM_EN`` is set, with ``x = REF_DIST - DIST0``:

.. code-block:: text

   TRIM_I = sat_12(TRIM_I - TRIM_GAIN x)
   TRIM   = sat_12(TRIM_I - 8 TRIM_GAIN x)

The new value takes effect within 8 symbols. A reader that runs ahead of the
writer shortens the distance, which raises ``STEP_EFF`` and slows the symbol
rate. The proportional term damps the loop: one unit of ``TRIM`` moves the
distance by 1/64 symbol per 1,024 symbols, and with the integral term alone
the loop would oscillate. Once ``TRIM`` has settled, the distance stays within
1.5 symbols of ``DIST0`` for clock offsets up to 1,000 ppm. From
``TRIM_I = 0`` at 1,000 ppm it moves by up to 4.6 symbols at ``TRIM_GAIN`` 1
and 2.6 at ``TRIM_GAIN`` 2 before settling. ``TRIM_I`` and ``TRIM`` are kept
from run to run and cleared by ``rst_core_n``.
The measured distance depends on clock phase, so a run with ``TRIM_EN`` set is
exact per sample only given the sequence of ``TRIM`` values. The testbench
compares per sample only in runs with ``TRIM_EN`` clear.

Schedule
--------

The datapath works in symbol slots of four clk_core cycles. Slot ``m`` of a
run starts when ``y_0(m)`` and ``y_1(m)`` are ready and the previous slot has
ended, and always runs its four cycles. Between slots the datapath holds. The
forward arithmetic is two-way interleaved: sample 0 in cycles 0 and 1 of a
slot, sample 1 in cycles 2 and 3. The capacity is one complex sample per two
cycles, 58.75 Msps at 117.5 MHz, against a lane rate of at most 50 Msps.

==================== ==========================================================
slot                 work for symbol ``m``
==================== ==========================================================
``m``                ``y(m)`` registered, reference symbol ``a(m)`` issued
``m + 1``            replica products for ``y(m)``, with the taps committed at
                     the end of slot ``m``
``m + 2``            replica sum and residual ``e(m)``, registered at the end
                     of the slot
``m + 3``            ``e(m)`` reaches the equalizer line and the capture;
                     equalizer sum for ``z(m - 2)``, which needs ``e_0(m)``
``m + 4``            derotation and slicing of ``z(m - 2)``; decision
                     ``d(m - 2)`` loads in cycle 3
``m + 5``            phase detector, loop filter and equalizer error for
                     ``d(m - 2)``; loop phase and equalizer taps written at
                     the end of the slot
==================== ==========================================================

Counted from the decision, decision ``d(n)`` loads in the last cycle of slot
``n + 6``. The equalizer sum for ``z(n)`` runs in slot ``n + 5``, and the
derotation and slicing in slot ``n + 6``. A run of ``M`` slots makes the
decisions ``d(0)`` to ``d(M - 7)``.

Replica
-------

For symbol ``m`` of a run, ``a(m) = P[ref(R0 + m)]``, and ``a(m) = 0`` for
``m < 0``. The working taps ``hw[t]``, ``t = 0 .. 2P - 1``, are complex with
24-bit parts. The committed taps are ``hc[t] = hw[t] >>> 8`` (16 bits).

.. code-block:: text

   r_i(m) = (sum over k = 0 .. P-1 of hc[2k + i] a(m - k)) >>> 8
   e_i(m) = sat_16(y_i(m) - r_i(m))        i = 0, 1

Pair ``k`` multiplies ``a(m - k)`` by tap ``2k`` in the first half of slot
``m + 1`` and by tap ``2k + 1`` in the second.

The taps used for symbol ``m`` are exactly those after the updates from
decisions ``d(n)`` with ``n <= m - 8`` (``D = 8``), together with every update
of earlier runs. The replica reads a committed copy. In the last cycle of
every slot ``j`` the copy is loaded from the working taps as they stood before
the write of the decision made in slot ``j - 1``, if that write has already
happened, and otherwise from the working taps. Keeping the previous value,
and not subtracting the step, keeps the rule exact when a tap saturates.
Decisions of slot ``j - 2`` and earlier are always written by then, and the
decision of slot ``j`` is not, at any lane rate. The result therefore depends
only on the sample stream. At a start the copy is loaded from the working taps.

Decision-directed recursion
---------------------------

The recursion starts from the slicer's decision register and does not stall.
It advances on every clk_core cycle with a valid bit and carries its own copies
of the loop phase ``theta(n)``, the residual pair ``e(n)``, the decisions
``b(n) = P[d(n)]`` and ``b(n - 1)``, and the reference points ``a(n)`` to
``a(n - P + 1)``. Both samples are treated in parallel.

============================================================ ======
stage                                                        cycles
============================================================ ======
remodulation, channel estimate rotated by ``theta(n)``       2
cleaned residual, both samples                               1
broadcast to the tap pairs                                   1
gradient multiply, both samples                              2
tap add and write                                            1
============================================================ ======

Cycle 1 is the first cycle after the decision loads, and both taps of every
pair are written at the end of cycle 7, within the 8 cycles that phase-noise
tracking allows. The RTL asserts this bound for every decision while
``ADAPT_EN`` is set.

.. code-block:: text

   (cs, sn) = CS(theta(n))
   cr_j     = (CHAN_EST_j (cs, sn)) >>> 9                j = 0 .. 3, 13 bits
   f_0(n)   = (cr_0 b(n) + cr_2 b(n - 1)) >>> 5
   f_1(n)   = (cr_1 b(n) + cr_3 b(n - 1)) >>> 5
   eps_i(n) = sat_16(e_i(n) - f_i(n))
   g        = eps_i(n) conj(a(n - k))                     for tap 2k + i
   hw[2k+i] = sat_24(hw[2k+i] + rnd(g, MU_REPLICA))       when ADAPT_EN

``b(n - 1) = 0`` for the first decision of a run. The rotation of the channel
estimate does not depend on the decision, so it runs while the slicer decides.

Equalizer
---------

The equalizer has 8 complex taps at half-symbol spacing and gives one output
per symbol. ``E[2m + i] = e_i(m)``, and ``E[q] = 0`` for ``q < 0``. The working
taps ``gw[q]`` have 24-bit parts and the tap used is ``gq[q] = gw[q] >>> 12``
(12 bits, 1.0 is 1024). After ``rst_core_n``, ``gw[4] = (4194304, 0)`` and the
others are 0.

.. code-block:: text

   v[q] = E[2n + 4 - q] >>> 4                     q = 0 .. 7, 12 bits
   z(n) = sat_16((sum over q of gq[q] v[q]) >>> 6)

``z(n)`` uses the taps after the updates from ``d(k)``, ``k <= n - 3``. While
``EQ_ADAPT_EN`` is set each decision updates every tap by sign-data LMS, where
``sgn(x) = 1`` for ``x >= 0`` and -1 otherwise:

.. code-block:: text

   err     = (8 b(n)) - z'(n)                            17 bits
   err_r   = sat_16((err CS(theta(n))) >>> 9)
   (sr, si) = (sgn(re E[2n + 4 - q]), sgn(im E[2n + 4 - q]))
   g       = (re err_r sr + im err_r si, im err_r sr - re err_r si)
   gw[q]   = sat_24(gw[q] + rnd(g, MU_EQ))

Carrier loop
------------

The phase ``theta`` is 16 bits, the integrator ``I`` is 24-bit signed, and
both reset to 0. ``z'(n)`` is ``z(n)`` derotated by ``theta(n)``:

.. code-block:: text

   z'(n)  = sat_16((z(n) conj(CS(theta(n)))) >>> 9)
   pd(n)  = sat_16((im z' re b(n) - re z' im b(n)) >>> 8)
   I      = sat_24(I + pd(n))                              when LOOP_EN
   dth(n) = (rnd(pd(n), KP) + rnd(I, KI)) mod 65536        when LOOP_EN, else 0
   theta(n + 2) = theta(n + 1) + dth(n)   mod 65536

The loop closes in two symbols. ``theta(0)`` and ``theta(1)`` of a run are 0.
The integrator takes the detector output at full resolution, so its gain
``2^-KI`` is applied only on the way out.

Slicer
------

The slicer decides on ``z' = (x, y)``. With ``ax = |x|`` and ``ay = |y|``:

- outer ring when ``x^2 + y^2 > 350464`` (the square of 592, midway between
  the rings at 8 times the constellation scale), inner ring otherwise;
- inner ring: index 0 for ``x >= 0, y >= 0``, 1 for ``x < 0, y >= 0``, 2 for
  ``x < 0, y < 0`` and 3 for ``x >= 0, y < 0``;
- outer ring: ``q = 0`` if ``1024 ay < 591 ax``, else 1 if
  ``1024 ay < 1774 ax``, else 2. The index is ``4 + q`` for
  ``x >= 0, y >= 0``, ``9 - q`` for ``x < 0, y >= 0``, ``10 + q`` for
  ``x < 0, y < 0`` and ``15 - q`` for ``x >= 0, y < 0``.

The soft outputs are ``sat_8(x >>> 4)`` and ``sat_8(y >>> 4)``.

Remodulation and the residual
-----------------------------

``CHAN_EST_0`` to ``CHAN_EST_3`` hold the far-end channel estimate (12-bit
parts) that firmware derives from the residual capture. Taps 0 and 1 act on the
current decision and taps 2 and 3 on the previous one, for sample 0 and sample
1 in turn. The cleaned residual ``eps`` exists only inside the recursion.

Lock monitor
------------

A lock monitor judges the decisions and stops the remodulated subtraction
while they are unreliable. It was added in release 1.1. Release 1.2 averages
the ring over 256 decisions, starts the ring average inside the lock band, and
hides the monitor while ``CTRL.LOCK_EN`` is clear.

For each decision ``d(n)`` whose equalizer error is formed within the run,
which is every decision but the last before a stop, the monitor takes one
update from the rotated slicer error ``err_r(n) = (er, ei)`` of the Equalizer
section:

.. code-block:: text

   m(n)  = min(|er| + |ei|, 4095)                 |-32768| is 32768
   o(n)  = 1 for an outer-ring index (4 to 15), else 0
   AE(n) = AE(n - 1) + m(n) - (AE(n - 1) >> 6)        18 bits unsigned
   AR(n) = AR(n - 1) + 64 o(n) - (AR(n - 1) >> 8)     15 bits unsigned

The error average is ``AE >> 6`` (0 to 4,095), a first-order average over 64
decisions. The ring average is ``AR >> 8`` (0 to 64, where 48 is a ring share
of 12/16), a first-order average over 256 decisions. ``AR`` never exceeds
16,384. At every run start ``AE = 262080``, ``AR = 10240`` (40 << 8) and the
monitor is unlocked. The state is also held unlocked while no run is active,
from the cycle after ``STATUS.RUNNING`` falls, so an update of the slot that
completes after a stop cannot set it.

After each update the state is evaluated on the new averages:

- unlocked to locked when ``(AE >> 6) < LOCK_LEVEL`` and
  ``40 <= (AR >> 8) <= 56``;
- locked to unlocked when ``(AE >> 6) > UNLOCK_LEVEL``, ``(AR >> 8) < 28`` or
  ``(AR >> 8) > 60``;
- otherwise the state is kept.

The ring bounds are fixed. A ring average above 60 unlocks a locked monitor
and one above 56 keeps an unlocked monitor from locking, as for a far end
whose every decision falls on the outer ring. ``LOCK_LEVEL`` and
``UNLOCK_LEVEL`` are read at each evaluation, so a write of ``LOCK`` during a
run takes effect at the first evaluation after the write.

The update for ``d(n)`` is made in cycle 2 of slot ``n + 7``, the cycle in
which the equalizer writes its taps for ``d(n)``. The averages change one
cycle later and the state one cycle after the averages.

Let ``S(k)`` be the state after the update of ``d(k)``, with ``S(-1)`` and
``S(-2)`` unlocked. The remodulation term of ``d(n)`` is zero,
``f_0(n) = f_1(n) = 0``, when ``LOCK_EN`` is set and ``S(n - 2)`` is unlocked,
so a change of state at the update of ``d(k)`` first applies to the
remodulation of ``d(k + 2)``, as in release 1.1. The zero is applied to the
rotated channel estimates ``cr_0`` to ``cr_3`` as they load in cycles 2 and 3
of the slot that loads ``d(n)``, from an enable sampled in cycle 1 of that
slot, so the 7-cycle decision-to-tap path is unchanged. While the remodulation is zero the replica adapts on the
residual by plain LMS, as with a zero channel estimate. The equalizer and the
carrier loop keep adapting, so a far end that returns is locked again.

The monitor runs whatever ``LOCK_EN`` holds. ``LOCK_EN`` resets to 0 and
gates what the monitor shows:

========================= ====================================================
output                    rule
========================= ====================================================
``STATUS.FAR_LOCK``       the state, while ``STATUS.RUNNING`` and ``LOCK_EN``
                          are both set, else 0
``FLAGS.LOCK_LOST``       set by an update that takes the state from locked to
                          unlocked while a run is active and ``LOCK_EN`` is set
remodulation zero         ``LOCK_EN`` set and ``S(n - 2)`` unlocked, as above
========================= ====================================================

With ``LOCK_EN`` clear, every port and every register read and write behave as
in release 1.0, except that address 0x15 reads the reset value of ``LOCK``
where release 1.0 read 0.

Setting ``LOCK_EN`` during a run shows the state as it stands, so
``FAR_LOCK`` can read 1 at once, and a loss that happened while it was clear
never sets ``LOCK_LOST``. Clearing ``LOCK_EN`` during a run makes
``FAR_LOCK`` read 0 from the next read, and a later loss does not set
``LOCK_LOST``. In both cases the remodulation follows the rule of release 1.1:
the first decision affected is the one whose slot's cycle 1 follows the
write's arrival in clk_core.

An update that takes the state from locked to unlocked in the same cycle as a
ring write of 1 to ``LOCK_LOST`` leaves the flag set, since setting wins. A
run start, a stop, ``RESTART``, idle entry and exit, a lane overflow and each
reset alone reset the state without an update and never set ``LOCK_LOST``.
They end the run in which a pending update would have been judged, so an
update that falls in the cycle of such a clear or after it never sets the
flag, and the next run starts unlocked with the start values above.
``rst_core_n`` returns the averages to their start values, resets the state,
and returns ``LOCK``, ``LOCK_EN`` and ``LOCK_LOST`` to their reset values.
``rst_ring_n`` alone leaves ``LOCK``, ``LOCK_EN`` and ``LOCK_LOST`` as they
are. A lane or transmit reset alone stops the run, and the next run starts
unlocked. The averages, the state and the sampled enable sit on the gated
branch of clk_core, so they hold while idle and restart at the next run.
``LOCK_EN``, ``LOCK`` and ``LOCK_LOST`` sit with the other registers on the
ungated branch.

Operating Es/N0 and the lock levels
-----------------------------------

The far end is supported from an Es/N0 of 9 dB (16APSK at code rate 2/3)
upwards. Es/N0 is taken as the slicer sees it: the equalizer starts from its
centre tap, which takes one lane sample of each symbol, so Es is the far end's
symbol energy on that sample and N0 the noise on one lane sample.

The error average does not tell a lost far end from a locked one at 9 dB,
because a lost far end reads lower. ``LOCK_LEVEL`` resets to 384 and
``UNLOCK_LEVEL`` to 448. The error average of a locked far end reaches at most
308 in the hold runs below (mean metric 248), so the error band only delays the
first lock until the average has fallen from 4,095, at decision 200 to 300.
Loss is found by the ring average.

The bounds are derived from the ring shares of the reference model at 9 dB
with the base echo and far-end channels and the gains at reset, on streams
that do not repeat. The rate at which a settled far end crosses a bound is the
stationary crossing rate of the ring recursion above, computed exactly as a
Markov chain over the 2^15 states of ``AR`` with independent decisions at the
given share, and scaled by 9 x 10^10 decisions an hour at 25 MBd. The share
used for the lower bound is the lowest 256-decision share over the run,
averaged at each point over the runs of one symbol-phase half, which keeps the
wander of the share and removes the binomial spread that the chain already
holds. The measured 256-decision counts spread about that mean by 0.94 to
1.06 times the binomial variance, so the decisions are independent within
the span. The upper bound is evaluated at a share of 12/16 and at the highest
share measured. The error band is bounded by a Chernoff bound on the measured
distribution of ``m(n)``, and it never decides a hold. The time to unlock is
the first passage of the same chain from the ring average measured when the
far end reaches its lost position, at the highest share measured there.

The figures come from ``make lock-hold-measure`` (model of release 1.2, 64
runs of 32,768 decisions for the hold, 2,097,152 decisions in all, of which
1,048,576 have a triangular symbol-phase wander of 0.1 lane samples either way
with a period of 4,096 symbols, as in the testbench's wander case) and
``make lock-hold``:

=================================== ===== ===== ==== ===== ======== ===============================
case at 9 dB                        share mean  std  bound distance crossings an hour, or
                                                           (std)    decisions to unlock
=================================== ===== ===== ==== ===== ======== ===============================
locked, no wander                   0.637 40.75 1.39 < 28  9.16     3.6e-11 an hour
locked, wander 0.1                  0.586 37.50 1.42 < 28  6.67     0.016 an hour
locked, share 12/16                 0.750 48.00 1.26 > 60  9.52     6e-28 an hour
locked, highest share measured      0.808 51.69 1.15 > 60  7.20     3e-12 an hour
lost near x.5, lowest of 12 cases   0.415 26.53 1.42 < 28  -1.03    640 median, 1,651 at 99.9%
lost near x.5, highest of 12 cases  0.433 27.69 1.43 < 28  -0.22    812 median, over 2,048 at 99.9%
no far-end carrier                  0.016 1.00  0.45 < 28  -59.6    146 median, 168 at 99.9%
=================================== ===== ===== ==== ===== ======== ===============================

The distance is that of the mean ring average from the bound, in standard
deviations of the average, negative where the mean lies beyond the bound.
The locked shares are the lowest of decisions 1,024 to 20,479 of each run.
At 6 of the 12 lost cases (4.55 and 6.55 in the first half, 5.45, 5.55, 7.45
and 7.5 in the second) the chain leaves a chance of 1.1 x 10^-3 to
7.7 x 10^-3 that the unlock comes later than 2,048 decisions, which misses the
limit of 10^-3 set for a 20-seed test. The model's unlock times were 266 to
1,020 decisions after the lost position was reached in 96 runs (8 seeds for
each case and half) and 128 to 148 after the carrier stopped in 8 runs. At a share of 0.70, release 1.1's 64-decision average crosses its bound of 28 about
7 times an hour. At a share of 12/16 it crosses 60 about twice an hour, and at
the 0.586 share of a wandering far end about 6 x 10^6 times an hour.

A far end at 9 dB is not settled for long in the model. Its equalizer drifts,
so the ring share falls with run time, to 0.55 to 0.62 by decision 33,000 in
the runs above. In one run of 520,000 decisions without wander, outside the
measured input, the centre tap shrank from 1,024 to about 690 and the share
fell to 0.01 by about decision 200,000, where the far end is lost and the
monitor unlocks it. Over the whole 33,000 decisions the lowest share with the 0.1
wander is 0.548, where the lower bound is crossed about 800 times an hour.
With a wander of 0.15 lane samples the lowest share of decisions 1,024 to
20,479 is 0.532 (3.6 x 10^4 an hour). At 12 dB and 15 dB the share held at
0.72 and 0.75 over 250,000 decisions (one run each, outside the measured
input).

A far end is lost only where its delay leaves the centre tap on the edge of
the pulse. Past the equalizer's span this happens for delays within 0.05 of
4.5 and 6.5 lane samples with ``x[0]`` in the first half of a far-end symbol,
and of 5.5 and 7.5 with ``x[0]`` in the second half. There the ring share is
0.37 to 0.43 over the first 2,048 decisions. The other half reads 0.76 to 0.81
and stays locked, as do whole-sample delays (0.69, one run each at 4 to 9
lane samples, outside the measured input). From 0.1 to 0.2 of a lane sample
away from x.5 the share is 0.39 to 0.52, and the monitor unlocks late or not
at all. A run that starts with the far end lost (delay 0.5 or 4.5) or
without a far-end carrier never locks, because ``AR`` falls from 40 before the
error average allows a lock (chain probability below 10^-7). A run with the
far end present locks at decision 213 to 296.

Decision output
---------------

Each decision pushes its two soft values into an 8-entry buffer. A push into a full buffer in the cycle in
which an entry leaves is accepted. ``dec_valid``
is high while the buffer holds an entry, and an entry leaves in each cycle with
``dec_valid`` and ``dec_ready`` high. ``dec_ready`` never stalls the
canceller, because the lanes cannot stop. A decision that meets a full buffer
is dropped whole, the queued entries are kept, the overflow flag is set and
the drop counter advances. At 25 Msym/s a decoder may hold ``dec_ready`` low
for at most 300 ns after the buffer was last empty, since slot starts jitter by
one core cycle and the ninth decision can follow the first by 306 ns.

Capture
-------

Writing 1 to ``CAP_CTRL.ARM`` clears the capture and starts it at the next
residual sample of a run. The capture stores 1,024 residual samples
``e_0(m), e_1(m), e_0(m + 1), ...`` as ``{re, im}`` words, the first 512 in
capture macro 0 and the rest in macro 1, and then sets ``DONE``. Capture write
stops while no run is active and resumes with the next run. Read-back is on the
ungated clock and works while idle.

Clocks
------

========================= ============ ======================================
clock                     period       domain
========================= ============ ======================================
clk_core                  8.51 ns      arithmetic, buffer read sides,
                                       registers
lane_i_clk, lane_q_clk    20 ns or     input registers, buffer write sides
                          longer
tx_clk                    40 ns or     reference writer
                          longer
ring_clk                  50 ns        ring node
========================= ============ ======================================

The functional clocks are asynchronous to each other. The functional
constraints time the lane clocks at 17.0 ns and tx_clk at 34.0 ns, which is
tighter than required, so that the capacity workload at 17.1 ns and 34.2 ns is
also the power workload. In the shift mode a 25 MHz test clock drives all five
clock ports, one waveform, with ``scan_en`` at 1.

Resets
------

Each domain has its own active-low reset port. A reset is synchronized into
its own domain and into each domain on the far side of a crossing that it
clears. Both edges pass through two flip-flops of the destination clock, and
only the synchronized output resets registers or opens the clock gate, so an
assertion near a clock edge cannot reach two registers of one crossing on
different edges. Resets are synchronous at the flip-flops.

================== =============================== ==============================
reset              synchronized into               effect
================== =============================== ==============================
``rst_lane_i_n``,  own lane clock, clk_core        writer and its pointers clear;
``rst_lane_q_n``                                   read pointer and pointer
                                                   synchronizer clear; the run
                                                   stops and deskew searches
``rst_tx_n``       tx_clk, clk_core                writer restarts at the next
                                                   marker; window unfilled until
                                                   refilled past the delay; the
                                                   run stops, so the replica
                                                   does not adapt meanwhile
``rst_core_n``     clk_core, both lane clocks,     everything on clk_core
                   ring_clk                        clears; lane writers clear
                                                   their pointers and discard
                                                   samples; the ring node
                                                   clears its request and
                                                   acknowledge copies and
                                                   refuses accesses
``rst_ring_n``     ring_clk, clk_core              ring node, request and
                                                   acknowledge toggles and their
                                                   synchronized copies clear;
                                                   registers keep their values
================== =============================== ==============================

Each reset must be held for at least 8 cycles of every clock that it is
synchronized into. Two cycles pass the synchronizer, the cleared pointer or
toggle then holds its reset value for three cycles of the far-side clock
before the near side is released, and the remainder covers the root gate's
opening and one clearing cycle. While ``rst_core_n`` or a lane or transmit
reset is synchronized into clk_core, the root gate is open, so the synchronous
reset reaches every gated register even while idle.

No port accepts a transfer while the logic behind it is in reset. The logic
behind a port leaves reset at the third edge of the port's clock after the
reset's release at the pin, or at the fourth where the first edge samples the
release too late to see it. Transmit symbols at the earlier edges are
discarded. A lane sample is registered at the pins one edge before the writer
takes it, so the lane writers keep samples from the second edge (the third
where the release is sampled late). A ring frame that begins while the ring
node is in reset, up to the edge where the node leaves it, is ignored whole,
without a response. A frame that is passing or being answered when the node
enters reset is cut short. In reset, the lane writers discard samples, the
decision buffer is empty with ``dec_valid`` low, and the ring node answers a
frame for the registers with the refused status.

Crossings
---------

=========================== ============= ========================== ============
signal                      from          to                         scheme
=========================== ============= ========================== ============
write pointer, 6-bit Gray   lane clocks   clk_core                   synchronizer
buffer words                lane clocks   clk_core                   qualified
read pointer, 6-bit Gray    clk_core      lane clocks                synchronizer
write pointer, 12-bit Gray  tx_clk        clk_core                   synchronizer
request toggle              ring_clk      clk_core                   synchronizer
address, write data         ring_clk      clk_core                   qualified
acknowledge toggle          clk_core      ring_clk                   synchronizer
read data, status           clk_core      ring_clk                   qualified
reset ports                 outside       each destination           reset
=========================== ============= ========================== ============

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 6.0 ns
with ``set_false_path -hold``. The reference SRAM is written on tx_clk and read
on clk_core inside the macro, and the distance check at each word that the
reader enters keeps its fetches off the word being written. Each Gray bus is synchronized where it is written:
the lane pointers in the west strip, the reference pointer in the channel
between the reference macros. The Gray bits must arrive at the first
synchronizer stage within 1.5 ns of each other, each under 6.0 ns.

Test
----

Every flip-flop is a scan flip-flop. Scan uses 18 chains, ``scan_in[17:0]`` to
``scan_out[17:0]``. A chain holds registers of one clock domain only, so no
lockup latches are needed, and chains are balanced within a domain at no more
than 600 flip-flops each. A synchronizer's stages are stitched consecutively,
and no chain ends on a first stage. Clock gates are ``sg13g2_slgcp_1`` with
``scan_en`` on the test enable. The macros are not scanned.

Floorplan and sizes
-------------------

The size is set by the general multipliers, those whose two operands both
vary. The datapath takes one complex sample every two clk_core cycles, so a
slot of four cycles holds the two samples of a symbol, and a unit that forms
``K`` real products per symbol needs at least ``K / 4`` multipliers. Products
by a constellation point and by a constant are built as selected shift-and-add
rows and are not counted among them: the replica's products with the reference
points and the gradient, the remodulator's products with the decisions, the
slicer's sector bounds and the resampler's kernel coefficients.

============== ========= ========= ======= ============== ============ ========
unit           products  least at  built   operands       cells in     unit
               a symbol  the rate                         multipliers  alone
============== ========= ========= ======= ============== ============ ========
resampler      12        3         3       16 x 10        3,600        7,248
equalizer      32        8         8       12 x 12        8,088        13,781
carrier loop   10        3         14      8 of 16 x 10,  12,306       14,655
                                           4 of 6 x 10,
                                           2 of 16 x 6
remodulator    16        4         8       12 x 10        6,800        14,747
slicer         2         1         2       10 x 10        1,454        2,799
replica        none      0         0                      0            24,671
all units                19        35                     32,248       85,282
============== ========= ========= ======= ============== ============ ========

The resampler forms three products by the fraction for each part of each
sample, and the equalizer eight complex products per symbol. Both share their
multipliers over the slot. The remodulator rotates the four channel estimates
in the two cycles that the recursion gives it (see Decision-directed
recursion), so it needs twice the least number. In the carrier loop the
derotation takes four products, the detector two and the error rotation four.
The RTL rotates the decision point and the derotated sample apart and
subtracts, which makes the error rotation eight products, and every product
has a multiplier of its own, because shared multipliers put their operand
multiplexers on the loop's critical path. The point parts in the loop are
held at a quarter of their value, hence the 6-bit operands.

Cells per multiplier come from a registered multiplier of each width
synthesized alone with the flow's synthesis script, mapped for delay at the
core period: 374 logic cells at 6 x 10, 605 at 16 x 6, 727 at 10 x 10, 850 at
12 x 10, 1,011 at 12 x 12 and 1,200 at 16 x 10. The last column is each unit
synthesized alone with the same script at r25's RTL (commit fb72eb3),
flip-flops included, with ``REPLICA_TAPS`` at 12. The lanes (1,300 cells
each), the reference window (1,423), the registers and ring node (1,738) and
the smaller units add 7,381 cells to the sum.

The first plan put the block at 31,000 cells. That figure was an estimate,
and the general multipliers alone come to 32,248 cells. Synthesized flat, the
block holds 81,758 logic cells with ``REPLICA_TAPS`` at 12 (r24, and r25 on
the same RTL) and 81,524 at the release run r27, fewer than the sum of the units alone because flattening
merges logic across them. The smallest replica length was kept for that
reason. Logic cells exclude the buffers that the floorplan removes, the ties
and the macros.

============================ ==================================================
item                         plan
============================ ==================================================
outline                      die 2,493.60 x 1,662.40 um (4,145,361 um2, 3:2
                             landscape), core 2,443.68 x 1,614.06 um
                             (3,944,246 um2), centred; frozen at RTL freeze
                             from r24
starting utilization         (cell area + macro area) / core area on the
                             floorplan database after scan replacement and
                             before buffering, 52% within half a point
macro area                   4 x 685.49 x 219.77 um + 2 x 416.64 x 191.34 um
                             = 762,040 um2
reference macros             2 x 2 at the north edge, centred; upper row R0,
                             lower row MX, so all four face a channel of about
                             100 um; 90 um between the columns
capture macros               MX at the south edge, either side of a 200 um gap
                             that holds the clock and ring pins
west strip                   lane capture, elastic buffers, deskew, resampler
centre                       replica array below the reference block
east                         equalizer, loop, slicer, remodulator, decision
                             output at the east pins
halos                        20 um round every macro
scan chains                  18, each of one clock domain, at most 600
                             flip-flops each and balanced within a domain:
                             lane_i_clk, lane_q_clk, tx_clk and ring_clk on
                             bits 0 to 3, clk_core on bits 4 to 17
============================ ==================================================

The core was sized at r24 from that run's netlist and has been fixed since.
On r25's floorplan the cells after scan replacement take 1,286,914 um2, so the
starting utilization is (1,286,914 + 762,040) / 3,944,246 = 51.95%, as at
r24. On r27 they take 1,288,952 um2, or 52.00%. The clk_core domain holds
8,316 flip-flops at r25 (8,318 at r27, with the run count's toggle), which
need 8,318 / 600 = 13.9, so 14 chains, of 594 or 595 each.

Signals route on Metal1 to Metal5. The grid uses Metal1 followpins,
horizontal Metal5 straps and vertical TopMetal1 straps, which are the block's
supply pins. Metal5 straps cross the macros' Metal4 supply pins. TopMetal2 is
left to the chip. Static IR drop is at most 3% per rail, fed where the chip's
TopMetal2 straps cross the block's TopMetal1 straps.

Clock trees
-----------

clk_core enters at the south centre. The root gate and the matched ungated
gate sit side by side at the root of the tree, so both branches start
together. The tree builder moves each gate to the centre of the flip-flops
that it drives, which puts both near the die centre, about 700 um north of the
pin. Each root gate drives its tree through a ``sg13g2_buf_8`` beside it,
since the kit's gate has the drive of a size-1 cell. Synthesis adds fine gates
below the root gate from register enables, and the builder treats them, with
the macros' clock pins, as the roots of subtrees that it pads with delay
buffers to balance them by its own delay model.

The flow then balances the gated and ungated flip-flops together, as the timer
sees them. A pad comes off wherever every leaf below it can still be brought
within 0.45 ns of the new latest arrival, and a leaf that stays earlier than
that gets a ``sg13g2_buf_4`` pad of its own. The 0.45 ns at the clock-tree
stage leaves margin for routing against the targets at the slow corner: 0.6 ns
of skew across gated and ungated flip-flops and at most 2.7 ns of insertion
from the port. Each lane clock has its own tree over the west strip, with at
most 0.5 ns of skew and 2.7 ns of insertion. tx_clk serves
the reference channel and the macros' A ports, and ring_clk the ring node.
