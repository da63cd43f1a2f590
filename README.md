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

Release 1.2 signs the block off on the installed kit's own standard-cell
views (revision 0.1.4), on which release 1.1 missed setup, and changes the
far-end lock monitor so that its hold and its loss are computed exactly
(specification, Lock monitor). Both are one ECO on release 1.1's routed
database (lockmon-4). Its figures below come from the ECO run v1_2-5, built by
make in the release folder, in which `make signoff` at commit 26e4f63 found
every stage current, and judged by sign-off runs repeated at commit d227b47;
release 1.1's from lockmon-4 (commit c7aa04d) and release 1.0's from r27
(commit 3adf04d), both rebuilt from an empty build folder at commit e3d250d
and identical to the byte with the signed-off databases.

![layout of the release 1.3 ECO database, standard cells coloured by unit, the cells that differ from release 1.2 in magenta](doc/layout.png)

## Targets and measured figures

Release 1.2 is judged by `signoff/bluestem_pcc_v1_2.toml` (level
`bluestem_pcc_v1_2`), which includes the same locked limits, times the
standard cells on the kit's own slow, typical and fast views through links
that make writes into the build folder, and adds a `[frozen]` table against
lockmon-4 and goals on what the ECO may change. Releases 1.1 and 1.0 are
judged by their own configurations, on the flow scripts' copy of the kit's
views (revision 0.1.3), as released.

Release 1.2 gives `SIGNOFF PASS bluestem_pcc_v1_2: 31 passed` (run with
`--record` from the repository at commit d227b47, which changes only make
targets against the judging commit 26e4f63; the kit's extra DRC rules run;
the lock compared). Its own checks pass on the release 1.2 database and
reject their failing cases (`make v1_2-checks`), apart from `make lock-hold`,
which fails on six walk-out cases that stand in `signoff/pending`. Release 1.1
gives `SIGNOFF PASS bluestem_pcc_lockmon: 32 passed` (record compared) on the
same tree, and release 1.0 `SIGNOFF PASS bluestem_pcc: 31 passed`. The three sign-off runs that `make
signoff` started side by side at 26e4f63 ran out of memory and the kernel
stopped them during DRC, so they were run again one or two at a time; `make
signoff` now gives each five cores.

| target | specification | release 1.2 (v1_2-5) | release 1.1 (lockmon-4) | release 1.0 (r27) | from |
|---|---|---|---|---|---|
| setup, both modes, slow corner, kit views 0.1.4 | 0 ns or better | +0.022 ns func, +0.073 ns shift | -0.063 ns func (8 endpoints), +0.083 ns shift | -0.027 ns func (1 endpoint) | `make kit-timing`; sign-off for 1.2 |
| hold, both modes, fast corner, kit views 0.1.4 | 0 ns or better | +0.050 ns func, +0.033 ns shift | +0.023 ns | +0.032 ns | `make kit-timing`; sign-off for 1.2 |
| setup and hold on the flow copy's views 0.1.3 | 0 ns or better | setup +0.163 ns, hold +0.060 ns | setup +0.169 ns, hold +0.058 ns | setup +0.208 ns, hold +0.055 ns | `9_final.timing`; sign-off for 1.1 and 1.0 |
| DRC, LVS | clean | 0 violations (the kit's extra rules run); LVS clean | 0 violations; LVS clean | 0 violations; LVS clean | sign-off |
| RTL against the final netlist; equivalence | equal | equal to the resynthesized patched RTL; against the RTL 168 of 30,825 compare points rest on 20,000 random cycles | equal | equal | sign-off |
| ECO: cells added, removed, resized, moved | goals of the configuration | 380 added, 196 removed, 13 resized, 1 moved (`regs.flags`, beside its logic) | 1,225 added, 0 removed, 1 resized, 0 moved | | final stage; sign-off frozen and goals |
| nets routed again | changed nets only | 511 (patch), 722 and 66 (repair rounds) by the stage; 1,592 counted by sign-off | 2,374 by the stage; 3,102 counted | | ECO stage; sign-off goals |
| clock gates added by the ECO | none | none (141, as lockmon-4) | none (141, as r27) | | `check-clock-gates-v1_2` |
| lock monitor hold at 9 dB, 25 MBd | under 1 false unlock an hour | 0.016 an hour (wander 0.1, decisions 1,024 to 20,479); upper bound 6e-28 an hour at a share of 12/16 | 7 an hour at a share of 0.70 (same method) | | `make lock-hold` |
| loss within 2,048 decisions | every trial | carrier stop 168 at 99.9%; walk-outs: 6 of 12 cases miss at 99.9% (chance 1.1e-3 to 7.7e-3 of a later unlock); bench 20 + 40 trials all within 1,297 | | | `make lock-hold`, sign-off bench |
| compatibility with `LOCK_EN` clear | release 1.0's behaviour, 0x15 aside | release 1.0's bench, unpatched, passes except its read of 0x15 | `FAR_LOCK` and `LOCK_LOST` followed the monitor | | `make v1_2-bench-1_0` |
| core skew, insertion | 0.6 ns, 2.7 ns | 0.492 ns, 2.458 ns | 0.487 ns, 2.450 ns | 0.474 ns, 2.420 ns | `check-clock-skew` |
| Gray-bus spread, per bit | 1.5 ns, 6.0 ns | 0.633 ns, 1.349 ns | 0.633 ns, 1.349 ns | 0.630 ns, 1.346 ns | `check-gray-bus` |
| idle power | 15% of full load | 9.57% (9.379 mW against 98.036 mW) | 9.55% | 9.36% | `check-idle-power` |
| power, workload, typical corner | none | 90.76 mW | 89.13 mW | 88.19 mW | sign-off |
| static IR drop | 3% per rail | 0.081% | 0.079% | 0.074% | sign-off |
| decision to tap | 8 cycles | 7 cycles at most in all 12 bench runs | 7 cycles | 7 cycles | `check-tap-latency` |
| throughput | 58.4 Msps or more | 58.47 Msps | 58.47 Msps | 58.47 Msps | sign-off bench |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 100% | 100%, 100% | sign-off |
| coverage | 90% of lines and branches | 99.75%, 98.53% | 99.63%, 98.38% | 99.62%, 98.32% | sign-off |
| scan chains | 18, one domain each, at most 600 | 18; core 599 or 600 (8,394 flip-flops) | 18; core 599 or 600 | 18; core 594 or 595 | `check-floorplan` |
| scan shift | every chain, both directions | 18 chains, 9,509 flip-flops | 18 chains, 9,507 flip-flops | 18 chains, 9,433 flip-flops | `check-scan-shift` |
| four-state simulation | no unknown control output after reset | passes, 0 unknown outputs | passes | passes | `check-fourstate` |
| starting utilization, outline | 52%, 3:2, fixed | unchanged (the ECOs keep r27's floorplan) | unchanged | 52.00%; die 2,493.60 x 1,662.40 um | `check-floorplan`, sign-off |
| synthesized logic cells, buffers and ties aside | about 31,000; at most 46,500 at sign-off | 81,524 plus the ECOs' cells | 81,524 plus the ECO's cells | 81,524 (miss, listed in `signoff/pending`) | sign-off size item |
| replica length `REPLICA_TAPS` | 16 planned, 12 to 24 accepted | 12 | 12 | 12 | `rtl/pcc_pkg.sv` |

Timing is with scan flip-flops, clock gates, 5% derate and 3% uncertainty on
extracted parasitics. Release 1.2's sign-off times the standard cells on the
kit's 0.1.4 views, which are 4 to 10% slower a stage than the flow scripts'
0.1.3 copy that releases 1.1 and 1.0 were signed off on; the project's own
report on 0.1.3 runs beside it. SRAM timing rests on the kit's Liberty views
of the macros, which sign-off takes as before. The idle ratio comes from a
simulation of the final netlist traced into a VCD, each net with its own
duty (doc/measurements.rst); with a duty of 0.5 for every net the ratios were
8.76% (r27) and 8.94% (lockmon-4).

## Closed and open

Closed in release 1.2:

- The lock monitor's hold and loss, specified by an exact tail computation of
  the ring recursion as a chain over its 2^15 states, from 2,097,152 model
  decisions at 9 dB (`make lock-hold`, tools/lock_hold/lock_hold.txt). The
  ring average spans 256 decisions and starts at 40; the bounds stay fixed,
  so two flip-flops are added. Release 1.1's monitor, by the same method,
  unlocks falsely 7 times an hour at a ring share of 0.70 and twice an hour
  over its upper bound at 12/16.
- Compatibility: with `LOCK_EN` clear `FAR_LOCK` reads 0 and `LOCK_LOST` is
  never set; release 1.0's bench, unpatched, passes on the release 1.2 RTL
  apart from its read of 0x15 (design review G3).
- Eight new bench runs (hold at 9 dB with wander and at 20 dB, 20 carrier
  stops, 40 walk-outs over both halves of the symbol phase, `LOCK_EN` and
  `LOCK` written during a run, stops placed at the unlock, ring averages above
  the band). Every release 1.1 run passes, with the unlock limits of the new
  specification.
- The ECO (runs/v1_2-eco.rst): the cones of the changed registers replaced,
  no clock gate or clock level added, the two new flip-flops in the core
  chains (599 or 600 each), the touched register-file bit `regs.flags` moved
  beside its logic onto a cloned leaf, every other released cell where it
  stood, and repair on the kit's views against the database's own extraction
  in two rounds.
- Timing on the kit's 0.1.4 views, both modes, slow and fast corners, and on
  the flow copy's 0.1.3 views, reported beside it.
- The idle-power check simulates each net's own high time (Verilator with
  tracing at -O0 -finline); Icarus 13 cannot compile the bench.
- Releases 1.0 and 1.1 rebuilt from an empty build folder by make, identical
  to the byte with their signed-off databases; the release 1.1 floorplan
  check reads release 1.0's scan database again (a variable of the same name
  had replaced it since release 1.1's judgement).

Open:

- Loss by walk-out: six of the twelve lost walk-out positions miss the
  2,048-decision bound at 99.9% in the chain computation (a chance of
  1.1 x 10^-3 to 7.7 x 10^-3 of a later unlock; the walked-out ring average
  lies 0.22 to 0.61 standard deviations under the bound of 28). Every model
  and bench trial unlocked in time (at most 1,297 decisions). The row
  `lock_hold_loss` stands in `signoff/pending`. A longer average (1,024
  decisions, four flip-flops) with a higher bound would separate the cases
  further; it was not specified or tried in this release.
- A walk-out past the equalizer's span is lost only within 0.05 lane samples
  of the x.5 delays, in one half of the symbol phase; at whole-sample delays
  the far end stays decodable and the monitor stays locked.
- At 9 dB the reference model's equalizer drifts over long runs (the ring
  share falls to 0.55 by decision 33,000, and to 0.01 by about 200,000 in one
  run), so the hold figure holds over the first 20,000 decisions of a run.
  The RTL follows the model exactly, so this is a limit of the canceller at
  9 dB rather than of the monitor.
- The release run was not one uninterrupted `make signoff` at one commit.
  Releases 1.0 and 1.1 were rebuilt from an empty folder at e3d250d, the
  ECO's stages ran in the same folder as their scripts were completed (last
  at 1ba4cfc), and `make signoff` at 26e4f63 found every stage current by
  content; its sign-off runs ran out of memory and were repeated (above).
  `signoff run --release` was not run for releases 1.2 or 1.1.
- The ECO adds 380 cells; 13 sizes on the equalizer's sums and 5 more in the
  second round were undone because the larger cell did not fit at its
  origin, and the setup margin on the kit's views is 22 ps.
- The bench does not test `LOCK_EN` set while unlocked with a non-zero channel
  estimate (the case that shows which decision the remodulation change lands
  on), nor a ring write that clears `LOCK_LOST` in the exact cycle of an
  unlock; release 1.0 firmware that writes 1 to the reserved `CTRL` bit 5 sets
  `LOCK_EN` on release 1.2.
- Far-end timing recovery is the next planned change; the far end must still
  be frequency-locked to tx_clk.
- Weaknesses of the own checks: the shift simulation is two-valued and
  drives every clock from one test clock; the Gray-bus failing case depends on
  the slow corner; the idle-power check relies on a Verilator-internal call to
  close its dump and takes about 30 minutes a database.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU patch and the IHP SG13G2
kit, and the OpenRCX extraction rules and the copy of the kit's standard-cell
Liberty that the installed OpenROAD flow scripts carry for the kit.

## Use

    make ci          # the CI: sign-off's lock/design/bench for 1.0 and 1.1, lock/design/bench/mutants/coverage
                     # for 1.2, flow to placement, early sign-off, floorplan check
    make place       # release 1.0: synthesis, floorplan, scan replacement, grid, placement and scan stitching
    make cts route eco final gds views
    make lockmon     # release 1.1: the lock monitor ECO on release 1.0's database, final, GDS, views
    make v1_2        # release 1.2: patched sources, resynthesis, the ECO on release 1.1's database, GDS, views
    make v1_2-checks # every own check and its failing case on the release 1.2 database, release 1.0's
                     # bench on release 1.2's RTL, and timing on the kit's 0.1.4 views
    make lock-hold   # the lock monitor's hold and loss figures against the specification's limits
    make signoff     # the three releases from a clean checkout, the signoff command on each, the own checks on each
    make kit-timing B=build/bluestem_pcc_v1_2   # a final database on the kit's 0.1.4 views

The test command of the CI is `make ci`, which `.ci/run` calls. It passed
in 11 minutes 46 seconds in a fresh clone of commit 4e91c73 with an empty
HOME. The frozen RTL and bench of releases 1.0 and 1.1 get sign-off's lock, design and
bench checks there, since their mutants and coverage stand as signed off;
release 1.2's patched RTL and bench get all five. The layouts, the ECOs, the
three sign-off runs and the own checks run in `make signoff`, outside CI.
Each own check has a target in `mk/` and a `-bad` target that shows it
failing on a bad input, and writes under the build folder of the database
that it measures.

## Layout

| path | contents |
|---|---|
| rtl/ | release 1.0's SystemVerilog, frozen; `pcc_pkg` holds `REPLICA_TAPS` |
| eco/lockmon/ | release 1.1: patches of the RTL and of the bench and model, the design description of the patched copy, the new logic for the ECO's own synthesis |
| eco/v1_2/ | release 1.2: patches on release 1.1's patched copy (RTL, the ECO's monitor source, model, bench) and the design description of the result |
| tb/ | self-checking top-level testbench and the reference model of release 1.0 |
| tests/ | stimulus generator and its cases, floorplan and scan check, scan shift simulation, skew, Gray-bus, idle-power, decision-to-tap, four-state and clock-gate checks, their failing cases |
| constraints/ | SDC of the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, the closing ECO and the views; flow/lockmon/ the release 1.1 ECO, flow/v1_2/ the release 1.2 ECO |
| mk/ | make targets of the own checks and of the ECO |
| signoff/ | sign-off configurations of the three releases, locked limits, open items |
| doc/ | specification, interface, integration notes, measurements, review table, release notes |
| views/ | hand-off LEF and Liberty of release 1.0, of release 1.1 in views/lockmon/ and of release 1.2 in views/v1_2/, compared by sign-off |
| runs/ | table of runs and their records |
| tools/ | generator of the sine table in pcc_pkg, wire estimate against extraction, clock arrival at the port registers, timing on the kit's views, the lock monitor's hold and loss computation (tools/lock_hold/) |
