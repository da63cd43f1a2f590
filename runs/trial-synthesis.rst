Trial synthesis and first placement
===================================

The first complete RTL (commit 36cb79c) was synthesized with the flow's first
script (default ABC script, no booth multipliers, typical library for the
count) and taken through floorplan, scan replacement, grid and placement.

Size
----

================================ ========= =========
unit                             cells     plan
================================ ========= =========
replica (8 pairs)                22,357    17,600
remodulator                      9,605     1,200
equalizer                        13,307    4,000
carrier loop                     7,989     2,200
resampler                        6,911     3,300
slicer                           2,260     700
lane capture (each of 2)         1,688     900
registers, ring, window, other   4,200
whole block (flow synthesis)     66,147    31,000
================================ ========= =========

The per-unit figures come from each unit synthesized alone, and the whole-block
figure from ``flow/synth.tcl``, in which flattening merges some logic. The
registers, ring, window and other small units are an estimate. The
remodulator carried two complex rotators of the channel estimate, and the
equalizer, loop and resampler use general multipliers of 12 to 17 bits of
about 900 cells each at this corner. The block is about twice the plan, so the
size is decided again once the remodulator shares one rotator over the slot in
which the slicer decides and the multipliers are built as Booth multipliers.

Placed timing
-------------

The placed database (func, slow corner, scan flip-flops, clock gates, 5%
derate, 3% uncertainty, ideal clocks, placement parasitics) gave:

.. code-block:: text

   clk_core: WNS -9.018 ns, TNS -8916.4 ns, 3026 failing endpoints
   -9.018  57  remod.stage[0]  ->  remod.channel_im[0][11]
   -8.989  57  remod.stage[0]  ->  remod.channel_im[0][12]
   -8.896  57  remod.stage[0]  ->  remod.channel_im[0][24]

An earlier netlist showed the same kind of path from
``carrier_loop.slot_cycle[0]`` into ``equalizer.odd_product_re`` (54 levels).
In both, a slot counter selects operands straight into a multiplier and an
adder in one cycle. The fix is in the RTL: operand selection registered ahead
of each multiplier, and the multiplier's product registered before the
accumulation, within the cycles that the slot schedule gives each unit.

The floorplan sized from this netlist came to a core of 2,335.20 x 1,538.46 um
at 52.05% starting utilization, against the plan's 2,020 x 1,347 um.

Timing passes
-------------

Three passes on the RTL followed, each judged on a placed database built by
``make place``. The causes found in the path reports and their fixes:

- Operand selection by the global ``slot_cycle`` counter ahead of each
  multiplier. Operands are now selected one cycle ahead from local, registered
  slot phases, and products are registered before they are added.
- Die-wide clear nets. Synthesis merged every unit's ``!rst_n || run_start``
  into one net of about 700 loads with 2.7 to 4 ns of buffering. Each unit now
  registers its own copy, marked to keep, and clears one cycle later where the
  schedule allows.
- The remodulator's two rotators were shared over the slot in which the slicer
  decides, with the phase table read from a register, and the carrier loop
  lost its shared multipliers, whose operand multiplexers sat on the path.
- The SRAM read data is registered two cycles after the read, under a
  multicycle path that the wrappers' assertions cover.
- The decision counter and the drop counter were split or moved behind a
  register, so that ``dec_ready`` (3.8 ns outside) no longer feeds a 16-bit
  increment.

============================== ============ ============
placed run                     trial-2      trial-3
============================== ============ ============
clk_core WNS (ns)              -5.780       -3.095
clk_core TNS (ns)              -2,082       -430.0
failing endpoints              1,271        564
remodulator worst (ns)         -5.780       -3.095
carrier loop and slicer (ns)   -4.693       -2.442
replica worst (ns)             -3.974       -1.005
residual and capture (ns)      -4.899       met
equalizer worst (ns)           -1.791       -0.283
reference window (ns)          -1.945       met
============================== ============ ============

Trial-3 (RTL of commit 24bc1e1 with the multicycle path of the SRAM reads)
still misses the -0.43 ns mark. Its worst paths:

.. code-block:: text

   clk_core: WNS -3.095 ns, TNS -430.004 ns, 564 failing endpoints
   -3.095  49  remod.decision_re[5]  ->  remod.earlier_term_re[18]
   -2.442  ..  slicer decision stage ->  dec_point_re[3] (named under carrier_loop)
   -1.005  ..  replica.g_pair[0].u_pair.row_fine_re[6]
   -0.283  ..  equalizer.accumulator_im[27]

The remodulator's previous-decision term fans the decision point out into
20-bit rows and adds six terms in one cycle; the slicer's last cycle holds the
ring and sector compares, the index and the point table. Both need their work
spread over one more cycle of the slot, which moves the decision register's
inputs and is the next RTL change.

The trial-3 netlist has 80,898 logic cells (167,968 with the 87,068 ABC
buffers that the floorplan removes) and 1,274,043 um2 of cells with scan
flip-flops. The floorplan sized from it is 2,436.00 x 1,606.50 um of core at
52.03% starting utilization.

The clock tree stage on the trial-3 placement (``make cts``: tree, the SDC read
again with the tree built, setup repair at the slow corner and hold repair at
the fast one with 0.05 ns of margin) gave:

.. code-block:: text

   clock tree, before repair: slow setup, WNS -3.600 ns, TNS -694.842 ns, 826 failing endpoints
   clock tree, before repair: fast hold, WNS -0.390 ns, TNS -54.785 ns, 412 failing endpoints
   clock tree: slow setup, WNS -1.186 ns, TNS -77.228 ns, 193 failing endpoints
   clock tree: fast hold, WNS 0.046 ns, TNS 0.000 ns, 0 failing endpoints

That stage read the constraints from before the SRAM multicycle path was added.
Its skew and insertion were not measured, and routing was not started on it.
