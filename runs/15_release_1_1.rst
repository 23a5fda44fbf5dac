Release run of release 1.1 from a clean checkout
================================================

Commit 58e4386 was cloned into an empty folder with an empty ``build/``, beside the locked limits, and
``make signoff ECO_SIGNOFF_RECORD=--record`` and then ``make handoff`` ran there, each in one call. The call
built release 1.0 (partition and top), the ECO of release 1.1 on the top's final database, the three whole
sign-off runs and the own checks of both releases. ``ECO_SIGNOFF_RECORD`` wrote the figures of the ECO's
first whole run to ``runs/signoff.csv``, while the partition's and release 1.0's runs were held to their
record. Nothing else ran on the machine during the two tops' runs.

.. code-block:: text

    start 2026-12-20T22:23:35Z commit 58e438637ce266ca70e87c8902ec6d0bddf717c0
    make signoff exit 0 after 10380 s at 2026-12-21T01:16:35Z

An earlier start at 73567d8 was stopped after half an hour, in the partition's sign-off, because it ran the
two releases' own checks side by side, which a dev run had shown to run out of memory
(``runs/14_release_1_1_eco.rst``). Commit 58e4386 runs them one after the other and changes nothing else that
the layouts read.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS mc_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bevel_mc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bevel_mc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
        PASS  frozen       7 of 7 items passed
        PASS  equiv        6 of 6 items passed
        PASS  rtl          6 of 6 items passed
        PASS  drc          3 of 3 items passed, 5889 s
                note: the deck ran on 404 of the die's 2016 windows; --seed draws others
        PASS  levels       1 of 1 items passed, 0 s
        PASS  goals        6 of 6 items passed, 0 s
        N/A   record       18 figures were written to runs/signoff.csv, not compared

The partition's run is P7, release 1.0's top run T18 and release 1.1's top run E2. ``lock`` passed in all
three, and ``record`` in P7 and T18. The routed DEFs equal those of P6 and T17 (release 1.0) and of E1 (the
ECO's dev build) byte for byte.

ECO sign-off
------------

.. code-block:: text

    frozen   ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
             0 frozen.except names that match no change
             note: clock_tree: frozen.except allows 11 changes
             note: placement: frozen.except allows 174 changes
    goals    bench_hit_lane_pct 100 (at least 100)        bench_hit_latency_cycles 21 (at most 23)
             die_area_um2 1.9362e+05 (at most 1.943e+05)  cells_added 270 (at most 290)
             cells_removed 174 (at most 185)               nets_rerouted 710 (at most 760)
    equiv    7960 of 7960 registers' next states proved equal to the synthesised netlist
    rtl      7960 of 7960 registers' next states proved equal to the RTL
    ir       drop/VDD 0.85371 % (at most 2), 5.98 mV at u_pipe4 (545.4, 100.77)
             drop/VSS 0.89114 % (at most 2), 6.24 mV at u_pipe3 (545.4, 212.831)

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - P7 (``mc_pipe``)
     - T18 (``bevel_mc``, 1.0)
     - E2 (``bevel_mc_eco``, 1.1)
   * - Setup at SS, ``func`` / ``shift``
     - +36.0 / +4,638.3 ps
     - +36.6 / +631.8 ps
     - +36.6 / +387.0 ps
   * - Setup at FF, ``func`` / ``shift``
     - +161.2 / +4,799.0 ps
     - +207.5 / +754.5 ps
     - +207.3 / +620.7 ps
   * - Hold at SS / FF, both modes
     - +19.9 / +4.8 ps
     - +18.7 / +10.1 ps
     - +24.7 / +10.1 ps
   * - Static IR drop
     - 0.19% (1.3 mV)
     - 0.89% (6.2 mV)
     - 0.89% (6.2 mV)
   * - Clock latency / skew of the level's own registers
     - 185 / 14.3 ps
     - 384 / 24.2 ps
     - 384 / 24.3 ps
   * - Power of the workload run (estimate)
     - 44.0 mW, 26.5 mW of it the macros
     - 374.4 mW, 351.9 mW of it the macros
     - 374.4 mW, 351.9 mW of it the macros
   * - Coverage, lines / branches; mutants, all / control
     - 99.4 / 99.3%; 100 / 95%
     - 99.5 / 99.2%; 93.3 / 85.0%
     - 99.5 / 99.2%; 93.3 / 85.0%
   * - Cells synthesized / placed
     - 40,009 / 45,717
     - 30,757 / 47,537
     - 31,114 / 47,633
   * - Wire length; router violations; DRC violations
     - 300,808 um; 0; 0
     - 795,109 um; 0; 0
     - 798,677 um; 0; 0
   * - Held wait of the register port, largest seen at ``hclk`` 2.5 / 13.635 ns
     - -
     - -
     - 34 / 14 wait states (bounds 40 / 18)

Own checks
----------

Every own check of both releases passed in the same call.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - scan shift, routed netlists
     - PASS, 37 chains of 90, 1963, 1964, 2812, 2813 flops
     - PASS, 37 chains of 101, 1963, 1964, 2812, 2813 flops
   * - four-state after reset, synthesized netlists
     - PASS at both levels
     - PASS on the patched synthesis
   * - SLVT share
     - top's own cells 29.12%, whole design 11.59%, partition 9.31%
     - top's own cells 29.05%, whole design 11.59%
   * - floorplan
     - PASS at both levels, and the bad floorplans fail
     - PASS on the ECO's final DEF (chain 36 with 101 flops, channels 9.936 um)
   * - crossing bench, 200 seeds
     - PASS; a quiet time of 30 cycles fails 37 seeds, as it must
     - PASS on the patched crossing; 37 seeds fail with 30 cycles
   * - register port bench, 200 seeds
     - not run (fails on release 1.0, a listed miss)
     - PASS
   * - equivalence of the final netlist with the patched RTL
     - -
     - EQUIVALENT, partitions compared at their pins
   * - flat timing across both levels
     - FLAT TIMING PASS
     - FLAT TIMING PASS

.. code-block:: text

    Flat timing of release 1.1 (derated, worst slack in ps: partition / top / across)
    SS     derated  setup            38.6 / 0          36.6 / 0         136.1 / 0
    SS     derated  hold             19.9 / 0          24.7 / 0          53.0 / 0
    FF     derated  setup           404.2 / 0         207.3 / 0         352.8 / 0
    FF     derated  hold              4.8 / 0          10.1 / 0          30.4 / 0
    SS     derated  clk   all          97881     32   343.5   441.5   393.7    98.0 124.1 / -138.3
    SS     derated  hclk  all            103      0    98.9   121.5   110.1    22.5   62.5 / -43.4
    TT     derated  clk   all          97881     32   263.2   341.3   302.3    78.1  96.7 / -105.2
    FF     derated  clk   all          97881     32   214.7   286.7   252.2    72.0   80.0 / -87.6

The ``clk`` spread at SS with derates stays at 98.0 ps in both releases, within the 100 ps limit, and the
latest insertion is 441.5 ps against 600. The ``hclk`` tree gains the 11 new sinks (103 against 92), which
widen its spread from 19.5 to 22.5 ps; ``hclk`` has no spread limit.

Hand-off
--------

``make handoff`` exited 0 after 82 s. It wrote release 1.1's top beside release 1.0's, into
``build/handoff/bevel_mc_eco``, with the same files (``bevel_mc.odb``, DEF, GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC of both modes, pin order) and reports, and checked its pin order against the committed
``doc/pin_order/bevel_mc.pin_order``:

.. code-block:: text

    pin order: doc/pin_order/bevel_mc.pin_order matches the routed top of release 1.1

    bevel_mc setup check at SS, mode func
    Database: build/handoff/bevel_mc_eco/bevel_mc.odb (copy of build/bevel_mc_eco/final.odb)
    Worst slack: 26.82 ps
    Failing endpoints: 0, total negative slack 0.00 ps

    timing_hold_FF_func.rpt    Worst slack: 10.09 ps
    timing_setup_SS_shift.rpt  Worst slack: 372.28 ps

    bevel_mc static drop of VDD at TT, mode func
    Power: the timer's default activity on the extracted wires (power_TT_func.rpt)
    Worstcase IR drop: 1.11e-02 V
    Percentage drop  : 1.59 %
    (VSS: 1.72 %)

The hand-off's timing sessions read the flow's own extraction and the partition's Liberty views, and its drop
reports the timer's default activity, so their figures differ from sign-off's, as for release 1.0 (sign-off:
setup +36.6 ps at SS, drop 0.89%). Sign-off's figures are the ones to judge.

What this run does not show
---------------------------

* ``make port-bench`` is not part of ``make signoff``, because it fails on release 1.0 (``signoff/pending``).
* The ECO's own equivalence and ``frozen`` compare with the release's own build of release 1.0 in the same
  call, not with a build from the release commit of release 1.0.
* The ``drc`` check ran on 404 of the die's 2,016 windows in each top, as it does by default.
