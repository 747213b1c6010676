r06: whole sign-off after the grid change
=========================================

The final layout of commit 13e1963 (the r04 grid, four-row M5-to-M8 stacks, M8 at 10.8 um) was rebuilt with ``make final views`` and signed off whole with four jobs in 37 minutes. The sign-off command gave SIGNOFF PASS, 29 checks passed and four not applicable (frozen, antenna, levels, and record, whose figures this run wrote to ``runs/signoff.csv``).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1405 s
           pass drop/VDD: 1.1804 % (at most 3), 8.26 mV at g_lane[0].u_lane.u_tvc.u_screen.u_macro (108.292, 160.704)
           pass drop/VSS: 1.0061 % (at most 3), 7.04 mV at g_lane[0].u_lane.u_planes.u_second.u_gate_3.u_icg (95.256, 162)
   PASS  drc          3 of 3 items passed, 1989 s
   PASS  mutants      2 of 2 items passed, 2208 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_lane_cycles_per_triangle_view=4 synth_cells=88742 die_area_um2=34420 core_area_um2=32835 cell_area_um2=16880 wire_length_um=5.4614e+05 power_mw=45.184 period_ns=0.901 setup_slack_ns=0.027768 hold_slack_ns=0.009036
   SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Before (r05) and after (r06)
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup slack, func, SS
     - +28.7 ps
     - +27.8 ps
   * - hold slack, FF
     - +8.7 ps
     - +9.0 ps
   * - static drop VDD / VSS
     - 3.23% / 3.37%
     - 1.18% / 1.01%
   * - M6.W.2 markers
     - 134
     - 0
   * - mutants, all / control
     - 24 of 30 / 14 of 20
     - 28 of 30 / 16 of 20
   * - branches covered
     - 97.4%
     - 99.1%
   * - placed cells
     - 105,376
     - 104,874

The project's own checks then ran on the same layout (``make checks``): gated flip-flops 99.62%, SLVT 0.0%, no control output unknown after reset in the RTL, synthesized and layout netlists, all 16 chains shifted through, idle power 5.4% of stereo, and mono power 106.1% of stereo, which fails its 60% target and stays open. So the block is not signed off.

The DRC deck ran on 73 of the die's 361 windows, as its note says, and ASAP7 has no LVS deck: the sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
