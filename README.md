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

Run r24 (`make gds` at commit b9de69e, RTL frozen at commit fb72eb3,
runs/third-pass.rst) went to GDS, and sign-off on it passes every check:
setup +0.029 ns and hold +0.039 ns in both modes at every corner, DRC and
LVS clean, electrical limits and clock transitions met, and the final
netlist proved against the RTL: `SIGNOFF PASS bluestem_pcc: 30 passed`. Three of the project's own
targets are missed and stand in signoff/pending: core clock skew 0.778 ns
against 0.6 and insertion 2.853 ns against 2.7, both set by ten flip-flops
on two leaves of one ungated subtree, and the core scan chains, which hold
693 flip-flops against 600. The design is therefore not signed off as a
whole.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, func and shift, slow corner | 0 ns or better | +0.029 ns (slicer's decision path) | sign-off on r24 |
| clk_core at placement | -0.43 ns or better | -0.174 ns, 51 endpoints, on wires scaled to the extraction | r24 |
| hold, both modes, all corners | 0 ns or better | +0.039 ns (shift, fast corner, lane input) | sign-off on r24 |
| port budgets | as the interface table | met (output setup +0.287 ns, output hold +0.112 ns) | sign-off on r24 |
| DRC, LVS | clean | DRC 0 violations of 862 rules; LVS clean (257,832 instances, 110,609 nets, 113 ports) | sign-off on r24 |
| routing, antennas | no fault | none | sign-off on r24 |
| slew, capacitance, fanout | Liberty limits | met; worst SRAM read-data pin 54.64 fF against 64, fanout 6 | sign-off on r24 |
| clock transition | 150 ps at the typical corner | 110.66 ps | sign-off on r24 |
| RTL against the final netlist | equal | 9,550 of 9,713 registers proved, the rest without a difference in 64 random runs | sign-off rtl on r24 |
| core skew, insertion | 0.6 ns, 2.7 ns | 0.778 ns, 2.853 ns (both missed; r23: 0.538 ns, 2.684 ns) | check-clock-skew on r24 |
| lane skew, insertion | 0.5 ns, 2.7 ns | I 0.088 / 1.050 ns, Q 0.074 / 1.071 ns | check-clock-skew on r24 |
| Gray-bus spread, per bit | 1.5 ns, 6.0 ns | largest spread 0.503 ns, slowest bit 1.195 ns | check-gray-bus on r24 |
| idle power | 15% of full load | 2.32% (5.268 mW against 226.815 mW, both with clk_core 8.51 ns, lanes 20 ns, tx_clk 40 ns; macros excluded) | check-idle-power on r24 |
| power, workload, typical corner | none | 88.00 mW | sign-off power on r24 |
| static IR drop | 3% per rail | 0.138%, fed over every TopMetal1 strap (the chip's feed points are not modelled) | sign-off ir on r24 |
| decision to tap | 8 cycles | 7 cycles at most in all 12 runs, assertion silent | check-tap-latency on r24 |
| throughput | 58.4 Msps or more | 58.47 Msps | sign-off bench on r24 |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off on r24 |
| coverage | 90% of lines and branches | 99.62%, 98.32% | sign-off on r24 |
| gate simulation | every run on both netlists | passes | sign-off gatesim on r24 |
| crossings | every crossing listed, with its structure | passes | sign-off crossings on r24 |
| scan chains | 16, one domain each, at most 600 | 16, one domain each, core chains of 693 (missed) | check-scan-shift on r24 |
| scan shift | every chain, both directions | passes: 16 chains, 9,431 flip-flops; the bad netlist is rejected | check-scan-shift on r24 |
| four-state simulation | no unknown control output after reset | passes; the run without reset is rejected | check-fourstate on r24 |
| cells | 31,000 planned, ceiling 62,000 locked | 81,758 logic cells at REPLICA_TAPS = 12 (sign-off size passes) | r24 |
| starting utilization | 52% within 0.5 points | 51.95% | check-floorplan on r24 |
| outline | 3:2 landscape | die 2,493.60 x 1,662.40 um (4,145,361 um2), core 2,443.68 x 1,614.06 um (3,944,246 um2) | r24 |

Timing is clk_core in func at the slow corner with scan flip-flops, clock
gates, 5% derate and 3% uncertainty. The r24 figures come from
`signoff run signoff/bluestem_pcc.toml -D run=r24` and from the own checks
(`make -k BUILD_DIR=build/r24 check-...`), both at commit b9de69e with the
records of later commits. `make BUILD_DIR=build/r24 views` wrote the hand-off
views. SRAM timing rests on the kit's Liberty views of the macros.

## RTL freeze

The RTL is frozen at commit fb72eb3, the last change, which the `rtl`
check of sign-off called for (runs/third-pass.rst). From here on an RTL
change needs a reason from a report, the review table or a failing test.
Coverage runs in the CI.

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

- Core clock skew and insertion. On r24 ten `dec_out` flip-flops on two
  leaves of the ungated SRAM clock subtree arrive at 2.853 ns, 0.09 ns after
  every other flip-flop, and the earliest gated flip-flop at 2.075 ns. r23,
  with the same clock-tree stage on r20's placement, met both targets
  (0.538 ns, 2.684 ns). No ECO for them was run on r24.
- Scan chains. The 12 core chains hold 693 flip-flops against 600. With one
  domain per chain, the lane, transmit and ring domains take four of the
  16 chains, and 12 chains of 600 hold 7,200 of the core's 8,316 flip-flops,
  so the targets cannot all hold at this size.
- Size. About 81,800 logic cells at the smallest replica length (12), 2.6
  times the planned 31,000, within the locked ceiling. General multipliers of
  12 to 17 bits dominate.
- Setup margin. Sign-off passes at +0.029 ns; the flow's own extraction of
  the final database read -0.050 ns on the same path.
- No far-end timing recovery: a far end whose symbol clock differs from the
  transmit clock walks out of the equalizer span (doc/design_review.rst, C1).
- Weaknesses without a failing run: the first pair of a run is sometimes one
  pair earlier than `START_INDEX` reports (seen in `refwin` at seed 5); a skew
  of 8 samples plus almost a full lane period is refused by deskew, and the
  specification does not say how it counts; the saturation mutant is caught
  by 7 differing decisions only.
- The block is flat, so flat timing across a hierarchy does not apply.
