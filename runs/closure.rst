Closure: fixed outline, core clock, 18 scan chains, sign-off agreement
======================================================================

r24 signed off with three of the project's own targets missed (core skew
0.778 ns, core insertion 2.853 ns, core chains of 693 flip-flops) and a final
report that disagreed with sign-off by 0.079 ns. This pass closed each at its
cause and ended with one rebuild from an empty build folder (r27).
Runs r25 and r26 were working runs on this machine, whose build folder had
started empty; their rows are in runs.rst.

Fixed outline
-------------

The floorplan sized the core from the netlist's area after scan replacement
at 52%. Since the RTL freeze it takes the die (2,493.60 x 1,662.40 um) and
the core (2,443.68 x 1,614.06 um) as given figures in ``flow/config.tcl``,
centred with margins of whole sites and rows, so the locked die area holds on
any netlist. The floorplan check still measures the starting utilization and
fails outside 52% within half a point.

.. code-block:: text

   r25  floorplan: cells 1286914 um2 with scan flops, macros 762040 um2, core 2443.68 x 1614.06 um, utilization 51.95%
   r27  floorplan: cells 1288952 um2 with scan flops, macros 762040 um2, core 2443.68 x 1614.06 um, utilization 52.00%

Scan chains
-----------

The top now declares ``scan_in[17:0]`` and ``scan_out[17:0]``: one chain each
for the lane, transmit and ring domains and ceil(8,316 / 600) = 14 for the
core. The stitcher stops when a domain's chain count differs from
ceil(flip-flops / 600), and cuts each domain's units into chains of equal
length. The floorplan check derives the counts from the database in the same
way, and the shift simulation drives all 18 chains.

One fault of the simulation was found on the way. At 18 chains, Verilator
5.046 compiled the per-chain stimulus queues into one, so every chain carried
the same data and the crossed chains of the bad netlist passed. The stimulus
is now one word per edge, cut from separate stretches of one pseudo-random
sequence, and the run fails if two chains carry the same data.

================ ================== ==================
domain           r24                r25
================ ================== ==================
lane_i, lane_q   451 each           451 each
tx               112                112
ring             101                101
core             12 chains, 693     14 chains, 594
================ ================== ==================

Core clock skew and insertion
-----------------------------

The tree builder pads every branch to its deepest clock gate by its own delay
model. On r25's placement the timer then found the core flip-flops between
2.312 and 2.930 ns, and the balancing step of the flow looked only at the
latest flip-flop of each branch. Two causes set the late end:

- The kit's clock gate has the drive of a size-1 cell. The gated root gate
  drove both of its trees, 0.545 ns from CLK to GCLK, and the ungated one
  0.315 ns.
- The builder's pads overshoot. The pads on the way to the late subtrees
  (``delaybuf_53``, ``54``, ``15``, ``16`` on the gated branch, seven on the
  ungated root) added 0.3 to 0.9 ns that no subtree needed. The ungated
  branch's fine gates, ``dec_out`` among them, hang on the leaves of its
  macro tree, the deepest path of that branch, so they came out last.

The clock-tree stage now puts a ``sg13g2_buf_8`` beside each root gate
(0.545 ns down to 0.26 ns plus 0.17 ns of buffer), then balances all
flip-flops of both branches together: a pad above the latest flip-flops comes
off wherever every leaf below it can still be brought within 0.45 ns of the
new latest arrival, and leaves that stay early get a ``sg13g2_buf_4`` pad of
their own. This does not depend on where placement puts a few leaves, since
it works from the timer's arrival at every flip-flop.

Clock-tree stage, r25's placement, placement parasitics, slow corner (ns):

======== ============== ================ ================
branch   flip-flops     before           after
======== ============== ================ ================
gated    direct (3,850) 2.626 to 2.849   2.172 to 2.395
gated    fine gates     2.312 to 2.883   2.056 to 2.493
ungated  direct (511)   2.468 to 2.889   2.060 to 2.432
ungated  fine gates     2.742 to 2.930   2.278 to 2.430
all      8,316          2.312 to 2.930   2.056 to 2.493
======== ============== ================ ================

Final databases, slow SPEF, slow corner (ns), from ``check-clock-skew`` and a
walk of each tree. r25 has the old clock-tree stage, r26 the new one on the
same placement, and r27 is the release run:

================================ ============== ============== ==============
flip-flops                       r25            r26            r27
================================ ============== ============== ==============
gated, direct                    2.327 - 2.618  1.937 - 2.212  1.948 - 2.229
gated, below fine gates          2.163 - 2.650  1.924 - 2.369  1.946 - 2.414
ungated, direct                  2.394 - 2.752  1.997 - 2.371  2.003 - 2.420
ungated, below fine gates        2.640 - 2.856  2.173 - 2.309  2.093 - 2.239
``dec_out``                      2.504 - 2.856  2.016 - 2.261  2.035 - 2.345
core skew (target 0.6)           0.693          0.447          0.474
core insertion (target 2.7)      2.856          2.371          2.420
lane I, lane Q insertion         1.060, 1.083   not run        1.054, 1.083
================================ ============== ============== ==============

The clock-tree stage of r27 ended its balancing at 2.166 to 2.615 ns on
placement parasitics (31 pads taken out, 165 added), and the extraction read
0.2 ns earlier at the late end. The lane trees are unchanged.

.. code-block:: text

   clock tree: pass 21, flip-flops 2.166 to 2.615 ns, skew 0.449 ns
   clock tree: 31 pads taken out, 165 added in front of early leaves
   clk_core: 8318 clock pins, earliest 1.946 ns, latest 2.420 ns
   FIGURE core_skew_ns 0.474  at most 0.600
   FIGURE core_insertion_ns 2.420  at most 2.700

Sign-off against the flow's own timing
--------------------------------------

On r25's final database the flow's report read -0.174 ns of setup and
sign-off +0.093 ns, on the same path (``replica.g_pair[0]`` ``row_fine_re[1]``
to ``product[19]``). Both extracted with the same rules into identical
capacitance totals (645.739 pF nominal over 110,027 nets), both applied
5% derates and clock reconvergence pessimism, and both read the same SRAM
views. The standard-cell Liberty differed: sign-off reads the flow scripts'
copy of the kit's views (revision 0.1.3, June 2025), the flow the kit's own
(revision 0.1.4, November 2025), whose stages are 4 to 10% slower on this
path (``row_fine_re[1]/Q`` 0.4753 against 0.4675 ns, the first ``xnor2_1``
0.2948 against 0.2818 ns). The data arrival differed by 0.292 ns and the clock
reconvergence credit by 0.070 ns.

.. code-block:: text

   flow, kit revision 0.1.4          10.3918 data arrival   0.2480 CRPR   -0.1743 slack (VIOLATED)
   flow, sign-off's copy (0.1.3)     10.1002 data arrival   0.1783 CRPR    0.0931 slack (MET)
   sign-off                          10.1002 data arrival   0.1783 CRPR    0.0931 slack (MET)

Two smaller differences were closed too: the flow now extracts a SPEF for
each corner with the capacitance unit scaled as sign-off scales it (1.12 at
the slow corner, 0.88 at the fast one), and the final report times each mode
and corner in a session of its own. The final report loads sign-off's copy of
the standard-cell views and agrees with sign-off to the picosecond on r25.
The stages up to the ECO stay on the kit's slower revision, so the ECO works
with about 0.27 ns of margin for its rerouting against what sign-off sees.

START_INDEX
-----------

The bench run ``start_index`` (seed 13) places ``x[0]`` of each run from the
capture and checks every read of ``START_INDEX`` that shows the new run
count. It failed on the frozen RTL in 4 of 24 restarted runs, and ``refwin``
failed at seeds 5, 8 and 9 on every decision for the same reason:
``pcc_regs`` counted a run on ``run_start``, two to about four clk_core
cycles before deskew loaded the index from the first pair that the resampler
took, so a read in between returned the new count with the previous run's
index. Deskew now toggles ``start_toggle`` when it loads the index, and
``pcc_regs`` counts a run on a change of the toggle (a toggle, since deskew
is on the gated branch). Yosys proved every old output of ``pcc_deskew``
equal (``equiv_make``, ``equiv_simple``, ``equiv_induct``, 91 of 91 points)
and 324 of 340 points of ``pcc_regs``, the 16 unproven being the bits of
``run_count``. All twelve bench runs pass, and ``refwin`` at seeds 5 and 8.

Release run r27
---------------

r27 was built in a clean checkout with an empty build folder: ``make gds
views`` at commit 2c03438, whose final report script was replaced by that of
commit c1c1fc2 before the report ran (no stage reads it). The judging commit
adds only bench, check, document, view and record files. At it, ``make
signoff`` repeated synthesis, which gave a netlist identical to the byte, so
every later stage's inputs were unchanged and make found them up to date;
then it ran sign-off and every own check.

The first ``make signoff`` (commit f5c2a04) and the ``--release`` run beside
it passed 30 checks and failed only ``record``, since runs/signoff.csv still
held r20's setup slack (-0.039 ns) and r27's +0.208 ns lies outside the 2%
band. ``signoff run --record`` wrote r27's figures, and ``make signoff`` and
``signoff run --release`` were run again at commit 9293b0b:

.. code-block:: text

   make signoff (commit 9293b0b)
   SIGNOFF PASS bluestem_pcc: 31 passed; not applicable: frozen, levels, faults
   PASS  drc          3 of 3 items passed, 2938 s (the kit's extra rules run)
   floorplan check: clean; clock skew: PASS; fourstate: PASS; gray bus: PASS;
   idle power: PASS; scan shift: pass, 18 chains, 9433 flops; tap latency: PASS;
   every failing case rejected

   signoff run signoff/bluestem_pcc.toml --release (commit 9293b0b)
   SIGNOFF PASS bluestem_pcc: 31 passed; not applicable: frozen, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

================================ ============ ============ ============
figure                           r24          r26          r27
================================ ============ ============ ============
setup, sign-off (ns)             +0.029       not run      +0.208
setup, final report (ns)         -0.050       +0.097       +0.208
hold, sign-off (ns)              +0.039       not run      +0.055
core skew, insertion (ns)        0.778, 2.853 0.447, 2.371 0.474, 2.420
core scan chains                 12 x 693     14 x 594     14 x 594/595
starting utilization             51.95%       51.95%       52.00%
logic cells                      81,758       81,758       81,524
power, workload (mW)             88.00        not run      88.19
IR drop                          0.138%       not run      0.074%
================================ ============ ============ ============

The CI (``.ci/run`` in a fresh clone, empty HOME) passed at commit f5c2a04 in
17 min 24 s (sign-off lock, design, bench, mutants and coverage, the flow to
placement, the early check and the floorplan check).

Own checks on r27, all passing, each failing case rejected: floorplan
(52.00%), clock skew (above), Gray bus (largest spread 0.630 ns, slowest bit
1.346 ns, lane Q read pointer, slow corner), idle power (2.33%), scan shift
(18 chains, 9,433 flip-flops, 659 cycles), four-state (0 unknown outputs),
decision to tap (7 cycles in all 12 bench runs).

Not run or not checked: density (sign-off leaves it out), the kit's extra
DRC rules in the ``--release`` run (they ran in the ``make signoff`` run, with
no violation), the inside of the SRAM macros (black boxes to
LVS and DRC), and 358 of 30,597 compare points of the rtl check, which rest
on random simulation.
