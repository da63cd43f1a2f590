First full pass
===============

The trial-4 database (commit 705d64a, clock tree repeaters every 100 um) was
routed, finished and streamed, and ``signoff run signoff/bluestem_pcc.toml``
was run on it in full (65 minutes, of which DRC took 3,902 s). Detailed
routing took 28 min 46 s on 8 threads and ended with no violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 15 net violations.

Result of the command
---------------------

.. code-block:: text

   PASS  lock, design, bench, placement, size, structure, equiv, grid, macros,
         mutants, parasitics, corners, constrained, exceptions, sdc, routing,
         lvs, drc, goals
   FAIL  antenna      15 nets break an antenna rule (ratio 220.15 to 223.95, at most 200)
   FAIL  coverage     nothing fails under the pending row bluestem_pcc:coverage: remove the row
   OPEN  gatesim      the final netlist lacks the RTL's ports lane_i_data, lane_q_data, ...
   ERROR power, ir    the final netlist lacks the RTL's ports lane_i_data, lane_q_data, ...
   FAIL  crossings    2156 crossings with no [[crossing]] entry
   FAIL  electrical   slow corner: 191 pins over slew, 62 over capacitance, 44 over fanout
   OPEN  slack        setup/func/slow -4.9575 ns, ref_window.symbol_addr[1] to _316298_/GATE;
                      2303 of 19366 endpoints miss
   FAIL  clocks       slew/func/typ 304.11 ps (at most 150), dec_out.write_ptr[0]; 4 of 9452 pins
   FAIL  rtl          16 of 26 outputs differ from the RTL; 1821 of 9231 registers' next states
   ERROR record       runs/signoff.csv has no row for bluestem_pcc

Worst slack by mode and corner (ns):

============ ============ ============ ============ ============
mode         corner       setup        hold         worst hold endpoint
============ ============ ============ ============ ============
func         slow         -4.957       +0.063
func         typ          +0.990       -0.012       SCD of a replica pair register
func         fast         +2.331       -0.040       SCD of a replica pair register
shift        slow         +4.989       -2.502       cfg_chan_est_re[35] from regs.request_data[27]
shift        typ          +5.358       -1.603       as above
shift        fast         +5.565       -1.120       regs.request_crossing.stage1
============ ============ ============ ============ ============

Causes and fixes
----------------

**Wire parasitics.** The flow estimated wires from the LEF's layer values,
which give about half the capacitance that the sign-off extraction finds. On
net ``_011144_`` (a 1.4 mm net on the worst path) the estimate was 126 fF and
the extraction 258 fF, and the resistance was 1.4 times the estimate. Repair
therefore left long nets on ``sg13g2_buf_1`` and ``sg13g2_nand2_1`` drivers
with 2 to 4 ns edges, which Liberty's slow-corner limits (2.5 ns) allow. The
placed WNS of -0.104 ns recorded for trial-4 rests on that estimate and does
not hold. Two changes followed:

- A closing ECO stage (``flow/eco.tcl``) extracts the routed wires with the
  kit's rules and repairs against them. On the trial-4 routing it took the
  extracted WNS from -3.95 ns to -1.38 ns before rerouting.
- Runs r7 and r8 estimated wires with the LEF values scaled by 2.0 and 1.4,
  and r8 also repaired to a 0.75 ns edge limit. Placed WNS read -5.01 ns (r7)
  and -4.19 ns (r8). The clock tree of r8, with repeaters every 600 um,
  then read -9.16 ns and was stopped: that distance had been chosen on the
  underestimated wires. These settings were not kept, and the flow that
  produced the signed-off candidate estimates as before.

**Ports.** Synthesis split the bus ports into single bits, so the gate
simulation, power and IR checks could not bind the bench. Synthesis now keeps
the ports whole, and OpenROAD writes them back as buses.

**Crossings.** Synthesis names each register after the wire that it drives,
so the Gray pointers appeared as ``lane_i.pointer_sync[*].write_sync.d`` and
the ring's held words as ``regs.request_*``. The entries now use those names,
and ``crossings`` passes on this database. The shift-mode reset entry, which
matched nothing, was removed.

**Shift-mode hold.** In shift mode all test clocks are timed together, so the
functional crossings (ring to core, lanes to core) were timed as ordinary
paths between trees of different insertion. The shift SDC now gives them the
functional bound and no hold relation, since every flip-flop takes its scan
input in that mode.

**Scan links.** Stitching added a load to 54 outputs at the fanout limit, and
hold repair ran with ``scan_en`` held at 0, so the links from each Q to the
next SCD were never repaired. Detailed placement now repairs design rules
after stitching, and every hold repair runs with ``scan_en`` free.

**Antennas.** Fifteen nets broke the ratio after detailed routing. Global
route now repairs to a 30% margin, and routed nets that still break it get
diodes and another routing pass.

**Open.** The four clock pins over 150 ps at the typical corner, and the
``rtl`` check's differing outputs, have no fix yet. ``rtl`` lists the output
registers of ``pcc_dec_out`` and the lane read registers among the differing
points, and 503 RTL registers with no partner in the netlist; its cause was
not found in this pass.

Clock tree
----------

On this database with its extracted parasitics, the project's skew script
read clk_core skew 0.638 ns and insertion 4.054 ns (gated and ungated
together), lane skew 0.099 and 0.088 ns with insertion 1.030 and 1.091 ns. The
free gate's input arrived 1.683 ns after the port against 0.449 ns at the root
gate: the tree builder delayed the ungated branch with a chain of
``sg13g2_buf_16`` to match the deeper gated branch. Repeaters every 600 um
brought the insertion to 2.61 ns on the underestimated wires (trial-4 record);
with realistic wires that distance is too long (r8 above).

Second pass with the closing ECO
--------------------------------

Run r9 rebuilt the flow from a clean folder (commit d5f0302 with the ECO of
commit a75a168): synthesis with whole ports, repeaters every 600 um, setup and
hold repair at global route, hold repair with ``scan_en`` free, and a routed
antenna pass. It took 85 minutes on 8 threads to GDS. Global routing had no
overflow (Metal2 46.8%, Metal3 41.7%), and detailed routing ended clean:

.. code-block:: text

   global route: slow setup, WNS -0.472 ns, TNS -19.294 ns, 142 failing endpoints
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.

The ECO extracted the routing (nominal capacitance, so about 12% under
sign-off's slow corner), repaired against it and routed every signal net
again from the guides:

.. code-block:: text

   route, before the eco: slow setup, WNS -5.497 ns, TNS -1249.931 ns, 1962 failing endpoints
   eco: slow setup, WNS -3.128 ns, TNS -342.385 ns, 954 failing endpoints
   eco: fast hold, WNS 0.031 ns, TNS 0.000 ns, 0 failing endpoints
   -3.128   9   capture.rst_n              -> root_gate.gate_cell/GATE
   -1.912  46   carrier_loop.derotate_cos[1] -> carrier_loop.rotate_product[2][25]
   -1.750  11   capture.rst_n              -> ack_data[3]

The worst path is the root gate's enable. It is launched by the core reset
synchronizer, a leaf of the tree at about 3 ns, and checked at the root gate,
whose clock arrives at 0.45 ns, so it loses the whole insertion. The enable
logic must be clocked from a branch near the root, or the gate moved below a
first level of the tree. The rest are the far-end path and die-wide nets, as
in the first pass. The rerouting after the ECO left 18 nets over the antenna
ratio, since the ECO has no antenna pass of its own yet.

The command on r9 (every check but DRC, which ran apart):

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, placement, size, structure, equiv,
         grid, crossings, macros, parasitics, corners, constrained, exceptions, sdc,
         power, ir, lvs
   FAIL  gatesim      nothing fails under the pending row bluestem_pcc:gatesim: remove the row
   OPEN  slack        setup/func/slow -3.737 ns, capture.rst_n to root_gate.gate_cell/GATE;
                      1067 of 19366 endpoints miss; output_setup -0.22271 ns at dec_soft_q[7]
   FAIL  electrical   slow corner: 96 pins over slew, 64 over capacitance, 29 over fanout
   FAIL  clocks       slew/func/typ 243.5 ps (at most 150), dec_out.write_ptr[0]; 1 of 9452 pins
   FAIL  antenna      18 nets break an antenna rule
   FAIL  routing      rules/Min_Area/Metal2: 16454; Metal3: 2146; Metal4: 600; Metal_Spacing/Metal2: 10
   FAIL  rtl          16 of 26 outputs differ from the RTL

Against the first pass, the port, crossing, shift-hold and scan-link fixes
closed ``gatesim``, ``power``, ``ir``, ``crossings`` and every hold check.
The routing faults are new: the router reported none after the ECO's full
rerouting, and the routing before the ECO passed the same check on trial-4.
The ECO ran its detailed routing without the flow's ``set_routing_layers``,
which is now added; whether that caused the faults is not known. The static
drop (0.069%) was computed with every TopMetal1 strap as a feed point, so it
says little about the chip's real feed.

The kit's DRC deck on the r9 GDS (45 minutes, run apart) found the same kind of
fault as the routing check, all from the ECO's rerouting:

.. code-block:: text

   OPEN  drc          3 of 7 items passed, 2734 s
         fail rule/M2.d: 76273 of 'Min. Metal2 area (µm²) = 0.144'
         fail rule/M3.d: 10337 of 'Min. Metal3 area (µm²) = 0.144'
         fail rule/M4.d: 3041 of 'Min. Metal4 area (µm²) = 0.144'
         fail rule/M2.b: 5 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'
