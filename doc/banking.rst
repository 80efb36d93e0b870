Deinterleaver banking
=====================

Each frame buffer holds 4,096 output words of 32 bits. The memory release
withdrew the 2048x64 macro that held a whole frame buffer, so each frame buffer
now lies in two 1024x64 macros (strips), split by bit 1 of the word address.

Address map
-----------

For output word ``w`` (12 bits) of frame buffer ``f``:

.. list-table::
   :header-rows: 1

   * -
     - original banking
     - new banking
   * - macro
     - 2048x64 number ``f``
     - strip ``2f + w[1]`` (1024x64)
   * - macro word
     - ``w[11:1]``
     - ``w[11:2]``
   * - half (bits 63:32 when 1)
     - ``w[0]``
     - ``w[0]``

Bit 1 is the strip select so that even short frames use both strips of a
buffer. A word pair that shared one macro word in the original banking (``w``
and ``w + 1`` for even ``w``) still shares one macro word. Example with
``L = 512`` words a channel: word 1,029 of frame buffer 1 (entry 2, channel
word 5) is ``0b0100_0000_0101``, so it sits in strip 2 (bit 1 is 0), macro word
257, half 1, where the original banking had it in word 514, half 1 of the
second 2048x64.

.. list-table::
   :header-rows: 1

   * - strip
     - frame buffer
     - words
     - instance
   * - 0
     - 0
     - ``w[1]`` = 0
     - ``u_strip0``
   * - 1
     - 0
     - ``w[1]`` = 1
     - ``u_strip1``
   * - 2
     - 1
     - ``w[1]`` = 0
     - ``u_strip2``
   * - 3
     - 1
     - ``w[1]`` = 1
     - ``u_strip3``

Writes and reads
----------------

A write carries one 32-bit word to one strip. The strip duplicates it onto both
halves of the macro's data input and decodes the half's bit mask from
``w[0]``. A read takes all 64 bits of the macro word into the strip's capture
registers, and the strip selects the half one cycle later. The writer and the
drain always use different frame buffers, so a strip never sees a read and a
write in one cycle.

The drain reads a channel column by column, stepping the address by C and
wrapping after R steps. With R = 16 and C = 32, the first words read are 0, 32,
64 and so on, all in one strip, since a stride that is a multiple of 4 never
changes bit 1. Strips need not alternate, because each strip takes one read a
cycle and the drain issues one read a cycle.

Where the strips sit
--------------------

.. list-table::
   :header-rows: 1

   * - strips
     - place
     - orientation
   * - 0 and 1 (frame buffer 0)
     - stacked against the west edge from the top of the west leg, pins facing each other across a shared channel that holds both strips' registers
     - upper R0, lower MX
   * - 2 and 3 (frame buffer 1)
     - side by side along the south edge, strip 3 against the east edge and strip 2 reaching west past the inner corner
     - MX, pins north

The address generator and the output register sit on the south edge between the
soft-symbol buffer and frame buffer 1, so the farthest strip (strip 0) is about
2.5 mm away. That wire takes one whole cycle each way, which is why cycles 1 and
3 of the drain are registered beside each macro.
