r26 and r27: release 1.3, the view drop change
==============================================

Release 1.3 is commit ee91a38. Each grade's change was released from its own clean checkout of that commit, in a folder with the locked limits beside it, on an empty build folder, with a bare environment (``env -i`` with PATH, and an empty HOME), by ``make release GRADE=... CHANGE=view_drop``. The target rebuilt the grade's release 1.2 layout from synthesis, applied the patch to copies of the sources, ran the metal-only stage on a copy of the routed base, wrote and read back the change's views, built the own checks' inputs, signed off the change's configuration ``eco/GRADE.toml`` under the release bars, ran the own checks with the project's proof of the change against the patched RTL, and last ran the released bench and design description on the changed netlists (``make released-bench``). The two runs were made one after the other.

r26: grade tsu
--------------

The rebuilt release 1.2 layout equalled r20's byte for byte (final DEF sha256 b6fa88dc..., the sum in ``flow/tsu_layout.sha256``), and the change's final DEF and abstract equalled those of r25 (bd27d9bc... and 0106376f..., the sums in ``eco/tsu_layout.sha256``). The base, the change and the views took 12 minutes, the power runs that the release faults need another 20, and the sign-off command ran every check under its release bars at six jobs, the longest being the RTL comparison (3,900 s) and the faults (440 s). Its verdict and the own checks:

::

   PASS  frozen       8 of 8 items passed, 572 s
   PASS  rtl          7 of 7 items passed, 3900 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 440 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tsu: 32 passed; not applicable: antenna, levels
   PASS  tsu.gated_flops        make check-gated
   PASS  tsu.slvt_share         make check-slvt
   PASS  tsu.four_state         make check-fourstate
   PASS  tsu.power              make check-power
   PASS  tsu.scan_shift         make check-scan
   PASS  tsu.spare_cells        make check-spares
   PASS  tsu.route_check        make route-check
   PASS  tsu.change_equivalence make equiv-eco

The last step, the released bench on the changed netlists, then stopped when the build machine's disk filled: Verilator could not write its objects ("Can't write file", then "No space left on device"), so gatesim ended as ERROR with no run made, and the run's own exit line and memory samples were lost with the disk. Space was freed by deleting older release and CI folders, and the same step was run again in the same checkout with the same bare environment (``make released-bench GRADE=tsu CHANGE=view_drop``), which found everything before it up to date:

::

   PASS  gatesim      24 of 24 items passed, 524 s
   SIGNOFF PARTIAL released_bench_tsu (not signed off): 1 passed; not run: lock, design, ...
   exit 0 elapsed 541 s

.. list-table:: Grade tsu, release 1.3 against release 1.2
   :header-rows: 1

   * - target
     - r26
     - release 1.2 (r23)
   * - setup at SS, func, sign-off's timer
     - +27.8 ps (head packet register to a dispatcher way register)
     - +27.8 ps
   * - hold at FF, sign-off's timer
     - +4.2 ps
     - +4.2 ps
   * - setup at SS, shift
     - +5.09 ns
     - +5.09 ns
   * - static IR drop, VDD and VSS
     - 1.17%, 0.93%
     - 1.17%, 0.93%
   * - port register skew at SS, largest clock slew at TT
     - 14.5 ps, 28.1 ps
     - 14.3 ps, 28.1 ps
   * - cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 50 by the sign-off's count
     - not applicable
   * - SLVT, gated flip-flops
     - 0.00%, 99.44%
     - 0.00%, 99.44%
   * - idle and mono of stereo standard-cell power, patched bench
     - 4.19%, 54.30%
     - 4.19%, 54.30%
   * - power of the sign-off's workload, with the macros' estimates
     - 80.5 mW
     - 80.5 mW
   * - cells: synthesized (``files.synth``), final
     - 155,118, 169,823
     - 155,096, 169,823
   * - bench: lines, branches, mutants, control mutants
     - 99.75%, 99.37%, 30 of 30, 19 of 20 (95%)
     - 99.75%, 99.37%, 30 of 30, 19 of 20
   * - RTL comparison, points left to random runs
     - 3,686 of 117,895
     - 3,685 of 117,884

The sign-off's equiv proved all 38,461 registers' next states of the changed final netlist equal to the netlist-level change, and its RTL comparison found no difference from the patched RTL in 64 random runs of 20,000 cycles. The fault that wires drop bits 0 and 1 to each other's view ended the project's proof with exit 2 ("equiv-eco: eco_final fails"), undecided rather than not equivalent. The record check passed, so ``runs/signoff.csv`` was not renewed.

r27: grade tsu_1250
-------------------

The first try of r27 began while r26's released bench ran and stopped in its metal-only stage when the disk filled (exit 2 after 521 s), before any check. It was started again from a new clean checkout of ee91a38 once space was freed, and CI ran beside it for its first 55 minutes. The rebuilt release 1.2 layout equalled r21's (the sums in ``flow/tsu_1250_layout.sha256``), and the change equalled r25's (``eco/tsu_1250_layout.sha256``). The whole run took 7,553 s with at most 32 GB in its processes. The sign-off's RTL comparison took 4,229 s and its faults 395 s, and the released bench on the changed netlists passed last:

::

   PASS  rtl          7 of 7 items passed, 4229 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 395 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tsu_1250: 32 passed; not applicable: antenna, levels
   PASS  tsu_1250.gated_flops        make check-gated
   PASS  tsu_1250.slvt_share         make check-slvt
   PASS  tsu_1250.four_state         make check-fourstate
   PASS  tsu_1250.power              make check-power
   PASS  tsu_1250.scan_shift         make check-scan
   PASS  tsu_1250.spare_cells        make check-spares
   PASS  tsu_1250.route_check        make route-check
   PASS  tsu_1250.change_equivalence make equiv-eco
   PASS  gatesim      24 of 24 items passed, 458 s
   SIGNOFF PARTIAL released_bench_tsu_1250 (not signed off): 1 passed; not run: lock, design, ...
   exit 0 elapsed 7553 s peak 32 GB

.. list-table:: Grade tsu_1250, release 1.3 against release 1.2
   :header-rows: 1

   * - target
     - r27
     - release 1.2 (r24)
   * - setup at SS, func, sign-off's timer
     - +15.9 ps (a reciprocal multiplier's partial product)
     - +15.9 ps
   * - hold at FF, sign-off's timer
     - +4.5 ps
     - +4.0 ps
   * - setup at SS, shift
     - +5.09 ns
     - +5.09 ns
   * - static IR drop, VDD and VSS
     - 1.32%, 1.26%
     - 1.32%, 1.26%
   * - port register skew at SS, largest clock slew at TT
     - 9.2 ps, 27.4 ps
     - 9.1 ps, 27.4 ps
   * - cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 48 by the sign-off's count
     - not applicable
   * - SLVT, gated flip-flops
     - 9.87%, 99.44%
     - 9.87%, 99.44%
   * - idle and mono of stereo standard-cell power at 1.25 GHz, patched bench
     - 4.14%, 54.36%
     - 4.14%, 54.36%
   * - power of the sign-off's workload, with the macros' estimates
     - 91.8 mW
     - 91.8 mW
   * - cells: synthesized (``files.synth``), final
     - 155,118, 170,732
     - 155,096, 170,732
   * - RTL comparison, points left to random runs
     - 3,692 of 117,897
     - 3,691

Hold at FF reads 0.5 ps better than in r24 on the same base. The change touches no path of that kind, and the router moved the wires of a few nets beside the changed ones, which is the likely cause; it was not traced further.

Not run or not judged in either release: antenna rules (the kit has none), levels (no hardened block), the DRC outside the sampled windows, LVS beyond metal to the pins, and power at SS or FF. The mutant sample of the patched RTL drew no mutant from the new logic. The peak memory of r26 is not known, since its samples were lost when the disk filled.
