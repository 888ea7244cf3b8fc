Top placement
=============

The top ``wgu_top`` places its own cells in the channels between the eight hardened partitions,
which are 9.72 um wide: the spine between the two columns, the three channels between partition
rows and the south channel along the die edge. It is judged after placement at the slow corner
with ideal clocks and ``constraints/wgu_top.sdc``. The goal was a worst setup slack of -50 ps or
better, a legal placement and a passing floorplan check. The first run took its partition views
from a copy of a 197 x 153 um partition. The run below takes them from the current placed
partition (212.5 x 164.2 um), which makes the unit 434.8 x 696.1 um. You rebuild the top with::

    make synth-top
    make top-views top-floorplan top-pdn top-scan top-place top-check THREADS=8
    make top-picture

Causes
------

Global placement cannot move cells out from under the partitions, so the flow had seeded each
cell into the nearest stretch of channel with room. That placed whole units far from their
connections. The activation skid buffer and framer stood in the channel between rows 0 and 1
instead of the south channel, and the ring node was spread over the whole middle channel, from
6 um to 394 um. The nets then had 3,040 mm of half-perimeter length, and the worst path crossed
the die several times::

    u_refresh_fifo/entry[2][34]_reg/CLK -> u_ring_node/copy[5][23]_reg/D
      4826.4 data arrival time   -3968.7 slack (VIOLATED)

``repair_design`` found 7,155 slew violations on those wires and added 16,664 buffers. The
spine track counts were high for the same reason, because nets between scattered cells crossed
every cut.

Once the placement followed the connections, three paths were left that placement alone did not
fix. A tie cell drove 72 loads from the south channel to row 3. The ``scan_en`` pin sat on the
south edge 660 um from the row 3 partitions, whose own ``scan_en`` tree needs 461 ps of setup.
``repair_design`` drove the 136 load enables behind ``drain_tready`` through 15 buffers in series.
No path needed another pipeline stage, so the RTL is unchanged.

Fixes
-----

``flow/top/place_channels.py`` now places the top by connectivity. It solves the wire length
with fixed partition and port pins, weighing each net by the inverse of its span, so that the
result is close to plain wire length. Each round then spreads every channel along its long axis
at its target density (35% in the spine, 50% in the row channels) and pulls the cells back
towards the spread positions, eight rounds in all. Cells that drive or read a partition pin stay
out of the south channel. A maximum-flow cut then splits the south channel logic across the
spine edges, so that each stream bit crosses an edge once. The synthesis buffers are stripped and
the nets over 40 loads get buffer trees grouped by location. The port buffers and one tie cell a
load are added before this step (``place_ports.tcl``), so they are placed with the rest.

``place.tcl`` legalises, estimates signal wires with the RC of M4 and M5, runs ``repair_design``
with a 200 um wire limit and moves repair buffers that land over a partition to the nearest
channel before legalising again. ``repair.tcl`` repairs setup, then slew once more, and
legalises. The
``scan_en`` pin moved to the west edge beside ``clk``. The die is 0.54 um taller, so that row 3
stands inside the core, which the floorplan check now requires.

Results
-------

The repair report of the final run reads::

    after repair_design      worst slack max -453.13   tns max -100957.97
    after repair_timing      worst slack max    2.35   worst slack min 34.23   tns max 0.00

The worst setup paths are ``scan_en`` into ``u_part0`` and ``u_part1`` (74 ps) and the gradient
skid buffer's own enable (2 ps).

=========================  ======================  ======================
figure                     before                  after
=========================  ======================  ======================
setup WNS                  -5,878.6 ps             +2.4 ps
setup TNS                  -4,423 ns               0
hold WNS (ideal clocks)    +43.7 ps                +34.2 ps
top cells (without taps)   29,127                  30,923
buffers                    682 ports, no repair    4,475
channel utilisation        not measured            20.4% (spine 43.5%)
spine tracks, row 1 / 2    2,059 / 2,463           775 / 719 of 1,083
south tracks, west / east  not measured            315 / 304 of 339
placement runtime          over 20 min (stopped)   8 min
=========================  ======================  ======================

The buffers are 681 port buffers, 1,974 in the location trees and about 1,800 from repair, and
no slew or capacitance limit is broken (the worst slew slack is 3.5 ps). The
row channels hold 20% (south), 3% (rows 0 and 1), 21% (rows 1 and 2) and 1% (rows 2 and 3) of
their area. The layout is in ``pictures/wgu_top_place.png``: port logic blue, broadcast and
routing green, drain merge orange, ring node and registers purple, buffers and other logic grey.

Scan and the current partition
------------------------------

The top's 6,412 flops are swapped for SDFH flops right after the power grid
(``flow/top/scan_swap.py``), so the channel placer sizes the channels with the larger flops. Every
SE pin is on ``scan_en``. The placer leaves ``scan_en`` out of its wire model like a clock and
gives the flop enables a tree by location, while the eight partition ``scan_en`` pins stay on the
root net. A tree level more in front of them would cost setup that the partitions' own 460 ps tree
does not leave.

``flow/top/scan_stitch.py`` stitches the chains after the channel placement and before
legalisation and repair. Chains 32 and 33 take the clk flops west and east of their median x, and
chain 34 takes the ring_clk flops. Each chain runs north through the west half of its flops and
back south through the east half, in serpentine bands of 10 um, so it starts and ends at the
south edge near its ports. The scan_out buffers are taken off their tie cells. A chain that would
end on a synchroniser's first stage (``meta``) ends on the last other flop instead. The order is
written to ``build/topflow/reports/scan_chains.txt``::

    scan: chain 32 has 2962 flops and 4822 um between them
    scan: chain 33 has 2962 flops and 5766 um between them
    scan: chain 34 has 488 flops and 321 um between them, ... to u_ring_node/u_handshake/u_sync/q\[1\]_reg

Legalisation placed every cell (no failures, largest move 28.6 um). Repair ended short of zero::

    after repair_design      worst slack max -562.87   tns max -223799.50
    after repair_timing      worst slack max  -15.13   worst slack min 24.43   tns max -153.03

The worst path runs from ``g_merge[0].u_stage/u_east_buffer/count[0]_reg`` to the upstream
buffer of the same stage, through two location tree buffers. ``scan_en`` into ``u_part0`` and
``u_part1`` has 22 ps left. One slew of 330.7 ps (limit 320) remains on ``u_mask_router/_114_/Y``.

=========================  ======================  ======================
figure                     first run, no scan      current partition, scan
=========================  ======================  ======================
partition                  197 x 153 um            212.5 x 164.2 um
setup WNS                  +2.4 ps                 -15.1 ps
setup TNS                  0                       -153 ps
hold WNS (ideal clocks)    +34.2 ps                +24.4 ps
top cells (without taps)   30,923                  31,327
buffers                    4,475                   5,589
channel utilisation        20.4% (spine 43.5%)     21.6%
spine tracks, row 0        966 of 1,083            1,106 of 1,087 (fails)
spine tracks, row 1 / 2    775 / 719 of 1,083      929 / 750 of 1,087
south tracks, west / east  315 / 304 of 339        352 / 332 of 339 (west fails)
scan items of the check    4 fail                  all pass
placement runtime          8 min                   8.5 min
=========================  ======================  ======================

The layout is in ``pictures/wgu_top_place.png``: port logic blue, broadcast and routing green,
drain merge orange, ring node and registers purple, buffers and other logic grey.

Open items
----------

``make top-check`` passes every scan item but fails ``tracks/spine_row0`` by 19 signals and
``tracks/south_west`` by 13. The stitch itself adds 9 and 4 crossings (counted on the same
placement before and after it), so most of the rise comes from repair on the larger unit. Setup
misses by 15 ps and one slew by 11 ps. Timing was checked at the slow corner only, with ideal
clocks and placement parasitics, and shift mode was not timed separately. The chains were
checked by tracing them in the layout, not flushed in simulation.
