Release notes
=============

1.3
---

Release 1.3 repairs four faults at the ports of release 1.2, as one ECO on
release 1.2's final database (v1_2-5). Pins, pin places, the outline, the
clocks, the resets, the port budgets, the register map and the scan ports are
unchanged, so the integration of release 1.0 holds.

================================== ==================================================
fault in release 1.2               repair (specification section)
================================== ==================================================
a ring frame that begins in the    the parser's frame bit follows ``ring_in_frame``
first two ring_clk edges after     through the reset and the parser leaves reset
``rst_ring_n`` is parsed from its  discarding, so such a frame is ignored whole
middle                             (Resets)
the reference reader runs past a   the distance is also checked at every word that
paused transmit writer with no     the reader enters; a failing check sets
flag                               ``REF_ERR`` and stops the run before the fetched
                                   word is used (Reference window)
with tx_clk slightly slow the      the same check, since the fetched word must be
reader fetches words not yet       complete by the synchronized pointer
written while ``REF_DIST`` reads
16 or 17
``STATUS.FAR_LOCK`` reads the      the lock state is held unlocked while no run is
previous run's lock in the first   active (Lock monitor)
cycle of a run
================================== ==================================================

``REF_DIST`` still reports the distance at the last pointer change, and the
resampler's trim loop still reads that measurement alone. A run with
``REF_DELAY`` near its lower bound of 16 can now stop with ``REF_ERR`` where
release 1.2 went on with words not yet written; the integration notes advise
a delay of at least 24 symbols.

The ECO is built by ``make v1_3``. The patched RTL is synthesized by the
frozen script as the equivalence reference, and a second time without fine
clock gates, from which the fan-in cones of the eight changed registers are
taken. Release 1.2's cells that fed only those registers (59) are removed,
the new cones (403 cells) are placed beside the cells that they join, and the
fetch guard's flip-flop joins the shortest core scan chain (599 or 600
flip-flops a chain). No clock gate or clock level is added and no released
cell moves. Release 1.2's routing and repair scripts then run as they stand,
in two rounds on the kit's 0.1.4 views against the database's own
extraction. The final run was v1_3-1 (runs/v1_3-eco.rst), built by make in
the release build folder, in which releases 1.0, 1.1 and 1.2 had been
rebuilt from an empty folder. The hand-off views of releases 1.1 and 1.2
came out identical to the byte with their notes below.

On the release 1.3 database the worst setup slack on the kit's views is
+0.024 ns in the func mode and +0.207 ns in the shift mode at the slow
corner, and the worst hold slack +0.036 ns (shift, fast corner).

.. code-block:: text

   signoff run signoff/bluestem_pcc_v1_3.toml --record (commit e3fa530)
   SIGNOFF OPEN bluestem_pcc_v1_3 (not signed off): 30 passed; open: size; not applicable: levels, faults, record
   OPEN  size         1 of 2 items passed (82351 cells, at most 46500; listed in signoff/pending)
   PASS  slack        30 of 30 items passed (setup +0.024 ns, hold +0.033 ns, kit views 0.1.4)
   PASS  drc          (0 violations, the kit's extra rules run); PASS  lvs  11 of 11 items passed
   PASS  equiv        6 of 6 items passed (9512 of 9512 registers' next states)
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed (466 added, 59 removed, 1 resized, 0 moved,
                      1,289 nets rerouted)
   make v1_3-checks: clock gates: PASS; floorplan check: clean; clock skew: PASS (0.497 ns);
   fourstate: PASS; gray bus: PASS; idle power: PASS (9.57%); scan shift: pass, 18 chains,
   9510 flops; tap latency: PASS; kit timing as above; every failing case rejected;
   make v1_3-bench-1_2: every repaired fault's test rejects release 1.2's RTL;
   lock-hold: 6 checked figures miss their limits

Hand-off views of v1_3-1. The LEF and the three Liberty views are committed in
``views/v1_3/`` and compared by the release 1.3 configuration's ``rebuilt``
items. The GDS, SPEF, netlist and both SDC views are build products of
``make v1_3-views`` in ``build/bluestem_pcc_v1_3/views``. The LEF and both SDC
views are identical to release 1.2's.

============================ ============ ================================================================
file                         bytes        SHA-256
============================ ============ ================================================================
``bluestem_pcc.gds``         110,574,902  069772fca15243e1d1dd14bd6a1b2ce1b61fc9827ac9dc188f4e8dac717057e1
``bluestem_pcc.v``           12,854,718   4e2255e3e754b9eb5ee9c6dc6806c916e10cd08e4232a9e4048fb7469cc9f77c
``bluestem_pcc.spef``        99,693,035   1b73718bb42e027f426cdc1daf58190d4296c7f5bece4f3c84224de4971e00a7
``bluestem_pcc_func.sdc``    47,901       c6aad839280b37525c798c9c52f1101bd97b12e4ffa6bf22324a0ff68788baaa
``bluestem_pcc_shift.sdc``   51,681       d66cbd00f4e603b55bf6567375f6d16fdc51dfb402eb6bf4c3a5d04412ea25ac
``bluestem_pcc.lef``         22,061       6c86dc6cf81c02b956671e5ff46fe2185ce0c158a6737c635456c1228e33a320
``bluestem_pcc_slow.lib``    89,236       2ca26cf8db6f9ddcc77aa4a117ebfff008a820ca4f4f5b72cd6597ee52fb3c80
``bluestem_pcc_typ.lib``     89,230       0a603b81ffa1b084f99f2bd7a9c39c97ec5e0e47dfabe40811043da9719a2308
``bluestem_pcc_fast.lib``    89,236       5a9dfa6cb5b6951cfbb6aaaa47c68b0482e7e47c99dddf5b149cda67f32b9b8c
============================ ============ ================================================================

Known limitations of release 1.3 (design review rows H3 to H6):

- A ``tx_valid`` gap shorter than about the delay less 16 symbols is not
  caught, and the reference symbols after it are offset by the gap.
- Which byte of a frame decides the refused status under ``rst_core_n`` alone
  is not specified.
- The trim's start distance is undefined in a run whose start cycle is a
  pointer change with no symbol read, and in a run with no measurement before
  the first trim update.
- The limitations of release 1.2 stand: the far end must be
  frequency-locked to tx_clk, the six walk-out cases of ``make lock-hold``
  miss their bound, and the equalizer drifts at 9 dB over long runs.
- Sign-off's size item fails on every release: the synthesized netlists hold
  81,524 to 82,351 logic cells against at most 46,500, 1.5 times the planned
  31,000 (``signoff/pending``).

1.2
---

Release 1.2 signs off the block on the installed kit's own standard-cell
views (revision 0.1.4) in place of the flow scripts' copy (revision 0.1.3),
and changes the far-end lock monitor. Both come as one timing ECO on release
1.1's final database (lockmon-4). Pins, pin places, the outline, the clocks,
the resets, the port budgets and the scan ports are unchanged, so the
integration of release 1.0 holds.

The kit's 0.1.4 views are 4 to 10% slower a stage than the 0.1.3 copy, and
release 1.1's database missed setup on them by up to 63 ps on 8 endpoints
(``make kit-timing``). Release 1.2's sign-off configuration times the
standard cells on the kit's own Liberty at the slow, typical and fast
corners, and the ECO repairs on those views. On the release 1.2 database the
worst setup slack is +0.022 ns in the func mode and
+0.073 ns in the shift mode at the slow corner, and
the worst hold slack +0.036 ns (shift, fast corner).

The lock monitor averages its ring share over 256 decisions in place of 64,
and every run starts the ring average at 40, the lower bound of the lock
band. ``CTRL.LOCK_EN`` now gates ``STATUS.FAR_LOCK`` and the setting of
``FLAGS.LOCK_LOST``, which in release 1.1 followed the monitor with
``LOCK_EN`` clear as well (design review, row G3). ``LOCK`` may be written
during a run, taking effect at the first evaluation after the write
(specification, Lock monitor, and the interface's register section). With ``LOCK_EN`` clear, every port and
every register read and write behave as in release 1.0, except that address
0x15 reads the reset value of ``LOCK`` where release 1.0 read 0.

The ECO is built by ``make v1_2``. The patched RTL is synthesized by the
frozen script as the equivalence reference, and the monitor with its register
fields is synthesized on its own for the ECO, without clock gates. The cones
of the ring average, the lock state, the lost-lock flag and the status read
term are replaced in release 1.1's database. The new cells are placed beside
the cells that they join and legalized with every released cell held, each new
register takes the nearest clock leaf of its branch with room or a leaf buffer
cloned at the same level, and the two new flip-flops of the ring average join
the shortest core scan chains.

Only the changed nets are routed again. Repair then works on the kit's views
against the routed database's own extraction, and a released cell is resized
only where the larger cell fits at its own origin. The repaired nets are
routed again. The repair times the slow and fast corners with a setup margin
of 50 ps, which also covers the typical corner that only sign-off times. The
``FLAGS`` register is the one released cell that moves, beside its logic. The
final run was v1_2-5 (runs/v1_2-eco.rst). It was built by make in the release
build folder, in which releases 1.0 and 1.1 had been rebuilt from an empty
folder at commit e3d250d, identical to the byte with the signed-off
databases; the ECO's stages ran as their scripts were completed, up to
commit 1ba4cfc, and ``make signoff`` at commit 26e4f63 found every stage's
inputs unchanged by content and judged the three databases.

.. code-block:: text

   signoff run signoff/bluestem_pcc_v1_2.toml --record (commit d227b47)
   SIGNOFF PASS bluestem_pcc_v1_2: 31 passed; not applicable: levels, faults, record
   PASS  slack        30 of 30 items passed (setup +0.022 ns, hold +0.033 ns, kit views 0.1.4)
   PASS  drc          3 of 3 items passed, 2932 s (the kit's extra rules run)
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed (380 added, 196 removed, 13 resized, 1 moved,
                      1,592 nets rerouted)
   make v1_2-checks: clock gates: PASS; floorplan check: clean; clock skew: PASS;
   fourstate: PASS; gray bus: PASS; idle power: PASS (9.57%); scan shift: pass, 18 chains,
   9509 flops; tap latency: PASS; kit timing as above; every failing case rejected;
   lock-hold: 6 checked figures miss their limits
   make v1_2-bench-1_0: every run of release 1.0's bench passes on release 1.2's RTL,
   the read of 0x15 aside

   signoff run signoff/bluestem_pcc_lockmon.toml (same tree)
   SIGNOFF PASS bluestem_pcc_lockmon: 32 passed; not applicable: levels, faults
   signoff run signoff/bluestem_pcc.toml (same tree)
   SIGNOFF PASS bluestem_pcc: 31 passed; not applicable: frozen, levels, faults

``make lock-hold`` reports the six walk-out cases of the specification
(Operating Es/N0 and the lock levels) whose chance of an unlock later than
2,048 decisions exceeds 10^-3. They are open items of this release.

Hand-off views of v1_2-5. The LEF and the three
Liberty views are committed in ``views/v1_2/`` and compared by the release
1.2 configuration's ``rebuilt`` items. The GDS, SPEF, netlist and both SDC
views are build products of ``make v1_2-views`` in
``build/bluestem_pcc_v1_2/views``. The GDS is written without time stamps and
the SPEF view with a fixed date, so a rebuild can be matched to these sums.

============================ ============ ================================================================
file                         bytes        SHA-256
============================ ============ ================================================================
``bluestem_pcc.gds``         110,008,454  005a26648cf403107335ddd5ef1e469cfd1241f8856cc3d243ff73a518b57deb
``bluestem_pcc.v``           12,804,454   dc5fe09e4df95aa10ca3ded27f170008e1e0af71c905da2871e9ab28a0850cbf
``bluestem_pcc.spef``        99,094,373   40bd059626c1ccdbc1bb2406e33498550265ad63751a458ee0ffdf840f8c219a
``bluestem_pcc_func.sdc``    47,901       c6aad839280b37525c798c9c52f1101bd97b12e4ffa6bf22324a0ff68788baaa
``bluestem_pcc_shift.sdc``   51,681       d66cbd00f4e603b55bf6567375f6d16fdc51dfb402eb6bf4c3a5d04412ea25ac
``bluestem_pcc.lef``         22,061       6c86dc6cf81c02b956671e5ff46fe2185ce0c158a6737c635456c1228e33a320
``bluestem_pcc_slow.lib``    89,237       a61d803200071a8fe1ce951bd6491ac49324a1f2eb59176592719a03e075c7a6
``bluestem_pcc_typ.lib``     89,231       37c711625a7833e6558a538e1b2ef3eff744b5e2d36480e92052a532d887e9f1
``bluestem_pcc_fast.lib``    89,237       1077015eefe74f0e4805243a8b32cea8ed005cea5213f0e2a9d42ea23d94bc24
============================ ============ ================================================================

The LEF and both SDC views are identical to release 1.1's. Clock insertion carried by the Liberty views of release 1.2, least and
greatest over rise and fall (ns), now on the kit's 0.1.4 cell views:

========== ============= ============= ============= ============= =============
corner     clk_core      lane_i_clk    lane_q_clk    tx_clk        ring_clk
========== ============= ============= ============= ============= =============
slow       1.725 / 2.401 0.888 / 1.003 0.908 / 1.031 0.830 / 1.085 0.547 / 0.635
typical    1.100 / 1.530 0.564 / 0.645 0.575 / 0.659 0.523 / 0.697 0.344 / 0.406
fast       0.732 / 1.052 0.377 / 0.437 0.383 / 0.443 0.347 / 0.507 0.228 / 0.274
========== ============= ============= ============= ============= =============

The block's views were written on the kit's 0.1.4 cells in release 1.1 as
well, so the insertion moves only with the ECO: clk_core by at most 0.009 ns.

Known limitations of release 1.2:

- The far end must still be frequency-locked to tx_clk. Timing recovery is
  the next planned change.
- At 9 dB the equalizer drifts over long runs, so the ring share falls with
  run time. With 0.1 lane samples of wander the lowest share over
  33,000 model decisions is 0.548, where the unlock bound is crossed about
  800 times an hour, against 0.016 times an hour over decisions 1,024 to
  20,479.
- A walk-out of the far end is found only within 0.05 lane samples of the
  x.5 delays, and only with ``x[0]`` in one half of the far-end symbol (4.5
  and 6.5 lane samples in the first half, 5.5 and 7.5 in the second).
- At 6 of the 12 lost walk-out positions the chain leaves a chance of
  1.1 x 10^-3 to 7.7 x 10^-3 that the unlock comes later than 2,048
  decisions, against a limit of 10^-3.
- The release run was not one uninterrupted ``make signoff`` at one commit,
  and its three side-by-side sign-off runs ran out of memory and were
  stopped by the kernel; they were run again one or two at a time.
  ``signoff run --release`` was not run for release 1.2 or 1.1.
- ``signoff/pending`` holds ``lock_hold_loss``, the six walk-out cases above.

1.1
---

Release 1.1 adds the far-end lock monitor (specification, Lock monitor, and
the interface's register ``LOCK`` and fields ``CTRL.LOCK_EN``,
``STATUS.FAR_LOCK`` and ``FLAGS.LOCK_LOST``). With ``LOCK_EN`` clear, which
is its reset value, the block behaves as release 1.0. Pins, pin places, the
outline, the clocks, the resets, the port budgets and the scan ports are
unchanged, so release 1.0's integration holds. It was built by ``make
lockmon`` as a functional ECO on release 1.0's final database (run
lockmon-4, runs/lockmon-eco.rst) from the scripts of commit c7aa04d and
judged at commit 8c0f990.

.. code-block:: text

   signoff run signoff/bluestem_pcc_lockmon.toml --record (commit 8c0f990)
   SIGNOFF PASS bluestem_pcc_lockmon: 31 passed; not applicable: levels, faults, record
   PASS  drc          3 of 3 items passed, 2761 s (the kit's extra rules run)
   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed
   make lockmon-checks: clock gates: PASS; floorplan check: clean; clock skew: PASS;
   fourstate: PASS; gray bus: PASS; idle power: PASS; scan shift: pass, 18 chains,
   9507 flops; tap latency: PASS; every failing case rejected

   signoff run signoff/bluestem_pcc.toml (release 1.0, same tree)
   SIGNOFF PASS bluestem_pcc: 31 passed; not applicable: frozen, levels, faults

``signoff run --release`` was not run for release 1.1.

Hand-off views of lockmon-4. The LEF and the three Liberty views are
committed in ``views/lockmon/`` and compared by the release 1.1
configuration's ``rebuilt`` items; the others are built by ``make lockmon``
into ``build/bluestem_pcc_lockmon/views``. The GDS is written without time
stamps and the SPEF view with a fixed date, so a rebuild can be matched to
these sums.

============================ ============ ================================================================
file                         bytes        SHA-256
============================ ============ ================================================================
``bluestem_pcc.gds``         109,789,624  9c8d47421474aad0c56ab2d85c8edb5bada4c6943fcf69e07fced8a070a1d387
``bluestem_pcc.v``           12,788,791   723bf1f3abdfbdb9af762c7dcbaf555a90329683fe8b021a59ae67f45d4cfc75
``bluestem_pcc.spef``        98,823,159   0ff26e42b51f6b67b92528d52fe6fad1d0d318c7a4ff79841b904599b8cb76a1
``bluestem_pcc_func.sdc``    47,901       c6aad839280b37525c798c9c52f1101bd97b12e4ffa6bf22324a0ff68788baaa
``bluestem_pcc_shift.sdc``   51,681       d66cbd00f4e603b55bf6567375f6d16fdc51dfb402eb6bf4c3a5d04412ea25ac
``bluestem_pcc.lef``         22,061       6c86dc6cf81c02b956671e5ff46fe2185ce0c158a6737c635456c1228e33a320
``bluestem_pcc_slow.lib``    89,237       48e603ce1bfd48575f11349ec62aba143a555bb5fb6ff06fdbea45f44134ce16
``bluestem_pcc_typ.lib``     89,231       37e47ca77701415d5dbedc35cf5f768cc9c35fdc6d8ee65fce1cf302390d2b9d
``bluestem_pcc_fast.lib``    89,237       940ff202003a757b84ed8ee97ef775e91e411d9ac8d987ca66f26123f94d2312
============================ ============ ================================================================

The LEF and both SDC views are identical to release 1.0's. Clock insertion
carried by the Liberty views, least and greatest over rise and fall (ns):

========== ============= ============= ============= ============= =============
corner     clk_core      lane_i_clk    lane_q_clk    tx_clk        ring_clk
========== ============= ============= ============= ============= =============
slow, 1.1  1.717 / 2.397 0.887 / 1.003 0.908 / 1.031 0.830 / 1.085 0.547 / 0.635
slow, 1.0  1.693 / 2.386 0.888 / 1.004 0.908 / 1.031 0.830 / 1.085 0.548 / 0.635
typical    1.092 / 1.526 0.564 / 0.645 0.575 / 0.659 0.523 / 0.697 0.344 / 0.406
fast       0.734 / 1.043 0.377 / 0.437 0.383 / 0.442 0.347 / 0.507 0.228 / 0.274
========== ============= ============= ============= ============= =============

The typical and fast rows are release 1.1's; release 1.0's differ from them by
at most 0.016 ns.

Changed with this release for release 1.0 as well: its GDS and SPEF views are
now written without time stamps (``bluestem_pcc.gds`` 108,009,432 bytes,
49cb3e50461336eb461eceaa66592d1af54703c2b5e287dfc14ac31f5c26b5fc;
``bluestem_pcc.spef`` 96,783,368 bytes,
ce97630415a8de16d8d691910bba64c68ade3aee4ae9472901906ac9017a2aa2), and its
idle ratio is measured from a simulation of the final netlist: 8.76% in place
of 2.33% (runs/power-and-liberty.rst).

Known limitations of release 1.1: the far end must still be
frequency-locked to tx_clk (timing recovery is the next planned change); the
lock monitor's ring band has a margin of 3 at the lowest Es/N0 of 9 dB; the
ECO added 1,225 cells against the plan's figure of about 1,000; and on the
kit's own 0.1.4 cell views the database misses setup by up to 63 ps on 8
endpoints, while sign-off, on the flow scripts' 0.1.3 copy, passes. The README
lists these with the untested cases of the bench. ``signoff/pending`` is
empty.

1.0
---

Release 1.0 is the first hand-off of bluestem-pcc to chip integration. It
was built by run r27: ``make signoff`` in a clean checkout with an empty build
folder (flow of commit c1c1fc2, RTL of commit 3452921), judged at commit
9293b0b, which adds only bench, check, document and view files that no
layout stage reads. Synthesis was repeated at that commit and gave a netlist
identical to the byte, so make found every later stage up to date.

Sign-off of r27:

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

The CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit
f5c2a04 in 17 min 24 s; the commits after it change only records, documents
and views.

Hand-off views. The LEF and the three Liberty views are committed in
``views/``; sign-off compares them with the ones rebuilt from the run
(``rebuilt``, 4 of 4 items passed). The others are built by ``make views``
and not committed:

============================ ============ ================================================================
file                         bytes        SHA-256
============================ ============ ================================================================
``bluestem_pcc.gds``         108,009,432  d81b9ab889ab57186ff1e7d48cb2bcab81b0eed6feb407d74a0dac13442ecfe7
``bluestem_pcc.v``           12,618,523   9be232261ec278aa678aaf167168ea638958fdc155951991cdbcafd1d9b62d39
``bluestem_pcc.spef``        96,783,367   fe259eb226fa28c79b97c92531e294f94fbae0197205257774e52d201bae24aa
``bluestem_pcc_func.sdc``    47,901       c6aad839280b37525c798c9c52f1101bd97b12e4ffa6bf22324a0ff68788baaa
``bluestem_pcc_shift.sdc``   51,681       d66cbd00f4e603b55bf6567375f6d16fdc51dfb402eb6bf4c3a5d04412ea25ac
``bluestem_pcc.lef``         22,061       6c86dc6cf81c02b956671e5ff46fe2185ce0c158a6737c635456c1228e33a320
``bluestem_pcc_slow.lib``    89,237       330a8a5166d9e06fce5324bf0f1e5fca22de82d5edccc8932919a9b75c8932d5
``bluestem_pcc_typ.lib``     89,231       571a731a2b7432c792a90240820e52249646a0c33075e162fac41a64f4492189
``bluestem_pcc_fast.lib``    89,237       785ad77601601b156698aadb16502872caedbbefc23f0e686f11a210cd5e1d6f
============================ ============ ================================================================

Clock insertion that the chip's tree must balance against, as carried by the
Liberty views (min / max, ns): clk_core 1.788 / 2.369 (slow), 1.135 / 1.501
(typical), 0.756 / 1.036 (fast). The other clocks are in the integration
notes.

Known limitation: the far-end operating condition. Release 1.0 supports a far
end whose symbol clock is frequency-locked to tx_clk, with its symbol phase
within 0.1 lane sample either way of the centre and moving by at most 0.2
lane samples in 2,048 symbols (the interface, Far-end operating condition;
bench run ``wander``). A far end outside it, on a satellite link within
minutes from the range rate, gives wrong decisions and a worse replica, and
nothing flags it. Far-end timing recovery is the first change planned after
1.0.

Open items: none in ``signoff/pending``. The weaknesses listed in the README
stand (no far-end lock detector, the size against the first estimate, the
limits of the shift simulation and of the Gray-bus failing case).

Release 1.0 is commit 3adf04d. The repository carries no tag, so every
release is named by its commit.
