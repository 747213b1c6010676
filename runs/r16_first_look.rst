r16: first look at 800 ps
=========================

Speed grade 1250 runs the RTL of release 1.0.1 at 800 ps in the outline and pins of release 1.0. Before any closure setting was chosen, the flow of the 1.11 GHz grade was run at 800 ps (the grade's constraints) from four netlists and library sets, to the placement and, for the last, through the clock tree. Nothing else was changed. The per-kind tables come from ``flow/report_kinds.tcl`` on each stage's database, with the placement estimate before routing and the extracted wires after it.

.. list-table:: Variants
   :header-rows: 1

   * - variant
     - synthesis
     - layout libraries
     - result
   * - a
     - netlist of r15 (mapped at 901 ps, RVT and LVT)
     - RVT and LVT (SLVT Liberty read, SLVT LEF missing, so no SLVT cell could be placed)
     - placement +7.7 ps, tree -21.0 ps, global route -12.1 ps
   * - b
     - mapped at 800 ps, RVT and LVT
     - not reached
     - the floorplan stage stops: 30,836 um2 of cells and macros, 63.33% of the fixed core
   * - c
     - mapped at 800 ps, RVT, LVT and SLVT
     - not reached
     - the floorplan stage stops: the SLVT LEF was not read
   * - d
     - netlist of r15
     - RVT, LVT and SLVT, with the SLVT LEF
     - placement +12.9 ps, tree -6.0 ps, global route +8.7 ps

Synthesis at 800 ps grows the standard cells by 525 um2 (1.8%) over the 901 ps mapping, which is more than the 1.6% that the fixed core allows above r15's 62.25%. The grade therefore keeps the 1.11 GHz grade's synthesis, and variant d is the first look proper. It starts at 62.25% (23,008 um2 of standard cells, 7,303 um2 of macros).

Where the time goes
-------------------

Setup at SS by kind, variant d, against r15's final layout at 901 ps:

.. list-table::
   :header-rows: 1

   * - kind
     - placement (ps)
     - tree (ps)
     - r15 final at 901 ps (ps)
   * - plane dot product (``u_planes``)
     - +12.9
     - +3.2
     - +23.3
   * - projection (``u_project``)
     - +13.3
     - +5.0
     - +21.8
   * - reciprocal (``u_recip``)
     - +13.5
     - +3.1
     - +18.1
   * - transform dot product (``u_xform``)
     - +13.5
     - +11.0
     - +21.8
   * - edges and setup (``u_setup``)
     - +18.5
     - +10.9
     - +37.3
   * - dispatch, ingress and the rest
     - +22.1
     - +3.3
     - +14.2
   * - plane cache write side
     - +57.1
     - +4.6
     - +68.5
   * - gate enables from valid
     - +85.1
     - +25.9
     - +31.6
   * - gate enables from the east readies
     - +219.8
     - +80.0
     - +62.0
   * - plane read (macro to read register)
     - +482.6
     - +448.0
     - +560.1
   * - 512-bit plane bus to the east edge
     - +146.1
     - +105.4
     - +166.9
   * - other east outputs (``tri_data``)
     - +108.1
     - +56.3
     - +102.0
   * - east inputs
     - +34.2
     - +31.7
     - +33.4
   * - west inputs and outputs
     - +261.3, +126.3
     - +164.1, +107.0
     - +195.9, +167.9
   * - reset pin into its synchronizer
     - +301.0
     - -3.7
     - +50.0

The multipliers' partial-product registers of every lane unit are the tightest group at each stage, within 10 ps of each other, and no single unit stands out. The clock gates' enables lose about 60 ps to the tree, as expected, because each gate is clocked ahead of its registers, but they keep over 25 ps from valid and 80 ps from the rasterizer's and binner's readies. The plane read leaves more than half the cycle: at 800 ps the macro's 218 ps clock to output with its 10% derate takes under a third of it. The 512-bit bus to the east edge starts from the response register and keeps over 100 ps, so the route around the keep-out costs nothing that matters. The reset pin's path grows with the tree's latency and is repaired at global route (+44 ps in the final layout of r17).

The tree of variant d has a mean insertion delay of 314 ps at SS and 30 ps of skew over all 38,406 register clock pins, with the gated branches balanced against the free ones as in the 1.11 GHz grade.

Hold at FF after the tree is +7.6 ps worst, with 4,028 hold buffers (counted by instance name; r15's final layout holds 3,190 by the same count). SLVT at placement is on 6.9% of cells.

Plan
----

The first look asks for no unit-specific measure. Threshold-voltage swaps by the repair steps, on the 1.11 GHz netlist, give the multipliers their 90 ps, and the SLVT share stays far below its limit of 32%. The plan for the closure run is therefore the 1.11 GHz grade's settings with these changes only:

* layout and both timing corners read RVT, LVT and SLVT, with the SLVT LEF and GDS, and the SLVT fill and decap cells (the filler needs them beside SLVT cells)
* flip-flops and clock gates keep the threshold voltage that synthesis gave them, and the repair steps may swap them like any cell
* the clock tree keeps its LVT buffers and settings, because the lane units lose only 2 to 10 ps to it and the repair on the global routes gives that back (+8.7 ps in variant d), while SLVT buffers would shorten the hold margin at FF
* no useful skew: the port paths have room for it, but no register group needs it
* hold and ECO margins as in the 1.11 GHz grade, so that the flat-timing allowance at the chip stays the same

If the tree or the routes take more than the repair can give back, the next measure is the tree's skew limit and then useful skew on the multipliers' partial-product registers, whose inputs come from registers with slack.

Not run here: variants a to c beyond the stages given, and any sign-off check.
