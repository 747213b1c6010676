# Mayville-TSU

Mayville-TSU is the multi-view tile setup unit of a headset GPU. It takes shared vertex positions and primitive packets from the geometry front end, transforms each primitive for up to four views (two eyes, each with a foveal inset), culls it, and for every visible triangle-view writes barycentric, depth and 1/w plane equations into a 256-entry plane cache and sends a triangle descriptor to the binner. The rasterizer reads the plane cache by index with a fixed four-cycle latency. The block is one flat level, `tsu`, on ASAP7 with one clock `clk` at 901 ps (1.11 GHz).

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and ordering rules are in [doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

LAYOUT_PICTURE

## Status

STATUS_TEXT

TARGET_TABLE

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow at full size as far as it goes, the early sign-off on the placed layout, and the floorplan and scan check. `make signoff` rebuilds every stage from a clean checkout and runs the whole sign-off with the project's own checks.

The project needs these tools on the path:

- `signoff`, the sign-off command, which judges every check that it makes;
- the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step;
- OpenROAD, Yosys, KLayout and Verilator, for pictures, the GDS merge and the checks that the sign-off command runs;
- Python 3.11 for the reference model and the project's own checks.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and macro models |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, unit testbenches and inputs of the own checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout scripts and settings by stage |
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names the installed tools |
| `runs/` | table and records of the runs that decided something |
