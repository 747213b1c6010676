r37 and r38: release 2.1
========================

Release 2.1 is commit c3df2bd, with the layouts of r36. Each grade was released from its own clean checkout of that commit, in a folder with the locked limits beside it, on an empty build folder, with a bare environment (``env -i`` with PATH, and an empty HOME), by ``make release GRADE=...``. Peak memory is the machine's used memory, sampled every 30 s from the start.

First try at commit 2a73573
---------------------------

The first release run of grade ``tsu`` was made at commit 2a73573. Its crossings check failed on one item:

::

   FAIL  crossings    4 of 5 items passed, 446 s
           fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_rst_sync.meta (clk)

The reset pin's crossing entry named mode ``func`` only. With ``scan_en`` held at 1 in mode ``shift``, the crossing search took the scan flip-flops' scan inputs in that mode, and the path from ``rst_n`` into the synchronizer's first stage did not appear. With the enable free it does. Commit c3df2bd names both modes in the entry, and the crossings check alone then passed on both grades' r36 layouts (5 of 5 items). The first run had passed every other check that it finished (lock, size, placement, structure, design, grid, bench, coverage, equiv, lvs, macros, electrical, parasitics, corners, slack, power, ir, routing, gatesim, exceptions, constrained, clocks, sdc, drc, mutants). It was stopped in its rtl check, before faults and record, so that the run at c3df2bd would not share the machine's memory with it.

r37: grade tsu
--------------

``make release`` rebuilt synthesis to GDS and the views, with a final DEF equal byte for byte to that of r36 (sha256 8b076135..., the sum in ``flow/tsu_layout.sha256``) and an abstract equal to release 1.0's (0106376f...). The sign-off command ran every check under its release bars at six jobs. The run took 7,670 s in all, exited 0, and peaked at 42.4 GB, with the first 35 minutes of r38 beside its last 20. Its last lines:

::

   PASS  rtl          7 of 7 items passed, 5134 s
   PASS  faults       6 of 6 items passed, 239 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels
   PASS  tsu.gated_flops make check-gated
   PASS  tsu.slvt_share  make check-slvt
   PASS  tsu.four_state  make check-fourstate
   PASS  tsu.power       make check-power
   PASS  tsu.scan_shift  make check-scan
   PASS  tsu.spare_cells make check-spares
   PASS  tsu.route_check make route-check

The equivalence check passed 6 of 6 items, the gate-level bench 24 of 24 runs, the mutants 28 of 30 (93.3%, bar 85%) and the control mutants 17 of 20 (85%, bar 70%, one set aside), coverage 99.78% of lines and 99.43% of branches, and the six faults were caught. The record check passed against the figures of r33 and r36.

.. list-table:: Grade tsu against its targets (r37)
   :header-rows: 1

   * - target
     - r37 (release 2.1)
     - r34 (release 2.0)
   * - setup at SS, func, sign-off's timer
     - +24.8 ps
     - +26.1 ps
   * - hold at FF, sign-off's timer
     - +4.7 ps
     - +5.5 ps
   * - setup at SS, shift
     - +2.96 ns, on ``scan_en``
     - +5.05 ns, ``scan_en`` untimed
   * - static IR drop, VDD and VSS
     - 1.25%, 1.22%
     - 1.17%, 1.23%
   * - port registers from the mean at SS, largest clock-pin slew at TT (sign-off)
     - 36.6 ps (bound 45 ps), 45.8 ps (bound 60 ps)
     - 36.4 ps, 46.5 ps
   * - stereo, mono and idle standard-cell power (own check)
     - 45.45, 24.87 and 2.157 mW (mono 54.71%, idle 4.75%)
     - 45.47, 24.87 and 2.158 mW
   * - sign-off's workload power, and ``cell_power_mw`` (at most 90% of 47.84 mW)
     - 74.82 mW, 42.19 mW (88.2%)
     - 74.83 mW, 42.20 mW
   * - cells: synthesized, final; standard-cell area; wirelength
     - 152,122, 164,639; 27,445 um2; 1.029 m
     - 152,122, 164,688; 27,445 um2; 1.030 m
   * - DRC
     - 0 violations in the sampled windows, beside 56,905 markers of the rules that stock blocks break too
     - 0 violations, 56,739 stock markers

Idle power stands 0.006 mW under release 1.2's, which the power check passes; another layout of the grade may not (r32).

r38: grade tsu_1250
-------------------

``make release GRADE=tsu_1250`` started 65 minutes after r37, so that its sign-off began as r37's ended. Its final DEF equals that of r36 (sha256 e70499b5..., the sum in ``flow/tsu_1250_layout.sha256``) and its abstract release 1.0's. The run took 8,022 s, exited 0, and peaked at 45.3 GB while r37's last checks ran beside it. Its last lines:

::

   PASS  rtl          7 of 7 items passed, 4962 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 276 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tsu_1250: 31 passed; not applicable: frozen, antenna, levels
   PASS  tsu_1250.gated_flops make check-gated
   PASS  tsu_1250.slvt_share  make check-slvt
   PASS  tsu_1250.four_state  make check-fourstate
   PASS  tsu_1250.power       make check-power
   PASS  tsu_1250.scan_shift  make check-scan
   PASS  tsu_1250.spare_cells make check-spares
   PASS  tsu_1250.route_check make route-check

The equivalence check passed 6 of 6 items, the gate-level bench 24 of 24 runs, the mutants 28 of 30 (93.3%) and the control mutants 17 of 20 (85%, one set aside), coverage 99.78% of lines and 99.43% of branches, and the six faults were caught.

.. list-table:: Grade tsu_1250 against its targets (r38)
   :header-rows: 1

   * - target
     - r38 (release 2.1)
     - r35 (release 2.0)
   * - setup at SS, func, sign-off's timer
     - +12.9 ps
     - +12.9 ps
   * - hold at FF, sign-off's timer
     - +4.6 ps
     - +1.4 ps
   * - setup at SS, shift
     - +3.56 ns, on ``scan_en``
     - +5.08 ns, ``scan_en`` untimed
   * - static IR drop, VDD and VSS
     - 1.26%, 1.09%
     - 1.26%, 1.09%
   * - port registers from the mean at SS, largest clock-pin slew at TT (sign-off)
     - 35.6 ps (bound 40 ps), 58.4 ps (bound 60 ps)
     - 35.6 ps, 57.6 ps
   * - SLVT (own check)
     - 5.71%
     - 6.02%
   * - stereo, mono and idle standard-cell power (own check)
     - 52.15, 28.43 and 2.360 mW (mono 54.51%, idle 4.53%)
     - 52.13, 28.42 and 2.379 mW
   * - sign-off's workload power, and ``cell_power_mw`` (at most 90% of 55.19 mW)
     - 85.08 mW, 48.50 mW (87.9%)
     - 85.06 mW, 48.49 mW
   * - cells: synthesized, final; standard-cell area; wirelength
     - 152,122, 164,905; 27,414 um2; 1.018 m
     - 152,122, 164,699; 27,389 um2; 1.017 m
   * - DRC
     - 0 violations in the sampled windows, beside 58,130 stock markers
     - 0 violations, 57,382 stock markers

The two release runs shared the machine for about 20 minutes, with 42 to 45 GB of its 47 GB in use at the peak. The release of grade ``tsu_1250`` was given the higher out-of-memory score for that time.
