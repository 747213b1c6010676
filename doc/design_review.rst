Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, by working concrete cases through it. Each finding below was shown with a failing case, and the plan was changed before the RTL was written. A second round of cases, read from the plan and the requirements, followed (S1 to S4). No target was eased. The last column names the testbench run (``+test=NAME``) or the flow step that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - R1
     - high
     - A new vertex that maps to the TVC set of a cached vertex of its own triangle overwrites it before assembly reads it. In mono, the fan (c, c+63, c+64) comes out as (c+64, c+63, c+64) and is culled, and so does every triangle of a grid whose rows are 64 indices apart.
     - New vertices reach assembly straight from the snap stage. A triangle-view reads its cached vertices at its first beat, ahead of its own TVC writes and those of younger triangle-views.
     - ``collide``
   * - R2
     - high
     - With registered ready, a write to index 5 can be accepted while a primitive naming the old 5 is queued, and a younger primitive naming the new 5 follows. The write then waits for the younger primitive while the primitive waits for the write, or the younger primitive reads the old position.
     - Writes and packets keep the order of acceptance, a write first within a cycle. A write is applied once no older primitive naming its index is left unissued, and a primitive goes once no older write to its indices is left unapplied.
     - ``rewrite``
   * - R3
     - high
     - In stereo with two lanes, the views of one primitive are issued over several slots. A rewrite of its indices applied between them invalidates the TVC, and the later views then validate entries with the old positions, which a younger primitive hits.
     - The order of R2 applies a write only after every view of every older primitive naming the index has been issued.
     - ``rewrite`` (stereo, two lanes, stalls)
   * - R4
     - high
     - With ``tri_ready`` registered before use, the output register moves on the previous cycle's ready, so a descriptor is taken twice or never.
     - ``tri_ready`` enables the output register and pops the queue in its own cycle at the east edge. A registered copy feeds the hold bits only.
     - ``backpressure``
   * - R5
     - high
     - Free bits, written-entry bits and TVC tags behind clock gates see no edge in reset if their gates are closed, so entries held before reset stay taken and a lane holds for good.
     - Every enable of a group with reset values includes the internal reset, and the minimum reset length covers that latency.
     - ``reset``, four-state simulation from a random start
   * - R6
     - high
     - A ready register shows its old value in the first cycle of reset, and a transfer accepted then is lost when the logic behind it resets.
     - Every ready output is its register ANDed with the complement of the reset copy of the logic behind it.
     - ``reset`` (assertion on every ready in every reset cycle)
   * - R7
     - high
     - A vertex clipped at the near plane with x = 2 and w = 0.05 projects to 41,984 pixels, outside 16.8, and a visible triangle is culled. The foveal insets reach the limit sooner.
     - The front end clips to the intersection of the enabled views' guard-band frusta. The interface document states the contract and derives the bound. A breach culls, as a defined result.
     - ``cull`` (just inside and just outside in every view)
   * - R8
     - high
     - Ungated tags, valid bits, free bits, written bits and single queue entries alone make about 1,600 flip-flops, which leaves 87% to 90% gated.
     - Two levels of gating (lane gate ahead of stage gates) and a gate on every register with a load enable. Only valid bits, hold bits, counters and state machines stay on the free clock.
     - gated-flop count on the synthesized and routed netlists
   * - R9
     - medium
     - Stereo writes take 0.5 plane accesses a cycle. With 1.5 reads an entry, writes fall to 0.4 a cycle and the lane rate to five cycles, and a rasterizer that reads every cycle stops all writes.
     - The interface document states the read budget as a condition of the four-cycle rate. The write queue and hold margins cover the longest burst that the budget allows.
     - ``workload`` (throughput figure), ``readstorm``
   * - R10
     - medium
     - Mono power is about S/2 + I/2 + 3F/2, so idle power at its own limit of 15% already gives 57.5% before the front end, which runs at twice the stereo rate.
     - Design budget of idle at most 8% and front end at most 3% of stereo. The lane gate stops the idle lane's branch, and the ingress, queues and tag lookups are gated by valid and view mask.
     - power script on the stereo, mono and idle runs of the routed netlist
   * - S1
     - high
     - Two views share lane 0. View 0 fills its 64 entries while view 2's triangle-views are culled, and the next primitive is visible in both. The lane holds on view 0, and a rasterizer that waits for a view 2 descriptor before releasing view 0 entries never gets it.
     - The interface contract requires the rasterizer to release entries without waiting for any further descriptor of any view.
     - ``fill``
   * - S2
     - high
     - With a direct-mapped TVC, the two-row strip i, i+64, i+1, i+65 evicts on every triangle, so each triangle-view has two misses and takes eight cycles, although only one vertex is new to it.
     - Each view's part of the TVC is two-way set associative with LRU replacement. The strip is part of the throughput workload.
     - ``workload``
   * - S3
     - high
     - A vertex out of the 16.8 range culls the triangle-view that misses on it, but its TVC entry keeps only x, y, z and 1/w, so a later triangle-view that hits on it is not culled.
     - The TVC entry keeps an out-of-contract bit, and a hit on a broken vertex culls as a miss does.
     - ``cull`` (a bad vertex shared by two triangles)
   * - S4
     - medium
     - A batch of writes to indices that no queued primitive names waits until every older primitive has been issued, so the lane idles for about 60 cycles in every 256 and averages nearly five cycles a triangle-view.
     - A write waits only for older primitives that name its index, and a primitive waits only for older writes to its own indices.
     - ``workload`` (batched writes), ``rewrite``

Two-lane review
---------------

The change of the configuration wiring (each lane takes only the settings of its own views) and the two-lane floorplan were reviewed from the requirements, the specification, the RTL change and the floorplan scripts, by a reviewer who had no part in them. The mapping of views to lanes and slots was worked through for one, two and three lanes, the outline, keep-out, pins and plane read path were recomputed, and a cycle model of the shared plane write queue was run under read patterns that keep to the read budget (each lane held 99.9% of its rate over 20,000 cycles). Nothing broke function or a target.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - T1
     - medium
     - At three lanes the floorplan stacks three TVC pairs of 67.2 um in one column of a 177.12 um core, so the middle pair overlaps both others.
     - The floorplan stops with a message above two lanes, and the specification says that it covers one and two lanes. Three lanes stay legal in the RTL and the bench.
     - floorplan step
   * - T2
     - medium
     - The lane gate's enable takes ``beat_valid`` from the dispatcher, another unit, and the gate's clock is about 200 ps ahead of its flip-flops, so the specification's budget of the whole cycle less 30 ps overstated its margin by about 170 ps.
     - The timing budgets give the lane and beat gates their own budget, and the measured enable slack.
     - gate enable report of each stage (r07: +140 and +146 ps)
   * - T3
     - medium
     - The outline is sized on the synthesized area before the scan swap, which adds 0.073 um2 a flip-flop, so the placed design stands near 68% and not 62%.
     - The 62% starting utilization is the requirement's and is taken at the floorplan on the synthesized netlist. The specification says so and gives the placed figure.
     - floorplan check in CI
   * - T4
     - medium
     - The power section still gave the one-lane argument and called two lanes too large, while the size section chose two lanes for the mono target.
     - The power section is rewritten for two lanes with the measured shares of the front end and the idle lane.
     - power check on the routed layout
   * - T5
     - low
     - The clock tree section gave the one-lane distances (275 um to the farthest register, a lane 150 x 175 um).
     - The section gives the two-lane distances and figures of the routed two-lane layout.
     - clock report of the final layout
   * - T6
     - low
     - The specification gave about 1,150 setting wires a lane at two lanes. A view has 692 setting bits, so a lane takes 1,388 wires and both 2,776, against 5,544 before.
     - Corrected.
     - none needed
   * - T7
     - low
     - The placement strips count only the named west and east units, so 3,997 cells of top-level glue found no room in them while the lane fences kept them out.
     - Cells of no unit now count to the west strip, where most of them were placed.
     - placement step
   * - T8
     - low
     - The floorplan table put the scan ports beside the clock, a 12 um channel for the read registers and 2 um between the cache columns. The script spreads the chain pins over the north edge, the read registers sit west of the west column, and the columns are 2.3 um apart.
     - Corrected.
     - none needed

Release 1.0 reading
-------------------

Release 1.0 was read against its own sign-off and records once it had landed. Each finding below was corrected in release 1.0.1, and nothing was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - U1
     - high
     - The plane cache's hold bits and the lanes' copies stood under ``[[retimed]]``, which nothing does to them, because the sign-off's RTL comparison found their next states different.
     - The one-bit unpacked array ``hold_q`` was read with its elements in reverse, which crossed the lanes' pairs. It is now a packed vector, and the entry is gone.
     - sign-off RTL check (run r14)
   * - U2
     - medium
     - The reset value of ``prim_ready_q`` could be inverted unseen, because the interface let a ready output rise anywhere within four edges after reset.
     - The interface gives the exact edge of each ready output after reset, and the bench checks it after every reset.
     - every bench run
   * - U3
     - low
     - Dropping lane 1's reset of its last-slot bits went unseen by every run, including a new reset at full flow with lane 1's slots in flight.
     - None needed: every use of the bits is taken with the valid bits of the same slot, which are reset and shift on the same clock. The equivalence checker proves the lane with the mutant equal to the committed lane from a reset of at least 15 cycles, with every input free, the setup and reciprocal units and the TVC macros compared at their pins, and finds the lane different when the valid bits lose their reset too. The mutant is counted as a survivor.
     - ``make equiv-mutant`` and ``make equiv-mutant-broken`` in CI; reset run at two and three lanes
   * - U4
     - medium
     - The floorplan derived the outline from each synthesis, so any netlist change moved the die and the pins that the chip relies on.
     - The die, core and pins of release 1.0 are fixed in the flow settings and a pin table, and the floorplan stops outside 61% to 63% utilization.
     - floorplan check in CI, sign-off goal on the die
   * - U5
     - medium
     - The gated flip-flop check passed a lane stage gate with its enable tied to 1, since the share stayed at 99.72%.
     - The check also fails on any clock gate whose enable is a constant or whose test enable is tied high.
     - own check self-test, sign-off faults
   * - U6
     - low
     - The sign-off's faults check had nothing to judge, so no check was shown to catch a planted bug in what the sign-off does not measure itself.
     - Five faults are listed: two RTL bugs in the plane read path for the bench, a tied gate for the gated check, a flipped chain stage for the scan check and a false mono figure for the power check.
     - sign-off faults (release run r15)

Speed grade 1250
----------------

The design review of the plan, section Speed grade 1250, checked the plan of the 1.25 GHz grade against the requirements, the grade's limits and the released project. The timing budgets were recomputed at 800 ps and hold: 413 ps at the west ports, 373 ps after the east inputs and 333 ps before the east outputs are left to the block after uncertainty, and the plane read's SRAM access of 240 ps with its derate fits the cycle. No requirement was eased. The plan takes the fix of each finding below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - G1
     - high
     - One flow builds both grades, so a clock tree, sizing, hold margin or placement setting tuned for 800 ps would also rebuild the 1.11 GHz layout, whose margins are small (+14.2 ps setup in the router's timing, +5.8 ps hold). A stage whose stamp leaves out a sourced constraint file is not rerun when that file changes.
     - The 1.11 GHz grade keeps the settings and scripts of release 1.0.1, and every closure setting of the faster grade belongs to that grade alone. Each stage's stamp holds every file that the stage reads.
     - ``make layout-sums`` in CI, which compares the 1.11 GHz grade's rebuilt final DEF and abstract with the committed sums of release run r15, ``make stamp-check`` in CI, which fails when a stage's stamp leaves out a file that its scripts or constraints source, and release run r18, whose layout equals r15's byte for byte
   * - G2
     - high
     - The locked list of open items accepts any row, and the route check keys its rows by the design name, which both grades share. An open item of the faster grade would then hide the same item of the released grade.
     - The released grade carries no open row at any landing. The route check and the own checks key their rows by the configuration's name.
     - route check and own checks keyed by ``tsu`` or ``tsu_1250``, and the 1.11 GHz grade's sign-off and own checks at each landing, with no row under ``tsu``
   * - G3
     - high
     - A miss of 800 ps after three attempts stays a pending row, yet release 1.1 called for ``make release`` of both grades, which allows no open row, so the work could never end.
     - Release 1.1 is ``make release`` of the 1.11 GHz grade, which must pass. The faster grade is released under the release bars if it closes. Otherwise ``make signoff`` of that grade from the same checkout ends in SIGNOFF OPEN with its rows, its views come from the best routed layout, and the README states that the grade is not signed off.
     - release runs r18 (``make release``, SIGNOFF PASS at ``tsu``) and r19 (``make release GRADE=tsu_1250``, SIGNOFF PASS at ``tsu_1250``, since the grade closed)
   * - G4
     - high
     - A limit of 65% starting utilization relaxed the requirement's 62%, and the floorplan stage stops outside 61% to 63%. At 63% the standard cells of r15 can grow by only 1.6%, and a synthesis mapped for 800 ps grows far more.
     - Both grades hold 61% to 63%. The faster grade starts from a netlist within that bound and gains its speed from threshold-voltage swaps, which keep the footprint in ASAP7, and from limited sizing.
     - floorplan stage of each run (61% to 63%), with the starting and final cell area in each run record: run r16 (synthesis at 800 ps stopped at 63.33%), r17 and r19 (62.25%, 23,008 to 27,407 um2 of standard cells)
   * - G5
     - medium
     - The project faults name the files of the 1.11 GHz build (synthesized netlist, final layout, chain file, power folder). The faster grade's faults would then be planted in the other grade's build, or fail on a clean build that holds only the faster grade's folder.
     - The faults take the netlist, the final layout and the checks' folder from each configuration's variables, and the fault scripts take their paths as arguments.
     - faults check of each grade, on a build that holds only that grade: release runs r18 and r19, each from its own clean checkout, 5 of 5 faults caught

Spare cells
-----------

The design review of the plan, section Spare cells, checked the plan for spare cells in both grades (release 1.2, a spare-cell base for metal-only fixes, with the rehearsal of such a fix under a ``[frozen]`` table) against the requirements, both grades' limits, the released project and the sign-off command's help, and the cell names and floorplan figures against the kit's libraries and the committed floorplan. No requirement was eased. The rows below are its findings, and the plan takes the fix of each. The review also found that the rehearsal's ``[frozen]`` table must start from the base's final DEF, which the sign-off can read, and that a fix's full sign-off run includes the lock, which needs a locked limits file of the configuration's name. The fix configurations are therefore named after their grades.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - E1
     - high
     - Spare flip-flops with their clock pins tied are unclocked registers, which the sign-off's constraint check reports in both modes and in CI's early run. Outside the chains they fail the scan check, and inside a chain with a tied clock they cannot shift.
     - Spare flip-flops are scan flip-flops clocked by the tree as free leaves, with D tied low, in the 16 chains. They are FIXED but not don't-touch, because a don't-touch flip-flop stops the clock tree builder, and they count as not gated.
     - the sign-off's constraint check in the release runs r23 and r24, CI's early sign-off run on the placed design of each grade, now on ``tsu_1250`` too (passed on r21's placed design: constrained 19 of 19, SDC, exceptions and placement), and the scan shift check through all 16 chains of both grades (runs r20 and r21)
   * - E2
     - high
     - Spares inserted at the floorplan come before the scan swap, which stops on any flip-flop outside its map and re-creates mapped ones as new unplaced instances. Global placement then moves them, and the grid is lost.
     - The spare stage runs after the scan swap and before global placement, and it inserts scan flip-flops directly.
     - the spare-distance figure and the check that no spare changed, on the placed, tree and final layouts (floorplan check and ``make check-spares``, runs r20 and r21)
   * - E3
     - high
     - The mix asked for a register bit with asynchronous reset and for a MUX2. The block resets synchronously, and ASAP7's only flip-flop with a reset pin has no scan twin, is on the don't-use list and would take the raw reset past its synchronizer. ASAP7 has no MUX2.
     - A spare register bit is a scan flip-flop whose reset term a spare gate makes on D. A select is built from AO22 and an inverter.
     - the spare mix table in the specification, section Spare cells, and the rehearsal's frozen and logic checks (run r22: frozen, equiv, rtl, structure and crossings passed on both grades)
   * - E4
     - medium
     - A spare clock gate with tied inputs makes the gated flip-flop check report a constant enable and fail, so neither grade's release could pass.
     - The check judges a constant enable only on a gate whose clock reaches a flip-flop, a memory clock pin or an output port. Its tied-enable bad input and the ``lane_gate_open`` fault still fail.
     - the gated flip-flop check on both grades' final netlists (99.44%, runs r20 and r21), its bad inputs (a tied gate, and a tied gate in front of a memory) and the faults check's ``lane_gate_open`` fault in the release runs r23 and r24
   * - E5
     - medium
     - A 40 um grid cannot keep every cell within 30 um of a cluster. The plane cache and its halos take about 40 um of width, and west-edge cells end about 33 um from the nearest cluster.
     - The pitch is at most 30 um, with a column in the east channel, and the reach is checked on the floorplan.
     - the distance figure in the floorplan check and the closure runs r20 and r21 (23.76 um over the free rows, 23.87 um over the placed cells). The first build of r20 found the rows above the plane cache at 32 um, and the stage now covers them with one more cluster.

View drop
---------

The view drop of release 1.3 (specification, section Late change: view drop) is a metal-only change of release 1.2, built from a patch of the released sources and signed off under the change's own configurations. The rows below give the cases that fail without their fix, and the specification takes the fix of each. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - V1
     - medium
     - A drop case run as a thirteenth bench run fails the sign-off's design check, which allows at most 12 runs, so the change could not be released.
     - The drop case joins the config run by added lines, and the twelve runs, their lines and the committed cases stay as they are.
     - the design and bench checks of ``eco/tsu.toml`` (CI, 12 runs), and ``make eco-patch-check``, whose two bad patches (a changed bench line and a changed committed case) fail
   * - V2
     - medium
     - The patched RTL loads the four drop bits through the control gate, while the layout holds them by feedback in spare flip-flops clocked on every cycle. A proof that takes library clock gates as cells leaves the reference's bits unclocked on the first idle cycle, and fails there.
     - The project's proof of the changed netlists against the patched RTL takes library clock gates as enables.
     - ``make equiv-eco`` in CI on grade ``tsu`` and in the release runs of both grades (r26 and r27)
   * - V3
     - high
     - A fresh synthesis of the patched RTL maps the multipliers otherwise than the base's synthesis, and the equivalence of the changed final netlist with it stays undecided, which fails.
     - ``files.synth`` is the base's synthesized netlist with the change made in it by ``eco/view_drop_netlist.py``, with the layout's spares by name, so that the check compares two netlists of one mapping.
     - ``equiv`` and ``rtl`` of ``eco/tsu.toml`` and ``eco/tsu_1250.toml``, and ``make equiv-eco``, whose chain proves the netlist-level change against a synthesis of the patched RTL built like the base's, and that synthesis against the patched RTL (hints from the base's own synthesis left every job undecided)
   * - V4
     - high
     - Four AO22 pins and an inverter added to the control gate's enable slow it at the gate, and could make the gate enables from valid negative.
     - One spare buffer beside the enable's driver is the only new pin on the enable, and each bit's inverter, select, clear and flip-flop stand in one cluster near it. The gate's enable had 295.6 ps (``tsu``) and 287.0 ps (``tsu_1250``) before the change, and the worst path through that net is now the drop flip-flops' at +106.4 and +80.4 ps.
     - setup in both timers on both changed layouts, router's timer in run r25, sign-off's timer in the release runs r26 and r27
   * - V5
     - high
     - A select whose hold input takes QN as though it were Q, behind the inverting NOR2, loads the complement of the bit on every idle cycle, so a drop bit toggles while no setup control write comes.
     - The select takes QN with the inverted value, AO22(not enable, QN, enable, not value), so the NOR2 gives Q back while the enable is low and the value and not reset while it is high.
     - the released bench at gate level on each changed netlist (``eco/released_bench_tsu.toml`` and ``eco/released_bench_tsu_1250.toml``) and the four-state reset check

Power revision
--------------

The power revision of release 2.0 (the view drop folded into the sources, and standard-cell power recovered on both grades) was reviewed from its plan against the requirements, the locked limits and bench, the released project, its power report and run records, and the sign-off command's help. The fold, the target's arithmetic and the margins of SLVT, gated flip-flops and IR drop hold. No requirement was eased. The rows below name the run or check that covers each finding. Where the cover is a release run of release 2.0, the row says so, and the README lists it as open until that run has passed.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - run or check that covers it
   * - P1
     - high
     - A finer enable drops loads that would not have changed the register only over reachable states, so a register-by-register proof of the revised RTL against the earlier RTL ends not equivalent or undecided, and a mutant that forces such an enable on changes no result and survives.
     - Each finer enable has an assertion beside it in the RTL, live in every RTL bench run, that a dropped load would not have changed the register, with a proof from reset where the equivalence tool decides it. A planted fault that drops a changing load must fail it. A surviving mutant of that kind is proved equivalent and listed.
     - the bench's twelve runs and both short sets with the assertions on (CI); ``make check-enable-fault`` (CI) and the sign-off fault ``zero_slice_dropped``; ``make equiv-enables`` (CI), equivalent for ``fp_mul`` and the plane cache, while the dispatcher's and lanes' jobs ended with no answer (run r29); the sign-off's mutants in the release runs
   * - P2
     - high
     - The target was judged only by the project's power script, which the breakdown changes, the plan quoted release 1.1's sign-off figures as release 1.2's, and a single measure's saving lies inside the layouts' spread of about 1 mW.
     - A locked goal records the sign-off's ``cell_power_mw``, which must fall by 10% against release 1.2's measured under the same configuration. Release 1.2 is measured again as the baseline, a spread is shown, and RTL measures are judged on placed layouts without a tree.
     - run r28 (baseline 51.64 and 59.39 mW, ``cell_power_mw`` 47.84 and 55.19 mW, the spread between layouts); ``make power-placed`` in run r29; ``make check-power`` on both grades in runs r30 and r32 (closure c7); ``cell_power_mw`` of release 2.0 in the recording and release runs
   * - P3
     - high
     - Tree and sizing measures judged on one grade would be shared by both, the tree's aim of 30 ps bounds nothing, and cloned gates or weaker tree buffers lengthen the unshared clock path at FF and load the enables of the kind "gate enables from valid".
     - Every tree and sizing measure is judged on both grades' tree layouts in both timers with each grade's settings. The tree's limits are the sign-off's clock bounds, hold at FF stays at least 0 in both timers with the hold margins kept, and the enables' kind is read at each stage.
     - ``make kinds`` at placement, tree and final layout of both grades (runs r30 and r32); the tree measures in both timers (run r29); the sign-off's clocks and hold at FF in the release runs
   * - P4
     - medium
     - The rehearsal's configurations had become the view drop's, so the rehearsal on release 2.0 had none, and a downsizing pass on paths with slack can resize spare cells, which the spare check rejects.
     - The rehearsal has configurations of its own for release 2.0, and spare cells are left out of every recovery step by name.
     - ``eco/rehearsal_tsu.toml`` and ``eco/rehearsal_tsu_1250.toml`` with ``make rehearsal``: run r31 on grade ``tsu``'s c4 layout (metal-only fix and 16 checks passed, equivalence failed on the gated spare flip-flops, since taken back); not yet run on the released layouts of release 2.0 (c7) or release 2.1 (r36) of either grade; the spare check on both final layouts (CI); the return of SLVT cells to LVT skips spare cells by name, and the downsizing step, which also held them by name, was dropped (run r29)
   * - P5
     - medium
     - The lock now holds the folded bench, so a sign-off of a 1.x commit reports it as changed, and a bare ``*`` row is not of the form NAME:CHECK.
     - Releases 1.x keep their own bench and limits in their commits and stay buildable. The locked list's open row ``*`` is not copied into the project's pending list, and the released grades carry no open row.
     - ``signoff lock`` at the fold's landing (commit 9033c17, 45 of 45 files); ``signoff/pending`` empty; no open row in either release run
