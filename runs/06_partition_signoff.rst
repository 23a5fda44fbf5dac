Partition signed off
====================

The partition of run P3 (the RTL of commit 17f16cc, the 550 ps budgets and the scan chains restitched in
clock-tree order, with the testbench of commit 4edb809) passed the whole sign-off run, which wrote the
first rows of ``runs/signoff.csv``. The run took 35 minutes on six cores.

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        12 of 12 items passed, 52 s
    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  crossings    2 of 2 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  lvs          7 of 7 items passed, 434 s
    PASS  macros       7 of 7 items passed, 480 s
    PASS  equiv        6 of 6 items passed, 482 s
    PASS  electrical   13 of 13 items passed, 619 s
    PASS  parasitics   3 of 3 items passed, 621 s
    PASS  corners      11 of 11 items passed, 623 s
    PASS  slack        36 of 36 items passed, 624 s
    PASS  rtl          6 of 6 items passed, 1288 s
    PASS  routing      6 of 6 items passed, 1474 s
    PASS  exceptions   3 of 3 items passed, 1738 s
    PASS  constrained  19 of 19 items passed, 1739 s
    PASS  clocks       10 of 10 items passed, 1740 s
    PASS  sdc          20 of 20 items passed, 1740 s
    PASS  gatesim      18 of 18 items passed, 1806 s
    PASS  power        3 of 3 items passed, 1822 s
    PASS  drc          3 of 3 items passed, 1916 s
    PASS  mutants      2 of 2 items passed, 2019 s
    PASS  ir           2 of 2 items passed, 2070 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mc_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, hold slack at FF
     - +31.9 ps, +7.0 ps
   * - mean clock arrival at SS, skew, port skew, clock slew at TT
     - 179 ps, 21.7 ps, 14.0 ps, 26.5 ps
   * - power of the workload, of which macros
     - 43.9 mW, 26.5 mW (estimate: typical-only macro model plus 3.5 mW a macro)
   * - static IR drop
     - 0.19% (1.3 mV), limit 1.0%
   * - lines and branches covered
     - 99.4%, 99.3%
   * - mutants caught, all and control
     - 100%, 95%
   * - DRC violations beyond the stock classes, router violations
     - 0, 0
   * - synthesized cells, registers, placed cells, cell area
     - 40,009, 11,249, 45,910, 8,384 um2
   * - die, utilization (cells, taps and macros over the core)
     - 139.536 x 127.440 um, 64.4%
   * - wire length
     - 311,717 um

The macro has no timing views other than the typical one, so every path through it is an estimate, and
the kit has no GDS for it, so the GDS holds its abstract and LVS traces only to its pins. DRC ran on 37
of the die's 182 windows, as the check does by default for a die of this size.
