Runs
====

Each row is one run of a level at 909 ps. Slack is at SS for setup and at FF for hold, with 5% OCV, 10%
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
