r31: rehearsal of a metal-only fix on release 2.0, grade tsu
============================================================

``make rehearsal GRADE=tsu`` ran on the final layout of closure run c4 (commit c8c7d67), under ``eco/rehearsal_tsu.toml``: the main design description, the grade's locked limits, a ``[frozen]`` table that starts from the c4 final DEF, and goals of no cell added, removed, resized or moved.

The rehearsal script took the spare buffer ``spare_45_buf`` into the two-pin net ``_05691_`` (``rebuffer8772`` to a cell of lane 1), the one with the shortest detour among those with at least 150 ps of setup and 30 ps of hold slack. Three nets were routed again, with no wiring fault and no router violation:

::

   spares_taken 1 spare_45_buf
   nets_rerouted 3 _05691_ spare_45_buf_y spare_45_low
   slack slow setup 26.5 -> 26.5 ps, hold 23.0 -> 23.0 ps
   slack fast setup 204.0 -> 204.0 ps, hold 8.2 -> 8.2 ps
   watched rebuffer8772/A setup 479.3 -> 457.0 ps, hold 87.7 -> 98.1 ps

The spare check passed with the spare taken listed, and failed as it must on the list that names a free buffer of another cluster in its place (``spare_45_buf/A`` is then neither tied nor open).

The sign-off's checks of the rehearsal ended SIGNOFF FAIL after 3,075 s, with 16 passed: size, structure, crossings, frozen (8 of 8 items), LVS, parasitics, electrical, slack (36 of 36), corners, routing (6 of 6), exceptions, clocks (10 of 10), constrained, DRC, sdc and the RTL comparison (7 of 7, 3,781 of 118,074 points on random cycles). The equivalence check failed one item of six:

::

   registers error 84 of 38564 registers' next states are undecided: spare_00_flop0, spare_00_flop1,
   spare_02_flop0, spare_03_flop1, spare_05_flop0 and 79 more

The undecided registers are spare flip-flops. Since closure run c3 each spare flip-flop is clocked behind the gate of its nearest register, so its state stays unknown until that gate first opens, where a free-running spare loads its tied-low D on the first edge. The rehearsal's layout is c4's with one buffer, so the release runs of release 2.0 would fail the same check on both grades. The measure is therefore to be taken back: the spare flip-flops return to the free clock, and both grades are closed again before the release. In c2, before the measure, idle was 2.00 mW (``tsu``) and 2.72 mW (``tsu_1250``) with the rest of the revision's idle measures still to come; the measure's share of c3's idle saving is about 0.15 to 0.3 mW, so idle is expected to stay under release 1.2's 2.16 and 2.46 mW, which the next closure run must show. Grade ``tsu_1250``'s rehearsal was not run.
