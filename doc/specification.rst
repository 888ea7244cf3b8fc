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
keeps two to four. A tile's time is the steady interval between the starts of consecutive tiles
(their first beats leaving the activation skid buffer) while every input stream is offered every
cycle and ``drain_tready`` is high.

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
compute needs only 256 cycles, so the input streams set the rate at 264 cycles a tile, with the
activation stream never idle, so each partition must reuse a half every 528 cycles. At full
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

The workload run of the testbench measures the tile time and prints ``FIGURE tile_cycles N`` for
full density and ``FIGURE tile_cycles_2to4 N`` for sustained one-tile 2:4 jobs. The targets at
``COLUMNS`` = 8 are 512 and 264 cycles.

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
     - Keeps each slot's first kept block indices in flip-flops, taken from the mask packet as it
       is written. It loads the next tile's outer mask and first indices into shadow registers
       when the tile is prepared, so a tile change costs no cycle. At each kept block it reads the
       next block's indices from the mask SRAM into per-row select registers, held in 4 copies for
       each row.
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
activation and gradient scale lookup registers, the accumulator cache banks and the fill input
registers. Each is the wrapper ``wgu_clock_gate``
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

This is the second revision of the floorplan. The first put every partition's pins on its
spine-facing edge and carried the streams up a 10 um spine with M7 corridors beside it. Its
routed top overflowed by 144,750 in global routing and left 594,101 violations after one
detailed-route iteration (``runs/top_route.rst``), because every net had to jog along a channel
to reach the spine, which was about 70% full at each row. In this revision each partition has
its pins on one long edge, facing a pin channel that it shares with the partition across it, and
the only long horizontal runs at the top are the column forks.

Partition outline
-----------------

The outline is set by the cell and macro area at 53% utilization and a 1.3:1 aspect ratio. The
plan started from an estimate of 27,000 cells. The synthesised partition is larger, so the outline
is derived from the synthesised netlist (``make floorplan``, ``reports/floorplan/size.txt``).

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
     -
     - 7,930
   * - cells, placed
     - 7,930 x 1.32
     - 10,468
   * - total placed
     -
     - 18,354
   * - core area at 53%
     - 18,354 / 0.53
     - 34,630

Scan flip-flops, taps, buffering and timing repair grow the synthesised cell area by about a
third before routing, so the flow sizes the core for the placed area with that factor
(``CELL_GROWTH`` in the Makefile). At 1.3:1 the core is 212.2 um by 163.2 um, which snaps to
**212.544 um x 164.160 um** on the 0.432 um and 2.16 um grid, inside a die of **214.704 um x
166.320 um** (35,710 um², against the specification's 35,800 um²).

Inside the partition, drawn with its pin edge to the south and the spine to the west:

* Every signal pin and ``clk`` is on the south edge, on M5, with ``clk`` at the middle (on the
  track at x = 107.388 um). The partition has 531 signal ports and the edge 4,473 M5 tracks, so
  pins on every second track use a quarter of it. The first 17 um from the spine end stay free
  of pins, because the top keeps a crossing zone of 15 um beside its spine clear of cells (see
  below), and the register under each pin must stand outside it.
* The top's M5 power straps cross the pin channels, and a pin under one could not be reached.
  The top centres a strap pair on its spine and repeats it every 10.8 um, so the pairs stand
  5.82 um past every 10.8 um from the spine end in both columns (the spine's half width is
  4.98 um). No pin centre lies within 0.24 um of a pair's centre, which costs about 5% of the
  edge's tracks.
* The pins are ordered from the spine end by where their data goes: the mask stream (next to the
  mask macro), the activation control, activation channels 0 and 1, ``rst_n``, ``clk`` and
  ``scan_en``, activation channels 2 and 3, the gradient stream and the drain (next to the
  gradient and accumulator macros), then the returns and scan.
* Input registers are placed along the pin edge, under their pins.
* The eight activation macros form a row along the north edge as four pairs. Pair ``c`` holds
  macro ``c`` of each half, mirrored so that their pin edges face a 6.48 um channel that holds
  the bank mux, the read-data register bits and room for about five hold buffers on each SRAM
  input. Channel ``c`` of the activation pins lies below pair ``c`` or close to it.
* The gradient and accumulator macros stand on the outer (east) edge below the activation row,
  the mask macro on the spine (west) edge, each with its pin edge turned inwards. The crossbars,
  the PE array and the scale and accumulate logic fill the band between the pin edge and the
  activation row.

Unit outline
------------

The unit is two columns of four partitions with a vertical spine between them. Partition ``p``
stands in row ``p / 2`` (row 0 at the south) and column ``p % 2`` (column 0 west). Every top
channel is at most 10 um wide: the spine (9.96 um), channel A between rows 0 and 1, channel C
between rows 1 and 2, channel B between rows 2 and 3, and the south channel along the die edge
(each 9.99 um, 37 placement rows). There is no channel north of row 3.

Rows 0 and 2 are flipped (MX), so that their pin edges face north, and rows 1 and 3 face south.
Channel A then holds the pin edges of rows 0 and 1 and channel B those of rows 2 and 3, and in
each column the two partitions' pins face each other across the channel at the same ``x``. The
west column is also mirrored (MY), so that the spine end of every pin edge lies next to the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - dimension
     - arithmetic
     - value
   * - width
     - 0.024 + 2 x 214.704 + 9.96 (spine)
     - 439.392 um
   * - height
     - 0.54 + 4 x (9.99 + 166.32) + 0.54
     - 706.32 um
   * - area
     -
     - 310,352 um²

The specification allows 312,000 um². The two rows at the south and north edges stay free of
cells, where the power grid drops its rail vias.

The spine width and the west margin put both columns' pins on the top's M5 tracks, which lie at
``x = 0.012 + 0.048k`` um in the partition and in the top alike. An unmirrored partition at
``x0`` has its pins on the tracks when ``x0`` is a multiple of 0.048 um. A mirrored one puts a
pin at ``x0 + W - x``, which needs ``x0 + W`` to be 0.024 um past a multiple. The partition width
``W`` = 214.704 um is a multiple of 0.048 um, so the west column starts at 0.024 um and the spine
must be 0.024 um past a multiple as well: 9.96 um. The flow stops if any pin of either column
lands off a track, and the floorplan check fails it.

Column forks and crossing zones
-------------------------------

Each stream reaches its partitions through a register set in each pin channel, one for each
column, placed under the pins that it drives and feeding both partitions across the channel.
Top nets between channels run vertically on M7 over the partitions, whose abstracts obstruct M1
to M6 only, and drop to M5 at the pins. Every broadcast net crosses the spine line exactly once,
in one channel. That crossing is the only long horizontal run at the top, so the forks are
spread over the four channels.

.. list-table:: Stream distribution
   :header-rows: 1
   :widths: 18 42 40

   * - stream
     - path
     - spine crossing
   * - activation
     - skid buffer and framer in the south channel, each data half under its own pins (bits 0 to
       127 east of the spine, bits 128 to 255 and the control west of it), a south copy for each
       column (control and bits 0 to 127) and one for bits 128 to 255, then channel A's set of
       each column, which feeds channel B's set over rows 1 and 2 with repeaters in channel C
     - control and bits 0 to 127 in the south channel, bits 128 to 255 in channel A
   * - gradient
     - port logic east of the spine, rising over rows 0 and 1 to a router in channel C for each
       column, which feeds its column's sets in channels A and B
     - channel C
   * - mask
     - port logic west of the spine, rising over rows 0 to 2 to a router in channel B for each
       column, which feeds its column's sets in channels B and A
     - channel B
   * - drain
     - a merge stage for each column's two partitions in channels A and B, chained column 0
       channel A, column 0 channel B, column 1 channel B, column 1 channel A, then down the east
       column to the drain port in the south channel
     - channel B

The plan put the mask's fork with the gradient's in channel C. Counted against the tracks, that
crossing would carry 183 nets, at the budget's limit, while channel B carries only the drain's
70, so the mask forks in channel B instead.

A channel has 208 M4 and 156 M6 tracks across the spine line. M2 counts only where no cell sits,
so no cell stands within 15 um of the spine in any channel (the crossing zone, kept by placement
blockages), and the stage sets and port logic sit beside it. The M6 power straps (a pair every
5.4 um, about 13 tracks a pair, two pairs at most in a channel) and the clock trunk's wide wire
in channel C (5 tracks) come off the budget, which allows 55% of the rest.

.. list-table:: Nets at each spine crossing, from the synthesised netlists' port and bus widths
   :header-rows: 1
   :widths: 16 44 14 12 14

   * - channel
     - nets
     - count
     - tracks
     - share
   * - south
     - activation bits 0 to 127 and control (valid, end, discard, drop, 10 user bits) to the east
       column's copy, about 5 enables and resets
     - 147
     - 338
     - 43%
   * - A
     - activation bits 128 to 255, credit returns and take strobes of the east column (about 20)
     - 148
     - 338
     - 44%
   * - C
     - gradient 128 data, valid, end, discard, drop, 3 destination and 4 tag bits to the west
       router, register settings
     - 144
     - 333
     - 43%
   * - B
     - drain beat (64 data, 3 identifier, last), valid and ready; mask 32 data, valid, end,
       discard, drop, 3 destination and 4 slot bits to the east router
     - 113
     - 338
     - 33%

The floorplan check counts the nets that cross the spine line in each channel on the placed top,
with the same track figures, and fails a cell in a crossing zone.

Tracks over the partitions and in the pin channels
--------------------------------------------------

Over one partition M7 has 214.7 / 0.064 = 3,354 tracks, less about 13% for the power straps
(a 0.544 um pair every 10.8 um), so about 2,900. The most loaded partition is row 1's east one,
which carries the gradient's rise to channel C (138), its router's outputs down to channel A
(about 135), the activation feed from channel A to channel B (269), the drain chain from channel
B to channel A (70) and the mask router's outputs down to channel A (about 40): about 650 nets,
22% of its tracks.

In a pin channel each column's 531 pin pairs take one M5 track each, and the stage sets' feeds
drop from M7 beside them: about 1,060 of the channel's 4,473 M5 tracks in each column (24%).

The spine carries the clock trunk's wide wire (5 of its 155 M7 tracks), one M7 power pair and
the trunk's buffers, and nothing else.

South channel
-------------

The south channel holds the port skid buffers, the framers, the activation's south copies, the
mask slot table, the drain port and the credit counters. Each counter stands beside its stream's
skid buffer, because the port's ready is the AND of the counters and the take returns to every
counter in the same cycle. The activation and mask pins lie on the south edge west of
the spine, the gradient and drain pins east of it, each group within 70 um of the crossing zone
on M5 and M7. The scan chain pins lie outboard of them, and ``rst_n`` with the east group.
``scan_en`` enters on the west edge with ``clk``, because each partition's own ``scan_en`` tree
takes about 460 ps and the trip from the south edge to row 3 was 50 ps too long.

Channel C holds the ``clk`` entry and the trunk's root, the ring node and register block near the
west edge next to the ``ring_`` and ``clk`` pins, and the gradient routers. Channels A and B hold
the stage sets and the drain merge stages of the partitions that face each other there.

Clocking
========

The ``clk`` pin is on the west edge at channel C. Each partition's clock pin is at the middle of
its pin edge, 107.4 um from the spine end, so the two partitions of a column in one pin channel
have their clock pins 10 um apart at the same ``x``. The trunk runs 217 um along channel C to the
spine, 176 um along the spine to channels A and B, and 107 um along them to a tap between each
pair of facing clock pins: about 508 um with the turns, with a buffer at the pin, one halfway along channel C,
one at the spine's centre, one at each pin channel's end of the spine and one at each tap. No
boundary point is nearer the farthest tap, and the farthest flip-flop is about 790 um of
Manhattan wire from the pin.

The trunk is drawn on M6 and M7 in a 0.16 um wire, from the layers' width tables, at the 0.072 um
spacing that width asks. Each such wire takes five tracks, which the channel budgets above count.

.. list-table:: Clock insertion budget at SS, derated arrivals with the port's driving cell
   :header-rows: 1
   :widths: 60 40

   * - part
     - delay
   * - top trunk, ``clk`` pin to partition clock pin
     - 270 ps
   * - inside a partition, to every flip-flop and SRAM clock pin
     - 300 ps
   * - routed wires
     - 30 ps
   * - limit
     - 600 ps

The trunk's share comes from the first pass, which measured 285 ps over about 481 um (0.59 ps per
um); the wide wire and five buffer stages must bring the 508 um trunk to 270 ps. The first
partition tree took 331 ps to its flip-flops and 362 ps to its SRAMs. Inside the partition the
SRAM clock pins join the tree no later than the flip-flops, and the root's first levels are
sized for the 273 um from the clock pin to the farthest sink. A placed clock-tree run of the
partition shows its 300 ps, and the placed top shows the trunk's 270 ps, before either is routed.

Skew must stay within 100 ps over the whole unit, measured flat. Top flip-flops are balanced to
the partitions' mean latency, and SRAM clock pins join the register tree. ``ring_clk`` clocks only
the ring node and is built as its own tree.

Power
=====

The static IR-drop limit of 3% a rail is divided between the levels, because their drops add:
1.0% inside a partition and 2.0% in the top. Each SRAM counts as 2 mW, so the macros of one
partition count 22 mW and those of the unit 176 mW. The unit is fed from the chip's bumps, taken
as a 50 um grid for each rail with a 16 um pad at each.

Partitions have an M1 and M2 rail grid with M5 and M6 straps, the M5 straps over the macros' M4
power pins, and their power pins on M6. The top has M8 and M9 straps over everything, and M7
straps at one pitch over the partitions, the spine and the channels, joined to the partitions'
M6 pins. M7 is vertical and on-grid only, so it crosses a horizontal channel but cannot run along
it. Each channel's M1 and M2 rails are fed through the channel's M6 and M5 straps wherever an M7
pair crosses it, every 10.8 um, and the spine has its own M7 pair. The first revision cleared M7
over the spine and its corridors, and measured 54.9% drop in the spine.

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
     - M1, M2, M5 to M9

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
     - 1.3:1 at 53% (214.704 um x 166.320 um die)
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
     - 512 cycles a tile at ``COLUMNS`` = 8, full density, and 264 at 2:4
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
