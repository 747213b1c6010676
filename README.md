# Mayville-TSU

Mayville-TSU is the multi-view tile setup unit of a headset GPU. It takes shared vertex positions and primitive packets from the geometry front end, transforms each primitive for up to four views (two eyes, each with a foveal inset), culls it, and for every visible triangle-view writes barycentric, depth and 1/w plane equations into a 256-entry plane cache and sends a triangle descriptor to the binner. The rasterizer reads the plane cache by index with a fixed four-cycle latency. The block is one flat level, `tsu`, on ASAP7 with one clock `clk` at 901 ps (1.11 GHz), two view lanes (`LANES = 2`) and ten SRAM macros.

![Final two-lane layout of tsu, standard cells coloured by unit](doc/layout.png)

The picture is the final layout of release 1.0.1, drawn by `flow/unit_map.py` from the routed DEF: transform red, reciprocal orange, projection yellow, setup green, planes blue, other lane logic grey, configuration brown, ingress purple, dispatcher light green, plane cache cyan, SRAM macros dark. Lane 0 fills the north half and lane 1 the south half. The black square is the monitor keep-out.

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and ordering rules are in [doc/interface.rst](doc/interface.rst), the chip's integration notes in [doc/integration.rst](doc/integration.rst), the power report in [doc/power.rst](doc/power.rst), and the reviews in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst).

## Status

Release 1.0.1 is commit 68bf8f9. The figures below come from its release run (r15): `make release` from a clean checkout of that commit, with the locked limits beside it and an empty build folder, which rebuilt the layout from synthesis to GDS, the views and the own checks' inputs, ran the whole sign-off under its release bars and ended in **SIGNOFF PASS** at level `tsu`, with the lock check judged and every own check passing (6,091 s in all: 7 minutes to the final layout and views, 21 for the power runs of the own checks, 72 in the sign-off command at six jobs, with at most 28 GB in the run's processes). `signoff/pending` is empty. Later commits change only the mutant's equivalence rule, CI, README, doc/ and runs/, and the layout picture. The block is flat, so its timing is the flat timing.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 901 ps, 5% OCV, 27 ps uncertainty | slack at least 0 | +24.0 ps (func), +5.05 ns (shift) | r15, sign-off |
| hold at FF, 8 ps uncertainty | slack at least 0 | +5.8 ps | r15, sign-off |
| size | two lanes, locked planned size 164,000 cells | 155,096 synthesized, 167,823 in the final layout | r15, sign-off size |
| SRAM macros | ten | ten | r15 |
| outline | die at most 50,700 um2, the outline of release 1.0 | die 279.23 x 181.44 um (50,664 um2), core 274.91 x 177.12 um, pins as in release 1.0 | r15, sign-off goals, floorplan check |
| starting utilization | 61% to 63% of the fixed core | 62.25% | r15, floorplan |
| monitor keep-out | no cells, no routing below M5 | met | r15, floorplan check |
| routing layers | signals M1 to M7, supply M8 and M9 | met, no overflow, no router violations | r15, sign-off routing |
| static IR drop per rail | at most 3% | 1.17% VDD, 1.02% VSS | r15, sign-off |
| SLVT cells | at most 32% | 0.0% | r15, own check |
| gated flip-flops | at least 92%, no gate with a constant enable | 99.72% | r15, own check |
| idle standard-cell power | at most 15% of stereo | 3.55% (1.85 of 52.18 mW) | r15, own check |
| mono standard-cell power | at most 60% of stereo | 53.71% (28.03 of 52.18 mW) | r15, own check |
| plane read latency | four cycles | four cycles in every bench run | bench |
| lane rate | four cycles a triangle-view | 3.998 (busiest lane, stereo workload) | r15, bench |
| scan | 16 chains | 16 chains of 2,399 and 2,400 flip-flops, shifted through | r15, own check |

Closed: function (twelve bench runs at two lanes and short runs at one and three lanes, gate-level runs of the synthesized and final netlists, 99.75% of lines and 99.37% of branches, every mutant of the sample killed and 95% of the control mutants), the register-by-register comparison of the final netlist with the RTL with nothing listed as retimed, equivalence of the final netlist with the RTL without any assumption on X, timing in both modes at SS, TT and FF, electrical limits, clocks, placement, routing, the grid and IR drop, DRC and LVS as far as ASAP7's decks go, the project's faults (each planted bug fails the check that must catch it), and every own check (gated flip-flops, SLVT share, four-state reset, power, scan shift, routed reports). The hand-off views are built and read back by `make views`, and the abstract is byte for byte the abstract of release 1.0.

Known limits: DRC is judged in the sign-off command's sampled windows, and ASAP7 LVS traces metal to the pins only. OpenSTA, which the sign-off command's timing uses, does not read ASAP7's full-adder arcs from the output pin CON; the router's timing, which closed the layout, includes them and read +14.2 ps at SS. The SRAM models are typical-only, so macro power and the IR drop that rests on it are estimates. The sign-off's RTL comparison leaves 3,688 of its 117,840 compare points, the multipliers' partial-product registers and the plane cache's two hold bits among them, to its random runs rather than to proof. One control mutant survives the sample: lane 1's last-slot bits without their reset. Every use of those bits is taken with the valid bits, which are reset, and `make equiv-mutant` proves the lane with that mutant equal to the committed lane from a reset of at least 15 cycles, with every input free, the setup and reciprocal units and the TVC macros compared at their pins (commit 966fd60, see run r15). The control score is therefore 95% and not 100%. The bench drives `rst_n` between clock edges only, so the later ready edge of an asynchronous release close to an edge is not simulated, and a ready output can still be sampled high for up to three edges after `rst_n` falls, before the internal reset acts. A transfer taken there is cleared by the reset, and the bench judges the outputs only from the third low edge on. The power figures come from zero-delay simulation, without glitch power.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the own checks' failure tests, the bench at one and three lanes, synthesis and layout at full size through detailed routing and the final layout, the floorplan and scan check, the early sign-off of the placed layout, the check of the routed layout's reports against `signoff/pending`, the equivalence proof of the final netlist against the RTL, and the equivalence proof of the surviving control mutant (`make equiv-mutant`) with its bad input. `make signoff` rebuilds the final layout and the views from the committed files and runs the whole sign-off and the own checks. `make release` does the same under the sign-off's release bars, which add the faults that need a layout and allow nothing open, with the own checks' inputs built first and no open row taken for the own checks; a release is made with it from a clean checkout with the locked limits beside it. `make views` writes the hand-off views (GDS, abstract LEF, SS and FF Liberty, netlist with its scan chain definitions, SPEF, and the SDC of each mode) into `build/tsu/views/` and reads each back. `make congestion` draws the congestion map of the placed design. On the build machine `make ci` took 29 minutes from a clean clone with an empty HOME (commit 01817d4).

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
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout and view scripts and settings by stage |
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `tools/` | everything that names the installed tools |
| `runs/` | table and records of the runs that decided something |
