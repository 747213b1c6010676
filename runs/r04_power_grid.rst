r04: power grid
===============

The supply grid of ``tsu`` has M1 and M2 rails, M5 and M6 straps at 5.4 um pitch, and an M8 and M9 mesh whose M9 straps are the block's supply pins. M8 runs horizontally like M6, so it reaches the M5 straps through stacked vias that land on M6 and M7. The grid of the first routed layout (r03) failed two items of the first whole sign-off (r05):

.. code-block:: text

   fail drop/VDD: 3.2321 % (at most 3), 22.6 mV at clkbuf_leaf_1_g_lane_0__u_lane_u_planes_u_second__0179_ (85.914, 169.83)
   fail drop/VSS: 3.3673 % (at most 3), 23.6 mV at clkbuf_leaf_3_g_lane_0__u_lane_u_planes_u_second__0179_ (92.988, 166.32)
   fail rule/M6.W.2: 134 of 'Max. vertical width of M6 : 640nm' at (13.26, 133.80) in tsu, (18.66, 133.80) in tsu, ...

Cause
-----

The drop was a broad field over the whole core rather than a local hot spot. It rose towards the north edge between x = 70 and 110 um, where the TVC macros (3.2 mW each in the workload) and the clock leaves of the planes unit sit. The M8 straps were 1.2 um wide at 21.6 um pitch a net, and the topmost VDD strap lay at y = 157.8 um, 21 um below the top of the core, so the north band was fed down the M9 straps and back up through M5 and M6.

To find which layers carried the drop, the sign-off's own solver was run again on the r03 database with its currents and feed points, with one group of layers at a thousandth of its resistance at a time:

.. list-table:: VDD drop of r03 with one group of layers made ideal
   :header-rows: 1

   * - layers made ideal
     - VDD drop (mV)
   * - none
     - 22.6
   * - M1, V1, M2 (rails)
     - 17.8
   * - M3, M4, V2 to V4 (rail stacks)
     - 19.8
   * - M5, V5, M6 (straps)
     - 5.8
   * - M7, V5 to V7 (M5 to M8 stacks)
     - 21.5
   * - M8
     - 17.2
   * - M9, V8
     - 13.2

Most of the drop lay in the M5 and M6 straps, which spread the current over the 21.6 um between M8 straps, and the next largest share in M9, which the sign-off takes at 0.4 ohm a square. The stacks and the rails carried little.

The marker came from the same stacks. Their via arrays filled the whole 1.2 um crossing with 15 cut rows at 0.078 um pitch, so each left an M6 landing 1.146 um tall.

Fix
---

The M8 straps now run at 10.8 um pitch a net, 1.6 um wide with 1.2 um between the VSS and VDD strap of a pair (M8.S.8 asks 1.0 um beside long edges). Both straps of a pair must lie whole in the 4.7 um gap between M6 straps, because the grid builder drops a stack whose crossing overlaps the other net's M6, and the offset of 2.0 um places them there. The topmost VDD strap is now at y = 168.96 um. The M9 straps are 2.0 um wide, the deck's maximum (M9.W.5), at unchanged centres and pitch, so every bump lands on the same strap as before. The stacks between M5 and M8 are held to four cut rows, which makes their M6 and M7 landings 0.288 um tall. Rails, M5 and M6 straps and the macro grid are unchanged.

There are now about twice as many stacks (1,155 against 595), but each landing is a quarter as tall, so the stacks block half the M6 and M7 length they did. Candidates were compared with the same solver on the r03 database, with the grid rebuilt in place and the single feed point of each bump that r05 used:

.. list-table:: Drop of candidate grids on the r03 placement (single feed point)
   :header-rows: 1

   * - M8 pitch and width (um)
     - M9 width (um)
     - stack rows
     - VDD (mV)
     - VSS (mV)
   * - 21.6, 1.2 (r03)
     - 1.6
     - 15
     - 22.6
     - 23.6
   * - 21.6, 1.6
     - 2.0
     - 8
     - 21.4
     - 21.3
   * - 10.8, 1.2
     - 1.6
     - 8
     - 15.1
     - 15.0
   * - 10.8, 1.6
     - 1.6
     - 8
     - 14.3
     - 13.7
   * - 10.8, 1.6
     - 2.0
     - 8
     - 9.1
     - 12.5
   * - 10.8, 1.6 (chosen)
     - 2.0
     - 4
     - 10.1
     - 13.3

Part of the gain from wider M9 comes from the feed itself, since the solver holds a square of the strap's width at each point. With the bump array moved 2.7 um south, or 2.7 or 5.4 um north, the eight-row grid read 8.7 to 11.9 mV, so the result does not hang on where the bumps fall between M8 straps. Four rows cost about 1 mV against eight but gave back the M6 routing resource, and the flow's setup slack was 2.4 ps better with them.

Results
-------

Both grids were built from the same netlist and settings in one tree. The sign-off ran ``ir``, ``drc`` and ``grid`` on the new layout, with feed points generated from its own DEF. Meanwhile the feed model changed from one point a bump to points every 4 um along the straps under a 16 um pad. The sign-off's drop below is for the pad model. The other drop figures come from the sign-off's solver run by hand with the workload currents of each layout.

.. list-table::
   :header-rows: 1

   * - figure
     - r03 grid
     - r04 grid
   * - static drop VDD, 16 um pads
     - 2.58% (18.1 mV)
     - 1.18% (8.26 mV), sign-off
   * - static drop VSS, 16 um pads
     - 1.51% (10.5 mV)
     - 1.01% (7.04 mV), sign-off
   * - static drop VDD, single point
     - 3.23% (22.6 mV), sign-off
     - 1.42% (9.93 mV)
   * - static drop VSS, single point
     - 3.37% (23.6 mV), sign-off
     - 1.88% (13.2 mV)
   * - M6.W.2 markers in the 73 sampled windows
     - 134
     - 0
   * - tallest M6 landing of the grid
     - 1.146 um
     - 0.288 um
   * - global route overflow
     - 0
     - 0
   * - M6 and M7 routing resource
     - 781,515 and 935,878
     - 786,196 and 935,948
   * - router violations
     - 0
     - 0
   * - setup WNS at SS
     - +23.4 ps
     - +20.9 ps
   * - hold WNS at SS and FF
     - +23.8 and +9.2 ps
     - +26.2 and +8.9 ps
   * - placed cells
     - 105,376
     - 104,874

The worst VDD point is now the TVC macro ``u_screen`` and the worst VSS point a clock gate of the planes unit, both at the north edge:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 700 s
   drop/VDD: 1.1804 % (at most 3), 8.26 mV at g_lane[0].u_lane.u_tvc.u_screen.u_macro (108.292, 160.704)
   drop/VSS: 1.0061 % (at most 3), 7.04 mV at g_lane[0].u_lane.u_planes.u_second.u_gate_3.u_icg (95.256, 162)
   PASS  drc          3 of 3 items passed, 973 s

Not checked
-----------

The DRC deck ran on 73 of the die's 361 windows. The landing height was therefore also read from every via of the grid in the final DEF, where no M6 shape of a grid via is taller than 0.288 um. The rule V7.M8.AUX.2, which stock blocks break too and the sign-off does not judge, fell from 1,744 to 959 markers. The whole sign-off was not run on this layout, so timing, routing, LVS and power were judged only by the flow's own reports. Setup at SS is 2.5 ps lower than with the r03 grid while the routing resource on M6 and M7 is not lower, so the difference is taken as a change of routes. The ground bumps of the top row (y = 180.72 um) land on no strap, because the M9 straps end 2.2 um below the die edge. Current density is not judged.
