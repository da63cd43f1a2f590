# bluestem-pcc

bluestem-pcc is the decision-directed paired-carrier canceller of a satellite
modem ASIC. It removes the echo of the terminal's own carrier from the
received composite, so that the far-end carrier can be demodulated on the same
frequency. Two converter lanes are captured on their own clocks, deskewed and
resampled to two samples per symbol; a replica FIR adapted by delayed LMS from
the transmit reference is subtracted; an equalizer, a carrier loop and a
16APSK slicer recover the far-end decisions, which are remodulated to clean
the residual that the replica adapts on. The block is hardened flat in IHP
SG13G2 with six SRAM macros, clk_core at 117.5 MHz and four asynchronous
clocks, in two modes (func, shift).

![routed layout](doc/layout.png)

The design is **not signed off**. Run r22 (r20's placement and routing,
closing ECO of commit dfe9591, runs/third-pass.rst) went to GDS, and sign-off
on it passes every check but `rtl`: setup +0.127 ns and hold +0.027 ns in
both modes, DRC and LVS clean, electrical limits and clock transitions met.
The `rtl` check's differences came from registers that synthesis merged; the
RTL change of commit fb72eb3 removes them, and its layout run is still to be
signed off. The own clock check finds core insertion 2.851 ns against 2.7,
and the core scan chains hold 692 flip-flops against 600. The RTL is not
frozen. Open items stand in signoff/pending.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, func and shift, slow corner | 0 ns or better | +0.127 ns (slicer's decision path) | sign-off on r22 |
| clk_core at placement | -0.43 ns or better | -0.187 ns, 18 endpoints, on wires scaled to the extraction | r20 (r22 shares its placement) |
| hold, both modes, all corners | 0 ns or better | +0.027 ns (fast corner, SRAM address) | sign-off on r22 |
| port budgets | as the interface table | met (output setup +0.371 ns, output hold +0.184 ns) | sign-off on r22 |
| DRC, LVS | clean | DRC 0 violations of 862 rules; LVS clean (256,355 instances, 109,339 nets, 113 ports) | sign-off on r22 |
| routing, antennas | no fault | none | sign-off on r22 |
| slew, capacitance, fanout | Liberty limits | met; worst SRAM read-data pin 54.33 fF against 64, fanout 8 | sign-off on r22 |
| clock transition | 150 ps at the typical corner | 110.81 ps | sign-off on r22 |
| core skew, insertion | 0.6 ns, 2.7 ns | 0.532 ns, 2.851 ns (missed) | check-clock-skew on r22 |
| lane skew, insertion | 0.5 ns, 2.7 ns | I 0.098 / 1.040 ns, Q 0.067 / 1.071 ns | check-clock-skew on r22 |
| Gray-bus spread, per bit | 1.5 ns, 6.0 ns | largest spread 0.637 ns, slowest bit 1.191 ns | check-gray-bus on r22 |
| idle power | 15% of full load | 2.33% (5.214 mW against 223.936 mW, both with clk_core 8.51 ns, lanes 20 ns, tx_clk 40 ns; macros excluded) | check-idle-power on r22 |
| power, workload, typical corner | none | 87.78 mW | sign-off power on r22 |
| static IR drop | 3% per rail | 0.087%, fed over every TopMetal1 strap (the chip's feed points are not modelled) | sign-off ir on r22 |
| decision to tap | 8 cycles | 7 cycles at most in all 12 runs, assertion silent | check-tap-latency on r22 |
| throughput | 58.4 Msps or more | 58.47 Msps | sign-off bench on r22 |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off on r22 |
| coverage | 90% of lines and branches | 99.62%, 98.32% | sign-off on r22 |
| gate simulation | every run on both netlists | passes | sign-off gatesim on r22 |
| crossings | every crossing listed, with its structure | passes | sign-off crossings on r22 |
| RTL against the final netlist | equal | 1,405 of 9,523 registers differ (merged registers, mended in the RTL of fb72eb3) | sign-off rtl on r22 |
| scan chains | 16, one domain each, at most 600 | 16, one domain each, core chains 691 and 692 (missed) | check-scan-shift on r22 |
| scan shift | every chain, both directions | passes: 16 chains, 9,415 flip-flops; the bad netlist is rejected | check-scan-shift on r22 |
| four-state simulation | no unknown control output after reset | passes; the run without reset is rejected | check-fourstate on r22 |
| cells | 31,000 planned, ceiling 62,000 locked | 81,137 logic cells at REPLICA_TAPS = 12 (sign-off size passes) | r22 |
| starting utilization | 52% within 0.5 points | 52.03% | check-floorplan on r22 |
| outline | 3:2 landscape | die 2,491.68 x 1,661.12 um (4.139 mm2), core 2,441.76 x 1,610.28 um (3.932 mm2) | r22 |

Timing is clk_core in func at the slow corner with scan flip-flops, clock
gates, 5% derate and 3% uncertainty. The r22 figures come from
`signoff run signoff/bluestem_pcc.toml -D run=r22` and from the own checks
(`make -k BUILD_DIR=build/r22 check-...`) at commit dfe9591. SRAM timing rests
on the kit's Liberty views of the macros.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit, and the
OpenRCX extraction rules that the installed OpenROAD flow scripts carry for
the kit.

## Use

    make ci          # the CI: signoff lock/design/bench/mutants/coverage, flow to placement, early sign-off, floorplan check
    make place       # synthesis, floorplan, scan replacement, grid, placement and scan stitching
    make cts route eco final gds
    make views       # GDS, LEF, SPEF, Liberty for each corner, netlist, SDC of both modes
    make signoff     # everything above from a clean checkout, the signoff command and the own checks
    make picture

The test command of the CI is `make ci`, which `.ci/run` calls. Each own
check has a target in `mk/` and a `-bad` target that shows it failing on a
bad input.

## Layout

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `pcc_pkg` holds `REPLICA_TAPS` |
| tb/ | self-checking top-level testbench and the reference model |
| tests/ | stimulus generator and its cases, floorplan and scan check, scan shift simulation, skew, Gray-bus, idle-power, decision-to-tap and four-state checks, their failing cases |
| constraints/ | SDC of the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, the closing ECO and the views |
| mk/ | make targets of the own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, review table |
| runs/ | table of runs and their records |
| tools/ | generator of the sine table in pcc_pkg, wire estimate against extraction |

## Open items

Each miss stands in `signoff/pending` with its figure.

- `rtl` check. On r22, 1,405 registers' next states differ from the RTL. The
  resampler held three copies of its stage flags, and the equalizer two
  rounding constants with equal bits. Synthesis merged them, and the merged
  flops had no partner in the RTL, so every register that reads them
  differed, from the resampler through deskew to the lanes. The RTL of
  commit fb72eb3 reads the stage flags and keeps the constants apart; on a
  synthesized trial netlist the check's registers item passed. Its layout
  run has not been signed off yet.
- Core clock insertion. 2.851 ns against 2.7 on r22, the same for gated
  (2.767 ns) and ungated flip-flops within 0.1 ns. The tree builder put two
  buffer levels between the pin and the root gates, which stand beside the
  pin; the clock-tree stage now takes them out (commit b2ca030), which gave
  0.2 ns less at the tree stage on r20's placement.
- Scan chains. The 12 core chains hold 691 and 692 flip-flops against 600.
  With one domain per chain, the lane, transmit and ring domains take four of
  the 16 chains, and 12 chains of 600 hold 7,200 of the core's 8,300
  flip-flops, so the targets cannot all hold at this size.
- Size. About 81,100 logic cells at the smallest replica length (12), 2.6
  times the planned 31,000, within the locked ceiling. General multipliers of
  12 to 17 bits dominate.
- RTL freeze has not been declared: the RTL change for the `rtl` check has
  not been through layout and sign-off yet.
- No far-end timing recovery: a far end whose symbol clock differs from the
  transmit clock walks out of the equalizer span (doc/design_review.rst, C1).
- Weaknesses without a failing run: the first pair of a run is sometimes one
  pair earlier than `START_INDEX` reports (seen in `refwin` at seed 5); a skew
  of 8 samples plus almost a full lane period is refused by deskew, and the
  specification does not say how it counts; the saturation mutant is caught
  by 7 differing decisions only.
- The block is flat, so flat timing across a hierarchy does not apply.
