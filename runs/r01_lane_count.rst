r01 and r02: lane count
=======================

The first synthesis of the whole RTL at two lanes gave 154,311 cells (162,469 after placement), nearly twice the planned 82,000 and above the 110,000 synthesized cells that one flat level can be signed off at on the build machine. Each lane alone is 58,222 cells, because it holds thirteen FP32 multipliers and eight adders, the least that one triangle-view every four cycles needs with the operators shared within the slot.

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesized cells
     - placed cells
     - macros
     - placed WNS (ps)
   * - 2
     - 154,311
     - 162,469
     - 10
     - +31.8
   * - 1
     - 88,750
     - 93,093
     - 8
     - +9.2

One lane comes nearest the planned size and fits the sign-off, so ``LANES`` is 1. The price is two SRAM macros (one TVC pair) and the mono power target, since one lane runs as busy in mono as in stereo. A look-ahead global route of the two-lane placement showed 8% of the die over capacity next to the configuration unit, where each lane takes all four views' matrices. With one lane and the west units beside it, the routed design (r03) has no overflow.

The power script measured these ratios with testbench activity on the two-lane placement and on the one-lane layout after the clock tree (standard cells only, wires estimated from placement):

.. list-table::
   :header-rows: 1

   * - lanes
     - stereo (mW)
     - mono (mW)
     - idle (mW)
     - idle / stereo
     - mono / stereo
   * - 2
     - 36.04
     - 21.84
     - 0.535
     - 1.5%
     - 60.6%
   * - 1
     - 23.79
     - 28.98
     - 1.235
     - 5.2%
     - 121.8%

Not checked: the two-lane placement was never routed, and these power figures come from unrouted layouts, not the routed netlist that the target names.
