r03: first routed layout
========================

The one-lane placement (r02) was taken through the clock tree, global and detailed routing, an ECO round, fill, GDS and the timing views, in 4 minutes 17 seconds at four threads from synthesis on. The flow is repeatable: the same inputs gave a byte-identical DEF.

The clock tree was built from the middle of the north edge with a skew bound of 30 ps. The mean insertion delay was 257 to 260 ps at SS whether a register sits behind no gate, one gate or two, and the macro clock pins, left on the register tree, arrive 13 ps after the registers' mean. The median distance from a clock gate to the middle of its flip-flops is 2.5 um.

.. code-block:: text

   clock pins               corner   count   min ps  mean ps   max ps  skew ps
   free clock               slow        92    248.5    258.2    272.8     24.3
   behind one gate          slow     11322    239.8    257.0    272.5     32.8
   behind two gates         slow     13030    240.4    259.3    274.7     34.2
   macro clock pins         slow        12    267.6    271.6    275.0      7.4
   all registers            slow     24444    239.8    258.3    274.7     34.9

Global routing ended with no overflow (16.3% usage, 119% at its tightest spot beside the TVC macros), and detailed routing with no violation. The look-ahead of r01 had shown congestion where the configuration unit feeds the lanes, so moving the lane's matrix row multiplexer next to the configuration registers was considered; the congestion map of the routed one-lane design showed its hot area in the dispatcher instead, so the RTL was left as it is.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at SS / FF
   * - detailed placement (ideal clock)
     - +9.2 ps
     - not timed
   * - after the clock tree and repair
     - +23.4 ps
     - +20.1 / +6.1 ps
   * - after the ECO on the routed database
     - +23.4 ps
     - +23.8 / +9.2 ps

The ECO padded hold to 8 ps rather than the 5 ps of the earlier stages. 10,469 hold buffers were inserted, about 10% of the cells, three quarters of them on scan hops, because the chains are stitched before the tree exists. Reordering the chains by clock leaf after the tree would remove most of them and is not done.
