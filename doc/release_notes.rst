Release notes
=============

Release 1.3
-----------

Release 1.3 mends three defects in the RTL of the top level, and only those. It is built as an ECO on both
current tops: release 1.1's top at 1.1 GHz (``bevel_mc_1_3``) and the 1200 MHz grade's top
(``bevel_mc_1200_1_3``). The partitions, ports, pin positions, pin orders, outlines and the hit latency are
those of the releases that each top replaces. Release 1.3 is commit 9900061: one ``make signoff`` from a clean checkout of it signed
off both tops (``bevel_mc_1_3`` with setup +36.6 ps at SS and hold +9.1 ps at FF, ``bevel_mc_1200_1_3`` with
+17.0 ps and +8.9 ps) beside releases 1.0, 1.1 and 1.2, and their final netlists are proved equal to the
patched RTL through the patched synthesis. The one-step proof of the final netlists ends without an answer, a
listed miss (run record Release run of release 1.3 from a clean checkout).

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Case
     - Defect in
     - Release 1.3
   * - ``CTRL.ENABLE`` cleared while the top's command slice holds accepted commands
     - 1.0, 1.1, 1.2
     - Every accepted command returns all its beats before ``IDLE`` reads 1 and before a configuration
       write is taken, and it is predicted from the configuration in force when it was accepted. Before,
       up to two commands stayed in the slice until the stream was enabled again, and ``IDLE`` read 1
       without them.
   * - A core reset in the few ``hclk`` cycles after the core answers a register access
     - 1.0, 1.1, 1.2
     - The access ends with OKAY and the register's value, or with ERROR. Before, the answer's error flag
       could change while the bus side loaded its response registers, which could then split into a
       one-cycle ERROR, a request that the bus side never took, or read data mixed from the register and 0.
   * - An access in the first ``hclk`` cycle after ``hresetn`` rises, with the bus reset synchronizer's first
       stage resolving late
     - 1.0, 1.1, 1.2
     - Served normally. Before, a read ended OKAY with 0x00000000 and was executed afterwards, and in
       releases 1.1 and 1.2 a write taken while the core was not up was lost with OKAY.

Release 1.2
-----------

Release 1.2 adds a 1200 MHz speed grade of the block, ``mc_pipe_1200`` and ``bevel_mc_1200``, with the
function of release 1.1 and ``clk`` at 1.2 GHz. It is pin-compatible with release 1.1, because the outlines,
pin positions, pin orders and bump sites are those of release 1.0. ``hclk`` keeps its range of 73.3 to
400 MHz, and the first register access after a core reset waits at most 38 wait states at 400 MHz. At
13.635 ns the minimum ``rst_n`` low time is 121.9 ns and the held wait at most 17 wait states. No RTL changes:
the grade is release 1.1's RTL laid out again for 833 ps. Release 1.2 is commit 0bd8f54: one ``make signoff``
from a clean checkout of it signed off both grade levels (``mc_pipe_1200`` with setup +13.3 ps at SS and hold
+6.6 ps at FF, ``bevel_mc_1200`` with +17.5 ps and +10.1 ps) beside releases 1.0 and 1.1, and every own check
of the grade passed (run record Release run of release 1.2 from a clean checkout).

Release 1.1
-----------

Release 1.1 changes the register port of the top level only. It is built as an ECO on the routed layout of
release 1.0, and the partition ``mc_pipe`` is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Release 1.0
     - Release 1.1
   * - stream register, 32-bit, with the core up
     - wait states, then the core's answer
     - unchanged
   * - stream register, while ``rst_n`` is low and stays low
     - ERROR at once
     - ERROR after 8 wait states
   * - stream register, in the first ``hclk`` cycle after ``rst_n`` rises or later in the window after it
     - ERROR
     - held until the core is up, then executed with OKAY
   * - held, and ``rst_n`` falls again for at least nine ``hclk`` periods before the request starts
     - no held access
     - ERROR
   * - stream register, right after a ``rst_n`` pulse shorter than 6 T\ :sub:`hclk` - 4 T\ :sub:`clk`
     - ERROR or OKAY, not specified
     - ERROR
   * - ``ID`` or an unmapped address, 32-bit
     - ERROR while the core is not up, else OKAY at once
     - OKAY at once in every state of the core
   * - another size
     - ERROR
     - unchanged
   * - ``hresetn`` during an access
     - the access is abandoned
     - unchanged, a held access too

Release 1.1 also requires ``rst_n`` to stay low for at least nine ``hclk`` periods, and ``hclk`` to run at no
more than 400 MHz. The first register access after a core reset can take up to 40 wait states at the nominal
clocks.

Release 1.0
-----------

In release 1.0 the register port answers ERROR to every access that it takes while the core is not up:
during a core reset and for up to eight ``hclk`` cycles and 72 ``clk`` cycles after ``rst_n`` rises, ``ID``
and unmapped addresses included. Software must wait out that window after each core reset (about 100 ns at
the nominal clocks) or retry an access that gets ERROR. ``make signoff`` still builds and signs off release
1.0, from the RTL in ``rtl/``.
