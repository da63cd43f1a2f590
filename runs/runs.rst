Runs
====

One row per run that decided something. Cells are logic cells after
synthesis, buffers and ties aside. Timing is clk_core in func at the slow
corner with ideal clocks and placement parasitics unless the stage says
otherwise. Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells
     - cell area (um2, scan)
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - record
   * - trial-1
     - 36cb79c, 16 taps
     - detailed placement
     - 66,119
     - 1,107,816
     - -9.018
     - -8,916
     - not run
     - not run
     - not run
     - trial-synthesis.rst
   * - trial-2
     - b145bb7 and the second pass of the far-end path, 12 taps
     - detailed placement
     - 69,420
     - 1,098,888
     - -5.780
     - -2,082
     - not run
     - not run
     - not run
     - trial-synthesis.rst
   * - trial-3
     - 24bc1e1 with the SRAM multicycle path, 12 taps
     - detailed placement
     - 80,898
     - 1,274,043
     - -3.095
     - -430.0
     - not run
     - not run
     - not run
     - trial-synthesis.rst
   * - trial-3 cts
     - as trial-3
     - clock tree and repair
     - 80,898
     - not measured
     - -1.186
     - -77.2
     - +0.046 (fast)
     - not run
     - not run
     - trial-synthesis.rst
   * - trial-4
     - 705d64a, 12 taps
     - detailed placement, setup repair
     - 81,047
     - 1,282,345
     - -0.104
     - -0.560
     - not run
     - not run
     - not run
     - trial-4.rst
   * - trial-4 cts
     - as trial-4, buffer distance 100 um
     - clock tree and repair
     - 81,047
     - not measured
     - -0.204
     - -2.560
     - +0.043 (fast)
     - not run
     - not run
     - trial-4.rst
   * - trial-4 grt
     - as trial-4 cts
     - global route and antenna repair
     - 81,047
     - not measured
     - -0.779
     - -176.7
     - -0.018 (fast)
     - 0
     - not run
     - trial-4.rst
   * - trial-4 route
     - as trial-4 cts
     - detailed route, final, GDS, full sign-off
     - 81,047
     - 1,540,792 (placed)
     - -4.957 (sign-off, extracted)
     - -2,156 (sign-off)
     - -0.040 func fast, -2.502 shift slow
     - 0
     - 0 (router and DRC deck)
     - full-pass.rst
   * - r7
     - 705d64a, wires scaled 2.0 and 1.4
     - detailed placement
     - 81,047
     - not measured
     - -5.012
     - -8,606
     - not run
     - not run
     - not run
     - full-pass.rst
   * - r8
     - as r7, 0.75 ns edge limit
     - clock tree, stopped
     - 81,047
     - not measured
     - -4.186 placed, -9.158 after the tree
     - -11,170
     - -0.116 (fast)
     - not run
     - not run
     - full-pass.rst
   * - r9
     - a75a168, 12 taps
     - global route
     - 81,047
     - not measured
     - -0.472 (estimate)
     - -19.3
     - +0.021 (fast)
     - 0
     - not run
     - full-pass.rst
   * - r9 eco
     - as r9
     - ECO, detailed route, final, GDS
     - 81,047
     - 1,531,976 (placed)
     - -3.128 (extracted, nominal)
     - -342.4
     - +0.031 (fast)
     - 0
     - 0 (router)
     - full-pass.rst
   * - r10
     - 71ac789 less the remodulator's product-block change, 12 taps
     - detailed placement
     - 81,087
     - not measured
     - -1.251
     - -441.7
     - not run
     - not run
     - not run
     - second-pass.rst
   * - r11
     - 71ac789, 12 taps
     - clock tree (stopped in global route)
     - 81,112
     - not measured
     - -1.207 (tree)
     - -105.9
     - +0.038 (fast)
     - not run
     - not run
     - second-pass.rst
   * - r11b
     - as r11, ``synth -booth -arith_tree``
     - detailed placement
     - not counted
     - not measured
     - -1.926
     - -829.7
     - not run
     - not run
     - not run
     - second-pass.rst
   * - r12
     - 473246f, 12 taps
     - detailed route (stopped in the ECO)
     - 81,112
     - not measured
     - -1.763 (global route)
     - -390.8
     - +0.005 (fast)
     - 0
     - not run
     - second-pass.rst
   * - r13
     - 4ba1514, 12 taps
     - detailed placement
     - 81,106
     - 1,467,400
     - -0.482
     - -46.6
     - not run
     - not run
     - not run
     - second-pass.rst
   * - r13 route
     - as r13
     - global route, detailed route
     - 81,106
     - not measured
     - -1.489 (global route); -0.421 (extracted, nominal)
     - -298.3; -8.0
     - -0.021 (fast, global route)
     - 0
     - 0 (router)
     - second-pass.rst
   * - r13 eco
     - as r13
     - ECO, final, GDS, sign-off
     - 81,106
     - not measured
     - -0.457 (extracted, nominal); -0.351 (sign-off)
     - -5.4; -2.6 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - second-pass.rst
   * - r14
     - 4b7e067, 12 taps
     - detailed placement
     - 81,137
     - 1,464,677
     - -0.390
     - -14.8
     - not run
     - not run
     - not run
     - second-pass.rst
   * - r14 route
     - as r14
     - global route, detailed route (first ECO stopped, GRT-0232)
     - 81,137
     - not measured
     - -1.592 (global route); -0.984 (extracted, nominal)
     - -321.6; -8.5
     - -0.026 (fast, global route)
     - 0
     - 0 (router)
     - second-pass.rst
   * - r14 eco
     - as r14, ECO of 9b77e6f
     - ECO with a full global route, final, GDS
     - 81,137
     - not measured
     - -1.567 (extracted, nominal)
     - -12.2
     - +0.022 (fast)
     - 0
     - 0 (router)
     - second-pass.rst
   * - e14
     - as r14, ECO of 5f46ffc
     - ECO only, on r14's routed database: 2,750 nets routed again
     - 81,137
     - not measured
     - -0.984 before, -2.337 after (extracted, nominal)
     - -8.5; -21.4
     - +0.043 (fast)
     - 0
     - 0 (router)
     - third-pass.rst
   * - r15
     - 5f46ffc, 12 taps
     - clock tree (stopped at global route)
     - not counted
     - not measured
     - -1.078 (placed); -0.973 (tree)
     - -32.3; -73.2
     - +0.043 (fast, tree)
     - not run
     - not run
     - third-pass.rst
   * - r16
     - as r15, ``synth -arith_tree``
     - detailed placement
     - not counted
     - not measured
     - -1.911
     - -1,053.2
     - not run
     - not run
     - not run
     - third-pass.rst
   * - r17
     - r14's synthesis script, ``synth -arith_tree``
     - detailed placement
     - not counted
     - not measured
     - -1.671
     - -912.7
     - not run
     - not run
     - not run
     - third-pass.rst
   * - r18
     - 26432b7 without timing-driven placement
     - global route (stopped in detailed route)
     - 81,137
     - not measured
     - -0.392 (placed); -0.807 (tree); -1.563 (global route)
     - -15.1; -37.0; -351.6
     - +0.034 (fast, global route)
     - not measured
     - not run
     - third-pass.rst
   * - r19
     - 26432b7, 12 taps
     - GDS, sign-off
     - 81,137
     - not measured
     - -0.187 (placed); -0.805 (tree); -1.344 (global route); -0.587 (routed, extracted); -0.712 (sign-off)
     - -1.4; -5.1; -160.0; -2.5; -3.3
     - +0.038 (fast, final)
     - none
     - 0 (router)
     - third-pass.rst
   * - r20
     - bfd9f20, ECO of bb3f32a
     - GDS, sign-off
     - 81,137
     - not measured
     - -0.187 (placed); -0.323 (tree); -1.141 (global route); -0.287 (routed, extracted); -0.090 (final, extracted); -0.0386 (sign-off)
     - -1.4; -3.7; -151.0; -0.5; -0.1; -0.04
     - +0.029 (fast, final)
     - none
     - 0 (router)
     - third-pass.rst
   * - r21
     - 22ca18d (replica pair's ones a cycle earlier)
     - global route (stopped)
     - not counted
     - not measured
     - -0.171 (placed); -0.413 (tree); -2.174 (global route)
     - -8.3; -13.3; -287.4
     - not measured
     - not measured
     - not run
     - third-pass.rst
   * - r22
     - bfd9f20; r20's route, ECO of dfe9591
     - GDS, sign-off
     - 81,137
     - 1,601,139 (final)
     - -0.287 (routed, extracted); +0.086 (ECO, placed); +0.075 (final, extracted); +0.127 (sign-off)
     - -0.5; 0; 0; 0
     - +0.035 (fast, final); +0.027 (sign-off)
     - none
     - 0 (router, sign-off)
     - third-pass.rst
   * - r23
     - bfd9f20; r20's placement, clock tree of b2ca030
     - GDS, sign-off
     - 81,137
     - 1,601,900 (final, sign-off figure to four places)
     - -0.323 (tree); -1.141 (global route); -0.306 (routed, extracted); +0.028 (ECO, placed); +0.111 (final, extracted); +0.232 (sign-off)
     - -3.7; -145.9; -0.6; 0; 0; 0
     - +0.032 (fast, final); +0.030 (sign-off)
     - none
     - 0 (router, sign-off)
     - third-pass.rst
   * - r24
     - fb72eb3 (frozen)
     - GDS, sign-off
     - 81,758
     - 1,612,354 (final)
     - -0.174 (placed); -0.402 (tree); -1.304 (global route); -0.158 (routed, extracted); -0.219 (ECO, placed); -0.050 (final, extracted); +0.029 (sign-off)
     - -2.4; -8.5; -226.5; -0.8; -1.0; -0.05; 0
     - +0.037 (fast, final); +0.039 (sign-off)
     - none
     - 0 (router, sign-off)
     - third-pass.rst
   * - r25
     - fb72eb3 with 18 scan ports (37e7f58)
     - GDS, final report; sign-off timing only
     - 81,758
     - not read
     - -0.177 (placed); -0.562 (tree); -1.266 (global route); -0.320 (routed, slow SPEF); +0.075 (ECO, placed); -0.174 (final, kit views); +0.093 (sign-off timing)
     - -5.3; -6.1; -145.2; -2.9; 0; -0.5; 0
     - +0.032 (fast, final); +0.052 (sign-off timing)
     - none
     - 0 (router)
     - closure.rst
   * - r26
     - as r25, clock tree of 82248c1
     - GDS, final report
     - 81,758
     - not read
     - -0.177 (placed); -0.486 (tree); -1.252 (global route); -0.636 (routed, slow SPEF); +0.003 (ECO, placed); +0.097 (final, sign-off's views)
     - -5.3; -3.4; -145.9; -4.3; 0; 0
     - +0.039 (fast, final)
     - none
     - 0 (router)
     - closure.rst
   * - r27
     - 3452921 (release 1.0)
     - GDS, views, sign-off (SIGNOFF PASS), own checks
     - 81,524
     - 1,607,952 (final, sign-off)
     - -0.188 (placed); -0.332 (tree); -1.094 (global route); -0.584 (routed, slow SPEF); +0.001 (ECO, placed, kit views); +0.208 (final, sign-off's views); +0.208 (sign-off)
     - -3.8; -10.7; -147.1; -2.7; 0; 0; 0
     - +0.059 (fast, func, final); +0.055 (sign-off)
     - none
     - 0 (router, sign-off)
     - closure.rst
   * - r27 rebuilt
     - 3452921 (release 1.0), flow of 3adf04d
     - GDS and views from an empty build folder
     - 81,524
     - as r27
     - +0.208 (final, sign-off's views), as r27 to the byte
     - 0
     - +0.059 (fast, func, final)
     - none
     - 0 (router)
     - lockmon-eco.rst
   * - lockmon-1
     - r27 with the lock monitor patch
     - ECO routed, final report
     - 81,524 + 1,241 added
     - not read
     - +0.208 (patched, r27 SPEF read over the estimate); -1.315 (final)
     - -10.9 (final)
     - +0.043 (fast, final)
     - none
     - 0 (router)
     - lockmon-eco.rst
   * - lockmon-3
     - as lockmon-1, 13-bit magnitudes, repair on estimates
     - ECO routed, final report
     - 81,524 + 1,211 added
     - not read
     - -0.728 (patched, estimate); +0.202 (repaired, estimate); +0.009 (final)
     - 0 (final)
     - +0.041 (fast, final)
     - none
     - 0 (router)
     - lockmon-eco.rst
   * - lockmon-4
     - as lockmon-3, ring unlock bound 28 (release 1.1)
     - ECO routed, GDS, views, sign-off, own checks
     - 81,524 + 1,225 added
     - not read
     - -0.866 (patched, estimate); +0.202 (repaired, estimate); +0.169 (final); -0.063 (final, kit views)
     - 0 (final)
     - +0.058 (fast, final)
     - none
     - 0 (router)
     - lockmon-eco.rst
   * - r27 and lockmon-4 rebuilt
     - release 1.0 and 1.1, flow of e3d250d
     - GDS and views of both from an empty build folder
     - 81,524; + 1,225 added
     - as r27, lockmon-4
     - as r27 and lockmon-4, to the byte
     - 0
     - as released
     - none
     - 0 (router)
     - v1_2-eco.rst
   * - v1_2-1
     - lockmon-4 with the first release 1.2 patch (ring average from 0)
     - patch routed, stopped in detailed routing (DRT-0206)
     - + 275 added, 196 removed
     - not read
     - not read
     - not read
     - not read
     - none
     - not read
     - v1_2-eco.rst
   * - v1_2-2
     - release 1.2 RTL
     - patch (five released registers moved; restricted to register-file bits)
     - + 272 added, 196 removed
     - not read
     - not read
     - not read
     - not read
     - not run
     - not run
     - v1_2-eco.rst
   * - v1_2-3
     - release 1.2 RTL, repair on placement estimates of the resized nets
     - ECO routed, final report (4 threads)
     - + about 390 added
     - not read
     - -0.080 (patched, extracted, kit views); +0.052 (sized, estimate); -0.105 (final, kit views); +0.150 (final, 0.1.3)
     - -0.439 (final, kit views)
     - +0.046 (fast, final, kit views)
     - none
     - 0 (router)
     - v1_2-eco.rst
   * - v1_2-4
     - as v1_2-3, sizing first and judged on the extraction read again
     - repair stopped (segmentation fault in the global router's callback; RSZ-0074)
     - as v1_2-3
     - not read
     - -0.049 (sized, extracted, kit views, where it ran)
     - not read
     - not read
     - none
     - not read
     - v1_2-eco.rst
   * - v1_2-5
     - release 1.2 (26e4f63)
     - ECO in two repair rounds, GDS, views, sign-off, own checks
     - 81,524 + 1,225 + 383 added, 196 removed, 13 resized, 1 moved
     - not read
     - -0.080 (patched, extracted); -0.043 (first round, extracted); +0.007 (second round, sized, extracted); +0.022 (final, kit views); +0.163 (final, 0.1.3)
     - 0 (final, kit views)
     - +0.036 (fast, shift, final, kit views); +0.060 (fast, final, 0.1.3)
     - none
     - 0 (router)
     - v1_2-eco.rst
   * - v1_3-1
     - release 1.3 (5458d55)
     - ECO in two repair rounds, GDS, views, sign-off, own checks
     - 82,351 (resynthesized); 473 added, 59 removed, 1 resized, 0 moved against v1_2-5
     - not read
     - -10.635 (patched, extracted, kit views); -0.137 (first round, extracted); +0.024 (second round, sized, extracted); +0.024 (final, kit views); +0.254 (final, 0.1.3)
     - 0 (final, kit views)
     - +0.036 (fast, shift, final, kit views); +0.060 (fast, final, 0.1.3)
     - none
     - 0 (router)
     - v1_3-eco.rst
   * - v1_3-2
     - as v1_3-1, the new register placed by its data cone alone
     - first repair round, stopped in sizing
     - as v1_3-1
     - not read
     - -9.164 (patched, extracted, kit views)
     - not read
     - not read
     - none
     - not read
     - v1_3-eco.rst

REPLICA_TAPS settings tried: 16 taps gave 66,119 cells in trial-1 (replica
22,357 cells alone), and 12 taps, the smallest accepted, gave 69,420 in
trial-2, after the second pass had added pipeline registers elsewhere. Trial-3
grew to 80,898 from the pipeline registers and unshared multipliers of the
timing passes. The count is 2.6 times the planned 31,000 at the smallest
setting, so the setting stays at 12. Sign-off's size item allows 1.5 times
the locked 31,000, and the released netlists miss it (81,524 logic cells at
r27), a miss listed in signoff/pending.
