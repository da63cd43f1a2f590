Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked concrete cases through it. Each row gives the failing case, its
severity, the fix that the specification now carries or the reason for none,
and the test or run that covers it. Rows R1 to R11 come from the review of the
first plan, rows C1 to C6 from a second reading of the plan, rows N1 to N8
from the review of the changed plan, rows F1 to F7 from the review of the
plan as fixed at the RTL freeze (planned size, scan chain count, fixed
outline, far-end operating condition), rows E1 to E5 from the review of
the release 1.1 lock monitor, an ECO on release 1.0's layout, and rows G1 to
G4 from the review of release 1.2, a timing ECO on release 1.1's layout for
sign-off on the kit's 0.1.4 cell views, with the lock monitor's new ring
average, and rows H1 to H8 from the review of release 1.3, an ECO on release
1.2's layout that repairs four faults at the ports.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A recursion that holds with the datapath misses the 8-cycle
       decision-to-tap bound. With 20 ns lanes a symbol arrives every 4.7
       core cycles, so the tap is written 9 to 10 cycles after the decision
       (18 to 19 with 40 ns lanes).
     - high
     - The recursion advances on every clk_core cycle from the decision
       register, with its own operands. The replica for symbol m uses the
       taps after the decisions of symbols up to m - 8 exactly (D = 8),
       through a committed copy loaded in the last cycle of every slot.
     - RTL assertion counting clk_core cycles from each decision to the write
       of both taps of every pair, active in every bench run, with lanes at
       17.1 ns and 20 ns at random phase, and at 40 ns in the second half of
       bench run ``ring_capture`` (five compared runs with ``ADAPT_EN`` set).
   * - R2
     - With the recursion interleaved, sample 1 runs two cycles behind sample
       0, so the odd taps are written at decision + 10 or + 11.
     - high
     - Both samples are treated in parallel: remodulation 2, cleaned residual
       1, broadcast 1, gradient 2, tap write 1, or 7 cycles for every tap.
     - The R1 assertion, per tap, in the capacity workload; the stage table
       in the specification.
   * - R3
     - Equalizer adaptation within one symbol slot cannot be built: the
       forward path to the decision takes several slots, so a one-slot model
       disagrees with any RTL from the first update.
     - medium
     - The specification fixes the delays from the slot table: the equalizer
       output for symbol n uses taps through decision n - 3, and the loop
       phase for symbol n + 2 includes the detector output of symbol n.
     - Decision-by-decision comparison with the model in the workload and
       nominal runs.
   * - R4
     - Writer and reader of the reference window run at unrelated rates. A
       10 ppm offset drifts 250 symbols per second and trips the guard within
       seconds.
     - medium
     - The resampler step is trimmed every 1,024 symbols from the distance,
       which is measured when the synchronized write pointer changes;
       ``REF_DIST`` reports it.
     - Bench run ``drift``: lanes at 20 ns, tx_clk at 40.04 ns, 200 us, the
       distance held within one word of the delay.
   * - R5
     - The capacity run could not also be the power workload, because lanes
       at 17.1 ns are faster than a 20 ns constraint.
     - medium
     - The functional constraints time the lanes at 17.0 ns and tx_clk at
       34.0 ns. The capacity workload gives both the throughput figure and the
       power activity; the idle ratio uses a second full-load run at 20 ns and
       40 ns.
     - Bench runs ``workload`` and ``nominal``; the idle-power script names
       both runs' periods.
   * - R6
     - Idle entry and exit: decisions queued when the enable clears could be
       taken many times; a reset while idle leaves gated registers unknown; on
       exit the reader is far off the programmed delay.
     - high
     - The decision buffer is ungated; the root gate closes only after the
       run has stopped at a slot boundary and the recursion has drained; it is
       open while any reset synchronized into clk_core is asserted; every run
       reloads the reader at the programmed delay.
     - Bench run ``idle``; the four-state simulation with the enable at its
       reset value.
   * - R7
     - A lane or transmit reset alone reaches clk_core only as a jump of a
       multi-bit Gray pointer, so the core reads stale words and deskew never
       restarts.
     - high
     - Each lane and transmit reset is synchronized into clk_core, clears the
       read side's pointer and synchronizer, stops the run and restarts deskew
       or marks the window unfilled.
     - Bench runs ``resets_lane`` and ``resets_tx``: each reset alone at its
       minimum length, with its start swept across a lane period.
   * - R8
     - The ring toggles invent or replay an access when one side resets
       alone, and the node accepts frames while the core is in reset.
     - high
     - Each ring and core reset is synchronized into the other domain and
       clears both toggles and their copies, never the registers; the node
       answers refused while the core is in reset.
     - Bench runs ``resets_ring`` and ``resets_core``: resets at each byte of a
       write access, after odd and even access counts, registers compared
       with what was written.
   * - R9
     - The locked size of 62,000 cells lets the size check pass up to 93,000
       cells.
     - high (as raised)
     - The locked figure is the requirements' 31,000 cells. Sign-off's size
       item fails at 81,524 cells, and the miss stands in
       ``signoff/pending``. ``REPLICA_TAPS`` is 12, the smallest accepted.
       The README gives the size and the replica length.
     - Sign-off's size item on the synthesized netlist, against 1.5 times
       the locked figure.
   * - R10
     - One scan clock over all five trees fails the shift-mode port check,
       since the core tree dominates the mean arrival.
     - medium
     - The shift constraints create one test clock on each clock port, one
       waveform, timed together.
     - The first timing run after the clock tree, shift mode, port-skew
       items.
   * - R11
     - Utilization measured before scan replacement reads 55% once the flip-
       flops become scan flip-flops, and the outline cannot change after
       freeze.
     - medium
     - Starting utilization is measured after scan replacement and before
       buffering: 52% within half a point.
     - The floorplan check in CI.
   * - C1
     - Nothing tracks the far-end symbol clock. A far end 1 ppm fast at
       25 Msym/s walks out of the 4-symbol equalizer span in about 80 ms.
     - high
     - Limited for release 1.0, which supports only a far end whose symbol
       clock is frequency-locked to tx_clk (a far end that loop-times its
       transmit clock from its receiver). Its symbol phase is free and may
       wander slowly within the range that the interface states. Far-end
       timing recovery, an interpolator and timing error detector ahead of
       the equalizer, is the first change planned after release 1.0, with its
       own review.
     - Bench run ``wander`` within the stated range; the limitation is listed
       in the README and the release notes.
   * - C2
     - Resets asserted asynchronously into synchronous reset logic reach the
       two copies of the ring request toggle on different edges, so a ring
       reset can invent an access.
     - high
     - Fixed. Both edges of every reset pass the two-stage synchronizer of
       each destination clock, and only its output resets registers or opens
       the clock gate.
     - Bench run ``resets_ring``; the crossings check (reset scheme).
   * - C3
     - After a lane reset the reader stays hundreds of symbols behind, since
       the datapath holds while the writer goes on.
     - high
     - Fixed. A lane reset stops the run, and the next run reloads the reader
       at the programmed delay before the replica adapts again.
     - Bench run ``resets_lane``: model match after the reset, with the new
       ``REF_START``.
   * - C4
     - The write pointer counts words, so a reader loaded at an arbitrary
       cycle starts up to 7 symbols off, and the trim depends on clock phase.
     - medium
     - Fixed for the start: ``R0`` and the distance are taken only in the
       cycle in which the synchronized pointer changes. The trim still rests
       on a measurement of two asynchronous clocks, so a run with the trim on
       is exact only given its trim values; the bench compares per sample
       only with the trim off.
     - Bench runs ``refwin``, ``start_index`` and ``drift``.
   * - C5
     - No rule said what happens when the decision buffer is full.
     - medium
     - Fixed. The newest decision is dropped, the queued ones are kept, a
       sticky flag and a drop counter record it, and the longest permitted
       ready gap is stated.
     - Bench run ``ring_capture``, backpressure to overflow.
   * - C6
     - A lane or transmit reset while idle does not reach the gated
       registers, so deskew keeps its old alignment.
     - high
     - Fixed. The root gate is open while any reset synchronized into
       clk_core is asserted, and deskew searches again whenever the
       canceller is enabled.
     - Bench run ``resets_lane`` with a reset while idle.
   * - N1
     - With the default gains, the floor shift of a small gradient gives only
       0 or -1, so the loop integrator can only fall (to -1,536 after about
       3,000 symbols) and equalizer taps walk down.
     - high
     - Fixed. Adaptation steps round to nearest (``rnd``), the integrator
       takes the detector output at full resolution, and the default gains
       were set so that typical gradients exceed the rounding step.
     - Model comparison in the workload and nominal runs, whose far-end
       decisions must converge.
   * - N2
     - The trim loop was integral only: with its 8-symbol delay its
       oscillation grows, to 12 symbols of distance error within 0.8 s.
     - high
     - Fixed. The loop is proportional-integral around the distance at the
       start of the run, which also removes the start latency from the
       error. A simulation of the loop with one symbol of measurement error
       holds the distance within 1.5 symbols up to 1,000 ppm once the trim
       has settled. From a zero integrator at 1,000 ppm and ``TRIM_GAIN`` 1
       the distance moves by up to 4.6 symbols.
     - Bench run ``drift``.
   * - N3
     - A core reset alone cleared the core's request copy but not the ring
       side's request toggle, so after release the core performed an access
       that had been refused.
     - high
     - Fixed. ``rst_core_n``, synchronized into ring_clk, clears the ring
       side's request and acknowledge copies, and into the lane clocks, the
       lane write pointers. Its minimum length covers the ring-side
       clearing before the core is released.
     - Bench run ``resets_core``, with the reset during a write and after odd
       and even access counts.
   * - N4
     - Taps kept across runs can be half a symbol off, since the first pair
       of a run is picked by a pointer change of another clock.
     - medium
     - Fixed. At each start the taps, the loop phase and the integrator
       return to their reset values; only the resampler trim is kept.
     - Bench run ``idle``, model match after exit.
   * - N5
     - Removing the last step from a saturated tap gives a committed copy one
       count off, and only at slow lane rates.
     - low
     - Fixed. The copy is taken from the tap's value before that write.
     - Second half of bench run ``ring_capture``: 40 ns lanes, a replica tap
       driven to +8,388,607, and a capture read-back compared with the model.
   * - N6
     - A 320 ns ready gap can lose a decision, because slot starts jitter by
       one cycle. A push into a full buffer during a pop was unspecified.
     - low
     - Fixed. The gap is 300 ns, and a push during a pop is accepted.
     - Bench run ``ring_capture``, backpressure.
   * - N7
     - Lane inputs arrive 1.5 ns after the lane clock at the pin, against up
       to 2.8 ns of lane-tree insertion, so each input register needs about
       1.4 ns of hold delay.
     - low
     - No change to the budget, which is the specification's. Hold repair
       after the clock tree adds the delay on the 26 lane inputs.
     - Hold at the fast and slow corners in the timing check.
   * - N8
     - The window-fill count sat on the gated branch, so it froze while idle
       and the first enable waited up to 650 us.
     - low
     - Fixed. The pointer synchronizer and the fill count are on the
       ungated branch.
     - Bench run ``resets_tx`` with the reset while idle.
   * - F1
     - The far end's symbols reach this receiver at the rate of change of the
       loop delay, even when its transmit clock is loop-timed. At 0.1 m/s of
       range rate at each station the far-end phase moves 1.33 ns/s, so a
       phase that starts at the centre of the 4-symbol (160 ns at 25 MBd)
       equalizer span leaves it within a minute.
     - high
     - Not fixed in release 1.0. Far-end timing recovery ahead of the
       equalizer is the first change planned after it; it changes the
       datapath and the outline and gets its own review. The interface
       states the supported condition (far-end symbol clock
       frequency-locked to tx_clk, phase within the tolerated wander), and
       the README and release notes list the limitation.
     - Bench run ``wander``: the far-end symbol phase swept slowly across
       the stated range during a compared run.
   * - F2
     - The plan asks for a tolerated wander but gives no figure, so an
       integrator has nothing to hold a far end to and the bench run has no
       limit.
     - medium
     - Fixed in the interface, which states the tolerated wander: 0.1 lane
       sample either way at no more than 0.2 samples in 2,048 symbols. This
       is far less than the equalizer's span, since every run starts the
       equalizer from its centre tap.
     - Bench run ``wander`` (0 wrong symbols in two runs). The case
       ``wander_wide`` (0.15 sample) gives 11 to 16 wrong symbols and is kept
       out of the bench.
   * - F3
     - Nothing detects a far end outside the condition. Wrong decisions
       remodulated and subtracted double the far-end power in the replica's
       error, so the own-carrier residual rises.
     - medium
     - Not fixed in release 1.0, whose RTL is frozen. A lock detector that
       stops the remodulated subtraction belongs to the timing-recovery
       change. Firmware can stop the adaptation through ``CTRL.ADAPT_EN``.
     - None; listed as open in the README.
   * - F4
     - A chain count that follows the flip-flop count ties the port list to
       the netlist: one more tap pair (about 220 flip-flops) needs a 15th core
       chain, and the scan ports change width.
     - medium
     - No change to the plan. The 18 chains are fixed in the top at RTL
       freeze, and a change of ``REPLICA_TAPS`` is a new freeze. The stitcher
       stops when a domain's chain count differs from ceil(flip-flops / 600).
     - The stitching step of every run; the floorplan check's chain count per
       domain; the scan shift simulation through all 18 chains.
   * - F5
     - The plan's unit table sums to about 30,400 cells at 12 taps, against
       the planned 81,800, so a third of the block is in no unit.
     - medium
     - Fixed. The specification derives the size from the multipliers of
       each unit at the stated throughput and gives the synthesized count of
       each unit beside it.
     - Synthesis report of every run; "Floorplan and sizes" in the
       specification.
   * - F6
     - The fixed outline leaves about 1,400 cells of room within the
       utilization band, so no datapath change fits it, timing recovery
       included (about 56.6% starting utilization).
     - medium
     - No change for release 1.0. A datapath change after the freeze is a new
       RTL freeze, with the outline derived again at 52%.
     - The floorplan check of starting utilization in CI.
   * - F7
     - In the functional mode the scan outputs have no budget, so 18
       endpoints would be unconstrained.
     - low
     - No change needed. The functional constraints give every scan input
       and output 40% of the period of its chain's clock.
     - The early sign-off check in CI (unconstrained endpoints), and the
       timing check in both modes.
   * - E1
     - The error average alone cannot tell a lost far end from a locked
       run. At 15 dB a locked run averages about 153 and noise alone, decided
       on the inner points, about 297, so an unlock level of twice a lock
       level of 154 is never crossed; at 11 dB both read about 243. A level
       of 2,048 or more can never unlock.
     - high
     - Separate lock and unlock levels (``LOCK``, 12 bits each) and a second
       average, the share of outer-ring decisions, with a lock band of 40 to
       56 and an unlock band of 28 to 60 (in 64ths). Levels derived at 9 dB,
       where the error average cannot tell loss at all and the ring average
       decides (specification, Operating Es/N0 and the lock levels). The
       unlock bound was first 32, and the hold run below unlocked on a ring
       average of 31.
     - Bench runs ``drift,lock_hold`` (locks within 512 decisions, holds
       20,000, unlocks within 64 after the carrier goes) and
       ``refwin,lock_walk`` (unlocks within 384 of the far end walking out,
       locks again within 512 of its return, own-carrier residual with
       ``LOCK_EN`` set within 0.5 dB of a zero channel estimate).
   * - E2
     - Replacing the fan-in cones of changed registers rebuilds the
       remodulator's rotation (about 6,800 cells) and the whole read
       multiplexer, re-mapped into scattered free sites.
     - high
     - The ECO changes the netlist where the function changes: a gate at the
       data pin of each of the 208 rotated-estimate registers, an OR term in
       front of 24 read-data registers, and the monitor and register fields
       as new logic from their own synthesis. The resynthesized patched RTL is
       the equivalence reference.
     - The ECO stage's report (cells added, resized, moved, nets rerouted)
       against the configuration's goals; equivalence and timing at sign-off
       on the ECO database.
   * - E3
     - The frozen synthesis script turns the monitor's decision-cycle load
       enable into a new fine clock gate; hanging its cone on an ordinary
       leaf loads it every gated cycle, and keeping the gate adds a size-1
       gate's delay on a leaf with little skew margin.
     - medium
     - The ECO's own synthesis makes no clock gates, so each register with
       an enable keeps its value through a multiplexer, on an existing leaf
       of its branch or on a leaf buffer cloned at the same level. The stage
       stops if the database holds a clock gate that release 1.0 does not.
     - ``check-clock-gates`` (and its failing case) on the ECO netlist; the
       RTL assertion that the averages change only in the cycle after an
       update, active in every bench run; ``check-clock-skew`` on the ECO
       database.
   * - E4
     - The flip-flop budget used an older count, and stitching one average's
       18 bits into the nearest chain makes it 612 long.
     - medium
     - 74 new clk_core flip-flops against a budget of 82, shared over all 14
       core chains by the ECO stage's stitching table, each chain's share
       after its member nearest the share's centre: 599 or 600 each.
     - The floorplan check's chain lengths on the ECO database and the scan
       shift simulation through all 18 chains of the ECO netlist.
   * - E5
     - A run start forces the monitor unlocked, which would count as a loss,
       so RESTART, idle, a lane overflow or a lane or transmit reset raise
       ``LOCK_LOST``, and ``FAR_LOCK`` reads 1 between runs.
     - low
     - ``LOCK_LOST`` is set only by an update that crosses the unlock
       condition while a run is active; ``FAR_LOCK`` reads 0 whenever
       ``RUNNING`` is 0.
     - Bench runs ``idle,lock_events`` (RESTART, ENABLE cleared and set, a
       lane overflow, each of ``rst_lane_i_n``, ``rst_lane_q_n`` and
       ``rst_tx_n`` after a lock) and ``resets_lane,lock_resets`` (each reset
       alone in mid-lock, an access in the first cycle after it ends).
   * - G1
     - Release 1.1's ring average over 64 decisions unlocks a settled far end
       too often. Computed exactly as a Markov chain over its states, it
       crosses the unlock bound of 28 about 7 times an hour at a ring share of
       0.70 and 150 times at 0.68, and at a share of 12/16 it crosses the
       upper bound of 60 about twice an hour.
     - high
     - The ring average runs over 256 decisions and starts each run at 40.
       The bounds are judged by the same chain computation on ring shares
       measured on the reference model at 9 dB (``make lock-hold``). It gives
       0.016 crossings an hour at the lowest locked share with 0.1 lane
       samples of wander, and the time to unlock after a loss (specification,
       Operating Es/N0 and the lock levels).
     - The specification's chain computation and its limits (``make
       lock-hold``: 6 figures miss, the walk-out cases that the specification
       lists). Bench hold runs ``nominal,wander,lock_wander``,
       ``drift,lock_hold`` and ``resets_tx,lock_high``, loss runs
       ``resets_core,lock_stop`` and ``refwin,lock_walk,lock_out``. Result:
       no unlock in 20,483 and 20,488 locked
       decisions at 9 dB with wander or in 66,577 at 20 dB; 20 carrier stops
       unlock 117 to 147 decisions after the stop, and 40 walk-outs 397 to
       1,297 decisions after reaching the lost range (sign-off bench of
       v1_2-5).
   * - G2
     - Repair on the kit's slower views resizes released cells, and
       legalization then moves their released neighbours, so the ECO changes
       placement far beyond its own cells.
     - medium
     - Every released cell, clock cells included, is locked through each
       legalization, so that only new cells move. A released cell is resized
       only where the larger cell fits at its own origin among the released
       cells, and its size is undone otherwise. The one released cell that may
       move is the ``FLAGS`` register, whose cone changes and which release
       1.1 placed more than 150 um from its logic, beside a clock leaf with
       room. It moves beside its logic onto a leaf buffer of its own, cloned
       at the same level.
     - Sign-off's ``frozen`` items (placement and clock tree against release
       1.1's database) and ``goals`` items (cells moved at most 1, resized at
       most 400) on the release 1.2 database. Result:
       ``frozen`` 7 of 7 and ``goals`` 8 of 8
       items pass on v1_2-5: 1 cell moved (``regs.flags``), 13 resized, 196
       removed, 380 added.
   * - G3
     - Release 1.1's monitor shows ``FAR_LOCK`` and sets ``LOCK_LOST`` with
       ``LOCK_EN`` clear, so the block does not behave as release 1.0 there.
     - low
     - ``FAR_LOCK`` and the setting of ``LOCK_LOST`` are gated by
       ``LOCK_EN``. The remaining difference, the read of 0x15, is stated in
       the specification and the interface.
     - Release 1.0's bench, unpatched, on the release 1.2 RTL (``make
       v1_2-bench-1_0``), with the read of 0x15 as the one exception, which
       fails the run without it (``make v1_2-bench-1_0-bad``). Bench run
       ``idle,lock_events,lock_enable`` writes ``LOCK_EN`` during runs.
       Result: every release 1.0 run passes on the release 1.2 RTL except
       ``ring_capture``'s read of 0x15, whose rest passes on its own, and the
       check fails without the exception (v1_2-5, ``make v1_2-checks``).
   * - G4
     - Ring band bounds held in the spare bits of ``LOCK`` need 7 bits a
       bound, and their flip-flops would take the 8 places left in the core
       scan chains, which hold 599 or 600 flip-flops each in release 1.1
       against a limit of 600.
     - low
     - The ring bounds stay fixed (28 and 60 to unlock, 40 to 56 to lock).
       The longer ring average adds two flip-flops, stitched into the
       shortest core chains.
     - The floorplan check's chain lengths and the scan shift simulation
       through all 18 chains of the release 1.2 database. Result:
       core chains of 599 or 600 flip-flops,
       floorplan check clean; scan shift passes through 18 chains of 9,509
       flip-flops (v1_2-5, ``make v1_2-checks``).
   * - H1
     - The first text of the ring rule ignored every frame that began before
       the third edge after the release, which also covers an access that the
       core took before the reset reached the node, and it said nothing of a
       frame that the reset interrupts.
     - high
     - The rule covers a frame that begins while the node is in reset, up to
       the third edge after the release. A frame that is passing or being
       answered when the node enters reset is cut short, and the existing row
       for an access that the core has taken stands.
     - Bench run ``ring_reset_frame``: frames begun at the edges before the
       release, at the first and second edges after it, for this node and
       for another, at three release phases, none accessed, answered or
       passed; frames at the third edge served. It fails on release 1.2's
       RTL (``make v1_3-bench-1_2``) and passes in sign-off's bench on
       v1_3-1.
   * - H2
     - A release that falls in the first edge's capture window is seen one
       edge later, so "the third edge" is not exact.
     - medium
     - The specification names the fourth edge for that case.
     - Open (no run sweeps the release across the first edge's capture
       window).
   * - H3
     - Under ``rst_core_n`` alone the text does not say which byte of a frame
       decides between the done and the refused status.
     - low
     - Not changed in this release; the node refuses an access whose core
       reset it sees at any time up to the status byte.
     - Open.
   * - H4
     - ``REF_DELAY`` 16 leaves about two symbols of margin at the first word
       entered, which a trim transient at 1,000 ppm exceeds, so such a run
       stops with ``REF_ERR``. The pointer-change check of release 1.2 fails
       the same way.
     - medium
     - Not changed; the stop is the specified outcome. The integration notes
       advise a delay of at least 24 symbols.
     - Open (no bench run at 1,000 ppm and a delay of 16).
   * - H5
     - The start cycle's pointer change and a run with no measurement before
       the first trim update leave the trim's start distance undefined.
     - medium
     - Not changed in this release (trim behaviour of release 1.0).
     - Open.
   * - H6
     - A ``tx_valid`` gap shorter than about the delay less 16 symbols is
       never caught, and every later reference symbol is then offset by the
       gap.
     - medium
     - Not changed in this release; flagging every gap is a new function.
       The interface's rule for ``tx_valid`` stands.
     - Open.
   * - H7
     - A clear of the lock state at the stop alone can be overridden by the
       update of the slot that completes after it, leaving the state locked
       into the next run's start cycle.
     - medium
     - The state is held unlocked as a level while no run is active, so no
       later update can set it.
     - Bench run ``lock_stop_status``: STATUS reads aimed across twelve run
       starts after a locked run read ``FAR_LOCK`` 0. It fails on release
       1.2's RTL (``make v1_3-bench-1_2``) and passes in sign-off's bench on
       v1_3-1.
   * - H8
     - The order of the word pointer's advance and the macro write was not
       stated.
     - low
     - The specification states that ``W`` advances at the tx_clk edge of the
       write.
     - None; the RTL's word count advances at the edge at which the macro
       samples its write enable.
