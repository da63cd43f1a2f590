Trial-4: placed timing within the mark
======================================

Trial-3 (commit 24bc1e1) placed at -3.095 ns. The worst endpoints were read by
start and end register group on its detailed placement, with placement
parasitics and ideal clocks:

.. code-block:: text

   -3.095   34  remod.decision_re      -> remod.earlier_term_re
   -2.509   17  remod.decision_im      -> remod.far_end_1_im
   -2.465    6  slicer.magnitude_x     -> remod.current_re
   -2.442    5  slicer.magnitude_x     -> carrier_loop.dec_point_re
   -1.902   27  carrier_loop.rotate_cos -> carrier_loop.derotate_product
   -1.187   16  equalizer.products_first -> carrier_loop.z_re
   -1.005   60  replica.g_pair.u_pair.slot_commit -> replica.g_pair.u_pair.row_fine_re

Two causes covered most of it.

The remodulator decoded each quarter point into its row selection (a negation,
a compare and a case) between the decision register and a six-term sum, and
formed three times the channel value with an adder on the same path. The row
controls are now decoded from the 4-bit decision index when the decision
loads, and the triples are registered beside the channel values. The current
decision, which comes straight from the slicer, is decoded from its index by a
table, two gate levels deep.

The paths from the slicer, the loop's table registers and the replica's slot
phase began with two or three levels of ``sg13g2_buf_1``. ``repair_design``
builds the fanout trees that the Liberty limit of 8 needs from the smallest
buffer, and nothing repaired setup before the clock tree. Placement now runs
``repair_timing -setup`` before detailed placement. The same repair on the
trial-3 database alone gave -0.128 ns in 118 s.

The slicer's ring and sector tests are now each the sign of one sum, so that
synthesis builds one adder tree for each (6.68 to 6.29 ns for the unit alone),
and the derotator reads table registers of its own. A trial of Yosys's Booth
multipliers, carry-save trees and Kogge-Stone carries on the trial-3 RTL made
the placed timing worse (-5.42 ns) and was dropped.

========================= ============ ============ ==============
run                       trial-3      trial-4      trial-4 tree
========================= ============ ============ ==============
stage                     placement    placement    clock tree
logic cells               80,898       81,047       81,047
WNS (ns)                  -3.095       -0.104       -0.204
TNS (ns)                  -430.0       -0.560       -2.560
failing endpoints         564          13           37
hold, fast corner (ns)    not run      not run      +0.043
========================= ============ ============ ==============

Worst placed paths of trial-4 (commit 705d64a):

.. code-block:: text

   clk_core: WNS -0.104 ns, TNS -0.560 ns, 13 failing endpoints
   -0.104  39  remod.current_im[4]            -> remod.far_end_0_im[12]
   -0.097  53  carrier_loop.held_re[0]        -> _316314_/D
   -0.091  42  carrier_loop.derotate_product  -> slicer.magnitude_x[14]

Synthesis still merged the derotator's table copy with the error path's copy
(``derotate_cos`` drives ``rotate_product``), so that change gained little.
The scan chains were stitched by location in this run, before detailed
placement.

Clock tree insertion
--------------------

The first tree (repeaters every 100 um) met the core skew but not the
insertion: clk_core arrivals at the flip-flops spread from 3.189 to 3.674 ns
(skew 0.485 ns, insertion 3.674 ns against 2.7). The ungated branch carried a
chain of twelve ``sg13g2_buf_16`` delay buffers ahead of its gate, added by the
tree builder to match the deeper gated branch, and the gated branch had a
``sg13g2_buf_8`` repeater every 100 um on its way across the die. The tree was
rebuilt from the same placement with the repeater distance at 250, 400 and
600 um, measured with the project's skew script on placement parasitics:

=============== ========== ============== ================ ================
distance (um)   core skew  core insertion gated insertion  ungated insertion
=============== ========== ============== ================ ================
100             0.485      3.674          3.562            3.674
250             0.375      2.854          2.780            2.854
400             0.427      2.776          2.568            2.776
600             0.421      2.611          2.496            2.611
=============== ========== ============== ================ ================

The flow now uses 600 um. The lane trees were unchanged at 0.085 ns of skew and
0.985 ns of insertion.

Wire estimate
-------------

Every figure above uses the LEF's layer values for the wires. The sign-off
extraction of the routed trial-4 database found about twice the capacitance
on long nets, and its setup slack was -4.957 ns (full-pass.rst). With the
estimate scaled to the extraction, the same flow placed at -4.19 ns. The 5%
mark at placement is therefore not met on realistic wires.
