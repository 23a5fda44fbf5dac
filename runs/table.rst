Runs
====

Each row is one run of a level at 909 ps, or at 833 ps for the rows of the 1200 MHz grade (PG and TG). Slack is at SS for setup and at FF for hold, with 5% OCV, 10%
on the macros and the locked uncertainty. Figures on paths through the macros rest on their typical-only
timing model and are estimates. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - P1
     - ``mc_pipe``
     - detailed placement, ideal clocks
     - +49.3
     - 0
     - -
     - -
     - -
     - 57,945
     - 11,777
     - pipe first placement
   * - P2
     - ``mc_pipe``
     - detailed route, clock gates inferred
     - +28.3
     - 0
     - +5.7
     - 0
     - 0
     - 47,192
     - 11,330
     - partition routed
   * - P3
     - ``mc_pipe``
     - signed off (550 ps port budgets, registered configuration)
     - +31.9
     - 0
     - +7.0
     - 0
     - 0
     - 45,910
     - 8,384
     - partition signed off
   * - P4
     - ``mc_pipe``
     - signed off again on the GDS with the SRAM macro left empty
     - +31.9
     - 0
     - +7.0
     - 0
     - 0
     - 45,910
     - 8,384
     - top rebuilt and signed off
   * - T1
     - ``bevel_mc``
     - global route on routed partition views (slices in the west band)
     - +0.9
     - 0
     - +2.8
     - 53
     - -
     - 31,045 synthesized
     - -
     - top routed
   * - T2
     - ``bevel_mc``
     - detailed route, fill, GDS
     - +20.5
     - 0
     - +5.9
     - 28
     - 0
     - 45,726
     - 149,419 (die)
     - top routed
   * - T3
     - ``bevel_mc``
     - hold ECO on the routed database
     - +30.9 (sign-off)
     - 0
     - +4.3 (sign-off)
     - -
     - 0
     - -
     - 149,495 (die)
     - top sign-off and hold ECO
   * - T4
     - ``bevel_mc``
     - new register crossing, spine blockage, detailed route, GDS
     - +9.1 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 344
     - 0
     - 31,218 synthesized
     - 149,456 (die)
     - top rebuilt and signed off
   * - T5
     - ``bevel_mc``
     - hold ECO, whole sign-off (drc failed inside the SRAM abstract), flat timing
     - +8.5 (sign-off)
     - 0
     - +8.6 (sign-off)
     - -
     - 154
     - -
     - 149,456 (die)
     - top rebuilt and signed off
   * - T6
     - ``bevel_mc``
     - whole sign-off on the GDS with the SRAM macro left empty: SIGNOFF PASS
     - +8.5 (sign-off)
     - 0
     - +8.6 (sign-off)
     - -
     - 0
     - 47,789
     - 149,456 (die)
     - top rebuilt and signed off
   * - T7
     - ``bevel_mc``
     - T6's scripts rebuilt on this machine, global route
     - -8.7
     - -71.3
     - +7.5
     - 344
     - -
     - -
     - -
     - top closure
   * - T8
     - ``bevel_mc``
     - band 27 um, margins 3 um, spine 49.68 um, clock leaves at the partitions' middle arrival; global route
     - -1.9
     - -2.4
     - +7.2
     - 12
     - -
     - -
     - -
     - top closure
   * - T9
     - ``bevel_mc``
     - miss and configuration regions 10 um past their pins, band corner blockages at 35%; global route
     - -8.4
     - -15.2
     - +8.2
     - 5
     - -
     - -
     - -
     - top closure
   * - T10
     - ``bevel_mc``
     - synthesis keeping every register, partition pins 10 um from the west corner; global route
     - -3.1
     - -3.1
     - +2.7
     - 8
     - -
     - 30,757 synthesized
     - -
     - top closure
   * - T11
     - ``bevel_mc``
     - regions 10 um deep and 20 um past the pins, corner blockages into the spine; routed, hold ECO
     - +36.6 (sign-off, before the ECO)
     - 0
     - +9.1 (sign-off, before the ECO)
     - 8
     - 0
     - -
     - 193,624 (die)
     - top closure
   * - P5a
     - ``mc_pipe``
     - release attempt at 1021b75: whole sign-off failed ``record`` (wire length 3.5% from the record), 27 checks passed
     - +36.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - -
     - 0
     - 45,717
     - 17,782 (die)
     - release run
   * - T12a
     - ``bevel_mc``
     - release attempt at 09578f3: ``structure`` failed on an allowance that matched nothing, every other finished check passed, stopped in the deck
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 8
     - -
     - 47,537
     - 193,624 (die)
     - release run
   * - P5
     - ``mc_pipe``
     - release run at f01aaf3: whole sign-off SIGNOFF PASS
     - +36.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - -
     - 0
     - 45,717
     - 17,782 (die)
     - release run
   * - T12
     - ``bevel_mc``
     - release run at f01aaf3: hold ECO, whole sign-off SIGNOFF PASS, flat timing and own checks pass
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 8
     - 0
     - 47,537
     - 193,624 (die)
     - release run
   * - T13
     - ``bevel_mc``
     - a 50% blockage at the west channel's mouth (6 threads)
     - -8.6 (global route)
     - -14.3
     - -2.0 (global route)
     - 5
     - -
     - -
     - -
     - overflow and one run
   * - T14
     - ``bevel_mc``
     - T13 and band corner blockages at 20% (6 threads)
     - -4.6 (global route)
     - -12.7
     - +7.9 (global route)
     - 9
     - -
     - -
     - -
     - overflow and one run
   * - T15
     - ``bevel_mc``
     - west column 6 nm short of a gcell edge, die 619.920 um wide (7 threads)
     - -15.9 (global route)
     - -50.6
     - +7.2 (global route)
     - 4
     - -
     - -
     - 193,489 (die)
     - overflow and one run
   * - T16
     - ``bevel_mc``
     - T15 with T13's blockage (7 threads)
     - -28.9 (global route)
     - -63.0
     - +1.5 (global route)
     - 5
     - -
     - -
     - 193,489 (die)
     - overflow and one run
   * - P6
     - ``mc_pipe``
     - one call of ``make signoff`` from a fresh clone at 8668e93: whole sign-off SIGNOFF PASS, lock and
       record pass
     - +36.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - -
     - 0
     - 45,717
     - 17,782 (die)
     - overflow and one run
   * - T17
     - ``bevel_mc``
     - same call: hold ECO, whole sign-off SIGNOFF PASS, lock and record pass, flat timing and every own
       check pass
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 8
     - 0
     - 47,537
     - 193,624 (die)
     - overflow and one run
   * - E1
     - ``bevel_mc_eco``
     - release 1.1's ECO on T17's layout: cones of 74 changed and 11 new registers, 270 cells added and 174
       removed, 710 nets rerouted, routed with no violation; sign-off checks run in pieces, then a whole run
       (see its record)
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - -
     - 0
     - 47,633
     - 193,624 (die)
     - release 1.1 ECO
   * - P7
     - ``mc_pipe``
     - release run of release 1.1 (58e4386): layout and whole sign-off SIGNOFF PASS, lock and record pass;
       DEF equal to P6's
     - +36.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 45,717
     - 17,782 (die)
     - release 1.1
   * - T18
     - ``bevel_mc``
     - same call: release 1.0's top, hold ECO, whole sign-off SIGNOFF PASS, lock and record pass; DEF equal
       to T17's
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 8
     - 0
     - 47,537
     - 193,624 (die)
     - release 1.1
   * - E2
     - ``bevel_mc_eco``
     - same call: release 1.1's ECO on T18, whole sign-off SIGNOFF PASS with frozen and lock, figures
       recorded; DEF equal to E1's
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - -
     - 0
     - 47,633
     - 193,624 (die)
     - release 1.1
   * - PG1
     - ``mc_pipe_1200``
     - detailed route; sign-off stopped in ``drc`` after every check before it passed
     - +25.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 39,669 synthesized
     - 17,782 (die)
     - the 1200 MHz grade
   * - TG1
     - ``bevel_mc_1200``
     - global route on PG1's views
     - -25.4
     - -118.6
     - +8.0
     - 3
     - -
     - 31,405 synthesized
     - -
     - the 1200 MHz grade
   * - PG2
     - ``mc_pipe_1200``
     - reset budget 350 ps; whole sign-off SIGNOFF PASS, figures recorded
     - +13.3 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 45,265
     - 17,782 (die)
     - the 1200 MHz grade
   * - TG2
     - ``bevel_mc_1200``
     - on PG2's views: route, hold ECO of 162 buffers, whole sign-off SIGNOFF PASS, figures recorded
     - +17.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 7
     - 0
     - 49,227
     - 193,624 (die)
     - the 1200 MHz grade
   * - P8
     - ``mc_pipe``
     - first release run of release 1.2 (3f5b4a6): layout and whole sign-off SIGNOFF PASS, lock and record
       pass; DEF equal to P7's
     - +36.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 45,717
     - 17,782 (die)
     - release 1.2, first release run
   * - T19
     - ``bevel_mc``
     - same call: release 1.0's top, hold ECO, whole sign-off SIGNOFF PASS, lock and record pass; DEF equal
       to T18's
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 8
     - 0
     - 47,537
     - 193,624 (die)
     - release 1.2, first release run
   * - E3
     - ``bevel_mc_eco``
     - same call: release 1.1's ECO on T19, whole sign-off SIGNOFF PASS with frozen and lock, figures
       written to the clone's record; DEF equal to E2's
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - -
     - 0
     - 47,633
     - 193,624 (die)
     - release 1.2, first release run
   * - PG3
     - ``mc_pipe_1200``
     - same call: the grade's layouts stopped before synthesis on the stamp race; sign-off SIGNOFF FAIL for
       want of a layout
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - release 1.2, first release run
   * - TG3
     - ``bevel_mc_1200``
     - same call: no layout; its ECO's pre-ECO sign-off found no partition views, SIGNOFF FAIL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - release 1.2, first release run
   * - PG4
     - ``mc_pipe_1200``
     - the rest of the same call's recipe in its clone at af8cf58, not a release run: layout from empty
       folders, DEF equal to PG2's; whole sign-off SIGNOFF PASS with record comparing
     - +13.3 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 45,265
     - 17,782 (die)
     - release 1.2, after the first release run
   * - TG4
     - ``bevel_mc_1200``
     - same: on PG4's views, route and hold ECO, final DEF equal to TG2's; whole sign-off SIGNOFF PASS with
       levels, drc and record
     - +17.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 7
     - 0
     - 49,227
     - 193,624 (die)
     - release 1.2, after the first release run
   * - P9
     - ``mc_pipe``
     - release run of release 1.2 (0bd8f54): layout and whole sign-off SIGNOFF PASS, lock and record pass;
       figures equal to P7's
     - +36.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 45,717
     - 17,782 (die)
     - release 1.2, release run
   * - T20
     - ``bevel_mc``
     - same call: release 1.0's top, hold ECO, whole sign-off SIGNOFF PASS, lock and record pass; figures
       equal to T18's
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 8
     - 0
     - 47,537
     - 193,624 (die)
     - release 1.2, release run
   * - E4
     - ``bevel_mc_eco``
     - same call: release 1.1's ECO on T20, whole sign-off SIGNOFF PASS with frozen and lock, figures
       written to the clone's record and equal to E2's
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - -
     - 0
     - 47,633
     - 193,624 (die)
     - release 1.2, release run
   * - PG5
     - ``mc_pipe_1200``
     - same call: the grade partition from empty folders, whole sign-off SIGNOFF PASS with lock, figures
       written to the clone's record and equal to PG2's
     - +13.3 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 45,265
     - 17,782 (die)
     - release 1.2, release run
   * - TG5
     - ``bevel_mc_1200``
     - same call: on PG5's views, route and hold ECO; whole sign-off SIGNOFF PASS with lock, levels and drc,
       figures written to the clone's record and equal to TG2's
     - +17.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 7
     - 0
     - 49,227
     - 193,624 (die)
     - release 1.2, release run
   * - S1
     - ``bevel_mc_1_3``
     - release 1.3's ECO on release 1.1's top (layout R11), whole sign-off: 29 passed, ``goals`` failed on
       nets rerouted (1,246 against a bar of 815), ``record`` an error (run without ``--record``)
     - +36.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - -
     - 0
     - 47,939
     - 193,624 (die)
     - release 1.3 ECO
   * - SG1
     - ``bevel_mc_1200_1_3``
     - release 1.3's ECO on the grade's top (layout RG6), whole sign-off: 29 passed, ``goals`` failed on
       nets rerouted (1,376 against a bar of 810), ``record`` an error (run without ``--record``)
     - +17.0 (sign-off)
     - 0
     - +8.9 (sign-off)
     - -
     - 0
     - -
     - 193,624 (die)
     - release 1.3 ECO
   * - P10
     - ``mc_pipe``
     - ``make signoff-1-3`` from a clean clone at cb79b4d: the partition from empty folders, whole sign-off
       SIGNOFF PASS, lock and record pass; figures equal to P9's
     - +36.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 45,717
     - 17,782 (die)
     - release 1.3 sign-off
   * - PG6
     - ``mc_pipe_1200``
     - same call: the grade partition, whole sign-off SIGNOFF PASS, lock and record pass; figures equal to
       PG5's
     - +13.3 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 45,265
     - 17,782 (die)
     - release 1.3 sign-off
   * - S2
     - ``bevel_mc_1_3``
     - same call: release 1.3's ECO on release 1.1's top (540 cells added, 234 removed, as R11), whole
       sign-off beside SG2; ended by the kernel's OOM killer six minutes in, no verdict
     - -
     - -
     - -
     - -
     - -
     - -
     - 193,624 (die)
     - release 1.3 sign-off
   * - SG2
     - ``bevel_mc_1200_1_3``
     - same call: release 1.3's ECO on the grade's top (473 added, 190 removed, as RG6), whole sign-off
       SIGNOFF PASS with lock, frozen, goals, levels and drc; figures written to the clone's record
     - +17.0 (sign-off)
     - 0
     - +8.9 (sign-off)
     - -
     - 0
     - 49,510
     - 193,624 (die)
     - release 1.3 sign-off
   * - S3
     - ``bevel_mc_1_3``
     - same clone, S2's layout: the run's command again, alone beside SG2's deck check; whole sign-off
       SIGNOFF PASS with lock, frozen, goals, levels and drc; figures written to the clone's record
     - +36.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - -
     - 0
     - 47,939
     - 193,624 (die)
     - release 1.3 sign-off
   * - P11
     - ``mc_pipe``
     - ``make signoff`` from a clean clone at 1e40d2d (not a release run, stopped in its fifth step): the
       partition from empty folders, whole sign-off SIGNOFF PASS, lock and record pass; figures equal to P9's
     - +36.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 45,717
     - 17,782 (die)
     - release 1.3 release run attempt
   * - PG7
     - ``mc_pipe_1200``
     - same call: the grade partition beside T21, whole sign-off SIGNOFF PASS; figures written to the
       clone's record, unchanged
     - +13.3 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 45,265
     - 17,782 (die)
     - release 1.3 release run attempt
   * - T21
     - ``bevel_mc``
     - same call: release 1.0's top alone at ``-j 12``, whole sign-off SIGNOFF PASS, lock, levels and record
       pass; figures equal to T20's
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 8
     - 0
     - 47,537
     - 193,624 (die)
     - release 1.3 release run attempt
   * - E5
     - ``bevel_mc_eco``
     - same call: release 1.1's top beside release 1.0's flat timing; ended by the kernel's OOM killer
       eleven minutes in, no verdict
     - -
     - -
     - -
     - -
     - -
     - -
     - 193,624 (die)
     - release 1.3 release run attempt
   * - E6
     - ``bevel_mc_eco``
     - same clone at a78fc38, by hand: the step of ``make signoff`` again, with release 1.0's checks 2,100 s
       in; whole sign-off SIGNOFF PASS with frozen and goals; figures equal to E4's
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - -
     - 0
     - 47,633
     - 193,624 (die)
     - release 1.3 release run attempt
   * - TG6
     - ``bevel_mc_1200``
     - same clone, next step by hand, beside release 1.3's equivalence jobs and release 1.1's checks
       2,100 s in; whole sign-off SIGNOFF PASS; figures equal to TG5's
     - +17.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - -
     - 0
     - 49,227
     - 193,624 (die)
     - release 1.3 release run attempt
   * - S4
     - ``bevel_mc_1_3``
     - same clone, step after TG6 by hand, beside the grade's equivalence jobs, ``make tests-1-3`` and the
       grade's checks 2,100 s in; whole sign-off SIGNOFF PASS with frozen, goals and levels; figures equal to
       S3's
     - +36.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - -
     - 0
     - 47,939
     - 193,624 (die)
     - release 1.3 release run attempt
   * - P12
     - ``mc_pipe``
     - release 1.3 release run at 9900061, beside release 1.0's layouts; whole sign-off SIGNOFF PASS; figures equal to P9's
     - +36.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - -
     - 0
     - 45,717
     - 17,782 (die)
     - release 1.3 release run
   * - PG8
     - ``mc_pipe_1200``
     - same call, beside the grade top's layouts; whole sign-off SIGNOFF PASS; figures equal to PG5's
     - +13.3 (sign-off)
     - 0
     - +6.6 (sign-off)
     - -
     - 0
     - 45,265
     - 17,782 (die)
     - release 1.3 release run
   * - T22
     - ``bevel_mc``
     - same call, beside release 1.3's ECOs and proofs; whole sign-off SIGNOFF PASS; figures equal to T20's
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - -
     - 0
     - 47,537
     - 193,624 (die)
     - release 1.3 release run
   * - E7
     - ``bevel_mc_eco``
     - same call; whole sign-off SIGNOFF PASS with frozen and goals; figures equal to E4's
     - +36.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - -
     - 0
     - 47,633
     - 193,624 (die)
     - release 1.3 release run
   * - TG7
     - ``bevel_mc_1200``
     - same call; whole sign-off SIGNOFF PASS; figures equal to TG5's
     - +17.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - -
     - 0
     - 49,227
     - 193,624 (die)
     - release 1.3 release run
   * - S5
     - ``bevel_mc_1_3``
     - same call; whole sign-off SIGNOFF PASS with frozen, goals and levels; figures equal to S3's
     - +36.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - -
     - 0
     - 47,939
     - 193,624 (die)
     - release 1.3 release run
   * - SG3
     - ``bevel_mc_1200_1_3``
     - same call; whole sign-off SIGNOFF PASS with frozen, goals and levels; figures equal to SG2's
     - +17.0 (sign-off)
     - 0
     - +8.9 (sign-off)
     - -
     - 0
     - 49,510
     - 193,624 (die)
     - release 1.3 release run
