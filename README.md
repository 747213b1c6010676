# Mayville-TSU

Mayville-TSU is the multi-view tile setup unit of a headset GPU. It takes shared vertex positions and primitive packets from the geometry front end, transforms each primitive for up to four views (two eyes, each with a foveal inset), culls it, and for every visible triangle-view writes barycentric, depth and 1/w plane equations into a 256-entry plane cache and sends a triangle descriptor to the binner. The rasterizer reads the plane cache by index with a fixed four-cycle latency. The block is one flat level on ASAP7 with one clock `clk`, two view lanes (`LANES = 2`) and ten SRAM macros, in two speed grades with the same RTL, outline and pins: `tsu` at 901 ps (1.11 GHz) and `tsu_1250` at 800 ps (1.25 GHz). Release 1.3 adds the view drop, a field of setup control that culls whole views, made in metal alone on release 1.2's layouts of both grades.

![Final layout of grade tsu on the spare-cell base, standard cells coloured by unit](doc/layout.png)

The picture is the final layout of grade `tsu` in release 1.2 (runs r20 and r23), drawn by `flow/unit_map.py` from the routed DEF: transform red, reciprocal orange, projection yellow, setup green, planes blue, other lane logic grey, configuration brown, ingress purple, dispatcher light green, plane cache cyan, SRAM macros dark. Each green ring marks a cluster of spare cells. Lane 0 fills the north half and lane 1 the south half. The black square is the monitor keep-out.

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and ordering rules are in [doc/interface.rst](doc/interface.rst), the chip's integration notes in [doc/integration.rst](doc/integration.rst), the power report in [doc/power.rst](doc/power.rst), and the reviews in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst).

## Status

Release 1.3 is commit ee91a38. It is release 1.2 with the view drop: bits 11:8 of setup control (address 0x60) drop views 0 to 3 from every primitive dispatched after the write (interface document, section Packets, and the specification, section "Late change: view drop"). Zero, the reset value, gives exactly the behaviour of release 1.2. The change is made in metal alone on each grade's routed release 1.2 database: `eco/view_drop.tcl` connects 26 spare cells in grade `tsu` and 25 in grade `tsu_1250`, routes again only the nets whose pins changed, and adds, removes, resizes or moves no cell, so that M1 to M7 and the vias V1 to V6 are the only layers that differ from release 1.2. The RTL, model, bench and case change is the patch `eco/view_drop.patch`, which `make eco-source` applies to copies in `build/eco/src`; the committed sources, scripts and layout sums stay those of release 1.2. Each grade's change was released from a clean checkout of ee91a38 with `make release GRADE=... CHANGE=view_drop`, which rebuilt the grade's release 1.2 layout, the change and its views, and signed off the change's configuration `eco/GRADE.toml` (the grade's locked limits, a `[frozen]` table that starts from the release 1.2 DEF, and goals of no cell added, removed, resized or moved): SIGNOFF PASS for both grades with every own check passing, the project's proof of the change against the patched RTL among them, and the released bench passing on the changed netlists (r26 for grade `tsu`, r27 for grade `tsu_1250`, one after the other). `signoff/pending` holds no row.

![The view drop change on grade tsu, with the spares taken in red](doc/view_drop_tsu.png)

The picture is the changed layout of grade `tsu` (run r25), drawn by `flow/unit_map.py` from the changed final DEF and coloured as the picture below, with the spares that the change took in red: each drop bit's flip-flop, select, clear and enable inverter in one cluster near the control gate's enable, and the four view gates beside the dispatcher. `doc/view_drop_tsu_1250.png` shows grade `tsu_1250`.

| release 1.3 against release 1.2 | grade `tsu` | grade `tsu_1250` | run |
|---|---|---|---|
| spares taken, nets routed again | 26 of 605, 43 | 25 of 605, 41 | r25 |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | r26, r27, sign-off frozen |
| setup at SS, router's timer | +19.9 to +19.8 ps, new paths at least +106.4 ps | +9.5 to +9.5 ps, new paths at least +80.4 ps | r25 |
| setup at SS, sign-off's timer | +27.8 ps (release 1.2: +27.8 ps) | +15.9 ps (release 1.2: +15.9 ps) | r26, r27 |
| hold at FF, router's and sign-off's timer | +8.1 ps, +4.2 ps (release 1.2: +4.2 ps) | +8.2 ps, +4.5 ps (release 1.2: +4.0 ps) | r25, r26, r27 |
| released bench at gate level on the changed netlists | 24 of 24 runs pass | 24 of 24 runs pass | r26, r27 |
| patched bench, coverage and mutants | twelve runs pass (10.6 s together), 99.75% of lines, 99.37% of branches, 30 of 30 and 19 of 20 mutants | the same bench at 800 ps | r26, r27 |
| equivalence of the changed final netlist with the patched RTL (`make equiv-eco`) | equivalent, three jobs | equivalent, three jobs | r26, r27, CI |
| SLVT, gated flip-flops | 0.00%, 99.44% | 9.87%, 99.44% | r26, r27 |
| idle and mono of stereo standard-cell power (patched bench) | 4.19%, 54.30% | 4.14%, 54.36% | r26, r27 |
| abstract | that of release 1.0 byte for byte (sha256 0106376f...) | the same | r25, CI |

The change's final DEF and abstract stand in `eco/tsu_layout.sha256` and `eco/tsu_1250_layout.sha256`, and CI compares grade `tsu`'s with them. Commits after ee91a38 change only the CI recipe, the README, documents and run records.

Release 1.2 is commit dd49064, the spare-cell base, and `make release GRADE=...` without `CHANGE` still builds and signs it off from any later commit: its sources, scripts, limits and layout sums are unchanged, and CI still compares both grades' release 1.2 layouts with `flow/tsu_layout.sha256` and `flow/tsu_1250_layout.sha256`. A user selects release 1.2 by building without `CHANGE` (views in `build/GRADE/views`), and release 1.3 with `CHANGE=view_drop` (views in `build/eco/GRADE/views`). Both grades carry 55 clusters of spare cells for metal-only fixes (specification, section "Spare cells"). Release 1.2's own figures follow. The block is flat, so its timing is the flat timing.

Earlier releases stay buildable from their own commits with `make release`: release 1.0 is commit 2889b99, release 1.0.1 commit 68bf8f9 and release 1.1 commit 2c6ade4, none of them with spare cells.

### Spare cells

A cluster holds two scan flip-flops, a clock gate of the block's own kind, NAND2, NOR2, AO22, OA22, XOR2, two inverters, a buffer and its own tie cell, 12 cells in one row (1.82 um2). The 55 clusters stand on a grid of at most 30 um over every standard-cell region, with a column in the east channel and one cluster above the plane cache, so that every placed cell lies within 23.9 um of a cluster (at most 30 um is required). They are placed after the scan swap and before global placement and are FIXED. Every input is tied low and every output is open, except that the spare flip-flops are clocked by the tree and stitched into the 16 scan chains. A metal-only fix connects spares in a copy of the released layout (`make metal-eco`), changes only M1 to M7 and their vias, and is signed off under its own configuration `eco/GRADE.toml` with a `[frozen]` table. The rehearsal of such a fix (r22) took one spare buffer into a net of each grade with no cell added, removed, resized or moved and three nets rerouted, and passed the frozen, timing, routing, logic, DRC and LVS checks.

| cost of the spares | grade `tsu` (r15 against r20) | grade `tsu_1250` (r17 against r21) |
|---|---|---|
| starting utilization | 62.25% to 62.46% (100 um2 of spares) | 62.25% to 62.46% |
| final standard-cell area | 27,344 to 27,532 um2 | 27,407 to 27,477 um2 |
| setup at SS, sign-off's timer | +24.0 to +27.8 ps | +15.3 to +15.9 ps |
| setup at SS, router's timer | +14.2 to +19.9 ps | +8.5 to +9.5 ps |
| hold at FF, sign-off's timer | +5.8 to +4.2 ps | +7.6 to +4.0 ps |
| hold buffers | 3,190 to 3,726 | 4,451 to 3,770 |
| power of the 660 spares at TT | 0.154 mW in every mode (the spare flip-flops' clock pins), of which 0.09 uW leakage | 0.174 mW in every mode, of which 0.09 uW leakage |
| idle standard-cell power | 3.55% to 4.19% of stereo | 3.60% to 4.14% of stereo |

No grade lost slack: the layouts differ throughout between the runs, and the worst paths of each kind are compared with those of release 1.1 in the record of r20 and r21.

### Grade tsu, 1.11 GHz

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 901 ps, 5% OCV, 27 ps uncertainty | slack at least 0 | +27.8 ps (func), +5.09 ns (shift) | r23, sign-off |
| setup at SS, router's timer (with the full adders' CON arcs) | slack at least 0 | +19.9 ps | r20, flow |
| hold at FF, 8 ps uncertainty | slack at least 0 | +4.2 ps (router's timer +8.1 ps) | r23, sign-off |
| size | two lanes, locked planned size 164,000 cells | 155,096 synthesized, 169,823 in the final layout, 660 of them spares | r23, sign-off size |
| SRAM macros | ten | ten | r23 |
| outline | die at most 50,700 um2, the outline of release 1.0 | die 279.23 x 181.44 um (50,664 um2), core 274.91 x 177.12 um, pins and abstract as in release 1.0 | r23, sign-off goals, floorplan check, CI |
| starting utilization | 61% to 63% of the fixed core | 62.46% with the spares (62.25% without) | r23, floorplan check |
| spare cells | every placed cell within 30 um of a cluster, none moved, resized or swapped | 23.87 um, 660 of 660 as placed | r23, floorplan check |
| monitor keep-out | no cells, no routing below M5 | met | r23, floorplan check |
| routing layers | signals M1 to M7, supply M8 and M9 | met, no overflow, no router violations | r23, sign-off routing |
| static IR drop per rail | at most 3% | 1.17% VDD, 0.93% VSS | r23, sign-off |
| port register skew, clock slew | within 5% of the period, at most 60 ps | 14.3 ps at SS, 28.1 ps at TT | r23, sign-off clocks |
| SLVT cells | at most 32% | 0.00% | r23, own check |
| gated flip-flops | at least 92%, no gate with a constant enable | 99.44% (the 110 spare flip-flops count as not gated) | r23, own check |
| idle standard-cell power | at most 15% of stereo | 4.19% (2.16 of 51.64 mW) | r23, own check |
| mono standard-cell power | at most 60% of stereo | 54.30% (28.04 of 51.64 mW) | r23, own check |
| plane read latency | four cycles | four cycles in every bench run | r23, bench |
| lane rate | four cycles a triangle-view | 3.998 (busiest lane, stereo workload) | r23, bench |
| scan | 16 chains | 16 chains of 2,406 and 2,407 flip-flops, shifted through | r23, own check |

r23 took 5,772 s, with at most 30 GB in its processes. Closed: function (twelve bench runs at two lanes and short runs at one and three lanes, gate-level runs of the synthesized and final netlists, 99.75% of lines and 99.37% of branches, every mutant of the sample killed and 95% of the control mutants), the register-by-register comparison of the final netlist with the RTL with nothing listed as retimed, equivalence of the final netlist with the RTL without any assumption on X, timing in both modes at SS, TT and FF, electrical limits, clocks, placement, routing, the grid and IR drop, DRC and LVS as far as ASAP7's decks go, the project's faults (each planted bug fails the check that must catch it), and every own check (gated flip-flops, SLVT share, four-state reset, power, scan shift, spare cells, routed reports). The hand-off views are built and read back by `make views`.

### Grade tsu_1250, 1.25 GHz

The grade runs the RTL and synthesized netlist of the 1.11 GHz grade at 800 ps and is closed in the layout, with SLVT cells that the repair steps swap in where timing asks for them (first look r16, closure runs r17 and, with the spares, r21).

![Final layout of grade tsu_1250 on the spare-cell base, standard cells coloured by unit](doc/layout_tsu_1250.png)

The picture is the grade's final layout of runs r21 and r24, coloured and marked as above.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 800 ps, 5% OCV, 27 ps uncertainty, sign-off's timer | slack at least 0 | +15.9 ps (func), +5.09 ns (shift) | r24, sign-off |
| setup at SS, router's timer (with the full adders' CON arcs) | slack at least 0 | +9.5 ps | r21, flow |
| hold at FF, 8 ps uncertainty | slack at least 0 | +4.0 ps (router's timer +8.2 ps) | r24, sign-off |
| size | two lanes, locked planned size 164,000 cells | 155,096 synthesized, 170,732 in the final layout, 660 of them spares | r24, sign-off size |
| outline | die at most 50,700 um2, the outline and pins of release 1.0 | die 279.23 x 181.44 um (50,664 um2), abstract equal to release 1.0's | r24, sign-off goals, CI |
| starting utilization | 61% to 63% of the fixed core | 62.46% with the spares (62.25% without) | r24, floorplan check |
| spare cells | every placed cell within 30 um of a cluster, none moved, resized or swapped | 23.66 um, 660 of 660 as placed | r24, floorplan check |
| static IR drop per rail, macros at 1.69 and 0.90 mW | at most 3% | 1.32% VDD, 1.26% VSS | r24, sign-off |
| port register skew, clock slew | within 5% of the period, at most 60 ps | 9.1 ps at SS, 27.4 ps at TT | r24, sign-off clocks |
| SLVT cells | at most 32% | 9.87% | r24, own check |
| gated flip-flops | at least 92% | 99.44% (the 110 spare flip-flops count as not gated) | r24, own check |
| idle standard-cell power | at most 15% of stereo | 4.14% (2.46 of 59.39 mW at 1.25 GHz) | r24, own check |
| mono standard-cell power | at most 60% of stereo | 54.36% (32.29 of 59.39 mW) | r24, own check |
| lane rate, plane read latency | four cycles | 3.998, four cycles | r24, bench |
| scan | 16 chains | 16 chains of 2,406 and 2,407 flip-flops, shifted through | r24, own check |
| hold buffers | none set | 3,770 (r17: 4,451, counted by instance name) | r21, `make kinds` |

r24 took 5,306 s, with at most 31 GB in its processes, and the five faults were caught on the grade's own build, which held no other grade. Closed as for grade `tsu`, with the grade's own limits.

Known limits: DRC is judged in the sign-off command's sampled windows, and ASAP7 LVS traces metal to the pins only. OpenSTA, which the sign-off command's timing uses, does not read ASAP7's full-adder arcs from the output pin CON; the router's timing, which closed the layout, includes them and read +19.9 ps at SS in grade `tsu` and +9.5 ps in grade `tsu_1250`. The SRAM models are typical-only, so macro power and the IR drop that rests on it are estimates. The sign-off's RTL comparison leaves 3,685 of its 117,884 compare points in grade `tsu`, the multipliers' partial-product registers among them, to its random runs rather than to proof. One control mutant survives the sample: lane 1's last-slot bits without their reset. Every use of those bits is taken with the valid bits, which are reset, and `make equiv-mutant` proves the lane with that mutant equal to the committed lane from a reset of at least 15 cycles, with every input free, the setup and reciprocal units and the TVC macros compared at their pins (commit 966fd60, see run r15). The control score is therefore 95% and not 100%. The bench drives `rst_n` between clock edges only, so the later ready edge of an asynchronous release close to an edge is not simulated, and a ready output can still be sampled high for up to three edges after `rst_n` falls, before the internal reset acts. A transfer taken there is cleared by the reset, and the bench judges the outputs only from the third low edge on. The power figures come from zero-delay simulation, without glitch power. The spare flip-flops' clock pins draw 0.154 mW in every mode, which lifts idle power by about 0.3 points of stereo. The register spread of the flow's clock report (36.8 ps in grade `tsu`, 30.5 ps in grade `tsu_1250`) is above the tree's aim of 30 ps, while the port registers, which the bound serves, lie within the sign-off's 45 ps. The view drop change has limits of its own. The project's proof of the change against the patched RTL goes through a synthesis of the patched RTL built like the base's, since hints from the base's own synthesis left every job undecided, and the fault that wires two drop bits to each other's view is caught only because that proof then ends undecided, which counts as a failure. The netlist-level change gates each view bit at its register's D pin, while the layout gates the mask input of the AND that drives it, the same function. The sign-off's mutant sample of the patched RTL drew no mutant from the new logic, which rests on the drop case and the proofs. The unit testbench of the front end (`tests/unit/front`) leaves the dispatcher's new input open in the patched copy and was not run on it. The drop case holds the field across runs of position writes and ignored addresses rather than a true idle period, which a case cannot express.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It regenerates the constraints and compares them with the committed ones, checks that every stage's stamp holds the files, scripts and settings that the stage's recipe and scripts read, runs the sign-off command's lock, design, bench, mutant and coverage checks, the own checks' failure tests, and the bench at one and three lanes. Then, for each grade, it builds synthesis and layout at full size through the final layout and views, with the spare cells, and runs the floorplan, scan and spare-cell check of the placed design, the early sign-off of the placed design, the spare-cell check of the final layout, the check of the routed layout's reports against `signoff/pending`, and the comparison of the final DEF and abstract with the committed sums (`make layout-sums`). Grade `tsu` adds the equivalence proof of the final netlist against the RTL and the equivalence proof of the surviving control mutant (`make equiv-mutant`) with its bad input. Beside grade `tsu_1250`'s layout, CI then checks the view drop patch (`make eco-patch-check`, with two bad patches), builds the patched sources and runs the sign-off's design and bench checks on them, builds the change on grade `tsu`'s routed layout with its spare and routed checks, runs the sign-off's frozen check, proves the changed netlists equal to the patched RTL, and compares the change's final DEF and abstract with `eco/tsu_layout.sha256`.

Every layout and check target takes the grade: `GRADE=tsu` (the default) or `GRADE=tsu_1250`, which builds into `build/GRADE/` with the settings of `flow/settings.mk`, and for the faster grade those of `flow/tsu_1250.mk` on top. `make signoff GRADE=...` rebuilds the final layout and the views from the committed files and runs the whole sign-off (`signoff/GRADE.toml`) and the own checks. `make release GRADE=...` does the same under the sign-off's release bars, which add the faults that need a layout and allow nothing open, with the own checks' inputs built first and no open row taken for the own checks; a release is made with it from a clean checkout with the locked limits beside it. `make views` writes the hand-off views (GDS, abstract LEF, SS and FF Liberty, netlist with its scan chain definitions, SPEF, and the SDC of each mode) into `build/GRADE/views/` and reads each back. `make kinds` gives the worst setup and hold by kind of path at placement, tree and final layout, `make check-spares` holds the final layout's spare cells to the spares stage, `make final views CHANGE=view_drop GRADE=...` builds the view drop change on a copy of the grade's routed release 1.2 layout into `build/eco/GRADE/` (with `make signoff` and `make release` it signs off `eco/GRADE.toml`, runs the own checks on the patched sources and the changed layout, and runs the released bench on the changed netlists), `make eco-source` writes the patched sources, `make equiv-eco CHANGE=view_drop` proves the changed netlists equal to the patched RTL, `make congestion` draws the congestion map of the placed design, and `make constraints` writes each grade's standalone SDC from the shared template and the table of periods and budgets in `constraints/grades.toml`. On the build machine `make ci` took 55 minutes (3,309 s) from a clean clone with an empty HOME at commit ad13cb7, with the release run of grade `tsu_1250` beside it for the whole time. Before the view drop change it took 50 minutes (3,026 s, commit 59e55f7) with nothing else running.

The project needs these tools on the path:

- `signoff`, the sign-off command, which judges every check that it makes;
- the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step;
- OpenROAD and OpenSTA, Yosys, KLayout (with its Python module) and Verilator, for pictures, the GDS merge, the read-back of the views and the checks that the sign-off command runs;
- Python 3.11 with NumPy, for the reference model and the project's own checks.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and macro models |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, unit testbenches and inputs of the own checks |
| `constraints/` | template and budget table of the constraints, and the generated SDC of each grade and mode |
| `flow/` | layout and view scripts and settings by stage |
| `eco/` | the view drop change: patch of the sources, layout and netlist scripts, sign-off configurations of each grade, layout sums |
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `tools/` | everything that names the installed tools |
| `runs/` | table and records of the runs that decided something |
