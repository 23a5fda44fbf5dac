Interface
=========

This document gives what is seen at the ports and registers of ``bevel_mc`` and ``mc_pipe``, fully enough to
verify the design from it. Times are in core clock cycles unless stated.

Top-level ports
---------------

The per-stream buses are packed, stream 0 in the low bits (for example ``cmd_x[9:0]`` is stream 0 and
``cmd_x[19:10]`` stream 1).

The 1200 MHz grade of release 1.2 has the same ports, widths and pin positions, with ``clk`` at 1.2 GHz. Its
wait-state bounds at the register port are given in the specification, section 1200 MHz speed grade.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB-Lite reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 8, 8
     - command handshake of each stream
   * - ``cmd_x``, ``cmd_y``
     - in
     - 10 each
     - block position in 4-sample luma units
   * - ``cmd_w``, ``cmd_h``
     - in
     - 4 each
     - block size: 4 x (``cmd_w`` + 1) by 4 x (``cmd_h`` + 1) luma samples
   * - ``cmd_mvx``, ``cmd_mvy``
     - in
     - 16 each
     - motion vector in quarter luma samples, two's complement
   * - ``cmd_ref``
     - in
     - 4
     - DPB slot of the reference picture
   * - ``cmd_newpic``
     - in
     - 1
     - first command of a new picture
   * - ``pred_valid``, ``pred_ready``
     - out, in
     - 8, 8
     - prediction handshake of each stream
   * - ``pred_data``
     - out
     - 64 each
     - four samples, lane *i* in bits 16\ *i* + 15 to 16\ *i*, two's complement
   * - ``pred_plane``
     - out
     - 1 each
     - 0 for luma, 1 for chroma
   * - ``pred_last``
     - out
     - 1 each
     - last beat of a command
   * - ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI4 read master: ``arid`` 4, ``araddr`` 40, ``arlen`` 8, ``arsize`` 3, ``arburst`` 2,
       ``arcache`` 4, ``arprot`` 3, ``rid`` 4, ``rdata`` 128, ``rresp`` 2, ``rlast``
   * - ``ahb_h*``
     - 
     - 
     - AHB-Lite slave: ``hsel``, ``haddr`` 12, ``htrans`` 2, ``hwrite``, ``hsize`` 3, ``hburst`` 3,
       ``hprot`` 4, ``hwdata`` 32, ``hready``, ``hreadyout``, ``hrdata`` 32, ``hresp``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37 each
     - scan chains, as the integration notes list them

Handshakes at the top ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command or a prediction beat is transferred on a rising edge of ``clk`` at which both valid and ready are
1. While valid is 1 and ready is 0, the sender holds its data. ``cmd_ready`` and ``pred_valid`` are 0 while
the core domain is in reset, from the moment ``rst_n`` asserts until the core leaves reset, and
``cmd_ready`` is 0 while the stream is disabled.

Commands
~~~~~~~~

A command predicts the block at luma position (4 x ``cmd_x``, 4 x ``cmd_y``) of size 4 x (``cmd_w`` + 1) by
4 x (``cmd_h`` + 1) from DPB slot ``cmd_ref``, displaced by (``cmd_mvx``, ``cmd_mvy``) quarter samples for
luma and eighth samples for chroma. The chroma block is half the luma block in each direction, at half its
position. The integer and fractional parts of the displacement are ``mv >>> 2`` and ``mv & 3`` for luma,
and ``mv >>> 3`` and ``mv & 7`` for chroma. Reference positions outside the picture are clamped to its edge.

``cmd_newpic`` marks the first command of a new picture. The pipe waits until every outstanding fill and
length read of the pipe has landed, then invalidates its whole cache before it looks up the command's blocks,
because a DPB slot may hold a new picture.

Prediction output order
~~~~~~~~~~~~~~~~~~~~~~~

The beats of each command follow the commands' order. Within a command:

1. All luma, then all chroma.
2. A plane is split into sub-blocks of 16 x 16 luma samples or 8 x 8 Cb/Cr pairs, in raster order within
   the block. Sub-blocks at the right and bottom may be smaller, in multiples of 4 samples or 2 pairs.
3. A sub-block is split into strips of 8 samples (luma) or 4 pairs (chroma), left to right. The last strip
   can be 4 samples or 2 pairs wide.
4. A strip is sent row by row, top to bottom, and each row as beats of 4 samples, left to right.

A chroma beat holds Cb, Cr, Cb, Cr of two pairs. Every beat is full. ``pred_plane`` and ``pred_last``
are 0 in every cycle in which ``pred_valid`` is 0. ``pred_last`` is 1 on the last chroma
beat of a command and 0 on every other beat. A command of *W* x *H* luma samples gives *W* x *H* / 4 luma
beats and *W* x *H* / 8 chroma beats.

Each sample is the intermediate prediction sample of ITU-T H.265, section 8.5.3.3.3, for 8-bit samples
(``predSampleLX``), before weighted prediction. Its value lies between -16,830 and 33,150, a span of
fewer than 65,536 values, and a lane holds it modulo 2\ :sup:`16`. Only luma at the half-sample
position in both directions can exceed 32,767, and only on extreme content (a checkerboard of 0 and 255
gives 33,150). A receiver that needs the exact value adds 65,536 to a lane that reads below -16,830 as
a signed number.

AXI4 read master
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Value
   * - ``axi_arid``
     - the pipe that missed, 0 to 7
   * - ``axi_araddr``
     - the block's 128-byte slot, or the 16-byte length-map beat, as the format document gives them
   * - ``axi_arlen``
     - the coded length in beats less 1 (0 to 4), and 0 for a length-map beat
   * - ``axi_arsize``, ``axi_arburst``
     - 4 (16 bytes), INCR
   * - ``axi_arcache``, ``axi_arprot``
     - 0011, 000
   * - ``axi_rready``
     - 1 whenever the core is out of reset

A read data beat with ``axi_rid`` = *p* goes to pipe *p* with its ``axi_rlast``. A beat with an ID from 8 to
15 is taken and discarded. ``axi_rresp[1]`` marks an error beat, and ``axi_rresp[0]`` is not used.

AHB-Lite port
~~~~~~~~~~~~~

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are 1, so IDLE
and BUSY transfers are ignored. ``ahb_hburst``, ``ahb_hprot``, ``ahb_haddr[1:0]`` and ``ahb_hwdata[31:28]``
are not used.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Response
   * - 32-bit access to a stream register, with the core up
     - OKAY, after wait states while the access crosses into the ``clk`` domain and back
   * - 32-bit access to a stream register in the first ``hclk`` cycle after ``rst_n`` rises, after a low
       time of at least nine ``hclk`` periods, or later while the core settles
     - held with OKAY wait states until the core is up, then executed: OKAY, and a read returns the
       register's value. At most 13 + floor(76 T\ :sub:`clk` / T\ :sub:`hclk`) wait states, 40 at the
       nominal clocks and 18 at the slowest ``hclk``
   * - 32-bit access to a stream register while ``rst_n`` is low and stays low
     - ERROR after at most 8 OKAY wait states, and a write is dropped
   * - held, and ``rst_n`` falls again for at least nine ``hclk`` periods before the request starts
     - ERROR, and a write is dropped
   * - 32-bit access to a stream register right after a ``rst_n`` pulse shorter than
       6 T\ :sub:`hclk` - 4 T\ :sub:`clk`
     - ERROR, and a write is dropped. A pulse between that and nine ``hclk`` periods gives ERROR or is
       served
   * - 32-bit access to ``ID`` or to an unmapped address
     - OKAY without wait states, whatever the state of the core
   * - any other size
     - ERROR in two cycles, and a write is dropped

The bounds are derived in the specification, section Register access after a core reset. Every access is
executed at most once, and only as the bus side started it. ``ahb_hwdata`` must stay stable through the
wait states of a write, as AHB-Lite requires. Release 1.0 answered ERROR to every access taken while the
core was in reset or in the window after it (see the release notes).

Partition ports
---------------

``mc_pipe`` has the stream ports of one stream (``cmd_*`` and ``pred_*``, with the widths of a single
stream above) and the following.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, used as a synchronous reset, and gating every handshake output
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1, 1
     - miss handshake toward the top's arbiter
   * - ``miss_kind``
     - out
     - 1
     - 0 for a compressed block, 1 for a length-map beat
   * - ``miss_ref``, ``miss_plane``
     - out
     - 4, 1
     - DPB slot and plane
   * - ``miss_ux``, ``miss_uy``
     - out
     - 8, 10
     - block column (16-sample units) and block row (4-row units); the top ignores ``miss_ux[4:0]`` of a
       length miss
   * - ``miss_beats``
     - out
     - 3
     - coded length in beats, 1 to 5 (1 for a length miss)
   * - ``fill_valid``
     - in
     - 1
     - a read data beat for this pipe
   * - ``fill_data``, ``fill_last``, ``fill_err``
     - in
     - 128, 1, 1
     - the beat, the last beat of its burst, and ``RRESP[1]`` of the beat
   * - ``cfg_enable``
     - in
     - 1
     - the stream's enable
   * - ``cfg_width``, ``cfg_height``
     - in
     - 10, 10
     - ``PIC_SIZE.WIDTH_M1`` and ``PIC_SIZE.HEIGHT_M1``
   * - ``sts_idle``
     - out
     - 1
     - the pipe is disabled and holds no command, miss or fill
   * - ``sts_err``, ``sts_hit``, ``sts_miss``
     - out
     - 1 each
     - one-cycle pulses: an error beat, a sub-block whose lookup allocated no cache block, a cache block
       allocated
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the partition's four scan chains

Links between the top and a pipe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``cmd_*``, ``pred_*`` and ``miss_*`` links between a pipe and the top have their ready registered at
both ends. The receiver drives ready from a flop, the sender samples it into a flop and drives valid from a
flop, and it raises valid only while its copy of ready is 1. An item moves in every cycle in which valid
is 1, whatever ready is at that moment. A receiver therefore lowers ready while fewer free entries remain
than can still arrive: three, counted after the cycle's push and pop. Every receiver queue asserts on
overflow in simulation.

The pipe raises a miss only when its fill buffer has room for every beat of the burst, and reserves the
room, so ``fill_*`` has no ready. Beats of a pipe arrive in the order of its misses. A length-map beat
goes straight into the pipe's length cache and needs no room, so a pipe can have 24 data beats and up to
two length reads outstanding.

Registers
---------

Every access to a stream register is executed in the ``clk`` domain at one clock edge, and a read returns
the register's value at that edge. Stream *s* has its registers at 0x100 + 0x40 x *s*.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42430108
   * - +0x00
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``
   * - +0x04
     - ``STATUS``
     - RO, W1C
     - bit 0 ``IDLE``, bit 1 ``ENABLED`` (reads ``CTRL.ENABLE``), bit 2 ``FILL_ERR`` (sticky, set within 8
       cycles after an error beat is taken, write 1 to clear), bit 3 ``CFG_ERR`` (sticky, write 1 to clear)
   * - +0x08
     - ``PIC_SIZE``
     - RW
     - bits 9:0 ``WIDTH_M1`` = width / 4 - 1, bits 25:16 ``HEIGHT_M1`` = height / 4 - 1
   * - +0x0C
     - ``DPB_BASE``
     - RW
     - bits 27:0, in 4 KB units
   * - +0x10
     - ``SLOT_STRIDE``
     - RW
     - bits 27:0, in 4 KB units
   * - +0x14
     - ``CHROMA_OFFSET``
     - RW
     - bits 27:0, in 4 KB units
   * - +0x18
     - ``LENMAP_OFFSET``
     - RW
     - bits 27:0, in 4 KB units
   * - +0x1C
     - ``ROW_PAGES``
     - RW
     - bits 7:0, 4 KB pages per block row of a plane
   * - +0x20
     - ``HIT_COUNT``
     - RO
     - sub-blocks whose lookup allocated no cache block, blocks still being filled for an earlier
       sub-block included, wrapping
   * - +0x24
     - ``MISS_COUNT``
     - RO
     - cache blocks fetched, wrapping

Unmapped offsets read 0, ignore writes and respond OKAY. Write data bits outside a field are ignored. Every
register resets to 0 with ``rst_n``. Every stream is then disabled, and ``STATUS.IDLE`` reads 1 from the
first access after the reset. The memory layout that these registers describe is given in the format document.

A write to ``CTRL`` takes effect whenever it is executed. After a write that sets ``ENABLE``, ``cmd_ready``
rises within two cycles once the stream has room for a command. A write to ``PIC_SIZE`` through ``ROW_PAGES``
takes effect only while ``ENABLE`` is 0 and ``IDLE`` is 1. Otherwise it is dropped and sets ``CFG_ERR``.

Where requests meet
-------------------

.. list-table:: Commands, misses and fills
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A command for a block that is being filled
     - The command's lookup waits for the fill to land and then reads the new data.
   * - A fill write and a read of the same bank in one cycle
     - The write is done, the read waits one cycle. Samples returned are never a mix of old and new data.
   * - ``cmd_newpic`` with fills outstanding
     - The command waits until every outstanding fill and length read of the pipe has landed, then every
       tag and the length cache are invalidated before its lookup.
   * - Commands accepted before a ``cmd_newpic`` command
     - They are served from the blocks that they looked up, which hold the old picture. The invalidation
       takes effect at the first lookup of the ``cmd_newpic`` command.
   * - Two pipes miss the same block
     - Each pipe fetches the block for its own cache. The read master issues two bursts with the same
       address, each with its own pipe's ID. The caches share nothing.
   * - Two or more pipes raise a miss in the same cycle
     - The arbiter takes one a cycle in round-robin order, starting after the pipe it took last, and with
       pipe 0 after a reset. Each pipe's misses leave in the order the pipe raised them.
   * - Bursts of several IDs outstanding
     - The fabric may return them in any order and interleave their beats. Each pipe takes the beats of its
       own ID. Bursts of one ID must return in the order of issue, without interleaving, and each pipe then
       fills in the order of its misses.

.. list-table:: Registers and streams
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A configuration write while the stream is enabled or not idle
     - The write is dropped and ``CFG_ERR`` is set.
   * - A write to ``CTRL`` while the stream is enabled or not idle
     - It takes effect. Clearing ``ENABLE`` starts a disable, as in the next row.
   * - ``ENABLE`` cleared during traffic
     - ``cmd_ready`` falls within two cycles after the write is executed. A command taken before it falls is
       served. Every accepted command returns all its beats and every outstanding burst lands. Then the
       tags and the length cache are invalidated, and ``IDLE`` reads 1 within 8 cycles after every accepted
       command has sent its last beat and every burst has landed.
   * - ``ENABLE`` set again before ``IDLE`` reads 1
     - The stream goes on, and no command or beat is lost. The cache is invalidated only if the pipe had
       drained while it was disabled.
   * - A register read in the cycle in which the core updates the register
     - The read returns the value before or after the update, never a mix.
   * - Reading ``HIT_COUNT`` or ``MISS_COUNT`` while the count changes
     - The read returns the value of one cycle, never a mix.
   * - An AHB-Lite write to ``STATUS`` in the cycle that the core sets ``FILL_ERR``
     - The bit stays set.

.. list-table:: Resets
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``rst_n`` alone
     - Every pipe, the arbiter and the AXI4 master are reset. Accepted commands and outstanding bursts are
       dropped, and the registers return to 0, so every stream is disabled. The AHB-Lite port stays usable.
       An access to a stream register is held until the core is up again, or answered with ERROR while the
       core stays in reset (AHB-Lite port above).
   * - ``hresetn`` alone
     - Only the AHB-Lite side is reset. The streams keep running on their configuration. An access in
       progress is abandoned, and the core executes it once or not at all.
   * - ``rst_n`` and ``hresetn`` together, in any order
     - Each side is reset as when it is reset alone. No request is executed twice, and none that the bus
       side did not start is executed.
   * - A command in the first cycle after ``rst_n`` is released
     - It is not taken, because ``cmd_ready`` stays 0 until the stream is enabled. Once the stream is
       enabled, the command is accepted and served normally.
   * - An AHB-Lite access in the first cycle after ``hresetn`` is released
     - It is served normally, when ``hresetn`` was low at one rising edge of ``hclk`` at least.
   * - An AHB-Lite access to a stream register while the core domain is in reset
     - ERROR response after at most 8 wait states, and a write is dropped. The bus side learns of the core
       reset through a synchronizer, so an access that starts within 4 T\ :sub:`hclk` + T\ :sub:`clk` of
       ``rst_n`` asserting can complete with OKAY or ERROR. The reset then clears whatever it wrote.
   * - An AHB-Lite access in the first ``hclk`` cycle after ``rst_n`` is released
     - Held until the core is up and then served, when ``rst_n`` was low for at least nine ``hclk``
       periods. ``ID`` and unmapped addresses are answered at once.
