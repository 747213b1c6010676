r08: scan chains by clock leaf, hold repair of misses only
==========================================================

The first two-lane layout (r07) carried 14,433 hold buffers, 8% of its cells. Ten thousand of them sat on scan hops, where a chain stitched by location before the clock tree passed from a flip-flop on one leaf buffer to one on another leaf whose clock arrives later. The rest came from hold repair at global route and in the ECO, each of which added about 2,600 buffers although at global route only 49 endpoints were below the 5 ps margin: the router's repair keeps slack in hand at ends that already meet the margin.

Two fixes followed, each at its cause:

- The chains are ordered again right after the tree is built, by clock leaf, in 16 columns that run down and back up, with the chain file traced from the database (commit b9e7129).
- Hold repair at global route and in the ECO pads only the ends that miss the margin (the flag is set in the tool's make include). The tree stage keeps the default, so that the first repair on estimated wires still leaves slack in hand.

The first fix was measured alone on the r07 placement, the second on top of it with the RTL of commit f3669c7 and the west strip that now also holds the cells of no unit.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - chains by leaf
     - r08, both fixes
   * - hold buffers after the tree
     - 8,575
     - 3,177
     - 3,021
   * - hold buffers after global route
     - 11,583
     - 5,852
     - 3,033
   * - hold buffers in the final layout
     - 14,433
     - 8,601
     - 3,042
   * - of which on scan hops
     - 10,369
     - 1,014
     - not counted
   * - cells in the final layout
     - 171,995
     - 165,394
     - 166,192
   * - setup WNS at SS, final
     - +5.8 ps
     - +7.6 ps
     - +35.2 ps
   * - hold WNS at FF, final
     - +8.0 ps
     - +13.2 ps
     - +8.1 ps

Scan-hop buffers were counted as the hold buffers whose every load is a scan input. The r08 placement differs from r07's (the RTL and the west strip changed), so its cell count is not directly comparable: detailed placement gave 159,928 cells at -36.7 ps (multipliers in lane 0's projection and planes), which the tree stage, global route and ECO repaired to +35.2 ps.

The chains are 8 of 2,399 and 8 of 2,400 flip-flops. The scan shift simulation through all 16 chains passes on the final netlist, and the floorplan check reads the chain file with each stage's polarity.

What is left: each chain's first hop, from ``scan_in`` to its first flip-flop, still needs hold buffers at 0 ps of outside input delay, and about 125 hops between leaves miss narrowly and are padded. The extra scan wiring from ordering by leaf is about 70 mm against 52 mm at placement, and the routed wirelength did not change measurably.
