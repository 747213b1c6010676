r34 and r35: release 2.0
========================

Release 2.0 is commit d4f4c5f. Each grade was released from its own clean checkout of that commit, in a folder with the locked limits beside it, on an empty build folder, with a bare environment (``env -i`` with PATH, and an empty HOME), by ``make release GRADE=...``. The two runs were made one after the other, with nothing else running beside them. Peak memory is the machine's used memory, sampled every 20 s from the start.

r34: grade tsu
--------------

``make release`` rebuilt synthesis to GDS and the views, with a final DEF equal byte for byte to that of closure run c7 (sha256 e1f851ee..., the sum in ``flow/tsu_layout.sha256``) and an abstract equal to release 1.0's (0106376f...). The sign-off command ran every check under its release bars at six jobs. The run took 5,583 s in all, exited 0, and peaked at 31.8 GB. Its last lines:

::

   PASS  rtl          7 of 7 items passed, 3639 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 199 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels
   PASS  tsu.gated_flops make check-gated
   PASS  tsu.slvt_share  make check-slvt
   PASS  tsu.four_state  make check-fourstate
   PASS  tsu.power       make check-power
   PASS  tsu.scan_shift  make check-scan
   PASS  tsu.spare_cells make check-spares
   PASS  tsu.route_check make route-check

The equivalence check passed 6 of 6 items (323 s), the gate-level bench 24 of 24 runs, the mutants 28 of 30 (93.3%, bar 85%) and the control mutants 17 of 20 (85%, bar 70%, one set aside), coverage 99.78% of lines and 99.43% of branches. The six faults were caught: the mono power check, the gated flip-flop check, the chain file's polarity, the planted finer enable (``zero_slice_kept``) and the bench on the two plane-cache faults. The record check passed against the figures of r33; the count of timed endpoints, which r33 did not renew, is 157,670 against 157,112 recorded (+0.36%).

.. list-table:: Grade tsu against its targets (r34)
   :header-rows: 1

   * - target
     - r34 (release 2.0)
     - release 1.2 (r23)
   * - setup at SS, func, sign-off's timer
     - +26.1 ps
     - +27.8 ps
   * - hold at FF, sign-off's timer
     - +5.5 ps
     - +4.2 ps
   * - setup at SS, shift
     - +5.05 ns
     - +5.09 ns
   * - static IR drop, VDD and VSS
     - 1.17%, 1.23%
     - 1.17%, 0.93%
   * - port registers from the mean, largest clock-pin slew at TT (sign-off)
     - 36.4 ps (bound 45 ps), 46.5 ps (bound 60 ps)
     - 14.3 ps, 28.1 ps
   * - SLVT, gated flip-flops (final netlist)
     - 0.00%, 99.43%
     - 0.00%, 99.44%
   * - stereo, mono and idle standard-cell power (own check)
     - 45.47, 24.87 and 2.158 mW (mono 54.70%, idle 4.75%)
     - 51.64, 28.04 and 2.163 mW
   * - sign-off's workload power, and ``cell_power_mw``
     - 74.83 mW, 42.20 mW
     - 80.46 mW, 47.84 mW (r28)
   * - cells: synthesized, final
     - 152,122, 164,688
     - 155,096, 169,823
   * - standard-cell area
     - 27,445 um2
     - 27,532 um2
   * - wirelength
     - 1.030 m
     - 0.982 m
   * - die, starting utilization
     - 50,664 um2, 62.88% with the spares
     - 50,664 um2, 62.46%
   * - DRC
     - 0 violations in the sampled windows, beside 56,739 markers of the rules that stock blocks break too
     - 0 violations, 56,296 stock markers
   * - scan
     - 16 chains of 2,409 and 2,410, shifted through
     - 16 chains of 2,406 and 2,407
   * - lane rate, plane read
     - 3.998 cycles, four cycles
     - 3.998 cycles, four cycles

Idle power stands 0.005 mW under release 1.2's, which the power check passes; another layout of the grade may not (r32).

r35: grade tsu_1250
-------------------

``make release GRADE=tsu_1250`` started once r34 had ended. Its final DEF equals that of closure run c7 (sha256 a48a0312..., the sum in ``flow/tsu_1250_layout.sha256``) and its abstract release 1.0's. The run took 5,767 s, exited 0, and peaked at 34.8 GB. Its last lines:

::

   PASS  rtl          7 of 7 items passed, 3704 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 178 s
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

.. list-table:: Grade tsu_1250 against its targets (r35)
   :header-rows: 1

   * - target
     - r35 (release 2.0)
     - release 1.2 (r24)
   * - setup at SS, func, sign-off's timer
     - +12.9 ps
     - +15.9 ps
   * - hold at FF, sign-off's timer
     - +1.4 ps
     - +4.0 ps
   * - setup at SS, shift
     - +5.08 ns
     - see r24
   * - static IR drop, VDD and VSS
     - 1.26%, 1.09%
     - see r24
   * - port registers from the mean, largest clock-pin slew at TT (sign-off)
     - 35.6 ps (bound 40 ps), 57.6 ps (bound 60 ps)
     - see r24
   * - SLVT, gated flip-flops (final netlist)
     - 6.02%, 99.43%
     - 9.87%, 99.44%
   * - stereo, mono and idle standard-cell power (own check)
     - 52.13, 28.42 and 2.379 mW (mono 54.51%, idle 4.56%)
     - 59.39, 32.29 and 2.46 mW
   * - sign-off's workload power, and ``cell_power_mw``
     - 85.06 mW, 48.49 mW
     - 91.77 mW, 55.19 mW (r28)
   * - cells: synthesized, final; standard-cell area
     - 152,122, 164,699; 27,389 um2
     - 155,096; see r24
   * - DRC
     - 0 violations in the sampled windows, beside 57,382 stock markers
     - 0 violations
   * - scan, lane rate, plane read
     - 16 chains of 2,409 and 2,410, shifted through; 3.998 cycles; four cycles
     - 16 chains of 2,406 and 2,407; 3.998 cycles; four cycles

Hold at FF (+1.4 ps), the clock-pin slew (57.6 of 60 ps) and the port registers' distance from the mean (35.6 of 40 ps) pass with thin margins.

What was not run
----------------

The rehearsal of a metal-only fix on the released layouts of either grade was not run, because the release runs were not to share the machine with another heavy run.
