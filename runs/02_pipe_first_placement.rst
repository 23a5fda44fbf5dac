Partition through detailed placement
====================================

The first full pipe went through synthesis, floorplan, pins, taps, power grid, scan swap and stitching,
global placement, repair and detailed placement at 909 ps, with scan flops, 5% OCV, 10% on the macros and
25 ps of setup uncertainty in, and ideal clocks. The macro timing is the typical-only model, so the slack
is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilization
   * - RTL before the fill unit's last changes (55,473 synthesized cells)
     - global placement
     - +25.0
     - 0
     - 
     - 60%
   * - same
     - detailed placement after repair
     - +63.8
     - 0
     - 58,466
     - 61%
   * - RTL of commit d615498 (54,750 synthesized cells)
     - global placement
     - -6.1
     - -6.1
     - 
     - 60%
   * - same
     - detailed placement after repair
     - +49.3
     - 0
     - 57,945
     - 60%

The worst path runs inside the interpolator, from the strip queue's head entry through the window
rotation into a vertical lane's first stage (24 cell stages, 783 ps of arrival). The next endpoints are
also vertical-lane registers. SLVT cells are 4,251 of 57,945 (7.3%) after repair.

The outline came out at 155.5 x 125.3 um, 52.9% of the core less macros and halos, against the plan's
116 x 92 um, because the pipe has about 55,000 cells rather than 26,000. The four banks sit as planned
(bank 0 flush west and north, flipped MY; bank 1 flush east and north, R0), and all 331 signal pins are on
the south edge on M3 and M5 with the clock at its centre. The power check finds both supplies connected.

The equivalence checker proved the synthesized netlist and the scan-stitched, placed netlist equal to the
RTL, with scan_en held at 0 and scan_out removed from both sides.

What failed on the way and was fixed: a core height that was no multiple of the row height beside the
84 um macro stack (MPL-0034), an M5 strap width that the grid generator refused, the power check run on a
global placement (cells off their rows), and a port buffer chosen from a barred cell before the layout had
its dont-use list. Not run: clock tree, routing, hold repair, IR drop.
