First synthesis at three lane counts
====================================

The plan keeps ``LANES`` at 4 if the pipe's cell count lies within 15% of the 26,000-cell estimate
(22,100 to 29,900), and otherwise moves to the count nearest the estimate. The whole pipe was synthesized
at 3, 4 and 5 lanes at SS with LVT and SLVT cells and a 909 ps clock, from the RTL of commit f3f61b1 with
the fill unit as it stood then.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells, no clock gating
     - Cells, inferred clock gating
     - Registers
     - Cell area with gating (um2)
   * - 3
     - 47,879
     - 37,398
     - 10,450
     - 8,350
   * - 4
     - 53,609
     - 41,644
     - 11,269
     - 8,952
   * - 5
     - 58,487
     - 45,541
     - 11,944
     - 9,474

The counts at 3 and 5 lanes connect the 120-bit window row of the alignment unit to a filter array built
for 2 x ``LANES`` + 7 samples, so they are estimates of the array's size, not of a working pipe.

No lane count comes within 15% of the estimate. The cells are dominated by stored bits: about 11,300
registers (the 24-beat fill buffer alone holds 3,072 bits, and the interpolator's input queue and
16-row ring about 3,000), each of which costs a flop, an inverter on its QN-only output and, without
clock gating, a hold multiplexer. Clock gating removes most of the multiplexers (1,381 gates, about
12,000 cells fewer), and three lanes would save a further 4,200 cells, still 44% over the estimate.

Decision: ``LANES`` stays at 4. The plan's fallback exists to bring the pipe near the estimate, which
no lane count does, and at 3 lanes the interpolator would have to pack beats across rows and strips to
hold the throughput figure. Synthesis infers clock gates on register enables. The estimate of 26,000
cells does not hold for this architecture. The locked bound of 52,000 cells a pipe, and 1.5 times that
for the synthesized netlist, is met.
