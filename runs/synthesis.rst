Cell counts at synthesis
========================

Both levels were synthesised at full size with ``make synth-partition synth-top`` (Yosys with
``read_slang``, ASAP7 slow corner, units kept as hierarchy). The figures come from
``build/<level>/reports/synth/cells.txt``, which counts every cell of the netlist, buffers and
inverters included, and leaves out the SRAM macros.

.. list-table::
   :header-rows: 1

   * - level and run
     - cells
     - flip-flops
     - cell area (um²)
     - plan's estimate
     - ratio
   * - ``wgu_partition``, first synthesis, ``COLUMNS`` = 8
     - 62,806
     - 10,424
     - 7,944
     - 27,000
     - 2.33
   * - ``wgu_partition``, ``COLUMNS`` = 4 (package edited in a copy)
     - 51,518
     - 9,939
     - 6,543
     - 27,000
     - 1.91
   * - ``wgu_partition``, after the timing fixes (Booth multipliers, RVT and LVT)
     - 59,316
     - 10,459
     - 7,464
     - 27,000
     - 2.20
   * - ``wgu_partition``, repaired RTL of commit 28b41d3
     - 63,257
     - 10,742
     - 8,056
     - 27,000
     - 2.34
   * - ``wgu_partition``, gradient credit with the half
     - 63,221
     - 10,742
     - 8,057
     - 27,000
     - 2.34
   * - ``wgu_top``, partition as a black box
     - 28,375
     - 6,552
     - 3,696
     - 12,000
     - 2.36

The partition is about twice the plan's estimate at either column count, so ``COLUMNS`` stays
at 8, which is needed for 512 cycles a tile. Halving the columns saves about 8,000 cells and
doubles the tile time. The sign-off configuration plans 54,000 cells for the partition and
24,000 for the top, and its size check allows 1.5 times that, so both levels are inside it.

Where the partition's cells go, from the first synthesis:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - activation scale file (4,096 bits of flip-flops and their lookup)
     - 12,654
   * - each of the four PE rows
     - 5,568
   * - drain FIFO
     - 5,534
   * - gradient buffer
     - 3,548

About 7,900 of the cells are inverters behind the flip-flops, because the kit's flip-flop and
scan flip-flop give only an inverted output. The top's flip-flops are mostly the port skid
buffers, the broadcast stages and the eight 4-entry drain buffers (2,176 bits).

Not checked here: whether the estimate of the plan assumed flip-flops with a true output. The
scale file's size is fixed by the plan (two halves of 64 channels by 4 scale blocks by 8 bits).

The gradient credit repair (*Function sign-off: bench, coverage and mutants*, section Gradient
credit with the half) puts the gradient row scales behind a clock gate. It adds that gate and no
flip-flop, because the 32 bits of row scales were already registered. The other changes, 58 cells
fewer in the FP32 adder and 21 more in PE row 1, lie in units that the repair does not touch and
come from ABC's mapping. Both rows come from ``make synth-partition`` on the same flow, the
first on the RTL before the repair.
