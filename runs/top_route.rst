=========================
wgu_top clock and routing
=========================

This record covers the top's clock trunk and trees, post-tree repair, routing on M2 to M7, fill,
GDS with the partition merged in, and the top's hand-off views. You run it with::

   make THREADS=8 top-handoff

It needs the partition's hand-off views, which ``make views`` writes from the routed partition.

Trial on early partition views
==============================

Before the partition was routed, the top was taken through placement, the clock trees, repair and
global routing in ``build/toptrial`` with views written from the partition's clock-tree database
and parasitics estimated from its placement (``views_model.tcl`` without a SPEF). These figures
decided the clock and routing set-up; none of them is a result of the final run.

Stock tree
----------

``clock_tree_synthesis`` over the top's 5,924 registers and the eight partition clock pins put the
pins on a macro tree of four buffers and the registers on one of ten, and took the partitions'
insertion from their views' clock-tree arcs:

.. code-block:: text

   default flops  sinks  5924  late_ps min  669.5 mean  707.4 max  765.2  spread  95.7
   default macros sinks     8  late_ps min  293.6 mean  353.1 max  412.8  spread 119.1

The top's registers arrived at 707 ps, over the 600 ps limit before any partition register, and
the partition pins were 119 ps apart.

Trunk and delay chains
----------------------

``flow/top/cts.tcl`` builds the trunk by hand: a buffer at the ``clk`` pin, one halfway along the
middle channel, one at the spine's centre that drives the north and south runs, one at the
junction between each pair of rows, and a tap beside each row's two partition pins. Each row's
registers hang on the tap through a chain of delay buffers and a tree that the builder makes
below a root of their own; the chain grows a buffer at a time until the row's mean arrival reaches
the partitions' pin arrival plus the middle of their register arrivals. The trunk and the chains
are marked do-not-touch, since the builder's long-wire repair had buffered one side only and put
the north rows 28 ps behind the south ones.

With BUFx24 in the trunk and clock wires estimated on M7:

.. code-block:: text

   row 0  partition pins  285.2 ps  partition registers about  607.6 ps  top registers  608.5 ps
   row 1  partition pins  285.2 ps  partition registers about  607.5 ps  top registers  608.6 ps
   row 2  partition pins  285.1 ps  partition registers about  607.5 ps  top registers  615.6 ps
   row 3  partition pins  286.4 ps  partition registers about  608.7 ps  top registers  603.0 ps

The rows balance, but the total misses the limit: the trunk takes 285 ps against the 252 ps of
the specification's budget (240 ps with the 5% derate), and the trial partition's registers
322 ps against 294. Within a row the top's registers spread over 94 ps (575 to 670 ps at SS), because row 0's
tree spans the 435 um south channel and the spine.

Constraints in the flow
-----------------------

With the tree built, ``scan_en`` paths at 1 GHz, through every partition's ``scan_en`` tree and
into the ``ring_clk`` domain, held the worst setup slack (-187 ps). Sign-off holds ``scan_en`` at 0
in the functional mode and at 1 in the shift mode, so no sign-off mode times a path from it;
``constraints/wgu_top_flow.sdc``, read by the flow alone, false-paths it. After that the worst
paths were ``scan_in`` from the south edge to row 3 (-196 ps before repair) and the activation
stream into its skid registers, where hold repair had put two HB4 delay cells (122 and 187 ps)
on the input path (-137 ps after repair).

Global routing
--------------

A global route without rip-up rounds on the trial's tree (M2 to M7, 13 s) left a total overflow of
492,555, summed here in 40 x 50 um squares; the spine is the column at x = 200 to 240 um:

.. code-block:: text

   y \ x    0    40    80   120   160   200   240   280
   650      0     0     0     0     0  1007     0     0
   450      0     0     0     0     0  4908     0     0
   350      0  1569  3757  1206     8  2759     0     0
   200      0     0     0    16   125  6136     0     0
   100      0     0     0     0   277  8496    70     1
     0      0     0    41   175  3758  5770  4012   492

Vertical overflow on M3 reached 138 tracks in one gcell. The spine carries more signals than its
tracks, as the floorplan check already reported (``floorplan-top-tracks`` in ``signoff/pending``);
the router's rip-up rounds took two minutes each and had not converged after twelve. The CUGR
router (``-use_cugr``) finished in 4 minutes with a wire overflow of 163,074 and 30,635 of 33,854
nets over capacity somewhere.

Pin access
----------

The first detailed route of the trial stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_part0/act_credit (wgu_partition).
   [ERROR DRT-0073] No access point for u_part1/act_credit (wgu_partition).
   [ERROR DRT-0073] No access point for u_part4/act_credit (wgu_partition).
   [ERROR DRT-0073] No access point for u_part5/act_credit (wgu_partition).

Rows 0 and 2 stood at 9.72 and 357.48 um, which are 202.5 and 7447.5 M4 pitches (0.048 um), so
every M4 pin of those partitions sat half a track off; rows 1 and 3 (183.6 and 531.36 um) were on
the grid. ``place_partitions.py`` now moves each row by the least amount that puts every M4 and
M6 pin centre on the top's tracks: the rows stand at 9.792, 183.552, 357.504 and 531.456 um, and
the channels are 9.792, 9.6, 9.792 and 9.792 um wide, all within the 10 um limit. With that the
trial's pin access completed for all 3,052 pins.

The trial then spent 18 minutes in track assignment with CUGR's guides (wire overflow 178,423,
30,868 nets over capacity), and was stopped to free the machine for the partition.

Run on the partition's global-route views
=========================================

While the partition's detailed route ran, the top was built in ``build/topflow`` with views
written from the partition's database after its global-route repair (placement parasitics, no
driving cell), in ``build/wgu_partition/interim_views``::

   make THREADS=3 ECO=0 top-route TOP_VIEWS=build/wgu_partition/interim_views

Its abstract is the same text as the one the routed partition will give. With the driving cell
left out, the partition's registers arrive 234 to 303 ps after its clock pin at SS (mean 272).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - cells
     - runtime (s)
   * - placement, after repair (ideal clocks)
     - -21.8
     - -0.5
     - +23.9
     - -
     -
   * - trunk and trees, SDC before the tree
     - -556.7
     - -70.3
     - -549.9
     - 31,689
     - 280
   * - post-tree repair
     - -68.6
     - -1.2
     - -20.2
     - 32,626
     - 221
   * - global route (CUGR), no repair
     - -2,315.1
     - -518.7
     - -93.0
     - 32,626
     - 349
   * - second global route before detailed routing
     - -2,307.9
     - -663.7
     - -146.8
     - 32,626
     - 386

The trunk and the chains:

.. code-block:: text

   cts: row 0 partition pins 287.8 ps, target 556.4 ps, registers 558.6 ps after 3 delay buffers
   cts: row 1 partition pins 288.4 ps, target 557.1 ps, registers 564.4 ps after 5 delay buffers
   cts: row 2 partition pins 288.2 ps, target 556.9 ps, registers 549.8 ps after 5 delay buffers
   cts: row 3 partition pins 288.8 ps, target 557.5 ps, registers 550.4 ps after 7 delay buffers

After repair the top's registers spread from 524.5 to 611.0 ps at SS (mean 554.7) and the
partition pins from 286.8 to 288.5 ps. Added to the partition's 234 to 303 ps, the unit's
registers would span about 521 to 611 ps: 90 ps of skew, within the 100 ps limit, and 11 ps over
the 600 ps insertion limit, on estimated wires. Neither figure is yet measured flat on routed
data.

Global routing with CUGR left a wire overflow of 162,181, with 30,665 of 33,854 nets over
capacity somewhere, and setup at -2,308 ps on the global routes. The detailed router's first
iteration stood at 3,477 violations a tenth of the way through; it had not finished when the
session's runs were stopped, so the top has no routed database, GDS or views from this pass.

Run with the drain buffers in the row channels
==============================================

The run above left the global router's overflow where the guides show it. Its guides, counted in
2 um bins across the middle of partition row 0, put 458 M3, 271 M5 and 181 M7 wires in the
9.72 um spine, which has 270, 202 and 152 tracks on those layers. Those nets were not only the
broadcast: the drain merge stage of each row holds two drain buffers (about 3,400 cells, 500 um²),
and in the spine they stretched over most of the row, so their own nets crossed every cut there.
Of the 1,181 nets whose pins spanned the middle of row 0, about 480 belonged to that row's merge stage.

Three changes went into the next run, all in the top's floorplan and placement:

- ``place_channels.py`` splits the row channels at the spine edges, as it did the south channel,
  and keeps each merge stage's west and east drain buffers in the row channel on their
  partition's side. Rows 0 and 1 share the channel between them, as do rows 2 and 3, because the
  channel between rows 1 and 2 holds the ring node and the register block.
- The M7 corridors are 32.4 um (three strap pitches) on either side of the spine, against 16.2 um
  before; the floorplan check counts tracks over the corridors as set.
- Row 3 had been snapped 0.1 um above the core when the rows were put on the pin tracks. Rows now
  snap only to positions inside the core, so row 3 stands at 531.264 um and the channel below it
  is 9.6 um.

The run used the partition's views from its routed database before the ECO (``make THREADS=10
ECO=0 top-route``; the detailed step ran at ten threads).

.. list-table::
   :header-rows: 1

   * - figure
     - corridors 16.2 um, buffers in the spine
     - corridors 32.4 um, buffers in the row channels
   * - floorplan check, signals across the middle of row 0
     - 933 (15 um bands)
     - 753 of 1,633 tracks
   * - south channel, west and east
     - 315 and 304 of 339
     - 315 and 334 of 341
   * - setup and hold after the tree and repair (ps)
     - -68.6, -20.2
     - -19.5, +2.3
   * - top registers at SS after repair (ps)
     - 524.5 to 611.0
     - 530.2 to 580.4
   * - partition clock pins at SS (ps)
     - 286.8 to 288.5
     - 284.6 to 288.5
   * - CUGR wire overflow
     - 162,181
     - 131,754
   * - global-route wire length (um)
     - 1,476,145
     - 1,367,525
   * - setup and hold on the global routes (ps)
     - -2,308, -147
     - -2,718, -128

The floorplan check now passes at every cut, but its count (nets whose pins straddle a cut,
against the tracks of M3, M5 and M7 there) is optimistic: the router still overflows in the spine
and in the channel between rows 1 and 2, where the bottleneck lies (west of the spine, on M4,
among the ring node's and register block's cells). Overflow fell by a fifth, and the clock spread
by a third, but the routes still detour by up to 2.7 ns at SS.

Detailed routing started on these guides at ten threads. Pin access took 18 minutes, and the
first iteration ended after 2 hours 3 minutes with 435,095 violations, most of them shorts and
end-of-line spacing on M4 to M7 in and beside the spine:

.. code-block:: text

   Viol/Layer      M2     M3     M4     M5     M6     M7
   Short         4456   6832  17436  18089  51091  36990
   eolKeepOut    8145   6526  16881  26287  79200  48690
   Metal Spacing 1687   3007   1683   1476   4104    631
   [INFO DRT-0199]   Number of violations = 435095.

With ``-droute_end_iter 1`` the router then began a second iteration, which would have taken as
long again, and the run was stopped; the router writes no database until it ends, so the top has
no routed database, GDS or views from this pass. The count shows what the guides already said:
the spine and its corridors cannot carry the top's nets on M2 to M7 as the floorplan stands. The
next steps are in the top's floorplan, not in the router's settings: fewer cells and nets in the
spine (the top's broadcast registers and their repair buffers, about 3,200 cells beside each of
rows 0 and 1), and pins that the corridors can reach.

A trial with the spine's placement density at 0.15 in place of 0.35 (``TOP_SPINE_DENSITY=0.15``,
in ``build/topstudy2``, global route only) tested whether the spine's own cells were the cause.
It moved about 2,800 cells from the spine beside rows 0 and 1 into the channels, and made matters
worse: after repair setup was -149.8 ps and the top's registers spread over 101 ps, and CUGR left
a wire overflow of 230,668 on 1,717,946 um of wire (against 131,754 on 1,367,525 um). The cells
moved out pull their nets back to the spine. What the spine must carry is the nets themselves,
so the fix lies in where they run, not in where the cells sit.

Row copies of the streams
=========================

Cause
-----

The last route (commit 92d4c88) carried 770 nets across the spine's middle at row 0 against 624
spine tracks on M3, M5 and M7. Every tap of the activation broadcast and of the gradient and mask
routers ran up the spine past all rows to the partition pins. Commit 04d40ca gives each partition
row its own register copy of the activation stage, and rows 0 and 1 their own gradient and mask
routers, with a register copy behind the second router for rows 2 and 3. A row's taps then use
the spine only beside that row, and the feeds to the copies run over the partitions in the M7
corridors. The latencies are unchanged, the bench passes 14 of 14, and top synthesis gives
30,325 cells and 7,587 flops.

Commit 4955a0b places the copies in the channel below or above their row, by the pins they
reach, and adds a north channel above row 3 (``TOP_NORTH_CHANNEL``, 9.77 um measured); commit
7174f27 moves them into the spine beside their row after the fourth trial below.

Trials on early partition views
-------------------------------

These trials ran in ``build/topstudy`` on views written from this pass's partition clock-tree
database (``views_model.tcl`` without a SPEF, which estimates parasitics from the placement, and
``views_abstract.tcl``, both run by hand on ``cts.odb``), at three or four threads::

    make top-place top-check top-cts top-route TOP_FLOW=build/topstudy TOP_VIEWS=<early views> THREADS=4

None of the figures is a result of a final run.

Legalisation after repair. ``repair_design`` put 4,250 buffers on 1,980 nets, and 3,913 cells
stood over partitions. With the channels filled to 0.5 throughout, the second
``detailed_placement`` ran for over 25 minutes and was stopped; a run with a 20 x 12 um window
failed on 848 cells, in the channels between rows 0 and 1 and rows 1 and 2 at x = 160 to 180 um
and 260 to 340 um. There the 10 um columns of the channel held 84 to 117% of their area after the
repeaters had come in. The channels between the rows are now filled to 0.4, and to 0.2 over the
corridors and the spine crossing (``TOP_ROW_DENSITY``, ``TOP_CORRIDOR_DENSITY``), and
``move_into_channels`` stacks the moved cells row after row in 5 um stretches instead of setting
them all on the channel's first row. The second legalisation then placed every cell (largest move
58.4 um) in about three minutes.

Placement. The floorplan check passes, with 359, 429, 464 and 410 signals at the spine's row
cuts against 1,633 tracks (753 at row 0 before), and 331 and 336 of 341 in the south channel.
Setup after repair is -79.9 ps (TNS -3.56 ns) and hold +12.7 ps with ideal clocks. The worst
paths run inside the drain merge stages between their west and east buffers' counts, which
this placement puts on either side of the row.

Clock trees. Row 0's tap took 3,098 registers, in the south channel and the channel above row 0,
and the tree builder put its inner buffers over the partition between them. Legalised into one
channel or the other, they sent the paths across the row and back: row 0's registers arrived at
680.2 ps on average after legalisation, against 588.9 ps before, and the top's registers spread
from 418.6 to 883.6 ps at SS after repair (setup -164.1 ps, hold -115.1 ps).

Global route. CUGR left a wire overflow of 393,922 on 2,572,966 um of wire, against 131,754 on
1,367,525 um in the last route, and setup read -18.7 ns on the global routes. Most of the M7
guides over the partitions belonged to the top's repeater nets and to the merge stages' own nets,
whose west buffer stood above the row and whose east buffer and merge logic stood below it. The
detailed route was stopped as it began. (This record first gave M7 at up to 466% of its tracks in
bands at the rows' middle height. That figure put each guide's whole length into the square at
its centre; spread over the squares that the guides cross, M7 over the partitions stands at 10 to
91%. The overflow there has another cause, given under "M7 over the partitions" below.)

Clock trees by channel. Commit 07f1bb8 gives each of the five channels its own register root at
the spine, fed by a row's tap (the south channel and the one above row 0 by row 0's, each other
channel by the row below it), so that no tree spans a partition. On the first trial's placement
the channels took 2,305, 1,305, 1,894, 1,058 and 537 registers, which arrived at 550.6 to 560.5 ps
on average against targets of 556.4 to 560.0 ps, and after legalisation and repair at 511.1 to
582.5 ps at SS (a spread of 71.4 ps, against 465 ps before). Setup repair reached +0.8 ps; hold
repair then took hold from -79.7 to -21.7 ps and setup back to -72.7 ps. CUGR on that tree left
a wire overflow of 288,739 on 2,427,292 um of wire, so the clock trees were not the main cause.

A second trial kept each drain merge stage whole in one row channel, rows 0 and 1 sharing the
channel between them and rows 2 and 3 theirs, with each stage's west buffer west of the spine and
its east buffer east. The channel between rows 0 and 1 then held 36.5% of its area west of the
spine before repair, near its capacity at the row channel density of 0.4, and the second
legalisation failed on 37 cells (24 diamond failures, 18 of them not placed by rip-up either),
among them the merge stage 0 upstream buffer and router 1's registers. With a 120 um window it had
not finished after 20 minutes and was stopped.

A third trial put each merge stage whole in the channel below its row (stage 0 in the south
channel, with the port logic), with the channel trees of commit 07f1bb8. Placement was better
than in the first trial (setup -30.1 ps, TNS -0.17 ns, hold +13.9 ps with ideal clocks; 217 to
343 signals at the spine's row cuts), but the floorplan check failed the south channel (380 and
360 signals against 341 tracks), the south channel's 2,576 registers arrived at 680.3 ps on
average after legalisation, repair ended at setup -153.1 ps and hold -143.4 ps, and CUGR left a
wire overflow of 445,780 on 2,989,935 um. The drain stages stay as in the first trial.

With each of the three arrangements of the drain stages, the global route overflowed two to three
times as much as before the row copies (131,754). The drain stages alone therefore do not explain
it; the copies' feeds and taps, which run along the channels to copies spread over them and then
over the partitions on M7, add the rest.

A fourth trial put each row's copies in the spine beside that row, next to the pins they drive,
with the drain stages as in the first trial. The spine held 11.5 to 16.7% of its area, and the
floorplan check passed with 610, 692, 708 and 418 signals at the spine's row cuts and 288 and 191
in the south channel. Setup was -128.8 ps with ideal clocks; after the channel trees and repair
the top's registers arrived at 536.1 to 602.3 ps at SS, setup read -103.5 ps and hold -8.6 ps.
CUGR left a wire overflow of 207,947 on 2,053,704 um of wire, the least of the four trials but
still more than before the row copies. ``place_channels.py`` now places the copies this way
(``pictures/wgu_top_place_row_copies.png``).

M7 over the partitions
======================

Cause
-----

Every global route above counted no M7 track over the partitions. The global router blocks the
top layer of its range over a hardened block that obstructs the layer below it, since it takes a
single layer there to be unusable. The partition's abstract obstructs M1 to M6, and the top's
range ended at M7, so the router had no layer at all over the partitions, 93% of the core. The database's gcell
grid shows it: over partition row 1 every layer's usage equals its capacity, M7 included, even at
x = 5 um where no guide runs, while in the channels M7 is free.

.. code-block:: text

   Layer     Direction    Original      Derated
                          Resources     Resources
   M7         Vertical       778083        778083     signals on M2 to M7
   M7         Vertical      3793035       3793035     signals on M2 to M7, M8 in the range at no capacity

Every net that crossed a partition overflowed, whatever the placement. FastRoute on the fourth
trial's tree left a total overflow of 466,262, of which 244,214 on M3 and 68,238 on M5, and its
congestion report put 9,492 overflowing gcells over the partitions with no vertical capacity at
all. The four trials above were judged under this blocked M7, so their ranking of placements does
not hold.

Fix
---

The top's routing steps run through ``flow/top/route.tcl``. The global router gets M8 in its
range with an adjustment of 1.0, so that it keeps no M8 track and M7 is no longer the end layer
next to the obstruction. The detailed router is held to M2 to M7 by its own layer options, and the
clock nets lose their non-default rules before global routing, because FastRoute otherwise drops
them one net at a time under congestion and starts its rip-up rounds again after each. CUGR keeps
M7 blocked over the partitions whatever the range (221,972 with M8 added, against 220,251), so the
top now routes with FastRoute.

.. list-table::
   :header-rows: 1

   * - run (final partition views, 37,623 to 37,630 cells)
     - total overflow
     - wire length (um)
     - setup and hold on the global routes (ps)
   * - CUGR, M2 to M7 (tree of commit d6badf5)
     - 220,251 (CUGR's count)
     - 2,075,818
     - -27,934, -1,851
   * - FastRoute, M8 at no capacity, 3 rounds
     - 152,566
     - 1,191,587
     - not reported
   * - FastRoute, M8 at no capacity, 8 rounds (the flow)
     - 143,165
     - 1,225,473
     - -254.0, -9.9

The vertical layers are nearly clear (M3 817, M5 1,086, M7 1,811). What is left lies on the
horizontal layers (M6 99,449, M2 20,079, M4 19,923), in gcells over the partitions just beside
the channels, where nets that the channels cannot hold spill out at no capacity. It lies east of
the spine (about 21,000 of 23,000 horizontal gcell overflows in the congestion report) and in the
south channel, the channel between rows 1 and 2 and the one between rows 0 and 1. At the south
channel's cuts east of the spine the guides carry 446 and 474 nets at x = 250 and 270 um, mostly
the activation skid buffer and framer, the gradient skid and merge stage 0, against about 400
tracks. The west halves of the channels are nearly empty except for the ring node.

Detailed route
--------------

The flow's detailed route on these guides (``make THREADS=10 top-route`` at commit 65a1198, the
detailed step rerun by hand with the layer hold of ``flow/top/route.tcl`` and one iteration, as
commit a63f299 sets) took 8.5 minutes of pin access and 1 hour 26 minutes for its iteration (peak 17.7 GB), and
left 570,328 violations:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0   3736      0   5271      0   4847      0  54956      0
   Metal Spacing     2005      0   2929      0   2290      0   1134      0  10695      0   1416
   Short            13914    666   9887    244  15219    495   9592    910  67958  33592  73556
   eolKeepOut       10701      0   8209      0  15508      0  13278      0  88139      0 101409
   [INFO DRT-0199]   Number of violations = 570328.
   route: 67401 router markers left

Of the 67,401 markers in the router's report, 38,251 lie over the partitions (16,215 on V6 and
10,509 on M6), 24,360 in the channels (M2 8,241, M4 6,298, M3 5,110) and 4,790 in the spine.
Those over the partitions are the horizontal spill of the global route: nets that the channels
could not hold were given M6 over the partitions, which the abstract obstructs, and the router
dropped to it from M7. No wire was put on M8 or M9. The first iteration at commit 92d4c88 had
left 435,095, with the spine and corridors as the hot spot; the overflow now sits in the
channels.

Finishing, views and checks of the first routed top
----------------------------------------------------

``make THREADS=4 top-finish`` filled the rows (369,290 filler cells), extracted the top and
streamed ``final.gds`` (283 cells, 293 MB) with the partition's GDS merged in and its SRAMs kept
as black boxes. The first attempt stopped in the merge, since the partition's empty SRAM cells
took the block's prefix; the top now streams with ``flow/top/gds.py``. The flow's report on the
extracted routes, with every short still in place:

.. code-block:: text

   final: summary
   setup_wns_ps           -564.9
   hold_wns_ps            -14.2
   slow   flops  sinks  7099  late_ps min  692.9 mean  734.7 max  785.5  spread  92.6
   slow   macros sinks     8  late_ps min  418.3 mean  434.8 max  451.0  spread  32.7

The hand-off views (GDS, LEF, Liberty at each corner in a session of its own, netlist, SPEF and
SDC) were written to ``build/topflow/views`` by the commands of ``make top-handoff``, run by hand,
because the clock-tree fixes of commit 14da393 would otherwise have made make rebuild the top
from its tree.

The routed database showed three faults that earlier stages did not:

- The 28 cells of the hand-built trunk, taps, channel roots and delay chains were marked
  do-not-touch before ``global_connect`` ran, which skips such cells, so their 56 supply pins
  were on no net (signoff's grid check and the floorplan check's supply item fail on them).
- Each delay buffer's output net had the buffer's own name. The final netlist then declares
  ``clk_delay_0_0`` twice, Icarus refuses it (scan and four-state checks), and the SPEF's
  entries for those nets do not reach OpenSTA, so the flat timing and insertion checks fail
  with "loaded drivers without parasitics".
- 6,844 cells in the spine lie on wells with no tap cell, since ``tapcell`` placed none in the
  spine's short rows (signoff placement check).

``flow/top/cts.tcl`` now connects the supplies before it holds the cells and names the delay
nets ``clk_delayed_*`` (commit 14da393); the spine's taps are open. To measure the unit flat on
this layout, a study script copied the final database, renamed the 14 delay nets, connected the
held cells' supplies and extracted it again (a study script outside the repository); the flat figures
below come from that copy, with the same wires.

.. list-table::
   :header-rows: 1

   * - check (first routed top)
     - result
   * - ``signoff run --only project,function,logic,layout,lvs,timing`` (``build/so_top_main``)
     - lock, size, design, bench, coverage, macros, corners pass; placement (spine taps), grid
       (the clock cells' supplies), parasitics (the delay nets) fail; slack fails with setup
       -508.6 ps at SS from ``grad_tuser[0]`` into the gradient skid buffer (1,319 endpoints),
       outputs -566.9 ps and hold -14.2 ps at FF; electrical fails with 1,017 pins over the slew
       limit at SS; the rest (among them rtl, equiv, gatesim, mutants, routing, lvs, power, ir
       and clocks) had not reported after 65 minutes, when this was written
   * - ``signoff run --only drc`` (``build/so_top_drc``)
     - cutting its sample of windows when this was written
   * - flat timing (``make check-flat``)
     - functional mode: setup -592.6 ps at SS (1,307 endpoints), -98.2 ps at FF; hold +17.3 ps
       at SS, -21.9 ps at FF (67 endpoints). Shift mode: setup +156.6 ps at SS and +599.1 ps at
       FF; hold +17.8 ps at SS, -21.9 ps at FF (70 endpoints)
   * - clock insertion and skew at SS (``make check-insertion``)
     - 783.8 ps and 198.6 ps over 90,971 flops and 88 SRAMs, against 600 and 100 ps
   * - SLVT share (``make check-vt``)
     - top 0.8% (305 of 37,630 cells), partition 1.2%
   * - floorplan check on the final database
     - channels within 10 um and spine cuts within their tracks; the south channel's east cut
       carries 381 signals against 341 tracks, and the supply item fails on the clock cells
   * - four-state reset check, netlists (``checks/xcheck/run.py --netlist-only``)
     - both pass on the renamed copy, so the top's ``scan_out`` ports are known after reset with
       the chains ending on reset-cleared flops
   * - scan shift simulation of the unit (``make check-scan``)
     - on the renamed copy, Icarus reached cycle 500 of 7,149 after about 20 minutes, so the run
       cannot end within its one-hour limit and will fail on it; a faster simulator is needed at
       this size


Trial with the drain stages spread west
---------------------------------------

A study in ``build/topstudy5`` (placement to global route, on the final partition views, with a
copy of ``place_channels.py`` changed by hand and not committed) tested whether the overflow east
of the spine came from the sides that the cells were given. Each merge stage's logic went to the
west part of the channel below its row (except row 2's, beside the ring node), and the register
block to the north channel. The south channel's west part then held 35.7% of its area and its
east part 28.6%, against 24.1% and 40.3% before.

.. list-table::
   :header-rows: 1

   * - figure
     - flow (commit 65a1198)
     - drain stages spread west
   * - total overflow (FastRoute, 8 rounds)
     - 143,165
     - 174,804
   * - horizontal gcell overflow in the south channel (y = 0 to 20 um)
     - 8,272
     - 13,885
   * - wire length (um)
     - 1,225,473
     - 1,292,001
   * - top registers at SS after the tree and repair (ps)
     - 551.3 to 617.9
     - 533.2 to 658.9
   * - setup and hold on the global routes (ps)
     - -254.0, -9.9
     - -269.2, -83.6

The overflow moved west with the cells and grew in the south channel, which took merge stage 0's
logic beside the west port logic. The south channel is the bottleneck: what it holds must shrink,
not move from side to side. The study is not carried into the flow.

Trial with row 0's drain stage in the spine
-------------------------------------------

A second study (``build/topstudy6``, placement to global route from the scan database of the
rebuilt top, with a copy of ``place_channels.py`` changed by hand and not committed) took the
other way out of the south channel. Row 0's east drain buffer and merge logic (332 um2 before
repair) went from the channel's east part, 100 to 180 um east of the spine, into the spine beside
row 0, filled there to 0.55. The south channel's east part then held 19.6% of its area against
40.3%, and the spine beside row 0 33.4% against 13.8%.

.. list-table::
   :header-rows: 1

   * - figure (FastRoute, 8 rounds)
     - flow (commit 9492ded)
     - row 0's stage in the spine
   * - total overflow
     - 144,750
     - 142,585
   * - horizontal overflow (M2, M4, M6)
     - 140,814
     - 103,826
   * - vertical overflow (M3, M5, M7)
     - 3,936
     - 38,759
   * - horizontal gcell overflow in the south channel (y = 0 to 20 um)
     - 7,993
     - 4,406
   * - vertical gcell overflow beside row 0 (y = 40 to 140 um), nearly all in the spine and its corridors
     - 114
     - 34,737
   * - wire length (um)
     - 1,227,760
     - 1,193,864
   * - top registers at SS after the tree (ps)
     - 552.3 to 617.4
     - 547.0 to 655.9
   * - setup and hold after the tree's repair (ps)
     - -121.3, +13.0
     - -33.7, -23.6
   * - setup and hold on the global routes, before repair (ps)
     - -257.2, -6.9
     - -206.2, -104.0

The south channel's horizontal overflow fell by almost half and setup improved, since the drain
port moved west towards its pins. The spine beside row 0, which also carries the broadcast up the
unit, then overflowed on its vertical layers by about as much as the channels had gained, and the
stage's horizontal nets to the west partition spilled over row 0. The stage's registers hung on
the channel tree between rows 0 and 1 and arrived up to 655.9 ps, and hold repair stopped short
(RSZ-0064). The total did not move, so the study is not carried into the flow.

Second routed top
-----------------

The top was built again from its power grid with two fixes: a tap in each of the spine's 2,528
rows (commit 9492ded) and the clock cells' supplies and delay-net names of commit 14da393. It ran
``make THREADS=7 top-route``, with the detailed step rerun by hand with make's command at twelve
threads, then ``make THREADS=12 top-finish top-handoff``. Placement, tree and global route are
the flow's as before, and the route came out much as the first one did.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed top
     - second routed top
   * - total overflow (FastRoute, 8 rounds)
     - 143,165
     - 144,750
   * - wire length at global route (um)
     - 1,225,473
     - 1,227,760
   * - setup and hold on the global routes (ps)
     - -254.0, -9.9
     - -257.2, -6.9
   * - detailed route (one iteration)
     - 1 h 26 min at 10 threads
     - 58 min at 12 threads after 12 min of pin access, peak 18.1 GB
   * - router violations, markers
     - 570,328, 67,401
     - 594,101, 67,527
   * - filler cells
     - 369,290
     - 366,843
   * - flow's final report, setup and hold (ps)
     - -564.9, -14.2
     - -567.1, -6.0
   * - top registers at SS in the final report (ps)
     - 692.9 to 785.5
     - 707.0 to 793.7

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0   3782      0   5360      0   4908      0  56360      0
   Short            14152    670   9963    253  15250    487   9683    883  69359  35013  75584
   eolKeepOut       10428      0   8491      0  15486      0  13518      0  99140      0 105531
   [INFO DRT-0199]   Number of violations = 594101.

The database is now whole: every row has a tap, every clock cell is on the supply, and the netlist
and SPEF carry the delay nets under their own names, so sign-off and the flat checks read the flow's
own files. ``make signoff-top`` (``signoff run signoff/wgu_top.toml -j 12 --record``) then ran in
full for the first time, at commit 31375af, and wrote its figures to ``runs/signoff.csv``. It was
started twice before: the first start met the crossing entries (below) and the second stopped power
and ir, because the top listed the SRAMs' power although they are the partition's macros. Both were
fixed in the configuration before the run that is recorded.

.. list-table::
   :header-rows: 1

   * - check (second routed top, full sign-off)
     - result
   * - lock, size, design, structure, bench, coverage, mutants, rtl, equiv, gatesim, crossings,
       placement, grid, macros, parasitics, corners, clocks, power (683.6 mW), sdc, constrained,
       exceptions
     - pass
   * - electrical (pending)
     - 1,103 pins over the slew limit at SS, worst 1.53 ns on the port buffer ``output549``, and
       32 over capacitance
   * - slack (pending)
     - setup -450.9 ps at SS from ``grad_tuser[0]`` into the gradient skid buffer (1,162
       endpoints), outputs -570.1 ps from the drain port, hold -6.0 ps at FF on a partition's
       credit output (4 endpoints)
   * - routing
     - 88,556 rule violations: 20,308 metal spacing, 16,833 cut spacing, 15,927 shorts, 15,384 cut
       shorts and 20,018 end-of-line, 7,007 of them against a partition's obstruction
   * - ir
     - 54.9% on VDD and 55.2% on VSS, in the spine
   * - lvs
     - 1,046 shorts from the route, and 5,432 n-wells that reach no tap
   * - drc
     - 33,790 markers in 29 rules over 634 of the die's 3,168 windows, most of them V6 cut spacing
       (14,297), M4 spacing (4,884) and V5 and V4 cut spacing (3,525 and 2,877)
   * - levels, goals
     - pass (the partition's run reads PASS; 512 cycles a tile)
   * - verdict (6,086 s at 12 jobs)
     - SIGNOFF FAIL: 23 passed, routing, ir, drc and lvs failed, slack and electrical open

The crossings check had never run on a top netlist before. Its entries named the RTL signals
(``u_write_fifo.write_gray``), which match no register of the final netlist, and synthesis had
merged each 3-bit pointer's top Gray bit with the equal top bit of its binary count, so bit 2
reaches its synchroniser from ``write_binary[2]_reg``. With the netlist's names and the four
binary registers listed, crossings passes (5 of 5).

The static drop is the spine's. ``flow/top/pdn.tcl`` clears the M7 straps from the spine as well as
from the corridors beside it, so the spine's cells are fed only along its M5 stripes from the row
channels, 135 to 166 um away. Every spine cell drops more than 2% (median 29%, worst at the clock
tap between rows 1 and 2), channel cells within 40 um of the spine reach 4 to 9%, and those
farther out 2.2% at most. The corridors must stay free of power vias, but the spine itself can
carry M7 straps of its own, joined to M8 above.

A study tested that on a copy of the final database (not committed). A power grid was built with
the spine left out of the clearing, and its M7 straps inside the spine (2 wires and 396 cuts) were
copied into the routed database, where they short signal wires, which the drop analysis does not
see. ``signoff run --only power,ir`` on the copy:

.. list-table::
   :header-rows: 1

   * - static drop, VDD and VSS (%)
     - final database
     - spine straps kept
   * - worst
     - 54.9, 55.2
     - 3.42, 5.41
   * - spine cells, worst and median
     - 54.9 and 29.2 (VDD)
     - 1.83 and 0.26, 3.18 and 0.47
   * - the eight partitions' supply pins, median
     - not the limit
     - 2.83, 3.56

With the spine fed, the worst drop is at the partitions' supply pins (``u_part7`` at 373, 619 um),
which the top reaches only outside the corridors, and VSS drops more than VDD. The straps go into
the flow with the next build of the top, and the grid over the partitions needs a second look.

The lvs check's wells item reports 5,432 n-wells that reach no tap. The points it names are the
centres of full-width n-well rows inside the partitions (331.776, 640 um lies in ``u_part7``),
which the check traces only to their pins. The partition's own run finds no untapped well, and
``make check-wells`` (``checks/wells/well_taps.py``), which merges every n-well of the final GDS
with KLayout and looks for a tap cell's n-well in each region, passes on the same file:

.. code-block:: text

   wells: 10080 n-well regions, 98765 tap n-wells
   wells: PASS wgu_top: every one of 10080 n-well regions reaches a tap

That check stands in for the item (pending row ``wgu_top:lvs:wells``), and ``make test-checks``
shows it failing on a two-row case with one row untapped. The 1,046 shorts that lvs traces are the
route's.

.. list-table::
   :header-rows: 1

   * - project check (second routed top)
     - result
   * - flat timing (``make check-flat`` with the unit's files)
     - functional mode: setup -606.9 ps at SS (1,129 endpoints), -94.8 ps at FF (4); hold +5.0 ps
       at SS, -25.2 ps at FF (165 endpoints, stream inputs into the skid buffers, whose clock
       arrives about 90 ps after the mean that the input delays count from). Shift mode: setup
       +144.4 ps at SS and +590.5 ps at FF; hold +6.3 ps at SS, -25.3 ps at FF
   * - clock insertion and skew at SS (``make check-insertion``)
     - 791.3 ps at a gradient router flop in the spine and 203.7 ps of skew, over 90,971 flops
       and 88 SRAMs
   * - scan shift simulation (``make check-scan``, Verilator)
     - partition: 4 chains, 10,473 flops, pass; unit: 35 chains, 91,371 flops, pass
   * - four-state reset check (``checks/xcheck/run.py``)
     - both netlists pass; the top's RTL does not compile in Icarus (pending)
   * - SLVT share (``make check-vt``)
     - partition 1.2% of 70,633 cells, top 0.8% of 37,630
   * - floorplan check on the final databases
     - partition passes; at the top the south channel's east cut carries 391 signals against 341
       tracks, and the rest passes

The scan simulation now runs in Verilator, on cell models that Yosys builds from the kit's Liberty
files at run time, with a clock-gate model of its own. Compiling the unit took about six minutes
and the 7,149 shift cycles a second; Icarus had managed about 25 cycles a minute. Verilator has
two states, so an unknown bit reads as 0 there: the preload and the walking one still catch a
broken or stuck chain, but only the order report catches flops swapped between two chains of the
same length, and the top writes none. Only the shift itself is simulated, with both clocks in
phase and no delays.

Open at the top
---------------

With M7 counted over the partitions, the vertical layers are nearly clear and the overflow that
is left is horizontal, in the channels. Moving row 0's drain stage into the spine only moved it.
The next steps, in order:

- give the spine M7 straps of its own, joined to M8 above, so that its cells are fed along their
  whole length and not only from the row channels (static drop 54.9%, 5.41% in the study), then
  strengthen the feed to the partitions' supply pins;
- take logic out of the south channel without loading the spine beside row 0: east of the spine
  it holds row 0's drain stage (about 330 um2 at x = 320 to 400 um), the skid buffers and
  framers and the drain port;
- compare the single broadcast of commit 6dde4d6 with the row copies again, since the four
  trials that chose the copies were judged with M7 blocked;
- give the north channel's tree more room: its registers arrived at 568.0 ps after the tree,
  the latest of the five channels, and every top register moves later on the detoured routes;
- route with more than one detailed-route iteration once the global route is near zero
  overflow, and repair hold at FF on the routed top (the stream inputs into the skid buffers).

Second floorplan
================

The top was placed, given its tree and routed globally on the second floorplan (pins on one long
edge of each partition, stage sets and merge stages in pin channels A and B, forks spread over
the four channels), with ``make top-route TOP_VIEWS=build/wgu_partition/early_views THREADS=4``
on the scripts of commit b0fd406. The partition's views came from its placed tree
(``make views-early``), whose abstract is the routed one's and whose clock arrivals are
placement estimates. The detailed step was stopped as it began, because the global route still
overflows.

Placement
---------

The first start did not finish legalisation after repair, as in the previous session. The cause
was tapcell: its default halo of 2 um around each partition removed 8 rows at each side of every
channel, so the channels held 21 rows and not 37, and the 4,510 cells that ``move_into_channels``
put back were stacked into a third less room. With a halo of two rows at the pin edges the
channels keep 33 rows, and with the moved cells spread over 5 um stretches of their channel the
legaliser finished in seconds (at most 9.7 um of displacement).

The channel placer then gave nets across each channel far more than the channel's horizontal
tracks. At the first placement the floorplan check counted 599 to 639 nets across the worst cut
of channels A and B, against 303 tracks, 416 to 505 of them a merge stage's own nets. Every wide
net (a buffer's write enable, a mux select) pulled each bit slice to its centre as hard as a
two-pin net, so the slices fell in no order along the channel. Three changes followed:

* nets over 8 pins are weakened by the square of the excess (``TOP_WIDE_NET``),
* the pin and south channels are packed at 0.6 instead of 0.4 and 0.5 (channel C stays at 0.4,
  where the ring logic at 0.6 left repair buffers no place),
* the stream pins are placed a second time on the placed cells, and the cells again on them.

The credit counters moved from the pin channels to the south channel beside their skid
buffers. A port's ready is the AND of its eight counters and the take returns to every counter in
the same cycle, and in the pin channels that loop missed setup by 117.8 ps after the tree.

.. list-table:: Worst cut along each channel, floorplan check on the placed top
   :header-rows: 1

   * - channel
     - first placement (nets)
     - after the changes (nets)
     - tracks
   * - south
     - 624
     - 419
     - 302
   * - A
     - 599
     - 323
     - 303
   * - C
     - 530
     - 404
     - 309
   * - B
     - 639
     - 322
     - 304

The counts are upper bounds, since a net with pins in two channels is counted in both. The
spine crossings are within budget (183, 135, 152 and 118 nets, 35% to 54%), M7 over the
partitions carries 13% to 24% of its tracks, and no cell stands in a crossing zone or, apart
from the trunk, in the spine. After placement repair the estimated setup slack was +0.1 ps and
hold +20.1 ps.

.. image:: pictures/wgu_top_place_second_floorplan.png

Port logic is blue, stage sets and forks green, merge stages orange and the ring logic purple.

Clock tree
----------

In the run above the trunk reached the partition clock pins at 267.4 to 280.4 ps by pair at SS
after legalisation. Channel A's west pair was the late one: the south channel's register root
hung on channel A's junction net through a 180 um branch on the same side as that pair's tap.
That root now has a buffer of its own in the spine beside row 0. With it, ``make top-cts`` on the
same placement gave:

.. code-block:: text

   pair B column 1  partition pins  267.4 ps
   pair B column 0  partition pins  267.9 ps
   pair A column 1  partition pins  263.8 ps
   pair A column 0  partition pins  264.3 ps
   south      partition registers about  486.5 ps  top registers  492.2 ps
   channel_a  partition registers about  486.5 ps  top registers  519.0 ps
   channel_c  partition registers about  486.5 ps  top registers  501.3 ps
   channel_b  partition registers about  486.5 ps  top registers  530.6 ps

Every pair is within the trunk's 270 ps on the placed top. The delay chains are sized before
legalisation, which then moved the pin channels' registers 33 to 44 ps past their target of the
partitions' mean register arrival. After the tree's repair the estimate was setup -12.9 ps and
hold +12.5 ps. The global route below ran on the previous tree.

Global route
------------

.. list-table:: First floorplan (second routed top) against the second floorplan
   :header-rows: 1

   * - figure
     - first floorplan
     - second floorplan
   * - total overflow (FastRoute)
     - 144,750
     - 21,583
   * - horizontal overflow (M2, M4, M6)
     - 140,814
     - 20,689
   * - vertical overflow (M3, M5, M7)
     - 3,936
     - 894
   * - wire length (um)
     - 1,227,760
     - 1,283,761
   * - worst cut along a channel, placed (nets on tracks)
     - 391 on 341 (south channel's east cut)
     - 419 on 302 (south channel)
   * - setup and hold on the global routes (ps)
     - -257.2, -6.9
     - -445.1, -12.9

From the global router's report::

   M2              470851        196053           41.64%             8 /  0 / 4502
   M4              703291        313316           44.55%             5 /  0 / 3792
   M6              492154        199201           40.48%             5 /  0 / 12395
   M7             3610711        875490           24.25%             1 /  2 / 361
   Total          6820272       2006579           29.42%            23 /  4 / 21583

The overflow is horizontal and lies in the south channel west of the spine (the activation and
mask skid buffers, framers and slot table), in channel A east of it (the activation stage set
beside the merge stage) and over rows 0 and 1 next to them, where nets that the channels could
not hold were routed across the partitions' blocked layers. The worst setup path on the global
routes is the reset from ``core_rst_n_reg`` to the activation credit counters, whose repair
buffers took 247, 385 and 305 ps on detoured wires. The top runs without repair at global route
(``TOP_GRT_REPAIR = 0``), so these figures are as routed.

Repair at global route
----------------------

A further run on the new tree turned on the repair at global route (``make top-route
TOP_GRT_REPAIR=1``). Its global route left an overflow of 21,065 with setup -377.4 ps and hold
-22.3 ps on the global routes before repair, and ``repair_design`` then put 673 buffers on 595
nets. The hold repair that follows did not end: from about iteration 300 it added a buffer an
iteration on the scan input of ``u_act_skid/skid_data[95]_reg`` without moving its slack from
-10.0 ps, and it was stopped at iteration 1,670 after about 40 minutes. The top's repair steps do
not pass the partition's cap on hold iterations, which is the next fix, so no timing on the
repaired global routes exists yet.

Not done
--------

Detailed routing, sign-off and the unit-level checks were not run on the second floorplan,
because the global route overflows and setup on the global routes is 445 ps short. The next
steps are to take logic out of the south channel's west part, to keep the activation stage set
of channel A clear of the merge stage, to repair at global route, and to judge the top again on
the routed partition's views.
