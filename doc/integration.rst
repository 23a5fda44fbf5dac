Integration notes
=================

Bevel-MC is delivered as a hardened top level, ``bevel_mc``, that contains eight placed copies of the
hardened partition ``mc_pipe``. You integrate the top as one macro, with the views that ``make handoff``
writes (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and the pin orders). The views of release 1.1
are in ``build/handoff/bevel_mc_eco`` and have the same file and cell names as those of release 1.0 in
``build/handoff/bevel_mc``. The ECO's sign-off holds its ports, pins, pin order and outline to those of
release 1.0, and the hand-off checks its pin order against the committed one.

Clocks
------

``clk`` runs at 1.1 GHz and ``hclk`` at 400 MHz in the functional mode. The two are asynchronous to each
other. ``hclk`` must run at no less than a fifteenth of ``clk`` (73 MHz at 1.1 GHz), because the register
crossing's recovery from a core reset is timed in ``clk`` cycles, and at no more than 400 MHz, because the
register port's count of the core's down flag assumes more than two ``clk`` periods to an ``hclk`` period.

``clk`` must come from the same clock root as the parser, the reconstruction and the memory fabric's AXI4
port. Their registers must see the same mean arrival as Bevel-MC's own top-level registers, which is 383 ps
from the ``clk`` port at SS without derates (flat timing of the release run, runs P5 and T12). The port
budgets below count from that mean arrival. If your clock tree cannot balance to it, the budgets shrink by
the difference.

The insertion from the ``clk`` port to every flop and macro clock pin of both levels was measured by the
flat timing run of the release run, on the sign-off netlists and parasitics of both levels. The port's
outside driver is included. Balance the parser and the reconstruction to the mean, within the range below.

.. list-table:: ``clk`` insertion to all 97,849 flops and 32 macro clock pins, flat timing of the release run
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Spread (ps)
   * - SS, with derates
     - 343.4
     - 441.4
     - 393.6
     - 98.0
   * - SS, without derates
     - 361.4
     - 420.4
     - 393.1
     - 58.9
   * - TT, with derates
     - 263.1
     - 341.2
     - 302.2
     - 78.0
   * - TT, without derates
     - 277.0
     - 324.9
     - 301.8
     - 47.9
   * - FF, with derates
     - 214.6
     - 286.7
     - 252.2
     - 72.0
   * - FF, without derates
     - 225.9
     - 273.0
     - 251.9
     - 47.1

The spread stays within the specification's 100 ps at every corner (Bevel-MC specification, section Clock
tree budget). At SS with derates the earliest sink is a result slice register of stream 7 in the west band
and the latest an SRAM clock pin in pipe 7. The top's own registers arrive at 361 to 403 ps and the
partitions' flops and macros at 375 to 420 ps (SS, without derates).

.. list-table:: Port budgets (share of the clock period left outside the block)
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``cmd_*``, ``pred_*``
     - ``clk``
     - 360 ps
   * - ``axi_*``
     - ``clk``
     - 450 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.25 ns
   * - ``scan_*``, ``test_mode``
     - their clock
     - 25% of the period

Every port is driven by, or drives, a register next to its pin. The outside driver is taken as
``BUFx4_ASAP7_75t_L`` and the outside load as 5 fF.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the AHB-Lite port. Both are active low and may assert at
any time, in any order. Bevel-MC synchronizes each to its own clock. A synchronizer output asserts with its
input and is released two clock edges after the input rises, or three when its first stage resolves late. In
``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every pipe, the arbiter, the AXI4 master and the registers are reset, so every stream is disabled.
       ``cmd_ready``, ``pred_valid``, ``axi_arvalid`` and ``axi_rready`` are 0 from the moment ``rst_n``
       asserts. Accepted commands and outstanding bursts are dropped. The AHB-Lite port stays up. It
       answers a stream-register access with ERROR after 8 wait states while the core stays in reset, and
       holds one that arrives after the release until the core is up.
   * - ``hresetn`` alone
     - Only the AHB-Lite port is reset. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` OKAY from the moment
       ``hresetn`` asserts. An access in progress is abandoned, and the core executes it once or not at
       all. The streams keep running on their configuration, and an access in the first cycle after the
       reset ends is served normally.
   * - both
     - Each side behaves as when it is reset alone, whatever the order of assertion and release. The core
       never executes a request twice, nor one that the bus side did not start. A stream-register access
       after both are released is held until the core is up.

``rst_n`` must stay low for at least nine ``hclk`` periods (22.5 ns at 400 MHz, 122.7 ns at a fifteenth of
``clk``). The register port needs that time to see the reset as complete. After a shorter pulse, a
stream-register access taken while the core settles can get ERROR, and one taken right after a pulse of
less than 6 T\ :sub:`hclk` - 4 T\ :sub:`clk` always does. ``hresetn`` must be low at one rising edge of
``hclk`` at least.

The first stream-register access after a core reset is held with OKAY wait states until the core is up,
which takes up to 40 wait states at the nominal clocks (100 ns) and 18 at the slowest ``hclk`` (245 ns).
That is more than the 16 wait states that AHB-Lite slaves usually keep to, so the fabric must not time out
this slave in fewer than 40. It happens once after each core reset, and it replaces release 1.0's ERROR
window, which software had to wait out or retry. While ``rst_n`` stays low, such an access gets ERROR after
8 wait states, so a long core reset never stalls the bus. ``ID`` and unmapped addresses are answered at once
in every state of the core. The bounds are derived in the specification, section Register access after a
core reset.

Memory fabric
-------------

AXI4 requires the reset of an interface to be common to master and slave. The memory fabric's port that
serves Bevel-MC's read master must therefore be reset together with ``rst_n``. Bursts that are
outstanding when ``rst_n`` asserts are dropped on both sides, and the fabric must return no data for them
after the reset, because the pipes would take such beats as fill data.

The read master issues INCR bursts of 1 to 5 beats of 16 bytes, never across a 4 KB boundary, with the pipe
number as ``ARID`` (interface document, section AXI4 read master). Each ID's data must return in order.
Data of different IDs may return in any order and may interleave beat by beat. ``RREADY`` is 1 whenever the
core is out of reset, so the read data channel never waits.

The fill buffers are sized for a round trip of 200 core cycles from ``ARVALID`` to the last beat. A longer
round trip lowers the miss bandwidth of each pipe but does not stop it. An error response (``RRESP[1]``
set) is passed to the pipe, which uses the data as returned and sets the stream's sticky ``FILL_ERR``
status bit. Samples that depend on such data are undefined until, at the latest, the next picture or
disable, but the stream never stops and every burst stays legal.

Programming a stream
--------------------

The registers are listed in the interface document, section Registers, and the memory layout that they
describe in the format document. After a core reset every stream is disabled, and ``STATUS.IDLE`` reads 1
from the first access after the reset.

1. Release ``rst_n`` after at least nine ``hclk`` periods. You can read ``ID`` (0x42430108) at any time,
   and the first register write may follow at once, because the port holds it until the core is up.
2. Write ``PIC_SIZE``, ``DPB_BASE``, ``SLOT_STRIDE``, ``CHROMA_OFFSET``, ``LENMAP_OFFSET`` and ``ROW_PAGES``,
   in any order.
3. Set ``CTRL.ENABLE``, and ``cmd_ready`` rises.
4. Send the first command of each new picture with ``cmd_newpic`` set.

To change a stream's configuration:

1. Clear ``CTRL.ENABLE``. ``cmd_ready`` falls, and every command already accepted returns all its beats.
2. Poll ``STATUS`` until ``IDLE`` reads 1. The pipe has then drained its commands and bursts and
   invalidated its cache. Its last beats can still wait in the top's result slice while ``pred_ready`` is 0.
3. Write the new configuration, then set ``CTRL.ENABLE`` again.

A configuration write while the stream is enabled or not idle is dropped and sets ``STATUS.CFG_ERR``. Clear
``CFG_ERR`` and ``FILL_ERR`` by writing 1 to them. Pictures must be a multiple of 16 luma samples wide and 8
rows tall, at most 4096 x 4096.

Power
-----

The static drop limit of 3% per rail is shared between the levels, because their drops add. The analysis
runs at the typical corner's 0.7 V supply.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Static IR drop
     - Run
   * - ``mc_pipe``, inside the partition
     - 1.0% (7 mV)
     - 0.19% (1.3 mV), estimate
     - P5
   * - ``bevel_mc``, from the bumps to the partition pins
     - 2.0% (14 mV)
     - 0.89% (6.2 mV), estimate
     - T12
   * - sum
     - 3.0%
     - 1.08%
     -

The top is fed from bumps on M9. Each rail has a bump every 40 um in both directions, and the VSS array sits
half a pitch off the VDD array in x and y. The first VDD bump is at (17.5, 15.0) um and the first VSS bump at
(37.5, 35.0) um, with 16 um pads, which gives 120 VDD bumps and 105 VSS bumps on the die. The sign-off
configuration feeds each bump at eight points on the two M9 straps under its pad. Your package must provide
these sites, or the IR figures above no longer hold.

Scan
----

Scan is mux-D with SDFH flops, whose QN output inverts. Every register of both levels is on a chain except
the four flops of the two reset synchronizers. Clock gates take ``scan_en`` as their test enable, so every
gated register shifts.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and ``rst_n`` and ``hresetn`` at 1, and run both clocks at
100 MHz or slower. Data enters on the rising edge of each chain's clock. The ``shift`` mode constraints time
the chains at 10 ns with a quarter period outside the block at every scan port.

.. list-table:: Scan chains, chain lists of the layouts of runs P5 and T12
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - Chain
     - Clock
     - Flops
     - Data at ``scan_out``
   * - 4\ *p*, 4\ *p* + 1, 4\ *p* + 2
     - chains 0 to 2 of pipe *p*
     - ``clk``
     - 2,812 each
     - true
   * - 4\ *p* + 3
     - chain 3 of pipe *p*
     - ``clk``
     - 2,813
     - inverted
   * - 32
     - top chain
     - ``clk``
     - 1,963
     - inverted
   * - 33 to 35
     - top chains
     - ``clk``
     - 1,964 each
     - true
   * - 36
     - top chain
     - ``hclk``
     - 90 in release 1.0, 101 in release 1.1
     - true in release 1.0, inverted in release 1.1

Release 1.1 appends its 11 new registers of the register port to the end of chain 36, which then ends on
``u_ahb_slave.hold_count[1]``. A pipe's chains pass through the top with buffers only, and so do the top's own chains. Each chain has one inversion per flop and no
inverter on its path, so an even length delivers the data true and an odd length inverted. The scan shift
check (``make scan-shift-pipe``, ``make scan-shift-top``) traces every chain through the routed netlists and
reports its length and polarity.

Pin orders
----------

``doc/pin_order/bevel_mc.pin_order`` and ``doc/pin_order/mc_pipe.pin_order`` are written from the signed-off
layouts by ``make pin-order``, and ``make handoff`` checks them. After a first line that names the generator,
each lists every signal pin edge by edge, under a line ``#W``, ``#N``, ``#S`` or ``#E``. The west and east
edges run from north to south, and the north and south edges from west to east.

.. list-table:: ``bevel_mc``
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Pins
   * - West
     - The 1,080 stream pins on M4 and M6. Each stream has an eighth of the edge (38.0 um), stream 0 at the
       north and stream 7 at the south. Within a stream the ``pred_*`` pins lie north of the ``cmd_*`` pins.
   * - North
     - The 203 AXI4 pins on M5 and M7, within 40 um of the centre channel (x 281 to 354 um).
   * - South
     - From west to east: the 76 scan and test pins (x 20 to 309 um), then ``rst_n``, ``clk``, ``hclk``
       and ``hresetn`` on M5 at x 318.16, 321.18, 324.20 and 327.22 um, then the 93 AHB-Lite pins
       (x 333 to 401 um).
   * - East
     - none

Every signal pin of ``mc_pipe`` is on its spine edge, the south edge in its own frame. Placed in the top,
the north row shows that edge on its south side and the south row (MX) on its north side. From west to east
the edge carries, in run P5's layout:

.. list-table:: ``mc_pipe`` spine edge
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - x (um)
   * - ``pred_*``
     - 68
     - M3
     - 31 to 36
   * - ``cmd_*``
     - 67
     - M5
     - 56 to 63
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 11
     - M3
     - 67 to 68
   * - ``clk``
     - 1
     - M5
     - 69.768, the centre
   * - ``fill_*``
     - 131
     - M5
     - 100 to 112
   * - ``miss_*``
     - 29
     - M5
     - 124 to 127
   * - ``cfg_*``, ``sts_*``
     - 25
     - M3
     - 129 to 131

The partition's supply pins are its M6 straps, which the top's M7 straps meet.

1200 MHz speed grade
--------------------

Release 1.2 adds a grade of Bevel-MC whose core runs at 1.2 GHz, built as the levels ``mc_pipe_1200`` and
``bevel_mc_1200`` with the function of release 1.1. The grade is pin-compatible with release 1.1. Its top
has the same outline (620.352 x 312.120 um), the same pin positions and pin order, and the same bump sites,
and its partition keeps release 1.0's outline, pins and pin order. Only the cells and wiring inside each
outline are built again, so you can place the grade where release 1.1 stands without a change to your
floorplan or package.

The grade is signed off as release 1.2. Its views, clock insertion and spread, scan chain lengths and drop
figures come from its own layouts and sign-off runs, and its sign-off figures stand beside those of the other
releases in the README, section Targets and results. The figures elsewhere in these notes are those of
releases 1.0 and 1.1.

.. list-table:: What your SoC provides
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1
     - 1200 MHz grade
   * - ``clk``
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - ``hclk``
     - 73.3 MHz (13.635 ns) to 400 MHz
     - unchanged, 73.3 MHz to 400 MHz
   * - ``rst_n`` low time
     - at least nine ``hclk`` periods
     - unchanged, 22.5 ns at 400 MHz and 122.7 ns at 73.3 MHz, which is 148 ``clk`` cycles
   * - AHB-Lite time-out of the fabric
     - no fewer than 40 wait states
     - no fewer than 38 wait states, so a setting of 40 serves both
   * - port budgets outside the block
     - 360, 450 and 1,250 ps
     - unchanged
   * - pins, bumps and outline
     - those of release 1.0
     - unchanged

The slowest ``hclk`` stays 13.635 ns, although that is 16.4 periods of the faster ``clk`` rather than 15, so
you keep your fabric clock. The register port's bounds at 1.2 GHz are derived in the specification, section
1200 MHz speed grade. The held wait of the first access after a core reset is at most 38 wait states at
400 MHz and 17 (231.8 ns) at 73.3 MHz, and an access while ``rst_n`` stays low still gets ERROR after 8 wait
states. ``clk`` must come from the same root as the parser, the reconstruction and the memory fabric's AXI4
port, as for release 1.1. The mean arrival that you balance to comes from the grade's flat timing run.

What the SRAM model leaves open
-------------------------------

The ``fakeram_256x64`` macro has a typical-corner Liberty only, which every corner uses, and its GDS is left
empty. The following therefore rest on that model and are estimates:

* The timing of every path into and out of a macro at every corner. The macros are derated by 10% early and
  late in place of the 5% of cells and nets.
* The clock arrival at the 32 macro clock pins, which is part of the insertion and spread above.
* Power and static IR drop. Each macro counts 3.5 mW, the stated load at full activity, on top of its
  Liberty power (about 3.1 mW at 1.1 GHz). The top's workload power of 374 mW (run T12) is an estimate.
* DRC and LVS inside the macro, which sign-off takes as a black box at its LEF pins (runs P5 and T12). Your
  flow must merge the macro's own layout.
