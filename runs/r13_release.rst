r13: release 1.0
================

``make signoff`` ran from a clean checkout of commit 2889b99 on an empty build folder with a bare environment (``env -i`` with PATH, and an empty HOME). It rebuilt synthesis to GDS and the views in 9 minutes, with a layout byte for byte the layout of r12, ran the whole sign-off at six jobs in 65 minutes (at most 30 GB in its processes), and then the project's own checks. The sign-off's last line:

::

   SIGNOFF PASS tsu: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check is not applicable in a checkout outside the project's working folder. The own checks:

::

   PASS  gated_flops  make check-gated      99.72% of flip-flops behind clock gates
   PASS  slvt_share   make check-slvt       0.00% SLVT cells
   PASS  four_state   make check-fourstate  RTL, synthesized and final netlists, with data at 0 and at X
   PASS  power        make check-power      mono 53.82%, idle 3.12% of stereo standard-cell power
   PASS  scan_shift   make check-scan       16 chains of 2,399 and 2,400 flip-flops
   PASS  route_check  make route-check

Whole run: 5,706 s (95 minutes), exit 0.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, func and shift
     - +23.6 ps, +5.03 ns
   * - hold slack at FF
     - +5.1 ps
   * - clock arrival at SS, skew, largest clock slew at TT
     - 324 ps, 26.9 ps, 28.5 ps
   * - static IR drop
     - 1.18% on VDD, 1.05% on VSS
   * - DRC
     - 0 violations in 107 of the die's 532 windows, beside 54,077 markers of the 14 rules that stock blocks break too
   * - synthesized cells, final cells, registers
     - 153,241, 168,420, 38,396
   * - core, die
     - 274.91 x 177.12 um (48,693 um2), 279.23 x 181.44 um (50,664 um2)
   * - wirelength
     - 0.953 m
   * - power of the sign-off's workload, with the macros' estimates
     - 81.3 mW (standard cells 48.7 mW, macros 32.6 mW)
   * - mutants, control mutants, lines, branches
     - 100%, 90%, 99.75%, 99.37%
   * - lane rate, busiest lane
     - 3.998 cycles a triangle-view

The tightest setup paths end in the first partial-product registers of the multipliers in the planes and reciprocal units (+23.6 ps and +25.1 ps) and in the dispatcher's TVC way registers, fed from the ingress's head packet across the two units (+26.7 ps). The tightest hold paths run from the plane write queue's entries into the plane-cache macros' data pins (+5.1 ps at FF), where the macros' typical-only views ask for hold at every corner.

The sign-off command's own checks that it made are not repeated or wrapped here. The four hold registers listed under retimed (the plane cache's hold bits and the lanes' copies) rest on the command's random runs for what they feed, and the equivalence job proves the final netlist equal to the RTL with no assumption on X.
