Release run of release 1.3 from a clean checkout
================================================

Commit 9900061 was cloned into an empty folder with an empty ``build/``, beside the locked limits, and
``make signoff ECO_SIGNOFF_RECORD=--record GRADE_SIGNOFF_RECORD=--record R13_SIGNOFF_RECORD=--record`` and
then ``make handoff`` ran there, each in one call, with nothing else on the machine but the reading of its
logs. The call built release 1.0 (partition and top) and its hold ECO, release 1.1's ECO, the 1200 MHz grade's
two levels and hold ECO, and release 1.3's two ECOs, and made the seven whole sign-off runs and the own checks
of the four releases. ``R13_SIGNOFF_RECORD``, ``ECO_SIGNOFF_RECORD`` and ``GRADE_SIGNOFF_RECORD`` wrote the
figures of release 1.3's, release 1.1's and the grade's runs to ``runs/signoff.csv``, and the file came out
unchanged, since every figure equals the one recorded before; the partition's and release 1.0's runs were held
to their record.

.. code-block:: text

    start 2026-12-23T06:57:33Z commit 990006105dd2af694fc20834d1fe4a0bf51c0323
    make signoff exit 2 after 13908 s at 2026-12-23T10:49:21Z
    make handoff exit 0 after 103 s at 2026-12-23T10:51:04Z

The lines are those that the call's wrapper wrote to its time log. The call ended with exit 2 for two causes,
both own checks, and for no other: release 1.3's one-step equivalence job on each top's final netlist, the
listed miss (below), and the scan shift check on release 1.1's top, whose build crashed (below). Every sign-off
run passed.

Steps
-----

A log of the running makes, read every 20 s, and the sign-off folders' file times give the steps of the
call. Used memory, logged every 30 s with ``free``, peaked at 34.1 GB of 47 GB at 07:59, in step 4, while
release 1.1's top run was in its first half hour beside the grade's equivalence jobs and ``make benches-1-3``.

.. code-block:: text

    1  06:57:33-07:01:59  the partition's layout and views, release 1.1's and 1.3's sources, release 1.0's top pins
    2  07:01:59-07:19:20  P12 (06:59:50-07:16:37) beside release 1.0's layouts and release 1.1's ECO, and the
                          grade partition's layout, then PG8 (07:02:33-07:18:56) beside the grade top's layouts
    3  07:19:20-07:53:23  T22 (07:19:05-07:44:49) beside release 1.3's two ECOs and their equivalence jobs
                          (1.1 GHz top) and make tests-1-3
    4  07:53:23-08:35:05  E7 (07:53:08-08:17:12) beside the grade's equivalence jobs of release 1.3,
                          make benches-1-3 and, from 08:28:25, release 1.0's own checks
    5  08:35:05-09:17:28  TG7 (08:35:00-08:54:27) and, from 09:10:08, release 1.1's own checks
    6  09:17:28-09:59:31  S5 (09:17:12-09:37:51) and, from 09:52:30, the grade's own checks
    7  09:59:31-10:42:13  SG3 (09:59:26-10:20:28) and, from 10:34:33, release 1.3's checks on bevel_mc_1_3
    8  10:42:13-10:49:34  release 1.3's checks on bevel_mc_1200_1_3

Each top run took 19 to 26 minutes and each deck check 1,166 to 1,544 s, against 3,533 to 4,091 s in the
attempt at commit 1e40d2d on the same kind of machine; the cause of the difference was not looked into. Each of
steps 4 to 7 then waited about 15 minutes for the own checks, which ``make signoff`` starts 2,100 s into the
step so that flat timing never meets a top run's first half hour.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS mc_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mc_pipe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bevel_mc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bevel_mc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bevel_mc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bevel_mc_1_3: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bevel_mc_1200_1_3: 30 passed; not applicable: antenna, rebuilt, faults, record
        PASS  drc   3 of 3 items passed,  916 s   (mc_pipe, 37 of 182 windows)
        PASS  drc   3 of 3 items passed,  894 s   (mc_pipe_1200, 37 of 182 windows)
        PASS  drc   3 of 3 items passed, 1544 s   (bevel_mc, 404 of 2016 windows)
        PASS  drc   3 of 3 items passed, 1443 s   (bevel_mc_eco, 404 of 2016 windows)
        PASS  drc   3 of 3 items passed, 1166 s   (bevel_mc_1200, 404 of 2016 windows)
        PASS  drc   3 of 3 items passed, 1239 s   (bevel_mc_1_3, 404 of 2016 windows)
        PASS  drc   3 of 3 items passed, 1262 s   (bevel_mc_1200_1_3, 404 of 2016 windows)

The runs are P12 (partition), PG8 (grade partition), T22 (release 1.0's top), E7 (release 1.1's top), TG7
(the grade's top), S5 (release 1.3's top at 1.1 GHz) and SG3 (release 1.3's grade top). ``lock`` passed in
all seven, ``levels`` in the five top runs, and ``frozen`` and ``goals`` in E7, S5 and SG3. ``record``
compared every figure of P12 and T22 with the record and passed; the other five wrote theirs.

Sign-off figures
----------------

Every figure of P12, PG8, T22, E7 and TG7 equals that of release 1.2's release run (P9, PG5, T20, E4, TG5),
and every figure of S5 and SG3 that of S3 and SG2 (run record Sign-off of release 1.3 from a clean checkout).
Figures on paths through the SRAM macros and the power and drop figures rest on the macro's typical-only model
and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Drop
     - Cells, synthesized / placed
     - Power (estimate)
   * - P12 ``mc_pipe``
     - +36.0 ps
     - +4.8 ps
     - 0.19%
     - 40,009 / 45,717
     - 44.0 mW
   * - PG8 ``mc_pipe_1200``
     - +13.3 ps at 833 ps
     - +6.6 ps
     - 0.25%
     - 39,770 / 45,265
     - 46.6 mW
   * - T22 ``bevel_mc``
     - +36.6 ps
     - +10.1 ps
     - 0.89%
     - 30,757 / 47,537
     - 374.4 mW
   * - E7 ``bevel_mc_eco``
     - +36.6 ps
     - +10.1 ps
     - 0.89%
     - 31,114 / 47,633
     - 374.4 mW
   * - TG7 ``bevel_mc_1200``
     - +17.5 ps at 833 ps
     - +10.1 ps
     - 1.01%
     - 31,327 / 49,227
     - 397.6 mW
   * - S5 ``bevel_mc_1_3``
     - +36.6 ps
     - +9.1 ps
     - 0.89%
     - 30,982 / 47,939
     - 374.4 mW
   * - SG3 ``bevel_mc_1200_1_3``
     - +17.0 ps at 833 ps
     - +8.9 ps
     - 1.01%
     - 31,096 / 49,510
     - 397.6 mW

The ECOs' figures, before (the layout each starts from, signed off in the same call) and after, from
``frozen`` and ``goals``:

.. code-block:: text

    bevel_mc_eco       start: T22's layout      270 cells added (at most 290), 174 removed (at most 185),
                                                710 nets rerouted (at most 760); frozen passed
    bevel_mc_1_3       start: E7's layout       540 cells added (at most 580), 234 removed (at most 250),
                                                1,246 nets rerouted (at most 1,335); frozen passed
    bevel_mc_1200_1_3  start: TG7's layout      473 cells added (at most 505), 190 removed (at most 205),
                                                1,376 nets rerouted (at most 1,475); frozen passed
    setup at SS        bevel_mc_1_3 +36.6 ps (E7 +36.6)    bevel_mc_1200_1_3 +17.0 ps (TG7 +17.5)
    hold at FF         bevel_mc_1_3  +9.1 ps (E7 +10.1)    bevel_mc_1200_1_3  +8.9 ps (TG7 +10.1)
    drop               bevel_mc_1_3  0.89%   (E7 0.89%)    bevel_mc_1200_1_3  1.01%   (TG7 1.01%)
    cells placed       bevel_mc_1_3 47,939   (E7 47,633)   bevel_mc_1200_1_3 49,510   (TG7 49,227)

Own checks
----------

Release 1.3's checks on both new tops, from the call's log:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``bevel_mc_1_3`` (S5's layout)
     - ``bevel_mc_1200_1_3`` (SG3's layout)
   * - scan shift through every chain
     - PASS, 37 chains
     - PASS, 37 chains
   * - four-state after reset (synthesized netlist)
     - PASS
     - PASS
   * - SLVT share
     - PASS
     - PASS
   * - floorplan (final DEF)
     - PASS
     - PASS
   * - flat timing across both levels
     - FLAT TIMING PASS
     - FLAT TIMING PASS
   * - equivalence of the final netlist with the patched RTL, one step
     - INCONCLUSIVE (exit 2) after 1,749 s, a miss
     - INCONCLUSIVE (exit 2) after 1,683 s, a miss
   * - the same in two steps, through the patched synthesis, and its bad input
     - EQUIVALENT in both steps; the planted NOR found (exit 1)
     - EQUIVALENT in both steps; the planted NOR found (exit 1)
   * - crossing and port benches with their bad inputs (``make benches-1-3``)
     - PASS at 909 ps
     - PASS at 833 ps
   * - the new tests (``make tests-1-3``)
     - PASS: each new test ends in BENCH PASS on release 1.3's sources and in BENCH FAIL with its expected
       messages on release 1.1's; the error flag assertion fails seed 1 of the crossing and the port bench on
       release 1.1
     -

.. code-block:: text

    Flat timing (derated, worst slack in ps: partition / top / across)
    release 1.0        SS setup 38.6 / 36.6 / 136.1   FF hold 4.8 / 10.1 / 30.6   spread at SS 98.0 ps (58.9 plain)
    release 1.1        SS setup 38.6 / 36.6 / 136.1   FF hold 4.8 / 10.1 / 30.4   spread at SS 98.0 ps (58.9 plain)
    grade (1.2)        SS setup 28.0 / 17.5 / 62.4    FF hold 6.6 / 10.1 / 26.4   spread at SS 94.0 ps (54.6 plain)
    release 1.3        SS setup 38.6 / 36.6 / 136.0   FF hold 4.8 / 9.1 / 30.6    spread at SS 98.1 ps (59.0 plain)
    release 1.3 grade  SS setup 28.0 / 17.0 / 62.0    FF hold 6.6 / 8.9 / 26.3    spread at SS 94.2 ps (54.7 plain)
    FLAT TIMING PASS (all five)

    port, release 1.3:       nominal clocks, 35 seeds: largest held wait 36 wait states (bound 41), ERROR wait 8
                             slowest clocks, 53 seeds: largest held wait 14 wait states (bound 18), ERROR wait 8
    port, release 1.3 grade: nominal clocks, 93 seeds: largest held wait 32 wait states (bound 38), ERROR wait 8
                             slowest clocks, 107 seeds: largest held wait 14 wait states (bound 17), ERROR wait 8
    handshake: a quiet time of 30 cycles failed 37 of 200 seeds (release 1.3), of 33 cycles 82 of 200 (grade),
               as it must; the grade's port bench fault failed seed 1 with 'executed twice', as it must

The one-step equivalence job on each final netlist ended as in every earlier call: the search for a relation
between the registers used up its share of the budget, with no difference shown, while the two-step proof
through the patched synthesis ended EQUIVALENT in seconds on both tops. It stays in the checks as the listed
miss.

The own checks of releases 1.0, 1.1 and 1.2 ran in the same call. All passed but one: release 1.1's scan shift
check on the top failed, because its simulator build failed (``scan_shift: FAIL, build exited with 2``). Its
log shows the C++ compiler ending with a bus error (``internal compiler error: Bus error signal terminated
program cc1plus``) and then refusing the block's precompiled header as invalid. The hierarchical build entered
the partition's build folder from two makes at once (``make -f Vmc_pipe.mk -C Vmc_pipe`` twice, the second
before the first had left), so one rewrote the precompiled header that the other was reading. Release 1.1's
other checks passed: four-state, the SLVT share, the floorplan targets, flat timing, the equivalence of its final
netlist with the patched RTL, the crossing bench with its expected failure and the register port bench.
Release 1.0's and the grade's scan shift checks passed in the same call (4 and 37 chains each).

The check was then run again by hand in the same clone after the call (``make
CHECKS_BUILD=build/checks_eco SCAN_SHIFT_TOP_NETLIST=build/bevel_mc_eco/final.v
SCAN_SHIFT_TOP_CHAINS=build/bevel_mc_eco/scan_chains.txt scan-shift-top``, the settings of release 1.1's
checks). It failed again from the same race, in another way: the two makes again built the partition's folder
at once, and the link then missed the partition's symbols in an archive left unfinished. Commit a375f29 runs
the hierarchical build one build job at a time. With that script copied into the clone, the same command
passed (37 chains of 101 to 2,813 flops, after a build of 158 s, one entry into the partition's folder), and so
did release 1.0's check in a folder of its own (37 chains, chain 36 with 90 flops). These two runs are not part
of the release run; the release run's scan shift check of release 1.1 failed, and ``make signoff`` at commit
a375f29 has not been run.

Hand-off
--------

``make handoff`` exited 0 after 103 s and wrote the views of every release: the partition, release 1.0's,
1.1's and 1.3's tops at 1.1 GHz, and the grade's partition and its tops of releases 1.2 and 1.3. Each level's
committed pin order equals the one written from its signed-off layout. The timing views of each top were
written one corner a session, and the first clock-to-output arc of ``bevel_mc_1_3``'s views reads 317.7 ps at
SS and 172.7 ps at FF (the grade's 345.6 and 190.6 ps), so the fast view does not carry the slow corner's
delays.
