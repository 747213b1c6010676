r11 and r12: first release run, scan enable slew and the reset buffer
=====================================================================

r11 was ``make signoff`` from a clean checkout of commit 8d6ec18 on an empty build folder, with a bare environment. Synthesis to GDS and the views took 9 minutes, and the rebuilt layout was byte for byte the layout of r10. The whole sign-off ran at six jobs, with at most 28 GB in its processes. All its checks passed but one:

::

   FAIL  electrical   10 of 13 items passed, 1094 s
         fail slew/func/SS: 112 pins over; worst u_tri_out.g_queue[1].g_slot[1].u_gate.u_icg/SE 0.3525 ns (at most 0.32),
              u_plane_cache.rsp_data_q[89]$_DFF_P_/SE 0.3429 ns (at most 0.32)
         fail slew/shift/SS: 112 pins over (the same pins)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Both faults came from the flow. The slew repair of the global-route stage ran with ``scan_en`` held at 0 by case analysis, and the repair leaves the loads of such a net as they are, so the enable's tree was repaired on placement wires only and the routed wires pushed 112 scan enable pins past the limit. The reset pin's input buffer, placed by the port buffering, was taken out by timing repair at global route, which left ``rst_n`` wired straight to the synchronizer. Run r07's layout had passed the same check, so neither fault shows on every layout.

The fix (commit afd6f1e) frees the scan enable for the slew repair at global route and in the ECO, as the detailed placement already did, and keeps the reset pin's net from repair once its buffer is in place (``KEEP_PORT_BUFFERS``). The sign-off's electrical check on the layout of that commit (r12) passed all 13 items, with the worst scan enable slew at 277 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (and r11)
     - r12
   * - cells in the final layout
     - 166,873
     - 168,420
   * - setup WNS at SS, flow
     - +4.6 ps
     - +18.5 ps
   * - hold WNS at FF, flow
     - +8.2 ps
     - +8.2 ps
   * - setup WNS at SS, sign-off
     - +15.4 ps
     - +23.6 ps
   * - hold WNS at FF, sign-off
     - +6.7 ps
     - +5.1 ps
   * - worst scan enable slew at SS, sign-off
     - 352 ps
     - 277 ps
   * - clock buffers, mean insertion at SS, spread
     - 2,305, 296 ps, 36 ps
     - 3,340, 322 ps, 23 ps

The detailed placements of r10 and r12 have the same cell count and differ only in the reset pin's repair mark. The tree builder made a larger tree on r12's placement, with less spread, and the cause was not traced.
