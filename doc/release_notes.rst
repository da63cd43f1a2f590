Release notes
=============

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

The commit of release 1.0 is tagged ``v1.0``.
