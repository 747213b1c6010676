r05: first whole sign-off
=========================

The sign-off command ran whole on the first routed layout (r03, commit 63d12cb's RTL, flow of that session), in both modes at SS, TT and FF, in 35 minutes with four jobs. 23 checks passed. These lines are from its log:

.. code-block:: text

   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  slack        36 of 36 items passed, 639 s
   PASS  clocks       10 of 10 items passed, 1352 s
   PASS  routing      6 of 6 items passed, 1354 s
   PASS  power        3 of 3 items passed, 1606 s
   FAIL  ir           0 of 2 items passed, 1760 s
           fail drop/VDD: 3.2321 % (at most 3), 22.6 mV at clkbuf_leaf_1_g_lane_0__u_lane_u_planes_u_second__0179_ (85.914, 169.83)
           fail drop/VSS: 3.3673 % (at most 3), 23.6 mV at clkbuf_leaf_3_g_lane_0__u_lane_u_planes_u_second__0179_ (92.988, 166.32)
   PASS  gatesim      24 of 24 items passed, 1890 s
   FAIL  drc          3 of 4 items passed, 2099 s
           fail rule/M6.W.2: 134 of 'Max. vertical width of M6 : 640nm' at (13.26, 133.80) in tsu, (18.66, 133.80) in tsu, (24.06, 133.80) in tsu and 131 more; stock blocks have none
   PASS  rtl          7 of 7 items passed, 2144 s
   FAIL  mutants      1 of 2 items passed, 2482 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +28.7 / +195.4 / +253.4 ps
   * - hold slack, func, SS / TT / FF
     - +23.7 / +18.3 / +8.7 ps
   * - clock latency (SS), skew, clock-pin slew (TT)
     - 259 ps, 32.8 ps, 33.0 ps
   * - port skew
     - 11.8 ps
   * - synthesized / placed cells
     - 88,742 / 105,376
   * - core, die
     - 185.38 x 177.12 um, 189.70 x 181.44 um
   * - utilization
     - 72.5%
   * - power at TT on the workload (macros 21.1 mW)
     - 45.2 mW
   * - static drop VDD / VSS
     - 3.23% / 3.37%
   * - lines and branches covered
     - 99.7% / 97.4%

The other failures were of the configuration, not the design: the reserved packet bits were not listed as unread inputs (structure), a crossing entry for the shift mode matched nothing because that mode is not searched (crossings), the committed feed points carried a different first line from the generated ones (rebuilt), and ``runs/signoff.csv`` had no row yet (record). The drop and the M6 width markers come from the power grid and are taken up in r04. The mutants are taken up in the testbench.

The DRC deck ran on 73 of the die's 361 windows, so the M6.W.2 count covers only those windows.
