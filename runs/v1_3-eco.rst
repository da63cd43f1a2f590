Release 1.3 ECO
===============

Release 1.3 repairs four faults at the ports of release 1.2 as one ECO on
release 1.2's final database (v1_2-5). The stage is ``make v1_3``. The RTL
patch of ``eco/v1_3`` goes onto release 1.2's patched copy, and the patched
RTL is synthesized twice: by the frozen script, as the equivalence reference,
and without fine clock gates (``flow/v1_3/synth_patch.tcl``), so that every
register with an enable keeps its value through a multiplexer as the changed
registers of the released database do. ``flow/v1_3/patch_cones.py`` takes
from the second mapping the fan-in cones of the registers listed in
``flow/v1_3/changed_registers.txt``, back to register outputs, macro outputs
and ports, without ABC's buffers. ``flow/v1_3/eco_patch.tcl`` removes release
1.2's cells that feed only those registers, places the new cones in free
sites beside the cells that they join, checks that each changed register keeps
its clock branch, clocks and stitches the one new flip-flop, and holds every
other released cell where it stands. Release 1.2's scripts then route the
changed nets, extract, size, repair and route again, as they stand
(``flow/v1_2``), in one repair round.

============================= ===================================================
changed register              change
============================= ===================================================
``ring_node.frame_seen``      follows ``ring_in_frame`` through the reset
``ring_node.frame_discard``   resets to 1, so the parser leaves reset discarding
``ref_window.fetch_error``    new: the distance check at each word entered
``run_ctrl.state``,           the fetch error ends the run (RUN to FINISH)
``run_ctrl.run_active``
``regs.flags[4]``             ``REF_ERR`` is also set by the fetch error
``lock_monitor.locked``       held unlocked while no run is active
============================= ===================================================

The fetch error is left out of the run's start condition, since it can only be
raised during a run. Putting it into the reference error that the start
condition also reads would have changed the cones of ``run_ctrl.run_start``,
``run_ctrl.drain_count`` and ``ref_window.ref_start`` as well, with the
start condition's comparisons and the 14-bit start address in them. The lock
monitor's first RTL change held the averages at their start values as well
as the state; every register of the monitor then changed cone (940 cells
with ABC's buffers in the development mapping, against 259 for the state
alone), and the state alone repairs the fault.

Releases 1.0, 1.1 and 1.2 were rebuilt by make in an empty build folder,
from the committed sources of commit b4ea023 (unchanged since for their
stages). The hand-off views of releases 1.1 and 1.2 came out identical to the
byte with the committed LEF and Liberty and with the GDS, netlist and SPEF
sums in the release notes; release 1.0's netlist, LEF and Liberty views are identical too, and its GDS (same size) and SPEF differ from the release notes' sums only in the time stamps that the view scripts have fixed since release 1.1.

Runs
----

A development run of the patch stage on r27's database, without the lock
monitor's register (r27 has no monitor), found that ports are looked up by
their plain names; it placed 294 cells and removed 18, and its routing was
clean.

v1_3-1 is the release run, at 8 threads in the release folder. The patch
stage, then the first repair round:

.. code-block:: text

   v1_3: 7 changed registers kept, 1 new
   v1_3: 59 cells of the changed cones removed, 52 of their nets left without pins
   v1_3: 403 cells of the patch, 1 of them new registers
   v1_3: new cells legalized, 32 more than 20 um from their first places, the farthest 147.0 um
   v1_3: chain  5: ref_window.fetch_error$_SDFF_PN0_ after ref_window.pointer_sync\[2\].word_sync.stage2$_SDFF_PN0_ (position 324), 160.9 um away
   v1_3: core chains of 599 to 600 registers
   v1_2: 672 nets of 110801 to route again
   v1_2, extracted: slow setup, WNS -10.635 ns, TNS -10.653 ns, 2 failing endpoints
   -10.635  15  ref_window.fetch_addr[0]$_SDFFE_PN0P_/CLK  ref_window.fetch_error$_SDFF_PN0_/D

The fetch guard's subtraction of the fetch address from the synchronized
word pointer, mapped by ABC as a 15-level ripple of single-drive cells, was
placed by averaging between the reader, the pointer synchronizer and the
guard's loads in the run control and the flag register, so its nets ran 300
um apart (0.13 to 0.19 pF at fanout 2, slews of 1.5 to 2.6 ns). Sizing alone
reached -4.862 ns; electrical repair buffered 55 of the nets (52 buffers),
and the round ended at +0.057 ns by its estimate. Routed and extracted, the
path read -0.137 ns on the kit's views and +0.031 ns on the flow copy's. A
second round, as in release 1.2, sized on that extraction (+0.024 ns),
buffered and repaired hold, and routed 30 nets:

.. code-block:: text

   v1_2, extracted: slow setup, WNS -0.137 ns, TNS -0.137 ns, 1 failing endpoints
   v1_2: sizing pass 1, setup 0.024 ns on the extraction
   v1_2, repaired: slow setup, WNS 0.054 ns, TNS 0.000 ns, 0 failing endpoints
   v1_2: 30 nets of 110864 to route again
   v1_2: against release 1.1, 473 cells added, 59 removed, 1 resized, 0 moved

The counts of release 1.2's final script are against the database that the
stage started from, here release 1.2; its label still names release 1.1.
v1_3-2 placed the new register by its data cone alone, so that it
drives its loads from beside the subtraction, read -9.164 ns before sizing
and was stopped for want of time; the release run keeps the placement above.

Timing of the final database on its own extraction, a session for each mode
and corner (``make kit-timing`` for 0.1.4, ``9_final.timing`` for 0.1.3):

==================== ============== ============== ============== ==============
check                v1_2-5,        v1_3-1,        v1_2-5,        v1_3-1,
                     0.1.4          0.1.4          0.1.3          0.1.3
==================== ============== ============== ============== ==============
func setup, slow     +0.022         +0.024         +0.163         +0.254
shift setup, slow    +0.073         +0.207         +0.163         +0.300
func hold, fast      +0.050         +0.050         +0.068         +0.067
shift hold, fast     +0.036         +0.036         +0.060         +0.060
==================== ============== ============== ============== ==============

Slack in ns. The worst setup path on 0.1.4 is again in the replica,
``row_large_re[0]`` to ``product[21]`` (+0.024 ns); the fetch guard is not
among the five worst endpoints.

Sign-off of v1_3-1 on the kit's 0.1.4 views (``signoff run
signoff/bluestem_pcc_v1_3.toml --record``, commit e3fa530):

.. code-block:: text

   SIGNOFF OPEN bluestem_pcc_v1_3 (not signed off): 30 passed; open: size; not applicable: levels, faults, record
   setup_slack_func_slow_1p08V_125C_ns 0.023748    hold_slack_shift_fast_1p32V_m40C_ns 0.033349
   setup_slack_shift_slow_1p08V_125C_ns 0.20677    hold_slack_func_fast_1p32V_m40C_ns 0.050391
   cells_added 466, cells_removed 59, cells_resized 1, cells_moved 0, nets_rerouted 1289
   logic_cells 82351 (size item, at most 46500), drc_violations 0, ir_drop_pct 0.081

The first full sign-off run, at commit 5458d55, failed its frozen item on an
except entry (``v1_3.*``) that matched no change, since added cells are no
change to the frozen items; the entry was taken out and the run repeated from
the start. The size item is the listed miss of every release under the locked
limits. The own checks (``make v1_3-checks``) pass and reject their failing
cases, apart from ``make lock-hold`` (its six listed walk-out misses, as in
release 1.2); ``make v1_3-bench-1_2`` shows each repaired fault's test failing
on release 1.2's RTL. Not run: ``signoff run --release``, release 1.0's bench
on release 1.3's RTL, and a fresh-clone ``.ci/run``.


