bluestem-pcc measurements
=========================

Two properties of the block are measured on its final layout rather than
judged by sign-off: how closely the bits of each Gray-coded pointer arrive at
their first synchronizer stage, and how much standard-cell power the block
draws while idle against full load. Each has an own check (``make
check-gray-bus``, ``make check-idle-power``) and a case that shows it failing
(``make check-gray-bus-bad``, ``make check-idle-power-bad``). The final
database is also timed on the kit's own revision of the standard-cell views
(``make kit-timing``), which sign-off does not read. Each target takes the
build folder from ``B`` and writes under it.

Gray-bus arrival
----------------

The specification (Crossings) requires the bits of each Gray bus to reach the
first synchronizer stage within 1.5 ns of each other, and each bit to arrive
in under 6.0 ns. The check times the final database in the func mode with
propagated clocks, each corner on its own extraction, and takes late
arrivals at the D pin of every first stage. The launching register of a bit
is the start of its worst path from the launch clock. A bit's arrival counts
from the launch clock's edge at its port and so includes that clock's
insertion. Its delay is the arrival less the clock's arrival at the launching
register, and that is the figure held to 6.0 ns. The spread of a bus is its
latest arrival less its earliest. The top bit of the reference word pointer
is launched from ``word_count[11]``, into which synthesis merges
``word_gray[11]``.

Arrivals and delays of each bit on the release run r27, in ns. The slow
corner is timed on the extraction with its capacitance scaled by 1.12, the
fast corner on the same extraction scaled by 0.88:

======================== ==== ========== ========== ========== ==========
bus                      bit  slow       slow       fast       fast
                              arrival    delay      arrival    delay
======================== ==== ========== ========== ========== ==========
lane I write pointer     0    1.806      0.829      0.772      0.340
                         1    1.710      0.732      0.728      0.294
                         2    1.716      0.740      0.724      0.298
                         3    1.818      0.840      0.770      0.337
                         4    1.710      0.733      0.732      0.299
                         5    1.690      0.713      0.727      0.293
lane Q write pointer     0    1.970      0.951      0.829      0.384
                         1    1.709      0.685      0.729      0.282
                         2    1.817      0.801      0.759      0.321
                         3    1.789      0.770      0.760      0.315
                         4    1.750      0.732      0.742      0.298
                         5    1.832      0.808      0.771      0.323
lane I read pointer      0    2.836      0.822      1.262      0.331
                         1    2.733      0.720      1.225      0.294
                         2    2.915      0.903      1.287      0.359
                         3    2.740      0.730      1.224      0.295
                         4    2.715      0.703      1.218      0.290
                         5    2.708      0.696      1.215      0.287
lane Q read pointer      0    3.449      1.346      1.457      0.506
                         1    2.895      0.792      1.269      0.318
                         2    2.919      0.815      1.278      0.326
                         3    2.820      0.715      1.243      0.291
                         4    2.844      0.751      1.256      0.305
                         5    2.857      0.753      1.258      0.306
reference word pointer   0    1.707      0.640      0.781      0.257
                         1    1.665      0.592      0.773      0.243
                         2    1.679      0.608      0.775      0.246
                         3    1.706      0.635      0.783      0.255
                         4    1.655      0.584      0.768      0.240
                         5    1.678      0.606      0.777      0.247
                         6    1.671      0.598      0.774      0.245
                         7    1.688      0.614      0.780      0.250
                         8    1.653      0.578      0.769      0.239
                         9    1.639      0.566      0.765      0.235
                         10   1.636      0.562      0.764      0.233
                         11   1.758      0.689      0.806      0.280
======================== ==== ========== ========== ========== ==========

Each bus against its limits on r27, in ns:

======================== ======== ============ ============
bus                      corner   spread       slowest bit
                                  (1.5 ns)     (6.0 ns)
======================== ======== ============ ============
lane I write pointer     slow     0.127        0.840
                         fast     0.048        0.340
lane Q write pointer     slow     0.261        0.951
                         fast     0.100        0.384
lane I read pointer      slow     0.207        0.903
                         fast     0.071        0.359
lane Q read pointer      slow     0.630        1.346
                         fast     0.214        0.506
reference word pointer   slow     0.122        0.689
                         fast     0.042        0.280
======================== ======== ============ ============

Every bus meets both limits at both corners. The largest spread is 0.630 ns
and the slowest bit 1.346 ns, both on the lane Q read pointer at the slow
corner, which leaves 0.870 ns and 4.654 ns of margin. In the failing case
three delay cells are placed before the first stage of bit 5 of the reference
word pointer. On r27 the slow corner's spread then becomes 1.873 ns and the
check fails. At the fast corner the same bit stays within the limit, so the
failing case relies on the slow corner.

Idle power
----------

While idle, the root clock gate stops the datapath, and the standard cells
must then draw at most 15% of their power at full load. Both figures come
from bench runs at the nominal clocks, clk_core at 8.51 ns, the lane clocks
at 20 ns, tx_clk at 40 ns and ring_clk at 50 ns, over a window of 16 us:

=========== ============== ======================================================
window      bench run      start
=========== ============== ======================================================
full load   ``nominal``,   the 200th decision taken by the decoder in the first
            seed 2         run (29,013.883 ns on r27)
idle        ``idle``,      1 us after the root gate closes behind the first run
            seed 4         (39,422.046 ns on r27)
=========== ============== ======================================================

Both runs simulate the final netlist (``9_final.v``) in the bench, with the
cells' functions read from the kit's Liberty by Yosys, the clock gate modelled
from its statetable and the kit's SRAM models. The bench checks the decisions
against its model as it does on the RTL, and the window's state must hold to
its end: the run keeps running through the full-load window, and the gate
stays closed through the idle one. Every run must end in ``BENCH PASS``.

Verilator dumps every wire and port of the block to a VCD file over the
window, and the cells, the macros and the bench are kept out of the dump. The
dump is opened when the window opens and closed when it ends. Each net's
transitions and its time at 1 over the window give the activity and the duty
of all the pins on it. The simulation has no delays, so glitches are not
counted, as at sign-off. At least 99% of the standard-cell pins must be
annotated. On r27 all 109,024 nets were found in the dump, which annotates
99.72% of the 333,428 standard-cell pins. OpenSTA keeps its own activity on
the rest. The 510 pins on the clock roots ahead of every gate take the
clock's activity, which equals their transitions in the dump. The other 430
pins, on 311 nets, 192 of them the read data of the six SRAM macros, are left
without activity. In the full-load window of the toggle counts 279 of those
nets did not switch, and the other 32 switched at most 32 times.

The bench is verilated at ``-O0`` with module inlining turned back on
(``-finline``). At its default optimization Verilator 5.046 stops tracing this
netlist with an internal error in ``V3Localize`` ("AstVarRef not under
function"), and ``-O0 -finline -fgate`` ends in "Verilator internal fault,
sorry" (exit 139) a minute into verilation. With ``-O0`` alone the model
verilates into 650 C++ files, but its precompiled header, built from 21 MB of
class declarations, had not compiled after 11 minutes. The C++ is compiled in
eight groups (``IDLE_POWER_GROUPS``), because a single group took 7.7 GB in
one compiler process. With eight, the largest process of the whole check is
Verilator itself at 3.3 GB, and no compiler process exceeded 3.0 GB. The block
is selected for tracing by scope, because tracing switched off for the bench's
files also leaves out the block that the bench instantiates. The check's run
time on one core (``IDLE_POWER_JOBS=1``, ``IDLE_POWER_THREADS=1``), in
seconds:

=============================== ========== ============ ========================
step                            r27        release 1.1  note
=============================== ========== ============ ========================
bench build                     732        830
full-load run, 263.3 us         654        547          165 MB dump
idle run, 157.4 us              353        422          10 MB dump
dumps read, power computed      142        132
whole check                     1,883      1,933
=============================== ========== ============ ========================

The runs simulate 0.37 to 0.48 us a second, against 24 to 30 us a second for
the toggle counts that the dump replaced, and reading the full-load dump takes
38 s.

Power is computed by OpenSTA at the typical corner on sign-off's Liberty for
power (the flow scripts' copy of the kit's views, revision 0.1.3), with the
nominal extraction, which is the slow corner's SPEF with its capacitance scale
of 1.12 taken out. The six SRAM macros are left out, because the limit
concerns the logic that the root gate stops. The capture macros sit on the
ungated branch and the reference macros' write ports on tx_clk, and both keep
their clocks while idle. The macros' internal power depends on the state of
their enables (``A_MEN``, ``A_WEN``, ``A_REN`` and the B port's). With a duty
of 0.5 on every enable they read 12.965 mW at full load. The dump shows the
capture macros disabled through the full-load window and one reference macro
writing for an eighth of it and reading for 3%, which gives 0.106 mW.

Power with each net's own duty from the dump, against the former duty of 0.5
on the same transitions (toggle counts), in mW:

======================== =========== =========== =========== ===========
r27, typical corner      dumped duty dumped duty duty 0.5    duty 0.5
                         full load   idle        full load   idle
======================== =========== =========== =========== ===========
sequential               38.297      3.865       36.357      3.119
combinational            22.517      0.392       22.522      0.393
clock                    36.096      4.810       36.096      4.810
standard cells           96.910      9.068       94.975      8.323
SRAM macros, left out    0.106       0.037       12.965      5.380
idle against full load               9.36%                   8.76%
======================== =========== =========== =========== ===========

======================== =========== =========== =========== ===========
release 1.1 (lockmon-4), dumped duty dumped duty duty 0.5    duty 0.5
typical corner           full load   idle        full load   idle
======================== =========== =========== =========== ===========
sequential               38.701      3.997       36.730      3.225
combinational            22.823      0.393       22.837      0.394
clock                    36.420      4.964       36.420      4.964
standard cells           97.944      9.354       95.987      8.583
SRAM macros, left out    0.106       0.037       12.965      5.380
idle against full load               9.55%                   8.94%
======================== =========== =========== =========== ===========

Idle power is 9.36% of full load on r27 and 9.55% on release 1.1, against the
15% limit, where a duty of 0.5 gave 8.76% and 8.94%. The duty moves the
sequential power alone, by 1.940 and 1.971 mW at full load and by 0.746 and
0.772 mW idle, while the combinational and clock power stay within 0.014 mW.
The full-load dumps hold 32,017,911 and 32,208,024 transitions, 14,455 and
14,457 (0.05%) fewer than the toggle counts over the same windows, and the
idle dumps exactly as many as the counts (1,374,383 and 1,385,827). The dump
takes the state at the window's start after the changes at that instant and
leaves out the changes at its end. Whether that accounts for the whole
difference was not traced. The slow corner was not run with the dump. With a
duty of 0.5 it gave 76.993 and 6.703 mW on r27, or 8.71%, so the ratio barely
depends on the corner. In the failing case the dump holds the block under
another instance name, no net is found, and the check stops on the annotation.
``make check-idle-power B=build/bluestem_pcc_lockmon
DESIGN_JSON=eco/lockmon/design.json`` measures the lock-monitor ECO database
with its patched bench.

Icarus Verilog 13 cannot run this bench. It stops on the reference model and
the bench with "sorry: Unpacked structs not supported", "sorry: Overriding
the default variable lifetime is not yet supported" and a syntax error at the
power window's ``bind``. With those rewritten in a copy, it stops on "sorry:
Queues inside classes are not yet supported" and "sorry: Reference ports not
supported yet", so it was taken no further. The netlist alone elaborates in
15 s. Driven by free-running clocks, with the root gate forced open and a
fifth of the full-load window's transitions, it simulated about 1 us a second.

The dumped figures come from ``make check-idle-power`` with
``IDLE_POWER_JOBS=1`` and ``IDLE_POWER_THREADS=1``, on r27's final files and
on release 1.1's with its patched bench, each measured from a build folder of
its own given as ``B``, with the database's files given by
``IDLE_POWER_NETLIST``, ``IDLE_POWER_DATABASE`` and ``IDLE_POWER_PARASITICS``.
Both passed, and ``make check-idle-power-bad`` failed as it must on r27's
database, on 0.00% annotated. The figures with a duty of 0.5 are those of the
toggle-count check that the dump replaced, on the same two databases.

The ratio was 2.33% on r27 (r25: 2.27%, r24: 2.32%) while the activity came
from the RTL simulation's dump: each flip-flop took the activity of the
register bit whose name it carries, each input port that of its signal, and
OpenSTA propagated every other net from them, at the slow corner. Propagation
counts a transition at a gate's output for each transition at an input, as a
circuit with delays would, and on the adder and multiplier trees of the
datapath that gives several times the transitions of a simulation without
delays. The full-load figure read 228.251 mW, 2.6 times sign-off's 88.19 mW.
The runs below take that gap apart. All are on r27, standard cells only, and
the netlist runs take a duty of 0.5 unless dumped:

========================================= ========== ============= =========== ==========
activity, corner                          sequential combinational clock       standard
                                          (mW)       (mW)          (mW)        cells (mW)
========================================= ========== ============= =========== ==========
RTL flip-flops, propagated, slow (0.1.4)  79.118     119.633       29.501      228.251
the same, slow (0.1.3)                    77.849     114.032       29.117      220.997
the same, typical (0.1.3)                 87.922     141.362       36.668      265.950
netlist flip-flops, propagated, typical   70.978     132.642       20.780      224.399
netlist, every net, ``nominal`` window    36.357     22.522        36.096      94.975
the same, dumped duty                     38.297     22.517        36.096      96.910
netlist, every net, ``workload`` window   39.349     26.115        37.711      103.176
netlist, every net, whole ``workload``    32.855     21.267        32.098      86.219
sign-off, whole ``workload``              34.715     21.266        32.100      88.081
========================================= ========== ============= =========== ==========

The slow corner's lower voltage does lower power, by 17% against the typical
corner, and the 0.1.4 views read 2.6 to 3.3% above the 0.1.3 copy. The
activity source accounts for the rest: propagated from the flip-flops, whether
their activity comes from the RTL or from the netlist, the combinational
logic draws about six times its simulated power. Propagation from the netlist
flip-flops also lacks their high time, so the clock gates' enables take a
duty of 0.5 and that run's clock figure is low. With every net counted, the
``workload`` run at 17.1 ns lanes draws 8.6% more than the ``nominal`` window,
and over its whole run, which includes the bring-up before the first
decision, 16% less than over its 16 us window. The whole ``workload`` run
then matches sign-off's combinational and clock power to 0.01% and reads
1.86 mW (5.4%) less sequential power. In the ``nominal`` window the dumped
duty raises the sequential power by 1.94 mW, close to that difference, but
the whole ``workload`` run was not dumped, so the difference is not shown to
be closed.

Standard-cell Liberty revisions
-------------------------------

The kit's standard cells come in two characterizations. The installed kit
holds revision 0.1.4 (November 2025), and the flow scripts hold a copy of
revision 0.1.3 (June 2025). The flow's stages up to the ECO time the cells on
0.1.4. The final timing report and sign-off time them on the 0.1.3 copy, whose
stages are 4 to 10% faster. The SRAM macros have one set of views, from the
kit.

``make kit-timing`` times a final database on the kit's 0.1.4 views, with the
constraints and extraction of the final timing report: each mode (``func``,
``shift``) and corner in an openroad session of its own, the slow corner on
``9_final.slow.spef`` and the fast corner on ``9_final.fast.spef``. Each
session writes WNS, TNS and failing endpoints of setup and hold, the five
worst endpoints of each and the cells of the worst path to ``kit_timing/`` in
the build folder given by ``B``. The script stops if the cell views are not
revision 0.1.4.

Worst slack of r27 on both revisions, in ns. On 0.1.4 every failing figure
is listed, and every other TNS is 0:

============ ====== ============ ============ ==========================
mode, corner check  0.1.3        0.1.4        0.1.4 failing
============ ====== ============ ============ ==========================
func, slow   setup  +0.208       -0.027       1 endpoint, TNS -0.027
func, slow   hold   +0.210       +0.183
func, fast   setup  +2.750       +2.715
func, fast   hold   +0.059       +0.032
shift, slow  setup  +1.573       +1.501
shift, slow  hold   +0.210       +0.183
shift, fast  setup  +4.316       +4.275
shift, fast  hold   +0.059       +0.032
============ ====== ============ ============ ==========================

On the kit's own views r27 misses setup at the slow corner by 27 ps, on the
replica product of pair 0, the path that sign-off meets by 0.208 ns on 0.1.3.
The next four endpoints keep 38 to 55 ps:

.. code-block:: text

   slack    startpoint                                           endpoint
   -0.027   replica.g_pair[0].u_pair.row_fine_re[1]$_DFFE_PP_    replica.g_pair[0].u_pair.product[21]$_DFFE_PP_
   0.038    regs.gains[0]$_SDFFE_PN0P_                           replica.g_pair[3].u_pair.step_im[12]$_SDFF_PN0_
   0.039    remod.estimate_re[6]$_DFFE_PP_                       remod.product_re_sine[19]$_DFF_P_
   0.053    replica.g_pair[0].u_pair.row_fine_re[1]$_DFFE_PP_    replica.g_pair[0].u_pair.product[19]$_DFFE_PP_
   0.055    replica.g_pair[0].u_pair.row_fine_re[1]$_DFFE_PP_    replica.g_pair[0].u_pair.product[20]$_DFFE_PP_

The failing path runs through 42 cells: the launching scan flip-flop, eight
XOR and XNOR gates of the product's first stages, a carry chain of 12
``nand2`` and 10 ``o21ai_1`` gates closed by an ``a21oi_1``, nine buffers of
the placement and ECO repairs (``buf_2`` to ``buf_8``) and the capturing
flip-flop. At 0.1.3 the same endpoint is the worst too, launched from
``row_fine_re[0]``.

On 0.1.4 the worst hold paths at the fast corner run from
``replica.g_pair[4].u_pair.work_im[11]`` to the scan input of ``before_im[19]``
and from ``residual.received[10]`` to the scan input of
``residual.aligned[38]`` (+0.032 ns each). At the slow corner the worst runs
from ``ref_window.word_data[31]`` through a hold delay cell and a buffer to the
data input of reference macro 0 (+0.183 ns). In shift mode the worst setup
paths are the lane Q buffer reads (``lane_q.buffer[1][2]`` to
``head_data[2]``). The 0.1.3 report lists no hold paths, so they were not
compared.

What was run
------------

On the release run r27 (``make signoff`` at commit 9293b0b, build of the flow
of commit c1c1fc2):

- ``check-gray-bus`` passed at both corners, and ``check-gray-bus-bad``
  failed as it must, on the slow corner's spread (1.873 ns).
- Sign-off's power check read 88.19 mW on the ``workload`` run at the
  typical corner, and its IR drop check 0.074% on VDD.

On r27's final files, after the release, with the build folder given as
``B`` (run record Power and Liberty revisions):

- ``check-idle-power`` passed at 8.76% with the netlist's counts, and
  ``check-idle-power-bad`` failed as it must, on the annotation (0.00%).
- ``kit-timing`` reported the figures above, with one failing setup
  endpoint at the slow corner in func mode.
- The runs of the table above, each in a session of its own.

Not run: idle power at the fast corner, a window that covers entry into or
exit from idle, and both checks on the lock-monitor ECO database, which does
not exist yet.
