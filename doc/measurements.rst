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

Arrivals and delays of each bit on the release run r27, in ns. The slow
corner is timed on the extraction with its capacitance scaled by 1.12, the
fast corner on the same extraction scaled by 0.88:

======================== ==== ========== ========== ========== ==========
bus                      bit  slow       slow       fast       fast
                              arrival    delay      arrival    delay
======================== ==== ========== ========== ========== ==========
lane I write pointer     0    1.806      0.829      0.772      0.340
                         1    1.710      0.732      0.728      0.294
                         2    1.716      0.740      0.724      0.298
                         3    1.818      0.840      0.770      0.337
                         4    1.710      0.733      0.732      0.299
                         5    1.690      0.713      0.727      0.293
lane Q write pointer     0    1.970      0.951      0.829      0.384
                         1    1.709      0.685      0.729      0.282
                         2    1.817      0.801      0.759      0.321
                         3    1.789      0.770      0.760      0.315
                         4    1.750      0.732      0.742      0.298
                         5    1.832      0.808      0.771      0.323
lane I read pointer      0    2.836      0.822      1.262      0.331
                         1    2.733      0.720      1.225      0.294
                         2    2.915      0.903      1.287      0.359
                         3    2.740      0.730      1.224      0.295
                         4    2.715      0.703      1.218      0.290
                         5    2.708      0.696      1.215      0.287
lane Q read pointer      0    3.449      1.346      1.457      0.506
                         1    2.895      0.792      1.269      0.318
                         2    2.919      0.815      1.278      0.326
                         3    2.820      0.715      1.243      0.291
                         4    2.844      0.751      1.256      0.305
                         5    2.857      0.753      1.258      0.306
reference word pointer   0    1.707      0.640      0.781      0.257
                         1    1.665      0.592      0.773      0.243
                         2    1.679      0.608      0.775      0.246
                         3    1.706      0.635      0.783      0.255
                         4    1.655      0.584      0.768      0.240
                         5    1.678      0.606      0.777      0.247
                         6    1.671      0.598      0.774      0.245
                         7    1.688      0.614      0.780      0.250
                         8    1.653      0.578      0.769      0.239
                         9    1.639      0.566      0.765      0.235
                         10   1.636      0.562      0.764      0.233
                         11   1.758      0.689      0.806      0.280
======================== ==== ========== ========== ========== ==========

Each bus against its limits on r27, in ns:

======================== ======== ============ ============
bus                      corner   spread       slowest bit
                                  (1.5 ns)     (6.0 ns)
======================== ======== ============ ============
lane I write pointer     slow     0.127        0.840
                         fast     0.048        0.340
lane Q write pointer     slow     0.261        0.951
                         fast     0.100        0.384
lane I read pointer      slow     0.207        0.903
                         fast     0.071        0.359
lane Q read pointer      slow     0.630        1.346
                         fast     0.214        0.506
reference word pointer   slow     0.122        0.689
                         fast     0.042        0.280
======================== ======== ============ ============

Every bus meets both limits at both corners. The largest spread is 0.630 ns
and the slowest bit 1.346 ns, both on the lane Q read pointer at the slow
corner, which leaves 0.870 ns and 4.654 ns of margin. In the failing case
three delay cells are placed before the first stage of bit 5 of the reference
word pointer. On r27 the slow corner's spread then becomes 1.873 ns and the
check fails. At the fast corner the same bit stays within the limit, so the
failing case relies on the slow corner.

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
            seed 2         run (29,013.883 ns on r27)
idle        ``idle``,      1 us after the root gate closes behind the first run
            seed 4         (39,422.046 ns on r27)
=========== ============== ======================================================

The bench checks that the window's state holds to its end: the run keeps
running through the full-load window, and the gate stays closed through the
idle one. Power is computed by OpenSTA on the final database with the slow
corner's Liberty and extraction. The activity comes from the RTL simulation's
dump. Each flip-flop of the netlist takes the activity of the register bit
whose name it carries, each input port that of its signal, and every other
net is propagated from them. On r27, 9,233 of the 9,433 flip-flops and all 71
input port bits were found in the dump, and 97.9% of the flip-flop outputs
were annotated in both windows. The other 200 flip-flops are registers that
synthesis renamed or merged (the equalizer's lane operands, the carrier
loop's detector products, the resampler's ``c1`` delay line and two of its
stage flags), and they are propagated.

======================== ============= ============
r27, slow corner         full load     idle
======================== ============= ============
sequential               79.118 mW     1.982 mW
combinational            119.633 mW    0.776 mW
clock                    29.501 mW     2.560 mW
standard cells           228.251 mW    5.318 mW
SRAM macros, left out    1.875 mW      1.640 mW
======================== ============= ============

Idle power is 2.33% of full load on r27 (r25: 2.27%, r24: 2.32%), against
the 15% limit. The six SRAM macros are left out because the limit concerns the logic that the root gate stops. The macros
barely follow the gate. The capture macros sit on the ungated branch and the
reference macros' write ports on tx_clk, and both keep their clocks while
idle, so their power fell only from 1.875 to 1.640 mW. With the macros
counted, the ratio would be 3.02% on r27. In the failing case the dump holds
the block under another instance name, no flip-flop is annotated, and the
check stops on the annotation.

The full-load figure is not sign-off's power figure (88.19 mW on r27), and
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

On r27 the full-load figure, 228.251 mW, is 2.6 times sign-off's. No run has
taken that gap apart into the differences above, so the idle ratio is the only
figure of this measurement to quote.

What was run
------------

On the release run r27 (``make signoff`` at commit 9293b0b, build of the flow
of commit c1c1fc2):

- ``check-gray-bus`` passed at both corners, and ``check-gray-bus-bad``
  failed as it must, on the slow corner's spread (1.873 ns).
- ``check-idle-power`` passed at 2.33%, and ``check-idle-power-bad`` failed
  on the annotation.
- Sign-off's power check read 88.19 mW on the ``workload`` run at the
  typical corner, and its IR drop check 0.074% on VDD.

Not run: idle power at the fast or typical corner, and a window that covers
entry into or exit from idle.
