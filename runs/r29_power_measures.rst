r29: measures of the power revision
===================================

Each measure below was judged on its own before it went into a closure run (r30): RTL measures on placed layouts without a tree, from a trace of the RTL bench's stereo run and ``make power-placed``; tree, hold and sizing measures on tree-stage or routed layouts of both grades, priced in OpenSTA with the grade's stereo activity.

RTL
---

The trace counts, over the stereo window, the flip-flops clocked in each cycle and those whose value changed. After the view drop was folded in, 11,283 flip-flops were clocked a cycle and 3,146 changed.

.. list-table:: Clocked flip-flops a cycle, stereo window
   :header-rows: 1

   * - RTL
     - clocked
     - removed
     - placed layout ``tsu``, stereo
   * - folded view drop (commit 9033c17)
     - 11,283
     -
     - 41.88 mW
   * - zero slices, beat and lane positions, free-vector quarters, 1/w once (561.6, 104.6, 44.9 and 18.9 removed)
     - 10,450
     - 833
     - not measured alone
   * - output ring of nine entries in each lane
     - 9,650
     - 800
     - 38.70 mW (commit c4b83b5)
   * - carry ring, z0 and 1/w0 in the output ring, difference ring (126.5, 256.0, 317.0)
     - 8,952
     - 699
     - 37.81 mW (commit 7051f70)

Each finer enable has an assertion beside it in the RTL that fails when a load that it drops would have changed the register (``zero_slice_kept``, ``beat_pos_kept``, ``position_kept``, ``free_quarter_kept``, ``a_rw_kept``), and each ring has assertions on its pointers (``out_ring_room``, ``out_ring_apart``, ``carry_ring_room``, ``carry_ring_apart``, ``diff_ring_room``, ``diff_ring_apart``). All are live in every RTL bench run. Planted faults, one a patch each, made every assertion fail: the workload and mono runs caught the zero-slice, 1/w, free-quarter and ring faults, and the collide, rewrite, random and cull runs the two beat-position faults, which change only positions that are never used. ``tests/faults/zero_slice_dropped.patch`` stays in the project, run by ``make check-enable-fault`` in CI and by the sign-off's faults.

``make equiv-enables`` proves from reset, with the earlier enable restored by a parameter of the committed RTL, that ``fp_mul`` with every zero skip equals ``fp_mul`` without (48 s), and that the plane cache with its free vectors clocked by quarter equals the whole-vector load (18 s). Its bad input, a zero slice that keeps a stale product, ends not equivalent. The dispatcher's and lanes' enables and the output ring were tried in the same way on commit c4b83b5, with parameters that restored the earlier logic and the units around them boxed; all five jobs ended with no answer within 600 s ("no relation between the registers was found"), so they are not proved and rest on their assertions and the bench.

The output ring shows other fields than the relay did on cycles without ``out_valid``, where nothing reads them. A probe printed every lane output on every ``out_valid`` in all twelve bench runs for the RTL before and after each ring change, and they were identical. Reading the plane cache one cycle later, to remove the 512-bit ``read_data_q``, was tried and taken back: a queued write could then take the macro ahead of a read of the same entry, and at three lanes the write queue held the lanes for 540 cycles and the workload and reset runs failed their time bounds.

The zero-slice enables depend on the data: the stereo workload's matrices are sparse, w is 1.0 and many operands are short. With full-precision operands those gates stay open and only their cost remains.

Clock tree
----------

In release 1.2 the tree builder sized most clock gates up to x8 so that they drive their registers directly, and then padded the fast branches with chains of single-load buffers ahead of the stage gates, behind the lane gates that are open in every stereo cycle: 169 such buffers in grade ``tsu`` (0.95 mW). With the gates held at x3 and below, the tree stage of release 1.2's placement gave:

.. list-table:: Tree stage of release 1.2's placement, OpenSTA, TT, stereo activity
   :header-rows: 1

   * -
     - ``tsu`` before
     - ``tsu`` after
     - ``tsu_1250`` before
     - ``tsu_1250`` after
   * - clock buffers
     - 2,315
     - 1,785
     - 3,046
     - 1,776
   * - tree power
     - 12.41 mW
     - 10.47 mW
     - 14.69 mW
     - 12.15 mW
   * - standard cells
     - 51.52 mW
     - 49.49 mW
     - 59.21 mW
     - 56.78 mW
   * - port registers from the mean, SS
     - 22.1 ps
     - 27.2 ps
     - 17.6 ps
     - 31.7 ps
   * - largest clock slew, SS
     - 39.1 ps
     - 46.3 ps
     - 37.6 ps
     - 45.3 ps

Four other tree settings were screened by the builder alone against the same base and dropped: BUFx2 and BUFx3 in the buffer list (+0.17 mW), a leaf slew aim of 45 ps (+1.24 mW), larger sink clusters (-0.09 mW, inside the builder's spread) and, in grade ``tsu_1250``, a list without BUFx16f and BUFx24 (+0.67 mW). On the second closure layout of grade ``tsu``, a tree without BUFx24 raised the tree-stage idle estimate from 2.046 to 2.055 mW and was dropped too.

Hold buffers
------------

Most hold buffers padded SRAM write pins, whose clock gate hung from a leaf and clocked the macro about 33 ps after the registers writing it, and the tree stage's repair padded every end near the margin. The macro gates now take their clock one level or two up the tree, and the tree stage repairs only the ends that miss the margin: at global route the hold buffers fell from 3,680 to 2,192 (``tsu``) and 3,748 to 2,555 (``tsu_1250``), with hold at FF at least 5.2 ps in the router's timer. The registers of the input ports, which captured 30 to 40 ps after the registers' mean, take their gates' clock higher up as well, within 4% of the period before the mean: on grade ``tsu``'s placement of the current RTL, global route ended with 2,147 hold buffers instead of 2,411.

Sizing and thresholds
---------------------

Power recovery by downsizing (``repair_timing -recover_power`` with the spare cells held by name) resized no cell at global route in either grade, with setup margins of 5, 0 and -1 ps, on routed layouts and at the tree stage, because the setup repair before it had already sized every cell for slack and area. It was dropped. In grade ``tsu_1250``, SLVT data cells with at least 60 ps of setup slack after the ECO's routing go back to LVT, which keeps footprint and pins. On the second closure layout 6,124 cells moved, setup stayed at +8.7 ps and hold at +3.4 ps in the router's timer, and stereo fell from 53.44 to 53.22 mW by the power check's script on the same activity.

What was not checked
--------------------

The mW figures of single RTL steps rest on the placed-layout measure, which has no tree and estimates the wires; the closure runs give the routed figures. The rings' read multiplexers were judged by synthesis area and the placed measure, not alone. The builder screens used release 1.2's activity for the new tree nets, which take their activity from the gates.
