Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the locked uncertainty. Placed runs use
ideal clocks and placement parasitics, so hold is only indicative until the
clock tree is built. Cells are placed instances (fill excluded).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Die (um)
     - Cells
   * - :doc:`r01_trial_placement`
     - f2cb555
     - pcr_slice
     - detailed placement
     - +0.779
     - 0
     - -0.633 (ideal clocks)
     - 0
     - not run
     - 1091.5 x 1493.1
     - 18,317
   * - :doc:`r01_trial_placement`
     - f2cb555
     - pcr_top
     - detailed placement
     - +0.712
     - 0
     - -0.469 (ideal clocks)
     - 0
     - not run
     - 4500.0 x 1905.1
     - 36,654
   * - :doc:`r02_first_signoff`
     - 697ad59
     - pcr_slice
     - GDS, whole sign-off (FAIL: electrical, mutants)
     - +0.018
     - 0
     - +0.099
     - 0
     - 0
     - 1121.8 x 1538.5
     - 19,711
   * - :doc:`r02_first_signoff`
     - 697ad59
     - pcr_top
     - GDS, sign-off not completed
     - +0.717 (flow, extracted)
     - 0
     - +0.054 (flow)
     - 0
     - not run
     - 4501.9 x 1958.0
     - not counted
   * - :doc:`r03_second_signoff`
     - b2bc629
     - pcr_slice
     - GDS, whole sign-off (OPEN: mutants)
     - +0.021
     - 0
     - +0.099
     - 0
     - 0
     - 1121.8 x 1538.5
     - 19,720
   * - :doc:`r03_second_signoff`
     - 5afac45
     - pcr_top
     - GDS, whole sign-off (OPEN: mutants, levels)
     - +0.263
     - 0
     - +0.054
     - 0
     - 0 (without extra rules)
     - 4621.0 x 1988.3
     - 40,169
   * - :doc:`r04_closure`
     - 2a646a6
     - pcr_slice
     - GDS, whole sign-off (PASS)
     - +0.198
     - 0
     - +0.123
     - 0
     - 0
     - 1121.8 x 1538.5
     - 20,024
   * - :doc:`r04_closure`
     - 2b7567e
     - pcr_top
     - GDS, whole sign-off (FAIL: setup)
     - -0.199
     - -0.545
     - +0.057
     - 0
     - 0 (without extra rules)
     - 4621.0 x 1988.3
     - not counted
   * - :doc:`r04_closure`
     - 2a646a6
     - pcr_top
     - GDS, whole sign-off (PASS)
     - +0.534
     - 0
     - +0.057
     - 0
     - 0 (without extra rules)
     - 4621.0 x 1988.3
     - 40,503
   * - :doc:`r05_release`
     - e0899d5
     - pcr_slice
     - GDS, release sign-off from a fresh clone (PASS)
     - +0.198
     - 0
     - +0.123
     - 0
     - 0
     - 1121.8 x 1538.5
     - 20,024
   * - :doc:`r05_release`
     - e0899d5
     - pcr_top
     - GDS, release sign-off from a fresh clone (PASS)
     - +0.534
     - 0
     - +0.057
     - 0
     - 0 (without extra rules)
     - 4621.0 x 1988.3
     - 40,503
   * - :doc:`r06_eco`
     - 6a7452e
     - pcr_top_eco
     - release 1.1 ECO to GDS, whole sign-off with --record (PASS)
     - +0.348
     - 0
     - +0.057
     - 0
     - 0 (without extra rules)
     - 4621.0 x 1988.3
     - 41,252
   * - :doc:`r07_release_1_1`
     - cd7d7a2
     - pcr_top_eco
     - release 1.1 from a fresh clone, release sign-off of all three configurations (PASS)
     - +0.348
     - 0
     - +0.057
     - 0
     - 0 (without extra rules)
     - 4621.0 x 1988.3
     - 41,252
   * - :doc:`r08_power_baseline`
     - cd7d7a2
     - both
     - power of the release 1.1 layout by unit, regional gate and register group
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r09_full_deck_drc`
     - cd7d7a2
     - pcr_slice, pcr_top_eco
     - full DRC deck with the extra rules in six jobs: slice of release 1.0 and 1.1, top of release 1.1 (PASS)
     - 
     - 
     - 
     - 
     - 0 (full deck)
     - 
     - 
   * - :doc:`r10_local_gates`
     - e508910
     - pcr_slice
     - GDS with local clock gates, whole sign-off (FAIL only on committed views and record)
     - +0.246
     - 0
     - +0.113
     - 0
     - 0 (full deck)
     - 1098.7 x 1508.2
     - 15,059
   * - :doc:`r10_local_gates`
     - e508910
     - pcr_top
     - GDS on the gated slice, whole sign-off (FAIL only on the slice's report and record)
     - +0.248
     - 0
     - +0.052
     - 0
     - 0 (without extra rules)
     - 4528.8 x 1969.4
     - 41,235
   * - :doc:`r11_release_1_2`
     - a899989
     - pcr_top
     - GDS on slice views written on sign-off's scaled parasitics, timing checks of sign-off
     - +0.089
     - 0
     - +0.052
     - 0
     - not run
     - 4528.8 x 1969.4
     - not counted
   * - :doc:`r11_release_1_2`
     - ea80fe4
     - pcr_slice
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.246
     - 0
     - +0.113
     - 0
     - 0 (full deck)
     - 1098.7 x 1508.2
     - 15,063
   * - :doc:`r11_release_1_2`
     - ea80fe4
     - pcr_top
     - release run from a fresh clone with the slice lift, SIGNOFF PASS with --release
     - +0.430
     - 0
     - +0.060
     - 0
     - 0 (without extra rules)
     - 4528.8 x 1969.4
     - 41,436
   * - :doc:`r12_baseline_7500ps`
     - 1fd0adc
     - pcr_slice
     - release 1.2 layout timed at 7.5 ns, timing checks of sign-off
     - -0.562
     - -9.791
     - +0.113
     - 0
     - not run
     - 1098.7 x 1508.2
     - 15,063
   * - :doc:`r12_baseline_7500ps`
     - 1fd0adc
     - pcr_top
     - release 1.2 layout timed at 7.5 ns, timing checks of sign-off
     - -0.378
     - -9.223
     - +0.060
     - 0
     - not run
     - 4528.8 x 1969.4
     - 41,436
   * - :doc:`r13_grade_cases`
     - 1ae9275
     - both
     - lock, design and bench at 7.5 and 8.333 ns (all twelve runs pass)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r14_closure_7500ps`
     - e5e649d
     - pcr_slice
     - GDS at 7.5 ns with the one-hot select, timing checks of sign-off
     - +0.029
     - 0
     - +0.131
     - 0
     - not run
     - 1097.8 x 1508.2
     - 14,707
   * - :doc:`r14_closure_7500ps`
     - e5e649d
     - pcr_top
     - stopped at global route on its floor of -0.1 ns (statistics read)
     - -0.108 (global route)
     - not read
     - not timed
     - 0
     - not run
     - 4525.0 x 1973.2
     - not counted
   * - :doc:`r14_closure_7500ps`
     - 1c9fc5f
     - pcr_top
     - GDS, timing checks of sign-off; core skew 0.755 ns over its limit
     - +0.079
     - 0
     - +0.070
     - 0
     - not run
     - 4525.0 x 1973.2
     - not counted
   * - :doc:`r14_closure_7500ps`
     - b77041c
     - pcr_top
     - GDS, whole sign-off with --record (SIGNOFF PASS)
     - +0.110
     - 0
     - +0.067
     - 0
     - 0 (without extra rules)
     - 4525.0 x 1973.2
     - 44,118
   * - :doc:`r15_release_1_3`
     - 08bcfea
     - pcr_slice
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.029
     - 0
     - +0.131
     - 0
     - 0 (full deck in the record run)
     - 1097.8 x 1508.2
     - 14,707
   * - :doc:`r15_release_1_3`
     - 08bcfea
     - pcr_top
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.110
     - 0
     - +0.067
     - 0
     - 0 (without extra rules)
     - 4525.0 x 1973.2
     - 44,118
   * - :doc:`r16_edge_metal`
     - 3f196c8
     - pcr_top
     - finish stage stopped on the flow's limit check: tap_a insertion 2.769 ns over 2.7
     - not read
     - not read
     - not read
     - 0
     - not run
     - 4525.0 x 1973.2
     - not counted
   * - :doc:`r16_edge_metal`
     - 3f6006b
     - pcr_slice
     - GDS, whole sign-off with --record (SIGNOFF PASS); check-edge-metal passes
     - +0.018
     - 0
     - +0.124
     - 0
     - 0 (full deck)
     - 1097.8 x 1508.2
     - 14,722
   * - :doc:`r16_edge_metal`
     - 3f6006b
     - pcr_top
     - GDS, whole sign-off with --record (SIGNOFF PASS)
     - +0.064
     - 0
     - +0.046
     - 0
     - 0 (without extra rules)
     - 4525.0 x 1973.2
     - 42,719
   * - :doc:`r17_release_1_3_1`
     - 512657b
     - pcr_slice
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.018
     - 0
     - +0.124
     - 0
     - 0 (full deck in the record run)
     - 1097.8 x 1508.2
     - 14,722
   * - :doc:`r17_release_1_3_1`
     - 512657b
     - pcr_top
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.064
     - 0
     - +0.046
     - 0
     - 0 (without extra rules)
     - 4525.0 x 1973.2
     - 42,719
   * - :doc:`r17_release_1_3_1`
     - 512657b
     - pcr_top
     - full DRC deck with the extra rules, alone, on the release GDS (PASS, 7,602 s)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 4525.0 x 1973.2
     - 42,719
   * - :doc:`r18_square_derivative`
     - 58138f3
     - pcr_slice_square
     - routed, whole sign-off (rebuilt and record open)
     - +0.093
     - 0
     - +0.130
     - 0
     - 0 (without extra rules)
     - 1435.2 x 1152.9
     - see record
   * - :doc:`r18_square_derivative`
     - 58138f3
     - pcr_top_square
     - routed, flow's final report
     - +0.045
     - 0
     - +0.079 (flow)
     - 3 tracks at global route
     - not run
     - 3024.5 x 3008.9
     - see record
   * - :doc:`r19_release_1_4`
     - c75e92f
     - pcr_top_square
     - record run after the scan_mode tree repair, SIGNOFF PASS
     - +0.144
     - 0
     - +0.047
     - 0
     - 0 (without extra rules)
     - 3024.5 x 3008.9
     - see record
   * - :doc:`r19_release_1_4`
     - 2ca9f5a
     - pcr_slice
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.018
     - 0
     - +0.124
     - 0
     - 0
     - 1097.8 x 1508.2
     - see record
   * - :doc:`r19_release_1_4`
     - 2ca9f5a
     - pcr_top
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.064
     - 0
     - +0.046
     - 0
     - 0 (without extra rules)
     - 4525.0 x 1973.2
     - see record
   * - :doc:`r19_release_1_4`
     - 2ca9f5a
     - pcr_slice_square
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.093
     - 0
     - +0.110
     - 0
     - 0
     - 1435.2 x 1152.9
     - see record
   * - :doc:`r19_release_1_4`
     - 2ca9f5a
     - pcr_top_square
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.144
     - 0
     - +0.047
     - 0
     - 0 (without extra rules)
     - 3024.5 x 3008.9
     - see record
   * - :doc:`r19_release_1_4`
     - 2ca9f5a
     - pcr_top_square
     - full DRC deck with the extra rules, beside other work, on the release GDS (PASS, 5,640 s)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 3024.5 x 3008.9
     - see record
   * - :doc:`r19_release_1_4`
     - 2ca9f5a
     - pcr_top_square
     - full DRC deck with the extra rules, alone, on the release GDS (PASS, 5,740 s)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 3024.5 x 3008.9
     - see record
   * - :doc:`r20_release_1_5`
     - 6f9e3ab
     - pcr_top_square
     - first layout with the mended RTL, flow's final report
     - -0.627
     - -4.194
     - +0.079 (flow)
     - 0
     - not run
     - 3024.5 x 3012.7
     - 115,512
   * - :doc:`r20_release_1_5`
     - 5dd7004
     - pcr_top_square
     - layout with the first-flag select, flow's final report
     - +0.140
     - 0
     - +0.075 (flow)
     - 0
     - not run
     - 3024.5 x 3012.7
     - 114,062
   * - :doc:`r20_release_1_5`
     - 1247269
     - pcr_top
     - working-tree sign-off, electrical (scan_en slew 2.615 ns), gatesim and lvs (slice not yet signed off) failed
     - see record
     - 0
     - see record
     - 0
     - not run (stopped)
     - 4525.0 x 1973.2
     - 102,833
   * - :doc:`r20_release_1_5`
     - 282332c
     - pcr_top
     - first release run from a fresh clone, FAIL on record alone
     - +0.159
     - 0
     - +0.044
     - 0
     - 0 (without extra rules)
     - 4525.0 x 1973.2
     - see record
   * - :doc:`r20_release_1_5`
     - 282332c
     - pcr_top_square
     - first release run from a fresh clone, FAIL on record alone
     - +0.073
     - 0
     - +0.048
     - 0
     - 0 (without extra rules)
     - 3024.5 x 3012.7
     - see record
   * - :doc:`r20_release_1_5`
     - 18df80b
     - pcr_slice
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.018
     - 0
     - +0.124
     - 0
     - 0
     - 1097.8 x 1508.2
     - see record
   * - :doc:`r20_release_1_5`
     - 18df80b
     - pcr_top
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.159
     - 0
     - +0.044
     - 0
     - 0 (without extra rules)
     - 4525.0 x 1973.2
     - see record
   * - :doc:`r20_release_1_5`
     - 18df80b
     - pcr_slice_square
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.093
     - 0
     - +0.110
     - 0
     - 0
     - 1435.2 x 1152.9
     - see record
   * - :doc:`r20_release_1_5`
     - 18df80b
     - pcr_top_square
     - release run from a fresh clone, SIGNOFF PASS with --release
     - +0.073
     - 0
     - +0.048
     - 0
     - 0 (without extra rules)
     - 3024.5 x 3012.7
     - see record
   * - :doc:`r20_release_1_5`
     - 18df80b
     - pcr_top
     - full DRC deck with the extra rules, beside the other top's, on the release GDS (PASS, 3,445 s)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 4525.0 x 1973.2
     - see record
   * - :doc:`r20_release_1_5`
     - 18df80b
     - pcr_top_square
     - full DRC deck with the extra rules, beside the other top's, on the release GDS (PASS, 2,573 s)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 3024.5 x 3012.7
     - see record
