Mayville-TSU power report
=========================

Power is measured on the routed two-lane netlist with its extracted parasitics, at the typical corner (TT libraries, 0.7 V, 25 C), from the activity of three testbench runs simulated on that netlist. The targets compare standard-cell power only: idle at most 15% and mono at full primitive rate at most 60% of stereo full load. The SRAM macros are given apart. Their models are typical-only, so every macro figure here is an estimate.

The figures below come from the release run r15 (layout of commit 68bf8f9), made by ``make check-power`` on the final layout. ``checks/power.py breakdown`` writes the same tables into ``build/tsu/checks/power/breakdown.rst`` and ``breakdown.csv``.

Runs
----

Each run simulates the bench case on the routed netlist with the kit's cell models and zero delay, from a random register state. The window starts once the case's traffic is in steady state and lasts 2,000 cycles at 901 ps.

.. list-table::
   :header-rows: 1

   * - run
     - bench case
     - window
   * - stereo
     - ``+test=workload``, both eyes' views at full primitive rate
     - 465.8 to 2,267.8 ns
   * - mono
     - ``+test=mono``, one view at full primitive rate
     - 465.8 to 2,267.8 ns
   * - idle
     - ``+test=idle``, clock running, no valid input
     - 137.0 to 1,939.0 ns

Standard-cell power in mW.

.. list-table::
   :header-rows: 1

   * - run
     - clock tree
     - sequential
     - combinational
     - total
     - of stereo
     - target
   * - stereo
     - 12.707
     - 23.057
     - 16.419
     - 52.183
     - 100%
     -
   * - mono
     - 6.953
     - 12.068
     - 9.007
     - 28.028
     - 53.71%
     - at most 60%
   * - idle
     - 1.182
     - 0.213
     - 0.459
     - 1.853
     - 3.55%
     - at most 15%

The clock tree holds the clock buffers and the clock gates. Of the flip-flops, 99.72% (38,289 of 38,396) sit behind a clock gate (target at least 92%), counted by ``checks/gated_flops.py`` on the routed netlist, which also fails on any clock gate whose enable is a constant or whose test enable is tied high.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - run
     - buffers above every gate (mW)
     - buffers behind gates (mW)
     - clock gates (mW)
   * - stereo
     - 1.121
     - 9.122
     - 2.464
   * - mono
     - 1.121
     - 4.560
     - 1.273
   * - idle
     - 1.121
     - 0.011
     - 0.050

The buffers above every gate are paid in each run alike, and they are most of idle power. Behind the lane gate, lane 1's whole subtree stops in mono.

By unit
-------

Cells that the layout added (buffers, clock buffers, hold cells) count to the unit whose cells they connect.

Standard-cell power in mW.

==========================  ========  ======  =====  ================  =================
unit                        stereo    mono    idle   mono % of stereo  mono - stereo / 2
==========================  ========  ======  =====  ================  =================
g_lane[0].u_lane.u_xform    3.245     3.163   0.009  97.5              1.540
g_lane[0].u_lane.u_recip    3.338     3.332   0.007  99.8              1.663
g_lane[0].u_lane.u_project  1.639     1.596   0.005  97.4              0.777
g_lane[0].u_lane.u_tvc      0.077     0.076   0.000  98.4              0.037
g_lane[0].u_lane.u_setup    1.478     1.427   0.003  96.6              0.688
g_lane[0].u_lane.u_planes   8.037     8.412   0.009  104.7             4.393
g_lane[0].u_lane (rest)     4.866     4.846   0.023  99.6              2.413
g_lane[1].u_lane.u_xform    3.280     0.009   0.009  0.3               -1.631
g_lane[1].u_lane.u_recip    3.433     0.007   0.007  0.2               -1.710
g_lane[1].u_lane.u_project  1.747     0.005   0.005  0.3               -0.869
g_lane[1].u_lane.u_tvc      0.069     0.000   0.000  0.1               -0.035
g_lane[1].u_lane.u_setup    1.466     0.003   0.003  0.2               -0.730
g_lane[1].u_lane.u_planes   8.082     0.009   0.009  0.1               -4.032
g_lane[1].u_lane (rest)     4.535     0.023   0.023  0.5               -2.244
u_ingress                   0.461     0.646   0.711  140.1             0.415
u_pos_buffer                0.035     0.059   0.004  170.6             0.042
u_dispatch                  0.927     0.898   0.145  96.8              0.434
u_config                    0.012     0.015   0.010  122.3             0.009
u_plane_cache               4.169     2.458   0.240  59.0              0.374
u_tri_out                   0.385     0.224   0.066  58.4              0.032
top glue                    0.344     0.262   0.010  76.2              0.090
clock root                  0.557     0.557   0.557  100.0             0.279
g_lane[0].u_lane total      22.680    22.852  0.055  100.8             11.512
g_lane[1].u_lane total      22.612    0.056   0.056  0.2               -11.250
g_lane[*].u_lane total      45.291    22.908  0.111  50.6              0.262
total                       52.183    28.028  1.853  53.7              1.937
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

Speed grade 1250
----------------

Speed grade 1250 is measured in the same way on its own routed netlist and parasitics, with the bench cases simulated at 800 ps and a window of 2,000 cycles at 800 ps (413.6 to 2,013.6 ns for stereo and mono, 121.6 to 1,721.6 ns for idle). The figures come from run r17 (``make check-power GRADE=tsu_1250``, tables in ``build/tsu_1250/checks/power/breakdown.rst``). The targets are those of the 1.11 GHz grade.

Standard-cell power at 1.25 GHz in mW.

.. list-table::
   :header-rows: 1

   * - run
     - clock tree
     - sequential
     - combinational
     - total
     - of stereo
     - target
   * - stereo
     - 13.573
     - 25.914
     - 19.369
     - 58.856
     - 100%
     -
   * - mono
     - 7.351
     - 13.575
     - 10.670
     - 31.596
     - 53.68%
     - at most 60%
   * - idle
     - 1.035
     - 0.238
     - 0.848
     - 2.121
     - 3.60%
     - at most 15%

Of the flip-flops, 99.72% (38,289 of 38,396) sit behind a clock gate, as in the 1.11 GHz grade, since both grades share one netlist. Stereo standard-cell power is 12.8% above the 1.11 GHz grade's 52.18 mW, close to the clock ratio of 901/800 (12.6%).

With the macros' estimates the block takes 84.8 mW in stereo, 46.7 mW in mono and 3.4 mW idle at 1.25 GHz.

.. list-table:: Power at 1.25 GHz, mW
   :header-rows: 1

   * - run
     - standard cells
     - SRAM macros, estimates
     - total
   * - stereo
     - 58.856
     - 25.899
     - 84.755
   * - mono
     - 31.596
     - 15.055
     - 46.651
   * - idle
     - 2.121
     - 1.289
     - 3.410

Leakage is small at the typical corner, and SLVT cells, 9.7% of the logic, carry most of it. The figures depend on each cell's state, so they differ a little between runs.

.. list-table:: Standard-cell leakage at TT by threshold voltage, fill and decap cells included, uW
   :header-rows: 1

   * - run
     - RVT
     - LVT
     - SLVT
     - total
   * - stereo
     - 17.4
     - 43.5
     - 167.1
     - 228.0
   * - mono
     - 18.6
     - 52.8
     - 188.8
     - 260.2
   * - idle
     - 20.3
     - 63.0
     - 218.6
     - 301.9
   * - cells
     - 231,644
     - 61,672
     - 28,108
     - 321,424

The SRAM macros' estimates scale with the clock like the standard cells: 2.664 mW for each TVC macro and 3.495 mW for each plane cache bank in stereo. The static IR drop of the grade is judged with the macros at 1.69 mW (256x128) and 0.90 mW (128x64), the 1.11 GHz figures scaled by 901/800.

Spare-cell base
---------------

From release 1.2 both grades carry 55 clusters of spare cells (specification, section "Spare cells"). The 110 spare flip-flops are free leaves of the clock tree, so their clock pins draw power in every mode, while the spare gates and tie cells draw only leakage. The figures below come from the own power check of the release runs r23 and r24 on their final layouts, by the same method as above. The tables above keep the figures of releases 1.0.1 and 1.1.

.. list-table:: Standard-cell power of the spare-cell base at TT, mW
   :header-rows: 1

   * - grade
     - stereo
     - mono
     - idle
     - mono of stereo
     - idle of stereo
     - the 660 spares
   * - ``tsu`` at 1.11 GHz (r23)
     - 51.64
     - 28.04
     - 2.16
     - 54.30%
     - 4.19%
     - 0.154
   * - ``tsu_1250`` at 1.25 GHz (r24)
     - 59.39
     - 32.29
     - 2.46
     - 54.36%
     - 4.14%
     - 0.174

The spares' own power is the same in the three runs, and their leakage is 0.09 uW of it. Idle rises from 3.55% to 4.19% of stereo in grade ``tsu`` and from 3.60% to 4.14% in grade ``tsu_1250``. About half of the rise is the spare flip-flops' own clock pins, and the rest lies in the tree and hold buffers of a layout that differs throughout, which was not broken down further.

Power revision (release 2.0)
----------------------------

Release 2.0 must bring stereo standard-cell power to at most 90% of release 1.2's, 46.5 mW in grade ``tsu`` and 53.4 mW in grade ``tsu_1250``, with mono and idle no higher in mW than in release 1.2 and within 60% and 15% of the new stereo figure, and the sign-off's ``cell_power_mw`` at least 10% below release 1.2's measured under the same configuration. Run r28 measured release 1.2 again as the baseline: 51.64, 28.04 and 2.16 mW (``tsu``) and 59.39, 32.29 and 2.46 mW (``tsu_1250``) by this report's method, and a ``cell_power_mw`` of 47.84 and 55.19 mW.

Where the power is
~~~~~~~~~~~~~~~~~~

``make power-kinds`` splits each run by kind of cell. The flip-flops' clock pins are separated from their data by a second power run on the same activity, with the data pins' toggles taken out and their duty kept.

.. list-table:: Release 1.2, stereo standard-cell power by kind, mW
   :header-rows: 1

   * - kind
     - ``tsu``
     - ``tsu_1250``
   * - clock buffers ahead of the gates
     - 1.13
     - 1.30
   * - clock buffers behind the gates
     - 9.04
     - 10.73
   * - clock gates
     - 1.86
     - 2.06
   * - flip-flop clock pins
     - 14.81
     - 16.68
   * - flip-flop data
     - 8.25
     - 9.21
   * - hold buffers
     - 0.33
     - 0.37
   * - repair buffers
     - 2.29
     - 3.03
   * - port buffers and spare cells
     - 0.37
     - 0.42
   * - combinational cells
     - 13.58
     - 15.60

Clock pins and the tree behind the gates are 46% of stereo. The flip-flops are clocked 22.6 million times in the stereo window and change on 27.9% of those loads. The gates themselves are tight: weighted by power, 95.9% of a gated group's clock power falls on cycles where some flip-flop of the group changes, so perfect enables per gate would save at most 0.86 mW in ``tsu``. Per register the bound is 3.72 mW, because many registers of a gated group reload values that do not change: relays that move a triangle's data through one hop a slot, multiplier partial products of operand slices that are zero, and position registers reloaded with the same corner.

Measures
~~~~~~~~

Each measure was written down with its predicted saving before its layout was run, from the breakdown or the trace of the RTL bench. RTL measures were judged on placed layouts without a tree (``make power-placed``), where the tree and the hold buffers are absent and the spread between layouts is small, and tree, hold and sizing measures on both grades' tree or routed layouts.

.. list-table:: Measures of the power revision, grade ``tsu`` unless named
   :header-rows: 1

   * - measure
     - reason from the breakdown
     - predicted
     - measured
     - taken
   * - finer enables (zero slices of multiplier operands, beat and lane positions, free-vector quarters, the projection's 1/w) and the lane's output ring
     - 8,137 of 11,283 flip-flops clocked a cycle loaded their own value, 905 of them in the output relay
     - 1.2 to 1.8 mW for the enables and about 1.7 mW for the ring, from 1,632 fewer clocked flip-flops a cycle
     - placed layout 41.88 to 38.70 mW (3.18 mW)
     - yes
   * - rings for the carry relay and the planes' difference and base banks
     - 699 more clocked flip-flops a cycle in relays
     - 1.36 mW (699 flip-flops at 1.95 uW each, the first round's measured rate)
     - placed layout 38.70 to 37.81 mW (0.90 mW); the ring's read multiplexers take part of the flip-flops' saving
     - yes
   * - clock gates of x3 and below
     - the builder sized gates to x8 and padded the fast branches with 169 single-load buffers behind the always-enabled lane gates (0.95 mW)
     - about 1 mW in each grade
     - tree stage 51.52 to 49.49 mW (``tsu``) and 59.21 to 56.78 mW (``tsu_1250``), OpenSTA with the stereo activity
     - yes
   * - macro clock gates taken up the tree, and hold repair of missed ends only at the tree stage
     - 2,070 of 3,726 hold buffers padded SRAM write pins whose clock came 33 ps late, 2.7 buffers a pin
     - 0.2 mW of the hold buffers' 0.33 mW
     - hold buffers at global route 3,680 to 2,192 (``tsu``) and 3,748 to 2,555 (``tsu_1250``)
     - yes
   * - gates of input-port registers taken up the tree
     - about 1,000 hold buffers on the input ports switch with the port data, idle included (0.25 mW of idle)
     - 0.2 mW of idle
     - hold buffers at global route 2,411 to 2,147; idle hold-buffer power 0.249 to 0.118 mW between closure runs c1 and c2
     - yes
   * - spare flip-flops behind the gate of their nearest register
     - the spare flip-flops' clock pins take 0.154 mW (``tsu``) and 0.174 mW (``tsu_1250``) in every mode, and the tree runs always-on branches to 55 clusters
     - 0.15 to 0.3 mW of idle, 0.1 mW of stereo
     - idle 2.00 to 1.64 mW (``tsu``) between closure runs c2 and c3, stereo 45.72 to 45.16 mW
     - taken back: the sign-off's equivalence check cannot decide the next states of gated spare flip-flops (r31)
   * - spare flip-flops out of the tree's build, then on the free tree: on the net of a clock gate or free register within 15 um, or behind a buffer of their own (r32)
     - as free sinks (c5) the spares raised grade ``tsu_1250``'s tree from 1,874 to 3,177 buffers and its stereo tree power from 10.61 to 12.45 mW against c4
     - about 1.3 mW of stereo in grade ``tsu_1250``
     - stereo 53.69 (c5) to 52.13 mW (c7) in grade ``tsu_1250``, 45.63 to 45.46 mW in grade ``tsu``; the tree above the gates takes 0.37 to 0.48 mW more than with gated spares
     - yes
   * - a port-register gate for which a whole level up is too early fed from that level through a small buffer
     - in c6, grade ``tsu_1250``'s position-edge gate could not move, and hold buffers on the position port's data took 0.17 mW more of idle than in c5
     - about 0.15 mW of idle in grade ``tsu_1250``
     - idle 2.541 (c6) to 2.379 mW (c7) in grade ``tsu_1250``; in grade ``tsu`` the same gate came out 13 ps later than in c6 and idle rose from 2.125 to 2.158 mW
     - yes
   * - SLVT data cells with 60 ps of setup slack back to LVT (``tsu_1250``)
     - SLVT cells carry 167 of 228 uW of the grade's stereo leakage in release 1.2
     - 0.1 mW
     - 53.44 to 53.22 mW on the second closure layout, 6,124 cells swapped
     - yes
   * - downsizing with the spare cells held by name
     - repair buffers and combinational cells take 15.9 mW
     - 0.3 mW
     - 0 cells resized at global route in either grade: the setup repair before it had already sized every cell for slack and area
     - no
   * - smaller clock buffers (BUFx2, BUFx3), a leaf slew aim of 45 ps, larger sink clusters, no BUFx16f and BUFx24
     - padding chains and low-fanout large buffers
     - 0.3 to 1.2 mW
     - +0.17, +1.24, -0.09 and +0.67 mW at the tree stage
     - no
   * - gate placement among its sinks, gate cloning, clock layer or spacing rules
     - gates stand a median 2.2 um from their sinks' middle, the spread gates are enabled 8% of the time, and wire capacitance differs by under 10% between layers
     - under 0.12, 0 and under 0.3 mW
     - not laid out
     - no
   * - operand isolation
     - the breakdown gives no figure for operator inputs that switch while the result is discarded, and every operand register loads on a valid bit, so no saving could be predicted
     - none
     - not laid out
     - no
   * - threshold swaps in grade ``tsu``
     - the grade has no SLVT cells, and its stereo leakage is 0.07 mW
     - none
     - not laid out
     - no

Results
~~~~~~~

The closure runs of r30 took every measure above into both grades; its last run, c4, met every target with the spare flip-flops behind gates (44.68 and 51.49 mW in stereo, 1.42 and 1.78 mW idle). With the spare flip-flops back on the free clock, the closure of release 2.0 is run c7 of r32, whose figures by this report's method stand below. The spares on the free clock cost about 0.5 to 0.6 mW in every mode against c4. Grade ``tsu``'s idle is 0.005 mW under release 1.2's 2.163 mW, far inside the spread between layouts (r28), so it meets the target on this layout only. The sign-off's power check under each grade's configuration gives ``cell_power_mw`` of 42.20 mW (``tsu``, 88.2% of release 1.2's 47.84 mW) and 48.49 mW (``tsu_1250``, 87.9% of 55.19 mW) on the c7 layouts (r33), from ``power_mw`` of 74.83 and 85.06 mW less 32.62 and 36.57 mW of macros. Release 2.1 lays both grades out again from the tree stage with the scan enable's hold repaired (r36), and its figures by this report's method stand beside those of release 2.0. Its ``cell_power_mw`` is 42.19 mW (``tsu``, 88.2%) and 48.50 mW (``tsu_1250``, 87.9%) in the release runs r37 and r38.

.. list-table:: Standard-cell power at TT, releases 2.0 (r32, c7) and 2.1 (r36) against release 1.2 (r23, r24), mW
   :header-rows: 1

   * - grade
     - run
     - release 1.2
     - release 2.0
     - release 2.1
     - target
   * - ``tsu``
     - stereo
     - 51.64
     - 45.46 (88.0%)
     - 45.45 (88.0%)
     - at most 46.5
   * - ``tsu``
     - mono
     - 28.04
     - 24.87 (54.70% of stereo)
     - 24.87 (54.71% of stereo)
     - at most 28.04 and 60%
   * - ``tsu``
     - idle
     - 2.163
     - 2.158 (4.75% of stereo)
     - 2.157 (4.75% of stereo)
     - at most 2.163 and 15%
   * - ``tsu_1250``
     - stereo
     - 59.39
     - 52.13 (87.8%)
     - 52.15 (87.8%)
     - at most 53.4
   * - ``tsu_1250``
     - mono
     - 32.29
     - 28.42 (54.51% of stereo)
     - 28.43 (54.51% of stereo)
     - at most 32.29 and 60%
   * - ``tsu_1250``
     - idle
     - 2.46
     - 2.379 (4.56% of stereo)
     - 2.360 (4.53% of stereo)
     - at most 2.46 and 15%

Limits of the measurement
-------------------------

The simulation has zero delay, so glitch power is not counted. Each figure rests on one window of 2,000 cycles. The idle run drives data on the input ports with valid low, which toggles the input buffers (about 0.4 mW of idle). Power at SS or FF was not measured.
