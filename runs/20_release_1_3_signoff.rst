Sign-off of release 1.3 from a clean checkout
==============================================

Commit cb79b4d was cloned into an empty folder with an empty ``build/``, beside the locked limits, and
``make signoff-1-3 R13_SIGNOFF_RECORD=--record`` ran there. The target builds only what release 1.3's runs
read: both partitions' layouts and their whole sign-off runs (the tops' ``levels`` checks and flat timing
read them), release 1.1's ECO'd top, the grade's hold-ECO'd top, the two ECOs of release 1.3, both new tops'
runs side by side and release 1.3's own checks. It is not release 1.3's release run, one
``make signoff`` that signs off releases 1.0, 1.1 and 1.2 again before release 1.3: that call takes about
seven hours on this machine (release 1.2's part alone took 16,198 s, and release 1.3 adds a pair of top runs of
about 100 minutes and its own checks), more than fits before a session's work must land.

.. code-block:: text

    start 2026-12-22T18:21:33Z commit cb79b4da28ccff3214934ec2b8a0f0db1d643250
    2026-12-22T20:13:28Z make signoff-1-3 stopped by hand (its make processes killed) after the kernel's
        OOM killer ended the run of bevel_mc_1_3 at 19:42; the run of bevel_mc_1200_1_3 goes on
    start 2026-12-22T20:13:28Z signoff run signoff/bevel_mc_1_3.toml -j 7 --record (again, alone)
    start 2026-12-22T21:24:25Z make -k -j 3 signoff-grade-1-3-checks; make benches-1-3; make tests-1-3
    grade checks exit 2, benches-1-3 exit 0, tests-1-3 exit 0, after 3041 s at 2026-12-22T22:15:06Z
    signoff run bevel_mc_1_3 exit 0 after 6042 s at 2026-12-22T21:54:10Z
    start 2026-12-22T22:09:58Z make -k -j 3 signoff-1-3-checks
    start 2026-12-22T22:22:08Z make grade-1-3-r13-equivalence-final (again, beside release 1.3's own equivalence)
    signoff-1-3-checks exit 2 after 1718 s at 2026-12-22T22:38:36Z
    r13-equivalence-synth exit 0 after 15 s at 2026-12-22T22:49:15Z
    grade-1-3-r13-equivalence-synth exit 0 after 16 s at 2026-12-22T22:49:53Z
    grade-1-3-r13-equivalence-final exit 2 after 1684 s at 2026-12-22T22:50:12Z
    make handoff exit 0 after 224 s at 2026-12-22T22:55:29Z

The lines are those that the call's wrapper and the commands started after it wrote to its time log.

What happened
-------------

Both partitions' layouts, release 1.1's ECO and the grade's top with its hold ECO were done about 15 minutes
in. The partition's run P10 passed at 19:10 and the grade partition's run PG6 by 19:35, with the ECOs
of release 1.3 made beside it. Each ECO repeated its development layout: release 1.3's on release 1.1's top
added 540 cells and removed 234 (layout R11: 540 and 234), the grade's added 473 and removed 190 (RG6: 473 and
190), both with no routing violation.

The two top runs then started together, each with ``-j 7``. Six minutes in, both were in the same stages at
once (each run's own process held about 10 GB, beside routing checks and equivalence proofs of up to 6 GB
each), the machine's used memory reached 46.9 GB of 47 GB (19:41:49 in a log of ``free`` every 30 s), and the
kernel's OOM killer ended the run of ``bevel_mc_1_3`` (S2), whose own process held 9.7 GB. The grade's run
(SG2) went on. Its make processes were then stopped, leaving SG2 running, and the run of ``bevel_mc_1_3``
was started again alone with the command of the make rule (S3). Beside SG2's deck check, S3 held the
machine at most at 40 GB. Once SG2 had ended, the grade's own checks, ``make benches-1-3`` and
``make tests-1-3`` ran beside S3, and after S3 ``make signoff-1-3-checks``. Commit 8c77b84 starts the
grade's run of release 1.3 30 minutes after the other in ``make signoff`` and ``make signoff-1-3``.

The release 1.0 and 1.1 top runs started together in release 1.2's release run and did not meet this; their
pair in ``make signoff`` is unchanged, and the same risk is listed in the README.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS mc_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mc_pipe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bevel_mc_1200_1_3: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bevel_mc_1_3: 30 passed; not applicable: antenna, rebuilt, faults, record
        PASS  drc          3 of 3 items passed, 1729 s   (mc_pipe, 37 of 182 windows)
        PASS  drc          3 of 3 items passed, 1629 s   (mc_pipe_1200, 37 of 182 windows)
        PASS  drc          3 of 3 items passed, 6308 s   (bevel_mc_1200_1_3, 404 of 2016 windows)
        PASS  drc          3 of 3 items passed, 6025 s   (bevel_mc_1_3, 404 of 2016 windows)
        PASS  levels       1 of 1 items passed           (bevel_mc_1200_1_3, bevel_mc_1_3)

The runs are P10 (partition), PG6 (grade partition), SG2 (the grade's top of release 1.3) and S3 (release
1.3's top at 1.1 GHz); S2 was ended by the kernel and gave no verdict. ``lock`` passed in all four, and
``record`` compared every figure of P10 and PG6 with the record and passed. In SG2 and S3 ``--record`` wrote
their figures to ``runs/signoff.csv``; the committed file is the one that the two runs wrote, and its other
rows are unchanged.

Sign-off figures
----------------

Figures on paths through the SRAM macros and the power and drop figures rest on the macro's typical-only
model and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (worst path)
     - Hold at FF (worst path)
     - Drop, VDD / VSS
     - Cells, synthesized / placed
     - Power, of it macros (estimate)
   * - P10 ``mc_pipe``
     - +36.0 ps
     - +4.8 ps
     - 0.19%
     - 40,009 / 45,717
     - 44.0 mW
   * - PG6 ``mc_pipe_1200``
     - +13.3 ps at 833 ps
     - +6.6 ps
     - 0.25%
     - 39,770 / 45,265
     - 46.6 mW
   * - S3 ``bevel_mc_1_3``
     - +36.6 ps, ``u_regfile.hit_count[1][0]`` to ``u_regfile.hit_count[1][31]``
     - +9.1 ps, ``u_handshake.response_q[24]`` to ``u_handshake.access[32]`` (scan input)
     - 0.85% (5.98 mV at ``u_pipe4``) / 0.89% (6.24 mV at ``u_pipe3``)
     - 30,982 / 47,939
     - 374.4 mW, 351.9 mW
   * - SG2 ``bevel_mc_1200_1_3``
     - +17.0 ps at 833 ps, ``cmd_valid[5]`` to ``g_stream[5].u_cmd_slice.u_fifo.entry[0][22]``
     - +8.9 ps, ``u_handshake.response_q[22]`` to ``u_regfile.chroma_offset[25]`` (scan input)
     - 1.01% (7.08 mV at a buffer near the spine) / 0.94% (6.61 mV at ``u_pipe3``)
     - 31,096 / 49,510
     - 397.6 mW, 372.8 mW

The figures of P10 and PG6 equal those of release 1.2's release run (P9, PG5), and those of S3 and SG2
those read off the development runs S1 and SG1.

ECO figures, before (the start layout) and after, from ``frozen`` and ``goals``:

.. code-block:: text

    bevel_mc_1_3       start: release 1.1's top (E4's layout)    after: 540 cells added (at most 580),
                       234 removed (at most 250), 0 resized or moved, 1,246 nets rerouted (at most 1,335);
                       frozen: 0 changes of ports, pins, pin order, outline, clock tree or placement of kept cells
    bevel_mc_1200_1_3  start: the grade's top (TG5's layout)     after: 473 cells added (at most 505),
                       190 removed (at most 205), 0 resized or moved, 1,376 nets rerouted (at most 1,475);
                       frozen: the same, 0 changes
    setup at SS        bevel_mc_1_3 +36.6 ps (E4 +36.6)    bevel_mc_1200_1_3 +17.0 ps (TG5 +17.5)
    hold at FF         bevel_mc_1_3  +9.1 ps (E4 +10.1)    bevel_mc_1200_1_3  +8.9 ps (TG5 +10.1)
    drop               bevel_mc_1_3  0.89%   (E4 0.89%)    bevel_mc_1200_1_3  1.01%   (TG5 1.01%)
    cells placed       bevel_mc_1_3 47,939   (E4 47,633)   bevel_mc_1200_1_3 49,510   (TG5 49,227)

Excerpts of S3's and SG2's reports:

.. code-block:: text

    S3   setup/func/SS         0.036632 ns (at least 0), u_regfile.hit_count[1][0]$_SDFFE_PP0P_/QN to u_regfile.hit_count[1][31]$_SDFFE_PP0P_/D
    S3   hold/func/FF          0.009145 ns (at least 0), u_handshake.response_q[24]$_DFFE_PP_/QN to u_handshake.access[32]$_DFFE_PP_/SI
    S3   output_setup/func/SS  0.068802 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/QN to pred_last[0]
    S3   drop/VSS              0.89114 % (at most 2), 6.24 mV at u_pipe3 (545.4, 212.831)
    S3   goals nets_rerouted   1246 (at most 1335)
    SG2  setup/func/SS         0.017034 ns (at least 0), cmd_valid[5] to g_stream[5].u_cmd_slice.u_fifo.entry[0][22]$_DFFE_PP_/D
    SG2  hold/func/FF          0.008887 ns (at least 0), u_handshake.response_q[22]$_DFFE_PP_/QN to u_regfile.chroma_offset[25]$_SDFFE_PP0P_/SI
    SG2  drop/VDD              1.0113 % (at most 2), 7.08 mV at rebuffer373 (324.891, 225.99)
    SG2  goals nets_rerouted   1376 (at most 1475)
    SG2  levels mc_pipe        build/signoff/mc_pipe_1200/report.json says PASS

Own checks
----------

The checks of ``make signoff-1-3-all-checks`` ran by hand in the same clone, with the same make targets, as
the time log above shows: ``make -k -j 3 signoff-grade-1-3-checks`` beside S3, then ``make benches-1-3`` and
``make tests-1-3``, and ``make -k -j 3 signoff-1-3-checks`` after S3.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``bevel_mc_1_3`` (S3's layout)
     - ``bevel_mc_1200_1_3`` (SG2's layout)
   * - scan shift through every chain
     - PASS, 37 chains of 102 to 2,813 flops (chain 36 with the new flop)
     - PASS, 37 chains of 102 to 2,813 flops
   * - four-state after reset (synthesized netlist)
     - PASS
     - PASS
   * - SLVT share
     - PASS: top's own cells 29.22%, whole design 11.62%, partition 9.31%
     - PASS: top's own cells 28.59%, whole design 16.55%, partition 14.91%
   * - floorplan (final DEF)
     - PASS
     - PASS, with release 1.0's die, pins, blocks and pin order
   * - flat timing across both levels
     - FLAT TIMING PASS
     - FLAT TIMING PASS
   * - equivalence of the final netlist with the patched RTL
     - INCONCLUSIVE (exit 2), a miss: no answer in the budget of 2,400 s
     - INCONCLUSIVE (exit 2) twice, a miss
   * - the same in two steps, through the patched synthesis, and its bad input (added after the call)
     - EQUIVALENT in both steps; the planted NOR found (exit 1)
     - EQUIVALENT in both steps; the planted NOR found (exit 1)
   * - crossing and port benches with their bad inputs
     - PASS (below)
     - PASS (below)

.. code-block:: text

    Flat timing (derated, worst slack in ps: partition / top / across)
    release 1.3        SS setup 38.6 / 36.6 / 136.0   FF hold 4.8 / 9.1 / 30.6
                       clk insertion at SS 344.0 to 442.1 ps, spread 98.1 ps (59.0 plain); TT 78.1, FF 72.0
    release 1.3 grade  SS setup 28.0 / 17.0 / 62.0    FF hold 6.6 / 8.9 / 26.3
                       clk insertion at SS 349.9 to 444.1 ps, spread 94.2 ps (54.7 plain); TT 75.8, FF 69.9
    FLAT TIMING PASS (both)

The own equivalence of each final netlist with the patched RTL did not pass. Each attempt ended INCONCLUSIVE
(exit 2) when the search for a relation between the registers used up its share of the 2,400 s budget, with
no difference shown: ``bevel_mc_1_3`` after 1,667 s, ``bevel_mc_1200_1_3`` after 1,681 s beside S3 and again
after 1,676 s on a quieter machine. Each log reports that no run was found in which the designs part, points
at the logic in front of ``ahb_hreadyout`` as the suspect, lists the candidate's clock gates as registers
without partner, and the grade's log says that 260 registers of the reference stayed unknown. Excerpts of the logs are in
``tools/logs/release_1_3_equivalence.txt``.

As a diagnosis, not a stand-in, the same job on each patched synthesis (``make r13-equivalence-synth`` and
``make grade-1-3-r13-equivalence-synth``) ended EQUIVALENT in 15 and 16 s, and sign-off's ``equiv`` check in
S3 and SG2 proved each final netlist equal to its patched synthesis (644 of 644 outputs, 7,961 of 7,961
registers' next states, clocks and resets, 1,824 of 1,824 macro inputs, with ``scan_en`` at 0). The final
netlists differ from the synthesis in what the ECO kept: the 26 registers whose names the patched synthesis
changed carry their released names (``flow/bevel_mc_1_3/cones.py``), and release 1.1's top keeps release
1.0's 73 clock gates where the patched synthesis has 91. The job's hints are the stages of the patched
synthesis, so they do not name those registers as the final netlist does; that is the likely reason the search
finds no relation, and it is not shown. The one-step check stays in release 1.3's checks, failed.

Commits fe978ed and bf04ee3 add the two-step check to both tops' own checks: ``make r13-steps-equivalence``
proves the patched synthesis equal to the patched RTL and then the final netlist equal to the patched
synthesis, with no hints, and ``make r13-steps-equivalence-fault`` puts a NOR in place of the final
netlist's first NAND and passes only when the second step finds the difference (exit 1). They were run in
the same clone after pulling commit bf04ee3, on this call's netlists (no layout was made again), and all four
targets exited 0 in 52 s:

.. code-block:: text

    r13-steps-equivalence                  exit 0   (synthesis against RTL, and final against synthesis: both equivalent)
    r13-steps-equivalence-fault            exit 0   (the planted fault found, exit 1 of the checker)
    grade-1-3-r13-steps-equivalence        exit 0
    grade-1-3-r13-steps-equivalence-fault  exit 0

Tests and benches
-----------------

``make tests-1-3`` and ``make benches-1-3`` passed in the same clone:

.. code-block:: text

    tests: fabric_1_3.log ended in BENCH PASS
    tests: disable_1_3.log ended in BENCH PASS
    tests: fabric_1_1.log ended in BENCH FAIL with each expected message
    tests: disable_1_1.log ended in BENCH FAIL with each expected message
    tests: the crossing bench failed seed 1 on release 1.1 with the error flag assertion, as it must
    tests: the port bench failed seed 1 on release 1.1 with the error flag assertion, as it must
    tests: PASS, each new test fails on release 1.1 and passes on release 1.3
    handshake: PASS on release 1.3
    handshake: a quiet time of 30 cycles in release 1.3 failed 37 of 200 seeds, as it must
    port: nominal clocks, 35 seeds: largest held wait 36 wait states (bound 41), ERROR wait 8 to 8
    port: slowest clocks, 53 seeds: largest held wait 14 wait states (bound 18), ERROR wait 8 to 8
    port: random clocks, 9 seeds: largest held wait 34 wait states (bound 39), ERROR wait 8 to 8
    port: PASS on release 1.3
    handshake: PASS on release 1.3 of the grade at 833 ps with hclk at 2500 or 13635 ps
    handshake: a quiet time of 33 cycles in release 1.3 of the grade ... failed 82 of 200 seeds, as it must
    port: nominal clocks, 93 seeds: largest held wait 32 wait states (bound 38), ERROR wait 8 to 8
    port: slowest clocks, 107 seeds: largest held wait 14 wait states (bound 17), ERROR wait 8 to 8
    port: PASS on release 1.3 of the grade at 833 ps with hclk at 2500 or 13635 ps
    port: the planted fault failed on release 1.3 of the grade at 833 ps with hclk at 2500 or 13635 ps, as it must

Hand-off
--------

``make handoff`` ran in the same clone after the checks and exited 0 after 224 s. It wrote the views of
releases 1.0, 1.1, 1.2 and of both tops of release 1.3, and every pin order matched the committed one
(``doc/pin_order/bevel_mc.pin_order`` for each top, ``doc/pin_order/mc_pipe.pin_order`` for both
partitions). Release 1.0's top and the grade's top were handed off from layouts that this call made but did
not sign off again (their runs T20 and TG5 are in release 1.2's release run).

The pictures of both ECOs drawn from this call's final DEFs (``make r13-image grade-1-3-r13-image``) equal
``doc/images/bevel_mc_1_3_eco.png`` and ``doc/images/bevel_mc_1200_1_3_eco.png`` byte for byte.

Result
------

Both new tops gave SIGNOFF PASS from a clean clone at cb79b4d (S3 and SG2), each new test failed before the
mend and passed after it, and every own check passed on both tops except the one-step equivalence of the
final netlists with the patched RTL, which is INCONCLUSIVE on both; the two-step equivalence, added after the
call, passed on both. The run of ``bevel_mc_1_3`` was made again by
hand after the kernel ended its first one, so this call did not run to its end by itself. It is not release
1.3's release run: one ``make signoff`` beside releases 1.0, 1.1 and 1.2 has not been made. Release 1.3 is
not released.
