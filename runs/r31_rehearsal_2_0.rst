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

The sign-off's checks of the rehearsal passed: size, structure, crossings, frozen (8 of 8 items), LVS, parasitics, electrical, slack (36 of 36), corners, routing (6 of 6), exceptions, clocks (10 of 10), constrained, DRC and sdc. The logic group (equivalence and RTL comparison) was still running when the session's work landed, and grade ``tsu_1250``'s rehearsal was not run; both are open.
