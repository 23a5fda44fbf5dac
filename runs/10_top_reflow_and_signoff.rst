Top rebuilt with the new register crossing, and its whole sign-off
===================================================================

The register crossing's fix (``runs/09_second_review_cases.rst``) changed the top's RTL, so the top was
synthesized and laid out again, with one change to the layout script: a third partial blockage over the
spine around the centre channel.

Spine congestion
----------------

The first routed top (run T2) overflowed its global route on 28 edges, most of them horizontal edges over
the whole spine height just east of the centre channel, where the arbiter, the address unit and the AXI
master packed around the channel's mouth::

    violation type: Horizontal congestion
        comment: capacity:17 usage:19 congestion:2
        bbox = (332.3100, 180.1200) - (332.8800, 180.6900) on Layer -

A blockage at 50% from 30 um west to 50 um east of the channel, over the whole spine height, spread that
logic along the spine. With the old crossing (run T4a), the overflow fell to 18 edges and none was left in
the spine; all lay at the west band's corners with the spine, where the streams' wires turn. The run with
the final crossing (T4) overflowed on 344 edges, all vertical and all in the band's south corner (x 0 to
15 um, y 120 to 134 um), with the same scripts; only the placement differed. Detailed routing cleared
both with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflowing edges at global route
     - Where
     - Router violations
   * - T2
     - 28
     - spine east of the channel, west band corners
     - 0
   * - T4a (spine blockage, old crossing)
     - 18
     - west band corners
     - 0
   * - T4 (spine blockage, final crossing)
     - 344
     - west band, south corner
     - 0

The band's corners are still open: a blockage there at 50% did not stop the vertical overflow, which
comes from the wires of eight streams turning from the 13 um band into the spine.

Timing and the ECO
------------------

Sign-off's ``slack`` check passed on T4 before any ECO (setup +9.1 ps at SS, hold +6.8 ps at FF), unlike
T2. The ECO stage still ran, as ``make signoff`` runs it, and added 622 hold buffers where hold was met
by less than the margin. Sign-off's slack after it: setup +8.5 ps, hold +8.6 ps (run T5).

Whole sign-off, first pass (run T5)
-----------------------------------

The whole run (``signoff run signoff/bevel_mc.toml -j 10 --record``, 65 minutes) passed every check but
``drc``, which the first top run had never finished:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 3878 s
            fail rule/M4.S.2: 154 of 'Min. horizontal spacing between M4 : 40nm' at (330.74, 7.38) in
                 bevel_mc, (330.76, 7.38) in bevel_mc, (330.74, 8.87) in bevel_mc and 151 more; stock
                 blocks have none
            note: the deck ran on 391 of the die's 1952 windows; --seed draws others

Every marker lay at 16.5 um or 122.5 um from a partition's west edge, on the inner edges of the SRAM
macros. At the first marker the merged GDS holds, inside the macro's cell, a supply pin across the whole
macro ending at x = 330.736 um and a signal pin starting at 330.760 um, both drawn from the macro's LEF:

.. code-block:: text

    M4.PIN fakeram_256x64 (314.112,7.296;330.736,7.392)
    M4.PIN fakeram_256x64 (330.76,7.368;330.784,7.392)
    M4     mc_pipe        (330.76,7.368;330.897,7.392)

So the macro's own abstract breaks the rule. The partition's GDS step kept the macro's LEF abstract,
while the platform's own GDS step empties every cell that ships without a layout. The partition's sign-off
P3 had passed ``drc`` on 37 of its 182 windows, none of which lay on a macro's pin edge. The partition's
GDS step now leaves the macro empty, and sign-off takes it as a black box at its LEF pins. With that GDS,
the partition's ``drc``, ``lvs``, ``macros`` and ``grid`` checks passed, and both levels were signed off
again on the new GDS (runs P4 and T6).

Whole sign-off on the new GDS (run T6)
--------------------------------------

The partition's whole run on its new GDS ended in SIGNOFF PASS (run P4, 28 checks; ``record`` passed, so
its figures are within 2% of P3's). The top's whole run (``signoff run signoff/bevel_mc.toml -j 12
--record``, 64 minutes, most of it the deck) then passed:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 382 s
    PASS  rtl          6 of 6 items passed, 956 s
    PASS  gatesim      24 of 24 items passed, 886 s
    PASS  lvs          7 of 7 items passed, 1449 s
    PASS  ir           2 of 2 items passed, 1481 s
    PASS  drc          3 of 3 items passed, 3612 s
            note: the deck ran on 391 of the die's 1952 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS bevel_mc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
   * - Setup at SS / hold at FF
     - +8.5 ps / +8.6 ps
   * - Coverage, lines / branches
     - 99.5% / 99.2%
   * - Mutants, all / control
     - 93.3% / 85.0%
   * - Static IR drop
     - 0.97% (6.8 mV)
   * - Clock latency and skew of the top's own registers at SS
     - 410 ps / 28.9 ps
   * - Power, of it the macros (workload run; macros at the stated 3.5 mW, an estimate)
     - 374 mW / 351 mW
   * - Cells synthesized / placed at the top
     - 31,238 / 47,789

Flat timing
-----------

``make flat-timing`` on T5's sign-off netlist and parasitics (the same DEF as T6) with the partition's
run P3 took 18 minutes (three corners side by side, one thread each). No endpoint fails at any corner,
with or without derates. Worst slacks with derates, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup inside partitions / top / across
     - Hold inside partitions / top / across
   * - SS
     - +49.0 / +8.5 / +76.8
     - +21.0 / +23.3 / +84.1
   * - TT
     - +275.3 / +124.8 / +284.5
     - +11.7 / +13.7 / +59.2
   * - FF
     - +387.2 / +189.2 / +361.9
     - +7.0 / +8.6 / +41.8

The ``clk`` insertion to the 97,810 flops and 32 macro clock pins is at most 458.6 ps (SS, derated). The
spread of arrivals is within 100 ps everywhere but at SS with derates:

.. code-block:: text

    FLAT TIMING FAIL (1):
      SS: clk skew derated: 102.6 ps (u_pipe3/u_fill.request_length[2]$_DFFE_PP_/CLK to
          g_stream[4].u_cmd_slice.u_fifo.entry[1][3]$_DFFE_PP_/CLK), over the limit of 100 ps

Without derates the spread at SS is 62.0 ps (partition flops 374.8 to 422.2 ps, the top's registers 388.2
to 436.8 ps). The spread takes the latest late arrival less the earliest early one, so the 5% derate of
the shared trunk counts against it. On the layout of T2 and T3 the same figure was 131.4 ps, with the top's
own registers spread over 116.8 ps; the rebuilt top's tree spreads them over 89.8 ps. The miss stands in
``signoff/pending``. Closing it needs the west band's registers clocked earlier, in the top's tree.
