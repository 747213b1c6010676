r20 and r21: both grades closed on the spare-cell base
=====================================================

Both grades were rebuilt with the spare-cell stage from the netlist of release 1.1, with every other setting unchanged: r20 is grade tsu at 901 ps and r21 grade tsu_1250 at 800 ps, each with ``make final views GRADE=...`` on four threads. The stage places the clusters after the scan swap and before global placement, fixed, and the rest of the flow places, builds the tree and routes around them.

First build
-----------

The first build of both grades put 54 clusters on the grid alone. The floorplan check's reach test, run on its layouts, found 62 to 79 placed cells 32.2 to 32.4 um from the nearest cluster, beyond the reach of 30 um. The cells were those of the plane cache's output stage in the rows above the plane cache macros, which the grid west of the cache and the column in the east channel both leave about 32 um away. The stage now adds a cluster at the farthest row site until every row site is within the reach, which put one cluster above the plane cache (55 in all). The first build also stopped twice before routing, on two faults of the new stage that the second build no longer has: the clock pins of the spare flip-flops were left open (the library marks them as clock pins, which the stage's first filter skipped), so the tree stage's scan ordering found a flip-flop without a clock, and the clock report stopped on a spare gate whose output has no net.

Spare plan as built
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - both grades
   * - clusters
     - 55: 48 on the grid west of the plane cache, 6 in the east channel, 1 above the plane cache
   * - cells
     - 660, of which 110 scan flip-flops and 55 clock gates
   * - area
     - 100 um2 (1.82 um2 a cluster)
   * - largest move from a grid point
     - 9.0 um, beside the monitor keep-out
   * - starting utilization
     - 62.25% without spares, 62.46% with them
   * - reach over the free rows
     - 23.76 um
   * - reach over the placed cells (r20 / r21)
     - 23.87 um / 23.70 um
   * - reach over the final layout's cells (r20 / r21)
     - 23.87 um / 23.66 um
   * - spares unchanged on the placed, tree and final layouts
     - 660 of 660 on each
   * - scan chains
     - 16 of 2,406 to 2,407 flip-flops, 110 of them spares

Reach is measured from cell centres to cluster centres by the floorplan check (``make check`` and ``make check-spares``).

Router's timer, by stage
------------------------

.. list-table:: r20, grade tsu at 901 ps
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - cell area (um2)
     - hold buffers
   * - placement
     - +17.4
     - not timed
     - 163,138
     - 26,596
     - 0
   * - tree
     - +22.8
     - +6.7
     - 169,398
     - 27,504
     - 3,253
   * - global route
     - +23.5
     - +5.2
     - 169,777
     - 27,529
     - not counted
   * - detailed route
     - +20.1
     - +0.5
     - 169,777
     - 27,529
     - not counted
   * - ECO
     - +20.1
     - +8.1
     - 169,823
     - 27,532
     - not counted
   * - final
     - +19.9
     - +8.1
     - 169,823
     - 27,532
     - 3,726

.. list-table:: r21, grade tsu_1250 at 800 ps
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - cell area (um2)
     - SLVT
     - hold buffers
   * - placement
     - +12.2
     - not timed
     - 164,015
     - 26,557
     - 7.1%
     - 0
   * - tree
     - -4.4
     - +6.9
     - 170,839
     - 27,473
     - 7.4%
     - 3,683
   * - global route
     - +9.5
     - +5.4
     - 170,710
     - 27,476
     - not counted
     - not counted
   * - detailed route
     - +9.6
     - +4.1
     - 170,710
     - 27,476
     - not counted
     - not counted
   * - ECO
     - +9.6
     - +8.1
     - 170,732
     - 27,477
     - not counted
     - not counted
   * - final
     - +9.5
     - +8.2
     - 170,732
     - 27,477
     - 9.9%
     - 3,770

The standard cells start at 23,108 um2 with the spares (23,008 um2 before) in both grades. The tree's miss of 4.4 ps in r21 is the reset pin's path into its synchronizer, as in r17, and the repair on the global routes mends it (+40.8 ps in the final layout). Neither grade had global-route overflow or detailed-route violations. Grade tsu keeps SLVT at 0%, and the own check counts 9.87% SLVT in r21's final layout. Hold buffers are counted by instance name, as in r17.

Final layout by kind of path
----------------------------

Slack by kind (``make kinds``) on the final layouts with extracted wires, in ps, against release 1.1's layouts (r15 for grade tsu and r17 for grade tsu_1250, the same report run on their release builds):

.. list-table::
   :header-rows: 1

   * - kind
     - r15 setup / hold
     - r20 setup / hold
     - r17 setup / hold
     - r21 setup / hold
   * - transform dot product
     - +21.8 / +10.5
     - +31.4 / +8.9
     - +10.3 / +9.2
     - +9.5 / +10.2
   * - reciprocal
     - +18.1 / +8.4
     - +25.9 / +9.0
     - +12.6 / +8.7
     - +9.7 / +8.2
   * - plane dot product
     - +23.3 / +8.1
     - +32.0 / +8.1
     - +10.8 / +8.5
     - +10.5 / +8.3
   * - projection
     - +21.8 / +8.5
     - +34.0 / +8.8
     - +8.5 / +8.4
     - +15.3 / +8.7
   * - edges and setup
     - +37.3 / +10.2
     - +40.4 / +10.0
     - +12.8 / +9.0
     - +21.4 / +9.2
   * - dispatch, ingress and the rest
     - +14.2 / +8.2
     - +19.9 / +8.2
     - +11.3 / +8.4
     - +18.9 / +8.2
   * - gate enables from valid
     - +31.6 / +37.8
     - +25.2 / +32.2
     - +17.9 / +34.5
     - +15.7 / +27.3
   * - gate enables from the east readies
     - +62.0 / +16.9
     - +101.0 / +7.7
     - +102.1 / +12.2
     - +52.1 / +10.5
   * - plane cache
     - +68.5 / +8.6
     - +92.1 / +8.3
     - +53.5 / +8.3
     - +56.8 / +8.3
   * - plane read (macro to read register)
     - +560.1 / +164.3
     - +551.0 / +159.7
     - +457.1 / +162.7
     - +452.3 / +158.4
   * - 512-bit plane bus to the east edge
     - +166.9 / +24.7
     - +159.3 / +32.5
     - +119.6 / +30.2
     - +109.5 / +28.9
   * - east inputs, east outputs
     - +33.4, +102.0 / +21.4, +24.7
     - +64.3, +101.6 / +7.0, +38.9
     - +36.8, +80.7 / +6.2, +30.4
     - +23.5, +60.3 / +10.9, +29.2
   * - west inputs, west outputs
     - +195.9, +167.9 / +11.4, +38.3
     - +161.0, +91.2 / +16.4, +64.8
     - +113.1, +117.7 / +30.0, +64.8
     - +164.1, +59.8 / +6.4, +46.6
   * - reset and scan inputs, scan outputs
     - +50.0, +205.6 / +14.3, +29.1
     - +97.1, +204.7 / +11.0, +33.5
     - +44.0, +175.6 / +8.7, +38.3
     - +40.8, +105.2 / +7.9, +28.5

Neither grade loses slack: the worst setup path gains 5.7 ps in r20 (+19.9 against +14.2 ps) and 1.0 ps in r21 (+9.5 against +8.5 ps), and hold stays at the ECO's margin. Some kinds lose a few picoseconds. In r21 the worst reciprocal path (``u_recip.u_mul2.y[21]`` to ``u_mul3.part_q[3][26]`` in lane 0, +9.7 against +12.6 ps) starts 6.1 um from cluster spare_23, and the worst valid-to-gate-enable path (``u_ingress.head_index_q[0]`` to the view 0 valid gate) runs between clusters spare_04 and spare_03, 2.9 and 2.8 um from its ends. Both keep positive slack, and the placement of the rest of the design differs between the runs everywhere, so no cluster was moved for them.

The clock tree has 217 free clock pins, 110 of them spare flip-flops. Its mean insertion delay at SS is 292.7 ps in r20 and 309.0 ps in r21, with 36.8 and 30.5 ps of spread over the register clock pins (the flow's clock report).

Checks and what was not run here
--------------------------------

Both grades passed the floorplan and scan check with the spare checks, ``make check-spares`` on the final layout, the routed-report check, the gated flip-flop check (99.44% on both final netlists, with the 110 spare flip-flops counted as not gated), the SLVT share (0.00% and 9.87%), the four-state reset check and the scan shift simulation through 16 chains. The power check passed on grade tsu: stereo 51.64 mW, mono 54.30%, idle 4.19% of stereo, with the spares drawing 0.154 mW in every mode. The abstract of both grades equals that of release 1.0 byte for byte (sha256 0106376f...), and the committed layout sums (``flow/tsu_layout.sha256`` and ``flow/tsu_1250_layout.sha256``) hold the final DEFs of these runs.

A partial sign-off run on r20's layout (``--only structure,equiv,crossings,placement,grid``) passed all five checks with no allowance for the spares. The early sign-off of r21's placed design passed its constraint, exception and SDC checks. The sign-off's timer, power, drop and the remaining checks of both grades are those of the release runs r23 and r24, which build the same layouts.
