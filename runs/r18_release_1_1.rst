r18 and r19: release 1.1
========================

Release 1.1 is commit 2c6ade4. Each grade was released from its own clean checkout of that commit, in a folder with the locked limits beside it, on an empty build folder, with a bare environment (``env -i`` with PATH, and an empty HOME), so that each build held only its own grade. Peak memory is the largest sum over the run's processes, sampled every 20 s.

r18: grade tsu
--------------

``make release`` (``GRADE=tsu``, the default) rebuilt synthesis to GDS and the views in 10 minutes, with a final DEF and an abstract equal byte for byte to those of r15 (the sums in ``flow/tsu_layout.sha256``). The power runs and chain file that the release faults need took 20 minutes, and the sign-off command ran every check under its release bars at six jobs in 70 minutes. The run took 6,051 s in all, with at most 27 GB in its processes. CI ran beside it for its first 40 minutes. Its last lines:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 3991 s
   PASS  faults       5 of 5 items passed, 186 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels
   PASS  tsu.gated_flops make check-gated
   PASS  tsu.slvt_share  make check-slvt
   PASS  tsu.four_state  make check-fourstate
   PASS  tsu.power       make check-power
   PASS  tsu.scan_shift  make check-scan
   PASS  tsu.route_check make route-check
   exit 0 elapsed 6051 s peak 27 GB

Every figure equals that of r15: setup +24.0 ps at SS and hold +5.8 ps at FF in the sign-off's timer, IR drop 1.17% on VDD and 1.02% on VSS, port register skew 9.9 ps, SLVT 0%, gated flip-flops 99.72%, idle 3.55% and mono 53.71% of stereo.

r19: grade tsu_1250
-------------------

The grade closed in run r17, so it was released under the release bars as well: ``make release GRADE=tsu_1250``. It rebuilt the grade from synthesis to GDS and the views in 10 minutes, with the final DEF of r17 byte for byte (sha256 04ebf37b...) and an abstract equal to that of release 1.0 (0106376f...). The power runs took 20 minutes and the sign-off 72 minutes at six jobs. The run took 6,251 s in all, with at most 29 GB in its processes; its first 47 minutes ran beside the end of r18. Its last lines:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rtl          7 of 7 items passed, 4154 s
   PASS  faults       5 of 5 items passed, 200 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tsu_1250: 31 passed; not applicable: frozen, antenna, levels
   PASS  tsu_1250.gated_flops make check-gated
   PASS  tsu_1250.slvt_share  make check-slvt
   PASS  tsu_1250.four_state  make check-fourstate
   PASS  tsu_1250.power       make check-power
   PASS  tsu_1250.scan_shift  make check-scan
   PASS  tsu_1250.route_check make route-check
   exit 0 elapsed 6251 s peak 29 GB

The five faults were planted in and caught on this grade's own build, which held no other grade:

::

   mono_power_high the command exited with 1 and printed 'mono is 100.00% of stereo full load'
   lane_gate_open the command exited with 1 and printed 'g_lane[0].u_lane.u_position_gate.u_icg: ENA tied to 1'
   scan_stage_flipped the command exited with 2 and printed 'takes the true value in the netlist'
   plane_read_late caught by bench:run/test=workload: BENCH FAIL cycle 263: case workload: no plane_rsp_valid 4 cycles after the read of entry 0
   plane_write_first caught by bench:run/test=workload: BENCH FAIL cycle 275: case workload view 2 expect record 2: plane entry 128 differs

.. list-table:: Grade tsu_1250 against its targets
   :header-rows: 1

   * - target
     - limit
     - r19
   * - setup at SS, 800 ps, sign-off's timer
     - at least 0
     - +15.3 ps
   * - setup at SS, router's timer
     - at least 0
     - +8.5 ps (same layout as r17)
   * - hold at FF
     - at least 0
     - +7.6 ps
   * - static IR drop, macros at 1.69 and 0.90 mW
     - at most 3% per rail
     - 1.32% VDD, 1.14% VSS
   * - SLVT share
     - at most 32%
     - 9.69%
   * - gated flip-flops
     - at least 92%
     - 99.72%
   * - idle and mono of stereo standard-cell power
     - at most 15% and 60%
     - 3.60% and 53.69% (of 58.86 mW at 1.25 GHz)
   * - lane rate
     - at most 4 cycles a triangle-view
     - 3.998
   * - die area
     - at most 50,700 um2
     - 50,664 um2, abstract equal to release 1.0's
   * - port register skew at SS, largest clock slew at TT
     - 40 ps, 60 ps
     - 10.9 ps around 304 ps, 30.3 ps

Not run here: the DRC outside the sampled windows, LVS beyond metal to the pins, and power at SS or FF.
