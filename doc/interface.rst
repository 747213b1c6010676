Mayville-TSU interface
======================

The tile setup unit ``tsu`` receives shared vertex positions and primitive packets from the geometry front end on its west edge. It sends one triangle descriptor to the binner for each visible triangle-view, and the rasterizer reads the matching plane-cache entry by index on the east edge. Clock, reset and scan enter on the north edge. All ports belong to the one clock ``clk``.

A transfer on a valid/ready port takes place at a rising edge of ``clk`` at which valid and ready are both high. Every ready output comes from a register, so a sender must not make valid depend on ready in the same cycle. A sender keeps valid high, with its data stable, until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - side
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - clock, 901 ps in mode ``func``
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - north
     - scan chain outputs (low until the chains are stitched)
   * - ``pos_valid``
     - in
     - 1
     - west
     - position write offered
   * - ``pos_ready``
     - out
     - 1
     - west
     - position write accepted
   * - ``pos_index``
     - in
     - 7
     - west
     - position buffer entry
   * - ``pos_data``
     - in
     - 128
     - west
     - x, y, z and w, FP32 (x in bits 31:0, w in bits 127:96)
   * - ``prim_valid``
     - in
     - 1
     - west
     - packet offered
   * - ``prim_ready``
     - out
     - 1
     - west
     - packet accepted
   * - ``prim_data``
     - in
     - 64
     - west
     - primitive or configuration packet
   * - ``plane_req_valid``
     - in
     - 1
     - east
     - plane read request
   * - ``plane_req_ready``
     - out
     - 1
     - east
     - high in every cycle outside reset
   * - ``plane_req_index``
     - in
     - 8
     - east
     - plane entry to read
   * - ``plane_rsp_valid``
     - out
     - 1
     - east
     - read data valid, four cycles after the request
   * - ``plane_rsp_data``
     - out
     - 512
     - east
     - plane entry
   * - ``plane_free_valid``
     - in
     - 1
     - east
     - plane entry release
   * - ``plane_free_ready``
     - out
     - 1
     - east
     - high in every cycle outside reset
   * - ``plane_free_index``
     - in
     - 8
     - east
     - plane entry released
   * - ``tri_valid``
     - out
     - 1
     - east
     - triangle descriptor offered
   * - ``tri_ready``
     - in
     - 1
     - east
     - descriptor taken by the binner
   * - ``tri_data``
     - out
     - 64
     - east
     - triangle descriptor

Every input is registered at its edge and every output comes from a register at its edge, with one exception: ``tri_ready`` enables the descriptor output register and pops the descriptor queue in its own cycle.

Views and lanes
---------------

There are four views: 0 (left eye), 1 (right eye), 2 (left foveal inset) and 3 (right foveal inset). The parameter ``LANES`` (1 to 3, planned 2) sets the number of view lanes. View v is served by lane v mod ``LANES``. Mono rendering uses view mask ``0001`` and stereo full load uses ``1111``.

Position writes
---------------

A position write stores x, y, z and w of entry ``pos_index``. The entry keeps them until the next write to the same index. A primitive may name index i only after a write to i has been accepted since reset. A triangle-view that names an entry not written since reset is culled.

``pos_ready`` and ``prim_ready`` can be low while earlier writes and packets are queued, culled primitives included, and are high while the block holds no work.

Packets
-------

Bit 63 of ``prim_data`` selects the packet type. Reserved bits must be zero and are ignored.

.. list-table:: Primitive packet (bit 63 = 0)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - ``index0``
     - position entry of vertex 0
   * - 13:7
     - ``index1``
     - position entry of vertex 1
   * - 20:14
     - ``index2``
     - position entry of vertex 2
   * - 24:21
     - ``view_mask``
     - bit v set: the primitive is set up for view v
   * - 35:25
     - ``layer``
     - render target layer, passed to the descriptor
   * - 62:36
     - reserved
     -

A primitive with an empty view mask produces nothing, but keeps its place in the order of packets and position writes.

.. list-table:: Configuration packet (bit 63 = 1)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``value``
     - register value
   * - 47:32
     - reserved
     -
   * - 55:48
     - ``address``
     - register address
   * - 62:56
     - reserved
     -

.. list-table:: Configuration registers (reset value zero)
   :header-rows: 1

   * - address
     - register
     - format
   * - 0x00 + 16v + 4r + c
     - matrix of view v, row r, column c
     - FP32
   * - 0x40 + 8v + 0
     - viewport x scale of view v
     - FP32
   * - 0x40 + 8v + 1
     - viewport x offset of view v
     - FP32
   * - 0x40 + 8v + 2
     - viewport y scale of view v
     - FP32
   * - 0x40 + 8v + 3
     - viewport y offset of view v
     - FP32
   * - 0x40 + 8v + 4
     - viewport x range of view v
     - bits 12:0 first pixel column, bits 28:16 column after the last, bits 15:13 and 31:29 ignored
   * - 0x40 + 8v + 5
     - viewport y range of view v
     - bits 12:0 first pixel row, bits 28:16 row after the last, bits 15:13 and 31:29 ignored
   * - 0x60
     - setup control
     - see the setup control table

Writes to other addresses, and to addresses 0x40 + 8v + 6 and + 7, are ignored.

.. list-table:: Setup control register (0x60)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``tile_code``
     - tile size code, tile side 8 << code pixels
   * - 3:2
     - ignored
     -
   * - 5:4
     - ``cull_mode``
     - orientation cull
   * - 7:6
     - ignored
     -
   * - 11:8
     - ``view_drop``
     - bit v set: view v of every later primitive is dropped
   * - 31:12
     - ignored
     -

Cull mode 0 culls nothing by orientation, 1 culls triangles of negative area, 2 culls triangles of positive area and 3 culls both.

A dropped view is treated as a view outside the primitive's view mask. It takes no plane entry, sends no descriptor and leaves the TVC entries of the view as they are. A primitive whose views are all dropped produces nothing and keeps its place in the order, as a primitive with an empty view mask does. A ``view_drop`` of zero drops no view.

Releases up to 1.2 ignore bits 11:8 of the setup control register, and releases from 1.3 on apply them. Because zero drops nothing, a sender that leaves the bits at zero sees the same behavior from any release.

Configuration packets are applied in order with primitives. A packet is applied once every triangle-view issued before it has left the lanes, and primitives behind it wait until it is applied. Consecutive configuration packets are applied one a cycle. Like the rest of the setup control register, the drop field takes effect in configuration order. A primitive is dispatched under the ``view_drop`` of the last write ahead of it in the packet stream, and never under a write behind it. A write to a matrix or viewport register of view v invalidates every TVC entry of view v, so later primitives fetch their positions again.

Triangle setup
--------------

Each triangle-view is set up as the specification's formats section defines, bit for bit, and the reference model in ``model/`` implements the same operations. In short: each row of the view's matrix gives one clip coordinate as ``(m0*x + m1*y) + (m2*z + m3*w)``, the reciprocal of clip w gives the projected coordinates, the viewport scale and offset give screen x and y, which are rounded to 16.8 fixed point, and the rest of the setup is done on those integers and on the FP32 values z and 1/w.

A triangle-view is culled, and takes no plane entry and sends no descriptor, when any of these holds:

- one of its vertices names a position entry not written since reset;
- two of its vertices name the same position entry (its area is zero);
- one of its vertices is out of contract (clip w not above zero or not a number, or screen x or y outside the 16.8 range or not a number);
- twice its signed area is zero;
- the cull mode rejects the sign of its area;
- its bounding box lies outside the viewport's pixel range.

Triangle descriptor
-------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``plane_index``
     - plane entry of this triangle-view
   * - 9:8
     - ``view``
     - view number
   * - 19:10
     - ``tile_x0``
     - first tile column
   * - 29:20
     - ``tile_x1``
     - last tile column
   * - 39:30
     - ``tile_y0``
     - first tile row
   * - 49:40
     - ``tile_y1``
     - last tile row
   * - 60:50
     - ``layer``
     - layer of the primitive
   * - 63:61
     - zero
     -

Descriptors of one view leave in primitive order. The order between views is free. The descriptor is sent only after the plane entry has been written, so a read of ``plane_index`` that is requested after the descriptor has been taken returns the new entry.

Plane entry
-----------

A plane entry is 512 bits, sixteen 32-bit words, word k in bits 32k+31:32k. Plane equations are taken relative to vertex 0: a quantity q at sample position (X, Y), in 16.8 units, is ``q = a*(X - X0) + b*(Y - Y0) + c``.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0, 1
     - a and b of barycentric weight 1 (FP32)
   * - 2, 3
     - a and b of barycentric weight 2 (FP32)
   * - 4, 5, 6
     - a, b and c of depth (FP32)
   * - 7, 8, 9
     - a, b and c of 1/w (FP32)
   * - 10, 11
     - X0 and Y0, 16.8, sign-extended
   * - 12, 13
     - X1 - X0 and Y1 - Y0, exact, sign-extended
   * - 14, 15
     - X2 - X0 and Y2 - Y0, exact, sign-extended

Barycentric weight 0 is one minus the other two. The exact edge vectors in words 12 to 15 let the rasterizer make exact inside tests.

Plane entries
-------------

The plane cache holds 256 entries. View v owns entries 64v to 64v + 63. When a lane writes the planes of a triangle-view, it takes the lowest free entry of the view, which stays taken until the rasterizer releases it on the release port. A release names an entry of a descriptor that has been taken and not released since. A release of an entry whose descriptor is still to be sent frees it, and the block can then give it to a second triangle-view. A lane holds, with all its views, while any of its views has fewer than two free entries, so at most 63 entries of a view are taken at once.

The rasterizer must release each entry once it no longer reads it, without waiting for any further descriptor of any view. If it waits for a descriptor while holding entries, a lane can stop with work for another view behind the held view, and the block can stop for good.

Plane reads
-----------

A request offered in cycle n returns its entry on ``plane_rsp_data`` with ``plane_rsp_valid`` in cycle n + 4. Every request is accepted outside reset, and responses return in request order. A read takes the one macro access of its cycle ahead of any plane write, so writes wait while reads come.

The rasterizer must keep to this read budget: on average at most one read for each descriptor received, and at most eight reads in any sixteen consecutive cycles. The four-cycle lane rate below is met only under this budget, and at three lanes not even under it. Reads outside it are still answered, and only the write rate suffers.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - position write and primitive naming the same index
     - Writes and primitives take the order in which they are accepted, a write first when both are accepted in one cycle. A primitive sees exactly the writes accepted before it.
   * - two position writes to one index
     - applied in acceptance order, and each primitive sees the last one accepted before it
   * - position write to index i while an older primitive that names i has not been issued to every lane
     - The write waits, and so does every younger primitive that names i. Primitives that do not name a waiting write's index go ahead.
   * - TVC read and write on one entry of a lane
     - A triangle-view reads its cached vertices before its own new vertices, or those of any younger triangle-view, are written. A vertex in flight counts as cached from its issue on.
   * - allocation and release of one plane entry in one cycle
     - The release takes effect first in the free bits that allocation reads one cycle later, so the entry can be allocated no earlier than the cycle after the release.
   * - release of an entry that is free
     - no effect
   * - read and release of one entry in one cycle
     - the read returns the entry as it was before the release
   * - read of an entry with a plane write still queued
     - the read returns the content before the write
   * - read of an entry that is free
     - returns the last content written to it
   * - plane read and plane write in one cycle
     - the read takes the macro access, the write waits
   * - configuration write and triangle-views in flight
     - the write waits until every older triangle-view has left the lanes
   * - descriptors of different views
     - order free

Reset
-----

``rst_n`` is asynchronous. It passes through a two-flop synchronizer, and the internal reset follows ``rst_n`` two or three rising edges later. The minimum reset length is 16 rising edges of ``clk`` with ``rst_n`` low. At its end every queue is empty, every position entry counts as unwritten, every TVC entry is invalid, every plane entry is free and keeps its content, and every configuration register is zero.

The ready outputs, ``tri_valid`` and ``plane_rsp_valid`` fall one edge after the internal reset, so each can be sampled high at up to three edges after ``rst_n`` falls (four when it falls close to an edge). Transfers at those edges are cleared by the reset, a descriptor taken at one of them included, and a read whose response would come later gets none. There is one clock domain, so a reset always resets the whole block.

After reset the ready outputs rise at fixed edges. Edges are counted from edge 1, the first rising edge of ``clk`` that samples ``rst_n`` high. The table gives the first edge that samples each ready output high. The edges before it, from edge 1 on, sample it low. The queues are empty after reset, so a transfer offered at that edge is accepted.

.. list-table::
   :header-rows: 1

   * - ready output
     - first edge high
   * - ``plane_req_ready``, ``plane_free_ready``
     - 4
   * - ``pos_ready``, ``prim_ready``
     - 5

The west ready registers are cleared by the ingress's own registered copy of the internal reset, so they rise one edge after the east ones. The edges hold when ``rst_n`` changes between rising edges of ``clk``. When it rises close to a rising edge, the synchronizer can take the change one edge later, and every ready output then rises one edge later too.

Guard band
----------

The front end clips every primitive to the intersection of the guard-band frusta of the views in its mask, so that for every such view every vertex has clip w above zero and screen x and y inside the 16.8 range, from -32768 to 32767.996 pixels. With viewport scale s and offset o on one axis, screen x is ``(cx/cw)*s + o``, so the contract holds when ``|cx| <= G*cw`` with ``G = (32767 - |o|) / |s|``. For the largest planned viewport (s = 1024 and o = 1024 for a 2048-pixel eye buffer) G is 31. The foveal insets use a larger scale for the same clip space and reach the limit sooner: with four times the scale (s = 4096 and o = 512) G is 7.9.

A vertex that breaks the contract culls every triangle-view that uses it, including later triangle-views that find the vertex in the TVC. This is the defined result of a broken contract, not a clipping method.

Throughput
----------

A vertex is new to a view when the view's TVC misses on it. A lane finishes one triangle-view every four cycles while at most one vertex of each triangle-view is new to its view, the binner takes descriptors as they come and the rasterizer keeps to its read budget. Each further new vertex costs four cycles.

The lanes move through the primitives together. The dispatcher looks up a primitive only once every beat of the one before has been loaded into every lane, so a lane whose views have more new vertices in a primitive sets the pace of the others for that primitive. The cycle counts of this section are upper bounds, because with masks that load the lanes unevenly a run of primitives can take fewer cycles than the sum of each primitive's busiest lane. With two lanes, eight plane writes and eight reads in sixteen cycles fill the plane cache's one access a cycle exactly. With three busy lanes the writes alone need three accesses in four cycles, so under the full read budget the plane cache, not the lanes, sets the rate (6.1 cycles a triangle-view a lane in the bench's tags case at three lanes).
