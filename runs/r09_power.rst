r09 and r10: mono power, and the view slot's adders
===================================================

Power on the routed layout of r08, from the stereo, mono and idle bench runs on its netlist with extracted wires, gave mono 55.26% and idle 3.83% of stereo standard-cell power, both within their targets (60% and 15%). The breakdown by unit measured what mono spends beyond half of stereo, which is what lifts the ratio above 50%:

.. list-table::
   :header-rows: 1

   * - unit
     - r08 (mW)
     - r09 (mW)
   * - plane cache
     - 0.582
     - 0.432
   * - dispatcher
     - 0.481
     - 0.440
   * - ingress
     - 0.466
     - 0.346
   * - clock root above every gate
     - 0.308
     - 0.282
   * - descriptor output
     - 0.111
     - 0.055
   * - top-level glue
     - 0.105
     - 0.092
   * - position buffer
     - 0.072
     - 0.046
   * - both lanes
     - 0.589
     - 0.017
   * - total
     - 2.728
     - 1.717

Lane 1 idles at 0.05 mW in mono, so the lane gates work. The largest single item was the plane write queue's head select: the 512 macro data pins swung to a stale queue entry and back for every write, in mono as much as in stereo (0.34 mW). The dispatcher clocked all 256 TVC valid bits on every position write, the position buffer its written bits on every write, and the ingress its wait rows on every push of the other queue. Commit 9ede8ca holds the select on the last written slot while the queue is empty and opens those gates only when their registers change. The lanes' 0.589 mW in r08 is the two lanes' clock trees differing by 0.78 mW, not a fault of the RTL.

.. list-table::
   :header-rows: 1

   * - layout
     - stereo (mW)
     - mono (mW)
     - idle (mW)
     - mono
     - idle
   * - placed, r08 RTL
     - 41.637
     - 22.509
     - 0.445
     - 54.06%
     - 1.07%
   * - placed, r09 RTL
     - 41.696
     - 22.226
     - 0.463
     - 53.30%
     - 1.11%
   * - routed, r08
     - 51.928
     - 28.693
     - 1.986
     - 55.26%
     - 3.83%
   * - routed, r09
     - 53.031
     - 28.234
     - 1.658
     - 53.24%
     - 3.13%

The placed rows compare the RTL alone, with no clock tree: the changes took 0.76 points off mono. Between the routed rows the lane clock trees also moved by about 1 mW, as much as the RTL's effect. r09 closed at +17.4 ps setup at SS and +8.1 ps hold at FF, with 99.72% of the flip-flops gated.

r10: the view slot's adders
---------------------------

Synthesis of r09's RTL gave 154,967 cells, 2,259 more than the first two-lane synthesis. Each lane had grown by 666 cells since the view slot was computed by dividing an int: synthesis kept an adder for the signed division at each of the slot's nine uses. Commit d4a68e5 finds the slot by comparing the view with the numbers of the lane's views, which gives 57,399 cells a lane and 153,251 in all. The bench, the one- and three-lane runs and the lane unit benches pass.

r10 is the layout of that commit: core 274.91 x 177.12 um at 62%, 160,499 placed cells at +20.9 ps, and after the ECO 166,873 cells, setup +4.6 ps at SS (the dispatcher's TVC lookup from the ingress's head packet to a way register), hold +8.2 ps at FF, no overflow and no router violations. The final netlist is equivalent to the RTL (no assumption on X, 66 s). Power of r10: stereo 51.03 mW, mono 27.39 mW (53.67%) and idle 1.48 mW (2.89%).

The first whole sign-off of a two-lane layout (r07, commit 24d0d94) took 2 hours at two jobs, with at most 25 GB in its own processes. No check timed out. Its gate-level, RTL-pairing, power and IR checks failed on the netlists of commit d715e4e, whose view-slot division was rewritten twice afterwards (269d9f2 and d4a68e5): every failing bench run miscomputes a view that sits in a lane's second slot (views 2 and 3), while the RTL bench of the later commits passes, and so do the gate-level bench runs of r10's netlist that the power check makes. The cause in d715e4e's netlist was not traced further. Its record check failed because the committed figures were the one-lane layout's. Its timing read +19.6 ps setup at SS and +7.3 ps hold at FF, against the flow's +5.8 and +8.0 ps.
