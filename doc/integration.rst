Integration notes
=================

Bevel-MC is delivered as a hardened top level, ``bevel_mc``, that contains eight placed copies of the
hardened partition ``mc_pipe``. You integrate the top as one macro, with the views that ``make views`` writes
(GDS, LEF, Liberty for each corner, netlist, SPEF and SDC).

Clocks
------

``clk`` and ``hclk`` are asynchronous to each other, and ``hclk`` must run at no less than a fifteenth of
``clk`` (73 MHz at 1.1 GHz), because the register crossing's recovery from a core reset is timed in ``clk``
cycles. ``clk`` must come from the same clock root as the
parser, the reconstruction and the memory fabric's AXI4 port, balanced so that their registers see the same
mean arrival as Bevel-MC's own registers. The port budgets of the constraints count from that mean arrival.
If your clock tree cannot balance to it, the budgets below shrink by the difference.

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
any time. Bevel-MC synchronizes each to its own clock.

AXI4 requires the reset of an interface to be common to master and slave. The memory fabric's port that
serves Bevel-MC's read master must therefore be reset together with ``rst_n``. Bursts that are outstanding
when ``rst_n`` asserts are dropped on both sides.

After ``hresetn`` alone, the streams keep running on their configuration, and the first AHB-Lite transfer in
the first cycle after the reset ends is served normally. After ``rst_n``, wait about 100 ns before the first
register access, or retry an access that gets an ERROR response: the register port answers ERROR until the
crossing has recovered, eight ``hclk`` and 72 ``clk`` cycles after the reset ends.

Memory fabric
-------------

The read master issues INCR bursts of 1 to 5 beats of 16 bytes (``ARSIZE`` = 4), never across a 4 KB
boundary. ``ARID`` is the pipe number, and each ID's data must return in order. ``RREADY`` is high whenever
the core is out of reset, so the read data channel never waits. The fill buffers are sized for a round trip
of 200 core cycles from ``ARVALID`` to the last beat. A longer round trip lowers the miss bandwidth of each
pipe but does not stop it. An error response (``RRESP[1]`` set) is passed to the pipe, which uses the data
as returned and sets the stream's sticky ``FILL_ERR`` status bit. Samples that depend on such data are
undefined until, at the latest, the next picture or disable, but the stream never stops and every burst
stays legal.

Programming a stream
--------------------

1. Clear ``CTRL.ENABLE`` and wait until ``STATUS.IDLE`` reads 1.
2. Write ``PIC_SIZE``, ``DPB_BASE``, ``SLOT_STRIDE``, ``CHROMA_OFFSET``, ``LENMAP_OFFSET`` and ``ROW_PAGES``.
3. Set ``CTRL.ENABLE``.
4. Send the first command of each new picture with ``cmd_newpic`` set.

A configuration write while the stream is enabled or not idle is dropped and sets ``STATUS.CFG_ERR``.
Pictures must be a multiple of 16 luma samples wide and 8 rows tall, at most 4096 x 4096.

Power
-----

The top is fed from bumps on M9 whose sites are listed in the sign-off configuration. The static drop
budget of 3% per rail is split as 2.0% for the top and 1.0% for each partition. Each SRAM macro is counted at
3.5 mW on top of its Liberty power.

Scan
----

``scan_in`` and ``scan_out`` have 37 bits. Bit 4\ *p* + *c* is chain *c* of pipe *p*, bits 32 to 35 are the
top's chains on ``clk`` and bit 36 the top's chain on ``hclk``. Scan is mux-D. Hold ``scan_en`` and
``test_mode`` at 1 during shift, with both clocks at 100 MHz or slower. The chains are built from SDFH flops,
whose output inverts, so each chain delivers its data inverted or true according to the inversions along
it. The scan shift check (``make scan-shift-pipe``, ``make scan-shift-top``) reports the length and polarity
of every chain: in the partition every chain holds about 2,810 flops and inverts.
