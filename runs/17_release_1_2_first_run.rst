First release run of release 1.2
================================

Commit 3f5b4a6 was cloned into an empty folder with an empty ``build/``, beside the locked limits, and
``make signoff ECO_SIGNOFF_RECORD=--record GRADE_SIGNOFF_RECORD=--record`` and then ``make handoff`` ran
there, each in one call, with nothing else on the machine. The call failed in its grade part, so release 1.2
is not signed off by it.

.. code-block:: text

    start 2026-12-21T07:47:20Z commit 3f5b4a65ebd814043d13ef6431193395e6b19515
    make signoff exit 2 after 10740 s at 2026-12-21T10:46:20Z
    make handoff exit 2 after 85 s at 2026-12-21T10:47:45Z

Releases 1.0 and 1.1
--------------------

The first half of the call built release 1.0 and release 1.1's ECO and ran their three whole sign-off runs,
as in the release run of release 1.1 (run record Release run of release 1.1 from a clean checkout):

.. code-block:: text

    SIGNOFF PASS mc_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bevel_mc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bevel_mc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
        PASS  drc          3 of 3 items passed, 1695 s     (mc_pipe, 37 of 182 windows)
        PASS  drc          3 of 3 items passed, 5447 s     (bevel_mc, 404 of 2016 windows)
        PASS  drc          3 of 3 items passed, 5458 s     (bevel_mc_eco, 404 of 2016 windows)

The three runs (P8, T19, E3) read DEFs equal byte for byte to those of P7, T18 and E2, and their figures
equal those runs' (the command now also reports clock arrivals, port skew, wire capacitance and wire length
by layer). ``lock`` passed in all three and ``record`` in P8 and T19. The pair of top runs took from about
08:45 to 10:10.

What failed
-----------

``make signoff`` then runs two makes side by side: the own checks of releases 1.0 and 1.1, and the grade's
layouts. Both check the content stamps of the RTL at once, and the stamp rule wrote every stamp's checksum
to one temporary file, ``STAMP.new``. One make renamed or removed that file while the other still used it:

.. code-block:: text

    mv: cannot stat 'build/stamps/rtl/mc_fill.sv.sum.new': No such file or directory
    make[2]: *** [Makefile:14: build/stamps/rtl/mc_fill.sv.sum] Error 1
    rm: cannot remove 'build/stamps/rtl/mc_fill_buffer.sv.sum.new': No such file or directory
    make[2]: *** Deleting file 'build/stamps/rtl/mc_pred_slice.sv.sum'
    make[2]: Target 'grade-pipe-gds' not remade because of errors.
    make[1]: *** [mk/signoff.mk:125: signoff-grade-layout] Error 2
    make[2]: Target 'signoff-checks' not remade because of errors.

The grade's layouts stopped before synthesis, so both grade runs found no layout
(``SIGNOFF FAIL mc_pipe_1200 (not signed off): 5 passed``, ``SIGNOFF FAIL bevel_mc_1200 (not signed off):
0 passed``) and the grade's own checks and hand-off had nothing to read. The own checks of release 1.0 stopped
on the same errors after the crossing bench and flat timing had passed. The deleted and rewritten stamps were
newer than the files behind them, so the next make, that of release 1.1's checks, copied release 1.1's
sources again and rebuilt release 1.0's top from synthesis to its final stage, under the running checks. The
rebuilt synthesis equals the signed-off one, but the rebuilt final files are those before the hold ECO, which
was not redone (see below); release 1.1's scan shift build then failed. The sign-off runs above had finished
before this and are not touched by it.

The fix
-------

Commit af8cf58 gives each make a temporary file of its own for each stamp (``STAMP.PID.new``) and renames it
over the stamp in one step. ``make check-stamp-race``, a CI step since, runs 20 rounds of 12 makes side by
side on the stamps of the 29 RTL files, half of them without stamps:

.. code-block:: text

    stamp_race: PASS, 240 makes in 20 rounds of 12 on 29 stamps
    stamp_race: the shared temporary file failed, as it must: stamp_race: FAIL, 220 of 240 makes failed,
        0 stamps wrong, 0 temporary files left

The bad input is the old rule (``tests/cases/stamp_rule_shared_temp.mk``).

A weakness that the failure showed
----------------------------------

The final stage of release 1.0's top writes ``pre_eco/final.odb``, but the rule that names that file has
only an order-only prerequisite and no recipe, so within the make call that builds the final stage again,
``eco.done`` and the hold ECO still look up to date. In the failed call the final files were rebuilt without
the hold ECO, and release 1.1's ECO was then made again on them in the same make. A later make sees the newer
copy and redoes the hold ECO. A clean build, as ``make signoff`` from a fresh clone, makes each stage once in
order and is not affected; a partial rebuild of the top's final stage is. The rule is not mended yet.

The grade's part after the fix, in the same clone
-------------------------------------------------

This is not a release run. The clone was moved to commit af8cf58, the grade's folders and sign-off results
were removed, and the rest of ``make signoff``'s recipe was called step by step: the own checks of releases 1.0 and 1.1 beside the grade's layouts, the grade partition's sign-off run
beside the grade top's hold ECO, the grade top's run alone, then the grade's own checks. The two makes side
by side ran without a stamp error. The own checks of releases 1.0 and 1.1 in this step read release 1.0's top
as the failed call had left it, redid its hold ECO, and do not stand for the release.

.. code-block:: text

    resume 2026-12-21T10:54:33Z commit af8cf580e8dae7f5eca5e2115a2b3c48b34d3758

The grade partition's synthesis and final DEF equal those of the development run PG2 byte for byte, and so
does the grade top's DEF before its hold ECO (TG2's ``pre_eco/final.def``). The grade's layouts took about
25 minutes beside the other checks.

Both grade levels then passed their whole sign-off runs, with the configurations of the release and without
``--record``, so that ``record`` compared every figure with the development runs' record:

.. code-block:: text

    release checks and grade layout: status 0 after 2154 s at 2026-12-21T11:30:27Z
    SIGNOFF PASS mc_pipe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
        PASS  drc          3 of 3 items passed, 1400 s  (37 of 182 windows)
        PASS  record       14 of 14 items passed
    grade pipe run and top eco: status 0 after 3671 s at 2026-12-21T11:55:44Z
    SIGNOFF PASS bevel_mc_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
        PASS  drc          3 of 3 items passed, 2919 s  (404 of 2016 windows)
        PASS  levels       1 of 1 items passed
        PASS  record       20 of 20 items passed
    grade top run: status 0 after 6601 s at 2026-12-21T12:44:34Z

Every figure of both reports equals that of PG2 and TG2 (setup +13.3 and +17.5 ps at SS, hold +6.6 and
+10.1 ps at FF, drop 0.25% and 1.01%, 45,265 and 49,227 placed cells, 0 DRC violations), and the grade top's
final DEF after its hold ECO equals TG2's byte for byte. Of the runs' input checksums only the GDS files
differ, and with them the partition's report that the top reads; the partition's GDS differs from PG2's in
1,080 bytes spread over the file, which fits the write times that a GDS holds for each structure, and no
layer was compared here beyond sign-off's own checks.

The grade's own checks then passed in one call (``grade checks: status 0 after 7482 s at
2026-12-21T12:59:15Z``): the floorplan check of both levels against release 1.0's outlines, pins and pin
orders with its four bad inputs failing, the SLVT share (16.55% of the whole design), scan shift through the
partition's 4 and the top's 37 chains, four-state after reset on both synthesized netlists, the crossing bench
(200 seeds; a quiet time of 33 cycles failed 82, as it must), the register port bench (200 seeds, held wait at
most 32 of 38 and 14 of 17 wait states, ERROR wait 8) and its bad input, and flat timing across both levels:

.. code-block:: text

    Flat timing of the grade at 833 ps (derated, worst slack in ps: partition / top / across)
    SS     derated  setup            28.0 / 0          17.5 / 0          62.4 / 0
    FF     derated  hold              6.6 / 0          10.1 / 0          26.4 / 0
    SS     derated  clk   all          97881     32   349.0   443.0   394.9    94.0 112.5 / -138.5
    FLAT TIMING PASS

``make handoff-grade`` then exited 0 after 54 s, and both pin orders matched the committed ones. These figures
equal those of the development build given in the run record The 1200 MHz grade.

Next
----

One ``make signoff`` and ``make handoff`` from a fresh clone at a commit with the fix, started at the start
of a session, are still needed for release 1.2.
