Compressed reference format
===========================

Reference pictures are stored in memory as compressed 16 x 4 blocks. The coding is lossless: DPCM
prediction with Golomb-Rice coded residuals. It is arranged so that a pipelined decoder expands one group of
8 samples every cycle at 1.1 GHz, without a chain of eight variable-length steps in one cycle.

Blocks and slots
----------------

A luma block covers 16 samples x 4 rows. A chroma block covers 8 Cb/Cr pairs x 4 rows, held as 16
interleaved samples (Cb0, Cr0, Cb1, Cr1, ...), so both planes use the same 16 x 4 geometry. Each block sits
in its own 128-byte slot. The block at column ``bx`` (16-sample units) and row ``by`` (4-row units) of a plane
has its slot at::

    slot_base  = DPB_BASE * 4096 + ref * SLOT_STRIDE * 4096
    plane_base = slot_base + (chroma ? CHROMA_OFFSET * 4096 : 0)
    address    = plane_base + by * ROW_PAGES * 4096 + bx * 128

The picture width must be a multiple of 16 luma samples and the height a multiple of 8, so every block of a
plane lies inside the picture. ``ROW_PAGES`` must be at least width / 512, rounded up.

Block coding
------------

The 64 samples of a block form 8 groups of 8. Group *g* holds row *g* / 2, columns 8 x (*g* mod 2) to
8 x (*g* mod 2) + 7.

Each sample *s* at row *r*, column *c* is predicted from its left neighbour when *c* > 0, from the first
sample of the row above when *c* = 0 and *r* > 0, and from 128 for the first sample of the block. The
residual *d* = (*s* - *p*) mod 256 is read as a signed 8-bit value and mapped to *u* = 2\ *d* for *d* >= 0 and
*u* = -2\ *d* - 1 otherwise.

Each group has its own Rice parameter *k* from 0 to 7. A sample is coded as the quotient *q* = *u* >> *k* in
unary (*q* one bits, then a zero bit) and the remainder, the *k* low bits of *u*.

Bit stream
----------

Bits are numbered from 0. Bit *n* of the stream is bit *n* mod 128 of beat *n* / 128, where beat 0 is the
16-byte word at the lowest address. Fields are stored least significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0 to 63
     - header: for group *g*, bits 8\ *g* to 8\ *g* + 2 hold *k*, and bits 8\ *g* + 3 to 8\ *g* + 7 hold
       ``ones``, the sum of the group's 8 quotients (0 to 31)
   * - 64 onwards
     - the bodies of groups 0 to 7, in order

A group body is the unary section, ``ones`` + 8 bits holding the 8 unary codes in sample order, followed by
the remainder section, 8 x *k* bits with sample *i*'s remainder at offset *i* x *k*. A body is therefore
``ones`` + 8 + 8\ *k* bits long, and the header alone gives the start of every body.

The encoder picks for each group the *k* with the fewest bits among those whose ``ones`` fits in 5 bits,
taking the smaller *k* on a tie. *k* = 7 always fits, because *q* is then at most 1. The decoder reads *k*
from the header and accepts any *k* whose ``ones`` fits in 5 bits and whose group body is at most 72 bits
(the body at *k* = 7), so a block coded with another choice still decodes and stays within 5 beats.

The coded length of a block is (64 + the sum of its body lengths) / 128 beats, rounded up, from 1 to 5. The
worst case is 64 + 8 x (8 + 8 + 56) = 640 bits, exactly 5 beats. Bits past the end of the stream in its last
beat are zero.

Length map
----------

Each picture has a length map that gives the coded length of every block in 4 bits. The entry of the block
whose slot address is *A* is nibble ((*A* - ``slot_base``) >> 7) mod 32 of the 128-bit map beat at::

    slot_base + LENMAP_OFFSET * 4096 + ((A - slot_base) >> 12) * 16

Nibble *n* is bits 4\ *n* to 4\ *n* + 3 of the beat. One map beat covers the 32 blocks of one 4 KB page, that
is 32 neighbouring blocks of one block row of one plane.

A block miss is one INCR burst of exactly its coded length in 16-byte beats, so the memory traffic shrinks with
the compression, and no burst crosses a 4 KB boundary.
