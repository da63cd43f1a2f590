bluestem-pcc interface
======================

The block exchanges samples with the converter on the west edge, the transmit
reference with the modulator on the north edge, soft decisions with the
decoder on the east edge, and register accesses with the chip's register ring
on the south edge. This document gives what is seen at the ports and in the
registers, fully enough to verify the block from.

Ports
-----

======================== ===== ==== =============== ====================================
port                     dir   bits clock           function
======================== ===== ==== =============== ====================================
``clk_core``             in    1                    core clock, 117.5 MHz
``lane_i_clk``           in    1                    lane I forwarded clock, up to 50 MHz
``lane_q_clk``           in    1                    lane Q forwarded clock, up to 50 MHz
``tx_clk``               in    1                    transmit symbol clock, up to 25 MHz
``ring_clk``             in    1                    register ring clock, 20 MHz
``rst_core_n``           in    1    asynchronous    core reset, active low
``rst_lane_i_n``         in    1    asynchronous    lane I reset, active low
``rst_lane_q_n``         in    1    asynchronous    lane Q reset, active low
``rst_tx_n``             in    1    asynchronous    transmit reset, active low
``rst_ring_n``           in    1    asynchronous    ring reset, active low
``lane_i_data``          in    12   lane_i_clk      I sample, two's complement
``lane_i_marker``        in    1    lane_i_clk      frame marker of the I sample
``lane_q_data``          in    12   lane_q_clk      Q sample, two's complement
``lane_q_marker``        in    1    lane_q_clk      frame marker of the Q sample
``tx_symbol``            in    4    tx_clk          transmitted 16APSK symbol index
``tx_marker``            in    1    tx_clk          frame marker of the symbol
``tx_valid``             in    1    tx_clk          symbol present
``dec_soft_i``           out   8    clk_core        soft decision, I
``dec_soft_q``           out   8    clk_core        soft decision, Q
``dec_valid``            out   1    clk_core        decision present
``dec_ready``            in    1    clk_core        decoder takes the decision
``ring_in_data``         in    8    ring_clk        ring byte in
``ring_in_frame``        in    1    ring_clk        ring byte in belongs to a frame
``ring_out_data``        out   8    ring_clk        ring byte out
``ring_out_frame``       out   1    ring_clk        ring byte out belongs to a frame
``scan_en``              in    1    static          scan shift enable
``scan_in``              in    18   test clock      scan chain inputs
``scan_out``             out   18   test clock      scan chain outputs
======================== ===== ==== =============== ====================================

Every lane clock edge carries a sample. ``tx_symbol`` is taken on each tx_clk
edge with ``tx_valid`` high. The functional port budgets are:

============================== ======================================================
ports                          budget outside the block
============================== ======================================================
lane data and markers          input delay 1.5 ns min, 9.0 ns max, from the lane
                               clock's rising edge at its port
``tx_symbol``, ``tx_marker``,  input delay 16.0 ns max
``tx_valid``
``dec_soft_*``, ``dec_valid``  output delay 4.3 ns max
``dec_ready``                  input delay 3.8 ns max
ring inputs, ring outputs      20.0 ns max each way
``scan_in``, ``scan_out``      40% of the test clock each way
============================== ======================================================

Minimum delays are 0 where none is given. Each input is driven by
``sg13g2_buf_4`` and each output carries 20 fF.

Lane markers and skew
---------------------

Both lanes raise their marker on the sample of the same pair, once a frame.
The lanes may be skewed against each other by whole samples and by a clock
phase that is not related. When the later marker leaves its pins ``n T + theta``
after the earlier one (``T`` the lane period, ``0 <= theta < T``), deskew
always aligns ``n <= 7``, and ``n = 8`` with ``theta <= T - 8.51 ns``, with
either lane the later one. It always refuses ``n >= 9``, and each refused
search sets ``FLAGS.SKEW_ERR``. A skew of 8 samples with a larger ``theta`` is
aligned or refused depending on the clk_core phase. The count behind this rule
is given in the bluestem-pcc specification, section Deskew. A search that
begins after the earlier lane's marker of a frame has passed is refused with
``FLAGS.SKEW_ERR`` and aligns on the next frame's markers.

The bench run ``test=deskew,deskew_phase,seed=10`` sets the skew at 20 ns lanes
with both signs: ``n = 8`` at 0.57, 4.02, 7.47 and 10.92 ns, which all align
without the flag, and ``n = 9`` at 0.4, 5, 10, 15 and 19.6 ns, which are all
refused with the flag. It also sets ``n = 8`` at 14.04 ns, which aligned, and
at 18.30 ns, which was refused, in both directions.

Far-end operating condition
---------------------------

The far end's symbol clock must be frequency-locked to tx_clk, so that a
far-end symbol lasts exactly two lane samples. A run takes ``x[0]`` in either
half of a symbol, and the equalizer starts every run from its centre tap, so
the far-end pulse must carry each symbol on two consecutive lane samples at
nearly equal weight. Around that position the symbol phase may wander by up to
0.1 lane sample either way (2 ns with 20 ns lanes), at no more than 0.2 lane
samples in 2,048 symbols.

This is the wander that the bench run ``test=nominal,wander,seed=2`` sweeps, as
a triangle over the 4,096 symbols of case ``wander`` (the base channels, far-end
taps 4, 4, 0.4 - 0.2j and 0.2 + 0.1j at lane-sample spacing). The run makes two
runs of 4,896 decisions, the second one pair later in the stream, so that
``x[0]`` falls once in each half of a symbol. Both runs match the reference
model decision for decision, and every decision from the 768th on is the far
end's symbol. A sweep of 0.15 lane sample either way (case ``wander_wide``) is
not met:

============================================== ============ ===============
run                                            ``x[0]``     wrong symbols
============================================== ============ ===============
``+test=nominal,wander +seed=2``               pair 14337   0 of 4,128
                                               pair 25602   0 of 4,128
``+test=wander +case=wander_wide +seed=2``     pair 1025    16 of 4,128
                                               pair 12290   0 of 4,128
``+test=wander +case=wander_wide +seed=7``     pair 1026    0 of 4,128
                                               pair 12291   11 of 4,128
============================================== ============ ===============

The wide case is not in the bench list. Sweeps of 0.25 to 1 lane sample either
way, and fixed phases 0.25 to 0.75 lane sample away from the centre, were run
once outside the bench and also failed in one half of the symbol. A wander
across the equalizer's span of 8 half-symbol taps is therefore not supported.

From release 1.1 the far end is supported from an Es/N0 of 9 dB at the
slicer (16APSK at code rate 2/3) upwards. While ``CTRL.LOCK_EN`` is set and
the lock monitor is unlocked, the remodulated subtraction stops, so a far end
that walks out of the equalizer's span is cancelled as with a zero channel
estimate. The monitor is specified in the bluestem-pcc specification, section
Lock monitor. In the bench test ``lock_walk`` (case ``walk9``) the
own-carrier residual over the held delay, against the echo power, reads as
follows. Release 1.2 runs it as ``test=refwin,lock_walk,lock_out,seed=11`` and
release 1.1 as ``test=refwin,lock_walk,seed=11``, whose figures were made with
release 1.1's 64-decision ring average:

====================== =========== ===========
run on the same inputs release 1.2 release 1.1
====================== =========== ===========
``LOCK_EN`` set        -9.45 dB    -9.84 dB
``LOCK_EN`` clear      -8.66 dB    -8.66 dB
zero channel estimate  -9.70 dB    -9.70 dB
====================== =========== ===========

The bench requires the run with ``LOCK_EN`` set to lie within 0.5 dB of the
zero-estimate run and below the run with ``LOCK_EN`` clear. The three figures
come from the reference model on the inputs of one run whose decisions and
capture matched the RTL.

Decision interface
------------------

A decision is transferred in each clk_core cycle in which ``dec_valid`` and
``dec_ready`` are both high. Decisions leave in symbol order. ``dec_valid``
never falls without a transfer, except by ``rst_core_n``. The buffer holds 8
decisions. A decision that meets a full buffer is dropped, the queued ones are
kept, ``FLAGS.DEC_OVF`` is set and ``DEC_DROP`` advances. ``dec_ready`` never
stalls the datapath.

Register ring
-------------

The ring carries frames of bytes on ring_clk, one byte per cycle, with
``ring_in_frame`` high for every byte of a frame and low for at least one cycle
between frames. A request frame has six bytes:

====== ===================================================================
byte   content
====== ===================================================================
0      bit 7: 1 write, 0 read; bits 6 to 0: node address
1      register address
2 to 5 write data, most significant byte first (ignored for a read)
====== ===================================================================

The node address of this block is 0x2A. A frame with another node address
passes from ``ring_in_*`` to ``ring_out_*`` unchanged, one ring_clk cycle
later. A frame for this block is consumed, the access is made on clk_core, and
a response frame of seven bytes follows on ``ring_out_*``:

====== ===================================================================
byte   content
====== ===================================================================
0      byte 0 of the request
1      register address
2 to 5 data, most significant byte first: read data, or the write data
6      status: 0x00 done, 0x01 refused
====== ===================================================================

The ring master keeps one access to this block outstanding at a time and sends
no other frame through the node while a response is due. A frame shorter than
six bytes is discarded without a response, and bytes beyond the sixth are
ignored. A request frame that arrives while a response is due is discarded
without a response. A frame that begins while the node is in reset, up to the
third ring_clk edge after the release of ``rst_ring_n`` (specification,
Resets), is ignored whole: no access, no response and nothing on
``ring_out_*``. A frame that is passing or being answered when the node enters
reset is cut short.

Registers
---------

Registers are 32 bits wide and held on clk_core in ``pcc_regs``. Unlisted
addresses read 0 and ignore writes. Writes to read-only fields are ignored.
Bits outside the listed fields read 0, and writes to them are ignored.
Configuration other than ``CTRL`` and ``LOCK`` must be written while
``STATUS.RUNNING`` is low.

======= =============== ====== ========== ================================================
address name            access reset      fields
======= =============== ====== ========== ================================================
0x00    ``ID``          RO     0x50434331 block identifier
0x01    ``CTRL``        RW     0          0 ``ENABLE``, 1 ``ADAPT_EN``, 2 ``EQ_ADAPT_EN``,
                                          3 ``LOOP_EN``, 4 ``TRIM_EN``, 5 ``LOCK_EN``;
                                          8 ``RESTART``
                                          (write 1 to restart deskew and the run, reads
                                          0)
0x02    ``STATUS``      RO     0          0 ``ALIGNED``, 1 ``REF_FILLED``, 2 ``RUNNING``,
                                          3 ``GATE_OPEN``, 4 ``FAR_LOCK``
0x03    ``FLAGS``       RW1C   0          0 ``SKEW_ERR``, 1 ``ALIGN_LOST``,
                                          2 ``LANE_I_OVF``, 3 ``LANE_Q_OVF``,
                                          4 ``REF_ERR``, 5 ``DEC_OVF``, 6 ``RANGE_ERR``,
                                          7 ``LOCK_LOST``
0x04    ``REF_DELAY``   RW     64         13:0 programmed delay in symbols
0x05    ``REF_START``   RO     0          13:0 ``R0`` of the current or last run
0x06    ``START_INDEX`` RO     0          15:0 pairs since the last marker at ``x[0]``,
                                          where the marker pair counts 0; 31:16 number
                                          of runs that have taken ``x[0]``, modulo 65536
0x07    ``REF_DIST``    RO     0          13:0 distance in symbols at the last
                                          pointer change
0x08    ``STEP``        RW     65536      17:0 resampler step, 1.0 is 65536
0x09    ``MU_INIT``     RW     0          9:0 initial interpolation fraction
0x0A    ``GAINS``       RW     0x1C224    3:0 ``MU_REPLICA`` (4), 7:4 ``MU_EQ`` (2),
                                          11:8 ``KP`` (2), 15:12 ``KI`` (12),
                                          19:16 ``TRIM_GAIN`` (1)
0x0B    ``TRIM``        RO     0          11:0 resampler trim, signed
0x0C    ``CHAN_EST0``   RW     0          27:16 real part, 11:0 imaginary part, signed
0x0D    ``CHAN_EST1``   RW     0          as ``CHAN_EST0``
0x0E    ``CHAN_EST2``   RW     0          as ``CHAN_EST0``
0x0F    ``CHAN_EST3``   RW     0          as ``CHAN_EST0``
0x10    ``CAP_CTRL``    RW     0          0 ``ARM`` (write 1 to start, reads 0),
                                          1 ``BUSY``, 2 ``DONE`` (read only)
0x11    ``CAP_ADDR``    RW     0          9:0 capture address; a write starts a read
0x12    ``CAP_DATA``    RO     0          31:16 real part, 15:0 imaginary part
0x13    ``DEC_COUNT``   RO     0          decisions made since ``rst_core_n``, modulo
                                          2^32
0x14    ``DEC_DROP``    RO     0          15:0 decisions dropped since ``rst_core_n``,
                                          held at 65535
0x15    ``LOCK``        RW     0x01C00180 11:0 ``LOCK_LEVEL`` (384), 27:16
                                          ``UNLOCK_LEVEL`` (448)
======= =============== ====== ========== ================================================

The fields ``LOCK_EN``, ``FAR_LOCK``, ``LOCK_LOST`` and the register ``LOCK``
apply from release 1.1. ``LOCK_EN`` resets to 0 and gates what the lock
monitor shows. ``FAR_LOCK`` reads 1 while the monitor is locked and both
``RUNNING`` and ``LOCK_EN`` are set, and 0 otherwise. ``LOCK_LOST`` is set when
the monitor loses its lock while a run is active and ``LOCK_EN`` is set. A run
start, a stop, ``RESTART``, clearing or setting ``ENABLE``, a lane overflow and
a lane, transmit or ring reset alone never set it. ``rst_core_n`` returns
``LOCK``, ``LOCK_EN`` and ``LOCK_LOST`` to their reset values, and
``rst_ring_n`` alone keeps them.

With ``LOCK_EN`` clear, every port and every register read and write behave as
in release 1.0, except that address 0x15 reads the reset value of ``LOCK``
where release 1.0 read 0.

``LOCK`` may be written during a run. The monitor reads ``LOCK_LEVEL`` and
``UNLOCK_LEVEL`` at each evaluation, so a write takes effect at the first
evaluation after it.


Requests that meet on one register or resource
----------------------------------------------

======================================== ===========================================
case                                     outcome
======================================== ===========================================
ring write of 1 to a ``FLAGS`` bit in    the flag stays set, since setting wins
the cycle in which the core sets it
ring write to ``CTRL`` during a run      takes effect in the next cycle; clearing
                                         ``ENABLE`` stops the run at the end of the
                                         slot in progress. Each field acts from that
                                         cycle where the pipeline uses it, so the
                                         first decision that it affects can be
                                         either of two neighbouring decisions, and
                                         ``LOOP_EN``'s integrator update and phase
                                         step can switch one decision apart
``RESTART`` while idle                   deskew restarts; no run starts until
                                         ``ENABLE`` is set
capture read-back during capture write   the write has priority and the read waits
                                         at most one cycle; the data is the
                                         sample now stored, which is the new one
                                         if this capture has written it, else the
                                         previous capture's
``ARM`` during a capture                 the capture restarts at address 0
reference read near the write pointer    the distance is at least 16 symbols at
                                         each pointer change and at each word
                                         that the reader enters; closer,
                                         ``REF_ERR`` is set and the run stops
                                         before the word fetched ahead is used. A
                                         paused writer is caught as the reader
                                         enters the last word written. The next
                                         run starts once the writer moves again
                                         and reloads the reader at the programmed
                                         delay
``dec_ready`` low with the buffer full   the newest decision is dropped, see above
ring write to ``LOCK_EN`` during a       the first decision affected is the one
run                                      whose slot's cycle 1 follows the write's
                                         arrival in clk_core, so it can be either
                                         of two neighbouring decisions
``LOCK_EN`` set during a run             ``FAR_LOCK`` shows the state as it
                                         stands and can read 1 at once. A loss
                                         while ``LOCK_EN`` was clear never sets
                                         ``LOCK_LOST``.
``LOCK_EN`` cleared during a run         ``FAR_LOCK`` reads 0 from the next read,
                                         and a later loss does not set
                                         ``LOCK_LOST``.
ring write to ``LOCK`` during a run      the new levels apply from the first
                                         evaluation after the write
``LOCK_LOST`` set in the cycle of a      the flag stays set, since setting wins
ring clear
``rst_ring_n`` during an access          an access that the core has taken
                                         completes in the registers; no response
                                         is sent; an access not yet taken is lost
``rst_core_n`` during an access          an access not yet completed is answered
                                         with the refused status, and every frame
                                         for the registers is refused until the
                                         core reset has been released
read of ``CAP_DATA`` before a read-back  the last read-back's data
has completed
======================================== ===========================================

A read-back completes within 4 clk_core cycles of the ``CAP_ADDR`` write,
which is well inside one ring access.
