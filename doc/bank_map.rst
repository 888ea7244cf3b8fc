====================
Luangwa-WGU bank map
====================

Each partition holds the activation tile twice over, in two halves, so that one tile computes
while the next one fills. A half is four ``fakeram_256x64`` macros, one for each channel position
within a 4-channel block. A data beat of the activation stream is exactly one address of the four
macros of a half, and a read of that address gives the candidate word of one block and one token
group: 4 channels by 8 tokens. The row crossbars then pick each row's kept channel from the word.

The gradient, mask and accumulator stores take one macro each. A partition holds 11 macros and
the unit 88.

Memory release
==============

The previous memory release offered a 256 x 128 activation macro, four to a partition. The new
release withdraws that shape. Each former 256 x 128 macro is replaced by two 256 x 64 macros, so a
partition holds 8 activation macros, and the unit ``8 x (8 + 3) = 88`` macros. The kit set-up
removes ``fakeram_256x128`` from the run-time copy of the views, so that an instance of it fails
to link.

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 20 22

   * - store
     - macro
     - per partition
     - words x bits
     - size (um)
   * - activation halves
     - ``fakeram_256x64``
     - 8
     - 256 x 64
     - 16.72 x 42.0
   * - output gradient
     - ``fakeram7_64x256``
     - 1
     - 64 x 256
     - 33.25 x 46.8
   * - mask indices
     - ``fakeram7_256x32``
     - 1
     - 256 x 32
     - 8.36 x 42.0
   * - FP32 accumulators
     - ``fakeram7_128x64``
     - 1
     - 128 x 64
     - 16.72 x 21.6

Every macro is reached through its wrapper (``wgu_sram_act``, ``wgu_sram_grad``,
``wgu_sram_mask``, ``wgu_sram_acc``), which holds the enable low in scan shift. Read data is
registered in the macro and valid in the cycle after the read, and it holds while the enable is
low. Where two requests meet on one macro, the outcome is given in the *Luangwa-WGU interface*,
section Requests that meet.

Activation buffer
=================

Macro ``c`` of half ``h`` (``c`` 0 to 3, ``h`` 0 or 1) holds channel ``4b + c`` of every block
``b``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - location
     - content
   * - macro ``c`` of half ``h``
     - channels ``c``, ``4 + c``, ``8 + c``, ... ``60 + c`` of the tile in half ``h``
   * - address ``{b[3:0], g[3:0]}`` = ``16b + g``
     - channel ``4b + c``, tokens ``8g`` to ``8g + 7``
   * - bits ``[8t+7:8t]`` of the word
     - token ``8g + t``, ``t`` 0 to 7, INT8

All 256 addresses are used. The halves are filled alternately in arrival order.

Fill
   Data beat ``n`` of a tile (stream beat ``n + 8``) is written to address ``n`` of all four macros
   of the fill half in one cycle. Macro ``c`` takes ``act_tdata[64c+63:64c]``. Because
   ``n = {b, g}``, this is the map above. The 8 scale beats go to the half's row of the scale file
   (flip-flops) as they arrive.

Read
   An op reads address ``{b, g}`` from the four macros of the compute half. The bank mux is the
   2:1 select between the two halves' outputs, inside cycle C1, and it feeds the 256-bit read-data
   register. Bits ``[64c + 8t +: 8]`` of the register are channel ``4b + c``, token ``8g + t``. In
   C2 the crossbar of row ``r`` selects the 64-bit lane ``c = idx[r][b][k]``.

Lane ``c`` of the bank mux and of the read-data register sits in the channel between macro ``c``
of half 0 and macro ``c`` of half 1, which are placed as a mirrored pair (see the floorplan in the
*Luangwa-WGU specification*). The C1 path therefore stays inside the pair.

One-cycle read budget
---------------------

Cycle C1 runs from the macro clock pin to the read-data register. The macro's timing view is
typical-only, so it is taken with a 10% derate for the slow corner, and every figure in this
budget that rests on it is an estimate. The cell figures are from the ASAP7 RVT libraries at SS
(0.63 V, 100 C).

.. list-table:: C1 at SS (estimate)
   :header-rows: 1
   :widths: 62 18 20

   * - item
     - basis
     - ps
   * - SRAM clock-to-output, typical view
     - view
     - 218
   * - derate for the slow corner, 10%
     - 218 x 0.10
     - 22
   * - wire from the SRAM pins to the bank mux, inside the pair channel
     - allowance
     - 20
   * - bank mux, ``AO22x1`` with a fast input edge and a light load
     - library
     - 50
   * - wire from the mux to the read-data register
     - allowance
     - 20
   * - setup of the read-data register, ``DFFHQNx1``
     - library
     - 35
   * - clock uncertainty, setup
     - target
     - 30
   * - total
     -
     - 395
   * - clock period
     -
     - 1000
   * - slack
     -
     - 605

The select of the bank mux is the compute-half register, which changes only between tiles, so
only the data arcs count. The margin leaves room for the 5% on-chip variation of sign-off and for
the slower SRAM output that a real slow-corner view may show. When such a view is installed, you
replace the first two rows by its figure. Sign-off checks the path with the installed view.

Gradient buffer
===============

The gradient SRAM holds two slots, filled alternately in arrival order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - location
     - content
   * - address ``16s + g`` (slot ``s`` 0 or 1, group ``g`` 0 to 15)
     - gradient word of token group ``g`` of the tile in slot ``s``
   * - bits ``[8*(4t+r) +: 8]`` of the word
     - INT8 gradient of token ``8g + t`` and row ``r``
   * - addresses 32 to 63
     - unused

Data beats ``1 + 2g`` (low half, bits ``[127:0]``) and ``2 + 2g`` (high half, bits ``[255:128]``)
of a gradient packet form the word of group ``g``. The low beat waits in a 128-bit register, and
the full word is written when the high beat arrives. If a read takes the port in that cycle, the
write waits in a 256-bit write buffer for the next cycle. Reads come at most every second cycle and
words at most every second cycle, so one buffered word is enough. The scale beat goes to the slot's
128-bit scale register (flip-flops) as it arrives.

Mask store
==========

The outer mask of each slot (16 bits) and its check result are held in flip-flops. The inner
indices go to the mask SRAM.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - location
     - content
   * - address ``16*slot + w`` (``w`` 0 to 7)
     - mask beat ``1 + w`` of the slot's packet
   * - bits ``[15:0]`` and ``[31:16]`` of the word
     - blocks ``2w`` and ``2w + 1``
   * - bits ``[4r + 2k +: 2]`` within a block's 16 bits
     - channel index of kept weight ``k`` of row ``r``
   * - addresses ``16*slot + 8`` to ``16*slot + 15``
     - unused

Accumulator store
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - location
     - content
   * - address ``{half, b[3:0], r[1:0]}`` = ``64*half + 4b + r``
     - row ``r`` of block ``b`` in accumulator half ``half``
   * - bits ``[31:0]``
     - FP32 accumulator of kept weight 0
   * - bits ``[63:32]``
     - FP32 accumulator of kept weight 1

All 128 addresses are used. The entry has the layout of a drain beat, and the drain reads the kept
blocks of a half in ascending address order.
