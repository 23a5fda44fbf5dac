The 1200 MHz grade
==================

Release 1.2 builds both levels again at an 833 ps ``clk`` with release 1.1's function, inside release 1.0's
outlines and pins (specification, section 1200 MHz speed grade). This record gives the grade's first runs, what
each showed and what changed before the next. All runs were made in the working build with ``make grade-...``
and the sign-off runs with their own configurations, one or two at a time. They are development runs, not
the release run, which is one ``make signoff`` from a fresh clone and is still to be made.

First partition run, PG1
------------------------

``mc_pipe_1200`` from release 1.1's sources (the pipe's RTL is release 1.0's), with release 1.0's scripts but
the grade's floorplan and pins (release 1.0's outline as fixed numbers, its macro places and pin shapes from
the reference file written from release 1.0's database).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - effort 2: 40,255 cells, the estimate 41 ps short of 833 ps; effort 3: 39,669 cells, 9,407 um2, 26 ps
       short, the latest path from the prediction queue to ``pred_last``
   * - floorplan and pins
     - 139.536 x 127.440 um; 52.8% of the free core; 4 macros and 332 pins placed as in release 1.0
   * - placement
     - +43.0 ps with ideal clocks (``u_interp`` filter row into the ring), 61% of the rows, 15.9% SLVT
       (release 1.0: 9.3%)
   * - clock tree
     - stopped: the placement repair had rebuffered the output of chain 0's last flop through two
       inverters, and release 1.0's restitch follows buffers only
   * - clock tree, again
     - +9.0 ps setup (``pred_plane``), +5.7 ps hold; insertion at most 223.4 ps at SS, spread 24.7 ps
   * - route
     - +8.0 ps setup on ``pred_data[3]`` (five hold buffers ahead of the port, for the -50 ps output
       hold budget), +9.6 ps hold, 0 router violations, 0 antenna violations
   * - sign-off (stopped in ``drc`` for the next run)
     - setup +25.5 ps at SS, hold +9.7 ps at FF; every check up to ``macros`` passed

Fix: the grade's placement stage (``flow/mc_pipe_1200/place.tcl``) runs release 1.0's stage and then hands
each chain's output buffer the last flop's output again, past the inverter pair.

First top run, TG1
------------------

``bevel_mc_1200`` on PG1's views, to global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst paths
   * - synthesis
     - 31,405 cells; the estimate 94 ps short, on ``rst_n`` to ``axi_rready``
   * - placement
     - -65.0 ps on ``rst_n`` to ``u_pipe0/rst_n`` (release 1.0 at the same stage: -32.0 ps); ``rst_n`` to
       ``pred_plane[2]`` on the west edge -58.8 ps (arrival 531.8 ps against 473 ps); to ``axi_rready``
       -20.6 ps; ``hresetn`` to ``ahb_hresp`` +1,014 ps
   * - clock tree
     - -69.9 ps, 611 failing ends after repair (release 1.0: -42.2 ps, 620 ends)
   * - global route
     - -25.4 ps, TNS -118.6 ps: the reset pins of the outer partitions ``u_pipe3``, ``u_pipe4``, ``u_pipe0``,
       ``u_pipe7`` at -25.4, -24.1, -20.2 and -18.1 ps, where the synchronizer's own clock arrives 58 ps after
       the budget's reference; ``u_pipe4/cmd_mvy[15]`` -17.7 ps; the west edge's handshake outputs +7.1 ps
       (``cmd_ready[6]``); 3 tracks of overflow on 3 edges

A probe of PG1's routed partition showed its own reset paths with +92.3 ps against the 300 ps budget
(``u_cache.u_tags.next_lock[9]``).

Fix: the grade gives the top 350 ps of the reset's budget and the partition 833 - 25 - 350 = 458 ps
(``constraints/mc_pipe_1200/func.sdc``, ``constraints/bevel_mc_1200/budgets.sdc``). The partition was built
again with it (PG2) and the top on PG2's views (TG2).

Second partition run, PG2
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 39,774 cells, the estimate 28 ps short
   * - route
     - +12.1 ps setup, +6.9 ps hold in the router's own timing
   * - sign-off
     - every check but ``record`` passed (28); ``record`` failed because ``runs/signoff.csv`` had no row for
       the grade. Setup +13.3 ps at SS (``cmd_valid`` into ``u_cmd_fifo.write_pointer[2]``), hold +6.6 ps at
       FF (``u_interp`` row queue into ``u_align``), shift setup +4,591 ps; 45,265 cells placed, 8,336 um2 of
       cells; IR drop 0.25% (1.7 mV); 46.6 mW in the workload run (27.6 mW the macros, estimate); 0 DRC
       violations; lines 99.4%, branches 99.3%, mutants 100% / 95%

Second top run, TG2
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst paths
   * - synthesis
     - 31,335 cells; the estimate 82 ps short, on ``rst_n`` to ``axi_rready``
   * - placement (placement estimates)
     - -128.1 ps, ``rst_n`` to ``axi_arvalid`` (``AND3x1`` driving the wire to the north edge, 92.8 ps);
       ``rst_n`` to ``cmd_ready[0]`` -105.1 ps; ``rst_n`` to ``u_pipe0/rst_n`` -77.2 ps
   * - clock tree
     - -47.6 ps, 855 ends after repair
   * - global route
     - -19.3 ps, TNS -1,407 ps: stream 4's prediction slice, from ``u_pipe4/pred_valid`` over seven
       ``BUFx12f`` (260 ps) and 210 ps of the queue's write logic, with the slice clocked 79 ps before the
       budget's reference; the reset pins of the partitions +8.7 to +71.4 ps
   * - route
     - +17.0 ps after detailed routing; -13.7 ps with the new wires, mended to +2.1 ps in two rounds; hold
       +9.8 ps
   * - final, hold ECO
     - +0.9 ps and +9.8 ps on extracted wires; the hold ECO added 162 buffers from sign-off's parasitics:
       +0.9 ps, +10.3 ps
   * - sign-off
     - SIGNOFF PASS, 29 checks (below). Setup +17.5 ps at SS (``cmd_valid[5]`` into stream 5's command
       slice, the 360 ps input budget), hold +10.1 ps at FF (the AXI read queue), shift setup +525.7 ps;
       49,227 cells placed; drop 1.01% (7.1 mV); 397.6 mW in the workload run with the partitions (372.8 mW
       the macros, estimate); 0 DRC violations; lines 99.5%, branches 99.2%, mutants 93.3% / 85.0%

The path from ``rst_n`` through the synchronizer to the west edge's handshake outputs is the one that the
review named (finding 19). It read -105.1 ps at placement, whose estimates price the long wire on the lower
layers, +7.1 ps at TG1's global route, and +83.3 ps at sign-off (``rst_n`` to ``pred_last[4]``).

The partition's views were written one corner a session, as in release 1.0, so the fast view carries the fast
corner's delays only.

Sign-off of the top
-------------------

TG2's first whole run passed every check but ``levels`` (28, ``drc`` on 404 windows among them, in 4,186 s):
that check looked for the partition's own run under the macro's name, ``mc_pipe``, which is release 1.0's run.
The macro in ``signoff/bevel_mc_1200.toml`` now names the grade's partition report; the check alone then passed
on the same files, and the whole run was made again with ``--record``: SIGNOFF PASS with 29 checks in 3,495 s, its
figures recorded (the power now counts the eight partitions, 397.6 mW). An earlier whole run of TG2 had been
stopped in ``drc`` to free the machine; PG2's figures were recorded by a second whole run with ``--record``,
equal to its first but for the record.

Own checks
----------

Each ran once on the development build, with the targets that ``make signoff-grade-checks`` calls.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan-1200``
     - PASS on both levels: die, 332 and 1,456 signal pin shapes, the macros' and partitions' places and both
       committed pin orders equal to release 1.0's; utilization 51.5%; its four bad inputs each fail
   * - ``slvt-pipe``, ``slvt-top``
     - PASS: 14.91% of the partition's cells, 28.67% of the top's own, 16.55% of the whole design
   * - ``scan-shift-pipe``, ``scan-shift-top``
     - PASS: 4 chains of 2,812 and 2,813 flops in the partition; 37 chains through the top (101 to 2,813
       flops)
   * - ``four-state-pipe``, ``four-state-top``
     - PASS on both synthesized netlists
   * - ``flat-timing`` at 833 ps
     - FLAT TIMING PASS. Derated, SS setup +28.0 / +17.5 / +62.4 ps (partitions / top / across), FF hold
       +6.6 / +10.1 / +26.4 ps; insertion 349.0 to 443.0 ps and spread 94.0 ps at SS with derates (54.6 ps
       without), 75.7 ps at TT and 69.7 ps at FF. It read the netlists and parasitics of PG2's run and of
       TG2's first whole run, whose layout the last run read again unchanged.
   * - ``handshake-bench-1200``, ``handshake-bench-short-1200``
     - PASS on 200 seeds; a quiet time of 33 cycles fails 82 of them, as it must
   * - ``port-bench-1200``
     - PASS on 200 seeds, held wait at most 32 of 38 (2.5 ns) and 14 of 17 (13.635 ns), ERROR wait 8

``make handoff-grade`` wrote both levels' files and reports into ``build/handoff/grade_1200`` in 76 s, and
both pin orders equal the committed ones but for the line that names the database. Its reports, on the
flow's extraction: setup +13.42 ps (top) and +11.39 ps (partition) at SS, hold +10.26 and +6.90 ps at FF,
static drop of the top's VDD 1.74% at TT with the timer's default activity.

CI
--

``.ci/run`` in a fresh clone of commit e14bfb9 with an empty ``HOME``: 31 steps passed in 2,126 s, while a
sign-off run of TG2 shared the machine. In a fresh clone of commit e43678c on an otherwise idle machine: 31
steps passed in 1,250 s.

Report excerpts
---------------

Verdict lines of the last whole runs, and the worst setup path of the top at SS (``timing/func/SS/setup.rpt``):

.. code-block:: text

   SIGNOFF PASS mc_pipe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bevel_mc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   Startpoint: cmd_valid[5] (input port clocked by clk)
   Endpoint: g_stream[5].u_cmd_slice.u_fifo.entry[0][22]$_DFFE_PP_
                                 0.3600    0.7743 ^ input external delay
        1    2.0813    0.0150    0.0038    0.7782 ^ cmd_valid[5] (in)
        2    5.4362    0.0147    0.0185    0.7967 ^ input7891/Y (BUFx6f_ASAP7_75t_SL)
        1    0.7250    0.0070    0.0162    0.8129 ^ hold19219/Y (BUFx6f_ASAP7_75t_SL)
        1    1.2123    0.0127    0.0254    0.8383 ^ hold27220/Y (BUFx4_ASAP7_75t_L)
        3    2.6025    0.0095    0.0159    0.8542 ^ hold19220/Y (BUFx6f_ASAP7_75t_SL)
        3    2.3991    0.0244    0.0294    0.8836 ^ _39614_/Y (AND3x2_ASAP7_75t_SL)
        2    1.2660    0.0115    0.0076    0.8912 v _39615_/Y (INVx2_ASAP7_75t_SL)
       23   17.1841    0.0723    0.0539    0.9452 v _39616_/Y (OA21x2_ASAP7_75t_SL)
       43   29.6147    0.0311    0.0380    0.9832 v rebuffer6065/Y (BUFx12f_ASAP7_75t_SL)
        1    0.5662    0.0115    0.0279    1.0111 v _39686_/Y (AO21x1_ASAP7_75t_SL)
        1    0.6260    0.0091    0.0219    1.0330 v hold18541/Y (BUFx2_ASAP7_75t_L)
        1    0.6254    0.0090    0.0211    1.0541 v hold18542/Y (BUFx2_ASAP7_75t_L)
        1    0.6968    0.0129    0.0294    1.0835 v hold18543/Y (BUFx4_ASAP7_75t_L)
        1    0.7317    0.0095    0.0227    1.1062 v hold28179/Y (BUFx2_ASAP7_75t_L)
        1    0.9475    0.0102    0.0221    1.1283 v hold29714/Y (BUFx2_ASAP7_75t_L)
                       0.0102    0.0001    1.1284 v g_stream[5].u_cmd_slice.u_fifo.entry[0][22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.1284   data arrival time
   ...
                                           1.1459   data required time
                                           0.0175   slack (MET)
