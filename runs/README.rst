Runs
====

Each row is one run of the flow that decided something. Timing is at SS with 5% OCV and 27 ps setup uncertainty (hold at FF with 8 ps), as the flow's own reports give it. Overflow is the global router's, DRC the detailed router's violation count, and area the standard-cell area without taps. A record of each run stands beside this table.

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
     - placed cells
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
     - :doc:`r06_signoff_pass`
