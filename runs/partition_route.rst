==============================
wgu_partition clock and routing
==============================

This run takes the placed ``wgu_partition`` (ASAP7, 1.0 GHz, 11 SRAMs, 23 clock gates, about
10,400 flops) through the clock tree, post-tree repair, routing on M2 to M6, fill and the hand-off
views. It started from a copy of the placed database (``build/backend/place.odb``), whose
placement still missed setup by 518 ps with ideal clocks, so every figure below will move once
the placement work lands. Once the Makefile includes ``flow/backend.mk``, you run it with::

   make PLACED_DB=build/backend/place.odb THREADS=6 cts route finish views

Clock tree
==========

The tree is built from the ``clk`` pin at the middle of the west edge with BUFx16f at the root
and BUFx12 or BUFx16f below it, clusters of 30 sinks within 50 um, and clock wires estimated as
M5. The SRAM clock pins are detached before ``clock_tree_synthesis`` and each SRAM then gets a
leaf buffer of its own beside its pin, fed from the branch net of the nearest register leaf.
Three settings were compared at the slow corner before repair:

.. list-table::
   :header-rows: 1

   * - setting
     - flops mean (ps)
     - flops spread (ps)
     - SRAMs mean (ps)
   * - BUFx8/BUFx12, clusters of 20 within 30 um
     - 363
     - 65
     - 394
   * - BUFx12/BUFx16f, clusters of 30 within 50 um (kept)
     - 331
     - 68
     - 362
   * - BUFx8/BUFx12, automatic clustering
     - 370
     - 77
     - 403

The kept tree misses the 280 ps target by about 50 ps. The builder treats the 23 clock gates as
macro sinks, balances the ungated registers against the gated ones, and puts three delay buffers
(about 90 ps) ahead of the ungated branch. The ungated leaves are wire-heavy and keep their delay
at FF while the gated branches speed up, so the two classes fall apart at the fast corner and
repair had to add about 6,300 hold cells.

Repair
======

Post-tree repair reads the SDC again with ``::clock_tree_built`` set and repairs setup, then
hold with a 10 ps margin, at the slow and fast corners together. With buffers alone the hold
repair stalled at -34.7 ps on one scan-in pin after 7,000 buffers, and was stopped. The HB delay
cells are therefore freed for hold repair only. The repair at global route stalls the same way on
single scan-in pins, so its iterations are capped at 800.

The first incremental reroute after the global-route repair stopped with GRT-0228 (an edge usage
of 65535 on M2). The detailed step therefore routes globally afresh before ``detailed_route``.

Routing
=======

Global routing uses M2 to M6 with capacity adjustments of 0.5 on M2, 0.3 on M3 and 0.2 above.
The first pass needed 16 extra iterations and then ended without overflow:

.. code-block:: text

   M2   391486   198597   50.73%   0 / 0 / 0
   M3   738439   348128   47.14%   0 / 0 / 0
   M4   622939   253377   40.67%   0 / 0 / 0
   M5   674613   155054   22.98%   0 / 0 / 0
   M6   571260   174283   30.51%   0 / 0 / 0

The second pass, on the repaired placement, left 43 overflows (42 of them vertical on M5) after
50 iterations and took 32 minutes, so it is run with congestion allowed.

Cause of the late paths
=======================

At global route setup read -787 ps, and -957 ps after the second pass, against -30 ps on the
placement estimate after the tree. The clock arrivals on the routed estimate show why:

.. code-block:: text

   slow   flops  sinks 10424  late_ps min  329.6 mean  357.8 max  533.6  spread 204.0
   slow   srams  sinks    11  late_ps min  345.0 mean  427.9 max  531.7  spread 186.7

Each SRAM buffer is placed at the SRAM's clock pin, so the branch net that feeds it also runs up
to 86 um to the act SRAMs on the north edge. That wire lands on a net shared with register leaf
buffers, and those registers arrive up to 200 ps late. The fix is to place each SRAM buffer beside
the register leaf it copies, so that the long wire is on the buffer's own output and delays only
the SRAM. It has not been made or run.

Results
=======

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - cells
     - utilisation (%)
     - runtime (s)
   * - placement (ideal clocks)
     - -518.4
     - -826.7
     - 3.3
     - 63,316
     - 60.0
     -
   * - tree built
     - -576.7
     - -280.6
     - -62.5
     - 64,140
     - 60.7
     - 65
   * - post-tree repair
     - -29.8
     - -1.6
     - 7.6
     - 70,383
     - 62.8
     - 716
   * - global route, before repair
     - -786.6
     - -48.5
     - -93.6
     - 70,383
     - 62.8
     - 430
   * - global route repair (placement estimate)
     - -16.2
     - -0.1
     - -21.7
     - 71,672
     - 63.4
     - 1,349
   * - second global route
     - -957.4
     - -55.1
     - -75.3
     - 71,672
     - 63.4
     - 1,965

Slack is the worse of the slow and fast corners. After repair the tree reads:

.. code-block:: text

   slow   flops  sinks 10424  late_ps min  309.1 mean  330.7 max  376.8  spread  67.7
   fast   flops  sinks 10424  late_ps min  181.4 mean  198.7 max  240.9  spread  59.5
   slow   srams  sinks    11  late_ps min  321.5 mean  362.0 max  381.7  spread  60.2
   fast   srams  sinks    11  late_ps min  192.2 mean  226.8 max  245.0  spread  52.8

What failed or went unchecked
=============================

``detailed_route`` never ran. It stopped at once with DRT-0509, because this OpenROAD refuses
``-bottom_routing_layer`` and ``-top_routing_layer``. The flags are now removed, and
``set_routing_layers`` already limits it to M2 to M6. There is therefore no router DRC count, no
fill, no ``final.odb`` or GDS, no views, no layout picture of the routed block and no sign-off
run. ``finish.tcl``, ``views_model.tcl`` and the timing-model sessions have not run. The GDS
script was tried on the placed DEF (181 cells, the four SRAM shapes left as black boxes), and
``views_abstract.tcl`` on the tree database (obstructions on M1 to M6).
