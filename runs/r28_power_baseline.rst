r28: power baseline, spread and breakdown of release 1.2
========================================================

The power revision starts from release 1.2's final layouts of both grades, rebuilt from the release's sources (their final DEF and abstract equal the committed sums of r20 and r21), and measured again with the power check of the power report (routed netlist with its parasitics, TT, the bench's 2,000-cycle windows, zero delay). The same layouts were measured by the sign-off's power check under each grade's sign-off configuration with the locked limits of the revision, which record ``cell_power_mw``.

Baseline
--------

.. list-table:: Release 1.2, standard-cell power in mW
   :header-rows: 1

   * - grade
     - stereo
     - mono
     - idle
     - sign-off ``power_mw``
     - sign-off ``macro_power_mw``
     - ``cell_power_mw``
   * - ``tsu``
     - 51.64
     - 28.04
     - 2.16
     - 80.46
     - 32.62
     - 47.84
   * - ``tsu_1250``
     - 59.39
     - 32.29
     - 2.46
     - 91.77
     - 36.58
     - 55.19

The own check's figures equal those of r23 and r24, as the layouts are the same. The revision's targets follow: stereo at most 46.5 and 53.4 mW, mono and idle no higher than the figures above, and ``cell_power_mw`` at most 43.06 and 49.67 mW.

Spread between layouts
----------------------

The flow repeats exactly at a fixed thread count, so a layout built twice from the same inputs is the same byte for byte (CI and the release runs compare the final DEF with its sum), and its power is the same. The spread that matters comes from inputs that change no function. Two such layouts were measured:

.. list-table:: Stereo, mono and idle in mW of layouts that differ in no function
   :header-rows: 1

   * - layout of grade ``tsu``
     - stereo
     - mono
     - idle
     - setup at SS, router's timer
   * - release 1.2 (global placement seed 1)
     - 51.64
     - 28.04
     - 2.16
     - +19.9 ps
   * - release 1.2 with global placement seed 2
     - 51.17
     - 27.82
     - 2.25
     - +10.2 ps
   * - release 1.2 with the view drop folded into the RTL
     - 51.91
     - 28.21
     - 2.29
     - +30.4 ps

In grade ``tsu_1250`` the folded RTL gave 58.12, 31.72 and 2.47 mW against 59.39, 32.29 and 2.46 mW. A single measure's effect below about 1 mW cannot be told from this spread on routed layouts, so RTL measures were judged on placed layouts without a tree (``make power-placed``), where the tree and the hold buffers are absent: release 1.2 gives 41.84 mW (``tsu``) and 47.65 mW (``tsu_1250``) there.

Breakdown by kind
-----------------

``make power-kinds`` on release 1.2's final layouts. Flip-flop clock pins are split from their data by a second power run with every flip-flop's D, SI, SE and QN toggles removed and their duty kept.

.. list-table:: Stereo standard-cell power by kind, mW
   :header-rows: 1

   * - kind
     - ``tsu``
     - ``tsu_1250``
   * - clock buffers ahead of the gates
     - 1.126
     - 1.297
   * - clock buffers behind the gates
     - 9.040
     - 10.732
   * - clock gates
     - 1.856
     - 2.057
   * - flip-flop clock pins
     - 14.812
     - 16.682
   * - flip-flop data
     - 8.245
     - 9.210
   * - hold buffers
     - 0.329
     - 0.365
   * - repair buffers
     - 2.285
     - 3.027
   * - port buffers
     - 0.218
     - 0.246
   * - spare cells
     - 0.154
     - 0.174
   * - combinational, all units
     - 13.576
     - 15.601
   * - total
     - 51.642
     - 59.390

Over the stereo window the flip-flops are clocked 22.57 million times and change 6.29 million times (27.9%). Weighted by power, 95.9% of each gated group's clock power falls on cycles where some flip-flop of the group changes, so the gates' own enables leave little (a perfect enable per gate bounds 0.86 mW in ``tsu``). Per register the bound is 3.72 mW (``tsu``) and 4.42 mW (``tsu_1250``). A trace of the RTL bench's stereo run names the largest wasted loads: the plane cache's read and response registers (512 bits each, every read), the lane's output relay (201 bits moved through nine hops each slot while only the last hop is read), the carry relay, the beat position registers (70% of their loads reload the same value) and the multipliers' partial products (slices of b that are zero in sparse matrices).

Hold buffers
------------

Of the 3,726 hold buffers of grade ``tsu``, 3,253 come from the tree stage, 427 from global route and 46 from the ECO. About 2,070 pad SRAM write pins: each macro's clock gate hung from a leaf of the tree, so the macro clock pin arrived about 33 ps after the registers that write it (199 against 166 ps at FF), and the macros' 50 ps hold requirement then failed by about 6 ps on some 500 pins. The tree stage's hold repair padded them with 2.7 buffers each, because it padded every end near the margin, not only those that missed it. About 1,000 buffers pad the input ports' registers in the ingress, which capture 30 to 40 ps after the port reference, and 150 to 200 pad scan inputs between leaves of different gates. The hold buffers take only 0.33 mW in stereo, 84% of it at the macro pins, but 0.41 mW in idle, where the bench drives data on the input ports.

What was not checked
--------------------

The changed-load tables come from one stereo window of 2,000 cycles of zero-delay simulation. The noise was measured on grade ``tsu`` only, with one other seed. The sign-off's power check was run alone (``--only power``) on release 1.2's layouts and not as part of a whole sign-off.
