Release run of release 1.2 from a clean checkout
================================================

Commit 0bd8f54 was cloned into an empty folder with an empty ``build/``, beside the locked limits, and
``make signoff ECO_SIGNOFF_RECORD=--record GRADE_SIGNOFF_RECORD=--record`` and then ``make handoff`` ran
there, each in one call, with nothing else on the machine but the reading of its logs. The call built release
1.0 (partition and top), release 1.1's ECO on the top's final database, their three whole sign-off runs and
own checks, then the 1200 MHz grade: both levels' layouts, their two whole sign-off runs and the grade's own
checks. The commit holds the stamp rule of commit af8cf58, which the first release run lacked (run record
First release run of release 1.2). ``ECO_SIGNOFF_RECORD`` and ``GRADE_SIGNOFF_RECORD`` wrote the figures of
the ECO's and the grade's runs to ``runs/signoff.csv``, and the file came out unchanged, since every figure
equals the one recorded before; the partition's and release 1.0's runs were held to their record.

.. code-block:: text

    start 2026-12-21T13:26:51Z commit 0bd8f54a912afde4fdce99929d01f5a9fca78ac6
    make signoff exit 0 after 16198 s at 2026-12-21T17:56:49Z
    make handoff exit 0 after 163 s at 2026-12-21T17:59:32Z

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS mc_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bevel_mc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bevel_mc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mc_pipe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bevel_mc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
        PASS  drc          3 of 3 items passed, 1587 s   (mc_pipe, 37 of 182 windows)
        PASS  drc          3 of 3 items passed, 6192 s   (bevel_mc, 404 of 2016 windows)
        PASS  drc          3 of 3 items passed, 6204 s   (bevel_mc_eco, 404 of 2016 windows)
        PASS  drc          3 of 3 items passed, 1174 s   (mc_pipe_1200, 37 of 182 windows)
        PASS  drc          3 of 3 items passed, 3373 s   (bevel_mc_1200, 404 of 2016 windows)
        PASS  levels       1 of 1 items passed           (bevel_mc, bevel_mc_eco, bevel_mc_1200)

The runs are P9 (partition), T20 (release 1.0's top), E4 (release 1.1's top), PG5 (grade partition) and TG5
(grade top). ``lock`` passed in all five. ``record`` compared every figure in P9 and T20; in E4, PG5 and TG5
it wrote them, and the written file equals the committed one.

Read off the log while the call ran: release 1.0's layouts and release 1.1's ECO were done about 25 minutes
in, the partition's run had passed by 14:22, the pair of top runs had ended by 15:52, the grade partition's
run had passed by 16:47 and the grade top's by 17:42; the grade's own checks took the last quarter of an hour.
No make of the call met a stamp error.

Sign-off figures
----------------

Each figure below is read from the five runs' reports. Those of P9, T20 and E4 equal those of release 1.1's
release run (P7, T18, E2), and those of PG5 and TG5 equal those of the grade's development runs PG2 and TG2
and of the resumed runs PG4 and TG4. The earlier runs' databases are not on the machine that ran this call,
so the DEFs were not compared byte for byte; the picture of the grade's top drawn from TG5's final DEF
(``flow/bevel_mc/image.py`` at 900 pixels) equals ``doc/images/bevel_mc_1200.png``, drawn from TG2's, byte
for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (worst path)
     - Hold at FF (worst path)
     - Drop, VDD / VSS
     - Cells, synthesized / placed
     - Power, of it macros (estimate)
   * - P9 ``mc_pipe``
     - +36.0 ps
     - +4.8 ps
     - 0.19% (1.3 mV)
     - 40,009 / 45,717
     - 44.0 mW, 26.5 mW
   * - T20 ``bevel_mc``
     - +36.6 ps
     - +10.1 ps
     - 0.89% (6.2 mV)
     - 30,757 / 47,537
     - 374.4 mW, 351.9 mW
   * - E4 ``bevel_mc_eco``
     - +36.6 ps
     - +10.1 ps
     - 0.89% (6.2 mV)
     - 31,114 / 47,633
     - 374.4 mW, 351.9 mW
   * - PG5 ``mc_pipe_1200``
     - +13.3 ps, ``cmd_valid`` to ``u_cmd_fifo.write_pointer[2]``
     - +6.6 ps, ``u_interp.u_row_queue.entries[7][99]`` to ``u_align.row_samples[19]`` (scan input)
     - 0.25% (1.73 mV) / 0.19% (1.35 mV)
     - 39,770 / 45,265
     - 46.6 mW, 27.6 mW
   * - TG5 ``bevel_mc_1200``
     - +17.5 ps, ``cmd_valid[5]`` to ``g_stream[5].u_cmd_slice.u_fifo.entry[0][22]``
     - +10.1 ps, ``u_axi_read.u_queue.entry[4][41]`` to ``entry[3][42]`` (scan input)
     - 1.01% (7.08 mV at a buffer near the spine) / 0.94% (6.61 mV at ``u_pipe3``)
     - 31,327 / 49,227
     - 397.6 mW, 372.8 mW

ECO sign-off E4: 270 cells added, 174 removed, none resized or moved, 710 nets rerouted, within the goals;
``frozen`` passed. The grade top's run read the partition through its views (``levels`` passed) and its
benches gave a hit latency of 21 cycles and held waits of at most 32 and 14 wait states at ``hclk`` 2.5 and
13.635 ns. Excerpts of the grade top's sign-off report:

.. code-block:: text

    setup/func/SS         0.01751 ns (at least 0), cmd_valid[5] to g_stream[5].u_cmd_slice.u_fifo.entry[0][22]$_DFFE_PP_/D
    output_setup/func/SS  0.064032 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/QN to pred_last[4]
    hold/func/FF          0.010063 ns (at least 0), u_axi_read.u_queue.entry[4][41]$_DFFE_PP_/QN to u_axi_read.u_queue.entry[3][42]$_DFFE_PP_/SI
    output_hold/func/FF   0.050871 ns (at least 0), g_stream[0].u_pred_slice.u_fifo.entry[0][14]$_DFFE_PP_/QN to pred_data[14]
    drop/VDD              1.0111 % (at most 2), 7.08 mV at rebuffer373 (324.891, 225.99)
    drop/VSS              0.94414 % (at most 2), 6.61 mV at u_pipe3 (545.4, 212.831)

Paths through the SRAM macros and the power and drop figures rest on the macro's typical-only model and are
estimates.

Own checks
----------

Every own check of the three releases that ``make signoff`` runs passed in the call. Releases 1.0 and 1.1:
scan shift through all 37 chains, four-state after reset, the SLVT share, the floorplan targets and their
bad inputs, the crossing bench with its expected failure (a quiet time of 30 cycles failed 37 of 200 seeds,
as it must, on each release), the register port bench on release 1.1, the equivalence of release 1.1's
final netlist with the patched RTL, and flat timing across both levels of each release:

.. code-block:: text

    Flat timing (derated, worst slack in ps: partition / top / across)
    release 1.0  SS setup 38.6 / 36.6 / 136.1   FF hold 4.8 / 10.1 / 30.6   spread at SS 98.0 ps (58.9 plain)
    release 1.1  SS setup 38.6 / 36.6 / 136.1   FF hold 4.8 / 10.1 / 30.4   spread at SS 98.0 ps (58.9 plain)
    FLAT TIMING PASS (both)

The grade (``make signoff-grade-checks``):

.. code-block:: text

    check_floorplan: PASS on pipe (standard cells fill 51.5% of the outline less the macros (53 +- 3))
    check_floorplan: PASS on top; the four bad inputs failed as expected
    check_slvt: own cells 28.67% (top), mc_pipe 14.91%, whole design 68,097 of 411,347 cells, 16.55%: PASS
    scan_shift: PASS, 4 chains of 2812, 2813 flops (partition); PASS, 37 chains of 101 to 2813 flops (top)
    four_state: PASS (partition and top, synthesized netlists)
    handshake: 200 seeds at 833 ps with hclk at 2500 or 13635 ps, 0 failed
    handshake: a quiet time of 33 cycles failed 82 of 200 seeds, as it must
    port: nominal clocks, 93 seeds: largest held wait 32 wait states (bound 38), ERROR wait 8 to 8
    port: slowest clocks, 107 seeds: largest held wait 14 wait states (bound 17), ERROR wait 8 to 8
    port: PASS on release 1.2 at 833 ps with hclk at 2500 or 13635 ps

    Flat timing of the grade at 833 ps (derated, worst slack in ps: partition / top / across)
    SS     derated  setup            28.0 / 0          17.5 / 0          62.4 / 0
    FF     derated  hold              6.6 / 0          10.1 / 0          26.4 / 0
    SS     derated  clk   all          97881     32   349.0   443.0   394.9    94.0 112.5 / -138.5
    SS     plain    clk   all          97881     32   367.4   421.9   394.4    54.6          - / -
    FLAT TIMING PASS

The port bench's bad input on the grade (``make port-bench-fault-1200``) is not part of ``make signoff``; it
was run once in the same clone right after the call, and the planted fault failed at both clock pairs
(``executed twice`` on seed 1), as it must.

Hand-off
--------

``make handoff`` wrote the views of release 1.0, release 1.1 and the grade, and every pin order matched the
committed one (``doc/pin_order/bevel_mc.pin_order`` for both tops of releases 1.0 and 1.1 and the grade's
top, ``doc/pin_order/mc_pipe.pin_order`` for both partitions). Its own reports of the grade read, with the
flow's extraction and the timer's default activity: setup +13.42 ps at SS and hold +10.26 ps at FF at the top,
drop 1.74% (VDD) and 1.98% (VSS) at TT; sign-off's figures above are the ones to judge.

Result
------

This call is the release run of release 1.2: ``mc_pipe_1200`` and ``bevel_mc_1200`` gave SIGNOFF PASS from
one clean ``make signoff`` beside ``mc_pipe``, ``bevel_mc`` and ``bevel_mc_eco``, and every own check of the
grade passed. Release 1.2 is commit 0bd8f54.

