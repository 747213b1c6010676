r07: two lanes, configuration wiring and first two-lane route
============================================================

``LANES`` is 2 from this run on. Each lane now takes only the settings of the two views that it serves, instead of all four views' matrices and viewports (commit d715e4e). Both placements below use the same floorplan and the same scripts. The one on the left is the RTL before the change (commit 4e27e29 at ``LANES = 2``), the one on the right the RTL after it.

.. list-table::
   :header-rows: 1

   * - figure
     - all views to each lane
     - own views to each lane
   * - synthesized cells
     - 154,311
     - 152,708
   * - placed cells
     - 162,539
     - 154,538
   * - placed WNS at SS
     - +38.0 ps
     - +13.2 ps
   * - look-ahead route, first routes
     - 78,507 tracks short on 13,094 gcell edges
     - 6,238 tracks short on 3,952 gcell edges
   * - after one rip-up round
     - 7,546 tracks short, 2,595 gcells (1.7% of the die)
     - 118 tracks short, 117 gcells (0.1% of the die)
   * - wire usage on M2 to M7
     - 21.7%
     - 17.6%
   * - global wirelength
     - 1.487 m
     - 1.204 m

The look-ahead route is ``make congestion`` (global routing of the detailed placement with no rip-up rounds beyond the first). Its maps draw every gcell edge still over capacity in white over the cells, coloured by unit.

.. image:: r07_congestion_before.png
   :width: 45%

.. image:: r07_congestion_after.png
   :width: 45%

Before the change, the edges over capacity gather in the channel between the configuration unit and the two transform units, where 2 x 2,772 setting wires leave the configuration registers (2 x 1,388 after the change). After it, the few edges left are scattered at macro corners and at the plane cache, and the full global route ends with no overflow. The placed WNS is lower after the change, and the cause was not traced; the routed layout below closes setup.

First two-lane route
--------------------

The whole flow from synthesis to GDS took about ten minutes with four threads (commit 24d0d94).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS
     - hold WNS at SS
     - hold WNS at FF
   * - detailed placement
     - 154,538
     - +13.2 ps
     - +16.2 ps
     - not timed
   * - clock tree
     - 165,999
     - +16.9 ps
     - +15.5 ps
     - +6.0 ps
   * - global route
     - 169,145
     - +10.2 ps
     - +20.5 ps
     - +7.9 ps
   * - detailed route
     - 169,145
     - -2.4 ps
     - +24.8 ps
     - +6.2 ps
   * - ECO
     - 171,995
     - +6.0 ps
     - +27.3 ps
     - +8.0 ps

The detailed router left no violations, and the ECO on the extracted wires closed the last 2.4 ps of setup. The final layout has 14,433 hold buffers, 8% of its cells, most of them again on scan hops between flip-flops on different clock leaves, because the chains are stitched before the tree. The clock reaches the registers in 313 to 349 ps at SS (mean 328 ps, spread 36 ps) and 190 to 221 ps at FF, about 30 ps later than the plan's estimate of 300 ps at SS, which was made for the one-lane outline.
