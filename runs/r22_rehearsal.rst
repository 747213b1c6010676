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

Full sign-off of the rehearsal
------------------------------

The rehearsal's layouts were then judged by the frozen, timing, routing, logic, DRC and LVS checks in one run for each grade, with its own output folder:

::

   signoff run eco/GRADE.toml --only frozen,timing,routing,logic,drc,lvs -j 3 --out build/signoff/eco_full_GRADE

Grade tsu passed every check that the run asked for:

::

   PASS  frozen       8 of 8 items passed, 388 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  lvs          7 of 7 items passed, 549 s
   PASS  slack        36 of 36 items passed, 1102 s
   PASS  routing      6 of 6 items passed, 1596 s
   PASS  drc          3 of 3 items passed, 3108 s
   PASS  rtl          7 of 7 items passed, 4067 s
   SIGNOFF PARTIAL tsu (not signed off): 17 passed; not run: lock, design, bench, coverage, mutants, gatesim, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

Grade tsu_1250 passed the same 17 checks:

::

   PASS  frozen       8 of 8 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  lvs          7 of 7 items passed, 549 s
   PASS  slack        36 of 36 items passed, 1042 s
   PASS  routing      6 of 6 items passed, 1599 s
   PASS  drc          3 of 3 items passed, 3248 s
   PASS  rtl          7 of 7 items passed, 3807 s
   SIGNOFF PARTIAL tsu_1250 (not signed off): 17 passed; not run: lock, design, bench, coverage, mutants, gatesim, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off's timer on the rehearsal's layouts
   :header-rows: 1

   * - figure
     - tsu
     - tsu_1250
   * - setup at SS, func
     - +27.8 ps
     - +15.9 ps
   * - hold at FF
     - +4.2 ps
     - +4.0 ps
   * - setup at SS, shift
     - +5.09 ns
     - +5.09 ns

The slack equals that of the base in the sign-off's timer (release runs r23 and r24), since the buffered net had hundreds of picoseconds to spare and only the three changed nets were routed again. The logic checks proved the patched netlist equal to the base's synthesized netlist (equiv) and to the RTL (rtl, with 3,397 and 3,395 of 117,426 compare points left to the random runs), with the spare buffer taken as a buffer.

The full runs shared the machine with the release runs. The first two tries on grade tsu were stopped by their own guard when available memory fell under 5 GB during r23's heaviest checks, and the first try on grade tsu_1250 was ended by the kernel's out-of-memory killer during r24's, which took the rehearsal's process as its score was set to make it go first. Each was run again from the start once the release run had passed those checks, and only the complete runs are given here. The complete runs took 4,070 s (tsu) and 3,835 s (tsu_1250) at three jobs.

Not run here: the function, layout (placement, grid, power, IR drop), project checks and the lock, which a later fix's whole run adds; the rehearsal is not a release.

The rehearsal was retired with release 1.3. Its script (``eco/rehearsal.tcl``), its configurations
(``eco/tsu.toml`` and ``eco/tsu_1250.toml``, names that the view drop change now takes) and the
``make eco-rehearsal`` target stand at commit 6e60769.
