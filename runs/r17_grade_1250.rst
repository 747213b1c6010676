r17: speed grade 1250 closed on the first closure run
=====================================================

The closure run follows the plan of the first look (r16): the 1.11 GHz grade's netlist and settings, with RVT, LVT and SLVT in the layout and both timing corners, the SLVT LEF and GDS, and SLVT fill and decap cells. Every setting of the grade stands in ``flow/tsu_1250.mk``, and ``make final views GRADE=tsu_1250`` builds it into ``build/tsu_1250``. The run was first made with the same settings given on make's command line (variant d of r16, carried on to the final layout), and then from the committed grade setting, which gave the same final DEF byte for byte (sha256 04ebf37b...).

.. list-table:: Router's timer, by stage
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - cell area (um2)
     - SLVT
     - hold buffers
   * - floorplan
     - not timed
     - not timed
     - 155,096
     - 23,008
     - 0%
     - 0
   * - placement
     - +12.9
     - not timed
     - 163,272
     - 26,447
     - 6.9%
     - 0
   * - tree
     - -6.0
     - +7.6
     - 169,658
     - 27,355
     - 6.9%
     - 4,028
   * - global route
     - +8.7
     - +0.5
     - 169,920
     - 27,406
     - not counted
     - not counted
   * - detailed route
     - +8.6
     - +2.5
     - 169,920
     - 27,406
     - not counted
     - not counted
   * - ECO
     - +8.6
     - +8.2
     - 169,937
     - 27,407
     - not counted
     - not counted
   * - final
     - +8.5
     - +6.7
     - 169,937
     - 27,407
     - 9.7%
     - 4,451

The tree's miss of 6.0 ps is the reset pin's path into its synchronizer, which grows with the tree's latency, and the repair on the global routes mends it (+44 ps in the final layout). Hold buffers are counted by instance name; r15's final layout holds 3,190 by the same count, so the grade adds 1,261, mostly at the tree stage, where the faster SLVT and LVT logic left more short paths at FF. The starting utilization is 62.25%, the same netlist as the 1.11 GHz grade, and the standard cells grow by 19% to the final layout, as they did in r15 (27,344 um2).

.. list-table:: Final layout by kind of path (``make kinds``), ps
   :header-rows: 1

   * - kind
     - setup at SS
     - hold at FF
   * - projection
     - +8.5
     - +8.4
   * - transform dot product
     - +10.3
     - +9.2
   * - plane dot product
     - +10.8
     - +8.5
   * - dispatch, ingress and the rest
     - +11.3
     - +8.4
   * - reciprocal
     - +12.6
     - +8.7
   * - edges and setup
     - +12.8
     - +9.0
   * - gate enables from valid
     - +17.9
     - +34.5
   * - gate enables from the east readies
     - +102.1
     - +12.2
   * - plane read (macro to read register)
     - +457.1
     - +162.7
   * - 512-bit plane bus to the east edge
     - +119.6
     - +30.2
   * - east inputs
     - +36.8
     - +6.2
   * - west inputs and outputs
     - +113.1, +117.7
     - +30.0, +64.8
   * - reset pin into its synchronizer
     - +44.0
     - +8.7

The tree has a mean insertion delay of 301 ps at SS over the 38,406 register clock pins, with 38 ps of skew, against 327 ps and 27 ps in r15's final layout (the flow's clock report in both). SLVT stands on 16,474 of 169,937 cells (9.69%, own check), 296 of them flip-flops.

Sign-off
--------

The sign-off command judged the layout twice. The first run used a scratch configuration with the grade's limits and constraints on the command-line build (variant d, the same GDS and DEF as the committed build) and ran every check: 28 passed, among them rtl (7 of 7 in 4,353 s), mutants, coverage, DRC and LVS, and only the record check failed, because the scratch configuration had no rows in ``runs/signoff.csv``. The second run used ``signoff/tsu_1250.toml`` on the committed build with ``--record``, which wrote the grade's rows, and left out the checks that read only the RTL and netlist or the GDS (coverage, mutants, rtl, DRC, LVS), since the first run had passed them on the same files. Its last line:

::

   SIGNOFF PARTIAL tsu_1250 (not signed off): 25 passed; not applicable: frozen, antenna, levels, record; not run: coverage, mutants, rtl, drc, lvs

.. list-table:: Both timers on the final layout
   :header-rows: 1

   * - figure
     - sign-off's timer
     - router's timer
   * - setup at SS, func
     - +15.3 ps
     - +8.5 ps
   * - hold at FF
     - +7.6 ps
     - +6.7 ps

The router's timer reads 6.8 ps less setup than the sign-off's, as in the 1.11 GHz grade, because it times the full adders' arcs from CON. Both give slack of at least 0, so the grade is closed and the three-attempt rule was not needed. Other sign-off figures: static IR drop 1.32% on VDD and 1.14% on VSS, port register skew 10.9 ps at SS around a mean clock arrival of 304 ps, largest clock slew 30.3 ps at TT, power of the sign-off's workload at TT 91.2 mW (with its own macro figures), wirelength 0.977 m. The three faults that need no release bars were caught on this grade's build (lane gate open, plane read late, plane write first).

The own checks passed under the release bars with ``GRADE=tsu_1250``: gated flip-flops 99.72%, SLVT share 9.69%, four-state reset, power (idle 3.60% and mono 53.69% of 58.86 mW stereo), scan shift through 16 chains and the routed reports. The views were built and read back, and the abstract equals that of release 1.0 (sha256 0106376f...).

Not run here: the release bars of the sign-off, which the release run gives.
