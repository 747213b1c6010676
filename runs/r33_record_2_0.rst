r33: the sign-off's figures of release 2.0 recorded
===================================================

The record of ``runs/signoff.csv`` held release 1.1's and 1.2's figures, and the sign-off's record check fails once a main figure moves by more than 2% (power by 8% here). The checks that give the recorded figures ran on the final layouts of closure run c7 (r32, commit cf9e5d5) from the working tree, one grade after the other, with nothing else running but the last 20 minutes of CI:

::

   signoff run signoff/GRADE.toml --only size,placement,bench,slack,power,routing,exceptions,clocks,goals \
     --record -j 6 --out /var/cache/tsu/rec_GRADE

Both runs passed every item of the checks that they ran (size 2, placement 4, bench 15, slack 36, power 3, routing 6, exceptions 3, clocks 10, goals 2) and wrote 14 figures each. Grade ``tsu`` took 1,814 s and grade ``tsu_1250`` 1,778 s. An earlier try of both recording runs side by side with both grades' power checks was stopped when the kernel ran out of memory and ended the sign-off's process of grade ``tsu_1250``; its layouts (c5) were replaced in any case.

.. list-table:: Figures recorded against release 1.2's record
   :header-rows: 1

   * - figure
     - ``tsu`` before
     - ``tsu`` now
     - ``tsu_1250`` before
     - ``tsu_1250`` now
   * - power_mw
     - 81.03
     - 74.83
     - 91.21
     - 85.06
   * - cell_power_mw (new goal)
     - not recorded (47.84 measured in r28)
     - 42.20 (88.2%)
     - not recorded (55.19 measured in r28)
     - 48.49 (87.9%)
   * - setup_slack_ns
     - 0.024036
     - 0.026128
     - 0.015328
     - 0.012881
   * - hold_slack_ns
     - 0.005806
     - 0.005549
     - 0.007576
     - 0.001408
   * - synth_cells
     - 155,096
     - 152,122
     - 155,096
     - 152,122
   * - cell_area_um2
     - 27,344.4
     - 27,445.3
     - 27,407.4
     - 27,389.3
   * - wire_length_um
     - 966,807
     - 1,029,540
     - 976,910
     - 1,017,100

The other recorded figures did not change: the bench's lane rate (3.998 cycles), die and core area, period, exceptions (6) and the endpoints that they cover (4), and the longest set_max_delay. The count of timed endpoints is the constraint check's, which these runs left out, so its recorded value (157,112) stays release 1.2's; the rehearsal on c4 (r31) counted 157,672, 0.36% more.

The clocks check gave a largest clock-pin slew at TT of 46.5 ps (``tsu``) and 57.6 ps (``tsu_1250``) against its bound of 60 ps, and port registers within 36.4 ps and 35.6 ps of the mean against 45 and 40 ps (5% of the period). Hold at FF in the sign-off's timer is +5.5 and +1.4 ps; the router's timer read +8.0 and +7.7 ps on the same layouts.
