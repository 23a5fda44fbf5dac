Release run of release 1.3, attempted: the call at 1e40d2d and its remaining steps at a78fc38
===========================================================================================

Commit 1e40d2d, whose ``make signoff`` runs the seven sign-off runs one at a time instead of in pairs, was
cloned into an empty folder with an empty ``build/``, beside the locked limits, and
``make signoff ECO_SIGNOFF_RECORD=--record GRADE_SIGNOFF_RECORD=--record R13_SIGNOFF_RECORD=--record`` was
started there, to be followed by ``make handoff``. The kernel's out-of-memory killer ended release 1.1's top
run in the call's fourth step, and the call was stopped by hand in its fifth. It is not release 1.3's release
run. Commit a78fc38 then changed the order of the steps, and the remaining steps were made by hand in the
same clone, with that commit's make rules and the same record settings, each as one ``make -k -j N`` of the
targets that ``make signoff`` gives that step. ``make handoff`` was not run.

.. code-block:: text

    start 2026-12-23T01:00:59Z commit 1e40d2de9b5e8866b0c188cf6a4d5d84ef840389
    2026-12-23T03:09:35Z make signoff stopped by hand after the OOM kill of bevel_mc_eco's run at 02:54
        and step 5 starting flat timing beside the grade top's run
    (the clone pulled to a78fc38, then)
    start 2026-12-23T03:10:22Z make -k -j 3 signoff-eco-run signoff-1-3-layout later-signoff-checks-1-0
    exit 0 after 3548 s at 2026-12-23T04:09:30Z
    start 2026-12-23T04:09:30Z make -k -j 3 signoff-grade-top-run signoff-1-3-equivalence later-signoff-checks-1-1
    exit 2 after 3865 s at 2026-12-23T05:13:55Z
    start 2026-12-23T05:13:55Z make -k -j 4 signoff-1-3-run signoff-grade-1-3-equivalence tests-1-3 later-signoff-checks-1-2
    exit 2 after 4101 s at 2026-12-23T06:22:16Z
    start 2026-12-23T06:22:16Z make -k -j 3 signoff-grade-1-3-run benches-1-3 later-signoff-checks-1-3-top

The lines are those that the call's wrapper and the by-hand steps wrote to their time log. The machine's
used memory was logged every 30 s (``free``) and, from 02:18, the six largest processes with it.

What happened
-------------

The call's steps, with their times from the log:

1. the partition's layout and views, release 1.1's and release 1.3's patched sources (01:01 to about 01:03);
2. the partition's run P11 beside the top's layout, its hold ECO and release 1.1's ECO, and the grade
   partition's layout (P11 passed at 01:35:38);
3. release 1.0's top run T21 (``-j 12``) beside the grade partition's run PG7 (``-j 6``) and the grade top's
   layout with its hold ECO, 01:35:51 to 02:42:51. PG7 passed at 02:17:39 and T21 at 02:42:51. Used memory
   peaked at 42.6 GB of 47 at 02:01:32;
4. release 1.1's top run E5 beside release 1.3's two ECO layouts and release 1.0's own checks, from 02:43.
   At 02:54:15 the machine held E5's own process (9.2 GB) and two of its proofs (5.2 and 5.6 GB), and
   release 1.0's flat timing, whose three corners held 6.2 GB each. Used
   memory reached 47.3 GB at 02:54:05, and the kernel ended E5's own process (9.5 GB resident). The step's
   other targets went on: both ECO layouts were made, and release 1.0's own checks all passed;
5. the grade top's run beside release 1.1's own checks (whose flat timing read E5's unfinished files) and
   release 1.3's equivalence jobs, from 03:03. The whole call was stopped at 03:09, before any of this
   step's results, because the step again started flat timing beside a top run's first minutes.

A top run at ``-j 12`` holds up to about 28 GB in its first half hour (its own process, its proofs and its
other sessions), and about 12 GB in its deck check after that (its own process of 6.8 GB and twelve deck
windows of 0.4 GB). Flat timing holds about 20 GB. Commit a78fc38 starts the own checks that hold flat timing
2,100 s into their step, when the top run beside them is in its deck check, and moves the grade partition's
run from beside release 1.0's top run to after the grade partition's layout, beside the partition's run.

The remaining steps then ran by hand as the time log shows. Used memory peaked at 33.9 GB in the first step
made by hand (at 04:02, release 1.0's flat timing beside E6's deck check), at 32.4 GB in the second and at
33.8 GB in the third. The second and third ended with exit 2 only because of release 1.3's one-step
equivalence jobs, the listed miss (below). The fourth, the grade's top run of release 1.3 with
``make benches-1-3`` and release 1.3's own checks beside it, had started when this record was written and is
not part of it; nor are the last step and ``make handoff``.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS mc_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mc_pipe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bevel_mc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    (bevel_mc_eco, E5: ended by the kernel, no verdict)
    SIGNOFF PASS bevel_mc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bevel_mc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bevel_mc_1_3: 30 passed; not applicable: antenna, rebuilt, faults, record

The runs are P11 (partition), PG7 (grade partition), T21 (release 1.0's top), E5 and E6 (release 1.1's
top), TG6 (the grade's top) and S4 (release 1.3's top at 1.1 GHz).
``lock`` passed in every run. ``record`` compared every figure of P11 and T21 with the record and passed;
PG7, E6 and TG6 wrote theirs, and the clone's ``runs/signoff.csv`` came out unchanged, since every figure
equals the one recorded before.

Sign-off figures
----------------

Every figure of P11, PG7, T21, E6 and TG6 equals that of release 1.2's release run (P9, PG5, T20, E4, TG5),
and every figure of S4 that of S3 (run record Sign-off of release 1.3 from a clean checkout): setup +36.6 ps
at SS, hold +9.1 ps at FF, drop 0.89%, 47,939 placed cells, 540 cells added, 234 removed and 1,246 nets
rerouted, ``frozen`` passed. For the others:
setup +36.0, +13.3 (at 833 ps), +36.6, +36.6 and +17.5 ps at SS; hold +4.8, +6.6, +10.1, +10.1 and +10.1 ps
at FF; drop 0.19%, 0.25%, 0.89%, 0.89% and 1.01%; placed cells 45,717, 45,265, 47,537, 47,633 and 49,227; E6
with 270 cells added, 174 removed and 710 nets rerouted, ``frozen`` passed. Release 1.3's two ECOs on this
clone's release 1.1 and grade tops repeated their layouts: 540 cells added and 234 removed on release 1.1's
top, 473 and 190 on the grade's, each with 0 routing violations, and both ECO pictures drawn from them
(``make r13-image`` and ``make grade-1-3-r13-image``) equal ``doc/images/bevel_mc_1_3_eco.png`` and
``doc/images/bevel_mc_1200_1_3_eco.png`` byte for byte. Figures on paths through the SRAM macros and the
power and drop figures rest on the macro's typical-only model and are estimates.

Deck check times, which set the length of each step:

.. code-block:: text

    drc  1712 s  mc_pipe (P11, -j 6)         drc  2413 s  mc_pipe_1200 (PG7, -j 6)
    drc  4017 s  bevel_mc (T21, -j 12)       drc  3533 s  bevel_mc_eco (E6, -j 12)
    drc  3852 s  bevel_mc_1200 (TG6, -j 12)    drc  4091 s  bevel_mc_1_3 (S4, -j 12)

Own checks
----------

Release 1.0's own checks passed twice, in the call's fourth step and again in the first step made by hand:
scan shift through the partition's 4 chains and the top's 37, four-state after reset, the SLVT share, the
floorplan targets with their bad inputs, the crossing bench with its expected failure (a quiet time of 30
cycles failed 37 of 200 seeds, as it must) and flat timing. Release 1.1's passed in the second step made by
hand: the same checks on its top, the equivalence of its final netlist with the patched RTL (EQUIVALENT),
the crossing bench on release 1.1 and the register port bench.

.. code-block:: text

    Flat timing (derated, worst slack in ps: partition / top / across)
    release 1.0  SS setup 38.6 / 36.6 / 136.1   FF hold 4.8 / 10.1 / 30.6   spread at SS 98.0 ps (58.9 plain)
    release 1.1  SS setup 38.6 / 36.6 / 136.1   FF hold 4.8 / 10.1 / 30.4   spread at SS 98.0 ps (58.9 plain)
    FLAT TIMING PASS (both)

    port: nominal clocks, 35 seeds: largest held wait 36 wait states (bound 42), ERROR wait 8 to 8
    port: slowest clocks, 53 seeds: largest held wait 14 wait states (bound 18), ERROR wait 8 to 8
    port: PASS on release 1.1

Release 1.3's equivalence jobs on its 1.1 GHz top, in the second step made by hand:

.. code-block:: text

    r13-equivalence-final   INCONCLUSIVE (exit 2): the search for a relation used up its share at 1835 s
    r13-equivalence-synth   EQUIVALENT (exit 0)
    r13-steps-equivalence   EQUIVALENT (exit 0), final netlist against the patched synthesis
    r13-steps-equivalence-fault   NOT-EQUIVALENT (exit 1): the NOR in place of a NAND was found, as it must

The one-step job is the listed miss of release 1.3, as in the call at cb79b4d. ``make tests-1-3`` passed
in the third step made by hand: each new test ended in BENCH PASS on release 1.3's sources and in BENCH FAIL
with its expected messages on release 1.1's, and the new error flag assertion failed seed 1 of both the
crossing and the port bench on release 1.1, as it must.

The grade's own checks (release 1.2) passed in the third step made by hand: scan shift (4 and 37 chains),
four-state, the SLVT share, the floorplan targets, the crossing bench at 833 ps with its expected failure (a
quiet time of 33 cycles failed 82 of 200 seeds), the port bench, and flat timing:

.. code-block:: text

    grade  SS setup 28.0 / 17.5 / 62.4   FF hold 6.6 / 10.1 / 26.4   spread at SS 94.0 ps (54.6 plain)
    FLAT TIMING PASS
    port: nominal clocks, 93 seeds: largest held wait 32 wait states (bound 38), ERROR wait 8 to 8
    port: slowest clocks, 107 seeds: largest held wait 14 wait states (bound 17), ERROR wait 8 to 8

The grade's equivalence jobs of release 1.3 in the same step: the one-step job INCONCLUSIVE (exit 2) when the
search for a relation used up its share at 1853 s, the patched synthesis and the final netlist against it
EQUIVALENT, and the planted NOR found (exit 1).

Not run in this record: release 1.3's own checks that read its tops' runs (scan shift, four-state, SLVT,
floorplan and flat timing on both new tops), ``make benches-1-3``, the grade's top run of release 1.3 and
``make handoff``.

Length of the call
------------------

The steps made by hand at a78fc38 took 3,548, 3,865 and 4,101 s, each set by its top run at ``-j 12``. With
the call's own first three steps (about 100 minutes at 1e40d2d, where the grade partition's run still went
beside release 1.0's top run), two more steps of about 65 and 20 minutes and ``make handoff``, one
``make signoff`` at a78fc38 takes about six and a half hours on this machine. Its record can therefore land
only after a session's sixth hour, even when the call starts at the session's start.

Result
------

Not a release run. Every sign-off run that ended passed (P11, PG7, T21, E6, TG6, S4), release 1.0's, 1.1's
and the grade's own checks passed, release 1.3's equivalence in two steps and its new tests passed, and the
one-step equivalence stayed INCONCLUSIVE on both new tops, as listed.
