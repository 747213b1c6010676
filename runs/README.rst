Runs
====

Each row is one run of the flow that decided something. Timing is at SS with 5% OCV and 27 ps setup uncertainty (hold at FF with 8 ps), as the flow's own reports give it for the last stage reached. Overflow is the global router's, DRC the detailed router's violation count, cells the standard cells without taps and fill, and cell area their area. Runs of speed grade 1250 (r16, r17, r19, r21, r24 and r27) are timed at 800 ps and the others at 901 ps, and r22, r25, r28, r30, r32 and r36 give both grades, grade tsu first. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - lanes
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - r01
     - faf6a8d
     - 2
     - detailed placement
     - +31.8
     - 0
     - not timed
     - 8% of the die over capacity in a look-ahead
     - not routed
     - 162,469
     - not recorded
     - :doc:`r01_lane_count`
   * - r02
     - 054b7b2
     - 1
     - detailed placement
     - +9.2
     - 0
     - not timed
     - not routed
     - not routed
     - 93,093
     - not recorded
     - :doc:`r01_lane_count`
   * - r03
     - 7884044
     - 1
     - ECO on the routed database, GDS
     - +23.4
     - 0
     - +9.2
     - 0
     - 0
     - 105,376
     - not recorded
     - :doc:`r03_first_route`
   * - r04
     - ac64b5d
     - 1
     - ECO, GDS, sign-off of ir, drc and grid
     - +20.9
     - 0
     - +8.9
     - 0
     - 0
     - 104,874
     - not recorded
     - :doc:`r04_power_grid`
   * - r05
     - 63d12cb
     - 1
     - whole sign-off of r03
     - +28.7
     - 0
     - +8.7
     - 0
     - 0
     - 105,376
     - not recorded
     - :doc:`r05_first_signoff`
   * - r06
     - 13e1963
     - 1
     - whole sign-off, SIGNOFF PASS
     - +27.8
     - 0
     - +9.0
     - 0
     - 0
     - 104,874
     - not recorded
     - :doc:`r06_signoff_pass`
   * - r07
     - 24d0d94
     - 2
     - ECO, GDS, whole sign-off
     - +6.0
     - 0
     - +8.0
     - 0
     - 0
     - 171,995
     - 27,163
     - :doc:`r07_two_lanes`
   * - r08
     - b9e7129
     - 2
     - ECO, GDS, views
     - +35.2
     - 0
     - +8.1
     - 0
     - 0
     - 166,192
     - 27,215
     - :doc:`r08_scan_order`
   * - r09
     - 9ede8ca
     - 2
     - ECO, GDS, power of stereo, mono and idle
     - +17.4
     - 0
     - +8.1
     - 0
     - 0
     - 170,676
     - 27,508
     - :doc:`r09_power`
   * - r10
     - d4a68e5
     - 2
     - ECO, GDS, power, equivalence
     - +4.6
     - 0
     - +8.2
     - 0
     - 0
     - 166,873
     - 27,237
     - :doc:`r09_power`
   * - r11
     - 8d6ec18
     - 2
     - whole sign-off from a clean checkout: FAIL (electrical)
     - +4.6
     - 0
     - +8.2
     - 0
     - 0
     - 166,873
     - 27,237
     - :doc:`r11_first_release`
   * - r12
     - afd6f1e
     - 2
     - ECO, GDS, sign-off of electrical
     - +18.5
     - 0
     - +8.2
     - 0
     - 0
     - 168,420
     - 27,387
     - :doc:`r11_first_release`
   * - r13
     - 2889b99
     - 2
     - release 1.0: make signoff from a clean checkout, SIGNOFF PASS
     - +18.5
     - 0
     - +8.2
     - 0
     - 0
     - 168,420
     - 27,387
     - :doc:`r13_release`
   * - r14
     - 5a0b766
     - 2
     - plane cache hold bits packed, fixed outline: whole sign-off in the working folder, 29 passed
     - +14.2
     - 0
     - +8.1
     - 0
     - 0
     - 167,823
     - 27,344
     - :doc:`r14_hold_bits`
   * - r15
     - 68bf8f9
     - 2
     - release 1.0.1: make release from a clean checkout with the lock, SIGNOFF PASS
     - +14.2
     - 0
     - +8.1
     - 0
     - 0
     - 167,823
     - 27,344
     - :doc:`r15_release`
   * - r16
     - 22e873c, grade 1250 settings on make's command line
     - 2
     - speed grade 1250, first look: placement at 800 ps with SLVT, and the tree
     - +12.9 (placement), -6.0 (tree)
     - -6.0 (tree)
     - +7.6 (tree)
     - not routed
     - not routed
     - 169,658
     - 27,355
     - :doc:`r16_first_look`
   * - r17
     - e7eb694
     - 2
     - speed grade 1250, closure run: final layout, views, own checks and the sign-off without its RTL-only checks
     - +8.5
     - 0
     - +6.7
     - 0
     - 0
     - 169,937
     - 27,407
     - :doc:`r17_grade_1250`
   * - r18
     - 2c6ade4
     - 2
     - release 1.1, grade tsu: make release from a clean checkout with the lock, SIGNOFF PASS
     - +14.2
     - 0
     - +8.1
     - 0
     - 0
     - 167,823
     - 27,344
     - :doc:`r18_release_1_1`
   * - r19
     - 2c6ade4
     - 2
     - release 1.1, grade tsu_1250: make release GRADE=tsu_1250 from a clean checkout with the lock, SIGNOFF PASS
     - +8.5
     - 0
     - +6.7
     - 0
     - 0
     - 169,937
     - 27,407
     - :doc:`r18_release_1_1`
   * - r20
     - 618e771
     - 2
     - spare-cell base, grade tsu: 55 fixed clusters, final layout, views and own checks
     - +19.9
     - 0
     - +8.1
     - 0
     - 0
     - 169,823
     - 27,532
     - :doc:`r20_spare_base`
   * - r21
     - 618e771
     - 2
     - spare-cell base, grade tsu_1250: 55 fixed clusters, final layout, views and own checks
     - +9.5
     - 0
     - +8.2
     - 0
     - 0
     - 170,732
     - 27,477
     - :doc:`r20_spare_base`
   * - r22
     - bc573b0
     - 2
     - rehearsal of a metal-only ECO on both grades' routed bases: one spare buffer each, sign-off of frozen, timing, routing, logic, DRC and LVS
     - +19.9, +9.5
     - 0
     - +8.1, +8.2
     - 0
     - 0
     - 169,823, 170,732
     - 27,532, 27,477
     - :doc:`r22_rehearsal`
   * - r23
     - dd49064
     - 2
     - release 1.2, grade tsu: make release from a clean checkout with the lock, SIGNOFF PASS
     - +19.9
     - 0
     - +8.1
     - 0
     - 0
     - 169,823
     - 27,532
     - :doc:`r23_release_1_2`
   * - r24
     - dd49064
     - 2
     - release 1.2, grade tsu_1250: make release GRADE=tsu_1250 from a clean checkout with the lock, SIGNOFF PASS
     - +9.5
     - 0
     - +8.2
     - 0
     - 0
     - 170,732
     - 27,477
     - :doc:`r23_release_1_2`
   * - r25
     - ee91a38
     - 2
     - view drop, metal-only change of release 1.2 on both grades: 26 and 25 spares taken, 43 and 41 nets routed again, final layout, views and own checks
     - +19.8, +9.5
     - 0
     - +8.1, +8.2
     - 0
     - 0
     - 169,823, 170,732
     - 27,532, 27,477
     - :doc:`r25_view_drop`
   * - r26
     - ee91a38
     - 2
     - release 1.3, grade tsu: make release CHANGE=view_drop from a clean checkout with the lock, SIGNOFF PASS under eco/tsu.toml
     - +19.8
     - 0
     - +8.1
     - 0
     - 0
     - 169,823
     - 27,532
     - :doc:`r26_release_1_3`
   * - r27
     - ee91a38
     - 2
     - release 1.3, grade tsu_1250: make release GRADE=tsu_1250 CHANGE=view_drop from a clean checkout with the lock, SIGNOFF PASS under eco/tsu_1250.toml
     - +9.5
     - 0
     - +8.2
     - 0
     - 0
     - 170,732
     - 27,477
     - :doc:`r26_release_1_3`
   * - r28
     - 80f2599
     - 2
     - power baseline: release 1.2's layouts of both grades measured again by the power check, the power by kind and the sign-off's power; one layout with another placement seed and the folded view drop for the spread
     - +19.9, +9.5
     - 0
     - +8.1, +8.2
     - 0
     - 0
     - 169,823, 170,732
     - 27,532, 27,477
     - :doc:`r28_power_baseline`
   * - r29
     - c4b83b5 to 5f1e03c
     - 2
     - measures of the power revision, each judged alone: RTL enables and rings on placed layouts, tree, hold, sizing and threshold steps on tree-stage and routed layouts of both grades
     - not one layout
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r29_power_measures`
   * - r30
     - 70dcc3d
     - 2
     - closure of release 2.0, four runs a grade to the final layout with kinds and the power check; c4 meets every power target of both grades and its netlists are equivalent to the RTL
     - +26.5, +13.7
     - 0
     - +8.2, +7.9
     - 0
     - 0
     - 164,185, 165,080
     - 27,403, 27,427
     - :doc:`r30_power_closure`
   * - r31
     - c8c7d67
     - 2
     - rehearsal of a metal-only fix on release 2.0, grade tsu: one spare buffer, three nets routed again; SIGNOFF FAIL on equiv, 84 gated spare flip-flops' next states undecided, 16 checks passed
     - +26.5
     - 0
     - +8.2
     - 0
     - 0
     - 164,185
     - 27,403
     - :doc:`r31_rehearsal_2_0`
   * - r32
     - cf9e5d5
     - 2
     - spare flip-flops back on the free clock, out of the tree's balance; closure runs c5 to c7 of both grades to the final layout with kinds and the power check; c7 meets every power target of both grades (idle of grade tsu 2.158 against 2.163 mW)
     - +14.6, +5.4
     - 0
     - +8.0, +7.7
     - 0
     - 0
     - 164,688, 164,699
     - 27,445, 27,389
     - :doc:`r32_spare_clock`
   * - r33
     - bf9f9e9
     - 2
     - the sign-off's size, placement, bench, slack, power, routing, exceptions, clocks and goals checks on c7 of both grades with --record: all passed, runs/signoff.csv renewed (cell_power_mw 42.20 and 48.49 mW)
     - +26.1, +12.9 (sign-off)
     - 0
     - +5.5, +1.4 (sign-off)
     - 0
     - 0
     - 164,688, 164,699
     - 27,445, 27,389
     - :doc:`r33_record_2_0`
   * - r34
     - d4f4c5f
     - 2
     - release 2.0 of grade tsu from a clean checkout: SIGNOFF PASS tsu, 31 passed; all 7 own checks pass; final DEF equal to c7's
     - +26.1 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - 164,688
     - 27,445
     - :doc:`r34_release_2_0`
   * - r35
     - d4f4c5f
     - 2
     - release 2.0 of grade tsu_1250 from a clean checkout: SIGNOFF PASS tsu_1250, 31 passed; all 7 own checks pass; final DEF equal to c7's
     - +12.9 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - 164,699
     - 27,389
     - :doc:`r34_release_2_0`
   * - r36
     - d385b1e
     - 2
     - scan enable timed in mode shift, hold repair on its paths at every stage: both grades laid out again from the tree stage to the final layout with the power check; the sign-off's timing checks with --record (all passed, timed endpoints 196,824, exceptions 5); every power target met (idle of grade tsu 2.157 against 2.163 mW)
     - +18.4, +5.6
     - 0
     - +7.6, +8.1
     - 0
     - 0
     - 164,639, 164,905
     - 27,445, 27,414
     - :doc:`r36_scan_enable`
   * - r37
     - c3df2bd
     - 2
     - release 2.1 of grade tsu from a clean checkout: SIGNOFF PASS tsu, 31 passed; all 7 own checks pass; final DEF equal to r36's; a first try at 2a73573 failed the crossings check in mode shift
     - +24.8 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - 164,639
     - 27,445
     - :doc:`r37_release_2_1`
   * - r38
     - c3df2bd
     - 2
     - release 2.1 of grade tsu_1250 from a clean checkout: SIGNOFF PASS tsu_1250, 31 passed; all 7 own checks pass; final DEF equal to r36's
     - +12.9 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 164,905
     - 27,414
     - :doc:`r37_release_2_1`
