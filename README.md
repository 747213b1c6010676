# Mayville-TSU

Mayville-TSU is the multi-view tile setup unit of a headset GPU. It takes shared vertex positions and primitive packets from the geometry front end, transforms each primitive for up to four views (two eyes, each with a foveal inset), culls it, and for every visible triangle-view writes barycentric, depth and 1/w plane equations into a 256-entry plane cache and sends a triangle descriptor to the binner. The rasterizer reads the plane cache by index with a fixed four-cycle latency. The block is one flat level, `tsu`, on ASAP7 with one clock `clk` at 901 ps (1.11 GHz), one view lane (`LANES = 1`) and eight SRAM macros.

![Final layout of tsu, standard cells coloured by unit](doc/layout.png)

The picture is the final layout of run r06, drawn by `flow/unit_map.py` from the routed DEF: transform red, reciprocal orange, projection yellow, setup green, planes blue, other lane logic grey, configuration brown, ingress purple, dispatcher light green, plane cache cyan, SRAM macros dark. The black square is the monitor keep-out.

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and ordering rules are in [doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst).

## Status

The RTL is frozen at commit f35a19f. The design is **not signed off**. The whole sign-off of run r06 (layout of commit 13e1963) ended in SIGNOFF PASS, with 29 checks passed in both modes at SS, TT and FF, but the project's own power check fails: mono power is 106.1% of stereo against 60%, which one lane cannot meet. `signoff/pending` lists it with the two notes that follow from the lane count (eight macros, and a locked planned size that is twice the specification's). Every other own check passes. The block is flat, so its timing is the flat timing.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 901 ps, 5% OCV, 27 ps uncertainty | slack at least 0 | +27.8 ps (func), +5.13 ns (shift) | r06, sign-off |
| hold at FF, 8 ps uncertainty | slack at least 0 | +9.0 ps | r06, sign-off |
| placed cells | about 82,000 | 104,874 placed (88,742 synthesized) | r06, sign-off |
| SRAM macros | ten | eight (one lane), **open** | r01 |
| starting utilization | 62% | 61.99% of 185.38 x 177.12 um | r06, floorplan |
| monitor keep-out | no cells, no routing below M5 | met | r06, floorplan check |
| routing layers | signals M1 to M7, supply M8 and M9 | met | r06, sign-off routing |
| static IR drop per rail | at most 3% | 1.18% VDD, 1.01% VSS | r06, sign-off |
| SLVT cells | at most 32% | 0.0% | r06, own check |
| gated flip-flops | at least 92% | 99.62% | r06, own check |
| idle standard-cell power | at most 15% of stereo | 5.4% | r06, own check |
| mono standard-cell power | at most 60% of stereo | 106.1%, **open** | r06, own check |
| plane read latency | four cycles | four cycles in every bench run | bench |
| lane rate | four cycles a triangle-view | 4.000 | bench, workload |
| scan | 16 chains | 16 chains of 1,527 to 1,528 flip-flops, shifted through | r06, own check |

Closed: function (all twelve bench runs, gate-level runs from random starts, 99.7% of lines and 99.1% of branches, 28 of 30 and 16 of 20 mutants), equivalence of the final netlist with the synthesized one and with the RTL, timing in both modes at SS, TT and FF, electrical limits, clocks, placement, routing, the grid and IR drop, DRC and LVS as far as ASAP7's decks go. Open: mono power, and the macro count and planned size that the lane count decides (see the specification's sections on size and power). The sign-off command's checks are never wrapped or repeated here. The block is signed off only when a run gives SIGNOFF PASS and the own checks pass too.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the own checks' failure tests, synthesis and layout at full size through detailed routing and the final layout, the floorplan and scan check, the early sign-off of the placed layout, the check of the routed layout's reports against `signoff/pending`, and the equivalence proof of the final netlist against the RTL. `make signoff` rebuilds the final layout and the views from the committed files and runs the whole sign-off and the own checks; `make views` writes the hand-off views (GDS, abstract LEF, SS and FF Liberty, netlist, SPEF, SDC) into `build/tsu/views/`.

The project needs these tools on the path:

- `signoff`, the sign-off command, which judges every check that it makes;
- the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step;
- OpenROAD, Yosys, KLayout (with its Python module) and Verilator, for pictures, the GDS merge and the checks that the sign-off command runs;
- Python 3.11 with NumPy, for the reference model and the project's own checks.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and macro models |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, unit testbenches and inputs of the own checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout scripts and settings by stage |
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `tools/` | everything that names the installed tools |
| `runs/` | table and records of the runs that decided something |
