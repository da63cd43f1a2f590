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

Release 1.3 repairs four faults at the ports of release 1.2: a ring frame
that began while the ring node was in reset was parsed from its middle, the
reference reader ran past a paused transmit writer and, with tx_clk slightly
slow, fetched words not yet written, and `STATUS.FAR_LOCK` showed the
previous run's lock in the first cycle of a run. The repairs are one ECO on
release 1.2's routed database (v1_2-5). Its figures below come from the ECO
run v1_3-1 at commit 5458d55, release 1.2's from v1_2-5 (commit 26e4f63) and
release 1.0's from r27 (commit 3adf04d); release 1.1 (lockmon-4, commit
c7aa04d) is in the release notes. All four databases were built by make from
an empty build folder in this release's run, and releases 1.1 and 1.2 came
out identical to the byte with their hand-off views.

![layout of the release 1.3 ECO database, standard cells coloured by unit, the cells that differ from release 1.2 in magenta](doc/layout.png)

## Targets and measured figures

Release 1.3 is judged by `signoff/bluestem_pcc_v1_3.toml` (level
`bluestem_pcc_v1_3`), which includes the same locked limits, times the
standard cells on the kit's own slow, typical and fast views through links
that make writes into the build folder, and adds a `[frozen]` table against
v1_2-5 and goals on what the ECO may change. Releases 1.2, 1.1 and 1.0 are
judged by their own configurations as released.

Release 1.3 gives `SIGNOFF OPEN bluestem_pcc_v1_3: 30 passed; open: size` (run with `--record` from the repository at
commit e3fa530; the kit's extra DRC rules run; the lock compared). The one
failing item is the size item, a listed miss (below), so the block is not
signed off under the locked limits. Its own checks pass on the release 1.3
database and reject their failing cases (`make v1_3-checks`), apart from
`make lock-hold`, which fails on six walk-out cases that stand in
`signoff/pending`. Releases 1.2, 1.1 and 1.0 gave `SIGNOFF PASS` under the
earlier size limit (twice the plan) and were not judged again; under the
locked limits their size item fails as well.

| target | specification | release 1.3 (v1_3-1) | release 1.2 (v1_2-5) | release 1.0 (r27) | from |
|---|---|---|---|---|---|
| setup, both modes, slow corner, kit views 0.1.4 | 0 ns or better | +0.024 ns func, +0.207 ns shift | +0.022 ns func, +0.073 ns shift | -0.027 ns func (1 endpoint) | `make kit-timing`; sign-off for 1.3 and 1.2 |
| hold, both modes, fast corner, kit views 0.1.4 | 0 ns or better | +0.050 ns func, +0.033 ns shift (sign-off; +0.036 ns by `make kit-timing`) | +0.050 ns func, +0.033 ns shift | +0.032 ns | `make kit-timing`; sign-off for 1.3 and 1.2 |
| setup and hold on the flow copy's views 0.1.3 | 0 ns or better | setup +0.254 ns, hold +0.060 ns | setup +0.163 ns, hold +0.060 ns | setup +0.208 ns, hold +0.055 ns | `9_final.timing`; sign-off for 1.1 and 1.0 |
| DRC, LVS | clean | 0 violations (the kit's extra rules run); LVS clean | 0 violations (the kit's extra rules run); LVS clean | 0 violations; LVS clean | sign-off |
| RTL against the final netlist; equivalence | equal | equal to the resynthesized patched RTL; against the RTL 173 of 9,792 register next states rest on 64 random runs of 20,000 cycles | equal to the resynthesized patched RTL; against the RTL 168 of 30,825 compare points rest on 20,000 random cycles | equal | sign-off |
| ECO: cells added, removed, resized, moved | goals of the configuration | 380 added, 196 removed, 13 resized, 1 moved (`regs.flags`, beside its logic) | 1,225 added, 0 removed, 1 resized, 0 moved | | final stage; sign-off frozen and goals |
| nets routed again | changed nets only | 511 (patch), 722 and 66 (repair rounds) by the stage; 1,592 counted by sign-off | 2,374 by the stage; 3,102 counted | | ECO stage; sign-off goals |
| clock gates added by the ECO | none | none (141, as lockmon-4) | none (141, as r27) | | `check-clock-gates-v1_3` |
| lock monitor hold at 9 dB, 25 MBd | under 1 false unlock an hour | 0.016 an hour (wander 0.1, decisions 1,024 to 20,479); upper bound 6e-28 an hour at a share of 12/16 | 7 an hour at a share of 0.70 (same method) | | `make lock-hold` |
| loss within 2,048 decisions | every trial | carrier stop 168 at 99.9%; walk-outs: 6 of 12 cases miss at 99.9% (chance 1.1e-3 to 7.7e-3 of a later unlock); bench 20 + 40 trials all within 1,297 | | | `make lock-hold`, sign-off bench |
| compatibility with `LOCK_EN` clear | release 1.0's behaviour, 0x15 aside | release 1.0's bench, unpatched, passes except its read of 0x15 | `FAR_LOCK` and `LOCK_LOST` followed the monitor | | `make v1_2-bench-1_0` (release 1.2) |
| core skew, insertion | 0.6 ns, 2.7 ns | 0.497 ns, 2.463 ns | 0.492 ns, 2.458 ns | 0.474 ns, 2.420 ns | `check-clock-skew` |
| Gray-bus spread, per bit | 1.5 ns, 6.0 ns | 0.633 ns, 1.349 ns | 0.633 ns, 1.349 ns | 0.630 ns, 1.346 ns | `check-gray-bus` |
| idle power | 15% of full load | 9.57% (9.388 mW against 98.112 mW) | 9.57% (9.379 mW against 98.036 mW) | 9.36% | `check-idle-power` |
| power, workload, typical corner | none | 90.83 mW | 90.76 mW | 88.19 mW | sign-off |
| static IR drop | 3% per rail | 0.081% | 0.081% | 0.074% | sign-off |
| decision to tap | 8 cycles | 7 cycles at most in all 12 bench runs | 7 cycles at most in all 12 bench runs | 7 cycles | `check-tap-latency` |
| throughput | 58.4 Msps or more | 58.47 Msps | 58.47 Msps | 58.47 Msps | sign-off bench |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 100% | 100%, 100% | sign-off |
| coverage | 90% of lines and branches | 99.75%, 98.53% | 99.75%, 98.53% | 99.62%, 98.32% | sign-off |
| scan chains | 18, one domain each, at most 600 | 18; core 599 or 600 (8,395 flip-flops) | 18; core 599 or 600 (8,394 flip-flops) | 18; core 594 or 595 | `check-floorplan` |
| scan shift | every chain, both directions | 18 chains, 9,510 flip-flops | 18 chains, 9,509 flip-flops | 18 chains, 9,433 flip-flops | `check-scan-shift` |
| four-state simulation | no unknown control output after reset | passes, 0 unknown outputs | passes, 0 unknown outputs | passes | `check-fourstate` |
| starting utilization, outline | 52%, 3:2, fixed | unchanged (the ECOs keep r27's floorplan) | unchanged (the ECOs keep r27's floorplan) | 52.00%; die 2,493.60 x 1,662.40 um | `check-floorplan`, sign-off |
| synthesized logic cells, buffers and ties aside | about 31,000; at most 46,500 at sign-off | 82,351 (miss, listed in `signoff/pending`) | 82,183 (miss) | 81,524 (miss, listed in `signoff/pending`) | sign-off size item |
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

Closed in release 1.3:

- A ring frame that begins while the ring node is in reset, up to the third
  ring_clk edge after the release of `rst_ring_n`, is ignored whole; release
  1.2 parsed it from its middle and could write a register
  (bench run `ring_reset_frame`).
- The reference reader checks the distance at every word it enters, so a
  paused writer (`ref_pause`) or a slightly slow tx_clk (`ref_slow_tx`, 40.1
  ns) stops the run with `REF_ERR` before a word not yet written is used;
  release 1.2 went on with a stale window or put out wrong decisions.
- `STATUS.FAR_LOCK` reads 0 in the first cycle of a run; the lock state is
  held unlocked while no run is active (`lock_stop_status`).
- Each of the four tests fails on release 1.2's RTL with its own message and
  passes on release 1.3's (`make v1_3-bench-1_2`, and its failing case on
  release 1.3's RTL).
- Design review rows H1 to H8 on the changed text (doc/design_review.rst).
- The ECO (runs/v1_3-eco.rst): the cones of eight changed registers replaced
  from a mapping of the patched RTL without clock gates, one new flip-flop in
  the shortest core chain, no clock gate or level added, no released cell
  moved, and repair on the kit's views in two rounds.
- Sign-off's size item against the requirements' 31,000 cells, a listed miss
  (below), and the size and the replica length in the table above.
- Releases 1.0, 1.1 and 1.2 rebuilt by make from an empty build folder; the
  hand-off views of releases 1.1 and 1.2 identical to the byte with their
  release notes, and release 1.0's netlist, LEF and Liberty as well (its GDS
  and SPEF were summed before the views carried fixed time stamps).

What releases 1.2 and 1.1 closed is listed in doc/release_notes.rst.

Open:

- Sign-off's size item: the synthesized netlists hold 81,524 (r27), 82,183
  (release 1.2) and 82,351 (release 1.3) logic cells against at most 46,500,
  1.5 times the planned 31,000, at the smallest accepted replica. The row
  `bluestem_pcc*:size:cells` stands in `signoff/pending`, so no release can
  give `SIGNOFF PASS` under the locked limits; releases 1.0 to 1.2 were
  signed off under the earlier limit and were not judged again.
- Loss by walk-out: six of the twelve lost walk-out positions miss the
  2,048-decision bound at 99.9% in the chain computation (a chance of
  1.1 x 10^-3 to 7.7 x 10^-3 of a later unlock). Every model and bench trial
  unlocked in time (at most 1,297 decisions). The row `lock_hold_loss` stands
  in `signoff/pending`; a longer ring average with a higher bound was not
  tried.
- At 9 dB the reference model's equalizer drifts over long runs, so the hold
  figure holds over the first 20,000 decisions of a run, and a walk-out is
  lost only within 0.05 lane samples of the x.5 delays.
- Design review rows H3 to H6 stand: which byte decides the refused status
  under `rst_core_n` alone is not specified; `REF_DELAY` 16 leaves about two
  symbols at the first word entered, so a trim transient at 1,000 ppm can
  stop the run (a delay of 24 or more is advised); the trim's start distance
  is undefined in two corner cases; and a `tx_valid` gap shorter than about
  the delay less 16 symbols is not caught, leaving the reference offset by
  the gap. Row H2's fourth edge is not swept by a bench run.
- The release run was not one uninterrupted `make signoff`: the databases
  were built by `make v1_2` and `make v1_3` in one empty build folder, the
  second repair round of release 1.3 was added to `mk/v1_3.mk` after the
  first round had run, and the sign-off command ran on release 1.3 alone.
  `signoff run --release` was not run. Release 1.0's bench was not run on
  release 1.3's RTL.
- The fetch guard's new subtraction was placed between the reader and the
  pointer synchronizer and needed two repair rounds; the setup margin on the
  kit's views is 24 ps, on a released replica path.
- The bench does not test `LOCK_EN` set while unlocked with a non-zero channel
  estimate, nor a ring write that clears `LOCK_LOST` in the exact cycle of an
  unlock.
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

    make ci          # the CI: sign-off's lock/design/bench for 1.0, 1.1 and 1.2, lock/design/bench/mutants/coverage
                     # for 1.3, flow to placement, early sign-off, floorplan check
    make place       # release 1.0: synthesis, floorplan, scan replacement, grid, placement and scan stitching
    make cts route eco final gds views
    make lockmon     # release 1.1: the lock monitor ECO on release 1.0's database, final, GDS, views
    make v1_2        # release 1.2: patched sources, resynthesis, the ECO on release 1.1's database, GDS, views
    make v1_3        # release 1.3: patched sources, resynthesis, the ECO on release 1.2's database, GDS, views
    make v1_3-checks # every own check and its failing case on the release 1.3 database, the repaired faults'
                     # tests on release 1.2's RTL, and timing on the kit's 0.1.4 views
    make lock-hold   # the lock monitor's hold and loss figures against the specification's limits
    make signoff     # the four releases from a clean checkout, the signoff command on each, the own checks on each
    make kit-timing B=build/bluestem_pcc_v1_3   # a final database on the kit's 0.1.4 views

The test command of the CI is `make ci`, which `.ci/run` calls. With release
1.3's five checks it passed in 16 minutes 33 seconds in a fresh clone with an
empty HOME, at commit 3d1f543. The frozen RTL and bench of releases 1.0, 1.1
and 1.2 get sign-off's lock, design and bench checks there, since their
mutants and coverage stand as signed off; release 1.3's patched RTL and bench
get all five. The layouts, the ECOs, the sign-off runs and the own checks run
in `make signoff`, outside CI. Each own check has a target in `mk/` and a
`-bad` target that shows it failing on a bad input, and writes under the build
folder of the database that it measures.

## Layout

| path | contents |
|---|---|
| rtl/ | release 1.0's SystemVerilog, frozen; `pcc_pkg` holds `REPLICA_TAPS` |
| eco/lockmon/ | release 1.1: patches of the RTL and of the bench and model, the design description of the patched copy, the new logic for the ECO's own synthesis |
| eco/v1_2/ | release 1.2: patches on release 1.1's patched copy (RTL, the ECO's monitor source, model, bench) and the design description of the result |
| eco/v1_3/ | release 1.3: patches on release 1.2's patched copy (RTL, model, bench) and the design description of the result |
| tb/ | self-checking top-level testbench and the reference model of release 1.0 |
| tests/ | stimulus generator and its cases, floorplan and scan check, scan shift simulation, skew, Gray-bus, idle-power, decision-to-tap, four-state and clock-gate checks, their failing cases |
| constraints/ | SDC of the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, the closing ECO and the views; flow/lockmon/ the release 1.1 ECO, flow/v1_2/ the release 1.2 ECO (its routing, repair and final scripts also serve release 1.3), flow/v1_3/ the release 1.3 ECO's mapping without clock gates, cone extraction, changed registers and patch stage |
| mk/ | make targets of the own checks and of the ECO |
| signoff/ | sign-off configurations of the four releases, locked limits, open items |
| doc/ | specification, interface, integration notes, measurements, review table, release notes |
| views/ | hand-off LEF and Liberty of release 1.0, of release 1.1 in views/lockmon/, of release 1.2 in views/v1_2/ and of release 1.3 in views/v1_3/, compared by sign-off |
| runs/ | table of runs and their records |
| tools/ | generator of the sine table in pcc_pkg, wire estimate against extraction, clock arrival at the port registers, timing on the kit's views, the lock monitor's hold and loss computation (tools/lock_hold/) |
