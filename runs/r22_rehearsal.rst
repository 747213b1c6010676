r22: rehearsal of a metal-only ECO on both grades
=================================================

Both grades now carry 55 spare clusters, and a later fix is made on the released layout with these cells alone. The ECO stage (``make eco-rehearsal GRADE=...``, commit bc573b0) copies the grade's routed base to ``build/eco/GRADE``, runs the fix script in the router, and routes again only the nets whose pins changed. It stops if any cell is added, removed, moved, resized or turned, and it leaves fill in place. It writes the DEF, the netlist without fill and taps, the SPEF and the GDS, with a report of the edit in ``build/eco/GRADE/reports/metal_eco.txt``. Detailed routing cures antennas with metal bridges only, since the router's other cure adds cells.

The rehearsal fix puts one spare buffer into a two-pin signal net beside its cluster, with at least 150 ps of setup and 30 ps of hold slack at the load and on no clock, scan enable or reset tree. It takes the buffer's input off the cluster's tie net and clears its don't-touch. The script chooses the net with the shortest detour through a free buffer. Both bases are the final layouts of runs r20 and r21 on the spare-cell base, whose final DEFs match the committed layout sums of commit 618e771.

.. list-table:: The nets and spares taken
   :header-rows: 1

   * - grade
     - net
     - driver and load
     - spare
   * - tsu
     - ``_05678_``
     - ``g_lane[1].u_lane._05676_/Y`` to ``rebuffer7778/A``
     - ``spare_45_buf``
   * - tsu_1250
     - ``_06300_``
     - ``g_lane[0].u_lane._05501_/Y`` to ``rebuffer9367/A``
     - ``spare_44_buf``

In each grade three nets were routed again: the buffered net, the new net from the spare to the load (``spare_NN_buf_y``) and the cluster's tie net, which lost the buffer's input. Detailed routing left no violation and check_wiring no fault on the first round, so the stage never had to route again after DRT-1231.

.. list-table:: Router's timer, before and after the edit (ps)
   :header-rows: 1

   * - figure
     - tsu before
     - tsu after
     - tsu_1250 before
     - tsu_1250 after
   * - setup at SS
     - +19.9
     - +19.9
     - +9.5
     - +9.5
   * - hold at SS
     - +23.5
     - +23.5
     - +21.9
     - +21.9
   * - setup at FF
     - +225.5
     - +225.5
     - +178.4
     - +178.4
   * - hold at FF
     - +8.1
     - +8.1
     - +8.2
     - +8.2
   * - setup at the buffered load
     - +487.3
     - +467.4
     - +261.8
     - +268.9
   * - hold at the buffered load
     - +77.7
     - +86.9
     - +118.5
     - +122.3

The slack before the edit equals that of the base's own final report for each grade. On grade tsu_1250 the load's setup slack rose by 7.1 ps, for a reason that was not examined.

The sign-off command ran only its frozen and routing checks on each grade (``signoff run eco/GRADE.toml --only frozen,routing -j 2``), against the base's final DEF:

::

   PASS  frozen       8 of 8 items passed, 307 s
   PASS  routing      6 of 6 items passed, 1316 s
   SIGNOFF PARTIAL tsu (not signed off): 2 passed; not run: lock, design, bench, ...

   PASS  frozen       8 of 8 items passed, 308 s
   PASS  routing      6 of 6 items passed, 1299 s
   SIGNOFF PARTIAL tsu_1250 (not signed off): 2 passed; not run: lock, design, bench, ...

.. list-table:: Frozen figures
   :header-rows: 1

   * - figure
     - tsu
     - tsu_1250
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 3
     - 3
   * - base layers, pins, pin order, outline
     - unchanged
     - unchanged
   * - V7, M8, V8 and M9
     - unchanged
     - unchanged

The frozen check holds the layers that it lists unchanged, so ``layers`` names those above the routing, V7 to M9, which carry only the supply straps. A first try on a scratch base listed M1 to M7, the layers that a fix may change, and the check then failed on every rerouted via. The ECO stage took 43 s on grade tsu and 47 s on grade tsu_1250, and the GDS merge 67 s and 94 s. Each quick sign-off took 22 minutes at two jobs, almost all of it in the routing check, and the two ran side by side, at about 15 GB each when sampled once.

Not yet run: timing, logic (equiv, rtl and the rest), DRC, LVS and the other checks of the full sign-off on the rehearsal's layouts. Those runs are left until memory is free of the release runs.
