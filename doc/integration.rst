Mayville-TSU integration notes
==============================

The GPU places two instances of ``tsu``, one for each raster pipe. Each is a hard block with its own clock tree, supply mesh and scan chains, hardened flat on ASAP7. The interface document gives the ports and their protocols, and the specification gives the design. This document gives what the chip needs to place, supply, time and test the block. The block comes in two speed grades with the same pins and outline, and the figures below are those of the 1.11 GHz grade, ``tsu``, except under Speed grade 1250.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (block boundary)
     - 279.23 x 181.44 um (50,664 um2)
   * - core
     - 274.91 x 177.12 um (48,693 um2), 2.16 um inside the boundary on every side
   * - placement grid
     - rows of 0.27 um, sites of 0.054 um, and the outline a multiple of 2.16 um in height
   * - allowed orientations
     - R0, and MX where the chip brings clock, reset and scan from the south

Mirroring about the vertical axis (MY, R180) would put the position and packet ports on the east side, away from the geometry front end, so it is not allowed. The timing views hold for R0 and MX alike.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - layer
   * - west
     - ``pos_*`` and ``prim_*``, facing the geometry front end, which abuts the block
     - M4
   * - east
     - ``plane_*`` (rasterizer) and ``tri_*`` (binner)
     - M4
   * - north
     - ``clk`` at the middle of the edge, ``rst_n`` and ``scan_en`` 2 um either side, and each chain's ``scan_in`` and ``scan_out`` pair above its sixteenth of the core width
     - M5

Pins on the west edge leave out the stretch beside the position-buffer macros. The abstract view gives every pin's shape.

Monitor keep-out
----------------

A 20 x 20 um area is reserved for the SoC's thermal and process monitor at the GPU hot spot. It is centered 40% across and 55% up the core, at x 102.13 to 122.13 um and y 89.58 to 109.58 um in block coordinates. The block has no cells there and no wires on M1 to M4. Its own signal wires cross it on M5 to M7, and its M8 and M9 supply mesh runs over it. The SoC may place the monitor in the area and route the monitor's wires there on M1 to M4. The abstract view leaves M1 to M4 open over the area and obstructs M5 to M7.

Supply
------

The supply nets are ``VDD`` and ``VSS`` at 0.7 V. The block's supply pins are its M9 straps, 2.0 um wide on a 21.6 um pitch for each net, running north to south across the whole block. Below them, M8 straps run east to west on a 10.8 um pitch, M5 and M6 straps on a 5.4 um pitch, and M1 and M2 rails follow the rows. The chip joins its supply to the M9 straps along their length.

Static IR drop was judged with feed points on the M9 straps under a bump array of 40 um pitch, one point every 4 um under each 16 um pad. With the SRAM macros at 1.5 mW (256x128) and 0.8 mW (128x64) and the standard cells at their stereo activity, the block's own worst drop in release 2.1 is 1.25% of the supply on VDD and 1.22% on VSS (run r37). The levels' drops add, so the chip's grid must keep its share within the rest of the 3% limit, 1.75% on VDD and 1.78% on VSS.

Clock
-----

``clk`` enters at the north pin and drives one tree, with lane and stage clock gates inside it. The figures below are the insertion delay from the pin to the clock pins on the layout of release 2.1, with extracted wires. The register figures leave out the 110 spare flip-flops, which are clocked outside the tree's balance.

.. list-table:: Insertion delay, grade ``tsu``
   :header-rows: 1

   * - figure
     - value
     - run
   * - registers' mean at SS, 0.63 V, 100 C
     - 324.5 ps
     - r36
   * - spread over the registers at SS
     - 56.1 ps
     - r36
   * - registers at FF
     - 168.2 to 207.8 ps
     - r36
   * - spare flip-flops at FF
     - 63.5 to 222.7 ps
     - r36
   * - port registers from the registers' mean
     - at most 36.6 ps at SS
     - r36

The port budgets below count from the mean arrival at the registers, so the chip's clock must reach the ``clk`` pin of each instance early by the mean insertion delay above, balanced against the flip-flops of the neighbouring blocks. The Liberty views include the insertion delay in their arcs, referred to the ``clk`` pin.

Port timing
-----------

Budgets hold at SS with 5% OCV, 27 ps setup and 8 ps hold uncertainty, in mode ``func`` at 901 ps. Every input goes to a register beside its pin and every output comes from one, except that ``tri_ready`` also enables the descriptor output register in its own cycle.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - the outside may take
     - the block takes
   * - geometry front end, in
     - ``pos_valid``, ``pos_index``, ``pos_data``, ``prim_valid``, ``prim_data``
     - 405 ps from the clock to the pin
     - the rest of the cycle
   * - geometry front end, out
     - ``pos_ready``, ``prim_ready``
     - 405 ps from the pin to its register
     - the rest of the cycle
   * - rasterizer and binner, in
     - ``plane_req_*``, ``plane_free_*``, ``tri_ready``
     - 450 ps from the clock to the pin
     - the rest of the cycle
   * - rasterizer and binner, out
     - ``plane_req_ready``, ``plane_rsp_*``, ``plane_free_ready``, ``tri_valid``, ``tri_data``
     - 495 ps from the pin to its register
     - the rest of the cycle
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``
     - 45% of the period
     - the rest of the period

Inputs are timed with a driver of the strength of BUFx2 and outputs into 4 fF, 8 fF on the east ports. ``rst_n`` is asynchronous, and its wire to the synchronizer is bounded to one period.

Reset
-----

``rst_n`` is active low and asynchronous. It enters a two-flop synchronizer, and the internal reset, which is synchronous, follows ``rst_n`` two or three rising edges later. Hold ``rst_n`` low for at least 16 rising edges of ``clk``. The interface document gives under Reset what the ports do at the edges after ``rst_n`` falls. Counting the first edge that samples ``rst_n`` high as edge 1, ``plane_req_ready`` and ``plane_free_ready`` are first sampled high at edge 4, and ``pos_ready`` and ``prim_ready`` at edge 5 (one edge later when ``rst_n`` rises close to an edge), and a transfer in the first cycle of ready is accepted. At the end of reset every queue is empty, every position entry is unwritten, every TVC entry is invalid, every plane entry is free and keeps its content, and every configuration register is zero, so the chip must reload the configuration after each reset.

Plane reads
-----------

A request offered in cycle n returns its 512-bit entry on ``plane_rsp_data`` in cycle n + 4, through the request register, the macro read, the read register and the output register. Reads are never refused outside reset and take the macros ahead of the block's own plane writes. The lane rate of one triangle-view every four cycles holds only while the rasterizer keeps to its read budget: on average at most one read for each descriptor received, and at most eight reads in any sixteen consecutive cycles.

Scan
----

The block has full scan in 16 chains of SDFH flip-flops, shifted in mode ``shift`` at 100 MHz with ``scan_en`` high. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and the chains hold 2,409 or 2,410 flip-flops in release 2.0 (2,406 or 2,407 in releases 1.2 and 1.3), 110 of them spare flip-flops (see "Spare cells and metal-only fixes" below). The SDFH cell has only an inverted output, so every stage inverts and the chain's data comes out inverted or not by the parity of the stages, which the chain file gives stage by stage. While ``scan_en`` is high the clock gates pass the clock. In mode ``shift`` it is timed like the other north inputs, at 45% of the 10 ns period, into the SE pin of every scan flip-flop and the test enable of every clock gate, and its hold is met at FF in both grades (run r36). In mode ``func`` the chip must hold it low, and it is held there by case analysis, so the timing models, which are of mode ``func``, give it no arcs. The SRAM macros are not in the chains.

Views
-----

``make views`` builds these from the final database into ``build/tsu/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner and mode
   * - GDS
     - ``tsu.gds``
     - layout, merged with the cells; the fake SRAMs are empty cells
   * - abstract
     - ``tsu.lef``
     - outline, pins, M9 supply straps as ``VDD`` and ``VSS`` pins, obstructions on M1 to M7 with M1 to M4 open over the keep-out, and on M8 where its supply straps run
   * - timing model
     - ``tsu_slow.lib``
     - SS, mode ``func``, extracted wires, arcs referred to ``clk`` with the insertion delay
   * - timing model
     - ``tsu_fast.lib``
     - FF, mode ``func``, as above
   * - netlist
     - ``tsu.v``
     - final netlist with the scan chains stitched
   * - chain definitions
     - ``tsu_chains.txt``
     - each chain's ports, length, flip-flops in order and each stage's polarity, traced from the final database
   * - parasitics
     - ``tsu_SS.spef``, ``tsu_TT.spef``, ``tsu_FF.spef``
     - one extraction for every corner, because ASAP7's rules hold one RC corner
   * - constraints
     - ``tsu_func.sdc``, ``tsu_shift.sdc``
     - each mode, written from the final database with resolved numbers

Each view is read back once by the tool that takes it: the GDS and the abstract in KLayout, which compares every pin and the outline with the DEF, the abstract also in the router, the timing models, netlist, SPEF and SDC in OpenSTA. The timing models were compared with the block's own timing at each port group and corner. ASAP7's full-adder cell has timing arcs from its output pin ``CON`` that OpenSTA does not read, so the models, like OpenSTA, leave those internal arcs out, and the router's own timing, which closes the design, is the stricter one on such paths.

Speed grade 1250
----------------

The GPU's faster bin takes the block's second speed grade, ``tsu_1250``, with ``clk`` at 800 ps (1.25 GHz). It has the same RTL, ports and protocols, and its abstract view equals the abstract of release 1.0 byte for byte. The outline, pins, monitor keep-out, supply straps and obstructions given above therefore hold for both grades, and the chip can place either grade in the same spot. The layout inside the outline differs, so the chip takes the GDS, netlist, chain file, parasitics and timing models of the grade that it places.

.. list-table::
   :header-rows: 1

   * - item
     - ``tsu``
     - ``tsu_1250``
   * - ``clk`` in mode ``func``
     - 901 ps (1.11 GHz)
     - 800 ps (1.25 GHz)
   * - ``clk`` in mode ``shift``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
   * - uncertainty and OCV
     - 27 ps setup, 8 ps hold, 5% OCV
     - the same
   * - geometry front end, in and out
     - 405 ps
     - 360 ps
   * - rasterizer and binner, in
     - 450 ps
     - 400 ps
   * - rasterizer and binner, out
     - 495 ps
     - 440 ps
   * - north
     - 45% of the period
     - 45% of the period
   * - drivers and loads
     - BUFx2 driver, 4 fF, 8 fF on the east ports
     - the same
   * - cells
     - RVT and LVT
     - RVT, LVT and SLVT, with SLVT on at most 32% of cells
   * - timing models
     - ``build/tsu/views/tsu_slow.lib`` and ``tsu_fast.lib`` at 901 ps
     - ``build/tsu_1250/views/tsu_slow.lib`` and ``tsu_fast.lib`` at 800 ps
   * - macro power for static IR
     - 1.5 mW a 256x128 macro, 0.8 mW a 128x64 macro
     - 1.69 mW and 0.90 mW
   * - static IR drop
     - at most 3% on each rail
     - at most 3% on each rail

The port rows give what the outside may take, as under Port timing. Each is the 1.11 GHz share of the period applied to 800 ps, so the neighbours of the faster grade must meet their side of the interface at 800 ps as well.

The grade's clock tree is built with the same settings, but its faster logic gives a shorter insertion delay. The chip takes it from the grade's timing models, which include it in their arcs, and brings the clock early by that amount as for the 1.11 GHz grade. On the grade's layout of release 2.1, with extracted wires, the insertion delay is:

.. list-table:: Insertion delay, grade ``tsu_1250``
   :header-rows: 1

   * - figure
     - value
     - run
   * - registers' mean at SS, 0.63 V, 100 C
     - 315.8 ps
     - r36
   * - spread over the registers at SS
     - 55.2 ps
     - r36
   * - registers at FF
     - 174.1 to 210.5 ps
     - r36
   * - spare flip-flops at FF
     - 73.9 to 219.1 ps
     - r36
   * - port registers from the registers' mean
     - at most 35.6 ps at SS
     - r36

The grade can use SLVT cells, so the chip's GDS merge, timing and LVS read ASAP7's SLVT library as well as the RVT and LVT ones. The faster clock and the SLVT cells both raise power, so the chip's supply and thermal budgets need the grade's figures and not those of the 1.11 GHz grade. The grade's targets are those of the 1.11 GHz grade: static IR drop at most 3% of the supply on each rail with the macro power above, idle at most 15% and mono at most 60% of stereo standard-cell power. Release 2.1 of the grade has a static IR drop of 1.26% on VDD and 1.09% on VSS (run r38), which leaves the chip's grid 1.74% on VDD and 1.91% on VSS of the 3% limit. In release 2.1 its standard cells take 52.15 mW in stereo, 28.43 mW in mono (54.51%) and 2.360 mW idle (4.53%) at TT (run r36), and the sign-off's workload takes 85.08 mW with the macros' estimates (run r38). The power report gives the breakdown and the leakage of each threshold voltage.

Scan is the same, 16 chains shifted at 100 MHz. The chain order follows the layout, so test patterns take the chain file of the grade that the chip places. ``make views GRADE=tsu_1250`` builds the same set of views, under the same file names, into ``build/tsu_1250/views``, with the timing models and constraints at 800 ps.

Spare cells and metal-only fixes
--------------------------------

From release 1.2 both grades carry spare cells, so that a functional fix found after the base masks are made can be done in metal alone. The 55 clusters of 12 cells stand on a grid of at most 30 um over the standard cells west of the plane cache, with a column in the channel east of it and one cluster above it, and every standard cell lies within 30 um of a cluster. The cells are named ``spare_NN_ROLE``, with NN from 00 to 54, and the specification gives the mix under Spare cells.

Spare outputs are open, and every spare input is tied low to the cluster's tie net ``spare_NN_low``. The 110 spare flip-flops are the exception. They are clocked from the block's free clock tree with D tied low, SE on ``scan_en``, and SI and QN in the scan chains. From release 2.0 their clock comes from the free net of a nearby clock gate, or through a buffer of their own, ahead of the registers' clock; no chain starts or ends on a spare. A chip-level test of release 2.0 therefore sees 38,548 scan stages in the 16 chains (2,409 or 2,410 a chain; 38,506 in releases 1.2 and 1.3), 110 of them spares, which capture 0 in functional mode. The chain file of each grade lists them as ordinary stages.

The abstract still equals that of release 1.0 byte for byte (sha256 0106376f...), so the chip's integration needs no change.

A metal-only fix keeps every cell in its place, fill included. It may change M1 to M7 and the vias between them. V7, M8, V8 and M9, which carry only the supply straps, stay as they are, together with the pins, the pin order and the outline.

A fix is a script in ``eco/`` that connects spare cells on a copy of the grade's routed base. ``make metal-eco GRADE=tsu CHANGE=NAME`` runs the fix ``eco/NAME.tcl`` on grade ``tsu``, routes again only the nets whose pins changed, and writes the DEF, netlist, SPEF and GDS into ``build/eco/GRADE/final``. The fix is signed off with its own configuration, ``eco/NAME_tsu.toml`` or ``eco/NAME_tsu_1250.toml``, which holds the grade's locked limits and a ``[frozen]`` table. That table starts from the base's final DEF and keeps the base layers, pins, pin order and outline. ``make rehearsal GRADE=...`` rehearses a fix with one spare buffer (run r22 on release 1.2).

Release 1.3, view drop
----------------------

Release 1.3 added the field ``view_drop`` in bits 11:8 of the setup control register (0x60), which the interface document gives under Packets. It was a metal-only change of release 1.2 on both grades, made from spare cells, so its abstract, pins and outline were those of release 1.2 and only M1 to M7 and the vias V1 to V6 differed. The change was kept as a patch beside the unchanged sources of release 1.2.

Release 1.3 is commit ee91a38 and is built from that commit. ``make release GRADE=tsu CHANGE=view_drop`` (or ``GRADE=tsu_1250``) builds release 1.2's layout of the grade first, then the change, and signs off under the commit's ``eco/GRADE.toml``, with the views in ``build/eco/GRADE/views``. Runs r25 to r27 record its closure and its releases. The change's scripts, configurations and checks are found only in that commit.

Releases 1.0 to 1.3 can each be built from their own commits, with their own bench and limits. The sign-off's lock now holds the bench with the drop test and the limits with a recorded goal ``cell_power_mw``, so a sign-off of a 1.x commit reports the locked bench as changed.

Release 2.0
-----------

Release 2.0 is the power revision, a new layout of both grades on all layers. It keeps the function of release 1.3, the view drop included, and the ports, pins, pin order, outline and abstract, so the chip's floorplan and routing need no change. Placement, the clock tree and routing are new, so every view other than the abstract must be taken again for the grade that the chip places.

.. list-table:: Release 2.0 against release 1.3
   :header-rows: 1

   * - item
     - release 2.0
   * - ports, pins, pin order and outline
     - unchanged
   * - abstract
     - unchanged, equal to the abstract of release 1.0 byte for byte (sha256 0106376f...)
   * - masks
     - every layer differs, from the new placement, clock tree and routing
   * - chain file
     - differs, with a new scan order
   * - GDS, netlist, parasitics, timing models and constraints
     - new views of the new layout, under the file names of the views table above
   * - function
     - unchanged, the view drop included

Test patterns take the chain file of release 2.0 of the grade that the chip places. The power and timing figures of release 2.0 are given in the power report and the README.
