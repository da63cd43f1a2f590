bluestem-pcc integration
========================

bluestem-pcc is delivered as a flat hard block in IHP SG13G2 with its GDS, a
LEF abstract, Liberty views for the slow, typical and fast corners, the final
netlist, its SPEF and the constraints of the func and shift modes. The die is
2,493.60 x 1,662.40 um. This manual gives what the chip must provide at the
block's pins and what it must leave alone. Every figure names the run that
made it. The release run replaces them once its views are built, and where a
figure is still marked pending, no run has measured it yet.

Pins and placement at the chip level
------------------------------------

Pins are grouped by edge, each group in one ordered run near the middle of
its edge, from south to north on the west and east edges and from west to
east on the north and south edges. Buses run from bit 0 upwards, and each
lane clock sits between bits 5 and 6 of its data. Pin positions are those of
r27, whose floorplan is the frozen one (r25 has the same pins), in um from the die's lower left
corner. Pins are 2.1 um apart on Metal3 and 2.4 um apart on Metal2.

=========== ============================================= ====== ==========================
edge        pins, in order                                layer  span
=========== ============================================= ====== ==========================
west, upper ``lane_i_data[0:5]``, ``lane_i_clk``,         Metal3 y 919.38 to 948.78
            ``lane_i_data[6:11]``, ``lane_i_marker``,
            ``rst_lane_i_n``
west, lower ``lane_q_data[0:5]``, ``lane_q_clk``,         Metal3 y 717.78 to 747.18
            ``lane_q_data[6:11]``, ``lane_q_marker``,
            ``rst_lane_q_n``
north       ``tx_symbol[0:3]``, ``tx_marker``,            Metal2 x 1,235.52 to 1,252.32
            ``tx_valid``, ``tx_clk``, ``rst_tx_n``
east        ``dec_soft_i[0:7]``, ``dec_valid``,           Metal3 y 820.68 to 856.38
            ``dec_ready``, ``dec_soft_q[0:7]``
south       ``scan_in[0:17]``, ``ring_in_data[0:7]``,     Metal2 x 1,149.12 to 1,288.32
            ``ring_in_frame``, ``rst_ring_n``,
            ``ring_clk``, ``clk_core``, ``rst_core_n``,
            ``scan_en``, ``ring_out_frame``,
            ``ring_out_data[0:7]``, ``scan_out[0:17]``
=========== ============================================= ====== ==========================

The port budgets assume that each group faces its partner across a short
channel: the converter at the west edge, the modulator at the north edge, the
decoder at the east edge, and the register ring and the clock source at the
south edge. The lane budget is the tightest of them. A lane's data is timed
against the lane clock at the block's own pin, so the converter's forwarded
clock and its data must be routed as one matched group that keeps the window
of the port table at the pins. Every other budget counts from the clock's
mean arrival at the block's registers, which the chip's clock tree balances
as given below.

Clocks and insertion
--------------------

All five clocks are asynchronous to each other and may start in any order.
The lane clocks and tx_clk may run slower than their nominal rates, never
faster. A lane clock that stops while the canceller runs shows as a lane
overflow on the other lane, which stops the run.

The chip's tree balances each clock against the insertion that the Liberty
view carries for the clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``). These are the earliest and latest arrival over every
sink of the clock, macros included and clock gates left out, without derate.
The registers that capture from an input port or launch to an output port lie
within that range, and their own range is the one that the port budgets see.

Clock arrival in ns at the registers on port paths of the release run's
(r27) final database, without derate, each corner on its own extraction, and
the insertion that each Liberty view of r27 carries:

=========== ========= =============== =============== =============== ===============
clock       port      slow corner,    fast corner,    Liberty slow,   Liberty fast,
            registers min / max       min / max       min / max       min / max
=========== ========= =============== =============== =============== ===============
clk_core    172       1.859 / 2.101   0.828 / 0.931   1.788 / 2.369   0.756 / 1.036
lane_i_clk  16        0.903 / 0.935   0.390 / 0.415   0.903 / 1.004   0.390 / 0.437
lane_q_clk  17        0.938 / 0.999   0.401 / 0.432   0.938 / 1.031   0.399 / 0.443
tx_clk      25        0.890 / 1.028   0.372 / 0.456   0.882 / 1.057   0.368 / 0.505
ring_clk    97        0.562 / 0.635   0.232 / 0.275   0.562 / 0.635   0.232 / 0.275
=========== ========= =============== =============== =============== ===============

The typical view carries clk_core 1.135 / 1.501 ns, lane_i_clk 0.571 / 0.646,
lane_q_clk 0.592 / 0.659, tx_clk 0.558 / 0.695 and ring_clk 0.353 / 0.407 ns.
The insertion that the Liberty views of releases 1.1 and 1.2 carry is listed
in the release notes.

Clock gates also capture from ports: eight on clk_core, whose enables take
``dec_ready``, and two on tx_clk, whose enables take ``tx_valid`` and
``tx_marker``. Their clock arrives earlier than the registers' (clk_core
1.518 to 1.554 ns, tx_clk 0.411 to 0.457 ns on r27 at the slow corner), and
the Liberty view counts them as no sinks.

``tools/port_insertion.tcl`` prints both, one corner a session, on the
parasitics that the corner's view was written on:

.. code-block:: text

   BUILD_DIR=build/bluestem_pcc CORNER=slow LIBERTY=build/bluestem_pcc/views/bluestem_pcc_slow.lib \
     openroad -exit tools/port_insertion.tcl

The block's own clock targets at the slow corner are 0.6 ns of skew and
2.7 ns of insertion for clk_core, and 0.5 ns and 2.7 ns for each lane clock.
On r27 clk_core has 0.474 ns of skew and 2.420 ns of insertion, lane I
0.078 ns and 1.054 ns, lane Q 0.069 ns and 1.083 ns (``make
check-clock-skew``, with derate).

Port timing
-----------

The budgets below are the time outside the block, from constraints/func.sdc
and constraints/shift.sdc. "Pin" counts from the clock edge at the block's
clock pin, and "mean" from the clock's mean arrival at the block's registers.
Minimum delays are 0 where none is given.

=================================== ============ ============== =============== =========
ports                               clock        input, max/min output, max/min reference
=================================== ============ ============== =============== =========
``lane_i_data[11:0]``,              lane_i_clk   9.0 / 1.5 ns                   pin
``lane_i_marker``
``lane_q_data[11:0]``,              lane_q_clk   9.0 / 1.5 ns                   pin
``lane_q_marker``
``tx_symbol[3:0]``, ``tx_marker``,  tx_clk       16.0 ns                        mean
``tx_valid``
``dec_ready``                       clk_core     3.8 ns                         mean
``dec_soft_i[7:0]``,                clk_core                    4.3 ns          mean
``dec_soft_q[7:0]``, ``dec_valid``
``ring_in_data[7:0]``,              ring_clk     20.0 ns                        mean
``ring_in_frame``
``ring_out_data[7:0]``,             ring_clk                    20.0 ns         mean
``ring_out_frame``
``scan_in[0]``, ``scan_out[0]``     lane_i_clk   6.8 ns         6.8 ns          mean
``scan_in[1]``, ``scan_out[1]``     lane_q_clk   6.8 ns         6.8 ns          mean
``scan_in[2]``, ``scan_out[2]``     tx_clk       13.6 ns        13.6 ns         mean
``scan_in[3]``, ``scan_out[3]``     ring_clk     20.0 ns        20.0 ns         mean
``scan_in[17:4]``,                  clk_core     3.404 ns       3.404 ns        mean
``scan_out[17:4]``
=================================== ============ ============== =============== =========

The functional constraints time the lane clocks at 17.0 ns and tx_clk at
34.0 ns, tighter than their specified 20 and 40 ns, and the scan ports at 40%
of the period of their chain's clock as timed. In the shift mode a 40 ns test
clock is defined on each of the five clock ports, and every data port has
16.0 ns each way against the test clock of its own domain, at its mean
arrival.

Every input, the clock ports included, is timed as driven by
``sg13g2_buf_4``, and every output as loaded with 20 fF. A chip that drives a
port more weakly or loads it more must time the port with its own values. The
reset ports are asynchronous. Each reaches only the first stage of its
synchronizers, within 6.0 ns, and has no hold check. The port budgets are met
at sign-off on r27 with +0.864 ns of output setup slack and +0.147 ns of
output hold slack (shift mode, fast corner).

Resets
------

Each reset is asynchronous at the pin and is synchronized inside the block.
It must be held for at least 8 cycles of every clock that it is synchronized
into (see the specification, Resets). At the specified periods that is:

================= ============================================ ==============
reset             synchronized into                            at least
================= ============================================ ==============
``rst_core_n``    clk_core, lane_i_clk, lane_q_clk, ring_clk   400 ns
``rst_ring_n``    ring_clk, clk_core                           400 ns
``rst_tx_n``      tx_clk, clk_core                             320 ns
``rst_lane_i_n``  lane_i_clk, clk_core                         160 ns
``rst_lane_q_n``  lane_q_clk, clk_core                         160 ns
================= ============================================ ==============

A clock that runs slower than specified lengthens its reset in proportion.
Resets may be applied in any order and alone. Every clock must run while a
reset that it is synchronized into is asserted, because the synchronizers and
the synchronous resets need its edges.

Scan
----

In the shift mode the 25 MHz test clock is applied to all five clock ports
and ``scan_en`` is held at 1. ``scan_in[17:0]`` and ``scan_out[17:0]`` carry
18 chains, each of one clock domain, so no lockup latches are needed. The
chains are stitched by location after placement, and a synchronizer's two
stages are always adjacent. The macros are not scanned.

============ ============ =========== =====
scan bits    domain       flip-flops  run
============ ============ =========== =====
0            lane_i_clk   451         r27
1            lane_q_clk   451         r27
2            tx_clk       112         r27
3            ring_clk     101         r27
4 to 17      clk_core     594 or 595  r27
============ ============ =========== =====

Releases 1.1 and 1.2 add their new flip-flops to the core chains only. In
release 1.1 (run lockmon-4) each core chain holds 599 or 600 flip-flops, and
in release 1.2 (run v1_2-5) again 599 or 600, with the two new ring-average
flip-flops in two chains that held 599.

Every chain of a run is listed in order, flip-flop by flip-flop, in
``build/RUN/scan_chains.txt``.

Supply
------

The supply pins are the block's vertical TopMetal1 straps, 2.4 um wide,
over the core rows from about y 22 to 1,637 um. Each net has 41 straps at a
60 um pitch, VDD centred at x = 31.8 + 60 k um and VSS at x = 61.8 + 60 k um
for k = 0 to 40 (r27). A VDD and VSS pair is centred on the channel between
the reference macro columns.

The chip feeds the block from its own TopMetal2 straps, with vias where they
cross the block's TopMetal1 straps. The block's share of the static IR drop is
3% per rail, counted from those crossings, and the chip budgets its own drop
from the pads to the crossings on top. Sign-off on r27 measured 0.074% on the
block at 88.19 mW (its workload at the typical corner, about 73 mA at 1.20 V),
with every TopMetal1 strap fed over its whole length. The drop along a strap
between two of the chip's crossings is therefore not in that figure, and the
chip's TopMetal2 pitch must be checked against the 3% share.

What the chip must not do
-------------------------

- Route signals over the block on Metal1 to Metal5, or use TopMetal1 over
  it. The LEF abstract obstructs those layers over the whole block. TopMetal2
  over the block is the chip's.
- Drive ``scan_en`` high outside the shift mode. The functional timing holds
  it at 0.
- Run a clock faster than its specified period: clk_core 8.51 ns, the lane
  clocks 20 ns, tx_clk 40 ns, ring_clk 50 ns.
- Stop a clock while a reset that it is synchronized into is asserted, or stop
  a lane clock while the canceller runs.
- Release a reset earlier than the table in Resets allows.
- Hold ``dec_ready`` low for longer than the decision buffer covers (see the
  specification, Decision output). Decisions are then dropped and counted.
- Connect a far end whose symbol clock is not frequency-locked to tx_clk. The
  far end's symbol phase may wander slowly within the equalizer's span, as the
  far-end section of the interface description sets out.

Bring-up sequence
-----------------

1. Release the resets with all clocks running.
2. Write ``REF_DELAY``, ``STEP``, ``MU_INIT``, ``GAINS`` and the channel
   estimate over the ring.
3. Start the transmit reference with a marked symbol, and the lanes with
   their frame markers.
4. Set ``CTRL.ENABLE`` with the adaptation bits. ``STATUS.RUNNING`` rises once
   the lanes are aligned and the window has filled past the delay.
5. Use the residual capture (``CAP_CTRL``, ``CAP_ADDR``, ``CAP_DATA``) for the
   firmware delay search, and correct ``REF_DELAY`` while the canceller is
   idle. A delay of at least 24 symbols is advised: at 16 the reader enters
   its first words about two symbols inside the distance check's bound, which
   the trim's first updates can take at a large clock offset, and the run
   then stops with ``REF_ERR``.

Clearing ``CTRL.ENABLE`` puts the block into idle. The datapath's clock stops
after the run drains, while the lanes, the ring and the decision buffer keep
their clocks.

Far-end lock monitor
--------------------

The lock monitor stops the remodulated subtraction while the far-end
decisions are unreliable. It was added in release 1.1, and release 1.2
changes its ring average and what it shows while ``CTRL.LOCK_EN`` is clear.
Its pins, clocks, resets and timing budgets are those of release 1.0. The
registers are set out in the interface description:

========================= ======= ===================================================
field                     address use
========================= ======= ===================================================
``CTRL.LOCK_EN`` (bit 5)  0x01    set to let the monitor stop the subtraction and to
                                  show its state; resets to 0
``STATUS.FAR_LOCK`` (4)   0x02    the monitor is locked; reads 0 while no run is
                                  active or ``LOCK_EN`` is clear
``FLAGS.LOCK_LOST`` (7)   0x03    set when a run loses lock while ``LOCK_EN`` is set;
                                  write 1 to clear
``LOCK.LOCK_LEVEL``       0x15    bits 11:0, error level below which lock is taken
``LOCK.UNLOCK_LEVEL``     0x15    bits 27:16, error level above which lock is lost
========================= ======= ===================================================

The monitor runs whatever ``LOCK_EN`` holds. With ``LOCK_EN`` clear, every
port and every register read and write behave as in release 1.0, except that
address 0x15 reads the reset value of ``LOCK`` where release 1.0 read 0.
Firmware written for release 1.0 that reads 0x15 as an unlisted address must
allow for it.

Firmware sets ``CTRL.LOCK_EN`` with the other ``CTRL`` bits when it enables
the canceller. The level defaults (``LOCK`` reads 0x01C0_0180 after
``rst_core_n``) are derived at the lowest operating Es/N0 and need no change.
``LOCK`` may be written during a run, and the new levels apply from the first
evaluation after the write. Setting ``LOCK_EN`` during a run shows the state
at once, and a loss that happened while it was clear never sets
``LOCK_LOST``.

Loss is found by the ring average, the share of decisions on the outer ring,
averaged over 256 decisions and read in 64ths. The lowest locked share
measured at 9 dB without wander, over decisions 1,024 to 20,479, is 0.637, a
ring average of 40.75. Every run starts unlocked with the ring average at 40,
the lower bound of the lock band (40 to 56), so the first lock waits only for
the error average to fall below ``LOCK_LEVEL``. In the reference model a run
with the far end present locks at decision 213 to 296, and the bench allows
512. While a run is unlocked the replica adapts on the plain residual, more
slowly but without the far end's decisions. A locked run unlocks when the ring
average falls below 28 or rises above 60.

Times to unlock at 9 dB, in decisions from the loss, come from the chain
computation of ``make lock-hold`` on the measured model shares and from the
model's own runs (specification, Operating Es/N0 and the lock levels). The
walk-out figures span the 12 lost positions set out after the table:

================================= ====================== ==================== ===============
loss                              chain, median          chain, 99.9%         model (runs)
================================= ====================== ==================== ===============
far-end carrier stopped           146                    168                  128 to 148 (8)
far end walked out to a lost      640 to 812             1,651 to over 2,048  266 to 1,020
position                                                                      (96)
================================= ====================== ==================== ===============

A walk-out is found only where the far end's delay leaves the equalizer's
centre tap on the edge of the pulse. Past the equalizer's span these are the
delays within 0.05 lane samples of 4.5 and 6.5 with ``x[0]`` in the first
half of a far-end symbol, and of 5.5 and 7.5 with ``x[0]`` in the second
half. With ``x[0]`` in the other half, and at whole-sample delays, the ring
share stays at 0.69 to 0.81 and the monitor stays locked. A run that starts
with the far end already lost, or without a far-end carrier, never locks.

``FLAGS.LOCK_LOST`` is the firmware's sign that the far end left the
supported condition during a run. The equalizer and the carrier loop keep
adapting, so a far end that returns is locked again. A lock that does not
return within the time firmware allows is cleared by ``CTRL.RESTART``, which
starts a new run from the equalizer's centre tap. A run's start, its stop,
``RESTART``, idle and a reset never set the flag.

The monitor has these known limits at 9 dB:

- At 9 dB the equalizer drifts over long runs, so the ring share falls with
  run time. With the tolerated wander of 0.1 lane samples the
  lower bound is crossed 0.016 times an hour over decisions 1,024 to 20,479,
  but over 33,000 decisions the lowest share reads 0.548, where it is crossed
  about 800 times an hour. In one model run of 520,000 decisions without
  wander, outside the measured input, the share fell to 0.01 by about
  decision 200,000 and the monitor unlocked. ``LOCK_LOST`` can therefore be
  set in a long run at 9 dB with no change at the far end.
- A walk-out is found only within 0.05 lane samples of the x.5 positions
  above, in one half of the symbol phase. From 0.1 to 0.2 lane samples away
  from x.5 the ring share is 0.39 to 0.52, and the monitor unlocks late or not
  at all.
- At 6 of the 12 lost walk-out positions (4.55 and 6.55 in the first half,
  5.45, 5.55, 7.45 and 7.5 in the second) the chain leaves a chance of
  1.1 x 10^-3 to 7.7 x 10^-3 that the unlock comes later than 2,048
  decisions, which misses the limit of 10^-3 set for a 20-seed test.

These figures come from the reference model of release 1.2 and the chain
computation. On the RTL, the bench runs ``test=resets_core,lock_stop,seed=7``
and ``test=refwin,lock_walk,lock_out,seed=11`` gave
first locks at decision 197 to 240, unlocks 117 to 147 decisions after each
of 20 carrier stops, and 397 to 1,297 decisions after each of 40 walk-outs
reached the lost range (sign-off bench of run v1_2-5).

Views
-----

``make BUILD_DIR=build/RUN views`` builds the views of a run from its final
database into ``build/RUN/views``. Release 1.1's views are built by ``make
lockmon`` into ``build/bluestem_pcc_lockmon/views``, and release 1.2's by
``make v1_2-views`` into ``build/bluestem_pcc_v1_2/views``.

=========================== ====================================================
view                        made by
=========================== ====================================================
``bluestem_pcc.gds``        the GDS stage, KLayout with the kit's cell and
                            macro layouts
``bluestem_pcc.lef``        ``write_abstract_lef -bloat_occupied_layers``
``bluestem_pcc.spef``       OpenRCX with the extraction rules of the kit's flow
                            scripts, which hold one nominal corner
``bluestem_pcc_slow.lib``,  ``write_timing_model`` in the func mode with
``bluestem_pcc_typ.lib``,   propagated clocks, in a session that has only its
``bluestem_pcc_fast.lib``   own corner's Liberty of the kit loaded (revision
                            0.1.4 for the standard cells); the typical view on
                            the nominal SPEF, the slow and fast views on the
                            same extraction with its capacitance scaled by 1.12
                            and 0.88
``bluestem_pcc.v``          the final netlist, fill cells removed
``bluestem_pcc_func.sdc``,  ``write_sdc`` of each mode's constraints on the final
``bluestem_pcc_shift.sdc``  database
=========================== ====================================================

The Liberty views model the func mode only. Shift timing at the chip level
uses the netlist, the SPEF and the shift constraints. The SPEF view holds the
nominal extraction. A chip analysis of the netlist at the slow and fast
corners scales its capacitance as the slow and fast views do, since sign-off
times the block that way.

The views of a release are committed with the commit that adds them naming
the run and the command that made them, and the release's sign-off compares
each committed LEF and Liberty view with the one just built from that run. Every view carries the
block's open timing items until the block is signed off as a whole.
