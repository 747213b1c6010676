r23 and r24: release 1.2, the spare-cell base
=============================================

Release 1.2 is commit dd49064. Each grade was released from its own clean checkout of that commit, in a folder with the locked limits beside it, on an empty build folder, with a bare environment (``env -i`` with PATH, and an empty HOME). The two runs were made one after the other, because release 1.1's two runs had taken available memory down to 5 GB when they overlapped. Peak memory is the largest sum over the run's processes, sampled every 20 s.

r23: grade tsu
--------------

``make release`` (``GRADE=tsu``, the default) rebuilt synthesis to GDS and the views in 8 minutes, with a final DEF equal byte for byte to that of r20 (sha256 b6fa88dc..., the sum in ``flow/tsu_layout.sha256``) and an abstract equal to that of release 1.0 (0106376f...). The power runs and chain file that the release faults need took 21 minutes, and the sign-off command ran every check under its release bars at six jobs in 66 minutes. The run took 5,772 s in all. Its memory was sampled from the 24th minute on, when the sign-off began, and peaked at 30 GB. CI ran beside it for its first 53 minutes, and the sign-off of the metal-only rehearsal (r22) ran beside it three times, the first two of which the rehearsal's own guard stopped when available memory fell under 5 GB. Its last lines:

::

   PASS  rtl          7 of 7 items passed, 3808 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 152 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels
   PASS  tsu.gated_flops make check-gated
   PASS  tsu.slvt_share  make check-slvt
   PASS  tsu.four_state  make check-fourstate
   PASS  tsu.power       make check-power
   PASS  tsu.scan_shift  make check-scan
   PASS  tsu.spare_cells make check-spares
   PASS  tsu.route_check make route-check

The wrapper that timed the run lost make's exit status, because the wrapper's script was edited while it ran. The log holds no error from make, and every check above passed.

.. list-table:: Grade tsu against its targets (r23)
   :header-rows: 1

   * - target
     - r23
     - release 1.1 (r18, the layout of r15)
   * - setup at SS, func, sign-off's timer
     - +27.8 ps
     - +24.0 ps
   * - hold at FF, sign-off's timer
     - +4.2 ps
     - +5.8 ps
   * - setup at SS, shift
     - +5.09 ns
     - +5.05 ns
   * - static IR drop, VDD and VSS
     - 1.17%, 0.93%
     - 1.17%, 1.02%
   * - port register skew at SS, largest clock slew at TT
     - 14.3 ps, 28.1 ps
     - 9.9 ps
   * - SLVT, gated flip-flops
     - 0.00%, 99.44%
     - 0.0%, 99.72%
   * - idle and mono of stereo standard-cell power
     - 4.19% and 54.30% (2.16, 28.04 and 51.64 mW)
     - 3.55% and 53.71% (1.85, 28.03 and 52.18 mW)
   * - power of the sign-off's workload, with the macros' estimates
     - 80.5 mW
     - 81.0 mW
   * - cells: synthesized, final
     - 155,096, 169,823
     - 155,096, 167,823
   * - standard-cell area
     - 27,532 um2
     - 27,344 um2
   * - wirelength, vias
     - 0.982 m, 1,641,678
     - 0.967 m, 1,614,753
   * - die, starting utilization
     - 50,664 um2, 62.46% with the spares (62.25% without)
     - 50,664 um2, 62.25%
   * - DRC
     - 0 violations in 107 of the die's 532 windows, beside 56,296 markers of the rules that stock blocks break too
     - 0 violations in 107 windows, 53,934 stock markers
   * - scan
     - 16 chains of 2,406 and 2,407, shifted through
     - 16 chains of 2,399 and 2,400
   * - lane rate, plane read
     - 3.998 cycles, four cycles
     - 3.998 cycles, four cycles

The five faults were caught on the grade's own build: the mono power check, the gated flip-flop check (``g_lane[0].u_lane.u_position_gate.u_icg: ENA tied to 1``, a gate that clocks flip-flops, so the check still judges it), the chain file's polarity, and the bench on the two plane-cache faults. The sign-off's record check passed with the figures of ``runs/signoff.csv`` (setup +27.8 against +24.0 ps recorded, within 18 ps; cell area within 1%), so the file was not renewed.

r24: grade tsu_1250
-------------------

``make release GRADE=tsu_1250`` started when r23 ended. It rebuilt the grade from synthesis to GDS and the views in 8 minutes, with the final DEF of r21 byte for byte (sha256 2a07768a..., the sum in ``flow/tsu_1250_layout.sha256``) and an abstract equal to that of release 1.0 (0106376f...). The power runs took 18 minutes and the sign-off 61 minutes at six jobs. The run took 5,306 s in all, with at most 31 GB in its processes; the wrapper's exit status was 0. The rehearsal's sign-off (r22) ran beside it twice; the first try was ended by the kernel's out-of-memory killer, which took the rehearsal's process as its score was set to make it go first, and the release run lost nothing. Its last lines:

::

   PASS  rtl          7 of 7 items passed, 3480 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 151 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tsu_1250: 31 passed; not applicable: frozen, antenna, levels
   PASS  tsu_1250.gated_flops make check-gated
   PASS  tsu_1250.slvt_share  make check-slvt
   PASS  tsu_1250.four_state  make check-fourstate
   PASS  tsu_1250.power       make check-power
   PASS  tsu_1250.scan_shift  make check-scan
   PASS  tsu_1250.spare_cells make check-spares
   PASS  tsu_1250.route_check make route-check
   exit 0 elapsed 5306 s peak 31 GB

.. list-table:: Grade tsu_1250 against its targets (r24)
   :header-rows: 1

   * - target
     - r24
     - release 1.1 (r19, the layout of r17)
   * - setup at SS, func, sign-off's timer
     - +15.9 ps
     - +15.3 ps
   * - hold at FF, sign-off's timer
     - +4.0 ps
     - +7.6 ps
   * - setup at SS, shift
     - +5.09 ns
     - not given
   * - static IR drop, VDD and VSS
     - 1.32%, 1.26%
     - 1.32%, 1.14%
   * - port register skew at SS, largest clock slew at TT
     - 9.1 ps, 27.4 ps
     - 10.9 ps, 30.3 ps
   * - SLVT, gated flip-flops
     - 9.87%, 99.44%
     - 9.69%, 99.72%
   * - idle and mono of stereo standard-cell power at 1.25 GHz
     - 4.14% and 54.36% (2.46, 32.29 and 59.39 mW)
     - 3.60% and 53.69% (2.12, 31.60 and 58.86 mW)
   * - power of the sign-off's workload, with the macros' estimates
     - 91.8 mW
     - 91.2 mW
   * - cells: synthesized, final
     - 155,096, 170,732
     - 155,096, 169,937
   * - standard-cell area
     - 27,477 um2
     - 27,407 um2
   * - wirelength, vias
     - 0.980 m, 1,641,660
     - 0.977 m
   * - DRC
     - 0 violations in 107 of the die's 532 windows, beside 55,530 markers of the rules that stock blocks break too
     - 0 violations
   * - scan, lane rate, plane read
     - 16 chains of 2,406 and 2,407, 3.998 cycles, four cycles
     - 16 chains, 3.998 cycles, four cycles

The five faults were caught on this grade's own build as in r23. The record check passed with the grade's rows of ``runs/signoff.csv`` (setup +15.9 against +15.3 ps recorded, hold +4.0 against +7.6 ps, within 16 ps), so the file was not renewed. The 660 spares draw 0.174 mW at 1.25 GHz in every mode, of which 0.09 uW is leakage, and they lift idle power from 3.60% to 4.14% of stereo.

Not run in either release run: the DRC outside the sampled windows, LVS beyond metal to the pins, and power at SS or FF. The sign-off's RTL comparison left 3,685 (tsu) and 3,691 (tsu_1250) of 117,884 compare points to its random runs.
