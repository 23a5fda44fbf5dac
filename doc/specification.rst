Bevel-MC specification
======================

Bevel-MC predicts motion-compensated samples for eight HEVC Main profile streams of up to 4096 x 4096 luma
samples in 4:2:0, at a core clock of 1.1 GHz on ASAP7. It contains eight copies of one prediction pipe,
``mc_pipe``, which is hardened once as a partition and placed eight times, and the top level ``bevel_mc``,
which holds the shared fetch logic. Stream *s* is served by pipe *s* (instances ``u_pipe0`` to ``u_pipe7``).

A pipe takes prediction-unit commands from the parser, finds the reference window of each command in its own
two-dimensional reference cache, fetches and decompresses the missing blocks, and filters the window with the
HEVC 8-tap luma and 4-tap chroma interpolation filters. It returns the intermediate prediction samples of
HEVC (14-bit range in 16 bits) to the reconstruction, in command order.

The ports, the output order and the registers are specified in the interface document, the compressed
reference format in the format document, and the integration rules in the integration notes.

Pipe
----

The pipe is a chain of six units.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Unit
     - Function
   * - ``mc_window``
     - Takes commands from a 6-entry queue, splits each plane of a command into sub-blocks and computes the
       reference window, the fractions and the clamp limits of each sub-block.
   * - ``mc_cache``
     - Holds 32 block tags in flops with lock counts and fill state, looks up the blocks of each sub-block,
       allocates victims and requests fills, and reads the window rows from the four SRAM macros.
   * - ``mc_align``
     - Selects each window row of a strip out of one or two cache lines and replicates the edge samples of
       columns outside the picture.
   * - ``mc_interp``
     - Filters each window row horizontally, queues the results and filters them vertically in ``LANES``
       lanes, then sends the predicted samples.
   * - ``mc_fill``
     - Looks up the coded length of each compressed block in a 4-entry length cache, issues length and
       data misses, holds the returning beats in a 24-beat fill buffer and writes decompressed lines.
   * - ``mc_decomp``
     - Expands one compressed 16 x 4 block at 8 samples a cycle in six pipeline stages, once all of the
       block's beats are in the buffer.

``LANES`` is 4. It is the only value in the allowed range of 3 to 5 at which every output beat of a
power-of-two block is full. The cell counts at 3, 4 and 5 lanes are recorded in the run records.

Sub-blocks and strips
~~~~~~~~~~~~~~~~~~~~~

Each command is read plane by plane, luma first. A plane is split into sub-blocks of at most 16 x 16 luma
samples or 8 x 8 Cb/Cr pairs, in raster order. Chroma is always handled as interleaved Cb/Cr pairs, so a
chroma row of *n* pairs is a row of 2\ *n* samples, and the filters take every second sample.

A sub-block is read in strips 2 x ``LANES`` = 8 samples wide, left to right. An 8-sample luma strip needs
15 window samples per row and 23 window rows for 16 output rows. An 8-sample chroma strip (4 pairs) needs 14
window samples (7 pairs) per row and 11 window rows for 8 output rows. A window row of a strip therefore
spans at most two 16-sample cache lines in both planes.

The interpolator always reads the full 8-tap (luma) or 4-tap (chroma) window, also for integer motion
vectors, so the latency of a command does not depend on its fractions.

Interpolation
~~~~~~~~~~~~~

The filters follow ITU-T H.265, section 8.5.3.3.3 (fractional sample interpolation process), for a bit depth
of 8, where shift1 is 0 and shift2 and shift3 are 6. The hardware computes, for each output sample:

* a horizontal sum ``h = sum f[xFrac][k] * ref[x + k - 3]`` (luma, 8 taps) or ``sum f[xFrac][k] * ref[x + k - 1]``
  (chroma, 4 taps of one component), where a fraction of 0 selects the single tap 64;
* the output ``h`` itself when ``yFrac`` is 0, else ``(sum f[yFrac][k] * h[y + k - 3]) >>> 6``.

For 8-bit samples this equals the standard's three cases exactly, because a sum of terms that are all
multiples of 64 is not changed by the shift. Reference sample positions outside the picture are clamped to
the nearest sample inside it, as the standard specifies.

Reference cache
~~~~~~~~~~~~~~~

A cache block covers 32 x 8 luma samples, or 16 Cb/Cr pairs x 8 rows, of one reference picture and plane,
which is 16 lines of 16 samples. Its tag is the DPB slot, the plane, and the block position in units of
32 samples and 8 rows. The 32 tags live in flops.

Even picture rows are stored in bank 0 and odd rows in bank 1, at address ``{block[4:0], row[2:1], line}``.
Each 128-bit line is split across two 256 x 64 macros that share address, enable and write enable: macro A
holds samples 0 to 7 and macro B samples 8 to 15. The four macros of a pipe are ``u_bank0_a``,
``u_bank0_b``, ``u_bank1_a`` and ``u_bank1_b``. The macros have no write mask, so a fill always writes a
whole line in one cycle, once both halves are decompressed. A fill write blocks a read of its bank in that
cycle, and the read is taken in the next free cycle.

The two banks serve alternate rows. A bank reads one line a cycle, so a window row that spans two lines
still arrives at one row a cycle overall. Window rows that clamp to the same picture row are read once and
repeated from the read register, so a window at a picture edge loads the banks no more than an interior one.

The blocks of the sub-block being read and of the next one are locked. A sub-block needs at most 8 blocks,
so at most 16 of the 32 blocks are locked, a victim always exists, and a 64 x 64 command cannot deadlock the
cache. A victim is chosen only among unlocked blocks that are not being filled: an invalid block while one
exists, otherwise the next eligible block after the last victim. So the first 32 blocks after a reset or a
new picture all stay in the cache.

A command with ``cmd_newpic`` waits until every fill of the pipe has landed and then invalidates every tag
and the length cache, because a DPB slot may hold a new picture. A disable does the same once the pipe is
idle, so a stream can be given a new DPB base or length map while it is disabled. Length beats requested
before an invalidation are dropped when they arrive.

Misses and fills
~~~~~~~~~~~~~~~~

A cache block is filled from the four compressed 16 x 4 blocks that it covers (those wholly outside the
picture are not fetched). Each compressed block needs its coded length, from 1 to 5 beats of 16 bytes. The
length comes from the length map of the reference picture, whose 128-bit beats each cover 32 blocks of one
block row. The pipe keeps recently used map beats in its length cache. A length miss is a one-beat read,
and a data miss is one burst of exactly the coded length.

The pipe raises a miss only when its fill buffer has room for every beat of the burst, and reserves that
room. So the shared read channel never waits for a pipe. The buffer holds 24 beats, which is one pipe's share
of the 200-cycle round trip stated in the integration notes on one shared read channel (200 / 8 = 25 beats,
rounded down to a multiple of 8).

A length nibble outside 1 to 5 is read as 5 beats, which never leaves the block's 128-byte slot. A beat
returned with an error response (``RRESP[1]`` set) is used as it is and sets the stream's sticky
``FILL_ERR`` bit. The samples of a block decoded from such a beat, or fetched with lengths from such a map
beat, are then undefined until the cache block or the length cache entry is replaced or invalidated. No
error can produce an illegal burst or stop a stream, and every command still returns exactly its beats.

The decompressor takes the bursts in arrival order and writes four lines per compressed block. It starts
on a burst only when all its beats are in the fill buffer, and takes eight cycles a block whatever the bits
hold. A
length-map beat goes straight into the length cache and needs no buffer room. A data miss waits while a
length read is outstanding, so a length beat always returns after every data burst issued before it. At
most 16 data bursts and two length reads are outstanding in a pipe.

Top level
---------

The top contains:

* in the west band, a command slice (2 entries) and a result slice (6 entries) for each stream, one
  register stage each;
* in the spine, the miss arbiter (round robin over pipes with a pending miss), the address unit, the AXI4
  read master, the read data register and the fill distribution;
* the AHB-Lite register port on ``hclk`` with its request and acknowledge handshakes into the ``clk``
  domain;
* one reset synchronizer for each clock domain.

Each pipe's misses enter a 4-entry queue. The arbiter grants one miss a cycle, round robin from the pipe
after the last one granted, while the 6-entry AR queue has a free entry. The address is formed in three
register stages, so a grant reaches ``ARVALID`` five cycles later. The read data is registered once at the
centre of the spine and broadcast to all pipes, each with its own ``fill_valid`` from the read ID.
``RREADY`` is high whenever the core is out of reset.

Budgets between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slices in the west band and the read data register at the centre of the spine are up to about 550 um
of wire away from the farthest partition pin. Those wires lie in register-to-register paths of the top, so
the partition's constraints leave the top most of the cycle: the partition's inputs (``cmd_*``, ``cfg_*``,
``fill_*``) arrive 550 ps after the clock and its outputs (``pred_*``, ``miss_*``, ``sts_*``) are required
550 ps before the next one. Each of these pins is registered beside the pin inside the partition, so the
partition needs only the wire from the pin to that register.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (``func``)
     - Period (``shift``)
     - Use
   * - ``clk``
     - 909 ps
     - 10 ns
     - every pipe and all top logic but the AHB-Lite port
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite port, asynchronous to ``clk``

ASAP7 scan flops have no asynchronous reset, so every functional register uses a synchronous reset from its
domain's reset synchronizer. The synchronizer output asserts as soon as its reset input asserts, and is
released two edges after the input is released. It gates every handshake output (``cmd_ready``,
``pred_valid``, ``axi_arvalid``, ``axi_rready``) so that no port offers or accepts a transfer from the moment
its reset asserts. In ``test_mode`` the synchronizer is bypassed.

``rst_n`` alone resets the whole core domain, including the AXI master and every pipe. ``hresetn`` alone
resets only the AHB-Lite side, and the streams keep running on their configuration.

A register access crosses from ``hclk`` to ``clk`` as a request toggle, and returns as an acknowledge
toggle, each through a two-stage synchronizer. The request word is held on the bus side until the
acknowledge returns, and has no reset. No reset, of either domain or of both in any order, can make the
core execute a request twice or execute one that the bus side did not start. While the core is in reset it
follows the request toggle without executing anything and answers each request with an error. It reports
itself down to the bus side, which then clears its toggle, and after its release it keeps following until
the bus side has closed the clear and kept it closed for 64 ``clk`` cycles. A reset that comes just after
a release can make the bus side close and open its clear once more in answer to the earlier flag, and the
quiet time outlasts that answer as long as ``hclk`` runs at no less than a fifteenth of ``clk``.
``hresetn`` never changes the toggle or the request word. An access that starts in the first eight
``hclk`` cycles and 72 ``clk`` cycles after the core leaves reset gets an ERROR response.

Clock tree budget
~~~~~~~~~~~~~~~~~

The ``clk`` port is on the south edge at the centre line. The top tree runs up the centre channel to the
centre of the spine, and as an H-tree along the spine to one clock pin at the centre of each partition's
spine edge. The top's own registers take their clock from the same level as the partition pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget at SS
   * - port to partition clock pin
     - 300 ps
   * - partition clock pin to flop or macro clock pin
     - 250 ps
   * - total, nominal
     - 550 ps
   * - total with the 5% late derate
     - 578 ps, under the 600 ps limit
   * - skew inside a partition
     - 30 ps
   * - skew between partition pins
     - 20 ps
   * - top registers against the mean
     - 20 ps
   * - left for on-chip variation
     - 30 ps, for a total of 100 ps

The SRAM clock pins hang on the register tree, not on a separate macro tree.

Latency and throughput
----------------------

A hit command accepted by an idle pipe gives its first samples at the top's prediction port within 23 core
cycles. The plan for each stage, counted from the edge that accepts the command at the top port, is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
   * - 1
     - command register slice
     - top, west band
   * - 2
     - partition input register
     - ``mc_window``
   * - 3
     - window origin, fractions and clamp
     - ``mc_window``
   * - 4
     - lookup of up to four blocks
     - ``mc_cache``
   * - 5
     - hit decision and first line addresses
     - ``mc_cache``
   * - 6 to 13
     - first eight window rows read
     - macros
   * - 7 to 14
     - read register beside the macro pins
     - ``mc_cache``
   * - 8 to 15
     - alignment
     - ``mc_align``
   * - 9 to 17
     - horizontal filter, two stages
     - ``mc_interp``
   * - 18 to 19
     - vertical filter, two stages
     - ``mc_interp``
   * - 20
     - partition output register
     - ``mc_interp``
   * - 21
     - result register slice
     - top, west band

With every block a hit and the prediction port ready, each pipe sends ``LANES`` samples every cycle from the
first to the last sample of a run of 16 x 16 commands. A 16 x 16 command produces 64 luma beats from 46
window rows and 32 chroma beats from 22 window rows, so the banks, which deliver one row a cycle, have 28
spare cycles per command. The horizontal stage runs ahead into the row queue and so hides the preload of the
next strip (7 rows for luma, 3 for chroma).

Floorplan
---------

Partition
~~~~~~~~~

A partition is about 116 x 92 um. Its signal pins are all on the spine edge (the south edge in the
partition's own frame) on M5 and M3, with the clock pin at the centre of that edge. Bank 0 (A above B)
stands flush with the west and far edges, flipped (MY) so its pins face east. Bank 1 stands flush with the
east and far edges, unflipped, so its pins face west. The read registers sit beside the macro pins, the
datapath fills the middle and the near side. The outline is set from the first synthesis so that standard
cells fill 53% of the core less the macros at final placement. Partitions route on M1 to M6.

Top
~~~

The die is about 515 x 250 um, a ratio of about 2. A 15 um band on the west edge holds the stream ports and
their register slices. Two rows of four partitions sit east of it with 10 um plain channels between columns,
and a spine about 50 um tall between the rows holds the rest of the top logic. The top row is placed R0 and
the bottom row MX, so every partition's pin edge faces the spine. The AXI4 pins sit at the centre of the
north edge, the AHB-Lite pins on the south edge east of centre, and ``clk``, ``hclk`` and the resets at the
centre of the south edge. Stream pins run down the west edge, stream 0 at the north. The top routes up to M7.

The plan's outlines assumed 26,000 cells a pipe. The pipe has about 40,000 (11,250 of them registers), so
the outlines are derived from the synthesized area instead. The partition's width is its height plus
13.75 um, which makes 15 + 4 *W* + 3 x 10 twice 2 *H* + 50, so the die comes out about twice as wide as
tall. A pin band of 2.16 um with no rows or straps runs along the partition's spine edge, and the two
macros of a bank stand 2.16 um apart, so the router can reach the pins between them.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Value
   * - macro ``fakeram_256x64``
     - 16.72 x 42.0 um, 702 um2
   * - macros per partition
     - 4, 2,809 um2
   * - partition outline
     - 139.536 x 127.440 um; standard cells 52.9% of the core less the macros and their halos
   * - top die
     - 608.256 x 319.410 um, 1.90:1; west band 15.12 um, channels 9.94 um, spine 51.84 um
   * - plan outlines, for comparison
     - partition 116 x 92 um, die 515 x 250 um

Power
-----

A partition has M1 and M2 followpins, M5 straps that also cross the macros' M4 supply pins, and M6 straps
that are its supply pins. The top has M7 straps, which meet the partitions' M6 pins, and M8 and M9 straps.
The top is fed at bump sites on M9, 40 um apart on each rail.

The static drop limit of 3% per rail is shared as 1.0% inside a partition and 2.0% at the top, because the
drops of the two levels add. The analysis runs at the typical corner's supply of 0.7 V, so the shares are
7 mV and 14 mV. Each macro counts
3.5 mW on top of its Liberty power (about 3.1 mW at 1.1 GHz), so the analysis never counts less than the
specified load and is pessimistic by up to the Liberty share. Figures that rest on the macro's typical-only
Liberty are estimates.

Timing and DFT
--------------

Constraints are in ps, one file set for each of ``func`` and ``shift``, arranged by clock and interface.
Cells and nets get 5% early and late derates, and the macros 10%, because their Liberty is typical only.
Setup uncertainty is 25 ps and hold uncertainty 8 ps. Port budgets count from the mean clock arrival at
the block's registers, because the parser, the reconstruction and the memory fabric are balanced to the same
clock root. Every partition port except clock, reset and scan is registered inside the partition, and every
top port is registered in the west band or beside its pins.

Synthesis turns the enables of register groups into clock gates (``ICGx1_ASAP7_75t_L``), which removes
the hold multiplexer of each stored bit. The scan stage connects the test enable of every gate to
``scan_en``, so every register shifts in scan mode.

LVT is the main threshold flavour. SLVT is used only where a path needs it, on at most 35% of the cells.

Scan is mux-D with SDFH flops, whose QN output inverts the chain. Each pipe has four chains on ``clk``; the
top has four chains on ``clk`` and one on ``hclk``. Each chain is on one clock and stitched by location, and
no chain ends on a synchronizer's first stage.

The SRAM read path
~~~~~~~~~~~~~~~~~~

Each read carries the macro's 218 ps access (240 ps with the 10% derate) plus the wire from two macros into
one register. The read register sits beside both macros' pins with no logic before it, so the path keeps
over half the 909 ps period in hand. The figure rests on the typical-only macro model and is an estimate.
