Second pass: wire estimates, root-gate enable, ECO patches
==========================================================

Run r9 (first full pass) left three kinds of fault that this pass traced to
their causes before changing anything: minimum-area faults after the ECO,
setup paths that were met at placement and missed by nanoseconds once
extracted, and the root gate's enable.

Minimum-area faults after the ECO
---------------------------------

Sign-off's routing check found 19,210 Min_Area faults on r9 and DRC found
89,651 (M2.d, M3.d, M4.d), while the router's own last pass in the ECO
reported none. Every fault sat on a via stack with no landing wire, for
example on net ``_000063_``:

.. code-block:: text

   Min Area/Metal2: _000063_ at 1539.360 516.600 um
   + ROUTED Metal1 ( 1539360 516600 ) Via1_YY Via2_YX ( 1523040 * ) ...

The router closes such stacks with small patch rectangles. Writing the DEF of
the routed database gave 157,735 patches (``RECT`` in the wiring) for
``9_route.odb`` as stored, and none after ``extract_parasitics`` had run in
the same session. Extraction rewrites the wires in memory and drops the
patches, and r9's ECO extracted before it wrote ``9_eco.odb``, as did
``final.tcl`` before writing the DEF for the GDS. Both scripts now write the
layout first and extract last. The ECO also gained the antenna pass that the
routing stage has.

Wire estimates
--------------

``tools/wire_correlation.tcl`` compares the placement estimate with the kit's
extraction on the same routed database. On r9, with the LEF's Metal3 and
Metal5 values that every stage used until then:

.. code-block:: text

   estimate (fF)   nets   extracted / estimate
       0 to 5        4386   1.76
       5 to 20        547   1.78
      20 to 50        160   1.79
      50 to 100000     31   1.71

Sign-off takes the extraction 1.12 times at the slow corner, so every stage
now scales the LEF's capacitance by 2.0 and its resistance by 1.4, and gives
repair_design a flow-only limit of 0.75 ns transitions and 500 um wires.
The first attempt (r10 before the fix) read the layer values back from the
database, where ``set_layer_rc`` had already written the scaled values, so
each stage compounded the scale. Its placement read -4.647 ns and its clock
tree -13.4 ns. The LEF's values are now typed into ``flow/config.tcl``.

Root-gate enable
----------------

r9's worst path at sign-off (-3.737 ns) ran from the core reset synchronizer,
clocked at a leaf 2.79 ns after the port, through the reset net's buffer tree
to the root gate's enable, which is checked at the root 0.45 ns after the
port. ``pcc_run_ctrl`` now registers the enable, so the check starts from one
clock-to-output. The gate follows its conditions one cycle late, which the
minimum reset length of 8 cycles still covers, and the bench passes.

Trials at placement and at the tree
-----------------------------------

================================== =============== ===================================
trial                              placed WNS (ns) note
================================== =============== ===================================
r10, scaled estimate               -1.251          36 levels, residual and capture
r11, RTL of 71ac789                -1.640          equalizer taps, 37 levels
r11b, ``synth -booth -arith_tree`` -1.926          rejected, 0.29 ns worse than r11
r13, flip-flops keep RTL names     -0.482          slicer to the decision tables
r14, ``synth -nordff`` as well     -0.390          replica products, 46 levels
================================== =============== ===================================

Keeping register names (r13, commit 4ba1514) changed which nets ``opt_clean``
keeps and gave a different netlist of the same size. Its placement was 1.16 ns
better than r11's, with every path beyond -0.43 ns on one route: the slicer's
magnitudes, the 10-bit squares, the ring and sector comparisons, the decision
index and the point and row-control tables. Synthesis had merged the decision
index register into the read ports of those constant tables, and the memory
mapper then put the register behind the table, so the table decode joined the
slicer's cycle (the registers showed up as ``_316549_`` and as
``remod.current_re``). ``synth -nordff`` keeps the index register ahead of the
tables. r14 (commit 4b7e067) placed at -0.390 ns, TNS -14.8 ns against
-46.6 ns, which is within the 5% mark of -0.43 ns, and it repeated exactly the
-0.390 ns of a trial run on 3 threads (r14a) at 7 threads.

ABC itself reports on every run that it cannot meet the 8,510 ps target, since
its own longest path (``remod.current_re`` to ``remod.far_end_sum_im`` before
this change) needs 8,069 ps in its load-independent model. A lower target
(5,000 ps, trial r13a on r11's sources) gave the same netlist gate for gate.

Clock tree trials on r10's placement (core insertion and skew from
``check-clock-skew`` on placement parasitics, setup in ns before and after the tree's repair):

=============================== =========== ========= ============ ===========
tree                            insertion   skew      setup before setup after
=============================== =========== ========= ============ ===========
buffers 2/4/8, 200 um apart     4.058       0.740     -1.898       -1.916
buffers 2/4/8, 600 um apart     3.401       0.770     -1.818       -1.470
buffers 4/8/16, 600 um apart    3.154       0.578     -1.821       -1.585
=============================== =========== ========= ============ ===========

The builder pads the ungated branch past the gated one. On r11's tree the
latest ungated flip-flop was 3.107 ns after the port and the latest gated one
2.865 ns. Taking two of the builder's delay buffers off the ungated branch gave
2.909 ns against 2.865 ns (core insertion 2.909 ns, skew 0.504 ns), and the
clock tree stage now does this itself. r12 is the first run with it.

Run r13 to GDS and sign-off
---------------------------

r13 (``make gds`` at commit 4ba1514, 8 threads, 121 minutes with other runs
beside it) routed with no overflow (Metal2 47%) and no violation. Extracted
before the ECO it read -0.421 ns on 58 endpoints, against -5.497 ns for r9.
The ECO's repair reached -0.139 ns on its estimate, and after the full
reroute the extraction read -0.457 ns on 39 endpoints, with hold met. Its
antenna pass left no net over the ratio.

``signoff run signoff/bluestem_pcc.toml`` on r13:

.. code-block:: text

   PASS  lock, design, bench, placement, size, structure, coverage, equiv, grid,
         mutants, crossings, macros, parasitics, corners, gatesim, constrained,
         exceptions, sdc, power, ir, routing, antenna, clocks
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 10 pins over; worst
                      capture.bank_macro[1].sram.macro/A_DOUT[13] 90.25 fF (at most 64)
                      fanout/func/slow_1p08V_125C: 29 pins over; worst clkbuf_0__157603_/X 32 (at most 8)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.35056 ns (at least 0),
                      carrier_loop.held_re[0]$_DFFE_PP_/Q to _316549_/D; 16 of 19347 endpoints miss
   OPEN  rtl          16 of 26 outputs differ from the RTL; 1788 of 9241 registers' next states differ
   PASS  drc          ran 862 KLayout rules, 0 violations
   PASS  lvs          compared 253611 instances, 108384 nets and 113 ports

The command's verdict was FAIL, because the rows for routing, antenna, clocks
and DRC left from r9 were still in ``signoff/pending`` with nothing failing
under them. They are removed, and with the pending list as committed the
result is three open checks.

Every failing setup endpoint is a read register of the slicer's decision
tables (``_316549_`` and its neighbours), the path that r14 removes. The
routing, antenna and clock checks, which failed on r9, pass.

=============================== ================ ================
figure                          r9               r13
=============================== ================ ================
setup, func, slow (sign-off)    -3.737 ns, 1,067 -0.351 ns, 16
Min_Area faults (routing check) 19,210           0
antenna nets                    18               0
clock pins over slew (typical)  1                0
core insertion, skew            2.829, 0.480 ns  2.636, 0.527 ns
pins over capacitance (slow)    64               10
DRC                             89,656           0
=============================== ================ ================

Run r14's first ECO
-------------------

r14 (commit 4b7e067) placed at -0.390 ns and read -0.984 ns on 43 endpoints
extracted after detailed routing. Its ECO repaired 52 cells and added 32
buffers, and then stopped in the incremental global route that follows the
destruction of every wire:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Since every wire is routed again in any case, the ECO now runs a full global
route with the routing stage's layer adjustments (commit 9b77e6f). With it r14
went to GDS (52 minutes from the routed database, detailed routing clean, one
antenna net repaired), but the extraction after the ECO read -1.567 ns on 45
endpoints, all in the first replica pair's product sum
(``replica.g_pair[0].u_pair.row_fine_re[0]`` to ``product[20]``, 37 levels),
although the repair had reached +0.013 ns on the routing it started from. The
full global route gives the nets new guides, so the repair's picture of the
wires no longer holds, which the incremental route of r13 kept. r14 was not
signed off, since r13 is the better database. The next ECO should route only
the nets that it changes, now that the loss of the router's patches, which
had stopped that before (DRT-1010), is understood.
