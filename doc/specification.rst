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
Release 1.2 adds a grade of the block at a core clock of 1.2 GHz, with release 1.1's function on the same
pins (section 1200 MHz speed grade).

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

A command with ``cmd_newpic`` waits until every outstanding fill and length read of the pipe has landed and
then invalidates every tag and the length cache, because a DPB slot may hold a new picture. A disable does
the same once the pipe is idle, so a stream can be given a new DPB base or length map while it is disabled.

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

A pipe's enable is the stream's ``CTRL.ENABLE`` held high while the stream's command slice holds a command
or can still take one, so every command taken before a disable reaches the pipe, and the pipe reports idle
only once it has served them. The configuration lock and ``STATUS.IDLE`` therefore wait for the commands in
the slice too.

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
released two edges after the input is released, or three when its first stage resolves late. It gates every handshake output (``cmd_ready``,
``pred_valid``, ``axi_arvalid``, ``axi_rready``) so that no port offers or accepts a transfer from the moment
its reset asserts. In ``test_mode`` the synchronizer is bypassed.

The AHB-Lite slave can take an access in the first ``hclk`` cycle after ``hresetn`` rises, while its
synchronized reset is still low. It then holds off that reset for the two ``hclk`` edges after the one that
took the access, which covers a synchronizer whose first stage resolves late, so the access is served
normally. The hold-off lasts only while ``hresetn`` itself is high, so a reset that asserts again takes
effect at once.

``rst_n`` alone resets the whole core domain, including the AXI master and every pipe. ``hresetn`` alone
resets only the AHB-Lite side, and the streams keep running on their configuration.

A register access crosses from ``hclk`` to ``clk`` as a request toggle, and returns as an acknowledge
toggle, each through a two-stage synchronizer. The request word is held on the bus side until the
acknowledge returns, and has no reset. No reset, of either domain or of both in any order, can make the
core execute a request twice or execute one that the bus side did not start. While the core is in reset it
follows the request toggle without executing anything and answers each request with an error. The core
changes its error flag only on a ``clk`` edge that changes the acknowledge, so the flag is stable from the
toggle until the bus side has taken the response, and the bus side reads every answer as an error while
``core_up`` is low, because a start that its clear swallows gets no acknowledge. It reports
itself down to the bus side, which then clears its toggle, and after its release it keeps following until
the bus side has closed the clear and kept it closed for 64 ``clk`` cycles. ``hresetn`` never changes the
toggle or the request word. How the port answers an access while the core is not up is described in
Register access after a core reset below.

The quiet time covers a second core reset that comes while the bus side is still answering the release
from the first. The down flag can then be high for only two ``clk`` edges, and the core takes the clear that
is still open from the first reset as its own answer. By then the bus side has sampled the new flag, no later
than on the ``hclk`` edge on which it closes the clear for the earlier release, so it opens the clear again
at most two ``hclk`` edges after closing it (the second synchronizer stage and the clear register). A core
that ended its count inside that gap would have its request toggle cleared while it executes requests, and
would run the held request word again. The core's own synchronizer can take the close and the reopen on
edges one ``clk`` cycle further apart when one of them resolves late. The count ends on its last closed
sample, so the quiet time must be one cycle longer than the longest closed run.

.. list-table:: Quiet time at the slowest ``hclk`` (a fifteenth of ``clk``)
   :header-rows: 1

   * - Item
     - ``clk`` cycles
   * - clear closed between the two answers, two ``hclk`` periods
     - 30
   * - late resolution in the core's synchronizer
     - 1
   * - longest closed run that the core can count
     - 31
   * - smallest safe quiet time
     - 32
   * - quiet time of the design
     - 64

The design's 64 cycles are twice the minimum, and would still hold with ``hclk`` at a thirty-first of
``clk``. The crossing testbench reaches the closed run of 30 cycles and fails with a quiet time of 30 (see
Verification, section Testbenches).

Register access after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the register port serves an access that arrives while the core is settling after a reset,
instead of answering ERROR. The bus side sees the core reset only through two flags that the crossing
synchronizes into ``hclk``. ``core_up`` is low from the first ``clk`` edge of a core reset until the quiet
time after the release has ended. The down flag is high from the first ``clk`` edge of the reset until the
core takes the bus side's clear answer after the release, and its synchronized copy is brought out of the
crossing as ``core_down``. Neither flag adds a synchronizer, and the toggles, the clear and the quiet time
are those of release 1.0.

The slave takes an access as in release 1.0 and then decides as follows.

* An access of another size than 32 bits gets ERROR at once.
* An access to ``ID`` or to an unmapped address is answered at once with OKAY, whatever the state of the
  core, because it never crosses into the ``clk`` domain.
* An access to a stream register with ``core_up`` high starts its request at once, as in release 1.0.
* An access to a stream register with ``core_up`` low is held with OKAY wait states. It gets ERROR as soon
  as the down flag has been high for 8 consecutive ``hclk`` samples while it is held, so a long core reset
  never stalls the bus. Otherwise it starts its request when ``core_up`` rises, provided that the bus side
  saw the down flag of the last core reset high for at least 8 consecutive samples. A reset that was seen
  for fewer samples was shorter than the minimum below, and the held access gets ERROR instead.

A request starts only while ``core_up`` is high, so the hazards that the quiet time covers are unchanged,
and no request is executed twice or without the bus side having started it. An access taken with
``core_up`` high can still have to wait for the acknowledge of an earlier request that ``hresetn``
abandoned. If ``core_up`` falls during that wait, the access gets ERROR without starting. Release 1.0
started such a request once ``busy`` fell, which could happen after the bus side had closed its clear
between the answers to two core resets. The quiet time kept the core from executing it, and the access got
ERROR, but the request started while ``core_up`` was low.
The decision needs 11 registers on ``hclk``: the last seven samples of the down flag, a flag that the last
reset was seen for 8 samples, and a count of the down samples since the access was taken. They have no
reset, because ``hresetn`` must not change what the bus side knows of the core, and the core reset at
power-up fills them.

The figure of 8 samples lies between two counts, derived with every synchronizer resolving one edge late
where that is worse. Here T\ :sub:`clk` is the ``clk`` period and T\ :sub:`hclk` the ``hclk`` period. The
derivation holds for 2 T\ :sub:`clk` < T\ :sub:`hclk` <= 15 T\ :sub:`clk`, which contains every allowed pair
of clocks (``clk`` at 1.1 GHz and ``hclk`` from 400 MHz down to a fifteenth of ``clk``). The 1200 MHz grade
reaches 16.4 T\ :sub:`clk`, and section 1200 MHz speed grade gives its bounds.

.. list-table:: Down samples after a release that came before the access
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Bound
   * - reset synchronizer releases (two edges, one more when it resolves late)
     - 3 T\ :sub:`clk`
   * - the crossing drops the down flag
     - T\ :sub:`clk`
   * - down flag into ``hclk``, from the first edge after it falls, late resolution included
     - 3 edges
   * - the slave samples the synchronized flag
     - 1 edge
   * - high samples after the access, at most
     - floor(4 T\ :sub:`clk` / T\ :sub:`hclk`) + 3 = 4

.. list-table:: Down samples of a short ``rst_n`` pulse
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Bound
   * - down flag into ``hclk``, late resolution included
     - 3 T\ :sub:`hclk`
   * - the bus side opens its clear
     - T\ :sub:`hclk`
   * - clear into ``clk``, late resolution included, and the crossing drops the down flag
     - 4 T\ :sub:`clk`
   * - down flag high for at most
     - 4 T\ :sub:`hclk` + 4 T\ :sub:`clk`
   * - consecutive high samples, at most floor(high time / T\ :sub:`hclk`) + 2
     - 4 + floor(4 T\ :sub:`clk` / T\ :sub:`hclk`) + 2 = 7

So 8 samples separate a reset that the bus side must take as complete from both a release that has not
yet reached it and the round trip of a glitch.

Bounds at the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Minimum** ``rst_n`` **low time.** A down flag that is high for a time *W* gives at least
floor(*W* / T\ :sub:`hclk`) - 1 consecutive samples, and a pulse of length *L* keeps the flag high for more
than *L* + T\ :sub:`clk`, because the flag rises on the first ``clk`` edge after ``rst_n`` falls and falls no
earlier than the third after it rises. Eight samples therefore need

    L\ :sub:`min` = 9 T\ :sub:`hclk` - T\ :sub:`clk`

This also covers the two other needs of a held access, which are smaller in the allowed range of clocks:
``core_up`` must be low at the first ``hclk`` edge after the release (4 T\ :sub:`hclk` + T\ :sub:`clk`), and
the bus side's clear answer must have reached the core before the release, so that the down flag falls at
once (4 T\ :sub:`hclk` + 3 T\ :sub:`clk`). The integration notes require ``rst_n`` to stay low for at least
nine ``hclk`` periods, which rounds L\ :sub:`min` up.

**Shorter pulses.** A pulse shorter than

    L\ :sub:`err` = 6 T\ :sub:`hclk` - 4 T\ :sub:`clk`

keeps the down flag high for less than 6 T\ :sub:`hclk`, so the bus side sees it for at most 7 samples, and
an access taken right after it ends in ERROR. It is either started into a core that still follows the
request toggle, which answers with an error, or held and refused when ``core_up`` rises. A pulse between
L\ :sub:`err` and L\ :sub:`min` can be seen for 7 or for 8 samples, depending on the phase of the clocks,
so the access ends in ERROR or is served. No asynchronous bus side can time a pulse more finely than its own
samples. In every case the access is executed at most once, and only as the bus side started it.

**ERROR wait.** An access held while ``rst_n`` stays low gets its ERROR response after 8 OKAY wait states,
at any pair of clocks. That is 20 ns at the nominal clocks and 109 ns at the slowest ``hclk``. An access
that starts less than 4 T\ :sub:`hclk` + T\ :sub:`clk` after ``rst_n`` falls can still see ``core_up`` high,
and is then started and answered with ERROR by the core, with fewer wait states.

**Held wait.** An access taken in the first ``hclk`` cycle after the release waits for the whole release of
the crossing and then for its own crossing:

.. list-table:: Largest held wait
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - ``clk``
     - ``hclk``
   * - reset synchronizer releases and the crossing drops the down flag
     - 4
     -
   * - down flag into ``hclk``, late resolution included
     -
     - 3
   * - the bus side closes its clear
     -
     - 1
   * - closed clear into ``clk``, late resolution included
     - 3
     -
   * - quiet time
     - 64
     -
   * - ``core_up`` into ``hclk``, late resolution included
     -
     - 3
   * - the slave leaves the held state and starts the request
     -
     - 2
   * - request toggle into ``clk``, late resolution included
     - 3
     -
   * - the core executes the access and toggles the acknowledge
     - 2
     -
   * - acknowledge into ``hclk``, late resolution included
     -
     - 3
   * - the slave takes the response
     -
     - 1
   * - total
     - 76
     - 13

The access therefore ends after at most 13 + floor(76 T\ :sub:`clk` / T\ :sub:`hclk`) OKAY wait states.

.. list-table:: Bounds at the register port
   :header-rows: 1
   :widths: 46 27 27

   * - Bound
     - Nominal clocks (1.1 GHz, 400 MHz)
     - Slowest ``hclk`` (``clk`` / 15)
   * - minimum ``rst_n`` low time, 9 T\ :sub:`hclk` - T\ :sub:`clk`
     - 21.6 ns
     - 121.8 ns (134 ``clk`` cycles)
   * - required ``rst_n`` low time, nine ``hclk`` periods
     - 22.5 ns
     - 122.7 ns (135 ``clk`` cycles)
   * - shorter pulses that always give ERROR, below 6 T\ :sub:`hclk` - 4 T\ :sub:`clk`
     - 11.4 ns
     - 78.2 ns
   * - ERROR wait while ``rst_n`` stays low
     - 8 wait states, 20 ns
     - 8 wait states, 109.1 ns
   * - largest held wait, 13 + floor(76 T\ :sub:`clk` / T\ :sub:`hclk`)
     - 40 wait states, 100 ns
     - 18 wait states, 245.4 ns

The held wait exceeds the 16 wait states that AHB-Lite slaves usually keep to. It is accepted because it
happens once after each core reset, for the first access only, and in place of an ERROR response that
software would have to retry. The fabric must not time out a slave in fewer than 40 wait states at the
nominal clocks.

Release 1.0 answers every access that it takes with ``core_up`` low with ERROR, ``ID`` and unmapped
addresses included. The release notes give both releases' behaviour.

Clock tree budget
~~~~~~~~~~~~~~~~~

The ``clk`` port is on the south edge at the centre line. The top tree runs up the centre channel to the
centre of the spine, and as an H-tree along the spine to one clock pin at the centre of each partition's
spine edge. The top's own registers take their clock from the same level as the partition pins. Each
leaf of the top's registers is delayed until the mean arrival of its registers lies at the middle of the
partitions' flop arrivals, which the partition views give as the shortest and longest tree behind the clock
pin. The partitions' budgets count from that middle, and the top's registers then lie inside the
partitions' range, so they do not widen the spread.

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
     - read register, with no logic before it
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

The rate is specified for runs of 16 x 16 commands. The banks deliver one window row a cycle, so runs of
commands with fewer beats than window rows, such as 8 x 4 or 4 x 8, send fewer samples a cycle.

Floorplan
---------

The plan drew a partition of about 116 x 92 um and a die of about 515 x 250 um for 26,000 cells a pipe.
The pipe synthesized to 40,009 standard cells, 11,249 of them registers, so both outlines are derived from
the synthesized area as given below, and both are larger than the plan's.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Value
   * - macro ``fakeram_256x64``
     - 16.72 x 42.0 um, 702 um2
   * - partition outline
     - 139.536 x 127.440 um, 0.0178 mm2
   * - top die
     - 620.352 x 312.120 um, 1.99:1, 0.194 mm2 (193,624 um2)
   * - west band, channels, spine
     - 27.216 um, 9.936 um, 49.68 um
   * - die margins (south, north, east)
     - 4.32 um, 3.24 um, 5.184 um
   * - plan outlines, for comparison
     - partition 116 x 92 um, die 515 x 250 um

Partition
~~~~~~~~~

The partition is 139.536 x 127.440 um. Its signal pins are all on the spine edge (the south edge in the
partition's own frame) on M5 and M3, with the clock pin at the centre of that edge. Bank 0 (A above B)
stands flush with the west and far edges, flipped (MY) so its pins face east. Bank 1 stands flush with the
east and far edges, unflipped, so its pins face west. The two macros of a bank stand 2.16 um apart, so the
router can reach the pins between them, and a band 2.16 um deep with no rows or straps runs along the spine
edge for the pins. Partitions route on M1 to M6.

Standard cells fill 53% of the core less the macros and their 2.16 um halos. The outline follows from that:

* The synthesized netlist has 7,484.3 um2 of standard cells, with every flop counted at the size of the scan
  flop that replaces it.
* The macros, their gap and halos take two columns of (16.72 + 2.16) x (2 x 42.0 + 2.16 + 2.16) um, which
  is 3,335.0 um2.
* The core therefore needs 7,484.3 / 0.53 + 3,335.0 = 17,456 um2.
* The core is made 15.91 um wider than tall (13.75 um, plus the 2.16 um pin band that the height adds
  later). That gives a core height of 124.4 um, which is rounded to 58 rows of 2.16 um, 125.28 um. A
  multiple of 2.16 um holds both the 0.27 um rows and the macros' 0.048 um M4 pin tracks.
* The height is 125.28 + 2.16 = 127.44 um, and the width is 17,456 / 125.28 = 139.34 um, rounded up to
  the 0.432 um column grid, 139.536 um.
* Standard cells then fill 7,484.3 / (139.536 x 125.28 - 3,335.0) = 52.9% of the free core. At detailed
  placement the share is 51.5% (floorplan check of the release run).

The 13.75 um is chosen so that the die comes out twice as wide as tall with the plan's band, channels and
spine: 15 + 4\ *W* + 3 x 10 equals 2 x (2\ *H* + 50) when *W* = *H* + 13.75.

Top
~~~

The die is 620.352 x 312.120 um, a ratio of 1.99 and 193,624 um2, within the outline of RTL freeze
(194,300 um2). A band 27.216 um wide on the west edge holds the stream ports and their register slices.
Two rows of four partitions sit east of it with 9.936 um plain channels between columns, and a spine
49.68 um tall between the rows holds the rest of the top logic. The north row holds pipes 0 to 3 from west
to east, placed R0, and the south row pipes 7 to 4 from west to east, placed MX, so every partition's pin
edge faces the spine and the streams whose pins lie nearest the spine (3 and 4) take the far column. The
AXI4 pins sit at the centre of the north edge, the AHB-Lite pins on the south edge east of centre, ``clk``,
``hclk`` and the resets at the centre of the south edge, and the scan pins on the south edge west of
centre. Stream pins run down the west edge, stream 0 at the north. The top routes up to M7.

The die is derived from the partition outline:

* The first column starts at the 27 um band rounded up to the 0.432 um column grid, x = 27.216 um. The
  grid keeps the partitions' M3 and M5 pins on the top's tracks and their edges on whole sites.
* The column step is the partition width plus a 10 um channel, rounded down to the grid, 149.472 um. Each
  channel is therefore 9.936 um, and rounding down keeps it at or below 10 um.
* The width is 27.216 + 3 x 149.472 + 139.536 = 615.168 um plus an east margin of 5 um, rounded up to the
  grid, 620.352 um.
* The south row starts 4.32 um up (a 3 um margin rounded up to the 2.16 um row grid). At 2:1 the spine
  would be 620.352 / 2 - 2 x 127.44 - 4.32 - 3 = 47.98 um. The spine is held at 48 um or more and rounded
  to the row grid, 49.68 um, and the north row starts at 4.32 + 127.44 + 49.68 = 181.44 um.
* The height is 181.44 + 127.44 plus a north margin of 3 um, rounded up to the 0.27 um row, 312.120 um.

The band is wider than the plan's 15 um. At 15 um it held about 1,900 cells a stream, and the global route
overflowed on 344 edges where the band meets the spine, on the slices' own wiring and the hold buffers
of their inputs. The width for it comes from the north and south margins, which hold only port buffers.
The partition's command and result pins keep 10 um from its west corner, where the streams' wires turn
from the band into the spine.

Where the cells go
~~~~~~~~~~~~~~~~~~

The counts below come from the synthesized netlists of both levels: the partition's (40,009 standard cells
and 4 macros) and the top's (30,757 standard cells and the 8 partitions). A register counts to the unit
that its instance name begins with. A gate counts to the unit of the nearest registers that it feeds, or,
where it feeds none, to the unit of the registers that drive it. Placement is that of run P5 in the
partition, given in its own frame with the spine edge at y = 0, and that of run T12 at the top.

.. list-table:: Pipe, by unit
   :header-rows: 1
   :widths: 24 10 10 56

   * - Unit (instance)
     - Cells
     - Registers
     - Placement
   * - ``mc_interp`` (``u_interp``)
     - 18,866
     - 3,932
     - west third from the spine edge to the far edge, between bank 0 and the centre (x 18 to 58 um),
       beside the prediction pins
   * - ``mc_cache`` (``u_cache``)
     - 6,258
     - 1,633
     - the four macros against the west and east edges on the far side, the tags along the spine edge east
       of centre (x 85 to 123 um), and the read sequencer and both read registers between the banks
       (x 46 to 80 um)
   * - ``mc_decomp`` (``u_fill.u_decomp``)
     - 6,066
     - 881
     - east half, far side (x 73 to 115 um, y 57 to 122 um)
   * - fill buffer (``u_fill.u_buffer``)
     - 3,683
     - 3,072
     - east half, beside the decompressor (x 80 to 116 um)
   * - ``mc_align`` (``u_align``)
     - 1,521
     - 264
     - centre, far half (x 57 to 70 um, y 80 to 101 um)
   * - ``mc_fill`` control (``u_fill``)
     - 1,156
     - 435
     - east end of the spine edge, beside the miss pins (x 100 to 134 um)
   * - length cache (``u_fill.u_length_cache``)
     - 858
     - 477
     - east end of the spine edge (x 91 to 136 um)
   * - command queue (``u_cmd_fifo``)
     - 781
     - 401
     - spine edge, beside the command pins (x 56 to 76 um)
   * - ``mc_window`` (``u_window``)
     - 727
     - 125
     - beside the command queue (x 68 to 77 um)
   * - configuration, status and port gates of ``mc_pipe``
     - 93
     - 29
     - spine edge
   * - total
     - 40,009
     - 11,249
     - and 4 macros

.. list-table:: Top, by unit
   :header-rows: 1
   :widths: 24 10 10 56

   * - Unit (instance)
     - Cells
     - Registers
     - Placement
   * - result slices (``g_stream[s].u_pred_slice``)
     - 12,402
     - 3,232
     - west band, each stream's in the eighth of the band beside its pins
   * - command slices (``g_stream[s].u_cmd_slice``)
     - 3,929
     - 1,080
     - west band, with the result slice of the same stream
   * - register file (``u_regfile``)
     - 6,138
     - 1,688
     - spine, around the centre channel
   * - miss queues and arbiter (``u_miss_arbiter``)
     - 3,759
     - 946
     - each pipe's queue in a region beside that partition's miss pins, the arbiter in the spine
   * - address unit (``u_address``)
     - 1,859
     - 400
     - spine centre
   * - register crossing (``u_handshake``)
     - 1,217
     - 129
     - spine centre and the south row's centre channel
   * - AXI4 read address channel (``u_axi_read``)
     - 960
     - 286
     - the north row's centre channel, toward the AXI4 pins
   * - read data register (``u_fill_route``)
     - 289
     - 138
     - a region at the spine centre, just east of the channel (x 343 to 373 um)
   * - AHB-Lite slave (``u_ahb_slave``)
     - 187
     - 46
     - the south row's centre channel, toward the AHB-Lite pins
   * - reset synchronizers
     - 17
     - 4
     - centre channel, the core's at the spine and the bus's beside the AHB-Lite slave
   * - total
     - 30,757
     - 7,949
     -

The pipe has 40,009 cells against the plan's estimate of about 26,000,
and the top's own logic 30,757 against about 12,000. Most of the excess is storage. The pipe's 11,249
registers, the 3,168 inverters on their QN outputs and 1,319 clock gates make 15,736 cells. The
interpolator's 16-row ring (1,920 bits) and row queue (1,080 bits) and the 24-beat fill buffer (3,072 bits)
hold more than half of the registers, and the interpolator alone is 47% of the pipe. At the top, each
stream's result slice holds six 66-bit entries to cover the registered ready loop, 3,168 bits in all, and
the register file holds 1,688 bits, 512 of them in the hit and miss counters. The top's 7,949 registers are
a quarter of its cells.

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
one register. The read register has no logic before it. In the routed partition (run P5) both read
registers lie between the banks, about 30 to 50 um of wire from the macro pins, and the partition meets
setup at SS with +36.0 ps (run P5). Paths through the macros rest on the typical-only macro model, so their
figures are estimates.

1200 MHz speed grade
--------------------

Release 1.2 adds a faster grade of the block. Both levels close with ``clk`` at 1.2 GHz at SS, 0.63 V, 100 C
with on-chip variation, and hold is met at FF. The grade has the function of release 1.1, because its
synthesis reads release 1.0's RTL with the ECO's patch applied. Its levels are ``mc_pipe_1200`` and
``bevel_mc_1200``, and the clock, mode and port names are those of release 1.0. The partition and the top keep
release 1.0's outlines, pin positions and pin orders, and the top keeps its bump sites, so the grade replaces
release 1.1 without a change outside the block. Only the cells and wiring inside each outline are built again.
Releases 1.0 and 1.1 stay as they are.

The outlines of the grade are fixed numbers, 139.536 x 127.440 um for the partition and 620.352 x 312.120 um
for the die. They are not derived from the synthesized area as in section Floorplan, because the partition
keeps its width of 139.536 um only while that area stays within -0.21% and +0.18% of release 1.0's. One
column of 0.432 um more would move the centre line, ``clk`` and every partition pin. Standard cells must fill
the partition's free core to 53% +- 3%.

Every target except the period is that of release 1.0. That includes the uncertainties, ``hclk`` at 400 MHz,
scan shift at 100 MHz, the port budgets outside the block, the insertion and spread limits, the SLVT share,
the drop shares, the routing layers, and the hit latency of at most 23 cycles at one sample per lane per cycle.
The sections below derive again what depends on the period.

Period
~~~~~~

The ``clk`` period of the grade is 833 ps. It is set in one place, ``constraints/clock_1200.sdc``, which the
functional constraints of both levels (``constraints/mc_pipe_1200/func.sdc`` and
``constraints/bevel_mc_1200/func.sdc``) and the top's shift constraints read. Every budget below that depends
on the period is computed from that value in the constraints. In the ``shift`` mode both clocks keep their
10 ns, and ``hclk`` keeps 2.5 ns in ``func``.

Budgets between the levels at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps 550 ps of each path between its own registers and a partition pin register, in both directions
and for the readies too, because its long wires do not shorten with the period. Its worst wires take 508 ps
from the west band and 502 ps from the centre of the spine, offset and derate included, as measured on
release 1.0's global routes. The partition keeps the rest of the period less the setup uncertainty,
833 - 25 - 550 = 258 ps, where it kept 909 - 25 - 550 = 334 ps. The partition's port constraints and the
top's partition budgets both compute this share from the clock period.

Each partition pin is registered beside the pin, so the partition needs only the wire and buffer between
them. Its worst expected paths, with SS LVT cells before the 5% derate and 40 ps of clock offset from the
mean arrival, are these:

.. list-table:: Partition pin paths against 258 ps
   :header-rows: 1
   :widths: 16 54 15 15

   * - Path
     - Delay
     - Total (ps)
     - Margin (ps)
   * - input
     - port buffer 20, wire of up to 60 um 30, write enable or hold multiplexer 60 and setup 23 make 133 ps,
       140 ps derated, and the offset is added
     - 180
     - 78
   * - output
     - clock to QN 49, wire of up to 60 um 30 and port buffer 20 make 99 ps, 104 ps derated, and the offset
       is added
     - 144
     - 114

A path with logic between a pin and its register (``cmd_valid`` into the command queue's count) takes more
than the 133 ps above, and its margin is read in the layout's reports. The hold budgets do not depend on the
period, so they stay at 0 ps on the inputs and -50 ps on the outputs. The top's reset tree gets 350 ps to
the partition's ``rst_n`` pins, 50 ps more than in release 1.0, which leaves 833 - 25 - 350 = 458 ps inside
the partition. At the grade's first global route the tree to the outer columns missed 300 ps by up to 25 ps,
while the partition's own reset paths kept 92 ps (run record The 1200 MHz grade).

SRAM read path at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~

Each read still carries the macro's 218 ps access, 240 ps with the 10% derate, and the wire from two macros
into one read register with no logic before it. The derated access alone is 29% of the 833 ps period, where
it was 26% of 909 ps. In release 1.0's routed partition (the layout of runs P6 and P7, which are equal), the
worst read path meets 909 ps with +569.6 ps at SS, so the path and the setup uncertainty take 339 ps. On the
same layout that path keeps about 833 - 339 = +494 ps. Both figures rest on the typical-only macro model and
are estimates.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The share outside the block stays as specified in ps, so the block's own share of each ``clk`` port path
shrinks by 76 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Block's share at 909 ps
     - Block's share at 833 ps
   * - ``cmd_*``, ``pred_*``
     - ``clk``
     - 360 ps
     - 909 - 25 - 360 = 524 ps
     - 833 - 25 - 360 = 448 ps
   * - ``axi_*``
     - ``clk``
     - 450 ps
     - 909 - 25 - 450 = 434 ps
     - 833 - 25 - 450 = 358 ps
   * - ``ahb_*``
     - ``hclk``
     - 1,250 ps
     - 2,500 - 25 - 1,250 = 1,225 ps
     - 1,225 ps, unchanged

In the functional mode a scan port keeps a quarter of its chain's clock period outside the block, rounded up
to a whole ps. That is ceil(833 / 4) = 209 ps on the ``clk`` chains (``scan_in`` and ``scan_out`` bits 0 to
35, and ``scan_en`` and ``test_mode`` against ``clk``) and on the partition's scan ports, and
ceil(2,500 / 4) = 625 ps on the ``hclk`` chain (bit 36, and the scan controls against ``hclk``). In the
``shift`` mode every port keeps 2,500 ps of the 10 ns period, as in release 1.0.

Reset and crossing exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each raw reset is bounded by one period of its own clock in each mode, and the paths between the two clocks
by one core period in both modes. Hold and removal checks on the raw resets and between the clocks are
dropped, for the reasons given in the constraints.

.. list-table::
   :header-rows: 1

   * - Bound
     - ``func``
     - ``shift``
   * - from ``rst_n``
     - 833 ps
     - 10 ns
   * - from ``hresetn``
     - 2,500 ps
     - 10 ns
   * - between ``clk`` and ``hclk``, both directions
     - 833 ps
     - 833 ps

An assertion of ``rst_n`` reaches the handshake gates at once through its synchronizer. Its path to
``cmd_ready`` and ``pred_valid`` on the west edge therefore has 833 - 25 - 360 = 448 ps and crosses most of
the die, and its path to ``axi_arvalid`` and ``axi_rready`` on the north edge has 833 - 25 - 450 = 358 ps
over a shorter distance. Both are read in the report of the first placement. The path from ``hresetn`` to
``ahb_hreadyout`` has 2,500 - 25 - 1,250 = 1,225 ps. A bound of one core period on ``hresetn`` would leave
it 833 - 25 - 1,250 = -442 ps before any cell.

Power and drop
~~~~~~~~~~~~~~

The drop limits stay 1.0% inside the partition and 2.0% at the top (7 mV and 14 mV at the typical corner's
0.7 V). The analysis runs with the activity at the grade's clock, so the dynamic power of the cells rises with
it, and each macro still counts 3.5 mW on top of its Liberty power. The grade's drop figures are those of its
sign-off runs, recorded in the README, section Targets and results, beside those of the other releases.

Register crossing at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slowest allowed ``hclk`` of the grade stays 13.635 ns (73.3 MHz), as in release 1.1, so a SoC that runs
release 1.1 keeps its fabric clock. A fifteenth of ``clk`` would be 80 MHz at 1.2 GHz. The fastest ``hclk``
stays 400 MHz. Against 833 ps the range is 3.0 to 16.4 core periods, where release 1.1 spans 2.75 to 15. The
bounds of section Register access after a core reset are counts of ``clk`` and ``hclk`` cycles, so the same
formulas give the grade's bounds with T\ :sub:`clk` = 0.833 ns. Each bound is largest at one end of the
range: a count of ``hclk`` cycles at 400 MHz, and a time or a count of ``clk`` cycles at 73.3 MHz. The two
tables of down samples there give at most 4 samples after an earlier release and at most 7 for a short pulse,
so a reset seen for 8 samples is still told apart from both.

The quiet time follows from the closed run of section Clocks and resets. The clear stays closed for
2 T\ :sub:`hclk`, which the core can sample on ceil(2 T\ :sub:`hclk` / T\ :sub:`clk`) edges. One more cycle
for late resolution and one for the end of the count give a smallest safe quiet time of
ceil(2 T\ :sub:`hclk` / T\ :sub:`clk`) + 2 cycles, which is the 32 of release 1.1 at a fifteenth of ``clk``.
The design's 64 cycles hold for ``hclk`` periods up to 31 T\ :sub:`clk`, 25.8 ns at 833 ps.

.. list-table:: Bounds of the register port at 1.2 GHz (T\ :sub:`clk` = 0.833 ns)
   :header-rows: 1
   :widths: 34 33 33

   * - Bound
     - ``hclk`` 400 MHz (T\ :sub:`hclk` = 2.5 ns)
     - ``hclk`` 73.3 MHz (T\ :sub:`hclk` = 13.635 ns)
   * - ``hclk`` period in core periods
     - 2.5 / 0.833 = 3.0
     - 13.635 / 0.833 = 16.4
   * - down samples after an earlier release, floor(4 T\ :sub:`clk` / T\ :sub:`hclk`) + 3
     - floor(3.332 / 2.5) + 3 = 4
     - floor(3.332 / 13.635) + 3 = 3
   * - down samples of a short pulse, floor(4 T\ :sub:`clk` / T\ :sub:`hclk`) + 6
     - 1 + 6 = 7
     - 0 + 6 = 6
   * - minimum ``rst_n`` low time, L\ :sub:`min` = 9 T\ :sub:`hclk` - T\ :sub:`clk`
     - 22.5 - 0.833 = 21.667 ns
     - 122.715 - 0.833 = 121.882 ns (147 ``clk`` cycles)
   * - required ``rst_n`` low time, nine ``hclk`` periods
     - 22.5 ns
     - 122.715 ns (148 ``clk`` cycles)
   * - shorter pulses that always give ERROR, below L\ :sub:`err` = 6 T\ :sub:`hclk` - 4 T\ :sub:`clk`
     - 15.0 - 3.332 = 11.668 ns
     - 81.81 - 3.332 = 78.478 ns
   * - smallest safe quiet time, ceil(2 T\ :sub:`hclk` / T\ :sub:`clk`) + 2, against the design's 64
     - ceil(6.002) + 2 = 9 cycles
     - ceil(32.737) + 2 = 35 cycles
   * - ERROR wait while ``rst_n`` stays low, 8 wait states
     - 8 x 2.5 = 20.0 ns
     - 8 x 13.635 = 109.1 ns
   * - largest held wait, 13 + floor(76 T\ :sub:`clk` / T\ :sub:`hclk`), with 76 T\ :sub:`clk` = 63.308 ns
     - 13 + floor(25.32) = 38 wait states, 95.0 ns
     - 13 + floor(4.64) = 17 wait states, 231.8 ns

Counts of ``clk`` cycles are rounded up. The required low time is nine ``hclk`` periods at both grades, so a
SoC's reset timing for release 1.1 serves the grade. The held wait is two wait states shorter than release
1.1's 40 at 400 MHz, so a fabric that allows 40 also serves the grade. At the slowest ``hclk`` it is 13.6 ns
shorter than release 1.1's 245.4 ns. An access that starts less than 4 T\ :sub:`hclk` + T\ :sub:`clk` after
``rst_n`` falls (10.8 ns and 55.4 ns) can still see ``core_up`` high, as in release 1.1.
