Release 1.2 ECO
===============

Release 1.2 changes the lock monitor's ring average and signs off the block
on the installed kit's own standard-cell views (revision 0.1.4), both as one
ECO on release 1.1's final database (lockmon-4). The stage is ``make v1_2``.
The RTL patch of ``eco/v1_2`` goes onto release 1.1's patched copy, the
patched RTL is synthesized by the frozen script as the equivalence
reference, and the monitor with its register fields is mapped by a synthesis
of its own (no clock gates). ``flow/v1_2/eco_patch.tcl`` removes release
1.1's cells that feed only the changed registers and read term (the ring
average, the lock state, the lost-lock flag and ``STATUS.FAR_LOCK``), puts in
the new cones, clocks and stitches the two new flip-flops, and holds every
other released cell where it stands. ``flow/v1_2/eco_route.tcl`` routes the
changed nets, then each of two repair rounds extracts the routed database,
sizes in a session of its own (``flow/v1_2/size.tcl``), repairs electrically,
buffers and repairs hold (``flow/v1_2/repair.tcl``), and routes the changed
nets again.

Release 1.0 and release 1.1 were rebuilt by ``make gds views lockmon`` in an
empty build folder at commit e3d250d. Both final databases, netlists, DEFs
and Liberty views came out identical to the byte with the signed-off ones.

Runs
----

Five runs were made. v1_2-1 to v1_2-4 ran in a development folder, v1_2-5 in
the release folder above.

v1_2-1 had the first RTL patch (ring average starting at 0). Its routing
stopped in the detailed router:

.. code-block:: text

   Error: lockmon.read_term\[4\] 1 pin not visited #guides = 22
   [ERROR DRT-0206] checkConnectivity error.

The routing step looked nets up by their names with the brackets escaped a
second time, so the read term's net, whose driver the patch had replaced,
kept its old wire. It now takes the names as the database gives them.

v1_2-2 had the final RTL. The patch moved five released registers that stood
more than 150 um from their new logic, four of them ring-average bits on the
gated branch. Only register-file bits, which release 1.1 had moved beside
clock leaves, may now move; ``regs.flags`` (the lost-lock flag) is the one
that this ECO touches, and it moves 269.7 um beside its logic onto a leaf
buffer cloned for it.

v1_2-3 repaired with the changed nets estimated from placement and routed
again. Repair read +0.052 ns after sizing, and the routed database read
-0.105 ns on 0.1.4 (+0.150 ns on the flow copy's 0.1.3 views):

.. code-block:: text

   v1_2, extracted: slow setup, WNS -0.080 ns, TNS -0.372 ns, 10 failing endpoints
   v1_2, sized: slow setup, WNS 0.052 ns, TNS 0.000 ns, 0 failing endpoints
   kit func slow setup, WNS -0.105 ns, TNS -0.439 ns, 8 failing endpoints
   -0.105   equalizer.products_first$_SDFF_PP0_/CLK   equalizer.z_re[0]$_SDFFCE_PN1P_/D

Repair estimates each resized cell's nets again from placement, and on the
equalizer's 38-level sums those estimates were up to 0.15 ns faster than the
routing. Sizing leaves every wire where it was, so each sizing pass is now
judged on the extraction read again, which holds every net of the database;
no estimate of a changed net is replaced, because no net has changed yet.

v1_2-4 tried that order. As the first edit of a session, sizing stopped with
a segmentation fault in the global router's database callback, in the
release folder's database too:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

Electrical repair with every cell and net held, and a probe cell made and
removed, did not prevent it. With a global route in the session sizing ran,
but electrical repair then built its trees from the routes and stopped on a
net whose route the undone sizes had left behind (RSZ-0074). Sizing
therefore runs in a session of its own after a global route, and electrical
repair, buffering and hold in a second session without one, where electrical
repair comes first as in v1_2-3.

v1_2-5 is the release run, at 8 threads in the release folder:

.. code-block:: text

   v1_2: 17 changed registers in the patch, 1 changed read terms
   v1_2: 196 cells of the changed cones removed, 180 of their nets left without pins
   v1_2: 272 cells of the patch, 2 of them new registers
   v1_2: regs.flags$_SDFF_PN0_ moved beside its logic, 269.7 um from where it stood
   v1_2: core chains of 599 to 600 registers
   v1_2: 511 nets of 110343 to route again
   v1_2: sizing pass 1, setup -0.049 ns on the extraction
   v1_2: sizing pass 2: 6 released cells resized in place, 13 sizes undone for want of room
   v1_2, repaired: slow setup, WNS -0.005 ns, TNS -0.005 ns, 1 failing endpoints
   v1_2: 722 nets of 110440 to route again
   v1_2, extracted: slow setup, WNS -0.043 ns, TNS -0.093 ns, 3 failing endpoints
   v1_2: sizing pass 1, setup 0.007 ns on the extraction
   v1_2, repaired: slow setup, WNS 0.030 ns, TNS 0.000 ns, 0 failing endpoints
   v1_2: 66 nets of 110450 to route again
   v1_2: against release 1.1, 383 cells added, 196 removed, 13 resized, 1 moved

The first round's buffering added no buffer and its hold repair 55; the
second round resized 12 more released cells in place and added 2 buffers and
3 hold buffers. Thirteen sizes in the first round and five in the second were
undone because the larger cell did not fit at its own origin.

Timing of the final database on its own extraction, a session for each mode
and corner (``make kit-timing`` for 0.1.4, ``9_final.timing`` for 0.1.3):

==================== ============== ============== ============== ==============
check                lockmon-4,     v1_2-5,        lockmon-4,     v1_2-5,
                     0.1.4          0.1.4          0.1.3          0.1.3
==================== ============== ============== ============== ==============
func setup, slow     -0.063 (8)     +0.022         +0.169         +0.163
shift setup, slow    +0.083         +0.073         +0.169         +0.163
func hold, fast      +0.023         +0.050         +0.058         +0.068
shift hold, fast     +0.023         +0.036         +0.058         +0.060
==================== ============== ============== ============== ==============

Slack in ns, failing endpoints in parentheses. The worst setup path on 0.1.4
is now ``replica.g_pair[0].u_pair.row_fine_re[0]`` to ``product[21]``
(+0.022 ns); the equalizer's ``z_re[0]`` reads +0.043 ns.

Sign-off of v1_2-5 on the kit's 0.1.4 views (``signoff run
signoff/bluestem_pcc_v1_2.toml --record``):

.. code-block:: text

   SIGNOFF PASS bluestem_pcc_v1_2: 31 passed; not applicable: levels, faults, record
   setup_slack_func_slow_1p08V_125C_ns 0.021966    hold_slack_shift_fast_1p32V_m40C_ns 0.033187
   setup_slack_shift_slow_1p08V_125C_ns 0.073078   hold_slack_func_fast_1p32V_m40C_ns 0.050388
   cells_added 380, cells_removed 196, cells_resized 13, cells_moved 1, nets_rerouted 1592

Three sign-off runs side by side at full width ran out of the machine's
47 GB: the kernel stopped the three runs during their DRC
(``Out of memory: Killed process``). They were run again one or two at a
time, and ``make signoff`` now gives each run five cores.

Not done or not checked: the typical corner is timed by sign-off only; the
sizes undone for want of room were not tried at other origins, since no
released cell may move; repair used placement estimates for the nets that
its buffers and hold buffers changed, and each round was judged again on a
new extraction only after routing.
