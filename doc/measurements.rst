bluestem-pcc measurements
=========================

Two properties of the block are measured on its final layout rather than
judged by sign-off: how closely the bits of each Gray-coded pointer arrive at
their first synchronizer stage, and how much standard-cell power the block
draws while idle against full load. Each has an own check (``make
check-gray-bus``, ``make check-idle-power``) and a case that shows it failing
(``make check-gray-bus-bad``, ``make check-idle-power-bad``).

Gray-bus arrival
----------------

The specification (Crossings) requires the bits of each Gray bus to reach the
first synchronizer stage within 1.5 ns of each other, and each bit to arrive
in under 6.0 ns. The check times the final database in the func mode with
propagated clocks, each corner on its own extraction, and takes late
arrivals at the D pin of every first stage. The launching register of a bit
is the start of its worst path from the launch clock. A bit's arrival counts
from the launch clock's edge at its port and so includes that clock's
insertion. Its delay is the arrival less the clock's arrival at the launching
register, and that is the figure held to 6.0 ns. The spread of a bus is its
latest arrival less its earliest. The top bit of the reference word pointer
is launched from ``word_count[11]``, into which synthesis merges
``word_gray[11]``.

Arrivals and delays of each bit on r25, in ns. The slow corner is timed on
the extraction with its capacitance scaled by 1.12, the fast corner on the
same extraction scaled by 0.88:

======================== ==== ========== ========== ========== ==========
bus                      bit  slow       slow       fast       fast
                              arrival    delay      arrival    delay
======================== ==== ========== ========== ========== ==========
lane I write pointer     0    1.785      0.824      0.753      0.337
                         1    1.646      0.675      0.704      0.277
                         2    1.763      0.791      0.749      0.321
                         3    1.879      0.907      0.786      0.358
                         4    1.691      0.721      0.720      0.295
                         5    1.699      0.727      0.724      0.297
lane Q write pointer     0    1.952      0.939      0.807      0.373
                         1    1.774      0.761      0.737      0.303
                         2    2.266      1.244      0.941      0.495
                         3    2.058      1.045      0.834      0.400
                         4    1.783      0.762      0.751      0.306
                         5    1.778      0.759      0.751      0.307
lane I read pointer      0    3.363      0.771      1.489      0.315
                         1    3.286      0.694      1.460      0.286
                         2    3.459      0.875      1.520      0.353
                         3    3.425      0.832      1.503      0.328
                         4    3.313      0.730      1.467      0.299
                         5    3.282      0.699      1.456      0.288
lane Q read pointer      0    3.429      0.830      1.510      0.334
                         1    3.338      0.742      1.478      0.301
                         2    3.614      1.016      1.577      0.399
                         3    3.473      0.877      1.517      0.340
                         4    3.347      0.750      1.481      0.303
                         5    3.376      0.778      1.492      0.313
reference word pointer   0    1.635      0.608      0.726      0.247
                         1    1.608      0.583      0.714      0.238
                         2    1.640      0.615      0.723      0.248
                         3    1.866      0.581      0.828      0.237
                         4    1.607      0.581      0.716      0.238
                         5    1.627      0.597      0.726      0.245
                         6    1.603      0.572      0.718      0.237
                         7    1.620      0.589      0.725      0.243
                         8    1.609      0.578      0.718      0.238
                         9    1.623      0.591      0.723      0.242
                         10   1.592      0.564      0.711      0.233
                         11   1.656      0.628      0.738      0.260
======================== ==== ========== ========== ========== ==========

Each bus against its limits on r25, in ns:

======================== ======== ============ ============
bus                      corner   spread       slowest bit
                                  (1.5 ns)     (6.0 ns)
======================== ======== ============ ============
lane I write pointer     slow     0.232        0.907
                         fast     0.082        0.358
lane Q write pointer     slow     0.491        1.244
                         fast     0.203        0.495
lane I read pointer      slow     0.176        0.875
                         fast     0.065        0.353
lane Q read pointer      slow     0.276        1.016
                         fast     0.099        0.399
reference word pointer   slow     0.275        0.628
                         fast     0.117        0.260
======================== ======== ============ ============

Every bus meets both limits at both corners, with 1.009 ns of margin on the
spread and 4.756 ns on the slowest bit, both on the lane Q write pointer at
the slow corner. In the failing case three delay cells are placed before the
first stage of bit 5 of the reference word pointer. On r25 that bit then
arrives at 3.458 ns at the slow corner, the bus's spread becomes 1.867 ns and
the check fails. At the fast corner the same bit makes a spread of 0.793 ns,
within the limit, so the failing case relies on the slow corner.

Idle power
----------

While idle, the root clock gate stops the datapath, and the standard cells
must then draw at most 15% of their power at full load. Both figures come
from bench runs at the nominal clocks, clk_core at 8.51 ns, the lane clocks
at 20 ns, tx_clk at 40 ns and ring_clk at 50 ns, over a window of 16 us:

=========== ============== ======================================================
window      bench run      start
=========== ============== ======================================================
full load   ``nominal``,   the 200th decision taken by the decoder in the first
            seed 2         run (29,013.883 ns on r25)
idle        ``idle``,      1 us after the root gate closes behind the first run
            seed 4         (39,422.046 ns on r25)
=========== ============== ======================================================

The bench checks that the window's state holds to its end: the run keeps
running through the full-load window, and the gate stays closed through the
idle one. Power is computed by OpenSTA on the final database with the slow
corner's Liberty and extraction. The activity comes from the RTL simulation's
dump. Each flip-flop of the netlist takes the activity of the register bit
whose name it carries, each input port that of its signal, and every other
net is propagated from them. On r25, 9,231 of the 9,431 flip-flops and all 71
input port bits were found in the dump, and 97.9% of the flip-flop outputs
were annotated in both windows. The other 200 flip-flops are registers that
synthesis renamed or merged (the equalizer's lane operands, the carrier
loop's detector products, the resampler's ``c1`` delay line and two of its
stage flags), and they are propagated.

======================== ============= ============
r25, slow corner         full load     idle
======================== ============= ============
sequential               79.275 mW     1.978 mW
combinational            123.885 mW    0.787 mW
clock                    29.579 mW     2.525 mW
standard cells           232.738 mW    5.290 mW
SRAM macros, left out    1.875 mW      1.640 mW
======================== ============= ============

Idle power is 2.27% of full load on r25 (r24: 2.32%, 5.268 mW against
226.815 mW), against the 15% limit. The six SRAM macros are left out
because the limit concerns the logic that the root gate stops. The macros
barely follow the gate. The capture macros sit on the ungated branch and the
reference macros' write ports on tx_clk, and both keep their clocks while
idle, so their power fell only from 1.875 to 1.640 mW. With the macros
counted, the ratio would be 2.95% on r25. In the failing case the dump holds
the block under another instance name, no flip-flop is annotated, and the
check stops on the annotation.

The full-load figure is not sign-off's power figure (88.00 mW on r24), and
the two must not be compared as they stand:

================== ================================ ==================================
                   full load above                  sign-off power
================== ================================ ==================================
corner             slow                             typical
workload           ``nominal``, lanes at 20 ns,     ``workload``, lanes at 17.1 ns,
                   tx_clk at 40 ns                  tx_clk at 34.2 ns
span               16 us of a running canceller     the whole bench run
activity           RTL dump on the flip-flops and   simulation of the final netlist,
                   ports, propagated elsewhere      at least 95% of the pins
SRAM macros        left out                         included
================== ================================ ==================================

On r24 the full-load figure, 226.815 mW, was 2.6 times sign-off's. No run has
taken that gap apart into the differences above, so the idle ratio is the only
figure of this measurement to quote.

What was run
------------

On r25's final database, whose netlist is the RTL of commit fb72eb3 with the
scan ports widened to 18 chains:

- ``make BUILD_DIR=build/r25 check-gray-bus`` passed at both corners, and
  ``check-gray-bus-bad`` failed as it must, on the slow corner's spread.
- ``make BUILD_DIR=build/r25 check-idle-power`` passed at 2.27%, and
  ``check-idle-power-bad`` failed on the annotation. The bench for these
  runs was built from the RTL of commit 3452921, whose deskew and registers
  count the runs differently from r25's netlist.

Not run: sign-off's power and IR drop checks on r25, so the sign-off figures
quoted here are r24's. The Gray buses were measured only at the slow corner
before r25. Idle power was measured at the slow corner only, and neither
window covers entry into or exit from idle.
