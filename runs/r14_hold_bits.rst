r14: the plane cache's hold bits in the RTL comparison, and the layout of release 1.0.1
======================================================================================

Release 1.0 listed the plane cache's two hold bits and the lanes' copies of them under ``[[retimed]]``, because the sign-off's register-by-register comparison with the RTL had found their next states different while the equivalence job proved the netlist equal to the RTL. Nothing retimes these registers. This run traces the difference, removes its cause, and signs off the layout that follows.

Trace
-----

The sign-off's RTL check, run on the release 1.0 layout without the entry (23 minutes to fail):

::

   FAIL  rtl          5 of 6 items passed, 1378 s
         fail registers: 4 of 38904 registers' next states differ from the RTL: g_lane[0].u_lane.hold_q,
              g_lane[1].u_lane.hold_q, u_plane_cache.hold_q[0], u_plane_cache.hold_q[1]

In the synthesized netlist of release 1.0, lane 0's copy takes the plane cache's bit 0 through one inverter, since the library's flip-flops have only an inverted output:

::

   DFFHQNx1_ASAP7_75t_R \u_plane_cache.hold_q[0]$_DFF_P_  (
     .QN(_05216_),
     .CLK(clk),
     .D(\u_plane_cache._10354_ )
   INVx1_ASAP7_75t_R _13978_ (
     .Y(_09931_),
     .A(_05216_)
   DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.hold_q$_DFF_P_  (
     .QN(\g_lane[0].u_lane._02611_ ),
     .CLK(clk),
     .D(_09931_)

The cone in front of ``u_plane_cache.hold_q[0]`` reads the plane cache's reset copy, the write queue's valid and lane bits, the free-entry bits of views 0 and 2 (``g_free[0]``, ``g_free[2]``) and the descriptor count of lane 0 (``u_tri_out.count_q[0]``). The cone of ``hold_q[1]`` reads views 1 and 3 and lane 1's count. Both hold their true value (the D input is the set by reset ORed with the hold conditions), and each lane's copy is the cache's bit of its own lane one cycle later. That is the RTL's next state for all four registers, with lane 0's bit named ``hold_q[0]``.

The RTL declared the bits as a one-bit unpacked array, ``logic hold_q [LANES]``. The sign-off's RTL reading stores such an array as a vector in the reverse order of its elements. The same reading steps on a two-element test module give:

::

   \u_sub.hold_q [0] <= d[1];
   \u_sub.hold_q [1] <= d[0];

So the register that the comparison calls ``u_plane_cache.hold_q[0]`` is lane 1's bit, while synthesis names lane 0's bit ``hold_q[0]``. The comparison paired each lane's bit with the other lane's, whose next state differs, and each lane copy, whose input is its own lane's bit, read the crossed pair. With the bits declared as a packed vector the same test module reads ``\u_sub.hold_q [0] <= d[0]``.

Fix
---

Commit 5a0b766 declares ``hold_q`` as ``logic [LANES-1:0]`` and drives the unpacked ``hold`` port bit by bit, and removes the ``[[retimed]]`` entry. No synthesis setting was needed: synthesis already keeps registers as written and in their true polarity. The function is unchanged, but the new netlist is not the old one (155,106 against 153,251 synthesized cells, from a different mapping of the same logic), so the layout was rebuilt on the fixed outline.

.. list-table:: RTL check
   :header-rows: 1

   * - layout
     - retimed entry
     - registers
     - compare points on random cycles
   * - release 1.0 (r13, release run)
     - yes
     - pass, 35,205 of 38,893 proved
     - 3,688 of 117,807
   * - release 1.0 (this trace)
     - no
     - fail, 4 differ
     - 3,692 undecided in points.txt, besides the 4 (the failed check prints no total)
   * - this layout (commit 5a0b766)
     - no
     - pass, 35,216 of 38,904 proved
     - 3,688 of 117,840

After the fix the lanes' copies are proved. The plane cache's two hold bits are now undecided within the check's proof budget and rest on its random runs (64 runs of 20,000 cycles, no difference), with the partial-product registers of the multipliers, which make up most of the 3,688 points.

Layout
------

The outline and the pins are those of release 1.0, now fixed in the flow settings (commit 9b82cec). On the release 1.0 netlist the fixed floorplan gave a layout equal to release 1.0's but for the pins' FIXED status. On the new netlist the starting utilization is 62.25% (30,311.5 um2 of cells and macros in the 274.914 x 177.12 um core), and the abstract written from the new layout is byte for byte the abstract of release 1.0, so the chip sees no pin or outline difference.

The whole sign-off of this layout ran at six jobs in the working folder (``--only`` with every check but the RTL check, which ran on its own, and ``--record``): 29 checks passed, frozen, antenna and levels not applicable, the record written rather than compared. The own checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r13)
     - this layout
   * - synthesized cells, final cells
     - 153,241, 168,420
     - 155,096, 167,823
   * - starting utilization
     - 61.99%
     - 62.25%
   * - setup at SS, flow and sign-off
     - +18.5 ps, +23.6 ps
     - +14.2 ps, +24.0 ps
   * - hold at FF, flow and sign-off
     - +8.2 ps, +5.1 ps
     - +8.1 ps, +5.8 ps
   * - IR drop, VDD and VSS
     - 1.18%, 1.05%
     - 1.17%, 1.02%
   * - power of the sign-off's workload
     - 81.3 mW
     - 81.0 mW
   * - idle and mono, own check
     - 3.12%, 53.82%
     - 3.55%, 53.71%
   * - gated flip-flops
     - 99.72%
     - 99.72%
   * - mutants, control mutants
     - 100%, 90% (18 of 20)
     - 100%, 95% (19 of 20)
   * - lines, branches
     - 99.75%, 99.37%
     - 99.75%, 99.37%

The tightest setup path ends in a partial-product register of lane 1's reciprocal multiplier (+24.0 ps at SS), and the tightest hold path runs from ``pos_data[89]`` into the ingress's edge register (+5.8 ps at FF). The faults check caught the three faults planted outside a release in 196 s. The control mutant of ``prim_ready``'s reset value is now killed by the bench's check of the ready edges after reset; lane 1's last-slot reset mutant survives (see the design review).
