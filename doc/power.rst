Mayville-TSU power report
=========================

Power is measured on the routed two-lane netlist with its extracted parasitics, at the typical corner (TT libraries, 0.7 V, 25 C), from the activity of three testbench runs simulated on that netlist. The targets compare standard-cell power only: idle at most 15% and mono at full primitive rate at most 60% of stereo full load. The SRAM macros are given apart. Their models are typical-only, so every macro figure here is an estimate.

The figures below come from the release run r13 (layout of commit 2889b99), made by ``make check-power`` on the final layout. ``checks/power.py breakdown`` writes the same tables into ``build/checks/power/breakdown.rst`` and ``breakdown.csv``.

Runs
----

Each run simulates the bench case on the routed netlist with the kit's cell models and zero delay, from a random register state. The window starts once the case's traffic is in steady state and lasts 2,000 cycles at 901 ps.

.. list-table::
   :header-rows: 1

   * - run
     - bench case
     - traffic
     - window
   * - stereo
     - 13.098
     - 23.135
     - 16.292
     - 52.525
     - 100%
     -
   * - mono
     - 7.237
     - 12.124
     - 8.908
     - 28.268
     - 53.82%
     - at most 60%
   * - idle
     - 0.963
     - 0.213
     - 0.464
     - 1.640
     - 3.12%
     - at most 15%

The clock tree holds the clock buffers and the clock gates. Of the flip-flops, 99.72% (38,289 of 38,396) sit behind a clock gate (target at least 92%), counted by ``checks/gated_flops.py`` on the routed netlist.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - run
     - buffers above every gate (mW)
     - buffers behind gates (mW)
     - clock gates (mW)
   * - stereo
     - 0.906
     - 10.700
     - 1.493
   * - mono
     - 0.906
     - 5.560
     - 0.771
   * - idle
     - 0.906
     - 0.015
     - 0.042

The buffers above every gate are paid in each run alike, and they are most of idle power. Behind the lane gate, lane 1's whole subtree stops in mono.

By unit
-------

Cells that the layout added (buffers, clock buffers, hold cells) count to the unit whose cells they connect.

Standard-cell power in mW.

==========================  ========  ======  =====  ================  =================
unit                        stereo    mono    idle   mono % of stereo  mono - stereo / 2
==========================  ========  ======  =====  ================  =================
g_lane[0].u_lane.u_xform    3.212     3.124   0.010  97.3              1.518
g_lane[0].u_lane.u_recip    3.368     3.359   0.007  99.7              1.675
g_lane[0].u_lane.u_project  1.654     1.611   0.005  97.4              0.784
g_lane[0].u_lane.u_tvc      0.078     0.077   0.000  98.4              0.038
g_lane[0].u_lane.u_setup    1.465     1.416   0.004  96.7              0.684
g_lane[0].u_lane.u_planes   8.134     8.507   0.010  104.6             4.440
g_lane[0].u_lane (rest)     5.176     5.040   0.023  97.4              2.452
g_lane[1].u_lane.u_xform    3.215     0.010   0.010  0.3               -1.598
g_lane[1].u_lane.u_recip    3.272     0.008   0.008  0.2               -1.628
g_lane[1].u_lane.u_project  1.611     0.005   0.005  0.3               -0.800
g_lane[1].u_lane.u_tvc      0.073     0.000   0.000  0.1               -0.036
g_lane[1].u_lane.u_setup    1.483     0.004   0.004  0.3               -0.738
g_lane[1].u_lane.u_planes   8.105     0.010   0.010  0.1               -4.043
g_lane[1].u_lane (rest)     4.836     0.014   0.014  0.3               -2.404
u_ingress                   0.418     0.613   0.655  146.6             0.404
u_pos_buffer                0.043     0.068   0.012  158.7             0.047
u_dispatch                  0.891     0.861   0.064  96.6              0.415
u_config                    0.018     0.020   0.016  111.8             0.011
u_plane_cache               4.078     2.443   0.174  59.9              0.404
u_tri_out                   0.476     0.263   0.047  55.1              0.024
top glue                    0.359     0.256   0.004  71.5              0.077
clock root                  0.560     0.560   0.560  100.0             0.280
g_lane[0].u_lane total      23.087    23.135  0.058  100.2             11.591
g_lane[1].u_lane total      22.595    0.050   0.050  0.2               -11.248
g_lane[*].u_lane total      45.682    23.185  0.108  50.8              0.344
total                       52.525    28.268  1.640  53.8              2.006
==========================  ========  ======  =====  ================  =================

The last column is what mono spends beyond half of stereo, which is what lifts the ratio above 50%. With two lanes, mono keeps lane 0 as busy as stereo and leaves lane 1 idle, so the lanes together come to half of stereo. What is left comes from the front end (ingress, position buffer and dispatcher), which handles a primitive every four cycles in mono against every eight in stereo, from the plane cache, whose reads follow the rasterizer's budget and not the view mask, and from the clock root, which runs in every mode.

SRAM macros
-----------

These are estimates from the macros' typical-only models, with the same activity.

Power in mW, estimates.

=======================================  ========  ======  =====
macro                                    stereo    mono    idle
=======================================  ========  ======  =====
g_lane[0].u_lane.u_tvc.u_depth.u_macro   2.380     2.380   0.129
g_lane[0].u_lane.u_tvc.u_screen.u_macro  2.380     2.380   0.129
g_lane[1].u_lane.u_tvc.u_depth.u_macro   2.380     0.129   0.129
g_lane[1].u_lane.u_tvc.u_screen.u_macro  2.380     0.129   0.129
u_plane_cache.g_bank[0].u_sram.u_macro   3.118     1.636   0.129
u_plane_cache.g_bank[1].u_sram.u_macro   3.118     1.636   0.129
u_plane_cache.g_bank[2].u_sram.u_macro   3.118     1.636   0.129
u_plane_cache.g_bank[3].u_sram.u_macro   3.118     1.636   0.129
u_pos_buffer.u_xy.u_macro                0.575     0.975   0.129
u_pos_buffer.u_zw.u_macro                0.575     0.975   0.129
total                                    23.140    13.512  1.289
=======================================  ========  ======  =====

Changes that the breakdown called for
-------------------------------------

The first routed two-lane layout (run r08) measured mono at 55.3% and idle at 3.8%. Mono spent 2.7 mW beyond half of stereo outside the lanes, most of it in the plane cache, the dispatcher and the ingress. Four gating changes followed (commit 9ede8ca). The plane write queue's head select now holds the last written slot while the queue is empty, so the 512 macro data pins stop switching to a stale entry for each write (0.34 mW in mono). The dispatcher's TVC valid bits, the position buffer's written bits and the ingress wait rows are clocked only when a write changes them. On placed layouts with no clock tree, which compare the RTL alone, mono fell from 54.06% to 53.30% of stereo. The routed layouts also differ in their lane clock trees by about 1 mW, which is as large as the RTL's effect.

Limits of the measurement
-------------------------

The simulation has zero delay, so glitch power is not counted. Each figure rests on one window of 2,000 cycles. The idle run drives data on the input ports with valid low, which toggles the input buffers (about 0.4 mW of idle). Power at SS or FF was not measured.
