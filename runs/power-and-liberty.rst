Power and Liberty revisions
===========================

Two figures of release 1.0 (run r27) were measured again on its final files:
the idle power ratio, whose full-load figure read 2.6 times sign-off's power,
and the timing on the kit's own standard-cell views, which sign-off does not
read. Every run below is on r27's ``9_final.odb``, ``9_final.v`` and SPEF
files, through a build folder of links to them given as ``B``.

Idle power
----------

The own check gave r27 an idle ratio of 2.33%: 5.318 mW idle against
228.251 mW at full load, at the slow corner. Sign-off's power on r27 is
88.19 mW at the typical corner (21.3 mW combinational, 34.7 mW sequential,
32.1 mW clock). The clock figures agreed, but the check's combinational power
was 5.6 times sign-off's, although its corner has the lower voltage.

Sign-off simulates the final netlist over the whole ``workload`` run (seed 1,
112.4 us, lanes at 17.1 ns), annotates every pin from the simulation and
computes power at the typical corner on the flow scripts' 0.1.3 copy of the
views. The check annotated only the flip-flop outputs and input ports from
the RTL dump and let OpenSTA propagate the rest. Propagation lets every input
transition of a gate reach its output, and in the datapath's adder and
multiplier trees that multiplies the transitions several times over. That is
the main cause; the corner went the other way:

.. code-block:: text

   RTL flip-flops, propagated, slow 0.1.4:      load: sequential 79.118 mW, combinational 119.633 mW, clock 29.501 mW
   the same, typical 0.1.3:                     load: sequential 87.922 mW, combinational 141.362 mW, clock 36.668 mW
   netlist, every net counted, typical 0.1.3:   load: sequential 36.357 mW, combinational 22.522 mW, clock 36.096 mW

The check now simulates the final netlist in the bench over both windows and
counts every wire and port of the block. Tracing that netlist stops Verilator
5.046 with an internal error in ``V3Localize`` ("AstVarRef not under
function"). The error stayed with ``-fno-localize`` (a crash), without
``--x-initial unique``, without output splitting, with ``--trace-saif`` and
with tracing switched off for the bench's scope, the SRAM models and the
clock gates. A build at ``-O0`` passed verilation with 728 C++ files and was
not compiled. Toggle coverage builds and gives the transition count of each
net, zeroed and written around the window from the power window module. The
counts carry no high time, so every pin takes a duty of 0.5.

Runs, all on r27, standard cells without the SRAM macros:

========================================= =========== ========== ======== ========
activity, corner                          window      load (mW)  idle     ratio
                                                                 (mW)
========================================= =========== ========== ======== ========
RTL flip-flops, propagated, slow (0.1.4)  16 us       228.251    5.318    2.33%
the same, slow (0.1.3)                    16 us       220.997    5.270    2.38%
the same, typical (0.1.4)                 16 us       272.757    6.613    2.42%
the same, typical (0.1.3)                 16 us       265.950    6.542    2.46%
netlist flip-flops, propagated, slow      16 us       193.304    26.507   not used
netlist flip-flops, propagated, typical   16 us       224.399    33.979   not used
netlist, every net, slow (0.1.4)          16 us       76.993     6.703    8.71%
netlist, every net, typical (0.1.3)       16 us       94.975     8.323    8.76%
netlist, every net, ``workload``, typical 16 us       103.176
netlist, every net, ``workload``, typical whole run   86.219
sign-off, ``workload``                    whole run   88.081
========================================= =========== ========== ======== ========

The ``workload`` window opens at the 200th decision as the full-load window
does (24,824.657 ns); its whole run was taken from 0 to 112,396 ns, the span
of its 13,208 clk_core cycles. Over the whole run the netlist's counts give
21.267 mW combinational and 32.098 mW clock against sign-off's 21.266 and
32.100 mW, and 32.855 mW sequential against 34.715 mW. Propagated from the
netlist's flip-flops, the clock gates' enables take the duty of 0.5, so
those two runs misstate the gated clocks and the idle figure, and they serve
only to show that the combinational excess comes from propagation and not
from the RTL dump.

Before and after, on r27:

======================== =============================== ===============================
                         before                          after
======================== =============================== ===============================
activity                 RTL dump on flip-flops and      final netlist, every net
                         ports, propagated               counted over the window
corner, Liberty          slow, kit 0.1.4                 typical, flow copy 0.1.3
full load                228.251 mW                      94.975 mW
idle                     5.318 mW                        8.323 mW
ratio (at most 15%)      2.33%                           8.76%
annotation               97.9% of flip-flop outputs      99.72% of 333,428 pins
======================== =============================== ===============================

In both windows the netlist runs passed the bench (``BENCH PASS``) and opened
their windows at the RTL runs' times, 29,013.883 and 39,422.046 ns. With
random initial values (``+verilator+rand+reset+2``) the idle window opened
before the first reset and broke, and the full-load window opened at
28,894.743 ns. The idle window now waits for ``rst_core_n``, and the check's
runs start from zeros, as the RTL bench does. The check's failing case, counts
that hold the block under another instance name, fails on 0.00% annotated.

Of the 333,428 standard-cell pins, 940 (0.28%) keep OpenSTA's own activity
although their nets were counted. The 510 on the clock roots ahead of every
gate take the clock's activity, which equals their counts (3,760 transitions
for clk_core in 16 us). The other 430, on 311 nets, 192 of them the read data
of the six SRAM macros, are left without activity. In the full-load window
279 of those nets did not switch, and 32 read-data nets of a reference macro
switched 15 to 32 times. Why OpenSTA drops the annotation on those nets was
not traced.

Left open: the 1.86 mW of sequential power below sign-off's, which was not
shown to come from the duty, the fast corner, and the lock-monitor ECO
database, which does not exist yet.

Kit revision timing
-------------------

``make kit-timing`` timed r27 on the kit's 0.1.4 views, one session for each
mode and corner:

.. code-block:: text

   kit func slow setup, WNS -0.027 ns, TNS -0.027 ns, 1 failing endpoints
   kit func slow hold, WNS 0.183 ns, TNS 0.000 ns, 0 failing endpoints
   kit func fast setup, WNS 2.715 ns, TNS 0.000 ns, 0 failing endpoints
   kit func fast hold, WNS 0.032 ns, TNS 0.000 ns, 0 failing endpoints
   kit shift slow setup, WNS 1.501 ns, TNS 0.000 ns, 0 failing endpoints
   kit shift slow hold, WNS 0.183 ns, TNS 0.000 ns, 0 failing endpoints
   kit shift fast setup, WNS 4.275 ns, TNS 0.000 ns, 0 failing endpoints
   kit shift fast hold, WNS 0.032 ns, TNS 0.000 ns, 0 failing endpoints

On 0.1.3 the final report reads +0.208 ns of setup and +0.059 ns of hold. The
one failing endpoint on 0.1.4 is ``replica.g_pair[0].u_pair.product[21]``,
launched from ``row_fine_re[1]`` through 42 cells. The release signs off on
the 0.1.3 copy, so nothing in it changes, but r27 does not meet setup on the
kit's own characterization of the same cells.
