First whole sign-off of the partition
=====================================

The routed partition of run P2 was copied aside and signed off whole, with the partition budgets of that
run (inputs 180 ps, outputs 150 ps). The layout comes from the RTL of commit 5d5dee2. The RTL files
changed once while the run went on (commit e845d6a, which holds ``pred_plane`` and ``pred_last`` at 0
between beats), so the checks that read the RTL did not all see the same state, and the run stands only
as a first look: the final run repeats it on one state. Every check passed but ``record``, which needs a
first row in ``runs/signoff.csv``. The run took 31 minutes on six cores.

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        12 of 12 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  lvs          7 of 7 items passed, 278 s
    PASS  crossings    2 of 2 items passed, 401 s
    PASS  equiv        6 of 6 items passed, 410 s
    PASS  electrical   13 of 13 items passed, 542 s
    PASS  parasitics   3 of 3 items passed, 545 s
    PASS  corners      11 of 11 items passed, 549 s
    PASS  slack        36 of 36 items passed, 549 s
    PASS  macros       7 of 7 items passed, 660 s
    PASS  routing      6 of 6 items passed, 1110 s
    PASS  rtl          6 of 6 items passed, 1120 s
    PASS  exceptions   3 of 3 items passed, 1441 s
    PASS  constrained  19 of 19 items passed, 1442 s
    PASS  clocks       10 of 10 items passed, 1442 s
    PASS  sdc          20 of 20 items passed, 1443 s
    PASS  power        3 of 3 items passed, 1538 s
    PASS  gatesim      18 of 18 items passed, 1680 s
    PASS  ir           2 of 2 items passed, 1771 s
    PASS  drc          3 of 3 items passed, 1812 s
    PASS  mutants      2 of 2 items passed, 1887 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +29.2 ps
   * - hold slack, FF
     - +4.8 ps
   * - mean clock arrival at SS, skew, port skew
     - 186 ps, 20.4 ps, 12.1 ps
   * - clock slew at TT
     - 26.3 ps
   * - power of the workload, of which macros
     - 43.8 mW, 26.6 mW (estimate: typical-only macro model plus 3.5 mW a macro)
   * - static IR drop
     - 0.23% (1.6 mV), limit 1.0%
   * - lines and branches covered
     - 99.4%, 99.3%
   * - mutants caught, all and control
     - 90%, 95%
   * - DRC violations beyond the stock classes
     - 0 (37 of 182 windows checked; 30,876 markers in 11 rules that stock blocks break too)
   * - router violations
     - 0
   * - synthesized cells, placed cells, cell area
     - 39,981, 47,192, 8,465 um2
   * - die
     - 139.104 x 127.440 um

Four mutants survived in the tag store (two in the tag match, one in victim eligibility, one in the
victim pick); they are within the bars and are being answered by better tests. The IR figure rests on
ideal supplies at the partition's M6 pins, so the top's share is measured at the top.
