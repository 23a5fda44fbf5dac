Top routed on the partition views
=================================

The top was placed, clock-tree synthesized and routed against the views of the routed partition (LEF and
SS and FF Liberty written from the partition's extracted database), with the RTL of commit 17f16cc and a
die of 608.256 x 319.410 um.

Decisions on the way:

* The stream slices first sat beside each partition's pins, which left the partition's 180 ps input and
  150 ps output budgets 20 to 41 ps short. They went back into the west band as planned, and the
  partition now budgets 550 ps on both sides, so the long wires lie in the top's own register-to-register
  paths. Wire measured on global routes: 58 to 73 ps per 100 um on single loads, 117 to 138 ps per 100 um
  on the eight-way fill broadcast; the farthest pins are 510 um from the band and 265 um from the spine
  centre.
* Clock gates drive only 4 to 7 registers each, but the tree builder put a buffer level behind every gate
  and then balanced the registers, so a gate's clock pin came about 115 ps early and enable checks from the
  ports failed by 86 ps. Only gates whose registers spread over 20 um now get a tree, and slow gates are
  sized up before the leaf trees are built. Synthesis leaves the prediction slices, register file and miss
  arbiter ungated, because their enables lie on paths with an exception (31,045 cells, 100 gates).
* The west band has its own branch from the clock root, one leaf per stream, and its leaf buffers are
  sized to the partitions' flop arrival: the top's registers sit -11.6 / +8.2 ps about the mean.
* Partial placement blockages at the mouth of the centre channel and at the band's corners, active during
  global placement only, cut the overflowing edges from 53 to 28. Stronger blockages moved the congestion
  into the band (78 edges) and were dropped.
* Four fixed pins sat 12 nm off the M5 tracks and gave four routing violations; they are now snapped.
* The clock tree names each buffer and its output net alike, which a Verilog netlist can't hold, so the
  final stage renames those 96 nets before writing the hand-off files.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup against views (ps)
     - Hold (ps)
     - Overflow
     - Routing violations
   * - 6
     - detailed route
     - +0.6
     - +5.1
     - 53
     - 4 (pins off track)
   * - 7
     - detailed route, fill, GDS
     - +20.5
     - +5.9
     - 28
     - 0
   * - 8
     - global route (stronger blockages, dropped)
     - +19.8
     - +7.7
     - 106
     - -

The sign-off checks ``routing``, ``placement``, ``macros`` and ``grid`` pass on run 7. Unchecked at this
stage: the clock slew at the top's registers (53 ps on routed wires against the flow's aim of 45 ps) and
the flat timing across both levels.
