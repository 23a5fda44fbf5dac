Partition routed with inferred clock gates
==========================================

Synthesis now turns register enables into clock gates. On the same RTL the pipe fell from 54,750 to
39,985 cells with 1,351 gates, and the outline, solved so that the top die comes out twice as wide as tall,
shrank to 139.1 x 127.4 um at 52.9%. Equivalence with the RTL holds on the synthesized, placed and routed
netlists, with the gates proved as enables.

Three routes decided the layout:

.. list-table::
   :header-rows: 1

   * - Route
     - Result
     - Cause
     - Fix
   * - 1
     - 43 violations, all but two at the pin edge (M3 spacing, shorts, end-of-line keep-out)
     - the M5 supply straps ran down to the die edge over the M5 pins, and rows reached the edge
     - a 2.16 um pin band with no rows or straps
   * - 2
     - 2 M4 spacing violations; hold -30.8 ps at FF on macro address pins after extraction
     - bank B's top pin hemmed in by bank A's obstruction; the routed clock is faster than the
       estimate that hold repair used
     - a 2.16 um gap between the macros of a bank; hold repair on extracted wires after routing
   * - 3
     - 0 violations, 0 antenna faults, setup +28.3 ps, hold +5.7 ps at FF
     - 
     - 

The macros' clock pins first hung on a leaf of the register tree, which left them 50 ps late, because the
pin sits at the far corner of the macro and carries 25 fF. Each macro now has its own BUFx12f beside the
pin, fed one level above the nearest ungated flop's leaf. The first views from the routed database had
no wire delays, because the extraction was not done for timing; the view script now extracts for timing.

The whole sign-off run on this database (snapshot of the RTL of commit 8ef89a9 with the fill unit of
commit 5d5dee2) passed design, bench, coverage, placement, size, structure, grid, lvs, crossings, equiv,
electrical, parasitics, corners, slack (setup +29.2 ps at SS, hold +4.8 ps at FF), macros, routing, rtl,
exceptions, constrained, clocks (mean insertion 186 ps at SS, skew 20.4 ps, port skew 12.1 ps) and sdc.

Open from this run: about 3,400 hold buffers, most on scan-in paths of the shift mode; the followpin along
the far edge stands 9 nm outside the die; the macro has no GDS in the kit, so the GDS holds its abstract.
