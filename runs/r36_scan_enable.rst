r36: scan enable timed in mode shift
====================================

The shift constraints held ``scan_en`` at 1 by case analysis, and the functional constraints hold it at 0. The timer treats a port under case analysis as a constant and drops its arcs, so no mode timed ``scan_en`` into the SE pins of the 38,548 scan flip-flops or into the test enables of the clock gates, and the shift constraints' input delay of 4.5 ns on the port acted on nothing. The sign-off's shift timing and the flow's shift report read the same constraints. The flow's hold repair at the tree, global-route and ECO stages freed the enable, but cut its own paths with a false path.

Commit a601540 removes the case analysis from the shift constraints, so that ``scan_en`` is timed like the other north inputs, lets hold repair see the enable's own paths at all three stages, and makes the final shift report give the worst setup and hold slack of paths from ``scan_en`` at each corner. The stage fails when a check finds no such path, and the route check fails on a missing figure, on ``none`` and on a negative slack. The enable's minimum input delay is 0 from the registers' mean clock arrival in both modes, so the hold checks that the flow repairs in its functional session with the enable free are those of mode shift.

Released layouts under the new constraints
------------------------------------------

The final shift report of the new flow was run on the final layouts of release 2.0 (rebuilt from commit 7f6dbfd, final DEFs equal to the committed sums), with the new shift constraints. Each grade has one miss, at the SE pin of ``g_lane[0].u_lane.u_recip.u_mul4.g_part[0].slice_q[0]``, a register placed 2.4 um below the ``scan_en`` pin that repair had left on the port's own net beside three repair buffers. The report's path at SS in grade ``tsu``:

::

   298.7  input external delay (mean clock arrival, reference register)
   336.1  v .../slice_q[0]$_DFF_P_/SE   (port net, 105 ps slew)
   360.6  data required time (clock 349.8, uncertainty 8.0, hold 2.8)
   -24.6  slack (VIOLATED)

.. list-table:: Paths from ``scan_en`` in mode shift on release 2.0's layouts (router's timer)
   :header-rows: 1

   * - grade
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``tsu``
     - +2,961.2 ps
     - -24.6 ps
     - -24.6 ps
   * - ``tsu_1250``
     - +3,543.7 ps
     - -38.9 ps
     - -29.2 ps

In grade ``tsu`` no other path from the enable came within 40 ps of a miss at either corner. Grade ``tsu_1250`` was not counted that way.

New layouts
-----------

Both grades were laid out again with the new flow from the tree stage on (``make final``, then ``make -j3 check-power``), on placed databases equal to release 2.0's. At the tree stage hold repair found 926 endpoints under the margin in grade ``tsu`` (534 before) and inserted 1,459 hold buffers (1,446 before). In grade ``tsu_1250`` the tree stage found 540 (464) and inserted 876 (870), and the global-route stage found 347 (244) and inserted 734 (460).

.. list-table:: Final layouts of r36 against release 2.0 (c7 of r32)
   :header-rows: 1

   * - figure
     - ``tsu`` 2.0
     - ``tsu`` r36
     - ``tsu_1250`` 2.0
     - ``tsu_1250`` r36
   * - setup at SS, func (router's timer)
     - +14.6 ps
     - +18.4 ps
     - +5.4 ps
     - +5.6 ps
   * - hold at FF, func and shift (router's timer)
     - +8.0 ps
     - +7.6 ps
     - +7.7 ps
     - +8.1 ps
   * - paths from ``scan_en``: setup at SS, hold at SS and FF
     - not timed
     - +2,947.5, +66.0 and +14.8 ps
     - not timed
     - +3,533.8, +50.0 and +11.0 ps
   * - hold buffers
     - 1,951
     - 1,995
     - 1,463
     - 1,751
   * - cells, cell area
     - 164,688, 27,445 um2
     - 164,639, 27,445 um2
     - 164,699, 27,389 um2
     - 164,905, 27,414 um2
   * - SLVT
     - 0.0%
     - 0.0%
     - 6.0%
     - 5.71%
   * - stereo, mono, idle standard-cell power (own check)
     - 45.46, 24.87, 2.158 mW
     - 45.453, 24.869, 2.157 mW
     - 52.13, 28.42, 2.379 mW
     - 52.154, 28.428, 2.360 mW
   * - register spread at SS, spares aside; largest register clock slew (flow's clock report)
     - 56.3 ps, 56.8 ps
     - 56.1 ps, 56.7 ps
     - 54.9 ps, 63.4 ps
     - 55.2 ps, 63.8 ps

Every power target still holds: stereo at most 90% of release 1.2's (46.48 and 53.45 mW), mono at most release 1.2's and 60% of stereo (54.71% and 54.51%), idle at most release 1.2's (2.163 and 2.46 mW) and 15% of stereo (4.75% and 4.53%). Grade ``tsu``'s idle power is 0.006 mW under release 1.2's. The abstract equals release 1.0's. The route check passed on both grades with no pending row. The stamp check and the constraints check passed.

The final shift report fails on the former constraints. Run on grade ``tsu``'s new layout with the shift constraints of commit 7f6dbfd, it wrote ``enable_slack setup slow none`` and the three other lines alike, and stopped with "final timing: 4 checks find no path from scan_en in mode shift".

Sign-off's timer
----------------

The sign-off's timing checks (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions) ran on both new layouts from the working tree at commit d385b1e, first without and then with ``--record``, one grade beside the other at four jobs each:

::

   signoff run signoff/GRADE.toml --only timing --record -j 4 --out build/signoff/rec_GRADE

Every item passed in both runs of both grades (corners 11, parasitics 3, slack 36, clocks 10, electrical 13, sdc 20, constrained 19, exceptions 3). The recording runs took 2,483 s (``tsu``) and 2,348 s (``tsu_1250``), most of it in the exception and constraint audit. They renewed the timing figures of ``runs/signoff.csv``. The count of timed endpoints rose from 157,112 to 196,824, since mode ``shift`` now times the SE pins and the clock gates' test enables, and the exceptions fell from 6 to 5, since the case analysis of mode ``shift`` counted as one.

.. list-table:: Sign-off's timer on the r36 layouts
   :header-rows: 1

   * - figure
     - ``tsu``
     - ``tsu_1250``
   * - setup at SS, func (release 2.0)
     - +24.8 ps (+26.1)
     - +12.9 ps (+12.9)
   * - hold at FF, func and shift (release 2.0)
     - +4.7 ps (+5.5)
     - +4.6 ps (+1.4)
   * - setup at SS, shift (release 2.0)
     - +2,962.8 ps (+5,050)
     - +3,563.5 ps (+5,081)
   * - largest clock-pin slew at TT, at most 60 ps
     - 45.8 ps
     - 58.4 ps
   * - port registers from the mean at SS, at most 45.05 and 40 ps
     - 36.6 ps
     - 35.6 ps

The worst shift setup is now on the enable's paths. In grade ``tsu`` the sign-off's report gives ``scan_en`` into the test enable of ``u_plane_cache.u_read_gate.u_icg``, arriving at 7,134 ps after the 4.5 ns input delay, and the router's timer gives +2,947.5 ps for the same kind of path (+3,533.8 ps in grade ``tsu_1250``). In mode ``shift`` the clocks check now counts every scan flip-flop as a port register, since each takes ``scan_en``, and bounds them at 5% of the 10 ns period. The spare flip-flops, whose clock arrives early, are the farthest, at 221 ps (``tsu``) and 204 ps (``tsu_1250``) from the mean against 500 ps.

Not checked here: the enable's own hold slack in the sign-off's timer, which its reports do not give apart from the worst path of each mode and corner. The worst hold path in mode ``shift`` at FF is a data path with +4.7 and +4.6 ps, so every path from the enable meets hold by at least that much.
