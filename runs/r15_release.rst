r15: release 1.0.1
==================

``make release`` ran from a clean checkout of commit 68bf8f9 in a folder with the locked limits beside it (so the lock check was judged), on an empty build folder, with a bare environment (``env -i`` with PATH, and an empty HOME). It rebuilt synthesis to GDS and the views in 7 minutes, with a layout byte for byte the layout of r14 and an abstract byte for byte the abstract of release 1.0. The power runs and chain file that the release faults need took 21 minutes, one after the other. The sign-off command then ran every check under its release bars at six jobs in 72 minutes, and the own checks followed. At most 28 GB stood in the run's processes together (sampled every 20 s). The sign-off's last line:

::

   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels

The checks that this release added or changed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 4139 s
           registers 35216 of 38904 registers' next states proved equal to the RTL
           random 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 3688 of 117840 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 3102 s
           control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
           note: survivor 96 (control): rtl/tsu_lane.sv:159: g_lane[1].u_lane.rst_q stuck at 0 as the
                 condition of 'if (rst_q) begin', in the logic of g_lane[1].u_lane.slot_last
   PASS  goals        2 of 2 items passed, 0 s
           die_area_um2 50664 (at most 50700)
   PASS  faults       5 of 5 items passed, 174 s
           mono_power_high the command exited with 1 and printed 'mono is 100.00% of stereo full load'
           lane_gate_open the command exited with 1 and printed 'g_lane[0].u_lane.u_position_gate.u_icg: ENA tied to 1'
           scan_stage_flipped the command exited with 2 and printed 'takes the true value in the netlist'
           plane_read_late caught by bench:run/test=workload: BENCH FAIL cycle 263: case workload: no
                 plane_rsp_valid 4 cycles after the read of entry 0
           plane_write_first caught by bench:run/test=workload: BENCH FAIL cycle 275: case workload view 2
                 expect record 2: plane entry 128 differs
   PASS  record       16 of 16 items passed, 0 s

The own checks, with no pending row allowed:

::

   PASS  gated_flops  make check-gated
   PASS  slvt_share   make check-slvt
   PASS  four_state   make check-fourstate
   PASS  power        make check-power
   PASS  scan_shift   make check-scan
   PASS  route_check  make route-check
   exit 0 elapsed 6091 s

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, func and shift
     - +24.0 ps, +5.05 ns
   * - hold slack at FF
     - +5.8 ps
   * - mean clock arrival at the port registers at SS, their skew, largest clock slew at TT
     - 330 ps, 9.9 ps, 32.7 ps
   * - static IR drop
     - 1.17% on VDD, 1.02% on VSS
   * - DRC
     - 0 violations in 107 of the die's 532 windows, beside 53,934 markers of the 14 rules that stock blocks break too
   * - synthesized cells, final cells, registers
     - 155,096, 167,823, 38,396
   * - core, die, starting utilization
     - 274.91 x 177.12 um, 279.23 x 181.44 um (50,664 um2), 62.25%
   * - wirelength, vias
     - 0.967 m, 1,614,753
   * - power of the sign-off's workload, with the macros' estimates
     - 81.0 mW
   * - idle and mono of stereo standard-cell power (own check)
     - 3.55% and 53.71% (1.85, 28.03 and 52.18 mW)
   * - mutants, control mutants, lines, branches
     - 100%, 95%, 99.75%, 99.37%
   * - lane rate, busiest lane
     - 3.998 cycles a triangle-view

The surviving control mutant is proved equivalent to the committed lane by ``make equiv-mutant`` (commit 966fd60, after this release commit, changing only the equivalence rules and the mutant's patch): exit 0 in 124 s at 2.5 GB, with the lane module at ``LANE = 1``, every input free, 15 cycles of reset, the setup and reciprocal units and the two TVC macros compared at their pins, and the control rule off. The same rule with lane 1's valid bits unreset as well ends not equivalent, as it must. The sign-off still counts the mutant as a survivor.

Not run here: the DRC outside the sampled windows, LVS beyond metal to the pins, and power at SS or FF.
