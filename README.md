# Mayville-TSU

Mayville-TSU is the multi-view tile setup unit of a headset GPU. It takes shared vertex positions and primitive packets from the geometry front end, transforms each primitive for up to four views (two eyes, each with a foveal inset), culls it, and for every visible triangle-view writes barycentric, depth and 1/w plane equations into a 256-entry plane cache and sends a triangle descriptor to the binner. The rasterizer reads the plane cache by index with a fixed four-cycle latency. Bits 11:8 of setup control drop whole views from the primitives that follow (the view drop). The block is one flat level on ASAP7 with one clock `clk`, two view lanes (`LANES = 2`) and ten SRAM macros, in two speed grades with the same RTL, outline and pins: `tsu` at 901 ps (1.11 GHz) and `tsu_1250` at 800 ps (1.25 GHz).

Release 2.1 times the scan enable in mode shift, into every scan flip-flop's SE pin and every clock gate's test enable, with its hold repaired at every stage of the layout, and both grades are laid out again from the clock tree on. Release 2.0 is the power revision: the view drop, which release 1.3 made in metal alone, is part of the sources, and stereo standard-cell power is 12.0% (`tsu`) and 12.2% (`tsu_1250`) below release 1.2's, with the function, outline, pins and abstract kept.

![Final layout of grade tsu in release 2.1, standard cells coloured by unit](doc/layout.png)

The picture is the final layout of grade `tsu` of run r36 (commit d385b1e), drawn by `flow/unit_map.py` from the routed DEF: transform red, reciprocal orange, projection yellow, setup green, planes blue, other lane logic grey, configuration brown, ingress purple, dispatcher light green, plane cache cyan, SRAM macros dark. Each green ring marks a cluster of spare cells. Lane 0 fills the north half and lane 1 the south half. The black square is the monitor keep-out. `doc/layout_tsu_1250.png` shows grade `tsu_1250`.

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and ordering rules are in [doc/interface.rst](doc/interface.rst), the chip's integration notes in [doc/integration.rst](doc/integration.rst), the power report in [doc/power.rst](doc/power.rst), and the reviews in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst).

## Status

Release 2.1 is released: commit c3df2bd, signed off with SIGNOFF PASS in both grades under the release bars, with every own check passing and no open row (r37, r38). Its layouts are those of run r36, laid out again from the clock tree stage with the scan enable timed in mode shift. Release 2.0 (commit d4f4c5f) held `scan_en` constant in both modes, so no mode timed it, and under the new constraints its layouts miss hold at one SE pin beside the port by 24.6 ps (`tsu`) and 38.9 ps (`tsu_1250`). `runs/signoff.csv` holds the sign-off's timing figures of r36 and its other figures of release 2.0's layouts (r33), which the release runs matched. The figures below come from commit c3df2bd and the runs that it released (r36 to r38). A first release run at commit 2a73573 failed the crossings check in mode shift, whose entry for the reset pin then named mode func only (r37).

| release 2.1 against release 1.2 | grade `tsu` | grade `tsu_1250` | run |
|---|---|---|---|
| stereo standard-cell power at TT (target at most 90% of release 1.2) | 45.45 mW, 88.0% of 51.64 mW | 52.15 mW, 87.8% of 59.39 mW | r36 |
| mono (at most release 1.2's and 60% of stereo) | 24.87 mW, 54.71% | 28.43 mW, 54.51% | r36 |
| idle (at most release 1.2's and 15% of stereo) | 2.157 mW against 2.163 mW, 4.75% | 2.360 mW against 2.46 mW, 4.53% | r36 |
| sign-off `cell_power_mw` (at most 90% of release 1.2's) | 42.19 mW, 88.2% of 47.84 mW | 48.50 mW, 87.9% of 55.19 mW | r28, r37, r38 |
| setup at SS, sign-off's timer and router's | +24.8 ps, +18.4 ps | +12.9 ps, +5.6 ps | r36 |
| hold at FF, sign-off's timer and router's | +4.7 ps, +7.6 ps | +4.6 ps, +8.1 ps | r36 |
| paths from `scan_en` in mode shift, setup at SS and hold at FF (router's timer) | +2,947.5 ps, +14.8 ps | +3,533.8 ps, +11.0 ps | r36 |
| static IR drop, VDD and VSS (at most 3%) | 1.25%, 1.22% | 1.26%, 1.09% | r37, r38 |
| hold buffers | 1,995 (release 1.2: 3,726) | 1,751 (release 1.2: 3,770) | r36 |
| SLVT cells | 0.0% | 5.71% (release 1.2: 9.87%) | r36 |
| starting utilization with the spares | 62.89% | 62.89% | r32 |
| largest clock-pin slew at TT (sign-off, at most 60 ps); port registers from the mean at SS (sign-off, at most 5% of the period) | 45.8 ps; 36.6 ps | 58.4 ps; 35.6 ps | r36 |
| largest register clock slew over the corners, register spread at SS with spares aside (flow's report) | 56.7 ps, 56.1 ps | 63.8 ps, 55.2 ps | r36 |
| abstract | release 1.0's byte for byte (sha256 0106376f...) | the same | r36, CI |

The power came from four kinds of change, each judged on its own (r29, power report section "Power revision"). Finer clock enables and rings in place of relays took the flip-flops clocked in a stereo cycle from 11,283 to 8,952, each enable with an assertion in the RTL that a dropped load would not have changed the register, and each ring with assertions on its pointers. The clock tree keeps its gates at x3 and below, which removed the builder's padding chains behind the lane gates. The macros' and input ports' clock gates take their clock higher up the tree, which removed most hold buffers. The spare flip-flops stay out of the tree's build and join the free tree after it (r32). Release 2.1's hold repair on the scan enable added 44 hold buffers in grade `tsu` and 288 in grade `tsu_1250` and moved no power figure by more than 0.03 mW (r36). In grade `tsu_1250`, SLVT data cells with 60 ps of slack go back to LVT after the ECO.

Grade `tsu`'s idle power is 0.006 mW under release 1.2's, far inside the spread between layouts that differ in no function, so another layout of the grade may miss that target. Release 2.1 is built from its commit with `make release GRADE=...`.

Open after release 2.1:
- the rehearsal of a metal-only fix on both grades' released layouts (`make rehearsal`), run on neither release 2.0 nor 2.1, since it could not share the machine with the release runs; r31 rehearsed grade `tsu` on c4, whose gated spares failed equivalence;
- proofs from reset of the dispatcher's and lanes' finer enables and of the output ring, which ended with no answer within 600 s and rest on their assertions and the bench (r29);
- thin margins: in grade `tsu_1250` the largest clock-pin slew is 58.4 ps against 60 ps and the port registers lie 35.6 ps from the mean against 40 ps; hold at FF in the sign-off's timer is +4.7 and +4.6 ps; grade `tsu`'s idle power is 0.006 mW under release 1.2's;
- the sign-off's reports give the scan enable's hold only within the worst hold path of mode shift (a data path), not apart.

Earlier releases stay buildable from their own commits with `make release GRADE=...`, each with its own bench and limits: release 1.0 is commit 2889b99, release 1.0.1 commit 68bf8f9, release 1.1 commit 2c6ade4, release 1.2 commit dd49064 (the spare-cell base), release 1.3 commit ee91a38 and release 2.0 commit d4f4c5f. Release 1.3 is built from its commit with `make release GRADE=... CHANGE=view_drop`, which builds release 1.2's layout of the grade first and then the view drop in metal alone on it, and signs off under that commit's `eco/GRADE.toml` (runs r25 to r27). The sign-off's lock now holds the bench with the drop test and limits with the recorded goal `cell_power_mw`, so a sign-off of a 1.x commit reports the locked bench as changed.

### Spare cells

A cluster holds two scan flip-flops, a clock gate of the block's own kind, NAND2, NOR2, AO22, OA22, XOR2, two inverters, a buffer and its own tie cell, 12 cells in one row (1.82 um2). The 55 clusters stand on a grid of at most 30 um over every standard-cell region, with a column in the east channel and one cluster above the plane cache, so that every placed cell lies within 30 um of a cluster. They are placed after the scan swap and before global placement and are FIXED. Every input is tied low and every output is open, except that the spare flip-flops are clocked by the tree and stitched into the 16 scan chains. In the closure runs of r30 they sat behind the gate of their nearest register, which the sign-off's equivalence check cannot follow (r31); from release 2.0 on the tree stage leaves them out of the build and then joins them to the free tree, on the net of a nearby clock gate or behind a buffer of their own (r32). A metal-only fix connects spares in a copy of the final layout (`make metal-eco CHANGE=NAME`), changes only M1 to M7 and their vias, and is signed off under its own configuration with a `[frozen]` table. `make rehearsal` rehearses such a fix with one spare buffer; run r22 did so on release 1.2 and run r31 on grade `tsu` of release 2.0.

Known limits: DRC is judged in the sign-off command's sampled windows, and ASAP7 LVS traces metal to the pins only. OpenSTA, which the sign-off command's timing uses, does not read ASAP7's full-adder arcs from the output pin CON, while the router's timing includes them. The SRAM models are typical-only, so macro power and the IR drop that rests on it are estimates. The power figures come from zero-delay simulation, without glitch power, and the zero-slice enables save power only on operands with zero slices, such as the stereo workload's sparse matrices. One control mutant of release 1.2 survived the sign-off's sample: lane 1's last-slot bits without their reset, which `make equiv-mutant` proves equal to the committed lane from a reset of at least 15 cycles. The ready outputs, `tri_valid` and `plane_rsp_valid` fall only some edges after `rst_n` does (section Reset of the interface document), and the bench drives `rst_n` between clock edges only, so it does not simulate the edge that a change of `rst_n` close to an edge can add. The register spread of the flow's clock report (56.1 ps in grade `tsu`, 55.2 ps in grade `tsu_1250`, spares aside) is above the tree's aim of 30 ps, and the spare flip-flops' clock arrives up to 105 ps ahead of the registers' at FF. The drop case holds the field across runs of position writes and ignored addresses rather than a true idle period, which a case cannot express. The output ring shows other fields than the relay did on cycles without `out_valid`, where nothing reads them, so the lane's outputs equal the earlier RTL's only on `out_valid` cycles. The stamp check reads the flow's Tcl scripts and the SDCs, but not the synthesis script, the Python steps or settings used only in make recipes, and the metal-only stage's second routing round after DRT-1231 has not been exercised. Release 1.2's figures, tables and limits are kept in the history of this file (commit 80f2599).

## Building and testing

The test command, which continuous integration runs, is

    make ci

It regenerates the constraints and compares them with the committed ones, checks that every stage's stamp holds the files, scripts and settings that the stage's recipe and scripts read, runs the sign-off command's lock, design, bench, mutant and coverage checks, the own checks' failure tests, and the bench at one and three lanes. Then, for each grade, it builds synthesis and layout at full size through the final layout and views, with the spare cells, and runs the floorplan, scan and spare-cell check of the placed design, the early sign-off of the placed design, the spare-cell check of the final layout, the check of the routed layout's reports against `signoff/pending`, and the comparison of the final DEF and abstract with the committed sums (`make layout-sums`). Grade `tsu` adds the equivalence proof of the final netlist against the RTL, the equivalence proof of the surviving control mutant (`make equiv-mutant`) with its bad input, and the proofs from reset of the finer clock enables (`make equiv-enables`) with theirs, beside grade `tsu_1250`'s layout. The planted fault of a finer enable (`make check-enable-fault`) must fail its assertion in the bench.

Every layout and check target takes the grade: `GRADE=tsu` (the default) or `GRADE=tsu_1250`, which builds into `build/GRADE/` with the settings of `flow/settings.mk`, and for the faster grade those of `flow/tsu_1250.mk` on top. `make signoff GRADE=...` rebuilds the final layout and the views from the committed files and runs the whole sign-off (`signoff/GRADE.toml`) and the own checks. `make release GRADE=...` does the same under the sign-off's release bars, which add the faults that need a layout and allow nothing open, with the own checks' inputs built first and no open row taken for the own checks; a release is made with it from a clean checkout with the locked limits beside it. `make views` writes the hand-off views (GDS, abstract LEF, SS and FF Liberty, netlist with its scan chain definitions, SPEF, and the SDC of each mode) into `build/GRADE/views/` and reads each back. `make kinds` gives the worst setup and hold by kind of path at placement, tree and final layout, `make check-spares` holds the final layout's spare cells to the spares stage, `make power-placed` and `make power-kinds` give the power of the placed layout without a tree and the power of the final layout by kind of cell with the changed-load tables of each gate and register, `make rehearsal GRADE=...` takes one spare buffer into a net of the final layout as a metal-only fix in `build/eco/GRADE/` and judges it by the sign-off's frozen, timing, routing, logic, DRC and LVS checks under `eco/rehearsal_GRADE.toml` and by the spare check, `make congestion` draws the congestion map of the placed design, and `make constraints` writes each grade's standalone SDC from the shared template and the table of periods and budgets in `constraints/grades.toml`. On the build machine `make ci` took 61 minutes (3,668 s) from a clean clone with an empty HOME at commit d385b1e, with the sign-off's recording runs of both grades beside it. Later commits change the reset pin's crossing entry in the sign-off configuration, which both release runs passed, and only documents, records and `runs/signoff.csv` besides.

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
| `eco/` | the rehearsal of a metal-only fix and its sign-off configurations |
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `tools/` | everything that names the installed tools |
| `runs/` | table and records of the runs that decided something |
