r25: view drop on both grades, a metal-only change of release 1.2
=================================================================

The view drop of release 1.3 was laid out on the final layouts of release 1.2 with the layout script ``eco/view_drop.tcl`` of commit 9d11da0, by ``make final views CHANGE=view_drop GRADE=tsu`` and the same with ``GRADE=tsu_1250``. The metal-only stage copied each grade's routed database to ``build/eco/GRADE/base.odb``, ran the script and routed again the nets whose pins changed. Both bases are the final layouts of runs r20 and r21, whose final DEFs match the committed layout sums. The stage took 50 s on grade tsu and 51 s on grade tsu_1250.

First try
---------

The first placement took the nearest free spare of each kind for every cell. The drop bits were spread over clusters 02, 03, 08 and 09, one shared enable inverter drove four AO22 pins over about 60 um, and an OA22 stood on the D pin of each fetched view register. Setup fell to -89.6 ps at 901 ps and -128.5 ps at 800 ps at the drop flip-flops, and to -71.8 ps and -60.9 ps at the fetched view registers.

On grade tsu the drop flip-flop's path started at the control gate's enable, which arrives 797 ps into the 901 ps cycle. It then passed the spare BUFx2 with 17 fF of load, the shared INVx1 with 17.7 fF (148 ps of delay, 204 ps of slew), an AO22, and a NOR2 driving a 27 um wire to the flip-flop. At each fetched view register the AND5x1 that forms the view bit drove a 43 um wire to the OA22x2, and the gate's output came back the same way to a D pin that had only 67.2 to 68.8 ps (tsu) and 85.7 to 87.7 ps (tsu_1250) to spare.

Fix
---

The late signal is the enable, so each bit now keeps its flip-flop, AO22 select, NOR2 clear and its own enable inverter in one cluster, and the four clusters are those nearest the enable's driver, ``u_config.u_control_gate._04_`` (clusters 09, 03, 10 and 15 for bits 0 to 3). One BUFx2 beside that driver is the only new pin on the enable. The view bits are gated on the mask input E of the AND5 that drives each fetched view bit (``u_dispatch._11650_`` to ``_11653_``, the same in both grades), where the mask arrives early, and the OA22 there gives mask and not drop. The value bits come from nets of the head packet register's buffer tree with at least 60 ps of setup slack, since the register's QN has only 19.9 to 30.5 ps (tsu) and 24.5 to 33.1 ps (tsu_1250).

.. list-table:: Setup at SS in the router's timer, first try and final placement (ps)
   :header-rows: 1

   * - pin
     - tsu, first try
     - tsu, final
     - tsu_1250, first try
     - tsu_1250, final
   * - D of the drop flip-flops, worst
     - -89.6
     - +106.4
     - -128.5
     - +80.4
   * - D of ``u_dispatch.fetch_views_q[0..3]``, worst
     - -71.8
     - +67.2
     - -60.9
     - +85.2

Final placement
---------------

.. list-table:: Router's timer, release 1.2 and the change (ps)
   :header-rows: 1

   * - figure
     - tsu, 1.2
     - tsu, r25
     - tsu_1250, 1.2
     - tsu_1250, r25
   * - setup at SS
     - +19.9
     - +19.8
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
   * - setup at the driver of the control gate's enable
     - +295.6
     - +106.4
     - +287.0
     - +80.4
   * - setup at D of ``u_dispatch.fetch_views_q[0..3]``
     - +67.2 to +68.8
     - +67.2 to +69.1
     - +85.7 to +87.7
     - +85.2 to +87.7
   * - new paths, setup at D of the drop flip-flops
     -
     - +106.4 to +123.3
     -
     - +80.4 to +87.2
   * - new paths, hold at D of the drop flip-flops
     -
     - +82.0 to +101.3
     -
     - +87.2 to +93.1
   * - spares taken
     - 0
     - 26
     - 0
     - 25
   * - nets routed again, stage's count
     -
     - 43
     -
     - 41
   * - wiring faults, router violations
     -
     - 0, 0
     -
     - 0, 0

The worst path through the enable's net is now that of the drop flip-flops. The view bits' D pins moved by at most 0.6 ps. The QN of the configuration reset register, which now also drives the reset inverter, went from +162.9 to +129.4 ps of setup (tsu) and from +125.3 to +94.9 ps (tsu_1250).

.. list-table:: Spares taken
   :header-rows: 1

   * - role
     - tsu
     - tsu_1250
   * - ``drop_flop[0..3]``
     - ``spare_09_flop0``, ``spare_03_flop0``, ``spare_10_flop0``, ``spare_15_flop0``
     - the same
   * - ``drop_select[0..3]``, ``drop_clear[0..3]``, ``enable_inverter[0..3]``
     - ``ao``, ``nor`` and ``inv0`` of clusters 09, 03, 10 and 15
     - the same
   * - ``enable_buffer``, ``reset_inverter``
     - ``spare_09_buf``, ``spare_09_inv1``
     - the same
   * - ``value_inverter[0..3]``
     - ``spare_03_inv1``, ``spare_02_inv0``, ``spare_10_inv1``, ``spare_15_inv1``
     - ``spare_03_inv1``, none, ``spare_10_inv1``, ``spare_15_inv1``
   * - ``view_gate[0..3]``
     - ``spare_04_oa``, ``spare_10_oa``, ``spare_05_oa``, ``spare_03_oa``
     - the same

The value nets are ``net2055``, ``net2064``, ``net6722`` and ``net7577`` on grade tsu, each with the true value and so through an inverter. On grade tsu_1250 they are ``net2074``, ``net9090``, ``net9091`` and ``net14702``, and ``net9090`` carries the inverted value, so bit 1 needs no inverter there. The value nets keep at least +77.2 ps (tsu) and +90.8 ps (tsu_1250) of setup after the change.

From ``build/eco/tsu/reports/metal_eco.txt``:

::

   spares_taken 26 spare_02_inv0 spare_03_ao spare_03_flop0 ...
   nets_rerouted 43 net10523 net2055 net2064 ...
   wiring_faults 0
   router_violations 0
   slack slow setup 19.9 -> 19.8 ps, hold 23.5 -> 23.5 ps
   slack fast setup 225.5 -> 225.5 ps, hold 8.1 -> 8.1 ps
   watched u_dispatch.fetch_views_q\[2\]$_DFF_P_/D setup 67.2 -> 67.2 ps, hold 91.7 -> 90.6 ps
   watched u_config.u_control_gate._04_/Y setup 295.6 -> 106.4 ps, hold 102.3 -> 104.3 ps
   new spare_15_flop0/D setup 106.4 ps, hold 101.3 ps
   new spare_03_oa/B1 setup 474.5 ps, hold 108.6 ps

From ``build/eco/tsu_1250/reports/metal_eco.txt``:

::

   spares_taken 25 spare_03_ao spare_03_flop0 spare_03_inv0 ...
   nets_rerouted 41 _10198_ net13368 net14702 ...
   slack slow setup 9.5 -> 9.5 ps, hold 21.9 -> 21.9 ps
   slack fast setup 178.4 -> 178.4 ps, hold 8.2 -> 8.2 ps
   watched u_config.u_control_gate._04_/Y setup 287.0 -> 80.4 ps, hold 87.6 -> 87.3 ps
   new spare_03_flop0/D setup 80.4 ps, hold 93.1 ps

Checks
------

The sign-off's frozen check, run alone on grade tsu, passed 8 of 8 items in 273 s, with no cell added, removed, resized or moved and the base layers, pins, pin order, outline, V7, M8, V8 and M9 unchanged. It counts 50 nets rerouted against the stage's 43. A comparison of the final DEFs with the base's finds the other seven nets with their pins unchanged and their wires moved by the detailed router beside the changed nets. The same comparison on grade tsu_1250 finds 41 nets with changed pins and seven with moved wires.

The sign-off's design, bench, coverage and mutant checks on the patched copy, under ``eco/tsu.toml``, passed. The twelve bench runs took 10.6 s, coverage reached 99.75% of lines and 99.37% of branches, and 30 of 30 and 19 of 20 mutants were caught. The survivor is the mutant that drops lane 1's reset of its last-slot bits, known from release 1.2 and proved equivalent by ``make equiv-mutant``. The design and bench checks under ``eco/tsu_1250.toml`` passed as well, with the twelve runs in 10.1 s at 800 ps.

Not checked here: the sign-off of the change as a whole (timing in the sign-off's timer, equiv, rtl, routing, DRC, LVS, power, IR drop, faults and goals), the released bench at gate level under ``eco/released_bench_GRADE.toml``, the frozen check on grade tsu_1250, the project's own checks and ``make equiv-eco``. These are in the release records r26 (tsu) and r27 (tsu_1250).
