===============================
wgu_partition clock and routing
===============================

This record covers the partition's clock tree, post-tree repair, routing on M2 to M6, the timing
ECO, fill, GDS and the hand-off views (ASAP7, 1.0 GHz, 11 SRAMs, 23 clock gates, about 10,400
flops). Timing is the worse of the slow and fast corners with the flow's constraints; the
arrivals are late arrivals at SS with the 5% derate. You run it with::

   make THREADS=8 route eco finish views

First attempt, on the old placement (commit 370b480)
=====================================================

The first attempt started from a copy of an early placement that still missed setup by 518 ps
with ideal clocks. It placed each SRAM's leaf buffer at the SRAM's clock pin. At global route the
flops arrived between 330 and 534 ps and setup read -957 ps; ``detailed_route`` stopped at once
with DRT-0509 (the flags ``-bottom_routing_layer`` and ``-top_routing_layer``, since removed).

Second attempt: slow nets at global route
=========================================

On the current placement (WNS +13.2 ps with ideal clocks) the tree met timing after repair
(setup -29.0 ps, hold +9.0 ps, 5,455 hold buffers), but global routing needed 33 rip-up rounds
and 18 minutes, and then read:

.. code-block:: text

   global_before_repair  setup_wns_ps -1075.4   hold_wns_ps -124.7
   slow   flops  sinks 10459  late_ps min  299.2 mean  349.4 max  537.8  spread 238.5

The worst path ran from ``u_address_generator`` to ``u_act_scales`` through seven buffers whose
nets took 285 to 715 ps each for 15 to 105 fF: the wires had been detoured. A global route with
no rip-up rounds (13 s) showed where the overflow sat, summed in 20 um squares of the core:

.. code-block:: text

   y \ x    0    20    40    60    80   100   120   140
   140     80   126    79   222  1003    84   192   175
   120      0   387   979  1051  6763  1574   223    32
   100      0   183   326   540   173    36     5     2

The hot squares are the narrow channels between the activation SRAMs on the north edge, which
carry every SRAM pin and which the placer had filled with ``u_act_scales`` logic.

Fix: a placement blockage over each of the seven channels between neighbouring activation
SRAMs, from the SRAMs' lower edge to the core's top, for global placement only. The detailed
step removes the blockages, because the end caps and taps inside the channels fail the row
check under them. Placement then met timing again (WNS +21.9 ps, hold +11.8 ps, 52.8%).

Clock tree settings
===================

With the logic south of the SRAM row the tree was slower. Tree-only runs (``cts_tree.tcl``,
about a minute each) on the new placement, flops and SRAMs at SS before repair:

.. list-table::
   :header-rows: 1

   * - setting
     - flops min / mean / max (ps)
     - SRAMs min / max (ps)
   * - BUFx12/BUFx16f, clusters of 30 within 50 um, ICGx1 (previous)
     - 307.8 / 337.1 / 372.7
     - 338.1 / 428.3
   * - BUFx16f/BUFx24 and a BUFx24 root
     - 330.2 / 362.3 / 398.3
     - 375.3 / 463.7
   * - previous, clock gates swapped to ICGx4 (LVT)
     - 277.5 / 313.9 / 346.2
     - 319.9 / 410.1
   * - as above, clusters of 40 within 60 um
     - 278.1 / 313.5 / 349.7
     - 317.9 / 403.9
   * - ICGx4 and two buffers an SRAM (kept)
     - 277.5 / 315.7 / 346.2
     - 296.5 / 344.2

The gated branches set the latency: three buffers to the gate, 55 ps in the synthesised ICGx1,
and three levels below it. ``CTS_GATE_CELL`` now swaps the 23 gates to ICGx4 before the tree is
built, which took 26 ps off every register.

The SRAMs were up to 83 ps of wire behind their leaf buffer once the logic had moved south. Each
SRAM now gets two buffers: the first beside the driver of the nearest register leaf's branch,
fed from that driver's input net, and the second at the SRAM's clock pin, so the long wire lies
between the two and no shared branch is stretched. The SRAMs then arrive inside the flops' range.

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
     - +21.9
     - 0
     - +11.8
     - 61,088
     - 52.8
     -
   * - tree built, SDC before the tree
     - -183.1
     - -12.2
     - -302.7
     - 61,872
     - 53.3
     - 38
   * - post-tree repair
     - -3.1
     - -0.0
     - +9.1
     - 65,826
     - 54.5
     - 162
   * - global route, before repair (no overflow, 3 rip-up rounds, 59 s)
     - -103.8
     - -3.1
     - -17.9
     - 65,826
     - 54.5
     - 117
   * - global route repair (placement estimate)
     - -1.9
     - -0.0
     - +9.1
     - 66,287
     - 54.7
     - 379
   * - second global route
     - -43.5
     - -0.8
     - -11.3
     - 66,287
     - 54.7
     - 133

Post-tree repair added 3,891 hold buffers on 4,296 endpoints, most of them scan-in pins behind a
flop on another leaf. The tree at the second global route:

.. code-block:: text

   slow   flops  sinks 10459  late_ps min  289.5 mean  333.2 max  372.9  spread  83.4
   fast   flops  sinks 10459  late_ps min  177.8 mean  205.3 max  243.2  spread  65.4
   slow   macros sinks    11  late_ps min  312.3 mean  339.3 max  362.0  spread  49.6
   fast   macros sinks    11  late_ps min  192.5 mean  214.3 max  232.8  spread  40.4

The hold figure at the tree step reads the SDC from before the tree, whose port delays count
from an ideal clock; post-tree repair reads it again with the tree built.

Detailed routing
================

The first detailed route (8 threads) took 2 h 01 min in the router and ended clean:

.. code-block:: text

   iteration 0   14,957 violations
   iteration 1    3,054
   iteration 2    2,459
   iteration 3      114
   iteration 4       82
   iteration 5       81   (guides tiles)
   iteration 6       81   (guides tiles)
   iteration 7        0   (stubborn tiles)
   cpu time = 15:03:28, elapsed time = 02:00:52, peak = 27918.92 (MB)

The step then stopped before writing its database, with ``invalid command name "complete."`` at
line 59 of ``route_detail.tcl``, and make deleted the half-written ``route.odb``. The script had
been edited during the run, and OpenROAD reads its main script as it goes, so the run read the
rest of the edited file from the old offset. Every OpenROAD step now runs a copy of its script
under ``tmp/scripts``. The detailed route was run again from the same global-route database with
12 threads. It went through the same counts, iteration by iteration (14,957, 3,054, 2,459, 114,
82, 81, 81, 0), and ended clean:

.. code-block:: text

   route: 0 router markers left
   cpu time = 16:39:52, elapsed time = 01:34:35, memory = 24409.04 (MB), peak = 29796.69 (MB)

The step's own report still reads the global routes (setup -43.5 ps, hold -11.3 ps); the
finishing stage extracts the wires.

Finishing
=========

Fill, extraction with the kit's rules and timing at SS and FF together (``finish.tcl``, 196 s),
then the GDS with the kit's cell layouts merged (224 cells; the four SRAM masters stay black
boxes, having no layout in the kit) and the picture ``runs/pictures/wgu_partition_route.png``:

.. code-block:: text

   setup_wns_ps  -72.2   setup_tns_ns  -1.5   hold_wns_ps  -3.1   hold_tns_ns  -0.0
   slow   flops  sinks 10459  late_ps min  269.4 mean  305.1 max  345.6  spread  76.2
   fast   flops  sinks 10459  late_ps min  166.4 mean  188.0 max  221.8  spread  55.4
   slow   macros sinks    11  late_ps min  281.3 mean  302.0 max  323.8  spread  42.4
   fast   macros sinks    11  late_ps min  172.7 mean  190.0 max  207.7  spread  35.0

The cell count of the finishing report (555,919) includes the fill cells; the block has 66,287
cells without them. The worst setup paths all start at ``u_metadata_decoder/tile_half_reg``, the
tile-half select, and end at the north activation SRAMs and ``u_act_scales`` (-72.2 ps into
``g_half[1].g_channel[3]``); its buffer tree crosses the block to the SRAM row. The worst hold
path is ``u_compute/u_store/port_address[2]_reg`` into the store SRAM at FF (-3.1 ps). Eleven
pins exceed the 320 ps slew limit by at most 11.4 ps. The ECO stage, which would take these, has
not been run.

Sign-off before the ECO
=======================

The first full ``signoff run`` on the routed partition (``make signoff-partition``, 45 minutes at
``-j 8``) passed 22 checks and failed four:

.. code-block:: text

   FAIL  electrical   slew SS: 11 pins over; worst u_act_scales/_16388_/B 0.3289 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.072165 ns, u_metadata_decoder/tile_half_reg/QN to
                      u_act_buffer/g_half[1].g_channel[3].u_sram/u_macro/addr_in[3]; 46 of 21910 miss
                      hold/func/FF: -0.003099 ns, u_compute/u_store/port_address[2]_reg/QN to
                      u_compute/u_store/u_sram/u_macro/addr_in[2]
   FAIL  clocks       slew/func/TT: 69.56 ps (at most 60), u_grad_buffer/grad_exponent[1]_reg/CLK;
                      39 of 10459 pins over
   FAIL  rtl          578 of 9850 registers' next states differ from the RTL

Its setup and hold figures equal the flow's own extraction to the picosecond. The 39 clock pins
over 60 ps at TT sit on leaf nets of gated branches, most of them in the activation scale rows;
the worst, a gradient-exponent leaf of 24 sinks, is driven by a BUFx16f at LVT. The DRC, LVS, IR, power, equivalence with
the synthesised netlist and the gate-level bench passed.

The ``rtl`` failure is a pairing problem, not a functional difference: the final netlist equals
the synthesised one (``equiv`` passed), and the synthesised one was rebuilt byte for byte from the
current RTL. Yosys widens the PE rows' ``product`` and ``operand`` arrays into two wide memory
words (``memory_share``), so a flop named ``operand_act[1][0]_reg`` holds the RTL's
``operand_act[4][0]``, and it folds each queue's read pointer into its read port
(``memory_dff``), which leaves a clone register without a name. Every register that pairs with no
RTL register leaves what it feeds unproved, and through the tile sequencer's loop with the mask
store that reached the outputs ``error_event[1]`` and ``[2]``. A bounded sequential comparison
(Yosys ``sat -seq 20`` from reset) of the tile sequencer's RTL against its synthesised module found
no difference. Synthesis with ``memory -nowiden -nordff`` ahead of ``synth`` keeps one flop per
array element: on an unplaced database of that netlist the ``rtl`` check passed (7 of 7 items, 388
points resting on random runs, all PE products), for 1.9% more top-level area. The routed
partition predates that change.

ECO
===

The first ECO script inserted cells (238 hold buffers, 13 clones) and rerouted their nets on the
routed database. ``detailed_route`` kept the old wires of every net that the incremental global
route had guided, and its first iteration reported 2,293,593 violations at 80% (against 11,802 in
the partition's own first route at that point), at 32 GB; it was stopped. The ECO now swaps
threshold voltages only, since the three flavours of a cell share one layout.

Swapping inside OpenROAD needed care. A swap with no incremental global route open crashes in the
router's callback (signal 11 in ``GlobalRouter::addDirtyNet``). With one open, the router drops
the wires of every net on a swapped cell: the first database written that way failed sign-off's
LVS with 166 open nets, all on swapped cells. Reading a path's points after a swap crashed OpenSTA
(an assertion in ``Path::prevArc``). And ``repair_timing``'s ``vt_swap`` move also changed one
HB4xp67 for a BUFx4, another cell. The stage is therefore split in two:

- ``eco.tcl`` extracts the routed wires, makes the swaps in a session whose database is thrown
  away, undoes any change to another cell, reads hold paths from a ``report_checks`` report, and
  writes the list of swaps;
- ``eco_apply.py`` makes the listed swaps on the routed database with OpenDB alone, refusing any
  that is not between flavours of one cell, so no wire changes.

.. code-block:: text

   repair_timing -sequence vt_swap   66 cells (one change to another cell undone)
   slew drivers one flavour faster   11 pins
   clock drivers one flavour faster  14 leaf nets over 62 ps at SS (60 ps at TT is 63.8 at SS)
   hold cells one flavour slower     9 cells, round 2 found no further candidate
   eco: 92 cells swapped on the routed database, no wire changed

The finishing stage extracted the swapped database at SS and FF together:

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before the ECO
     - after the ECO
   * - setup WNS at SS (ps)
     - -72.2 (TNS -1.5 ns)
     - +5.8
   * - hold WNS at FF (ps)
     - -3.1
     - -0.9
   * - register clock arrivals at SS (ps)
     - 269.4 to 345.6
     - 269.4 to 345.6
   * - cells at LVT and SLVT (``checks/vt_share.py``)
     - 9,343 and 168
     - 9,287 and 251

The session that chose the swaps had read +10.1 ps after the setup repair; the extracted figure is
lower because the clock and hold swaps that followed took some of it back. The hold miss left is
the store SRAM's address path, whose two data cells, a buffer and an inverter, are both at RVT
now, the slowest flavour the flow uses.

Sign-off after the ECO
======================

The second full run (``signoff run signoff/wgu_partition.toml -j 6 --record``, 58 minutes, of
which the DRC's 75 windows took most) recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.008451 ns, grad_in_tag[3] to grad_tag[3]_reg/D; 1 of 21910
                      hold/func/FF: -0.000853 ns, u_act_scales/g_half[0].g_row[4].row_data[101]_reg/QN
                      to ...g_row[5].row_data[118]_reg/SI; 3 of 21910
   FAIL  electrical   slew SS: 4 pins over; worst u_act_scales/_16388_/B 0.3251 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 68.604 ps (at most 60), u_grad_buffer/grad_exponent[1]_reg/CLK;
                      27 of 10459 pins over
   OPEN  rtl          578 of 9850 registers' next states differ from the RTL
   PASS  lvs, drc, ir, power, equiv, gatesim and 16 more
   SIGNOFF FAIL wgu_partition (not signed off): 22 passed; failed: clocks, electrical;
   open: mutants, rtl, slack

Sign-off's setup figure differs from the flow's (+5.8 ps). Its worst path is an input port under
the specification's 650 ps budget, through the hold buffer that the ECO's setup repair had
changed for a BUFx4 and the stage then put back. The clock and data slew misses shrank (69.6 to
68.6 ps, 39 to 27 pins; 11 to 4 pins) but remain, since the leaf wires set the edges. The pending
rows for ``clocks`` and ``electrical`` were written after the run had read the list, so it reports
them as failed. Each of the remaining misses needs a delay cell, a larger driver or a split net,
that is, a routed ECO.

The scan shift simulation (``make check-scan SCAN_DB=build/wgu_partition/final.odb``) passed on
the final netlist: four chains of 2,615, 2,615, 2,615 and 2,614 flops in 1,799 s of Icarus. The
SLVT share is 0.4%. The four-state reset check on the final partition netlist (with the top's
synthesised netlist, ``checks/xcheck/run.py --netlist-only``) fails on ``scan_out``: each chain now
ends on a data flop without a reset, so the port is unknown after reset in the functional mode,
where the RTL ties it low. The other control outputs were known at the first checked cycle; the
check stops at its first failure, so later cycles were not checked.

What failed or went unchecked
=============================

The flat timing and clock insertion of the unit need the routed top. The partition's hold and slew
misses need a routed ECO (new cells and their wires), which the flow cannot yet make on a routed
database. The synthesis change that makes the ``rtl`` check pass has not been carried through the
back end.

Third pass: rebuilt from synthesis
==================================

The third pass rebuilt the partition from synthesis with four changes since the routed partition
above (``make THREADS=10 views``, commit 8d99789, 10 threads throughout):

- Synthesis keeps one flop for each array element (commit b2a21e9), so that the final netlist's
  registers pair with the RTL's; it gives 62,184 cells and 10,473 flops.
- The stitcher ends each scan chain on a flop that the held reset clears, so that ``scan_out`` is
  known after reset in the functional mode. It found 227 such flops; the chains end on
  ``grad_discard_reg``, ``error_event[0]_reg``, ``act_user[9]_reg`` and ``act_user[8]_reg``, 6.5
  to 28.6 um from their last flop.
- The clock tree clusters at most 20 sinks within 35 um, for the leaf slews that the last pass
  missed (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``).
- Repair keeps a 10% slew and capacitance margin (``SLEW_MARGIN``), and the repair after global
  routing 10 ps of setup and 15 ps of hold (``SETUP_MARGIN``, ``HOLD_MARGIN``).

The flow's own figures, worst of SS and FF:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - placement (ideal clocks)
     - +20.0
     -
     - 64,571 after the tree
   * - after the tree and repair
     - +3.7
     - +9.5
     - 70,389
   * - global route, after repair
     - +25.4
     - +5.5
     - 70,633
   * - detailed route (extracted)
     - -59.0 (TNS -1.9 ns)
     - -1.8
     - 70,633
   * - after the ECO, 230 swaps (extracted)
     - +10.1
     - +3.2
     - 70,633 and fill

Global routing ended without overflow on 716,959 um. The detailed router took 2 h 11 min and
eight iterations (21,475, 3,792, 2,762, 182, 85, 81, 81 and 0 violations) and left 586,920 um of
wire. The ECO chose 230 threshold-voltage swaps (four slew violators, seven cells slowed for hold)
and made them on the routed database without changing a wire.

The third full run (``make signoff-partition SIGNOFF_RUN_JOBS=6``, 51 minutes) recorded its
figures in ``runs/signoff.csv``. Its summary, and the lines of the items it did not pass:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 639 s
           fail pending/*: nothing fails under the pending row wgu_partition:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 645 s
           fail pending/*: nothing fails under the pending row wgu_partition:slack: remove the row
   FAIL  rtl          7 of 8 items passed, 1748 s
           fail pending/*: nothing fails under the pending row wgu_partition:rtl: remove the row
           note: not a full proof: 386 of 32553 compare points rest on 20000 random cycles
   FAIL  clocks       10 of 11 items passed, 1801 s
           fail pending/*: nothing fails under the pending row wgu_partition:clocks: remove the row
   OPEN  mutants      1 of 2 items passed, 3020 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL wgu_partition (not signed off): 22 passed; failed: rtl, slack, clocks,
   electrical; open: mutants

Every measured item of slack, clocks, electrical and rtl passed; those four failed only on their
pending rows, which no longer named a miss, and the rows are removed. With the rows gone, ``signoff
run signoff/wgu_partition.toml --only lock,slack,electrical,clocks,rtl -j 4`` on the same
database, with its own output folder, passed all five (rtl 7 of 7, slack 36 of 36, electrical 13
of 13, clocks 10 of 10). The figures behind them:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, functional mode, SS
     - +10.1 ps, ``u_metadata_decoder/tile_half_reg`` to ``u_act_scales/block_scale[28]_reg``
   * - hold, FF
     - +3.2 ps, a scan shift path in ``u_act_scales``
   * - clock slew at TT
     - 54.7 ps (at most 60), 0 of 10,473 pins over
   * - data slew at SS
     - 0 pins over, worst 316.5 ps (at most 320)
   * - port register skew at SS
     - 19.7 ps (at most 50)
   * - static IR drop
     - VDD 0.820%, VSS 0.741% (at most 1%)
   * - power on the workload at TT
     - 82.18 mW
   * - DRC, LVS, equivalence, gate-level simulation, routing
     - passed

After this run the partition was not signed off, its mutant check being one short of its bar;
the fourth run below passed.

The project's own checks on the same database:

- Flat timing of the partition alone (``make check-flat``, final netlist and SPEF): setup +10.1 ps
  and hold +33.3 ps at SS, setup +157.4 ps and hold +3.2 ps at FF in the functional mode; in the
  shift mode hold +31.3 ps (SS) and +10.9 ps (FF).
- The scan shift simulation (``make check-scan SCAN_DB=build/wgu_partition/final.odb``) passed:
  four chains of 2,619, 2,619, 2,619 and 2,616 flops.
- The four-state reset check (``checks/xcheck/run.py --netlist-only`` with the final partition
  netlist and the top's synthesised netlist) passed on both netlists; the RTL was not run.
- ``checks/vt_share.py``: 866 SLVT cells of 70,633 (1.2%), 7,169 LVT.
- ``make partition-check`` on the placement: 52.3% utilisation, aspect 1.29 (214.70 x 166.32
  um), pins on M4 and M6 on the west edge, four chains stitched.

The routed layout is ``pictures/wgu_partition_route.png``.

Fourth full run: signed off
===========================

With the partition's own port bench (``tb/wgu_partition_tb.sv``, see ``function.rst``) the mutant
check catches 26 of 30. The layout and its views are those of commit 8d99789. The fourth full run
(``make signoff-partition SIGNOFF_RUN_JOBS=4`` at commit 4cf0201, 80 minutes) is the partition's
sign-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 4716 s
   PASS  mutants      2 of 2 items passed, 4808 s
   figures: ... power_mw=82.176 period_ns=1 setup_slack_ns=0.010083 hold_slack_ns=0.003206 ...
   SIGNOFF PASS wgu_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of the third run in ``signoff.csv``. A release run would still fail the
mutant check, since it counts the top's bench alone (25 of 30).

Second floorplan: pins on the south edge (commit 2fcf40a)
=========================================================

The partition was rebuilt from synthesis for the second floorplan: 531 signal pins and ``clk``
on the south edge on M5, the activation SRAM pairs on the north edge, the gradient and
accumulator SRAMs on the outer edge below them and the mask SRAM on the spine edge. Placement
closed at WNS +20.0 ps with ideal clocks (52.2%, 1.29:1, ``make partition-check`` passes).

The clock tree now uses SLVT buffers and clock gates, and each SRAM's buffer pair is fed two
levels above its nearest register leaf. The flow's own arrival report (derated, SS) gives:

.. list-table::
   :header-rows: 1

   * - database
     - flip-flops (ps)
     - SRAMs (ps)
   * - after the tree, estimated wires
     - 194.3 to 256.8, mean 220.6
     - 179.1 to 244.0, mean 208.8
   * - routed and extracted
     - 183.5 to 255.0, mean 217.8
     - 172.0 to 237.8, mean 197.3
   * - first floorplan, routed
     - up to 331
     - up to 362

The tree is within its 300 ps share with the SRAMs earlier than the flip-flops, which was the
aim. Global routing used 707,913 um of wire without overflow. Detailed routing ended with 0
violations after 5,895 s at 10 threads.

The extracted database missed setup by 177.0 ps and hold by 18.2 ps before the ECO. The ECO
made 107 threshold-voltage swaps and slowed 26 cells for hold, leaving setup +0.6 ps at SS and
hold -14.6 ps (TNS -0.1 ns) at the final stage, with 318 slew violators reported by the ECO
step. These misses are open: the hold and slew repairs need buffers on the routed database, and
the full ``signoff run`` was not repeated on this build.

.. image:: pictures/wgu_partition_route.png

Buffer ECO and sign-off on the second floorplan
-----------------------------------------------

The partition was rebuilt from synthesis with ``make views THREADS=10`` on the scripts of commit
717032c up to routing, and the ECO stage, finishing and views were run again as the buffer ECO
was added (commits 3f68744 and b0fd406). Placement, tree and route repeated the run above: WNS
+20.0 ps placed, 0 router violations, setup -177.0 ps and hold -18.2 ps extracted before the
ECO, and the same 107 threshold-voltage swaps. The tree's arrival report from the views (derated,
SS, behind the clock pin) gives flip-flops 183.6 to 255.1 ps and SRAMs 172.0 to 239.1 ps. The
same report on the placed tree (``make views-early``) gives the 194.3 to 256.8 ps quoted above.
The tree step's own report counts the clock port's driving cell as well and reads about 40 ps
later (235.0 to 297.5 ps to the flip-flops).

The ECO stage now follows the swaps with buffers on the routed database
(``flow/backend/eco_buffers.tcl``). It reads the parasitics that the swap step extracted,
repairs slews and hold inside an incremental global route, locks every other cell while the new
and resized ones are legalised, drops the wires of the nets on them and routes again:

.. code-block:: text

   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 34 nets.
   eco: 18 nets over the slew limit on their extracted wires split
   [INFO RSZ-0032] Inserted 49 hold buffers.
   eco: 136 cells new or resized, 208 nets on them
   [INFO DRT-0199]   Number of violations = 3276.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The detailed route took 32.7 minutes at 10 threads. The finishing stage then reported setup
+0.9 ps at SS and hold +10.2 ps at FF on the extracted database.

The first ``make signoff-partition`` ran on the ECO without the splitting step (hold buffers
only) and failed electrical alone, with 27 items passed::

   fail slew/func/SS: 280 pins over; worst u_act_scales/_19470_/A1 0.5914 ns (at most 0.32)

All 280 pins sat on 19 nets of repair buffers in the scale logic that drive 23 to 55 loads
(``gain*`` cells, BUFx24) over long extracted wires. ``repair_design`` judges a net by its own
wire estimate and found only 32 of them. The ECO now takes the violators from the extracted
wires and splits each such net into groups of at most 12 loads, halving the loads across their
longer side, with a BUFx12f at each group's centre. On the final database of the first run this
left no pin over the limit before routing.


The second ``make signoff-partition`` (commit b0fd406's ECO) left 20 pins over the limit, all on
one net (``u_act_scales/net29428``, 30 loads): ``repair_design`` had resized its driver and, by
its own estimate, judged it fast, so the split step, which then ran after it, passed it over.
The split step now runs first (commit 5b80915), and the third ECO split 20 nets, inserted 49 hold
buffers and routed 142 new or resized cells to 0 violations. The finishing stage reported setup
+0.9 ps and hold +10.2 ps.

.. list-table:: Sign-off runs on the second floorplan (``make signoff-partition``, ``signoff run -j 8 --record``)
   :header-rows: 1

   * - run
     - ECO
     - result
   * - first
     - swaps and hold buffers
     - 27 passed; electrical failed, 280 pins over 0.32 ns on 19 nets, worst 0.591 ns
   * - second
     - split after ``repair_design``
     - 27 passed; electrical failed, 20 pins over on one net, worst 0.412 ns
   * - third (commit 5b80915)
     - split before ``repair_design``
     - SIGNOFF PASS, 28 passed

From the third run::

   PASS  electrical   13 of 13 items passed, 280 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  ir           2 of 2 items passed, 1071 s
   PASS  drc          3 of 3 items passed, 1102 s
   SIGNOFF PASS wgu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +3.9 ps at SS and hold +6.9 ps at FF, the clock slew at most 42.3 ps at TT, static IR
drop 0.842% on VDD and 0.611% on VSS, and power 83.35 mW. The figures are in ``signoff.csv``.
The routed picture above was written by this run's finishing stage.

The partition was routed once more on the scripts of commit bc6a8fc (``make views THREADS=10``,
after the detailed-route step was shared with the ECO), and the ECO database came out the same
byte for byte: the finishing step's content stamp matched, so the final database, the views and
the sign-off above stand. The project's own checks on that final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing alone (``make check-flat``), functional mode
     - setup +4.0 ps and hold +35.2 ps at SS, setup +133.8 ps and hold +6.9 ps at FF
   * - flat timing alone, shift mode
     - hold +35.2 ps at SS and +7.9 ps at FF, setup met
   * - scan shift (``make check-scan SCAN_DB=build/wgu_partition/final.odb``)
     - PASS, four chains, 10,473 flops, order as stitched
   * - four-state reset check (``checks/xcheck/run.py --netlist-only``, with the top's synthesised
       netlist)
     - PASS on both netlists, RTL not run in this step
   * - SLVT share (``make check-vt VT_DBS=build/wgu_partition/final.odb``)
     - 1,798 of 70,690 cells (2.5%), limit 25%

Balanced clock tree
-------------------

The unit's skew (167.4 ps flat on the third routed top, against 100 ps) is the latest late
arrival less the earliest early one over every sink, with 5% of derate on each side and no
common-path credit. The partition alone spent most of it: behind its clock pin, the routed
flip-flops arrived at 183.6 to 258.9 ps and the SRAMs at 172.0 to 239.3 ps at SS, so the late
maximum less the early minimum was 110.7 ps inside one partition.

Each sink's arrival on the routed partition was compared with its leaf buffer. The 10,484 sinks
hang on 560 leaves, and the sinks on one leaf lie within 9.4 ps of each other (2.7 ps on
average), while the leaves' mean arrivals run from 172.0 to 257.1 ps. The spread therefore lies
between branches: the gated branches have one level more than the free ones (230.4 against
211.4 ps on average), and the SRAMs' own feeds come first. The placement estimate of the tree,
with clock wires as M5, tracked the routed arrivals per sink with a standard deviation of 7.5 ps,
so the spread can be mended before routing.

The new step (``flow/backend/cts_balance.tcl``, ``CTS_BALANCE=1``) runs between the tree and the
post-tree repair. It measures every sink's late arrival, finds the latest sink below each tree
cell, and walks the tree from the root, putting a chain of BUFx2 (SLVT) ahead of each cell whose
whole subtree is early on the latest sink by at least one buffer, counted at 20 ps. A sink whose
net also feeds later subtrees gets a chain of its own. Each round is legalised and measured
again, and every round aims at the latest sink of the tree as built, so an overshoot does not
raise the target. A first trial that counted a buffer at 10 ps overshot (one BUFx2 adds 16 to
24 ps) and moved the latest sink from 297.5 to 396.7 ps over three rounds.

On the placed partition of the second floorplan (the tree step's report, which counts the clock
port's driving cell and reads about 40 ps later than the views)::

   cts_balance: round 0, sinks 10484, late 219.8 to 297.5 ps, target 297.5 ps, 240 buffers in 232 chains
   cts_balance: round 1, sinks 10484, late 263.0 to 296.2 ps, target 297.5 ps, 236 buffers in 236 chains
   cts_balance: round 2, sinks 10484, late 272.0 to 298.6 ps, target 297.5 ps, 126 buffers in 126 chains
   cts_balance: round 3, sinks 10484, late 273.5 to 298.6 ps, target 297.5 ps, 19 buffers in 19 chains
   cts_balance: round 4, sinks 10484, late 277.5 to 298.6 ps, target 297.5 ps, 0 buffers in 0 chains

.. list-table:: Partition tree at SS, estimated wires, before and after the balancing step
   :header-rows: 1

   * - figure
     - tree as built
     - balanced
   * - flip-flops, late (ps)
     - 235.0 to 297.5
     - 277.5 to 298.6
   * - SRAMs, late (ps)
     - 219.8 to 284.7
     - 279.1 to 294.7
   * - earliest early arrival (ps)
     - 190.5
     - 236.6
   * - late maximum less early minimum (ps)
     - 107.0
     - 62.0
   * - post-tree repair: setup, hold (ps)
     - -19.5, +6.7
     - +7.0, +4.8
   * - cells after the post-tree repair
     - 70,393
     - 70,817

The step added 621 buffers. The partition's latest sink stays where it was, so the unit's
insertion does not grow, and the post-tree repair met setup where the unbalanced tree left it
19.5 ps short. The step was off by default (``CTS_BALANCE ?= 0``) at first, and is on from
commit 1a41afa.

A partition with the balanced tree was then routed in a separate build folder (``make views
CTS_BALANCE=1 THREADS=8``, commit b202f79). Its first detailed route was stopped by the host's
memory limit while the fourth top was routed beside it, and was started again from its global
route.

Repaired RTL with the balanced tree
-----------------------------------

The partition was built again from synthesis on the RTL of commit 28b41d3, which carries the
repairs of four port faults (*Luangwa-WGU function runs*, "Repairs of four port faults"): three
drop inputs on the south edge beside their streams, a marker bit in the gradient queue, the
earlier activation credit and 256 flip-flops of first-block indices in the metadata decoder. The
run is ``make views THREADS=12`` with ``CTS_BALANCE=1`` as the new default. The ECO's buffer step
now unroutes the net of any pin that the detailed router finds without access (DRT-1231) and
routes again (``ECO_ROUTE_RETRIES``, commit 1a41afa). In this run its route met no such pin, so
that retry has not yet been exercised.

The balancing step ran six rounds on the placed tree::

   cts_balance: round 0, sinks 10753, late 226.5 to 301.4 ps, target 301.4 ps, 241 buffers in 233 chains
   cts_balance: round 1, sinks 10753, late 256.5 to 297.5 ps, target 301.4 ps, 515 buffers in 515 chains
   cts_balance: round 5, sinks 10753, late 281.3 to 302.1 ps, target 301.4 ps, 4 buffers in 4 chains

Global routing ended without overflow on 701,977 um. The detailed route took 55 minutes at 12
threads and ended with 0 violations after nine iterations (21,896, 3,880, 3,064, 100, 7, 6, 4,
4, 0). The ECO chose 177 threshold-voltage swaps and then added or resized 101 cells (21 slow
nets split), whose incremental detailed route also ended clean.

.. list-table:: Partition on the repaired RTL, slow corner unless noted
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps, FF)
     - cells
   * - synthesis
     -
     -
     - 63,257 (10,742 flip-flops)
   * - placement, after repair
     - +17.1
     -
     -
   * - tree as built, balanced, before repair
     - -263.7
     - -290.8
     - 66,803
   * - post-tree repair
     - +11.1
     - +7.7
     - 72,695
   * - global route, before and after repair
     - -83.0, +19.6
     - -14.5, +7.7
     - 72,946
   * - extracted before the ECO
     - -100.5
     - -7.8
     - 72,946
   * - after the swaps, after the buffers
     - +19.6, +16.6
     - +7.7, +10.1
     - 73,045
   * - finishing (extracted)
     - +16.7
     - +9.6
     - 569,123 with fill

The clock arrivals behind the clock pin, on the extracted routed database at the finishing step::

   slow   flops  sinks 10742  late_ps min  259.8 mean  279.0 max  306.5  spread  46.7  early_min_ps  222.9
   fast   flops  sinks 10742  late_ps min  170.3 mean  184.8 max  213.6  spread  43.3  early_min_ps  146.8
   slow   macros sinks    11  late_ps min  260.3 mean  272.9 max  283.6  spread  23.3  early_min_ps  225.0

The route stage's own report (global-route wires) gave a spread of 43.0 ps at SS (284.7 to
327.7 ps), against 54.9 ps for the first balanced build of commit b202f79 and about 70 ps for the
partition built without balancing.

Its full sign-off run (``make signoff-partition SIGNOFF_RUN_JOBS=6``) failed two ways. First,
structure found two drivers on ``scan_out[0]``, equiv and rtl found 9 mask SRAM inputs that
differ from the synthesised netlist, and the four-state check could not compile the netlist.
Synthesis had let the mask store's new constant inputs (the first-block request that the rate
repair ties off) share the tie net of ``scan_out[0]``. Scan stitching moved the port to the
chain's end and left that net with the port's name, so ``final.v`` joined eleven mask-store inputs
to the port. The database and the GDS were right, and lvs passed. The finishing step now renames
such a net (``scan_out[0]_shared0``, commit 33e3556), and with that the second run passed every
item but one: the die area goal, 35,853 um² against 35,800 (setup +11.9 ps, hold +9.6 ps, power
87.0 mW). The core is sized from the synthesised cell area at 53%, and the RTL had gained 262
flip-flops. That run's figures are the ones written to ``runs/signoff.csv`` by commit e29d9cb.

Second build at 53.3%
~~~~~~~~~~~~~~~~~~~~~

The core is now sized at 53.3% (commit e29d9cb), which gives the die of the signed-off partition
of commit 5b80915 again, 214.704 x 166.320 um (35,710 um²). The partition was built again from
its floorplan with ``make views THREADS=12``; the detailed route ran beside the CI check of the
same commit and took longer for it.

.. list-table:: Partition on the repaired RTL at 53.3%, slow corner unless noted
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps, FF)
     - cells
   * - placement, after repair
     - +20.2
     -
     -
   * - post-tree repair
     - +7.0
     - +13.0
     -
   * - global route, before and after repair
     - -54.5, +29.0
     - -2.4, +12.8
     -
   * - detailed route (global-route wires)
     - -35.3
     - +4.3
     -
   * - extracted before the ECO
     - -95.7
     - -3.6
     -
   * - after the swaps (108 cells), after the buffers (18 cells)
     - +28.6, +28.6
     - -0.4, +10.1
     - 73,123
   * - finishing (extracted)
     - +28.6
     - +9.7
     - 564,728 with fill

The balancing step added 1,469 buffers over six rounds (sinks 226.3 to 301.6 ps before, 281.6 to
304.2 ps after). Global routing ended without overflow on 701,437 um, and the detailed route with
0 violations after eight iterations (21,265, 4,108, 3,274, 82, 14, 5, 5, 0). The ECO's own
detailed route also ended clean without a pin-access retry. The clock arrivals on the extracted
database at the finishing step::

   slow   flops  sinks 10742  late_ps min  261.6 mean  280.3 max  314.1  spread  52.6  early_min_ps  221.8
   fast   flops  sinks 10742  late_ps min  170.7 mean  184.8 max  213.7  spread  43.0  early_min_ps  146.7
   slow   macros sinks    11  late_ps min  263.4 mean  275.4 max  287.8  spread  24.4  early_min_ps  227.5

Its full sign-off run (``make signoff-partition SIGNOFF_RUN_JOBS=12``, 16 minutes, figures
recorded in ``runs/signoff.csv``) passed every item::

   SIGNOFF PASS wgu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off of the partition on the repaired RTL
   :header-rows: 1

   * - figure
     - commit 5b80915 (RTL before the repairs)
     - this build
   * - setup at SS, hold at FF (ps)
     - +3.9, +6.9
     - +28.7, +9.7
   * - clock slew (ps), clock skew (ps)
     - 42.3, not recorded
     - 49.1, 49.0
   * - IR drop
     - 0.84%
     - 0.83%
   * - power (mW)
     - 83.35
     - 87.10
   * - die area (um²)
     - 35,708
     - 35,710
   * - mutants with the port bench, control mutants
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

The project's own checks on this final database pass: scan shift (``make check-scan``, 4 chains,
10,742 flops), the four-state reset check on its final netlist beside the top's synthesised one
(``python3 checks/xcheck/run.py``, all four legs), the SLVT share (3.5% of 73,123 cells) and the
floorplan check (28 items, utilisation 55.6%). The layout pictures
``runs/pictures/wgu_partition_place.png`` and ``runs/pictures/wgu_partition_route.png`` are of
this build.


Rebuild on a new build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later session found the build folder empty, and ``make views THREADS=12`` rebuilt the partition
from synthesis on the scripts of commit ecc4d5c, which differ from the signed-off build's only in
records and in the top's flow. The run repeated the signed-off one: the first detailed route's
iterations began 21,265 and 4,108 as before, the ECO's detailed route ended with 0 violations
(487, 155, 153, 0), and ``final.odb`` came out with the sha256 of the signed-off database
(f0037a75d7b37d88...), the one that the partition's sign-off report names. Synthesis to views took
about 3 h 50 min beside a study run of the top at 3 threads and a CI check. The ECO's detailed
route alone took 48 min (iterations of 17, 17, 7 and 8 min), since each of its first iterations
works over the whole partition, not only around its 18 new cells. The sign-off run was not repeated on it.

Clean build by make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was run at commit 8ec61ed in a fresh clone, with an empty build folder and an
empty ``HOME``. It built the partition at twelve threads from synthesis to views in about 3 h
(10:16 to 13:17, beside a CI check for its first 27 min). The detailed route's iterations began
21,265 and 4,108 as before, and ``final.odb`` came out with the sha256 of the signed-off database
(f0037a75d7b37d88...). The sign-off run that ``make signoff`` then started passed in 39 min::

    SIGNOFF PASS wgu_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its ``--record`` left ``runs/signoff.csv`` unchanged (setup +28.7 ps at SS, hold +9.7 ps at FF).
The lock item, which passes in the working folder, was not applicable in that clone.

The machine stopped that run just after the top's sign-off had begun. ``make signoff`` was then
started again in the same clone and build folder. Its stamps, which hash content, found every
stage of both levels current, so it went straight to the partition's sign-off, which passed again
in 24 min with the same figures, and then to the top's (``top_route.rst``, "Clean build by make
signoff").

Gradient credit repair
~~~~~~~~~~~~~~~~~~~~~~

The gradient credit repair (commit 109d089) adds one clock gate to the partition and no
flip-flop. ``make signoff`` at commit d49da5c, in a fresh clone with an empty build folder and
``HOME``, rebuilt the partition on it at twelve threads from synthesis to views in 3 h 30 min
(19:59 to 23:30), beside the top's sign-off run and ``make unit-checks`` of the build above for
most of that time. The flow and its settings are those of commit 8ec61ed.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 8ec61ed
     - commit d49da5c
   * - synthesised cells, flip-flops
     - 63,257, 10,742
     - 63,221, 10,742
   * - detailed-route violations by iteration
     - 21,265, 4,108, 3,274, 82, 14, 5, 5, 0
     - 21,376, 3,787, 3,089, 160, 2, 1, 1, 0
   * - threshold-voltage swaps
     - 108
     - 21
   * - buffer step
     - 18 cells new or resized, 0 markers
     - 34 cells new or resized, 0 markers
   * - finishing step, setup and hold (flow constraints)
     - +28.6 ps, +9.7 ps
     - +11.3 ps, +10.7 ps

The buffer step's detailed route stopped once with DRT-1231 at
``u_act_scales/g_half[1].g_row[7].row_data[43]_reg/D``, on a net that the ECO did not touch. The
step unrouted that net and routed again, as it is written to, and ended with no marker.

The sign-off run that ``make signoff`` then started (34 min at ``-j 8``) passed every item but one::

    SIGNOFF FAIL wgu_partition (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail drop/VSS: 1.1907 % (at most 1), 8.34 mV at clkbuf_leaf_104_clk_regs (184.41, 65.88)

Setup is +11.3 ps at SS and hold +10.7 ps at FF, the VDD drop 0.80%, and the bench, coverage,
mutants, gatesim, equivalence with the RTL, DRC and LVS pass. The VSS drop of the partition of
commit 8ec61ed was within 1.0% (0.83% on the worse rail). Why this layout's VSS drop peaks at a
clock leaf buffer near the partition's east edge has not been traced. The partition is therefore
not signed off on the repaired RTL, and the top has not been laid out on its views.

Cell grid inside the macro halo
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The VSS drop of the build above peaks along one row: every cell of the row at y = 65.88 um from
x = 184 to 213.5 um reads 8.3 mV, the value that a rail fed from one end gives. That row lies
just below the gradient buffer's halo, and its VSS rail lies on the halo's edge. pdngen cut the
cell grid at the full placement halo (1.08 um), so the M5 straps stopped at y = 65.36 um and no
via reached that rail under the macro. The rail was fed from the last strap outside the macro,
39.4 um away at the east edge, where the gradient buffer and the accumulator store stand against
the die edge. The activation buffers' and the accumulator store's halo edges had the same fault
on three more VSS rails (23.2 um each), which carried less current.

The cell grid's halo is now one rail pair (0.54 um) inside the placement halo, so the straps reach
the rails on the halo's edges. The pdn stage then runs ``flow/partition/check_rails.py``, which
fails when any M2 rail lies more than ``RAIL_STRAP_REACH`` (5.4 um, one strap pitch) from a via
to the straps. On the old grid it failed::

    rails: VSS rail at y = 65.880 um, x = 1.080 to 213.624 um, 39.444 um from a strap
    rails: VSS rail at y = 119.880 um, x = 1.080 to 213.624 um, 23.244 um from a strap
    rails: VSS rail at y = 61.560 um, x = 1.080 to 213.624 um, 23.244 um from a strap
    rails: VSS rail at y = 37.800 um, x = 1.080 to 213.624 um, 23.244 um from a strap
    rails: VSS rail at y = 70.200 um, x = 1.080 to 178.200 um, 11.100 um from a strap
    rails: 5 rails reach more than 5.4 um from a strap

and on the new grid every rail is within 4.476 um of a strap (short rails between two activation
macros, fed at their middle).

``make views THREADS=12`` and ``make signoff-partition`` at commit 88c7d20 rebuilt the partition
from synthesis in a fresh clone with an empty build folder and ``HOME`` (00:48 to 03:55, beside
studies of the top at three threads). Its sign-off (75 min at ``-j 4``) ended::

    SIGNOFF FAIL wgu_partition (not signed off): 24 passed; failed: routing, ir, slack

.. list-table::
   :header-rows: 1

   * - figure
     - commit d49da5c
     - commit 88c7d20
   * - IR drop, VSS and VDD
     - 1.19%, 0.80%
     - 0.77%, 0.62%
   * - detailed-route violations by iteration
     - 21,376, 3,787, 3,089, 160, 2, 1, 1, 0
     - 21,199, 3,618, 2,799, 138, 2, then 1 in the last 42 of 47
   * - threshold-voltage swaps, buffer step
     - 21, 34 cells
     - 67, 50 cells
   * - router markers after the ECO
     - 0
     - 1 (M2 spacing)
   * - finishing step, setup and hold (flow constraints)
     - +11.3 ps, +10.7 ps
     - -29.1 ps, +10.1 ps
   * - sign-off setup at SS, hold at FF
     - +11.3 ps, +10.7 ps
     - -23.7 ps, +10.1 ps
   * - power
     - 89.02 mW
     - 89.01 mW

The ir item failed only because the ``wgu_partition:ir:drop/VSS`` row had nothing left to cover,
and the row was removed. The other two failures are new:

- ``routing``: one M2 spacing marker between ``net19903`` and the activation SRAM
  ``u_act_buffer/g_half[0].g_channel[1]`` at (81.959, 147.807) um, where the net reaches the
  macro's ``wd_in[28]`` pin on its east edge. The detailed route held it for 42 iterations and the
  ECO's route kept it. The cell grid there is the same on both grids, so the grid change did not
  place it. DRC passed.
- ``slack``: setup -23.7 ps at SS from ``scan_in[0]`` into ``mask_data[3]_reg/SI``, the first flop
  of chain 0. The pin stands at x = 210.48 um on the south edge and the flop at x = 18.2 um. The
  ECO's slew split found that 192 um net over the slew limit and, since the net has one load,
  put its buffer (``eco_split_0_029298``, 122 ps) at the flop, which left the long wire whole.

Both are mended in the flow (commit 8bf07c6). The split now puts the buffer of a net whose loads
make one group halfway from the driver. A new mend stage between the ECO and the finishing step
(``flow/backend/route_mend.tcl``, ``make mend``) unroutes the nets of the markers that the last
detailed route left and routes them again, up to three rounds. A trial of the mend on this
partition's ECO database was stopped in its first round to free the machine for the rebuild, so
it is not yet shown to clear such a marker. The chain's start 192 um from its pin is the
stitching's serpentine order, which starts every chain at the west end of its band; it is
unchanged.

The routed partition of commit 88c7d20, drawn by its finishing step:

.. image:: pictures/wgu_partition_route.png
   :width: 45%
