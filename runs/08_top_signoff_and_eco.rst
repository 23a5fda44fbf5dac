First whole sign-off of the top, and the hold ECO
=================================================

The routed top of run T2 (RTL of commit 17f16cc, the partition's views and GDS of run P3) had its first
whole sign-off run. The run was stopped after 72 minutes, with ``drc`` still running, so ``drc``,
``levels``, ``goals``, ``faults`` and ``record`` have no verdict from it. The run started on the pre-ECO files, and the ECO below rewrote the final DEF and GDS
while it went on, so the checks that ran after 03:18 (macros, power, rtl, routing, gatesim, ir and those
after them) read the post-ECO layout and the earlier ones the pre-ECO layout.

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 415 s
    PASS  bench        14 of 14 items passed, 424 s
    PASS  parasitics   3 of 3 items passed, 620 s
    PASS  electrical   13 of 13 items passed, 622 s
    FAIL  slack        38 of 42 items passed, 631 s
    PASS  corners      11 of 11 items passed, 637 s
    PASS  grid         7 of 7 items passed, 645 s
    PASS  crossings    6 of 6 items passed, 649 s
    PASS  coverage     3 of 3 items passed, 964 s
    PASS  lvs          7 of 7 items passed, 1081 s
    PASS  macros       7 of 7 items passed, 1376 s
    PASS  power        4 of 4 items passed, 1449 s
    PASS  exceptions   3 of 3 items passed, 1651 s
    PASS  clocks       16 of 16 items passed, 1652 s
    PASS  constrained  19 of 19 items passed, 1652 s
    PASS  sdc          21 of 21 items passed, 1664 s
    FAIL  rtl          5 of 6 items passed, 1680 s
    PASS  routing      6 of 6 items passed, 1926 s
    PASS  gatesim      20 of 20 items passed, 2088 s
    PASS  ir           2 of 2 items passed, 2130 s
    PASS  mutants      2 of 2 items passed, 3320 s

Hold at FF missed by up to 6.3 ps on 44 command inputs of the stream slices::

    fail hold/func/FF: -0.006348 ns (at least 0), cmd_mvy[94] to g_stream[5].u_cmd_slice.u_fifo.entry[1][58]$_DFFE_PP_/D; 44 of 17584 endpoints miss

The wires were not at fault. The port budgets count from the mean clock arrival, and the SDC picks the
register that marks that arrival when it is read. The flow read it before any wires existed and picked a
register 24 ps later at FF than the one that sign-off picks on its extracted wires, so the flow saw
+17.1 ps where sign-off saw -6.3 ps. The ECO stage (``flow/bevel_mc/eco.tcl``) reads sign-off's
parasitics, re-picks the register and restates the minimum input delays, locks every routed cell, adds
hold buffers with a 5 ps margin, places only the new cells and reroutes only the 1,907 touched nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (whole run)
     - After the ECO (slack, routing, placement checks)
   * - hold at FF
     - -6.35 ps, 44 endpoints
     - +4.3 ps
   * - hold at TT
     - -1.07 ps, 7 endpoints
     - +12.2 ps
   * - setup at SS
     - +30.9 ps
     - +30.9 ps
   * - router violations
     - 0
     - 0
   * - hold buffers added
     - 
     - 1,020
   * - die area in use by cells (tool)
     - 149,419 um2
     - 149,495 um2

The ``rtl`` check fails: 4,484 of 7,857 of the top's registers differ from the RTL, and every one of them
is fed by an output of a partition (the prediction slices and the miss queues); 43 registers of the RTL,
such as the arbiter's grant and the miss queues' fill counts, have no partner. The final netlist equals the
synthesized one (``equiv`` passes), so the difference lies between the synthesized top and the RTL as the
check reads it with the partition inside. Its cause was not found in this session.

The IR check read 0.86% on VDD and 1.04% on VSS (7.3 mV), against the top's 2.0% share; the top's
mutants passed both bars.

Not run on the post-ECO layout: drc and lvs again, electrical, clocks, power, ir, equiv and gatesim as a
set; the new netlist's 1,020 buffers have not been through the equivalence check.
