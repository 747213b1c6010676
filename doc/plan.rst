Mayville-TSU specification
==========================

Mayville-TSU is the multi-view tile setup unit of a headset GPU. It transforms every primitive from the geometry front end for up to four views, culls it, and for each visible triangle-view writes one plane-cache entry and sends one triangle descriptor. The rasterizer reads the plane entries by index and the binner takes the descriptors. The GPU carries two of these units, one for each raster pipe.

The block is one flat level, ``tsu``, on ASAP7, with one clock ``clk`` at 901 ps (1.11 GHz). Its ports, packets, entry formats and ordering rules are given in the interface document. This document gives the arithmetic, the units, the pipeline, the memories and the physical plan. A second speed grade at 800 ps (1.25 GHz) is specified under Speed grade 1250, and the figures elsewhere in this document are those of the 1.11 GHz grade.

The RTL was frozen at commit f35a19f. Each change since then answers a report of the two-lane layout and is listed under RTL changes after the freeze.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - clock
     - 901 ps in mode ``func``, 10 ns in mode ``shift``, at SS 0.63 V 100 C with 5% OCV, hold also at FF
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - west ports
     - 405 ps input and output delay
   * - east ports
     - 450 ps input delay, 495 ps output delay
   * - north ports
     - 45% of the period, input and output
   * - size
     - two view lanes and ten SRAM macros (the estimate of about 82,000 placed cells is corrected under size and lane count)
   * - floorplan
     - rectangle at 62% starting utilization, monitor keep-out of 20 x 20 um at 40% across and 55% up
   * - routing
     - signals on M1 to M7, supply on M8 and M9 as well
   * - static IR drop
     - 3% of the supply on each rail
   * - SLVT share
     - at most 32% of cells
   * - gated flip-flops
     - at least 92%
   * - idle power
     - at most 15% of stereo full load, standard cells, from testbench activity on the routed netlist
   * - mono power
     - at most 60% of stereo full load, mono at full primitive rate
   * - plane read latency
     - four cycles
   * - lane rate
     - one triangle-view every four cycles with at most one new vertex
   * - scan
     - full scan, 16 chains

Formats
-------

Results match the reference model bit for bit, so every operation is fixed here.

FP32 operations
~~~~~~~~~~~~~~~

Two operations, ``fmul(a, b)`` and ``fadd(a, b)``, make up all floating-point arithmetic. Both follow IEEE 754 binary32 with these rules:

- An operand whose exponent field is zero is taken as a zero of its own sign.
- The exact result is rounded to 24 significant bits, to nearest with ties to even, as if the exponent range were unbounded.
- A rounded magnitude below 2^-126 gives a zero with the sign of the exact result. A rounded magnitude of 2^128 or more gives an infinity.
- Any NaN operand, infinity times zero, and the sum of infinities of opposite sign give the NaN 0x7FC00000.
- A sum that is exactly zero is +0, unless both operands are -0.

A subtraction ``fsub(a, b)`` is ``fadd(a, -b)``, where ``-b`` flips the sign bit.

Transform
~~~~~~~~~

Each clip coordinate is one row r of the view's matrix M applied to the position (x, y, z, w)::

   c[r] = fadd(fadd(fmul(M[r][0], x), fmul(M[r][1], y)), fadd(fmul(M[r][2], z), fmul(M[r][3], w)))

Rows 0 to 3 give clip x, y, z and w.

Reciprocal
~~~~~~~~~~

``recip(d)`` is a table seed followed by two Newton steps in FP32:

- A NaN gives 0x7FC00000, a zero (after the flush above) gives an infinity of its sign, and an infinity gives a zero of its sign.
- Otherwise let f be the fraction field and e the unbiased exponent of d, and let m be the FP32 value 1.f (exponent field 127, sign positive).
- The seed is ``y0 = s[i] / 256`` with i = f[22:16] and ``s[i] = floor(65536 / (257 + 2i) + 1/2)``, an integer from 128 to 255.
- ``y1 = fmul(y0, fsub(2.0, fmul(m, y0)))`` and ``y2 = fmul(y1, fsub(2.0, fmul(m, y1)))``.
- The result has the sign of d, the fraction field of y2 and the exponent field of y2 minus e. An exponent field of zero or less gives a zero of that sign.

Projection and snap
~~~~~~~~~~~~~~~~~~~

With ``rw = recip(c[3])`` and the view's viewport scale and offset (sx, ox, sy, oy)::

   nx = fmul(c[0], rw)     ny = fmul(c[1], rw)     nz = fmul(c[2], rw)
   px = fadd(fmul(nx, sx), ox)
   py = fadd(fmul(ny, sy), oy)

Screen x is snapped to ``X = rne(px * 256)``, the nearest integer with ties to even, and likewise Y. The vertex is out of contract when c[3] is NaN or not above zero (a zero of either sign included), when px or py is NaN or infinite, or when X or Y lies outside -2^23 to 2^23 - 1. X and Y are 24-bit two's complement 16.8 values. The vertex keeps X, Y, ``z = nz``, ``rw`` and its out-of-contract bit.

Edges, area and culling
~~~~~~~~~~~~~~~~~~~~~~~

All edge arithmetic is exact on integers::

   dx1 = X1 - X0    dy1 = Y1 - Y0    dx2 = X2 - X0    dy2 = Y2 - Y0      (25 bits)
   area2 = dx1*dy2 - dx2*dy1                                            (50-bit products, 51-bit result)

area2 is twice the signed area, positive for a counter-clockwise triangle in a y-up frame. The culling rules are those of the interface document. The bounding box misses the viewport when ``max(X) < 256*vx0``, ``min(X) >= 256*vx1``, ``max(Y) < 256*vy0`` or ``min(Y) >= 256*vy1``, and an empty range (``vx1 <= vx0`` or ``vy1 <= vy0``) culls every triangle-view of the view.

Tile bounds
~~~~~~~~~~~

With tile size code k, the shift is q = 11 + k::

   tile_x0 = max(min(X), 256*vx0) >> q       tile_x1 = min(max(X), 256*vx1 - 1) >> q

and likewise in y. Viewport ranges lie within 0 to 8191 pixels, so a tile index fits in 10 bits.

Planes
~~~~~~

``float(n)`` converts an integer to FP32 by rounding to nearest even; it is exact for the 25-bit edge values::

   ra  = recip(float(area2))
   b1a = fmul(float(dy2), ra)      b1b = fmul(float(-dx2), ra)
   b2a = fmul(float(-dy1), ra)     b2b = fmul(float(dx1), ra)

For depth, with d1 = fsub(z1, z0) and d2 = fsub(z2, z0)::

   za = fadd(fmul(b1a, d1), fmul(b2a, d2))
   zb = fadd(fmul(b1b, d1), fmul(b2b, d2))
   zc = z0

The 1/w plane is formed in the same way from rw0, rw1 and rw2. The interface document gives the entry layout.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - ingress
     - ``tsu_ingress``
     - registered west ports, skid buffers, position write queue, packet queue, the order between them
   * - configuration
     - ``tsu_config``
     - four view matrices, four viewports, tile size and cull mode, one clock gate per view
   * - position buffer
     - ``tsu_pos_buffer``
     - 128 entries of x, y, z and w in two 128x64 two-port macros, written-entry bits
   * - dispatcher
     - ``tsu_dispatch``
     - TVC tags, splits a primitive into triangle-views, reads each new position once for all lanes, issues to the lanes
   * - view lane
     - ``tsu_lane``
     - one copy a lane: transform, reciprocal, projection and snap, TVC, assembly, setup and planes
   * - transform
     - ``tsu_xform``
     - four-term FP32 dot product, one matrix row a cycle
   * - reciprocal
     - ``tsu_recip``
     - table seed and two Newton steps, fully pipelined, shared by 1/w and 1/area
   * - TVC
     - ``tsu_tvc``
     - two 128x64 two-port macros of snapped x and y, out-of-contract bit, z and 1/w
   * - setup
     - ``tsu_setup``
     - exact edges and area, culling, tile bounds
   * - planes
     - ``tsu_planes``
     - barycentric, depth and 1/w planes in FP32
   * - plane cache
     - ``tsu_plane_cache``
     - 256 entries of 512 bits in four 256x128 single-port macros, free bits, write queue, read port, hold bits
   * - descriptor output
     - ``tsu_tri_out``
     - per-lane descriptor queues and the binner port
   * - library
     - ``fp_mul``, ``fp_add``, ``recip_seed``, ``clock_gate``, ``sync_2ff``, ``sram_2p_128x64``, ``sram_1p_256x128``
     - arithmetic, and the wrappers of every clock gate, synchronizer and SRAM

Pipeline and flow control
-------------------------

A lane works in slots of four cycles. The dispatcher issues at most one beat to a lane per slot. A beat carries at most one new vertex, and the last beat of a triangle-view carries its assembly. A triangle-view with at most one new vertex takes one beat, and each further new vertex adds one. A new vertex takes the dot-product unit for four cycles, one row a cycle, and the reciprocal once. Each triangle-view takes the reciprocal once more for 1/area. The other operators are shared within the slot, so every unit sustains one triangle-view every four cycles.

Inside a lane nothing waits on a ready signal. Every stage moves whenever its own registered valid bit is set and the lane's hold bit is clear, and that is also the enable of the stage's clock gate. The hold bit of a lane is computed in the plane cache from registered state only (write queue occupancy, free entries of the lane's views, descriptor queue occupancy), registered once more inside the lane and applied to all its stages and to the dispatcher's issue in the next cycle. The margins in the plane cache cover the one triangle-view that can leave a lane while its hold bit travels.

``tri_ready`` is used in its own cycle only at the east edge, for the output register's enable and the queue's pop. A registered copy feeds the hold bits. Neither reaches a lane's clock gate in the same cycle.

The dispatcher issues triangle-views to a lane in primitive order, and the views of one primitive in ascending view order. Descriptors of one view therefore leave in primitive order.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - entry
     - ports used
   * - position buffer
     - 2 x fakeregfile_128x64
     - x and y, z and w (FP32)
     - write from the position queue, read by the dispatcher
   * - TVC, each lane
     - 2 x fakeregfile_128x64
     - X and Y (16.8) with the out-of-contract bit, z and 1/w
     - write after the snap, read at assembly
   * - plane cache
     - 4 x fakeram_256x128
     - 512 bits of plane equations
     - one access a cycle, reads first

Order of position writes and primitives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Position writes and packets are kept in the order of acceptance, a write ahead of a packet accepted in the same cycle. The write queue and the packet queue each record, for every entry, which entries of the other queue are older. A write is applied to the macros, sets its written-entry bit and invalidates the TVC entry of its index in every view, once no older primitive that names its index is left unissued. A primitive is dispatched once no older write to one of its three indices is left unapplied. Each primitive therefore sees exactly the positions written before it, and no view of an older primitive can validate a TVC entry over a rewritten position, while writes to indices that no waiting primitive names go ahead at once.

Transformed-vertex cache
~~~~~~~~~~~~~~~~~~~~~~~~

The TVC of a lane is split evenly among the views it serves: 64 entries a view with two views a lane, 128 with one and 32 with four. Each view's part is two-way set associative with least-recently-used replacement, so a view with 64 entries has 32 sets and index i maps to set i mod 32. Tags, valid bits and LRU bits are flip-flops in the dispatcher. A lookup marks every hit as most recently used before any miss of the same triangle-view is given a way, and a miss validates its way at once, so a younger triangle-view hits on a vertex that is still in flight.

New vertices reach assembly straight from the snap stage and never through the TVC. A triangle-view reads its cached vertices at its first beat, ahead of every TVC write of its own or of any younger triangle-view. A new vertex may therefore take the way of a vertex that its own triangle-view still needs. Each TVC entry keeps the out-of-contract bit of its vertex, so a later triangle-view that hits on a broken vertex is culled as well.

Plane cache
~~~~~~~~~~~

Each view owns 64 plane entries. When a lane's planes enter the write queue, the lowest free entry of the view is taken from the registered free bits. The rasterizer frees an entry with a release. The descriptor is sent only after its plane write has been done in the macros.

A read request is registered at the east edge in the cycle after the request, wins the macro access in that cycle, is read from the macros in the next, lands in the read registers beside the macro pins, and reaches the output register at the east edge one cycle later.

.. list-table:: Plane read path
   :header-rows: 1

   * - cycle
     - what happens
   * - 0
     - request on the east port, 450 ps after the clock
   * - 1
     - request register at the east edge, read wins the access, address to the macros
   * - 2
     - macro read (218 ps in the typical-only model) into the read registers
   * - 3
     - read registers to the output register at the east edge
   * - 4
     - response on the east port, 495 ps before the next clock

Clocks, reset and modes
-----------------------

There is one clock, ``clk``, entering at the middle of the north edge. The modes are ``func`` (901 ps) and ``shift`` (10 ns, ``scan_en`` high). ``rst_n`` is synchronized by a two-flop synchronizer and the internal reset is synchronous, because ASAP7 has no scan flip-flop with an asynchronous reset. Each unit takes its own registered copy of the internal reset.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``. Each lane has a lane gate, enabled while the lane holds any triangle-view, ahead of one gate for each of its stages. Every other register with a load enable is gated by that enable. Only state that changes on most cycles (stage valid bits, hold bits, counters and state machines) is left ungated. Every enable of a group that holds a flip-flop with a reset value includes the internal reset.

Scan is full scan in 16 balanced chains. SRAMs are not in the chains.

Size and lane count
-------------------

Synthesis at two lanes, at SS with LVT and RVT cells, every register kept and the clock gates of the RTL, gives these counts (commit d4a68e5).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - view lane (each)
     - 57,399
     - 13,191
   * - plane cache
     - 12,320
     - 4,792
   * - dispatcher
     - 10,798
     - 1,884
   * - configuration
     - 5,835
     - 2,773
   * - ingress
     - 3,346
     - 1,841
   * - descriptor output
     - 1,111
     - 593
   * - position buffer
     - 977
     - 129
   * - reset synchronizer and top-level glue
     - 4,066
     - 2
   * - total
     - 153,251
     - 38,396

A lane holds thirteen FP32 multipliers of about 2,000 cells and eight adders of about 1,250, because every slot needs 41 multiplies and 26 additions (sixteen and twelve in the transform, eight and four in two reciprocals, five and two in the projection, twelve and eight in the planes). A lane is therefore about 58,000 cells, twice what the estimate of 82,000 placed cells allows for it, and the estimate is corrected to the synthesized count. No operator is removed and no logic is added to reach a figure.

``LANES`` is 2, the planned value. Two lanes give the ten SRAM macros, one TVC pair a lane, and they are needed for the mono power target, because mono then leaves one lane idle. With one lane, mono at full primitive rate keeps the lane as busy as stereo while the front end runs four times as fast, so mono power comes out above stereo whatever the gating. Each lane serves two views, view ``LANE`` and view ``LANE + 2``, with 64 TVC entries a view (32 sets of two ways). A stereo primitive (four triangle-views) takes eight cycles and a mono primitive four.

A lane receives only the matrices and viewports of the views that it serves, 692 bits a view, so 1,388 wires a lane with the tile size and cull mode (2,776 in all, against 5,544 with every view's settings wired to each lane). With all four views' settings wired to each lane, the configuration unit's fan-out crowded the channel between the west units and the lanes (see the congestion map of the first two-lane placement in the run records).

The synthesized count of 153,251 cells is within the locked size of 164,000 cells, which is this design's planned size. One flat level of this size takes the sign-off command longer than the roughly 110,000 synthesized cells that it was sized for on the build machine, so its time-outs are raised by its patience setting.

Floorplan
---------

The core outline was derived from the synthesized area of cells and macros (30,187 um2 at two lanes, before the scan flip-flops replace the plain ones) at 62% utilization and the height of two stacked plane-cache macros (168 um) with their halos. The height is rounded up to 177.12 um, the first multiple of 2.16 um (a whole number of rows, sites and M4 and M5 tracks) above 176 um, and the width is 274.91 um, so the core is 274.91 x 177.12 um (48,693 um2) and the die, with a margin of 2.16 um on each side, is 279.23 x 181.44 um (50,664 um2). The scan flip-flops add 0.073 um2 each, and with buffering the placed design stands at about 69.5% (run r10). The floorplan covers one and two lanes, because a third lane's TVC pair does not fit one column at this height.

Since release 1.0 the outline is the chip's and no longer follows the netlist. The flow settings hold the die and core of release 1.0 as fixed numbers, and the floorplan stage prints the starting utilization that results and stops if it falls outside 61% to 63%. The pins stand where release 1.0 placed them: a pin table, generated from the floorplan of release 1.0, gives every port's layer and place, and the floorplan check fails on a pin that has moved.

.. list-table::
   :header-rows: 1

   * - object
     - place
   * - position buffer macros
     - west edge, stacked and centered, pins facing east
   * - plane cache macros
     - two by two at the east edge, the west column facing west and the east column facing east, back to back about 2.3 um apart, with a 12 um channel to the die edge for the output registers
   * - TVC macros
     - one stacked pair a lane at 55% of the core width, beside the lane's assembly stage, lane 0's against the north edge and lane 1's against the south edge
   * - west units (ingress, position buffer, dispatcher, configuration)
     - between the position buffer and the lanes
   * - lanes
     - lane 0 in the north half and lane 1 in the south half, each a band from the west units to the plane cache, transform in the west and planes in the east
   * - monitor keep-out
     - 20 x 20 um centered at 40% of the core width and 55% of its height, with a hard placement blockage and routing blockages on M1 to M4, supply rails included
   * - pins
     - position and packet ports on the west edge, plane and descriptor ports on the east edge, ``clk`` at the middle of the north edge with ``rst_n`` and ``scan_en`` beside it, and each chain's ``scan_in`` and ``scan_out`` pair above its sixteenth of the core width, all at the places of release 1.0

The keep-out lies on the line between the two lane bands, mostly in lane 0's, west of the plane cache, so the 512-bit read bus from the plane cache to the east edge never crosses it. Lane signals cross it on M5 to M7. The placement blockage and the cut rows are widened to whole rows and sites, because a rail that ends inside a row would leave the cells beside the keep-out without supply.

The supply grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh whose M9 straps are the block's supply pins. M8 joins the M5 straps through stacked vias, with the M8 straps placed between the M6 straps so that the two horizontal layers never clash. Static IR drop is judged with feed points on the M9 straps 40 um apart, standing for the SoC's bump array.

Scan
~~~~

Flip-flops are swapped for scan flip-flops (SDFH cells) after the floorplan and stitched into 16 chains by location after the first global placement, so that placement sees their wires. Once the clock tree is built, the chains are ordered again by clock leaf: each chain takes one column of the core and runs down its west half and back up its east half, taking the flip-flops of one leaf buffer or gate together, so that a hop between two flip-flops rarely crosses between leaves whose clocks differ. Both ends of a chain lie near its north pins. The chains differ in length by at most one flip-flop, and none ends on the first stage of the reset synchronizer. The SRAM macros are not in the chains. ASAP7's SDFH cell has only an inverted output, so every stage inverts. The chain definitions are traced from the final database and give each stage's polarity against the data at ``scan_in``.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the north edge, and the farthest registers, the port registers at the south-west and south-east corners, lie about 310 um away (135 um across and 178 um down). The longest branch passes both levels of gating. The root and trunk reach the two lane gates, one near the middle of each lane's band, and each lane gate covers its band of about 165 x 89 um ahead of the stage gates and their leaf buffers. The tree aims at about 300 ps of insertion delay at SS, a third of the period, with the free branches padded to match. The layout of release 2.1 of grade ``tsu`` comes out at 324.5 ps on average, with a trunk that also runs half the core's height down to lane 1's gate, and its registers' arrivals spread over 56.1 ps at SS (run r36).

The skew bound of 30 ps follows from the port registers, which must lie within 5% of the period (45 ps) of the mean arrival. It leaves 15 ps for routing and the ECO, and keeps the hold repair on scan paths small against the 8 ps hold uncertainty. The spread of release 2.1 exceeds that bound, and its port registers lie within 36.6 ps of the mean at SS (run r36). The macro clock pins stay on the register tree, behind their own clock gates.

.. list-table:: Clock tree of grade ``tsu``, release 2.1
   :header-rows: 1

   * - figure
     - value
     - run
   * - mean insertion delay of the registers at SS
     - 324.5 ps
     - r36
   * - spread over the registers at SS, spares aside
     - 56.1 ps
     - r36
   * - registers' arrivals at FF
     - 168.2 to 207.8 ps
     - r36
   * - largest register clock slew over the corners (flow's report)
     - 56.7 ps
     - r36
   * - largest clock-pin slew at TT (sign-off)
     - 45.8 ps
     - r36

Timing budgets
--------------

Every register at a port sits beside its pin, and each budget counts from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - what must fit
   * - west input to register
     - 901 - 405 - 27 = 469 ps
     - input buffer, wire and setup
   * - register to west output
     - 901 - 405 - 27 = 469 ps
     - clock to output, wire and output buffer
   * - east input to register
     - 901 - 450 - 27 = 424 ps
     - input buffer, wire and setup, including ``tri_ready`` into the descriptor output register's enable and the queue pop
   * - register to east output
     - 901 - 495 - 27 = 379 ps
     - clock to output and the wire across the 12 um channel
   * - plane read, cycle 2
     - 901 - 27 = 874 ps
     - macro clock to output (218 ps typical, 240 ps with the 10% derate of a typical-only view) and the wire to the read registers beside the macro pins
   * - plane read, cycle 3
     - 874 ps
     - the read registers to the output register at the east edge, across at most the width of the plane-cache block

A stage gate's enable comes from registers of its own group (the stage valid bit and the lane's registered hold bit), so it has the whole cycle less the gate's earlier clock, which is the insertion delay from the gate to its flip-flops (about 30 ps). The lane gate and the beat gate are the exception. Their enables take ``beat_valid`` from the dispatcher, which sits in the west strip up to about 100 um from lane 1's gate, and the lane gate drives its whole band, so its clock is about 200 ps earlier than its flip-flops'. That leaves about 901 - 27 - 200 = 674 ps less the gate's setup, and on the first two-lane layout (run r07) the two lane gates' enables kept 140 and 146 ps of slack at SS, their worst paths starting at the lane's registered hold bit. No port signal reaches a clock gate in the cycle in which it arrives.

Power
-----

The stereo workload is the activity for sign-off power. The project's own scripts run the stereo, mono (view mask 0001 at full primitive rate) and idle runs on the routed netlist and compare standard-cell power.

With two lanes, mono keeps lane 0 exactly as busy as stereo does, one triangle-view every four cycles, and leaves lane 1 idle behind its lane gate, so the lanes together come to half of their stereo power. The front end (ingress, position buffer and dispatcher) takes a primitive every four cycles in mono against every eight in stereo. With L the power of one busy lane, F the front end's at the stereo rate, P the plane cache and descriptor output, C the clock root above every gate and S = 2L + F + P + C, mono is about L + 2F + P/2 + C = S/2 + 1.5 F + C/2, if the plane cache's power halves with its writes. The target of 0.6 S therefore needs 1.5 F + C/2 under 0.1 S. The lanes are about 87% of stereo power, and the front end and clock root measure about 2.5% and 1.1% of it, which gives about 54%. Idle power is held to the plan's budget of 8% of stereo: every lane stage, queue entry and port register is gated, and only valid bits, hold bits, counters and state machines stay on the free clock.

Release 2.0 brings stereo standard-cell power to at most 90% of release 1.2's in both grades. Every register that a slot reloads with its own value is a candidate for a finer enable, which must come with an assertion beside it, live in every RTL bench run, that a dropped load would not have changed the register. Relays that move a triangle's data one hop a slot are rings written once and read once. Clock gates stay at x3 and below, the SRAM and input-port gates take their clock higher up the tree so that hold needs no padding there, and the SLVT cells with slack go back to LVT in grade ``tsu_1250``. The power report's section Power revision gives the breakdown, each measure and the results. The routed two-lane layout measured mono at 55.3% and idle at 3.8% of stereo (run r08). The breakdown by unit showed the plane write queue's head select switching the macro data pins for every write, and front-end registers clocked on writes that did not change them. Those gates now open only when their registers change (commit 9ede8ca), which brought mono to 53.2% and idle to 3.1% on the next routed layout. The power report gives the figures of the final layout by class and unit.

Speed grade 1250
----------------

The GPU's faster bin takes a second speed grade of the block, level ``tsu_1250``, with ``clk`` at 800 ps (1.25 GHz). It has the same RTL, the same two lanes and ten macros, and the outline and pins of release 1.0, so the chip can place either grade in the same spot. The same flow builds it with ``GRADE=tsu_1250`` into ``build/tsu_1250``. The default grade is ``tsu``, the 1.11 GHz grade of the sections above, whose figures stand as given.

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - clock
     - 800 ps in mode ``func``, 10 ns (100 MHz) in mode ``shift``, at SS 0.63 V 100 C with 5% OCV, hold also at FF
   * - SRAM derate
     - 10% on the macros' typical-only views
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - west ports
     - 360 ps input and output delay
   * - east ports
     - 400 ps input delay, 440 ps output delay
   * - north ports
     - 45% of the period, input and output
   * - drivers and loads
     - as for the 1.11 GHz grade
   * - outline
     - die 279.23 x 181.44 um (at most 50,700 um2), core 274.91 x 177.12 um, with the pin order and edges, monitor keep-out, routing layers and supply straps of release 1.0
   * - abstract
     - equal to the abstract of release 1.0 byte for byte
   * - starting utilization
     - 61% to 63% of the fixed core
   * - SLVT share
     - at most 32% of cells
   * - static IR drop
     - 3% of the supply on each rail, with each 256x128 macro at 1.69 mW and each 128x64 macro at 0.90 mW
   * - gated flip-flops
     - at least 92%
   * - idle power
     - at most 15% of stereo full load, standard cells, from testbench activity on the grade's routed netlist at 800 ps
   * - mono power
     - at most 60% of stereo full load, mono at full primitive rate
   * - plane read latency
     - four cycles, reads ahead of writes
   * - lane rate
     - at most four cycles a triangle-view
   * - scan
     - full scan, 16 chains
   * - setup
     - slack of at least 0 at SS in the sign-off's timer and in the router's

Setup is judged in two timers. The router's timing reads the arcs of ASAP7's full-adder cell from its output pin ``CON``, which the sign-off's timer leaves out, so on paths through those cells the router's figure can be the worse one. The grade is closed only when both give setup slack of at least 0 at SS.

The macros' power scales with the clock, so static IR drop is judged with the 1.11 GHz figures multiplied by 901/800 (1.5 mW to 1.69 mW for a 256x128 macro, 0.8 mW to 0.90 mW for a 128x64 macro). The power ratios are measured as for the 1.11 GHz grade, from the same bench cases simulated on the grade's routed netlist at 800 ps. The power report must also give the grade's absolute stereo, mono and idle power at 1.25 GHz, with the leakage of each threshold voltage.

Port budgets at 800 ps
~~~~~~~~~~~~~~~~~~~~~~

Each port budget keeps the share of the period that it has in the 1.11 GHz grade, rounded to the picosecond. The west ports' 405 ps of 901 become 360 ps of 800, the east inputs' 450 ps become 400 ps and the east outputs' 495 ps become 440 ps. The north ports stay at 45% of the period, which is 360 ps. As at 901 ps, every budget counts from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - what must fit
   * - west input to register
     - 800 - 360 - 27 = 413 ps
     - input buffer, wire and setup
   * - register to west output
     - 800 - 360 - 27 = 413 ps
     - clock to output, wire and output buffer
   * - east input to register
     - 800 - 400 - 27 = 373 ps
     - input buffer, wire and setup, including ``tri_ready`` into the descriptor output register's enable and the queue pop
   * - register to east output
     - 800 - 440 - 27 = 333 ps
     - clock to output and the wire across the 12 um channel
   * - plane read, cycle 2
     - 800 - 27 = 773 ps
     - macro clock to output (240 ps with the 10% derate) and the wire to the read registers
   * - plane read, cycle 3
     - 773 ps
     - the read registers to the output register at the east edge

The clock gates are clocked ahead of their registers, so their enables lose part of the cycle to the tree. In the grade's final layout (run r17) the enables from valid keep 17.9 ps of setup slack and those from the rasterizer's and binner's readies 102 ps.

Closure of the grade
~~~~~~~~~~~~~~~~~~~~

The grade is closed in the layout, on the RTL and the synthesized netlist of the 1.11 GHz grade. That netlist starts at 62.25% of the fixed core (run r15), so the standard cells can grow by only about 1.6% before the floorplan stage stops at 63%. Synthesis constrained at 800 ps starts at 63.33%, outside the bound, and is not used. The speed comes from threshold voltage, sizing, placement, the clock tree and useful skew. ASAP7's threshold-voltage flavours share one footprint, so a swap costs no area, and sizing is kept small. Useful skew is taken only where the port budgets leave room for it.

Every closure setting of the grade is set for that grade alone: the threshold voltages allowed, the clock tree, sizing, hold and ECO margins and placement. The 1.11 GHz grade keeps the settings and scripts of release 1.0.1, so that its layout stays that of run r15.

The RTL stays frozen for both grades. An RTL change needs a path from a report that threshold voltage, sizing, placement and the clock tree cannot close, shown stage by stage, and after it both grades are rebuilt and signed off.

Spare cells
-----------

From release 1.2 the block carries a designed population of spare cells, so that a functional fix found after the base masks are made can be done in metal alone. Release 1.2 is the spare-cell base from which every later fix starts. Both grades carry the same spares, and the figures below were measured on the closure runs of that base, run r20 for grade ``tsu`` and run r21 for grade ``tsu_1250``.

Cluster
~~~~~~~

The spares come in clusters of 12 RVT cells abutted left to right in one row, 6.75 um wide and 1.82 um2 in area. The setting ``SPARE_CELLS`` gives the order, and each cell is named ``spare_NN_ROLE`` after its cluster's number and its role.

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - use
   * - ``flop0``
     - SDFHx1
     - a new or changed register bit
   * - ``nand``
     - NAND2x1
     - a changed control term
   * - ``nor``
     - NOR2x1
     - a changed control term
   * - ``ao``
     - AO22x1
     - an AND-OR term, or a select with an inverter
   * - ``inv0``
     - INVx1
     - inversion
   * - ``tie``
     - TIELOx1
     - the low level for every tied input of the cluster
   * - ``inv1``
     - INVx1
     - inversion
   * - ``buf``
     - BUFx2
     - buffering, or a hold delay
   * - ``oa``
     - OA22x2
     - an OR-AND term
   * - ``xor``
     - XOR2x1
     - a changed control term
   * - ``gate``
     - ICGx1
     - clock gate of a new register bit
   * - ``flop1``
     - SDFHx1
     - a new or changed register bit

NAND, NOR, AND-OR, OR-AND and XOR gates cover a changed control term. OA22x2 is the smallest OA22 in the library outside the xp-sized cells, which are on the don't-use list. ASAP7 has no MUX2, so a select is built from the AO22 and an inverter. The two inverters and the buffer give inversion and buffering, and the buffer can also serve as a hold delay.

A new or changed register bit is a scan flip-flop SDFHx1 behind a clock gate of the block's own kind (ICGx1, as synthesis infers it). Its reset term is made by a spare gate on D, because the block's registers reset synchronously and ASAP7's only flip-flop with a reset pin, DFFASRHQN, has no scan twin and is on the don't-use list. Each cluster holds two scan flip-flops and one clock gate for such bits.

Placement of the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~

Every placed standard cell must lie within 30 um of a cluster, measured from the cell's centre to the cluster's centre. The clusters stand on an even grid with a pitch of at most ``SPARE_PITCH`` (30 um) in each field of free rows:

- The standard-cell field west of the plane cache takes 8 columns at 28.4 um and 6 rows at 29.5 um, 48 clusters over both lanes, the ingress, the position buffer, the configuration and the dispatcher.
- The channel east of the plane cache takes one column of 6 clusters at x about 273 um.
- One more cluster stands above the plane cache.

The grid alone left the rows above the plane cache about 31 to 32 um from a cluster, and the first build of run r20 showed 62 to 79 placed cells there at 32.2 to 32.4 um. The spare stage therefore adds a cluster at the farthest row site until every row site lies within ``SPARE_REACH`` (30 um), which puts one cluster above the plane cache. The block holds 55 clusters and 660 spare cells in all.

Each grid point moves to the nearest free stretch of a row that holds a whole cluster. A cluster never lands in the monitor keep-out, whose rows are cut, or in a macro halo, where the rows stop. The largest move is 9.0 um, beside the keep-out.

.. list-table:: Largest distance from a cell centre to the nearest cluster centre
   :header-rows: 1

   * - measured over
     - ``tsu`` (r20)
     - ``tsu_1250`` (r21)
   * - every free row point, sampled every 0.5 um
     - 23.76 um
     - 23.76 um
   * - placed cells
     - 23.87 um
     - 23.70 um
   * - cells of the final layout
     - 23.87 um
     - 23.66 um

The clusters take 55 x 1.82 = 100 um2, 0.21 points of the fixed core (48,693 um2). The starting utilization is 62.25% without the spares and 62.46% with them, within the bound of 61% to 63%. The spare stage prints both figures and stops outside the bound, and the floorplan check prints both.

Connections
~~~~~~~~~~~

Every spare input is tied low through the cluster's own TIELOx1, on the net ``spare_NN_low`` (22 inputs a cluster), and every spare output is left open with no net. The spare clock gates have CLK, ENA and SE tied low and clock nothing.

In releases 1.2 and 1.3 the spare flip-flops were free leaves of the tree on ``clk``, which drew always-on branches to all 55 clusters. The closure runs of release 2.0 first gave each spare flip-flop the clock net of the nearest gated register (r30), which the sign-off's equivalence check cannot follow, since a spare's next state is undecided until its gate first opens (r31). From release 2.0 on the spare flip-flops are on the free clock again, but out of the tree builder's balance: the tree stage leaves them out of the build, then joins each cluster's two flip-flops to the free net of the nearest clock gate or free register when that sink lies within 15 um (``SPARE_CLOCK_DIRECT``), and otherwise hangs them on a buffer of their own (the smallest clock buffer) placed at that sink and fed from its net (r32). Their clock therefore arrives ahead of the registers'. Their own data is a constant, the shift hop from a spare into the next stage gets hold repair with the other shift paths, and the scan order never starts or ends a chain on a spare, so that no spare stands on a scan port's path, where the port budgets hold the clock to the registers' mean. A flip-flop whose clock pin is tied would be an unclocked register, which fails the sign-off's constraint check in both modes and in CI's early run. Their D is tied low, SE is on ``scan_en``, and SI and QN are stitched into the scan chains. The 110 spare flip-flops raise the free clock pins from 109 to 219, and in release 2.0 the 16 chains hold 2,409 or 2,410 flip-flops each (38,548 in all, 110 of them spares; 38,506 in releases 1.2 and 1.3). The scan shift simulation passes through them.

.. list-table:: Clock tree and scan on the final layouts
   :header-rows: 1

   * - figure
     - ``tsu``, release 1.2 (r20)
     - ``tsu_1250``, release 1.2 (r21)
     - ``tsu``, release 2.0 (r32, c7)
     - ``tsu_1250``, release 2.0 (r32, c7)
   * - free clock pins
     - 217
     - 217
     - 219
     - 219
   * - mean insertion delay of the registers at SS, spares aside
     - 292.7 ps
     - 309.0 ps
     - 324.7 ps
     - 315.1 ps
   * - spread over the register clock pins at SS, spares aside (flow's clock report)
     - 36.8 ps
     - 30.5 ps
     - 56.3 ps
     - 54.9 ps
   * - spare flip-flops' clock at FF (flow's clock report)
     - with the registers
     - with the registers
     - 63 to 225 ps (registers 168 to 209 ps)
     - 73 to 218 ps (registers 173 to 209 ps)
   * - scan flip-flops, of which spares
     - 38,506, 110
     - 38,506, 110
     - 38,548, 110
     - 38,548, 110

Spares in the flow
~~~~~~~~~~~~~~~~~~

The flow stage ``spares`` runs after the scan swap and before global placement, and it inserts scan flip-flops directly. It cannot run at the floorplan, because the scan swap stops on a flip-flop outside its map and re-creates mapped ones as new unplaced instances. Every spare is FIXED. The gates and tie cells are also don't-touch, but the flip-flops are not, because a don't-touch flip-flop stops the clock tree builder, and from release 2.0 the tree stage takes their clock pins off the clock net for the build and puts them back after it. Global placement leaves the spares out of the cell area by which it sizes the lane bands.

No repair, resizing, threshold-voltage swap or filler step moves, resizes, swaps or removes a spare. The floorplan check compares every spare on the placed and tree layouts with the spares stage's DEF (master, place, orientation and FIXED status), and ``make check-spares`` does the same on the final layout.

Metal-only fixes
~~~~~~~~~~~~~~~~

A metal-only fix keeps the same cells in the same places, fill included, which the sign-off checks as ``base_layers`` in a ``[frozen]`` table. The fix may change M1 to M7 and the vias between them, because signal routing on M2 to M7 reaches the cells' M1 pins through V1. V7, M8, V8 and M9 carry only the supply straps and stay as they are.

A fix is a script in ``eco/`` that connects spare cells, and it is applied to a copy of the released base. ``make metal-eco GRADE=... CHANGE=NAME`` runs the fix ``eco/NAME.tcl``, for a change named in the Makefile's ``CHANGES``. It copies the grade's routed database (``build/GRADE/final.odb``) to ``build/eco/GRADE/base.odb``. The ECO stage runs the fix script on it, stops if any cell is added, removed, moved, resized or turned, routes again only the nets whose pins changed, and writes the DEF, netlist, SPEF and GDS. The fix is signed off with its own configuration, named after the change and its grade (``eco/NAME_tsu.toml`` or ``eco/NAME_tsu_1250.toml``). It includes the grade's locked limits, so the fix is held to the same limits as the base, and its ``[frozen]`` table starts from the base's final DEF and keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``. The rehearsal of such a fix takes one spare buffer on each grade (``make rehearsal GRADE=...``, configurations ``eco/rehearsal_tsu.toml`` and ``eco/rehearsal_tsu_1250.toml``) and is judged by the sign-off's frozen, timing, routing, logic, DRC and LVS checks and by the spare check. Run r22 rehearsed it on release 1.2.

Checks
~~~~~~

The sign-off needs no allowance for the spares. A partial run of the sign-off on r20's layout (grade ``tsu``) passed its structure check, which lists only the reserved packet bits because the open spare outputs have no net. It passed the equivalence check, which compares in functional mode (``scan_en`` = 0), where the spare flip-flops feed nothing observable, and the crossings check. The RTL check, the gate-level bench and the timing checks are judged in the release runs.

.. list-table:: Own checks on the spare-cell base
   :header-rows: 1

   * - check
     - how the spares are treated
     - result
   * - gated flip-flops
     - spare flip-flops count as not gated; a tied enable is judged only on a gate whose clock reaches a flip-flop, a memory clock pin or an output port
     - 99.44% on both final netlists of release 1.2 (38,289 of 38,506)
   * - SLVT share
     - spares count as ordinary cells
     - 0.00% (``tsu``), 9.87% (``tsu_1250``)
   * - four-state reset
     - spare flip-flops have no reset and D tied low, and their outputs reach only scan inputs and ``scan_out``, which the check does not watch
     - passed in all six runs
   * - power
     - spare flip-flops are free-running flip-flops, and spare gates draw only leakage
     - the 660 spares drew 0.154 mW in every mode at TT in release 1.2 (grade ``tsu``)
   * - scan shift
     - spare flip-flops are ordinary stages
     - passed through all 16 chains of both grades
   * - route check
     - spares are fixed legal cells with routed tie nets
     - passed on both grades

The gated share was 99.72% before the spares, and the synthesized netlist, which holds no spares, stays at 99.72%. The target is at least 92%. The 55 spare gates clock nothing and pass, while the check's tied-enable bad input and the ``lane_gate_open`` fault still fail. Of the spares' 0.154 mW, 0.09 uW is leakage (the power check's figures by instance). Idle power rises from 3.55% of stereo in release 1.1 (run r15) to 4.19% of stereo (51.64 mW), and mono stands at 54.30%.

Cost
~~~~

Against release 1.1 (run r15 for grade ``tsu`` and run r17 for grade ``tsu_1250``), the spares add 100 um2 of cells, and no grade lost slack.

.. list-table:: Final layouts in the router's timer
   :header-rows: 1

   * - figure
     - ``tsu`` r15
     - ``tsu`` r20
     - ``tsu_1250`` r17
     - ``tsu_1250`` r21
   * - standard-cell area
     - 27,344 um2
     - 27,532 um2
     - 27,407 um2
     - 27,477 um2
   * - setup slack at SS
     - +14.2 ps
     - +19.9 ps
     - +8.5 ps
     - +9.5 ps
   * - hold slack at FF
     - +8.1 ps
     - +8.1 ps
     - +6.7 ps
     - +8.2 ps
   * - hold buffers
     - 3,190
     - 3,726
     - 4,451
     - 3,770

View drop
---------

From release 2.0 the view drop is part of the block. Bits 11:8 of the setup control register (address 0x60, interface document, section Packets) hold one drop bit for each view. Bit v set drops view v from every primitive dispatched after the write, and a dropped view is handled as a view outside the primitive's view mask. The field resets to zero, which drops no view. Its function, ordering rules and reset value are those of release 1.3.

In the RTL the four bits are registers ``view_drop`` in ``tsu_config`` beside the cull mode. They are loaded behind the control gate from a setup control write and cleared by reset, and the dispatcher takes ``mask & ~view_drop`` as a primitive's views. The bench and the cases, the generated case ``drop`` among them, are those that release 1.3 signed off, byte for byte.

Release 1.3 made the drop in metal alone on the final layouts of release 1.2 of both grades, from spare cells, with the change kept as a patch beside unchanged sources. That release is commit ee91a38, where the specification's section on the change, its layout script and its configurations stand, and runs r25 to r27 record its closure and its releases. The main line keeps the metal-only stage, the spare check and the rehearsal for later fixes.

RTL changes after the freeze
----------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - report that called for it
   * - d715e4e
     - ``LANES`` defaults to 2
     - size and lane count above
   * - d715e4e
     - each lane takes only the settings of its own views
     - look-ahead route of the first two-lane placement (runs r01 and r07): 78,507 tracks short at the first routes beside the configuration unit
   * - d715e4e
     - the plane write queue's head is read through a loop over its six entries, so pointer values 6 and 7 read zero
     - equivalence job, which needed an assumption on X for the reads past the queue's end
   * - 269d9f2
     - the view slot is computed from an int argument
     - bench at two lanes: the simulator sign-extended the two-bit view, and every case with view 3 failed
   * - f3669c7
     - corner, lane and slot selections read through loops over the legal values
     - equivalence reference findings of reads that an unused code could take past an array's end
   * - 9ede8ca
     - the plane write queue's head select holds the last written slot while the queue is empty, and the dispatcher's valid bits, the position buffer's written bits and the ingress wait rows are clocked only when a write changes them
     - power breakdown of the routed two-lane layout (run r08): mono 55.3% of stereo, 2.7 mW beyond half of stereo outside the lanes
   * - d4a68e5
     - the view slot is found by comparing the view with the numbers of the views that the lane serves
     - synthesis counts: the division left an adder at each of the slot's nine uses, 666 cells a lane
   * - 5a0b766
     - the plane cache's hold bits are a packed vector instead of a one-bit unpacked array
     - the sign-off's register-by-register comparison with the RTL, whose reading numbers a one-bit unpacked array's elements in reverse and so paired each lane's hold bit with the other lane's (run r14)
   * - 9033c17
     - the view drop's four bits in the configuration unit and the dispatcher's mask, from the patch of release 1.3
     - the power revision's fold (release 2.0)
   * - c4b83b5
     - finer clock enables (zero slices of multiplier operands, beat and lane positions, free-vector quarters, the projection's 1/w) with an assertion beside each, and the lanes' output ring in place of the nine-hop relay
     - trace of the RTL bench's stereo run: 8,137 of 11,283 flip-flops clocked a cycle loaded their own value (run r29)
   * - 7051f70
     - rings for the carry relay and the planes' difference and base banks, and one driver per register of the zero slices and free-vector quarters
     - the same trace after the first round (9,650 clocked a cycle), and the unit testbenches' lint
   * - 6977826, 2bb855a, 34b895f
     - assertions that a gated clock pulses only with an enable high, that a zero-skip slice is clocked only with a stage-1 load, and that a lookup leaves each set's lru bit on the other way of its last access
     - survivors of the sign-off's mutant sample of the revised RTL (CI of commit b312cd0)
   * - 70dcc3d
     - ring reads as AND-OR selects, so that pointer values past the last entry read zero
     - equivalence of the synthesized netlist with the RTL, which ended undecided on the reads past a ring's end (run r30)
