Map of cache banks to macros
============================

Each pipe's reference cache has two banks, one for even and one for odd picture rows. Each bank was built on
one 256 x 128 single-port macro, a shape that is withdrawn. Each bank is now two 256 x 64 macros side by
side. The two halves of a bank share address, enable and write enable, so a bank still reads or writes one
whole 128-bit line a cycle at the same address as before, and no pipeline stage was added.

.. list-table::
   :header-rows: 1

   * - Bank
     - Rows
     - Old macro (withdrawn)
     - Line bits
     - Samples of the line
     - New instance (``fakeram_256x64``)
     - Placement in the partition
   * - 0
     - even
     - 256 x 128
     - 63:0
     - 0 to 7
     - ``u_pipeN/u_cache/u_bank0_a``
     - west edge, upper, flipped MY
   * - 0
     - even
     - 
     - 127:64
     - 8 to 15
     - ``u_pipeN/u_cache/u_bank0_b``
     - west edge, below A, flipped MY
   * - 1
     - odd
     - 256 x 128
     - 63:0
     - 0 to 7
     - ``u_pipeN/u_cache/u_bank1_a``
     - east edge, upper, R0
   * - 1
     - odd
     - 
     - 127:64
     - 8 to 15
     - ``u_pipeN/u_cache/u_bank1_b``
     - east edge, below A, R0

The address of a line is ``{block[4:0], row[2:1], line}`` in both the old and the new bank, so the 256 words
of each new macro correspond one to one to the 256 words of the old one. Sample *i* of a half occupies bits
8\ *i* + 7 to 8\ *i* of its macro's word.

Because the new macros have no write mask, a fill writes a whole line to A and B in the same cycle, after
both halves have been decompressed. The read data of A and B meet in one read register beside both macros'
pins.

Across the eight pipes the block has 32 macros, ``u_pipe0`` to ``u_pipe7`` each with the four instances
above. The build removes the withdrawn 256 x 128 shape from the list of macros it reads, so a netlist that
still instantiates it fails to link.
