Third pass: repair that sees the wires, timing-driven placement, electrical faults
==================================================================================

r13 was the best routed database at the start of this pass: sign-off open on
setup (-0.351 ns), on electrical limits and on the ``rtl`` check. r14, with
the read registers kept ahead of the tables, placed better but read -0.984 ns
once routed and -1.567 ns after its ECO. This pass looked for the causes in
the ECO and in the repair of every stage, and for the electrical faults.
Runs r15 to r21 are in runs.rst; e14 is an ECO trial on r14's routed database.

What the ECO's repair saw
-------------------------

Every earlier ECO read the extraction and then repaired with no parasitic
estimate set up. The log says so on each run:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

A net that the repair changes loses its extracted parasitics, and without an
estimate it is read with no wire at all. r14's ECO therefore reported
+0.013 ns after sizing 52 cells, and then routed every net again. The ECO now

- extracts the routed database in a session of its own (``flow/extract.tcl``,
  which writes no database, since extraction drops the router's minimum-area
  patches in memory),
- removes the fill, sets up the placement estimate with the wire values
  scaled to the extraction, and reads the extraction over it, so that
  untouched nets keep their extracted values and changed nets get an
  estimate (removing the fill after the estimate stopped repair with
  EST-0104),
- and routes again only the nets of cells that are new, resized, moved or
  rewired; every other net keeps its wires. An incremental global route from
  the guides in the database stopped inside the repair (GRT-0703, a pin with
  no segment, since cells had moved after those guides were made), so the
  global route is a full one, and the detailed router keeps the wires that
  still stand.

Trial e14 ran this on r14's routed database: 2,750 of 107,708 nets routed
again, detailed routing clean after five passes, the first two of about
3 minutes each (against 10 minutes for the first pass of a full route). The repair's own
estimate went from -0.984 to -1.050 ns, and the extraction after the ECO read
-2.337 ns. The worst path had gained a run of five ``rebuffer`` cells from
the ECO on top of the runs from placement, and the rerouted nets of the
resized cells took detours. The ECO has no setup repair since then: it
repairs capacitance, slew and fanout (with 20% capacitance margin), hold, and
capacitance and fanout again after the hold buffers. On e14 no pin was over
its capacitance limit after the ECO, against 28 found before it.

Runs of rebuffer cells
----------------------

Every routed run so far had its worst path in the first replica pair's
product sum, from ``row_large_re[0]`` or ``row_fine_re[0]`` to ``product``.
On r19's clock-tree database a second ``repair_timing`` followed by
``detailed_placement`` took setup from -0.805 to -1.532 ns, and the path then
held 34 ``sg13g2_buf_1`` rebuffer cells in a row, each driving the next
(3.6 ns in all):

.. code-block:: text

   1 0.004 0.051 0.206  6.926 rebuffer44962/X (sg13g2_buf_1)
   1 0.004 0.042 0.110  7.037 rebuffer44961/X (sg13g2_buf_1)
   ...
   1 0.013 0.096 0.187 11.160 rebuffer44929/X (sg13g2_buf_1)

With every run of four or more such cells taken out after the repair, the
same steps gave -0.665 ns. ``flow/repair.tcl`` finds the runs, and the
placement, clock-tree and global-route stages call it after their setup
repair (commit bfd9f20). Shorter runs stay: taking out every single-load
rebuffer cell cost 0.09 ns at placement (r18), and taking out the runs of two
or more from r14's routed database cost 0.17 ns, since there they repeat long
wires. ``remove_buffers`` is given the names as separate arguments; with the
list as one argument it removed every buffer of the design in a trial
(-28.6 ns).

Timing-driven placement
-----------------------

Placement so far ran without timing weights. r18 and r19 share one netlist
and every setting but that one:

=========== ============== ============= =============== ================
run         placed         clock tree    global route    extracted, route
=========== ============== ============= =============== ================
r18         -0.392, 254    -0.807, 207   -1.563, 926     not routed
r19         -0.187, 18     -0.805, 45    -1.344, 509     -0.587, 6
r20         -0.187, 18     -0.323, 42    -1.141, 510     see below
=========== ============== ============= =============== ================

(WNS in ns and failing endpoints, slow corner; r20 adds the removal of the
rebuffer runs to r19.)

Synthesis trials
----------------

Two synthesis changes were tried and taken back:

- Arrays mapped word by word before the generic script
  (``memory -nowiden``), so that the equalizer's lane operands keep their RTL
  words as flop names for the ``rtl`` check. The netlist, timed without wires,
  lost 1.34 ns (-4.98 against -3.64 ns for r14's) and r15 placed at -1.078 ns.
- Carry-save adder trees (``synth -arith_tree``), for the whole design (r16,
  r17: -1.911 and -1.671 ns placed, most of it in the replica's accumulators)
  and for the replica's product sum alone (no gain on that path in the
  netlist timed without wires). A Kogge-Stone carry map for every adder
  changed the product path by 0.07 ns there, for 2% more area, and was not
  taken.

A change to the replica pair's RTL was tried and taken back: the two 2-bit
counts of inverted rows joined the large rows in the row cycle, where the
large rows are plain shifts with 1.5 ns to spare (r19, extracted), so that the
product added four rows instead of six (the same value modulo 2^22; the bench
passed). Its run r21 placed at -0.171 ns but read -2.174 ns at global route,
on a path that its placement stretched (``residual.aligned[1]`` to
``residual.early_parts``), against -1.141 ns for r20. r21 was stopped there,
and the RTL stays as r20 built it (commits 22ca18d and 5bfc59c).

Electrical faults
-----------------

- Ports on logic. Sign-off found 39 ports whose nets reached logic with no
  buffer. The detailed-placement stage now runs ``buffer_ports`` after the
  scan stitching, with scan_en freed for it (92 buffers). With the buffers
  held by dont_touch, ``repair_design`` stopped on the nets that they load
  (RSZ-3006), so they are not held.
- Clock fanout. The tree builder holds each leaf cluster to 8 flip-flops, but
  the root buffer of a small gated tree drove every cluster itself (16 or 32
  loads). The clock-tree stage now splits each clock buffer's loads by
  location into groups of at most 8, each behind a ``sg13g2_buf_8`` at the
  group's centre (58 to 60 buffers a run). At the clock-tree stage the gated
  branch ended 0.055 ns later in r18 than in r14.
- SRAM read data. repair_design keeps 20% capacitance margin in every stage,
  and the ECO repairs capacitance on the extracted wires.

Run r19 to GDS and sign-off
---------------------------

r19 (``make gds`` at commit 26432b7, 8 threads) routed with no overflow
(Metal2 47%) and no violation. Extracted before the ECO it read -0.587 ns on
6 endpoints (r13: -0.421 ns on 58), and after the ECO -0.720 ns on the flow's
extraction. ``signoff run signoff/bluestem_pcc.toml`` on it (with the RTL of
commit 22ca18d checked out, which only the ``rtl`` check reads):

.. code-block:: text

   PASS  lock, design, placement, bench, structure, size, antenna, equiv, coverage,
         grid, crossings, macros, mutants, parasitics, corners, gatesim, exceptions,
         constrained, sdc, power, routing, ir, lvs, drc
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst
                      ref_window.bank_macro[3].sram.macro/B_DOUT[29] 64.5 fF (at most 64)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.71172 ns (at least 0),
                      replica.g_pair[0].u_pair.row_large_re[0]$_DFFE_PP_/Q to
                      replica.g_pair[0].u_pair.product[21]$_DFFE_PP_/D; 6 of 19267 endpoints miss
   FAIL  clocks       slew/func/typ_1p20V_25C: 154.95 ps (at most 150),
                      replica.line_index[3]$_DFFE_PP_/CLK; 4 of 9415 pins over
   OPEN  rtl          1633 of 9517 registers' next states differ from the RTL
   FAIL  record       setup slack, wire length and excepted endpoints moved from r13's record

Against r13, the ports all have a buffer (port_buffers passes), no clock
buffer drives more than 8 pins (fanout passes), and 1 pin is over its
capacitance limit instead of 10. The clock transition fault is new: a leaf net
of the tree builder spans 340 um under one buf_16 (172 ps at the slow corner).

Run r20 to GDS and sign-off
---------------------------

r20 (``make gds``, flow of commit d5e4c0f, 8 threads) shares r19's netlist
and placement and adds the removal of rebuffer runs at the clock-tree and
global-route stages. Extracted before the ECO it read -0.287 ns on
3 endpoints, and after the ECO -0.090 ns on 2 on the flow's extraction.
``signoff run signoff/bluestem_pcc.toml -D run=r20``:

.. code-block:: text

   OPEN  slack        setup/func/slow_1p08V_125C: -0.038585 ns (at least 0),
                      replica.g_pair[0].u_pair.row_large_re[0]$_DFFE_PP_/Q to
                      replica.g_pair[0].u_pair.product[20]$_DFFE_PP_/D; 1 of 19267 endpoints miss
   FAIL  clocks       slew/func/typ_1p20V_25C: 153.57 ps (at most 150),
                      replica.line_index[3]$_DFFE_PP_/CLK; 1 of 9415 pins over
   OPEN  rtl          1405 of 9523 registers' next states differ from the RTL
   PASS  electrical, drc (3256 s), lvs, routing, antenna, gatesim, equiv, power (87.785 mW), ir
         and every other check

Both misses had one cause each, read from the reports:

- The worst path ran through ``_202192_`` (``sg13g2_xor2_1``, the only size
  of the cell) into a 47 fF net, at a transition of 0.63 ns and a delay of
  0.62 ns. Setup repair by sizing cannot mend a cell that has no stronger
  size, and the ECO does no buffering.
- The ECO's clock split found the leaf net ``clknet_3_2__leaf__157655_`` over
  its limit. Its driver stands about 270 um from four of its six flip-flops
  (``replica.line_index[0..3]``) and 70 um from the other two. The split
  moved the farther half of the loads, three of the four, and left
  ``line_index[3]`` alone on the long wire.

Closing ECO on r20's route (r22)
--------------------------------

The ECO now gives each cell on a path within 0.1 ns of failing that has no
stronger size and a transition over 0.35 ns a ``sg13g2_buf_4`` beside it,
which drives the net in its place (``flow/weak_drivers.tcl``). The clock
split moves the loads beyond the widest gap in distance from the driver. On
r20's routed database (run r22, commit dfe9591):

.. code-block:: text

   weak drivers: _118790_ of _202192_ (sg13g2_xor2_1) now driven by a sg13g2_buf_4
   weak drivers: _118761_ of _202148_ (sg13g2_xnor2_1) now driven by a sg13g2_buf_4
   clock slew: clknet_3_2__leaf__157655_, 4 of 6 loads behind clkbuf_slew_0
   eco, placed: slow setup, WNS 0.086 ns, TNS 0.000 ns, 0 failing endpoints
   eco: 2830 nets of 108659 to route again
   final: slow setup, WNS 0.075 ns, TNS 0.000 ns, 0 failing endpoints
   final: fast hold, WNS 0.035 ns, TNS 0.000 ns, 0 failing endpoints

The split function also took the buffer's master from a variable that the
loop over clock pins overwrote with each load's master. On r20 the last pin
read happened to be on a ``sg13g2_buf_16``, so the split buffer came out
right; it now has a variable of its own.

``signoff run signoff/bluestem_pcc.toml -D run=r22``:

.. code-block:: text

   slack setup/func/slow_1p08V_125C pass 0.12684 ns (at least 0),
         slicer.magnitude_x[11]$_DFFE_PP_/Q to slicer.dec_point_im[4]$_DFFE_PP_/D
   slack hold/func/fast_1p32V_m40C pass 0.027312 ns (at least 0),
         ref_window.word_addr[4]$_DFFE_PP_/Q to ref_window.bank_macro[3].sram.macro/A_ADDR[4]
   clocks slew/func/typ_1p20V_25C pass 110.81 ps (at most 150),
         ref_window.write_symbol_addr[6]$_SDFFE_PN0P_/CLK; 0 of 9415 pins over
   electrical capacitance/func/slow_1p08V_125C pass 0 pins over;
         worst capture.bank_macro[1].sram.macro/A_DOUT[12] 54.33 fF (at most 64)
   PASS  drc (862 rules, 3357 s), lvs (256355 instances, 109339 nets), routing, antenna,
         gatesim, equiv, power (87.78 mW), ir (0.087%) and every other check
   OPEN  rtl          1405 of 9523 registers' next states differ from the RTL

``slack`` and ``clocks`` were reported as failed only because their pending
rows had nothing left under them; the rows were removed.

==================== ============ ============ ============
figure               r19          r20          r22
==================== ============ ============ ============
setup, sign-off      -0.712 ns    -0.0386 ns   +0.127 ns
hold, sign-off       met          +0.033 ns    +0.027 ns
clock transition     154.95 ps    153.57 ps    110.81 ps
pins over capacit.   1            0            0
==================== ============ ============ ============

The own checks on r22 (``make -k`` at commit dfe9591) pass but for the core
clock insertion (2.851 ns against 2.7) and the length of the core scan
chains (692 against 600); both are in signoff/pending.

The rtl check's differences
---------------------------

``points.txt`` of the ``rtl`` check held 554 differing and 851 unmatched
registers, all downstream of the resampler's ``stage_valid[1]``. The
resampler kept ``first_select``, ``second_select`` and ``third_select`` as
copies of ``stage_valid[1]``, ``[3]`` and ``[5]`` (same clear, clock and
input). Synthesis merged each pair into one flip-flop, and the merged
flip-flop had no partner in the RTL, so ``launch`` and every register that it
reaches differed: the resampler's ``pending``, ``fraction`` and buffers, then
deskew's ``pair_count``, ``start_index`` and ``index_pending`` through
``pair_ready``, then the lanes' ``read_select``, ``read_gray`` and
``head_data`` through deskew's pops. A smaller group in the equalizer
(``step_down_b``) came from ``half_step_minus[0]`` merged into
``half_step[0]`` and the upper bits of ``half_step_minus`` merged into one
flip-flop.

The RTL of commit fb72eb3 reads the stage flags directly and keeps the two
constants as registers of their own (16 flip-flops more). Both modules were
proved equal to the previous RTL in Yosys. On a synthesized and floorplanned
netlist of the new RTL, the check's registers item passed: 0 differing,
0 unmatched, 9,546 of 9,713 points proved and the rest on its random runs.
The previous RTL gave 554 and 850 on the same kind of netlist, so the back
end was not the cause.

Clock root (r23)
----------------

The own check found core insertion 2.851 ns on r20 and r22, against 2.7.
About 480 gated flip-flops arrive after 2.7 ns, so no single leaf sets it.
The tree builder had put two ``sg13g2_buf_16`` levels between the clk_core
pin and the root gates, which stand beside the pin (root gate clock pin at
0.434 ns). The clock-tree stage now takes them out, so that the pin drives
the root gate itself (commit b2ca030). r23 reran r20's placement from the
clock-tree stage with it:

.. code-block:: text

   clock tree: clkbuf_1_1__f_clk_core, clkbuf_0_clk_core taken out ahead of root_gate.gate_cell
   root_gate.gate_cell: clock at CLK 0.173 ns, at GCLK 0.645 ns
   FIGURE core_skew_ns 0.538  at most 0.600
   FIGURE core_insertion_ns 2.684  at most 2.700

Setup and hold stayed where r20 had them (global route -1.141 ns, routed
-0.306 ns, final +0.111 ns and +0.032 ns on the flow's extraction). Sign-off
on r23 failed the clock transition on one tx_clk flip-flop
(``ref_window.write_symbol_addr[6]``, 225.27 ps at the typical corner). The
ECO's split at the widest gap had counted the tree builder's dummy load,
3 um from the driver, as the near group, and put the other five flip-flops,
on opposite sides of the driver, behind one buffer between them, 700 um from
that flip-flop. The split now groups flip-flops by location (single linkage
within 100 um) and gives each group more than 200 um from the driver a buffer
at its centre (commit b9de69e). On r23's route that makes three buffers for
the net; on r20's route it moves the same four ``line_index`` flip-flops.

Run r24 to GDS and sign-off, RTL freeze
---------------------------------------

r24 (``make gds`` from synthesis, 8 threads) builds the RTL of commit
fb72eb3 with the clock root of b2ca030 and the ECO of b9de69e. The netlist
holds 16 flip-flops more (9,431 scan flip-flops), and the outline grew with
it, since the floorplan sizes the core to 52% utilization.

================= ============ ============ ============ ================
run               placed       clock tree   global route routed, extracted
================= ============ ============ ============ ================
r20               -0.187, 18   -0.323, 42   -1.141, 510  -0.287, 3
r24               -0.174, 51   -0.402, 76   -1.304, 866  -0.158, 7
================= ============ ============ ============ ================

The worst paths moved from the replica's product sum to the slicer's
decision path (``slicer.magnitude_x`` to ``slicer.dec_point_im[4]``). The ECO
buffered one weak driver and split two clock leaves. Its sizing read worse
on its own estimate (-0.075 to -0.219 ns, the resized cells' nets estimated
from placement), and the flow's extraction of the final database read
-0.050 ns on 1 endpoint and +0.037 ns hold. Sign-off timed it at
+0.029 ns setup. The first sign-off run (``--out build/signoff-r24``) passed
every check and failed only on the pending row of ``rtl``, which had nothing
left under it; the row was removed and the whole run repeated
(``build/signoff-r24b``), which ended:

.. code-block:: text

   SIGNOFF PASS bluestem_pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   slack setup/func/slow_1p08V_125C pass 0.028955 ns (at least 0),
         slicer.magnitude_x[2]$_DFFE_PP_/Q to slicer.dec_point_im[4]$_DFFE_PP_/D
   slack hold/shift/fast_1p32V_m40C pass 0.03929 ns (at least 0),
         lane_q_data[7] to lane_q.input_data[7]$_DFF_P_/D
   clocks slew/func/typ_1p20V_25C pass 110.66 ps (at most 150); 0 of 9431 pins over
   electrical capacitance/func/slow_1p08V_125C pass 0 pins over;
         worst capture.bank_macro[1].sram.macro/A_DOUT[7] 54.64 fF (at most 64)
   rtl registers pass 9550 of 9713 registers' next states proved equal to the RTL
   rtl random pass 0 differences from the RTL in 64 random runs of 20000 cycles
   lvs top/bluestem_pcc pass compared 257832 instances, 110609 nets and 113 ports
   drc deck pass ran 862 KLayout rules

The own checks on r24 pass but for three: core skew 0.778 ns against 0.6
and core insertion 2.853 ns against 2.7, both set by ten ``dec_out``
flip-flops on two leaves of the ungated SRAM clock subtree
(``clknet_leaf_28`` and ``29`` of ``capture.bank_macro[0].sram.clk_regs``),
which arrive 0.09 ns after every other flip-flop; and the core scan chains
(693 flip-flops against 600). r23, whose clock-tree stage is the same, met
both clock targets (0.538 and 2.684 ns), so the tree builder's result on
the new placement decides them. No ECO for them was run: it would have
needed another sign-off.

The RTL is frozen at commit fb72eb3. Coverage has been part of the CI run
(``signoff run --only lock,design,bench,mutants,coverage``) since the second
pass, and stands at 99.62% of lines and 98.32% of branches, with the
detector's two saturation arms in the carrier loop excluded for the reason
given in the sign-off configuration.

Worst paths of r24 at sign-off, from ``build/signoff-r24b/report.json``:

===== ========== ========= ================================================================
mode  corner     slack ns  path
===== ========== ========= ================================================================
func  slow setup +0.029    slicer.magnitude_x[2] to slicer.dec_point_im[4]
func  slow hold  +0.173    ref_window.word_data[26] to bank_macro[0] A_DIN[26]
func  fast setup +3.055    dec_ready to the gate of clock gate _319014_
func  fast hold  +0.064    resampler.slot_start to regs.gains[5] (scan input)
shift slow setup +1.164    ring_node.request_addr[7] to regs.gains[2]
shift slow hold  +0.173    ref_window.word_data[26] to bank_macro[0] A_DIN[26]
shift fast setup +4.213    ring_node.request_addr[7] to regs.gains[2]
shift fast hold  +0.039    lane_q_data[7] to lane_q.input_data[7]
===== ========== ========= ================================================================

Crossings (func): no unlisted crossing, no register on a clock that the SDC
does not give; 12 reset crossings, 24 and 12 Gray-pointer synchronizer
crossings (lanes, reference window), 2 ring toggles, and 832 and 2,118
qualified crossings (lane buffers, ring request). DRC: 0 violations of
862 rules in 3,672 s. LVS: 257,832 instances, 110,609 nets and 113 ports
compared, no open, short or port fault.
