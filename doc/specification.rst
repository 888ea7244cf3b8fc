=========================
Luangwa-WGU specification
=========================

Design
======

The Luangwa-WGU computes the weight gradient of the sparse-training accelerator for one compute
tile. The chip holds 64 units, one for each compute tile. For an activation tile ``A`` (tokens by
input channels) and an output-gradient tile ``G`` (tokens by output channels) the unit forms

.. math::

   dW[o][i] = \sum_t G[t][o] \cdot A[t][i]

only at the weights kept by a two-level structured mask, and accumulates the result in FP32 over
the tiles of a job.

The mask has two levels. The outer level keeps two, three or four blocks of every group of four
4-channel blocks, and one outer mask serves all four rows of a partition. The inner level is 2:4:
in every kept block each row keeps exactly two of the four channels, each named by a 2-bit index.
This is the hierarchical structured sparsity of "HighLight: Efficient and Flexible DNN
Acceleration with Hierarchical Structured Sparsity" (its sections on hierarchical structured
sparsity and on the accelerator architecture). Because every kept block holds exactly two kept
weights a row, the unit fetches one candidate word for each kept block and token group at a fixed
rate, and a dropped block costs no cycle.

Operands are MXINT8 as defined in the OCP Microscaling Formats (MX) Specification, version 1.0, in
its sections on the MXINT8 element format and the E8M0 scale: INT8 elements with one power-of-two
scale for every 32 tokens. Accumulation is IEEE 754 binary32 with the rules of `Arithmetic`_.

The unit contains eight identical partitions (``wgu_partition``, instances ``u_part0`` to
``u_part7``) and the top logic (``wgu_top``). Partition ``p`` owns four output channels (rows 0 to
3) against the 64 input channels of the tile, and it holds its own copy of the activation tile.
The top broadcasts the activation stream, routes each gradient and mask packet to one partition,
merges the eight drains into one output stream and runs the register ring. Every port, stream
format, register and ordering rule is given in the *Luangwa-WGU interface*, and every SRAM
address in the *Luangwa-WGU bank map*.

.. list-table:: Terms
   :header-rows: 1
   :widths: 18 82

   * - term
     - meaning
   * - tile
     - 128 tokens of the activation (64 input channels) and of each partition's gradient (4 rows)
   * - job
     - one weight block of every partition (4 rows by 64 channels), accumulated over one or more
       tiles and drained once at its end
   * - block ``b``
     - input channels ``4b`` to ``4b+3``, ``b`` from 0 to 15
   * - kept weight ``k``
     - ``k`` = 0 or 1, the two channels that a row keeps in a kept block
   * - token group ``g``
     - tokens ``8g`` to ``8g+7``, ``g`` from 0 to 15
   * - scale block ``j``
     - tokens ``32j`` to ``32j+31``, ``j`` from 0 to 3, so group ``g`` lies in scale block
       ``g[3:2]``
   * - half
     - one of the two activation buffers of a partition, and one of the two accumulator halves
   * - slot
     - one of the 16 mask stores of a partition

Normal operation
================

For each job the source sends one mask packet to every partition. For each tile of the job it
then sends the activation tile on the broadcast stream and one gradient packet to every partition.
Every partition computes its kept weights of a tile from one activation half while the next tile
fills the other half. After the job's last tile every partition sends one drain packet with the
FP32 value of each of its kept weights.

Inside a partition the loop order is kept block ``b`` (ascending, dropped blocks skipped), token
group ``g`` (0 to 15), kept weight ``k`` (0, 1) and pass (0 to ``PASSES-1``). One operation (op)
takes one cycle and retires four rows by ``COLUMNS`` tokens. The activation word and the gradient
word of a token group are read once and serve both kept weights.

Throughput
----------

You set the number of PE columns with ``COLUMNS`` in the package ``wgu_pkg``. The default is 8,
and 4 to 7 are accepted. At the default the PE array of a partition has 4 rows of 8 multipliers,
which is 32 multiply-accumulates a cycle. A tile at full outer density keeps all 16 blocks:

.. math::

   \frac{4\ \text{rows} \times 16\ \text{blocks} \times 2\ \text{kept weights} \times 128\ \text{tokens}}
        {32\ \text{MAC/cycle}} = 512\ \text{cycles}

In general a tile takes ``32 x K x PASSES`` cycles for ``K`` kept blocks, where
``PASSES = ceil(8 / COLUMNS)``. ``K`` lies between 8 and 16, because each group of four blocks
keeps two to four.

.. list-table:: Compute cycles a tile
   :header-rows: 1

   * - outer density
     - kept blocks
     - ``COLUMNS`` = 8
     - ``COLUMNS`` = 4 to 7
   * - 4:4
     - 16
     - 512
     - 1024
   * - 3:4
     - 12
     - 384
     - 768
   * - 2:4
     - 8
     - 256 (264, stream bound)
     - 512

The streams carry one beat a cycle. An activation tile is 8 scale beats and 256 data beats, 264
beats in all, and the eight gradient packets of a tile are ``8 x 33`` = 264 beats. At 2:4 the
compute needs only 256 cycles, so the input streams set the rate at 264 cycles a tile. At full
density the activation stream is busy 264 of 512 cycles (52%) and carries 32 GB/s while busy. A job
needs ``8 x 9`` = 72 mask beats.

A partition's drain packet has 4 beats for each kept block. For one-tile jobs with ``K`` kept
blocks in every partition the drain port must carry ``8 x 4 x K = 32K`` beats in the ``32K``
cycles of the next tile. The drain port therefore has no spare cycle, so the merge must be work
conserving and fair, and each partition buffers its drain in a 16-entry FIFO. Partitions with
different outer masks never overload the port, because the tile time is set by the partition with
the most kept blocks.

The accumulator SRAM has one port. A kept block takes 32 cycles and needs 4 write-backs and 4
loads, which leaves 24 cycles for drain reads. The drain needs 4 reads a kept block, so a
one-tile job drains within the next tile's compute.

The workload run of the testbench measures the tile time and prints ``FIGURE tile_cycles N``. The
target is 512 at ``COLUMNS`` = 8.

Memories
--------

.. list-table:: Storage of one partition
   :header-rows: 1
   :widths: 22 24 10 44

   * - store
     - macro or cells
     - count
     - size
   * - activation tile, two halves
     - ``fakeram_256x64``
     - 8
     - a half is 64 channels x 128 tokens x 8 bits = 65,536 bits = 4 macros of 256 x 64
   * - output gradient, two slots
     - ``fakeram7_64x256``
     - 1
     - a slot is 4 rows x 128 tokens x 8 bits = 16 words of 256 bits, so 2 slots use 32 of 64 words
   * - mask indices, 16 slots
     - ``fakeram7_256x32``
     - 1
     - a slot is 16 blocks x 4 rows x 2 kept weights x 2 bits = 256 bits = 8 words, placed at a
       stride of 16, so 128 of 256 words are used
   * - FP32 accumulators, two halves
     - ``fakeram7_128x64``
     - 1
     - 2 halves x 16 blocks x 4 rows = 128 entries of 2 x 32 bits
   * - activation scale file
     - flip-flops
     - 4,096
     - 2 halves x 64 channels x 4 scale blocks x 8 bits
   * - gradient scale registers
     - flip-flops
     - 256
     - 2 slots x 4 rows x 4 scale blocks x 8 bits
   * - outer masks
     - flip-flops
     - 256
     - 16 slots x 16 bits
   * - accumulator cache
     - flip-flops
     - 512
     - 2 banks x 4 rows x 2 kept weights x 32 bits
   * - drain FIFO
     - flip-flops
     - 1,040
     - 16 entries x 65 bits (data and last)

A partition holds 11 macros and the unit 88. Macro ``c`` of activation half ``h`` holds channel
``4b + c`` of every block at address ``{b, g}``, one token a byte, so one data beat of the stream
is one address of a half. The *Luangwa-WGU bank map* gives every address and bit of the four
SRAMs, and how the withdrawn 256 x 128 shape of the previous memory release is replaced.

Partition pipeline
==================

.. list-table:: Stages of a partition
   :header-rows: 1
   :widths: 22 78

   * - stage
     - function
   * - input registers
     - Every partition input is registered at its pin.
   * - fill
     - Activation beats fill the fill half and gradient beats the fill slot (each alternates
       in arrival order), and mask beats fill the addressed slot. Scales and outer masks go to
       flip-flops, and the rest to the SRAMs as the *Luangwa-WGU bank map* gives.
   * - tile sequencer
     - Takes tiles in arrival order from a 2-entry tile queue and pairs each with an entry of the
       2-entry gradient queue by tag. It opens, checks and closes jobs and claims and releases mask
       slots by the rules of the *Luangwa-WGU interface*, section Jobs and slots.
   * - metadata decoder
     - Reads the next tile's outer mask and first block's indices into shadow registers while the
       current tile computes, so a tile change costs no cycle. At each kept block it reads the next
       block's indices into per-row select registers, held in 4 copies for each row.
   * - address generator
     - A priority encoder over the remaining outer mask gives the next kept block. It starts one
       activation read and one gradient read every ``2 x PASSES`` cycles.
   * - activation read
     - Three cycles from address register to PE operand register (see below).
   * - PE array
     - Per row, ``COLUMNS`` signed INT8 multipliers (column ``c`` of pass ``p`` takes token
       ``8g + COLUMNS*p + c``, and a column past token 7 gives 0), product registers, an adder
       tree and two integer accumulators (``k`` = 0, 1) over each scale block.
   * - scale and accumulate
     - One unit for the four rows. It takes the 8 sums of a scale block (4 rows x 2 kept weights)
       one a cycle with their exponents and adds each into the accumulator cache in FP32.
   * - accumulator cache
     - Two banks of 8 FP32 values that swap at each kept-block start. While one bank accumulates,
       the other writes back the previous block and loads the next one (zeros on a job's first
       tile).
   * - accumulator SRAM
     - Two halves. A good job flips to the other half at its first tile.
   * - drain
     - After a good job's last write-back its half is read in packet order into the drain FIFO on
       free port cycles and sent to the top with credits.

Activation read
---------------

The activation read is limited to three cycles, and no stage may be added.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - path
   * - C0
     - address register to the SRAM address pins
   * - C1
     - SRAM clock-to-output, bank mux (2:1 between halves), 256-bit read-data register
   * - C2
     - read-data register, row crossbar (a 4:1 mux of 64 bits for each row), PE operand register

The read-data register loads only in the cycle after a read, because the macro output holds
while its enable is low. The gradient read follows the same schedule with its own read-data
register. The select path is also one cycle: the per-row select registers drive the crossbar
in C2. Each row's select is held in 4 copies, and each copy drives 16 of the row's 64 mux bits to
limit the fan-out. The C1 budget is derived in the *Luangwa-WGU bank map*.

Scale and accumulate
--------------------

A scale block is 4 token groups x 2 kept weights x ``PASSES`` ops, which is 8 cycles at ``COLUMNS``
= 8. Its 8 sums enter the scale-and-accumulate pipeline one a cycle, so the next update of the same
cache entry enters at least 8 cycles after the previous one. The pipeline from cache read to cache
write must therefore take at most 7 cycles, and the cache value is never read before its previous
update lands. The RTL carries a concurrent assertion that fails if a cache entry is read while an
update of it is still in the pipeline.

A kept block lasts 32 cycles. Its last update lands up to 7 cycles into the next block, while
the next block already needs its loaded values. Two cache banks separate the two: the bank that
finished block ``b`` writes it back (4 entries) and loads block ``b+2`` (4 entries) anywhere in the
32 cycles of block ``b+1``.

Front and back of the partition
-------------------------------

The partition is split into a front (``wgu_partition`` itself with fill, buffers, mask store, tile
sequencer, metadata decoder and address generator) and a back (``wgu_compute``: crossbars, PE
array, integer accumulators, scale and accumulate, cache, accumulator store and drain port). Every
signal from the front to the back is registered in the front and is valid in C2, the cycle in
which the read-data registers hold the word.

.. list-table:: ``wgu_compute`` ports
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, already registered inside the partition
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``op_valid``
     - in
     - 1
     - an op is in C2 (ops may come with gaps)
   * - ``op_act_word``
     - in
     - 256
     - activation read-data register, held for both kept weights
   * - ``op_grad_word``
     - in
     - 256
     - gradient read-data register, byte ``4t+r`` = G of token ``8g+t``, row ``r``
   * - ``op_sel``
     - in
     - 32
     - channel index in the block of this op's kept weight, row ``r`` copy ``d`` at
       ``[2*(4*r+d) +: 2]``
   * - ``op_k``
     - in
     - 1
     - kept weight
   * - ``op_pass``
     - in
     - 3
     - pass, 0 to ``PASSES-1`` (always 0 at ``COLUMNS`` = 8)
   * - ``op_g``
     - in
     - 4
     - token group
   * - ``op_b``
     - in
     - 4
     - block
   * - ``op_block_first``, ``op_block_last``
     - in
     - 1
     - first and last op of this kept block in this tile
   * - ``op_tile_last``
     - in
     - 1
     - last op of the tile
   * - ``op_job_first_tile``
     - in
     - 1
     - the tile is the job's first (accumulate from +0, no load)
   * - ``op_job_last_tile``
     - in
     - 1
     - the tile is the job's last (drain the half after its write-backs)
   * - ``op_acc_half``
     - in
     - 1
     - accumulator half of the job
   * - ``op_outer_mask``
     - in
     - 16
     - the job's outer mask, for the drain order
   * - ``op_act_exp``
     - in
     - 64
     - E8M0 scale of channel ``4b + idx[r][k]`` in scale block ``g[3:2]``, row ``r`` kept weight
       ``k`` at ``[8*(2*r+k) +: 8]``
   * - ``op_grad_exp``
     - in
     - 32
     - E8M0 scale of row ``r`` in scale block ``g[3:2]`` at ``[8*r +: 8]``
   * - ``bank_credit``
     - out
     - 1
     - registered pulse, a cache bank is free for the next kept block
   * - ``drain_valid``
     - out
     - 1
     - registered, drives the partition's drain port directly
   * - ``drain_data``
     - out
     - 64
     - registered, ``{FP32 of k = 1, FP32 of k = 0}``
   * - ``drain_last``
     - out
     - 1
     - registered, last beat of the drain packet
   * - ``drain_credit``
     - in
     - 1
     - already registered at the partition boundary

Ops come in the loop order of `Normal operation`_, with ``g`` outermost within a kept block and
the pass innermost. The front starts with 2 bank credits and spends one on the
first op of each kept block. The back returns a credit when the block's cache bank is certain to
be free in time (its last update has entered the pipeline and its write-back is not held by the
drain). It must return it early enough that a full-density tile takes exactly 512 cycles with no
bubble.

Arithmetic
==========

The reference model and the RTL agree bit for bit under the following rules.

Elements and scales
   An element is an INT8 two's-complement code ``n`` (every code, including -128) with the value
   :math:`n \cdot 2^{-6}`. A scale is an E8M0 code ``E`` with the value :math:`2^{E-127}` for
   ``E`` from 0 to 254. ``E`` = 255 is NaN.

Integer sum
   For row ``r``, kept block ``b``, kept weight ``k``, tile and scale block ``j``, the partition
   forms :math:`S = \sum_t G[t][r] \cdot A[t][4b + idx[r][b][k]]` over the 32 tokens of the scale
   block. Each product lies in [-16,256, 16,384], so ``S`` lies in [-520,192, 524,288] and is exact
   in 21 bits signed.

Product term
   :math:`P = S \cdot 2^{-6} \cdot 2^{-6} \cdot 2^{E_a-127} \cdot 2^{E_g-127} = S \cdot 2^{e}` with
   ``e = Ea + Eg - 266``. ``Ea`` is the activation scale of channel ``4b + idx[r][b][k]`` and
   ``Eg`` the gradient scale of row ``r``, both for scale block ``j``. With both scales in 0 to
   254, ``e`` lies in [-266, 242] and is held in 10 bits signed.

Accumulation
   The accumulator ``acc`` starts at +0.0 on a job's first tile. Each product term is added as
   ``acc <- round(acc + P)``, evaluated exactly and rounded once. The order is the tiles of the
   job in order and, within a tile, ``j`` = 0 to 3.

Rounding
   The exact sum ``x = acc + P`` is rounded to 24 significant bits, to nearest with ties to even,
   with an unbounded exponent. If the rounded value is zero, or its magnitude is below
   :math:`2^{-126}`, the result is +0.0 (subnormal results are flushed). If its magnitude is
   :math:`2^{128}` or more, the result is infinity with the sign of ``x``. Otherwise the result is
   the binary32 normal number. A zero result is always +0.0, so ``acc`` is never -0.0.

Infinity and NaN
   ``P`` is NaN when ``Ea`` or ``Eg`` is 255, whatever ``S`` is, and finite otherwise. If ``acc``
   or ``P`` is NaN the result is NaN, always encoded 0x7FC00000. If ``acc`` is infinite and ``P``
   is finite the result is ``acc``. Infinity plus the opposite infinity would give NaN, but ``P``
   is never infinite. ``S`` = 0 with finite scales gives ``P`` = +0, which leaves ``acc``
   unchanged.

Note that ``|P|`` can reach :math:`2^{261}`, so a job of finite operands can end at infinity. The
drain sends ``acc`` as its binary32 code.

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 1.0 GHz
     - Core. Every partition, the stream ports, framing, broadcast, credits, drain merge and the
       register values.
   * - ``ring_clk``
     - 250 MHz
     - Register ring. Only the ring node, asynchronous to ``clk``.

Both resets are synchronous and active low. ``rst_n`` resets the core domain. The top passes it
to the partitions through two flip-flops, and each partition registers it once more.
``ring_rst_n`` is synchronous to ``ring_clk`` and resets the ring node. Register writes cross from
the ring node to the core through a 4-deep asynchronous FIFO with Gray-coded pointers, and
register values cross back through a 4-deep refresh FIFO. Every crossing bit goes through a
two-flop synchroniser (``wgu_sync``). The crossing is guarded by a reset handshake, so that a reset
of either domain alone is never missed by the other.

A core reset alone clears the core's state and every register value, and the ring answers with a
retry status until the core has refreshed its copies. A ring reset alone drops ring traffic while
it lasts and leaves the core running with its configuration unchanged. The behaviour seen at the
ports, including the handshake, is specified in the *Luangwa-WGU interface*, section Resets.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 86

   * - mode
     - setting
   * - ``func``
     - ``clk`` at 1.0 ns, ``ring_clk`` at 4.0 ns, ``scan_en`` low
   * - ``shift``
     - both clocks at 10 ns (100 MHz), ``scan_en`` high

The flow's constraints leave ``scan_en`` free, so that hold on shift paths through the clock
gates is repaired. Sign-off sets it by case analysis in each mode.

Scan
----

Full scan is inserted in layout by the project's own scripts (scan flops swapped after the
floorplan, chains stitched by placement). The RTL carries ``scan_en``, ``scan_in`` and
``scan_out`` and ties each ``scan_out`` low. There are 35 chains, and no chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - clock
   * - ``4p+c`` (``p`` 0 to 7, ``c`` 0 to 3)
     - chain ``c`` of partition ``p``
     - ``clk``
   * - 32, 33
     - top
     - ``clk``
   * - 34
     - top ring node
     - ``ring_clk``

In shift mode the clock gates pass (their test enable is ``scan_en``) and every SRAM enable is
held off by its wrapper.

Clock gates and wrappers
------------------------

Clock gates sit on register groups with a common enable: the activation scale file rows, the
accumulator cache banks and the fill input registers. Each is the wrapper ``wgu_clock_gate``
around the kit cell ``ICGx1_ASAP7_75t_R``. A gate's enable includes the reset, so that a gated
register sees its synchronous reset. SRAMs are reached only through the wrappers
``wgu_sram_act``, ``wgu_sram_grad``, ``wgu_sram_mask`` and ``wgu_sram_acc``, which hold the macro
enable low while ``scan_en`` is high. The testbench uses the project's own overwrite models of
the four macros (a write replaces the word, read data is registered in the macro and holds while
the enable is low), because the kit's models OR a write into the old word and drive X while the
enable is low.

Threshold voltage
-----------------

RVT and LVT cells may be used freely, LVT first where timing needs it. SLVT cells must not exceed
25% of the cells at each level (partition and top), counted by the project's own script.

Floorplan
=========

Partition outline
-----------------

The outline is set by the cell and macro area at 53% utilization and a 1.3:1 aspect ratio. The
plan started from an estimate of 27,000 cells. The synthesised partition is larger, so the outline
is derived from the synthesised netlist (runs ``synthesis`` and ``partition_place`` in ``runs/``).

.. list-table:: Partition area
   :header-rows: 1
   :widths: 44 32 24

   * - item
     - arithmetic
     - area (um²)
   * - activation macros
     - 8 x 16.72 x 42.0
     - 5,617.9
   * - gradient macro
     - 33.25 x 46.8
     - 1,556.1
   * - mask macro
     - 8.36 x 42.0
     - 351.1
   * - accumulator macro
     - 16.72 x 21.6
     - 361.2
   * - cells, synthesised
     - 59,316 cells
     - 7,641
   * - cells, placed
     - 7,641 x 1.32
     - 10,086
   * - total placed
     -
     - 17,972
   * - core area at 53%
     - 17,972 / 0.53
     - 33,910

Scan flip-flops, taps, buffering and timing repair grow the synthesised cell area by about a
third before routing (1.32 in the placement of the partition), so the flow sizes the core for the
placed area with that factor (``CELL_GROWTH`` in the Makefile). At 1.3:1 the core is
:math:`\sqrt{33{,}910 \times 1.3} = 210.0` um by 161.5 um, which snaps to **210.4 um x 162.0 um**,
inside a die of 212.5 um x 164.2 um. The placed partition measures 52.9% utilization.

The plan's estimate gave 175.5 um x 135.0 um. The larger outline widens the unit, and the
budgets that depend on distance (the top's clock trunk, the spine hops of the broadcast) are
judged on the placed design.

Inside the partition:

* Signal pins are on the spine-facing edge only, on M4 and M6. The partition has 531 ports, and
  the 164.2 um edge offers about 3,420 M4 and 2,565 M6 tracks, so pins on every second track use
  18% of the edge.
* Input registers are placed along the pin edge.
* The eight activation macros form a row along the north (long) edge as four pairs. Pair ``c``
  holds macro ``c`` of each half, mirrored so that their pin edges face a 6.48 um channel that
  holds the bank mux, the read-data register bits and room for about five hold buffers on each
  SRAM input. The pairs are spread over the 210.4 um edge, so the gaps between pairs also hold
  cells.
* The crossbars and the PE array are placed in the middle band, 162.0 - 42.0 - 46.8 = 73.2 um
  high.
* The gradient, mask and accumulator macros are placed along the south edge, the accumulator
  nearest the pin edge for the drain.
* The left column is mirrored (MY), so that every pin edge faces the spine.

Unit outline
------------

The unit is two columns of four partitions with a vertical spine between them. Every top channel
is at most 10 um wide (9.72 um, on the placement grid): the spine, the three channels between partition rows and the south channel along
the die edge. Row ``r`` holds ``u_part{2r}`` (west) and ``u_part{2r+1}`` (east), and row 0 is next
to the south channel. The top's logic is placed in the channels.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - dimension
     - arithmetic
     - value
   * - width
     - 2 x 212.5 + 9.72 (spine)
     - 434.8 um
   * - height
     - 9.72 (south) + 4 x 164.2 + 3 x 9.72 + 0.54
     - 696.1 um

The extra 0.54 um at the north edge keeps the top row of partitions inside the core rows.

The stream pins are on the south edge and the ring pins on the west edge. The ``clk``, ``rst_n``
and ``scan_`` pins are also on the west edge, at the channel between rows 1 and 2, where the ring
node sits next to the spine. The top's contents are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - place
     - contents
   * - south channel
     - port skid buffers, framing, the first broadcast stage (feeds rows 0 and 1), credit
       counters, mask busy bits and the drain port register
   * - spine
     - the second broadcast stage at the channel between rows 1 and 2 (feeds rows 2 and 3),
       ``tdest`` routing, one drain merge stage beside each partition row
   * - channel between rows 1 and 2, next to the spine
     - ring node, asynchronous FIFOs, the handshake and the register block

Spine tracks
------------

The spine must carry the broadcast without ever turning into a horizontal channel, because one
10 um channel has only 364 horizontal tracks. The vertical capacity at a cut across the spine is
as follows.

.. list-table:: Vertical tracks at a spine cut
   :header-rows: 1
   :widths: 50 30 20

   * - layer
     - arithmetic
     - tracks
   * - M3 in the spine
     - 10 / 0.036
     - 277
   * - M5 in the spine
     - 10 / 0.048
     - 208
   * - M7 in the spine
     - 10 / 0.064
     - 156
   * - M7 corridors, one over each column beside the spine
     - 2 x 15 / 0.064
     - 468
   * - total
     -
     - 1,109

The most loaded cut is beside partition row 0, which everything for rows 1 to 3 must pass.

.. list-table:: Signals at the row-0 cut
   :header-rows: 1
   :widths: 50 36 14

   * - bundle
     - arithmetic
     - signals
   * - activation broadcast
     - 256 data + 10 user + valid, end, discard
     - 269
   * - gradient bus
     - 128 data + 4 tag + 8 x (valid, end, discard)
     - 156
   * - mask bus
     - 32 data + 4 slot + 8 x (valid, end, discard)
     - 60
   * - drain merge bus
     - 64 data + 3 tid + last, valid, ready
     - 70
   * - credits, slot release and error events of partitions 2 to 7
     - 6 x 10
     - 60
   * - reset and scan wires of six partitions, top chains and ``scan_en``, counted in full
     - 6 x 9 + 3 x 2 + 1
     - 61
   * - total
     -
     - 676

The 676 signals exceed the 641 tracks of the spine alone, so the M7 corridors are required: at
least 15 um wide over each partition column beside the spine, with no power vias in them. With
the corridors the cut is at 61%. Merging the drains row by row is what keeps a single drain bus
in the spine. Six separate partition drains would add ``6 x 67`` = 402 signals. The project's
floorplan check counts signals against tracks at each spine cut, and the top's global route must
show no overflow.

South channel
-------------

The south channel runs horizontally, and its M4 and M6 layers give ``10 / 0.048 + 10 / 0.064`` =
364 tracks. The streams have 519 pins (activation 269, gradient 138, mask 42, drain 70). On one
side of the spine they could not pass, so the stream pins are split evenly on both sides, within
about 60 um of the spine, on M5 and M7. Each side then carries about 260 signals on 364 tracks
(71%). The floorplan check counts the tracks in the south channel.

Clocking
========

The ``clk`` pin is on the west edge at the channel between rows 1 and 2 (``y`` = 295 um). Each
partition's clock root is at the middle of its pin edge, so the farthest roots (rows 0 and 3) are
217.5 um above or below the pin, and the trunk is 180.5 + 217.5 = 398 um. A pin at the south edge
would need a 512.5 um trunk to row 3. The trunk runs on M7 with strong buffers about every 130 um,
and the tree is built with the M7 clock wire RC.

.. list-table:: Clock insertion budget at SS
   :header-rows: 1
   :widths: 60 40

   * - part
     - delay
   * - top trunk, port driving cell to partition clock pin
     - 240 ps
   * - inside a partition, one level of clock gates
     - 280 ps
   * - sum
     - 520 ps
   * - with the 5% late derate, 520 x 1.05
     - 546 ps
   * - limit
     - 600 ps
   * - margin
     - 54 ps

Skew must stay within 100 ps over the whole unit, measured flat. Top flip-flops are balanced to
the partitions' mean latency, and SRAM clock pins join the register tree. ``ring_clk`` clocks only
the ring node and is built as its own tree.

Power
=====

The static IR-drop limit of 3% a rail is divided between the levels, because their drops add:
1.0% inside a partition and 2.0% in the top. Each SRAM counts as 2 mW, so the macros of one
partition count 22 mW and those of the unit 176 mW. A partition's own drop is measured with the
partition fed only from its power pins outside the corridors. The unit is fed from the chip's
bumps, taken as a 50 um grid for each rail with a 16 um pad at each.

Partitions have an M1 and M2 rail grid with M5 and M6 straps, the M5 straps over the macros' M4
power pins, and their power pins on M6. The top has M8 and M9 straps over everything, joined to
the partitions' M6 pins outside the M7 corridors.

.. list-table:: Routing layers
   :header-rows: 1

   * - level
     - signals
     - power
   * - partition
     - M1 to M6
     - M1, M2, M5, M6
   * - top
     - M1 to M7
     - M8, M9

Timing budgets
==============

Every top output is driven straight from a flip-flop, and every stream input goes through a skid
buffer at the port with a registered ``tready``. There is no combinational path from an input
port to an output port. Port delays are measured from the mean clock arrival at the port
registers.

Every partition input and output is registered at its pin. The partition ports carry an input and
output delay of 650 ps, which gives the top 650 ps of the cycle for the spine and channel wiring
and leaves the partition 350 ps, less uncertainty, between pin and register.

The one-cycle SRAM read budget is derived in the *Luangwa-WGU bank map*.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - target
     - value
     - checked by
   * - core clock
     - ``clk`` 1.0 GHz at SS, 0.63 V, 100 C
     - sign-off, ``func``
   * - ring clock
     - ``ring_clk`` 250 MHz, asynchronous
     - sign-off, ``func``, crossings
   * - scan shift
     - 100 MHz on both clocks
     - sign-off, ``shift``
   * - uncertainty
     - setup 30 ps, hold 10 ps
     - sign-off
   * - input delay
     - ``act_`` and ``grad_`` 550 ps, ``mask_`` 450 ps, ``drain_tready`` 500 ps, ``ring_in_`` 1.6 ns
     - sign-off port budgets
   * - output delay
     - ``act_tready`` and ``grad_tready`` 550 ps, ``mask_tready`` 450 ps, ``drain_`` 500 ps,
       ``ring_out_`` 1.6 ns
     - sign-off port budgets
   * - port drive and load
     - ``BUFx4_ASAP7_75t_R``, 5 fF
     - sign-off
   * - clock insertion
     - at most 600 ps from the unit's pin to every flip-flop and SRAM
     - project's insertion script
   * - skew
     - within 100 ps, flat
     - project's insertion script
   * - threshold voltage
     - SLVT at most 25% of cells at each level
     - project's Vt script
   * - partition outline
     - 1.3:1 at 53% (212.5 um x 164.2 um die)
     - CI floorplan check
   * - channels
     - at most 10 um
     - CI floorplan check
   * - pin sides
     - streams south, ring west
     - CI floorplan check
   * - layers
     - as in the layer table
     - CI floorplan check, sign-off
   * - static IR drop
     - 1.0% partition, 2.0% top, each SRAM 2 mW
     - sign-off
   * - throughput
     - 512 cycles a tile at ``COLUMNS`` = 8, full density
     - testbench, ``test=workload``
   * - scan
     - 35 chains, none mixing clocks
     - scan shift simulation, CI check
   * - memory release
     - no instance of ``fakeram_256x128``
     - kit set-up, link
   * - cells (estimate)
     - partition 27,000, top 12,000
     - synthesis report

Verification
============

The Python reference model in ``model/`` computes every drain beat and every register value of a
case from the rules of this specification and of the *Luangwa-WGU interface*, bit for bit. You
regenerate the cases with ``model/make_cases.py``, which writes them into ``tests/cases/<case>/``
and is committed with them. Each file is ``$readmemh`` text,
one item a line, hex, most significant bit first, with no comment except a first line starting
with ``//`` that names the generator.

.. list-table:: Case files
   :header-rows: 1
   :widths: 18 60 22

   * - file
     - item
     - digits
   * - ``act.hex``
     - ``{tlast, tuser[9:0], tdata[255:0]}``, 267 bits
     - 67
   * - ``grad.hex``
     - ``{tlast, tuser[3:0], tdest[2:0], tdata[127:0]}``, 136 bits
     - 34
   * - ``mask.hex``
     - ``{tlast, tuser[3:0], tdest[2:0], tdata[31:0]}``, 40 bits
     - 10
   * - ``drain.hex``
     - ``{tlast, tid[2:0], tdata[63:0]}``, 68 bits, the expected beats of every partition, each
       partition's beats in order
     - 17
   * - ``meta.hex``
     - 8 words: activation beats, gradient beats, mask beats, drain beats, expected ERROR,
       expected PART_ERROR, activation tiles, reserved
     - 8 each

A case may have a second phase after a reset, in ``act2.hex`` to ``meta2.hex``. The first phase's
expected drain is then checked as a prefix only. The testbench splits the drain by ``tid`` and
compares each partition's beats in order.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - ``test=workload``
     - sustained back-to-back jobs (one-tile and multi-tile, 4:4, 3:4 and 2:4), prints
       ``FIGURE tile_cycles N``, gives the activity for power
   * - ``test=mixed``
     - random masks, scales and values, including the exponent limits and NaN scales
   * - ``test=backpressure``
     - random stalls on every stream and on ``drain_tready``, legal source orders
   * - ``test=mask_order``
     - masks sent after their tiles, slots reused by consecutive jobs
   * - ``test=bad_mask``
     - a bad mask in one partition while the others run
   * - ``test=framing``
     - short and long packets on every stream, orphan tiles, tag mismatches
   * - ``test=reset_tile``
     - core reset in mid activation tile, access in the first cycle after
   * - ``test=reset_grad``
     - core reset in mid gradient packet, access in the first cycle after
   * - ``test=reset_mask``
     - core reset in mid mask packet, access in the first cycle after
   * - ``test=ring``
     - back-to-back ring writes and reads, core reset alone and ring reset alone in mid traffic,
       access in the first cycle after each
   * - ``wgu_partition_tb``, ``seed=1`` and ``seed=2``
     - the partition alone at its own ports: 5 tiles over 4 jobs with discarded gradient packets,
       end markers without a beat, slot reuse and headers that change on idle cycles, drain beats
       compared with the bench's own sums
