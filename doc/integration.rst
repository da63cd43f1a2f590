Integration notes
=================

bluestem-pcc is delivered as a flat hard block with its GDS, LEF, Liberty
views for the slow, typical and fast corners, the final netlist, SPEF and the
constraints of both modes. This note covers what the chip level must provide
and what it can rely on.

``make views`` writes the views into ``build/bluestem_pcc/views``. Each
Liberty view is written by ``write_timing_model`` in a session that has only
its own corner loaded, so that no corner's clock-to-output leaks into another.
The SPEF comes from OpenRCX with the extraction rules of the kit's flow
scripts, which hold one nominal corner. Until the block is signed off, every
view carries the timing misses listed in the README.

Placement at the chip level
---------------------------

The block's pins are grouped by edge: the converter lanes with their clocks on
the west, the transmit reference on the north, the decoder interface on the
east, and clk_core, the register ring, resets and scan on the south. The block
should be placed so that each group faces its partner, because the lane budget
leaves the lane wiring outside the block only 1.5 ns of hold margin against the
lane clock at the pin.

Signals inside the block use Metal1 to Metal5. The supply pins are the
vertical TopMetal1 straps. TopMetal2 belongs to the chip, and the chip's
TopMetal2 straps feed the block where they cross its TopMetal1 straps. The
block's own static drop is held to 3% per rail at those crossings, so the chip
must budget its own share of the drop on top.

Clocks and resets
-----------------

All five clocks are asynchronous to each other and may start in any order.
The lane clocks and tx_clk may run slower than their nominal rates. A lane
clock that stops while the canceller runs shows as a lane overflow on the
other lane, which stops the run.

Each reset is asynchronous at the pin and is synchronized inside the block.
A reset must be held for at least 8 cycles of every clock it is synchronized
into (see the specification, Resets); with nominal clocks that is 400 ns for
``rst_core_n`` and ``rst_ring_n``, 320 ns for ``rst_tx_n`` and 160 ns for a
lane reset. Resets may be applied in any order and alone. A clock must run
while its reset is asserted, since the synchronizers and the synchronous
resets need edges.

Scan
----

In shift mode the 25 MHz test clock is applied to all five clock ports and
``scan_en`` is held at 1. ``scan_in[15:0]`` and ``scan_out[15:0]`` carry 16
chains, each of one clock domain. In functional mode ``scan_en`` must be 0.

==================== ============ =============================
scan bits            domain       flip-flops per chain
==================== ============ =============================
0                    lane_i_clk   451
1                    lane_q_clk   451
2                    tx_clk       112
3                    ring_clk     101
4 to 15              clk_core     691 or 692
==================== ============ =============================

The counts are those of run r14. The chains are stitched by location after
placement. A listing of every chain in order is written to
``build/bluestem_pcc/scan_chains.txt``.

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
   idle.

Clearing ``CTRL.ENABLE`` puts the block into idle: the datapath's clock stops
after the run drains, while the lanes, the ring and the decision buffer keep
their clocks.
