Reconstruction
==============

Rodna-DCD reconstructs each block at half resolution in the DCT domain. The
block keeps the 4x4 low-frequency corner of each dequantized 8x8 block, forms
the motion-compensated prediction directly as 4x4 DCT coefficients from
decimated reference samples, adds the residual corner, and inverse-transforms
4x4. This chapter defines every value bit-exactly. The reference model and the
RTL follow it, and both take their tables from one generated package.

Blocks and planes
-----------------

A plane is either a frame (all rows of the decimated luma or chroma picture)
or one field of it (rows 2k + f for field f). Each block is a 4x4 array of
samples in one plane, at column ``bx`` and row ``by`` of that plane, both
multiples of 4.

.. list-table::
   :header-rows: 1

   * - picture
     - block
     - plane
     - ``bx``, ``by``
   * - frame
     - luma n, ``dct_type`` 0
     - frame
     - 8 ``mb_x`` + 4 (n mod 2), 8 ``mb_y`` + 4 (n div 2)
   * - frame
     - luma n, ``dct_type`` 1
     - field n div 2
     - 8 ``mb_x`` + 4 (n mod 2), 4 ``mb_y``
   * - frame
     - chroma
     - frame
     - 4 ``mb_x``, 4 ``mb_y``
   * - field of parity p
     - luma n
     - field p
     - 8 ``mb_x`` + 4 (n mod 2), 8 ``mb_y`` + 4 (n div 2)
   * - field of parity p
     - chroma
     - field p
     - 4 ``mb_x``, 4 ``mb_y``

A block in the frame plane is frame-organized and a block in a field plane is
field-organized.

Predictions
-----------

A non-intra block has one or two predictions. A macroblock with both
directions, and a dual-prime macroblock, gives each block two predictions,
which are averaged. Each prediction names a reference frame buffer, a
reference plane of the same kind as the block's (frame, or field ``fs``), and
a vector (``vx``, ``vy``) in half samples of the full-resolution plane.

.. list-table:: Vector and reference plane of each block, for one direction
   :header-rows: 1

   * - picture, motion
     - field-organized block of parity p
     - frame-organized block
   * - frame, frame
     - see the conversion below
     - the vector, frame plane
   * - frame, field
     - vector p, field ``field_select`` of vector p
     - vector 0 converted to frame units
   * - frame, dual prime
     - vectors p and p + 2, each from the field its ``field_select`` names
     - vectors 0 and 2 converted to frame units
   * - field, field
     - the vector, field ``field_select``
     -
   * - field, 16x8
     - vector 0 for luma blocks 0 and 1 and for chroma, vector 1 for luma
       blocks 2 and 3
     -
   * - field, dual prime
     - vector 0 (same parity) and vector 1 (opposite parity)
     -

A field vector (``vx``, ``vy``) with field select ``fs`` is converted to frame
units as (``vx``, 2 ``vy`` + 2 ``fs``). A frame-organized block in a
field-predicted macroblock takes the top field's vector in this way, an
approximation that ignores the bottom field's vector.

A frame vector is applied to a field-organized block of parity p as follows.
With L = ``vy`` >> 1 (arithmetic shift), the block reads field
``fs`` = (p + L) mod 2 with the field vector (``vx``, p + L - ``fs``). The
frame half-sample step (bit 0 of ``vy``) is dropped.

Chroma blocks use the luma vector of their rule with both components divided
by 2 and truncated toward zero.

The reference frame buffer is the forward buffer for forward predictions and
the backward buffer for backward ones, with one exception. In the second field
of a frame coded as a P field picture, a forward prediction from the field of
opposite parity reads the destination buffer, where the first field has just
been written. Dual prime follows the same rule.

Reference region and phase
--------------------------

For a prediction with vector (``vx``, ``vy``) the region is the 8x8 samples of
the reference plane at column ``rx`` = ``bx`` + 4 floor(``vx`` / 16) and row
``ry`` = ``by`` + 4 floor(``vy`` / 16). The phases are ``px`` = ``vx`` mod 16
and ``py`` = ``vy`` mod 16, from 0 to 15. Sample (r, c) of the region is the
plane's sample at row clamp(``ry`` + r, 0, rows - 1) and column
clamp(``rx`` + c, 0, columns - 1), so samples beyond the picture repeat its
edge.

Phase tables
------------

``T(p)`` is a 4x8 matrix for each phase p. It maps 8 decimated samples to the
four low DCT coefficients of the full-resolution block displaced by p half
samples, and is the product of three steps:

1. up-conversion: each group of four samples is transformed by the 4-point
   DCT, padded with four zeros, multiplied by the square root of 2 and
   transformed back by the 8-point inverse DCT, giving 16 full-resolution
   samples
2. interpolation: sample i (0 to 7) of the displaced block is full-resolution
   sample p/2 + i for even p, and the mean of samples (p - 1)/2 + i and
   (p + 1)/2 + i for odd p
3. the 8-point DCT of those 8 samples, of which the four lowest coefficients
   are kept

All DCTs are orthonormal. ``Ti(p)`` is ``T(p)`` times 1024, rounded to the
nearest integer with halves away from zero, and fits 12-bit two's complement.
``Ci`` is the orthonormal 4-point DCT matrix times 2048, rounded the same way.

Arithmetic
----------

Operands are 16-bit and table entries 12-bit, both signed. Accumulators are
28-bit two's complement. ``>>`` is an arithmetic shift, so it rounds toward
minus infinity. R is the region (unsigned 8-bit samples) and ``q`` is the
residual corner (signed 12-bit, zero for a block that is not coded).

.. list-table::
   :header-rows: 1

   * - pass
     - result
   * - vertical, each prediction
     - V(u, c) = (sum over r of Ti(py)(u, r) R(r, c) + 64) >> 7
   * - horizontal, one prediction (w = 0) or two (w = 1)
     - Y(u, v) = ((q(u, v) << (13 + w)) + sum over predictions and c of
       V(u, c) Ti(px)(v, c) + 2^(10 + w)) >> (11 + w)
   * - intra
     - Y(u, v) = 4 q(u, v)
   * - inverse rows
     - Z(u, j) = (sum over v of Y(u, v) Ci(v, j) + 2048) >> 12
   * - inverse columns
     - S(i, j) = (sum over u of Ci(u, i) Z(u, j)) >> 12
   * - output writer
     - pixel(i, j) = clamp((S(i, j) + 1) >> 1, 0, 255)

V, Y, Z and S fit 16 bits, and no sum leaves 28 bits for any input, so the
results never saturate or wrap. Pixel (i, j) is row i, column j of the block.
