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

Release 1.1 adds a far-end lock monitor, which stops the remodulated
subtraction while the far-end decisions are unreliable, as a functional ECO
on release 1.0's routed database (run r27). Its figures below come from the
ECO run lockmon-4, built by make from the scripts of commit c7aa04d; release 1.0's from r27 (commit 3adf04d).

![layout of the release 1.1 ECO database, standard cells coloured by unit, the ECO's cells in magenta](doc/layout.png)

## Targets and measured figures

Release 1.1 is judged by `signoff/bluestem_pcc_lockmon.toml` (level
`bluestem_pcc_lockmon`), which includes the same locked limits and adds a
`[frozen]` table against r27's final database and goals on what the ECO may
change. Release 1.0 is judged by `signoff/bluestem_pcc.toml` as before.
Release 1.1 was judged at commit 8c0f990: `SIGNOFF PASS bluestem_pcc_lockmon:
31 passed` (with `--record`; the kit's extra DRC rules run), and every own
check passes on the ECO database and rejects its failing case (`make
lockmon-checks`). Release 1.0 gives `SIGNOFF PASS bluestem_pcc: 31 passed` on
the same tree (run at commit 019f2ce, after which nothing that its judgement
reads changed), and its own checks pass with their failing cases rejected.
`signoff/pending` is empty.

| target | specification | release 1.1 (lockmon-4) | release 1.0 (r27) | from |
|---|---|---|---|---|
| setup, both modes, slow corner | 0 ns or better | +0.169 ns func and shift (a ring-to-core crossing to a new register field, against its 6.0 ns bound); clk_core +0.198 ns | +0.208 ns func, +1.573 ns shift | sign-off |
| hold, both modes, all corners | 0 ns or better | +0.058 ns (fast corner) | +0.055 ns | sign-off |
| setup and hold on the kit's 0.1.4 views | none | setup -0.063 ns (8 endpoints, func slow), hold +0.023 ns | setup -0.027 ns (1 endpoint, func slow), hold +0.032 ns | `make kit-timing` |
| DRC, LVS | clean | 0 violations (the kit's extra rules run); LVS clean | 0 violations; LVS clean | sign-off |
| RTL against the final netlist; equivalence | equal | equal to the resynthesized patched RTL; against the RTL 157 of 30,819 compare points rest on 20,000 random cycles | equal | sign-off |
| ECO: cells added, moved, nets routed again | about 1,000; none; changed nets only | 1,225 cells added, none moved or removed, 1 resized; 3,102 nets changed, 2,374 of them routed again by the stage | | sign-off frozen and goals |
| clock gates added by the ECO | none | none (141, as r27) | | `check-clock-gates` |
| core skew, insertion | 0.6 ns, 2.7 ns | 0.487 ns, 2.450 ns | 0.474 ns, 2.420 ns | `check-clock-skew` |
| lane skew, insertion | 0.5 ns, 2.7 ns | I 0.078 / 1.053 ns, Q 0.069 / 1.082 ns | I 0.078 / 1.054 ns, Q 0.069 / 1.083 ns | `check-clock-skew` |
| Gray-bus spread, per bit | 1.5 ns, 6.0 ns | largest spread 0.633 ns, slowest bit 1.349 ns (lane Q read pointer, slow corner) | 0.630 ns, 1.346 ns | `check-gray-bus` |
| idle power | 15% of full load | 8.94% (8.583 mW against 95.987 mW) | 8.76% (8.323 mW against 94.975 mW) | `check-idle-power` |
| power, workload, typical corner | none | 89.13 mW | 88.19 mW | sign-off |
| static IR drop | 3% per rail | 0.079% (VDD) | 0.074% | sign-off |
| decision to tap | 8 cycles | 7 cycles at most in all 12 bench runs | 7 cycles | `check-tap-latency` |
| throughput | 58.4 Msps or more | 58.47 Msps | 58.47 Msps | sign-off bench |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 100% | sign-off |
| coverage | 90% of lines and branches | 99.63%, 98.38% | 99.62%, 98.32% | sign-off |
| scan chains | 18, one domain each, at most 600 | 18; core 599 or 600 | 18; core 594 or 595 | `check-floorplan` |
| scan shift | every chain, both directions | 18 chains, 9,507 flip-flops | 18 chains, 9,433 flip-flops | `check-scan-shift` |
| four-state simulation | no unknown control output after reset | passes, 0 unknown outputs | passes | `check-fourstate` |
| lock monitor at 9 dB Es/N0 | locks, holds 20,000 decisions, unlocks on loss | locks by decision 229, holds, unlocks 16 decisions after the carrier goes and 26 after a walk-out | | sign-off bench |
| own-carrier residual during a walk-out | the monitor within 0.5 dB of a zero channel estimate | -9.84 dB (LOCK_EN set), -9.70 dB (zero estimate), -8.66 dB (LOCK_EN clear) | | sign-off bench |
| starting utilization, outline | 52%, 3:2, fixed | unchanged (the ECO keeps r27's floorplan) | 52.00%; die 2,493.60 x 1,662.40 um | `check-floorplan`, sign-off goals |

Timing is with scan flip-flops, clock gates, 5% derate and 3% uncertainty on
extracted parasitics. Sign-off times the standard cells with the flow
scripts' copy of the kit's Liberty (revision 0.1.3); the kit's own revision
0.1.4 is 4 to 10% slower a stage, and `make kit-timing` reports a final
database on it (doc/measurements.rst). SRAM timing rests on the kit's Liberty
views of the macros. The idle ratio comes from a simulation of the final
netlist with every net counted, as sign-off computes power
(runs/power-and-liberty.rst); release 1.0 read 2.33% with the former method.

## Closed and open

Closed in release 1.1:

- The far-end lock monitor and its registers, specified (specification, Lock
  monitor; Operating Es/N0 and the lock levels) and tested at 9 dB by five new
  bench runs that cover review rows E1 to E5 (doc/design_review.rst). With
  `LOCK_EN` clear every release 1.0 run passes on the patched RTL.
- The ECO on r27's database (runs/lockmon-eco.rst): the netlist changes only
  where the function changes, no clock gate or clock level is added, 74 new
  flip-flops are shared over the 14 core chains (599 or 600 each), no
  released cell moves and one is resized, and only the 2,374 changed nets are
  routed again.
- Release 1.0's figures under the same scripts: the idle ratio from a
  simulation of the final netlist (8.76%, in place of 2.33%), timing on the
  kit's 0.1.4 views reported, the GDS and SPEF views written without time
  stamps, the own checks writing under the build folder that they measure,
  and each release named by its commit (the repository has no tags).
- r27 rebuilt from an empty build folder at commit 3adf04d came out identical
  to the byte (databases, netlist, DEF, LEF, Liberty, SDC), and the ECO starts
  from that rebuilt database.

Open:

- Cells added: 1,225 against the plan's figure of about 1,000. The 208
  estimate gates and the buffer tree of their shared zero, and the repair
  buffers of register-file bits moved to clock leaves with room, make the
  difference. The goal in the configuration is 1,300.
- The kit's 0.1.4 views: the ECO database misses setup there by up to 63 ps
  on 8 endpoints (r27 by 27 ps on 1). The ECO repairs on sign-off's 0.1.3
  views with release 1.0's cells held, so it does not close 0.1.4.
- The ring band's margin at 9 dB is 3 (a locked run's ring average fell to
  31 against the unlock bound of 28), and it holds only over the runs made.
  The monitor improves the own-carrier residual of the walk-out case by
  1.2 dB over `LOCK_EN` clear, to within 0.14 dB of a zero channel estimate.
- Not tested by the bench: `LOCK_EN` or `LOCK` written during a run,
  `LOCK_LOST` set in the cycle of a ring clear, and ring averages above 56.
  The walk-out case closes the eye only with the first pair in the first
  half of a far-end symbol, which the bench forces.
- The release run was not one uninterrupted `make signoff` at one commit: r27
  was rebuilt from an empty folder at 3adf04d, and the ECO, views, sign-off and
  own checks ran on it at the judging commit, whose changes to release 1.0's
  scripts rerun only its GDS and views.
- Far-end timing recovery is the next planned change; release 1.1 still
  supports only a far end frequency-locked to tx_clk.
- Weaknesses found by the checks' own tests: the idle-power simulation gives
  every pin a duty of 0.5 (Verilator 5.046 cannot trace this netlist), the
  shift simulation is two-valued and drives every clock from one test clock,
  the Gray-bus failing case depends on the slow corner, and release 1.0's
  closing ECO read its extraction over the placement estimate, which drops
  the estimate of every net that it changed (found here; its database was
  judged on a new extraction and passed).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU patch and the IHP SG13G2
kit, and the OpenRCX extraction rules and the copy of the kit's standard-cell
Liberty that the installed OpenROAD flow scripts carry for the kit.

## Use

    make ci          # the CI: sign-off's lock/design/bench for 1.0 and lock/design/bench/mutants/coverage for 1.1,
                     # flow to placement, early sign-off, floorplan check
    make place       # release 1.0: synthesis, floorplan, scan replacement, grid, placement and scan stitching
    make cts route eco final gds views
    make lockmon     # release 1.1: patched sources, resynthesis, the ECO on release 1.0's database, final, GDS, views
    make lockmon-checks   # every own check and its failing case on the ECO database
    make signoff     # both releases from a clean checkout, the signoff command on both, the own checks on both
    make kit-timing B=build/bluestem_pcc_lockmon   # a final database on the kit's 0.1.4 views

The test command of the CI is `make ci`, which `.ci/run` calls. It passed in
11 minutes 22 seconds in a fresh clone of commit 8c0f990 with an empty HOME: release 1.0's RTL and bench are frozen, so its mutants and
coverage stand as signed off and only its lock, design and bench checks run
there; release 1.1's patched RTL and bench get all five. The layout checks,
the ECO and the own checks run in `make signoff`, outside CI. Each own check
has a target in `mk/` and a `-bad` target that shows it failing on a bad
input, and writes under the build folder of the database that it measures.

## Layout

| path | contents |
|---|---|
| rtl/ | release 1.0's SystemVerilog, frozen; `pcc_pkg` holds `REPLICA_TAPS` |
| eco/lockmon/ | release 1.1: patches of the RTL and of the bench and model, the design description of the patched copy, the new logic for the ECO's own synthesis |
| tb/ | self-checking top-level testbench and the reference model of release 1.0 |
| tests/ | stimulus generator and its cases, floorplan and scan check, scan shift simulation, skew, Gray-bus, idle-power, decision-to-tap, four-state and clock-gate checks, their failing cases |
| constraints/ | SDC of the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, the closing ECO and the views; flow/lockmon/ the release 1.1 ECO |
| mk/ | make targets of the own checks and of the ECO |
| signoff/ | sign-off configurations of both releases, locked limits, open items |
| doc/ | specification, interface, integration notes, measurements, review table, release notes |
| views/ | hand-off LEF and Liberty of release 1.0, and of release 1.1 in views/lockmon/, compared by sign-off |
| runs/ | table of runs and their records |
| tools/ | generator of the sine table in pcc_pkg, wire estimate against extraction, clock arrival at the port registers, timing on the kit's views |
