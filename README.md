# Mayville-TSU

Mayville-TSU is the multi-view tile setup unit of a headset GPU. It takes shared vertex positions and primitive packets from the geometry front end, transforms each primitive for up to four views (two eyes, each with a foveal inset), culls it, and for every visible triangle-view writes barycentric, depth and 1/w plane equations into a 256-entry plane cache and sends a triangle descriptor to the binner. The rasterizer reads the plane cache by index with a fixed four-cycle latency. The block is one flat level on ASAP7 with one clock `clk`, two view lanes (`LANES = 2`) and ten SRAM macros, in two speed grades with the same RTL, outline and pins: `tsu` at 901 ps (1.11 GHz) and `tsu_1250` at 800 ps (1.25 GHz).

![Final two-lane layout of tsu, standard cells coloured by unit](doc/layout.png)

The picture is the final layout of release 1.0.1, drawn by `flow/unit_map.py` from the routed DEF: transform red, reciprocal orange, projection yellow, setup green, planes blue, other lane logic grey, configuration brown, ingress purple, dispatcher light green, plane cache cyan, SRAM macros dark. Lane 0 fills the north half and lane 1 the south half. The black square is the monitor keep-out.

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and ordering rules are in [doc/interface.rst](doc/interface.rst), the chip's integration notes in [doc/integration.rst](doc/integration.rst), the power report in [doc/power.rst](doc/power.rst), and the reviews in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst).

## Status

### Grade tsu, 1.11 GHz

Release 1.1 is commit 2c6ade4. The grade was released from a clean checkout of that commit by its release run (r18): `make release`, with the locked limits beside it and an empty build folder, rebuilt the layout from synthesis to GDS, the views and the own checks' inputs, ran the whole sign-off under its release bars and ended in **SIGNOFF PASS** at level `tsu`, with the lock check judged and every own check passing (6,051 s in all, at most 27 GB in the run's processes). The grade keeps the settings and scripts of release 1.0.1, and its final DEF and abstract equal those of release run r15 byte for byte (CI compares them with the sums in `flow/tsu_layout.sha256`), so every figure below equals that of r15. `signoff/pending` holds no row for either grade. Commits after 2c6ade4 change only the README, documents, run records, the picture of the faster grade and `tools/README.rst`. The block is flat, so its timing is the flat timing.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 901 ps, 5% OCV, 27 ps uncertainty | slack at least 0 | +24.0 ps (func), +5.05 ns (shift) | r18, sign-off |
| hold at FF, 8 ps uncertainty | slack at least 0 | +5.8 ps | r18, sign-off |
| size | two lanes, locked planned size 164,000 cells | 155,096 synthesized, 167,823 in the final layout | r18, sign-off size |
| SRAM macros | ten | ten | r18 |
| outline | die at most 50,700 um2, the outline of release 1.0 | die 279.23 x 181.44 um (50,664 um2), core 274.91 x 177.12 um, pins as in release 1.0 | r18, sign-off goals, floorplan check |
| starting utilization | 61% to 63% of the fixed core | 62.25% | r18, floorplan |
| monitor keep-out | no cells, no routing below M5 | met | r18, floorplan check |
| routing layers | signals M1 to M7, supply M8 and M9 | met, no overflow, no router violations | r18, sign-off routing |
| static IR drop per rail | at most 3% | 1.17% VDD, 1.02% VSS | r18, sign-off |
| SLVT cells | at most 32% | 0.0% | r18, own check |
| gated flip-flops | at least 92%, no gate with a constant enable | 99.72% | r18, own check |
| idle standard-cell power | at most 15% of stereo | 3.55% (1.85 of 52.18 mW) | r18, own check |
| mono standard-cell power | at most 60% of stereo | 53.71% (28.03 of 52.18 mW) | r18, own check |
| plane read latency | four cycles | four cycles in every bench run | bench |
| lane rate | four cycles a triangle-view | 3.998 (busiest lane, stereo workload) | r18, bench |
| scan | 16 chains | 16 chains of 2,399 and 2,400 flip-flops, shifted through | r18, own check |

Closed: function (twelve bench runs at two lanes and short runs at one and three lanes, gate-level runs of the synthesized and final netlists, 99.75% of lines and 99.37% of branches, every mutant of the sample killed and 95% of the control mutants), the register-by-register comparison of the final netlist with the RTL with nothing listed as retimed, equivalence of the final netlist with the RTL without any assumption on X, timing in both modes at SS, TT and FF, electrical limits, clocks, placement, routing, the grid and IR drop, DRC and LVS as far as ASAP7's decks go, the project's faults (each planted bug fails the check that must catch it), and every own check (gated flip-flops, SLVT share, four-state reset, power, scan shift, routed reports). The hand-off views are built and read back by `make views`, and the abstract is byte for byte the abstract of release 1.0.

### Grade tsu_1250, 1.25 GHz

The grade runs the RTL and synthesized netlist of the 1.11 GHz grade at 800 ps and is closed in the layout, with SLVT cells that the repair steps swap in where timing asks for them (first look r16, closure run r17). It was released with release 1.1 (commit 2c6ade4) by its own release run (r19): `make release GRADE=tsu_1250` from a clean checkout with the locked limits beside it and an empty build folder ended in **SIGNOFF PASS** at level `tsu_1250`, with every own check passing under the release bars and the five faults caught on the grade's own build (6,251 s in all, at most 29 GB). Its final layout is that of r17 byte for byte, and its abstract is that of release 1.0.

![Final layout of tsu_1250, standard cells coloured by unit](doc/layout_tsu_1250.png)

The picture is the grade's final layout of runs r17 and r19, coloured as above. Placement follows the same lane bands as the 1.11 GHz grade.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 800 ps, 5% OCV, 27 ps uncertainty, sign-off's timer | slack at least 0 | +15.3 ps (func) | r19, sign-off |
| setup at SS, router's timer (with the full adders' CON arcs) | slack at least 0 | +8.5 ps | r17, flow |
| hold at FF, 8 ps uncertainty | slack at least 0 | +7.6 ps (router's timer +6.7 ps) | r19, sign-off |
| size | two lanes, locked planned size 164,000 cells | 155,096 synthesized, 169,937 in the final layout | r19, sign-off size |
| outline | die at most 50,700 um2, the outline and pins of release 1.0 | die 279.23 x 181.44 um (50,664 um2), abstract equal to release 1.0's | r19, sign-off goals, CI |
| starting utilization | 61% to 63% of the fixed core | 62.25% | r17, floorplan |
| static IR drop per rail, macros at 1.69 and 0.90 mW | at most 3% | 1.32% VDD, 1.14% VSS | r19, sign-off |
| SLVT cells | at most 32% | 9.69% | r19, own check |
| gated flip-flops | at least 92% | 99.72% | r19, own check |
| idle standard-cell power | at most 15% of stereo | 3.60% (2.12 of 58.86 mW at 1.25 GHz) | r19, own check |
| mono standard-cell power | at most 60% of stereo | 53.69% (31.60 of 58.86 mW) | r19, own check |
| lane rate, plane read latency | four cycles | 3.998, four cycles | r19, bench |
| scan | 16 chains | 16 chains, shifted through | r19, own check |
| hold buffers | none set | 4,451 (r15: 3,190, counted by instance name) | r17, `make kinds` |

Known limits: DRC is judged in the sign-off command's sampled windows, and ASAP7 LVS traces metal to the pins only. OpenSTA, which the sign-off command's timing uses, does not read ASAP7's full-adder arcs from the output pin CON; the router's timing, which closed the layout, includes them and read +14.2 ps at SS in grade `tsu` and +8.5 ps in grade `tsu_1250`. The SRAM models are typical-only, so macro power and the IR drop that rests on it are estimates. The sign-off's RTL comparison leaves 3,688 of its 117,840 compare points, the multipliers' partial-product registers and the plane cache's two hold bits among them, to its random runs rather than to proof. One control mutant survives the sample: lane 1's last-slot bits without their reset. Every use of those bits is taken with the valid bits, which are reset, and `make equiv-mutant` proves the lane with that mutant equal to the committed lane from a reset of at least 15 cycles, with every input free, the setup and reciprocal units and the TVC macros compared at their pins (commit 966fd60, see run r15). The control score is therefore 95% and not 100%. The bench drives `rst_n` between clock edges only, so the later ready edge of an asynchronous release close to an edge is not simulated, and a ready output can still be sampled high for up to three edges after `rst_n` falls, before the internal reset acts. A transfer taken there is cleared by the reset, and the bench judges the outputs only from the third low edge on. The power figures come from zero-delay simulation, without glitch power.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It regenerates the constraints and compares them with the committed ones, checks that every stage's stamp holds the files that the stage reads, runs the sign-off command's lock, design, bench, mutant and coverage checks, the own checks' failure tests, the bench at one and three lanes, then for grade `tsu` synthesis and layout at full size through the final layout, the floorplan and scan check, the early sign-off of the placed layout, the check of the routed layout's reports against `signoff/pending`, the comparison of the final DEF and abstract with the sums of release run r15 (`make layout-sums`), the equivalence proof of the final netlist against the RTL and the equivalence proof of the surviving control mutant (`make equiv-mutant`) with its bad input, and for grade `tsu_1250` the layout through the final layout and views, the floorplan and scan check, its routed reports and its abstract against the same sum.

Every layout and check target takes the grade: `GRADE=tsu` (the default) or `GRADE=tsu_1250`, which builds into `build/GRADE/` with the settings of `flow/settings.mk`, and for the faster grade those of `flow/tsu_1250.mk` on top. `make signoff GRADE=...` rebuilds the final layout and the views from the committed files and runs the whole sign-off (`signoff/GRADE.toml`) and the own checks. `make release GRADE=...` does the same under the sign-off's release bars, which add the faults that need a layout and allow nothing open, with the own checks' inputs built first and no open row taken for the own checks; a release is made with it from a clean checkout with the locked limits beside it. `make views` writes the hand-off views (GDS, abstract LEF, SS and FF Liberty, netlist with its scan chain definitions, SPEF, and the SDC of each mode) into `build/GRADE/views/` and reads each back. `make kinds` gives the worst setup and hold by kind of path at placement, tree and final layout, `make congestion` draws the congestion map of the placed design, and `make constraints` writes each grade's standalone SDC from the shared template and the table of periods and budgets in `constraints/grades.toml`. On the build machine `make ci` took 44 minutes from a clean clone with an empty HOME at commit 2c6ade4, with both grades, while a release run of grade `tsu` ran beside it.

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
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `tools/` | everything that names the installed tools |
| `runs/` | table and records of the runs that decided something |
