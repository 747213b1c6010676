r30: closure of both grades for release 2.0
===========================================

Four closure runs per grade, each from synthesis to the final layout with ``make final kinds check-power``, each grade with its own settings. c1 took the first RTL round with the output ring (commit c4b83b5), the clock gates of x3 and below, the macro gates moved up the tree and the tree stage's hold repair of missed ends (commit 0aa303d). c2 added the second RTL round of rings (commit 7051f70) and the input-port gates moved up the tree (commit c550f52). c3 added the spare flip-flops behind gates and, in grade ``tsu_1250``, the return of SLVT cells with slack to LVT (commit 5f1e03c). c4 took the ring reads as AND-OR selects (commit 70dcc3d), which the equivalence of the netlists with the RTL needed. c4 was meant as the closure of release 2.0, but its gated spare flip-flops fail the sign-off's equivalence check (r31); the closure of release 2.0 is c7 of r32, with the spare flip-flops on the free clock. Power is the own check's (routed netlist, extracted wires, TT, stereo window, zero delay); timing is the router's, at SS for setup and FF for hold.

.. list-table:: Closure runs against release 1.2
   :header-rows: 1

   * - run
     - grade
     - stereo (mW)
     - mono (mW)
     - idle (mW)
     - setup
     - hold
     - hold buffers
     - SLVT
   * - release 1.2 (r20, r21)
     - ``tsu``
     - 51.64
     - 28.04
     - 2.16
     - +19.9 ps
     - +8.1 ps
     - 3,726
     - 0.0%
   * - c1
     - ``tsu``
     - 46.82
     - 25.76
     - 2.31
     - +10.2 ps
     - +8.1 ps
     - 1,677
     - 0.0%
   * - c2
     - ``tsu``
     - 45.72
     - 24.88
     - 2.00
     - +5.9 ps
     - +8.1 ps
     - 2,286
     - 0.0%
   * - c3
     - ``tsu``
     - 45.16
     - 24.29
     - 1.64
     - +22.3 ps
     - +8.1 ps
     - 1,631
     - 0.0%
   * - c4
     - ``tsu``
     - 44.68
     - 24.04
     - 1.42
     - +26.5 ps
     - +8.2 ps
     - 1,550
     - 0.0%
   * - release 1.2 (r20, r21)
     - ``tsu_1250``
     - 59.39
     - 32.29
     - 2.46
     - +9.5 ps
     - +8.2 ps
     - 3,770
     - 9.87%
   * - c1
     - ``tsu_1250``
     - 54.80
     - 29.81
     - 2.61
     - +12.4 ps
     - +8.1 ps
     - 1,489
     - 9.2%
   * - c2
     - ``tsu_1250``
     - 53.44
     - 29.42
     - 2.72
     - +8.7 ps
     - +3.4 ps
     - 1,698
     - 9.8%
   * - c3
     - ``tsu_1250``
     - 52.43
     - 28.39
     - 2.01
     - +6.3 ps
     - +8.1 ps
     - 2,251
     - 5.3%
   * - c4
     - ``tsu_1250``
     - 51.49
     - 27.88
     - 1.78
     - +13.7 ps
     - +7.9 ps
     - 1,683
     - 5.8%

c1 met neither stereo target (46.82 against 46.5, 54.80 against 53.4) and raised idle above release 1.2's in both grades. Its idle breakdown put 1.35 and 1.40 mW in always-on clock buffers, 0.25 and 0.21 mW in hold buffers that switch with the input ports' data, and the spare flip-flops' clock pins in every mode, which led to the input-port gates of c2 and the spare flip-flops of c3. c2 met grade ``tsu``'s stereo target and missed grade ``tsu_1250``'s by 0.04 mW, with its idle at 2.72 mW; the SLVT return priced 0.21 mW on c2's layout before it went into c3. c3 met every power target of both grades by the power check. Its synthesized netlist, however, was not proved equivalent to the RTL: the rings read their entries by pointer index, and pointer values past the last entry left the reference's read undefined, so the proof found no relation between the registers (CI of commit b312cd0 ended there). With the reads written as AND-OR selects, the synthesized netlist of c4 was proved equivalent in 56 s and its final netlist of grade ``tsu`` in 52 s. c4 meets every power target: stereo at 86.5% and 86.7% of release 1.2's, mono at 53.81% and 54.14% of stereo and idle at 3.19% and 3.46%, each also below release 1.2's figure in mW.

The kind "gate enable from valid" keeps positive setup slack at every stage of c4 in the router's timer: +117.1, +42.1 and +52.7 ps at placement, tree and final layout in grade ``tsu``, and +89.5, +33.6 and +21.5 ps in grade ``tsu_1250``. The flow's clock report gives a largest register clock slew of 48.4 ps (``tsu``) and 39.6 ps (``tsu_1250``) at SS, and the spread of all register clock pins is 44.9 and 45.2 ps at SS, above the tree's aim of 30 ps. In grade ``tsu_1250`` the ECO returned 6,113 SLVT cells to LVT. Starting utilization is 62.89% with the spares in both grades. The abstract equals release 1.0's (sha256 0106376f...), and the final DEFs of c4 are in ``flow/tsu_layout.sha256`` and ``flow/tsu_1250_layout.sha256``.

The sign-off's power check, run alone on the c4 layouts under each grade's configuration with the locked limits, gave ``power_mw`` 74.02 and 84.43 mW with 32.62 and 36.57 mW of macros, so ``cell_power_mw`` is 41.40 mW (``tsu``, 86.5% of release 1.2's 47.84 mW) and 47.86 mW (``tsu_1250``, 86.7% of 55.19 mW).

A sign-off of c3's layout of grade ``tsu`` (``make signoff``, not under the release bars) was stopped once c3 was replaced. Before that it passed lock, size, placement, structure, design, grid, bench, coverage, crossings, LVS, electrical, parasitics, corners, slack (36 of 36 items), power, macros, IR drop, routing and the gate-level bench (24 of 24 runs); its power table gives 41.92 mW of standard-cell power against release 1.2's 47.84 mW. Its equivalence, RTL comparison, DRC, clocks, goals, faults and record checks did not finish.

In c2 of grade ``tsu_1250`` the ECO's hold repair inserted 237 buffers at 205 ends and the routed result still read +3.4 ps at FF, under the ECO's margin of 8 ps. c3's layouts differ throughout and read +8.1 ps.

What was not checked here
-------------------------

The sign-off's timer, clock bounds, power (``cell_power_mw``), IR drop and the function checks on the new netlists were not part of these runs; the sign-off records them. The power-kinds breakdown was run on release 1.2 and the fold, not on the closure layouts. One layout of each grade decided each step, so the spread between layouts that differ in no function (about 0.5 mW in stereo, see r28) lies inside each step's figure.
