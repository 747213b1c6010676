r32: spare flip-flops back on the free clock, closure runs c5 to c7
===================================================================

The closure of r30 (c4) clocked each spare flip-flop behind the gate of its nearest register, which the sign-off's equivalence check cannot follow (r31). These runs put the spare flip-flops back on the free clock and closed both grades again, each with ``make final kinds views`` and then ``make -j3 check-power`` (run after the layout, never beside it). Power is the own check's (routed netlist, extracted wires, TT, stereo window, zero delay); timing is the router's, at SS for setup and FF for hold. The RTL and synthesis are those of c4 (commit 70dcc3d); only the clock tree stage changed.

- c5 (commit b34ce97): the spare flip-flops are free sinks of the tree builder again, as in releases 1.2 and 1.3.
- A tree-stage trial (not committed): the spare flip-flops out of the tree's build, then each wired to the free net of the nearest clock gate or free register. It was stopped at the tree stage (see below).
- c6 (not committed): the spare flip-flops out of the tree's build, then each cluster behind a buffer of its own (the smallest clock buffer), placed at the nearest clock gate or free register on the free tree and fed from its net.
- c7 (commit cf9e5d5): as c6, but a cluster within 15 um of such a sink joins its net without a buffer (``SPARE_CLOCK_DIRECT``), and a port-register gate for which a whole level up is too early takes its clock from that level through a small buffer of its own.

.. list-table:: Closure runs c5 to c7 against release 1.2 and c4
   :header-rows: 1

   * - run
     - grade
     - stereo (mW)
     - mono (mW)
     - idle (mW)
     - setup
     - hold
     - hold buffers
     - SLVT
   * - release 1.2 (r20, r21)
     - ``tsu``
     - 51.64
     - 28.04
     - 2.16 (2.163)
     - +19.9 ps
     - +8.1 ps
     - 3,726
     - 0.0%
   * - c4 (r30, gated spares)
     - ``tsu``
     - 44.68
     - 24.04
     - 1.42
     - +26.5 ps
     - +8.2 ps
     - 1,550
     - 0.0%
   * - c5
     - ``tsu``
     - 45.63
     - 24.94
     - 2.149
     - +20.3 ps
     - +8.1 ps
     - 2,067
     - 0.0%
   * - c6
     - ``tsu``
     - 45.86
     - 25.10
     - 2.125
     - +14.2 ps
     - +8.1 ps
     - 1,839
     - 0.0%
   * - c7
     - ``tsu``
     - 45.46
     - 24.87
     - 2.158
     - +14.6 ps
     - +8.0 ps
     - 1,951
     - 0.0%
   * - release 1.2 (r20, r21)
     - ``tsu_1250``
     - 59.39
     - 32.29
     - 2.46
     - +9.5 ps
     - +8.2 ps
     - 3,770
     - 9.87%
   * - c4 (r30, gated spares)
     - ``tsu_1250``
     - 51.49
     - 27.88
     - 1.78
     - +13.7 ps
     - +7.9 ps
     - 1,683
     - 5.8%
   * - c5
     - ``tsu_1250``
     - 53.69
     - 29.20
     - 2.432
     - +12.5 ps
     - +8.1 ps
     - 1,839
     - 5.2%
   * - c6
     - ``tsu_1250``
     - 52.32
     - 28.55
     - 2.541
     - +6.6 ps
     - +8.1 ps
     - 1,890
     - 5.8%
   * - c7
     - ``tsu_1250``
     - 52.13
     - 28.42
     - 2.379
     - +5.4 ps
     - +7.7 ps
     - 1,463
     - 6.0%

c7 is the closure of release 2.0. Its stereo power is 88.0% (``tsu``) and 87.8% (``tsu_1250``) of release 1.2's, mono is 54.70% and 54.51% of stereo, and idle 4.75% and 4.56%. In mW, mono and idle are below release 1.2's in both grades; grade ``tsu``'s idle is 2.158 mW against release 1.2's 2.163 mW, a margin of 0.005 mW, which is far inside the spread between layouts that differ in no function (about 0.5 mW in stereo, r28) and would not survive another layout of the grade.

c5
--

With the spares as free sinks, the builder made 1,817 clock buffers in grade ``tsu`` and 3,177 in grade ``tsu_1250``, whose tree (latency 349 to 370 ps by the builder) took 12.45 mW in stereo against c4's 10.61 mW: 0.49 mW more above the gates, 1.38 mW more behind them, and 0.17 mW in the spares' own clock pins. Grade ``tsu`` met every target; grade ``tsu_1250`` missed the stereo target (53.69 against 53.4 mW).

Tree-stage trial
----------------

With the spares left out, the builder made 1,874 buffers in grade ``tsu_1250``. Wiring each spare flip-flop to the free net of its nearest gate or free register put up to 69 um of wire and two clock pins on nets that clock the gates, which slowed the gates' clocks: the spread of the registers' arrivals at the tree stage rose to 105 ps at SS (74 ps in grade ``tsu``), the tree stage inserted 2,628 hold buffers, and setup read -89.9 ps after the tree stage's repair. The run was stopped there.

c6
--

A buffer per cluster kept the tree as built: the registers' spread at SS was 38 ps at the tree stage of grade ``tsu_1250``, and stereo fell to 52.32 mW, with the tree behind the gates back at 8.74 mW. Idle, however, rose to 2.541 mW, over release 1.2's 2.46 mW. The idle breakdown put 0.17 mW more than c5 in hold buffers that switch with the position port's data: the position-edge gate (135 registers) could not take its clock from the level above, which would have put its registers more than 4% of the period before the mean, and its port data kept -40.4 ps of hold slack for the repair to pad. The 55 buffers and their wires took the tree above the gates to 1.39 mW (c4: 0.96 mW).

c7
--

Clusters within 15 um of a sink on the free tree join its net directly (22 of 55 clusters in grade ``tsu``, 20 in grade ``tsu_1250``), the rest take a buffer. A gate for which a whole level up is too early takes its clock from that level through a buffer of its own (two gates in grade ``tsu``, one in grade ``tsu_1250``): the position-edge gate of grade ``tsu_1250`` then stands 30.5 ps before the mean with -7.9 ps of hold slack before repair. In grade ``tsu`` the tree came out differently, and the same gate stands 19.2 ps before the mean with -41.1 ps, so its port data took more hold buffers than in c6; its idle rose from 2.125 to 2.158 mW.

Power by class in stereo (mW; the clock root is the tree above the gates):

::

   grade     run  clock_root clock_gated clock_gate seq_free seq_gated combinational
   tsu       c4      0.791      6.942      0.847     0.184    19.284     16.631
   tsu       c7      1.269      7.217      0.910     0.339    19.250     16.481
   tsu_1250  c4      0.956      8.574      1.085     0.206    21.613     19.064
   tsu_1250  c7      1.326      8.738      1.150     0.380    21.554     18.990

So the spare flip-flops on the free clock cost about 0.5 to 0.6 mW in every mode in c7, against about 0.17 mW in their own clock pins when they sat behind gates.

The flow's clock report of c7 lists the spare flip-flops apart: they arrive 63 to 225 ps at FF (mean 162 and 164 ps) against the registers' 168 to 209 ps (``tsu``) and 173 to 209 ps (``tsu_1250``). The registers' spread at SS, spares aside, is 56.3 and 54.9 ps, above the tree's aim of 30 ps (c4: 44.9 and 45.2 ps). The largest clock slew at a register pin over all corners is 56.8 and 63.4 ps in the flow's report; the sign-off's bound of 60 ps is at TT and is judged by its clocks check.

Checks on c7
------------

- The final netlist of grade ``tsu`` is equivalent to the RTL (``make equiv NETLIST_TO_CHECK=build/tsu/final/tsu.v``, 58 s).
- The sign-off's equivalence check alone (``signoff run signoff/tsu_1250.toml --only equiv``) passed 6 of 6 items on c6's layout of grade ``tsu_1250``, whose spare flip-flops are free as in c7; on c4's layout it had failed on 84 gated spares (r31).
- ``make check-spares``, ``check-gated``, ``check-slvt`` and ``route-check`` passed on both grades; the abstract equals release 1.0's (sha256 0106376f...), and the final DEFs of c7 are in ``flow/tsu_layout.sha256`` and ``flow/tsu_1250_layout.sha256``.

What was not checked here
-------------------------

The sign-off's timer, clocks, power, IR drop and function checks on c7 are judged in the recording runs and the release runs (r33 to r35). The half-step buffer of the port gates was tried once per grade; whether it saves hold buffers in general was not measured apart from the spare change. One layout of each grade decided each step.
