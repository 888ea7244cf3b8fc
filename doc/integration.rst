=============================
Luangwa-WGU integration notes
=============================

The Luangwa-WGU (``wgu_top``) computes the masked weight gradient of one compute tile, and the
chip holds 64 copies, one for each tile. A unit contains eight hardened partitions
(``wgu_partition``, ``u_part0`` to ``u_part7``) in two columns of four, and top logic in the
channels between them. The top broadcasts the activation stream, routes the gradient and mask
packets, merges the eight drains and runs the register ring. The core runs on ``clk`` at 1.0 GHz
and the ring node on ``ring_clk`` at 250 MHz, asynchronous to it. Every port, stream and register
is specified in the *Luangwa-WGU interface*, and the requirements in the *Luangwa-WGU
specification*.

The partition is signed off on the unit's current floorplan, and the unit is not. The floorplan is in its second revision, in which each partition has
every pin on one long edge, facing a pin channel that it shares with its neighbour. On that
floorplan the partition has been routed, and the top has been placed, given its clock tree and
routed globally on the partition's early views, but not yet routed in detail
(``runs/top_route.rst``, "Second floorplan"). Routed top-level figures therefore come from the
first floorplan and are named as such. Where nothing is measured, the budget is given.

Normal operation
================

For each job the source sends one mask packet to every partition. For each tile of the job it
sends the activation tile on the broadcast stream and one gradient packet to every partition.
After the job's last tile each partition returns one drain packet.

==========  ===  =========================================  ==================================
stream      dir  beats                                      addressed by
==========  ===  =========================================  ==================================
activation  in   264 a tile                                 broadcast to all partitions
gradient    in   33 a partition and tile, 264 a tile        ``grad_tdest``, tag ``grad_tuser``
mask        in   9 a partition and job, 72 a job            ``mask_tdest``, slot ``mask_tuser``
drain       out  4 a kept block, 32 to 64 a packet          ``drain_tid``, interleaved by beat
==========  ===  =========================================  ==================================

A tile at full outer density takes 512 cycles, and a 2:4 tile 264 cycles, where the input streams
set the rate. The bench measured 512 and, over 16 one-tile 2:4 jobs in a row, 264 on the RTL of
commit 28b41d3 (``runs/function.rst``, "Repairs of four port faults"). For one-tile jobs at full
rate the drain port has no spare cycle, so you should keep ``drain_tready`` high to sustain 512 cycles a tile.

``CONTROL`` resets to 0x00000003, so the streams and the drain run as soon as the resets end.
Keep the source order of the *Luangwa-WGU interface*, section Source ordering, because the eight
partitions share the input streams and another order can deadlock them:

* all eight gradient packets of tile ``n`` before any gradient packet of tile ``n+1``,
* all eight mask packets of a job before any mask packet of the next job,
* each partition's mask packets in the order in which its jobs use them.

Outline and pins
================

The outline below is derived in the *Luangwa-WGU specification*, section Unit outline, and
``flow/top/floorplan.tcl`` builds it by construction. The floorplan check measured it on the
placed top of the second floorplan (``runs/top_route.rst``, "Second floorplan", commit b0fd406,
and "On the routed partition's views", commit 1eb4213).

==============  ==================================================================
item            value
==============  ==================================================================
die             439.392 x 706.32 um, 310,352 um² (limit 312,000 um²)
partition       214.704 x 166.320 um, eight copies
spine           9.96 um, from x = 214.728 to 224.688 um
channels        south, A, C and B from south to north, 9.99 um each
partition rows  y = 10.53, 186.84, 363.15 and 539.46 um, none north of row 3
==============  ==================================================================

Channel A lies between rows 0 and 1, channel C between rows 1 and 2, and channel B between rows
2 and 3. Partition ``p`` stands in row ``p/2`` and column ``p%2``, column 0 to the west. Every
stream pin is on the south edge, and the ring, ``clk`` and ``scan_en`` are on the west edge at
channel C. No pin is on the north or east edge. The table gives the regions that
``flow/top/pins.tcl`` hands to the pin placer at the flow's settings (crossing zone 15 um, reach
70 um), worked out on the outline above. The placer picks each pin's position within its region
twice, the second time on the placed cells, so the exact positions follow the placement and come
with the hand-off's LEF.

=====  ====================  ======  ============================================================
edge   span (um)             layers  pins
=====  ====================  ======  ============================================================
south  x = 59.7 to 127.7     M5, M7  scan chains of partitions 0, 2, 4 and 6 (32 pins)
south  x = 129.7 to 154.7    M5, M7  ``mask_*`` (42 pins)
south  x = 154.7 to 199.7    M5, M7  ``act_tdata[255:128]`` and the other ``act_*`` (141 pins)
south  x = 199.7 to 239.7            none, crossing zone beside the spine
south  x = 239.7 to 309.7    M5, M7  ``act_tdata[127:0]``, ``grad_*`` and ``drain_*`` (336 pins)
south  x = 311.7 to 379.7    M5, M7  ``rst_n``, the other 19 scan chains (39 pins)
west   y = 353.16 to 363.15  M4, M6  ``clk``, ``ring_*`` and ``scan_en`` (102 pins)
=====  ====================  ======  ============================================================

``scan_en`` enters halfway up the unit because each partition's own ``scan_en`` tree takes about
460 ps, and from the south edge the trip to row 3 was 50 ps too long (``flow/top/pins.tcl``).

Routing over the unit
=====================

You cannot route over the unit. Its abstract is written by ``flow/backend/views_abstract.tcl``
with every layer that the level draws on closed over the whole outline. The top routes signals on
M2 to M7 (``TOP_SIGNAL_LAYERS`` in ``flow/top.mk``) and draws power on M1, M2 and M5 to M9, so M1
to M9 are all closed, and you reach the pins from outside the outline on their own layers. This
follows from the script. No top abstract has been read back yet, because the hand-off read-back
links the partition's abstract only (``runs/handoff.rst``, "Not covered", commit ed113df).

Inside the unit the partitions' abstracts close M1 to M6, and the top crosses them on M7 alone.
The kit's SRAMs have no layout, so they stay black boxes in the merged GDS of both levels
(``runs/partition_route.rst``, "Finishing", and ``runs/top_route.rst``, "Finishing, views and
checks of the first routed top"). You must merge the SRAM layouts at the chip.

Power
=====

The unit carries its whole grid up to M9 (``flow/top/pdn.tcl``). The partitions have their power
pins on M6, and the top joins them to its M7 straps. M7 runs at one pitch over the partitions,
the spine and the channels, and feeds each channel's rails through its M6 and M5 straps.

=====  ==========  ==========  ============  ==========  ===================================
layer  direction   width (um)  spacing (um)  pitch (um)  note
=====  ==========  ==========  ============  ==========  ===================================
M1     rails       0.018                     0.54        follows the cell rows, as does M2
M5     vertical    0.12        0.072         10.8        one pair centred on the spine
M6     horizontal  0.288       0.096         5.4         offset 0.513 um
M7     vertical    0.544       0.16          10.8        offset 2.7 um, to the partitions' M6
M8     horizontal  1.6         1.0           5.4         offset 2.7 um
M9     vertical    1.6         1.0           5.4         offset 2.7 um, fed from the bumps
=====  ==========  ==========  ============  ==========  ===================================

The unit expects the chip's bumps on a 50 um grid for each rail, with a 16 um pad at each. Both
rails' pads stand in the same rows, the first 25 um from the south edge, and the VSS grid is
offset by 25 um in x. Each pad feeds the M9 straps under it at three points.
``make top-bumps`` writes these points for the top's sign-off configuration
(``flow/top/bump_sources.py``). The static IR analysis holds the feed points at the supply, so the
drop in the bumps and the package is outside the figures below.

The 3% static IR limit of a rail is split between the levels, 1.0% inside a partition and 2.0% in
the top. Each SRAM counts 2 mW, which is 22 mW for a partition's 11 macros and 176 mW for the
unit's 88. The partition's own sign-off run counts them, and the top takes that figure for each
copy.

========================================  ===================================  ===
figure                                    value                                run
========================================  ===================================  ===
partition power, workload at TT           83.35 mW                             1
partition static drop                     VDD 0.842%, VSS 0.611% (limit 1.0%)  1
``wgu_top`` power at sign-off             683.6 mW                             2
top static drop, spine without M7 straps  VDD 54.9%, VSS 55.2% (limit 2.0%)    2
top static drop, spine's own M7 straps    VDD 3.42%, VSS 5.41%                 3
``wgu_top`` power, second floorplan       698.6 mW                             4
top static drop, second floorplan         VDD 2.14%, VSS 3.12% (limit 2.0%)    4
top grid with M8 and M9 at 5.4 um         VDD 1.48%, VSS 1.65% (partitions)    5
top cells' power, fourth routed top       32.4 mW                              6
top static drop, fourth routed top        VDD 1.49%, VSS 1.41% (limit 2.0%)    6
partition power, repaired RTL             87.10 mW                             7
partition static drop, repaired RTL       0.83% (limit 1.0%)                   7
``wgu_top`` power, repaired RTL           735.1 mW                             7
top static drop, repaired RTL             VDD 1.62%, VSS 1.56% (limit 2.0%)    7
partition power, gradient credit repair   89.01 mW                             8
partition drop, gradient credit repair    VDD 0.62%, VSS 0.77% (limit 1.0%)    8
========================================  ===================================  ===

The runs are (1) ``runs/partition_route.rst``, "Buffer ECO and sign-off on the second
floorplan", commit 5b80915, (2) ``runs/top_route.rst``, "Second routed top", on the first
floorplan, layout at commit 9492ded and sign-off at 31375af, and
(3) a study in the same section on a copy of that layout, which was not committed. The current
grid gives the spine its own M7 straps. (4) is the top sign-off run without drc on the third
routed top of the second floorplan (``runs/top_route.rst``, "Clock feed of the south channel and
guide trials", commit 61dc603, ``build/signoff_top_v13c``): the VDD drop peaks inside ``u_part6``
and the VSS drop in the south channel, about 44 um from the nearest row of VSS bumps. (5) is a
study with OpenROAD's ``analyze_power_grid`` on the early-views floorplan of commit ea87868, with
each partition drawing 83.35 mW and the top's cells left out (``runs/top_route.rst``, "Port hold
margin and a denser upper grid"). It is not a sign-off figure. (6) is the top sign-off run without
drc on the fourth routed top, which has the current grid and bumps (``runs/top_route.rst``,
"Fourth top routed", commit ea87868, ``build/signoff_top_v14``): both rails peak at clock buffers
in the south channel (x = 268 to 278 um), and the partitions draw their 83.35 mW each on top of
the top cells' power. (7) is the clean build of ``make signoff`` at commit 8ec61ed, on the RTL of
commit 28b41d3, with both levels' full sign-off runs (``runs/partition_route.rst`` and
``runs/top_route.rst``, "Clean build by make signoff"): the VDD drop peaks at a clock buffer of
the west register tree and the VSS drop inside ``u_part7``. (8) is the partition's sign-off run
on the RTL with the gradient credit repair, with its cell grid cut one rail pair inside the macro
halo (``runs/partition_route.rst``, "Cell grid inside the macro halo", commit 88c7d20). That
partition is not signed off, on setup and one router marker.

Clocking
========

``clk`` enters on the west edge at channel C. A buffered trunk in a 0.16 um wire on M6 and M7 runs
along channel C to the spine, along the spine to channels A and B, and along each to a tap between
the facing clock pins of a column's two partitions (``flow/top/cts.tcl``). The top's registers
hang on the trunk through delay chains sized so that they arrive at the mean of the partitions'
register arrivals. ``ring_clk`` clocks only the ring node and has a tree of its own. Both clock
ports are timed with ``BUFx4_ASAP7_75t_R`` as their driver.

Port delays count from the mean clock arrival at the unit's registers, so you should balance your
registers at the unit's ports (in the tile buffer and the matrix engine) to that arrival. The
budget of the *Luangwa-WGU specification*, section Clocking, is measured flat at SS over every
register and SRAM of the unit.

===============================================  ======
budget at SS                                     ps
===============================================  ======
trunk, ``clk`` pin to partition clock pin        270
inside a partition, to every flip-flop and SRAM  300
routed wires                                     30
insertion limit                                  600
skew over the whole unit                         100
===============================================  ======

======================================================  ===================================  ===
measured at SS                                          value                                run
======================================================  ===================================  ===
partition, second floorplan, routed, flip-flops         183.6 to 255.1 ps, mean 218.2        1
partition, second floorplan, routed, SRAMs              172.0 to 239.1 ps, mean 197.5        1
trunk to the partition clock pins, second floorplan     263.8 to 267.9 ps, placed                4
trunk to the partition clock pins, first floorplan      284.6 to 288.5 ps, before routing    2
whole unit flat, first floorplan                        insertion 791.3 ps, skew 203.7 ps    3
trunk to the partition clock pins, second floorplan     274.8 to 297.1 ps, routed            5
top registers, second floorplan, routed                 489.9 to 553.5 ps                    5
whole unit flat, second floorplan                       insertion 559.2 ps, skew 167.4 ps    5
port registers' skew from their mean                    28.9 ps (limit 50)                   5
trunk to the partition clock pins, fourth routed top    264.5 to 280.7 ps, routed            6
top registers, fourth routed top                        472.2 to 548.7 ps                    6
whole unit flat, fourth routed top                      insertion 548.7 ps, skew 165.6 ps    6
whole unit flat, repaired RTL, clean build              insertion 589.6 ps, skew 143.8 ps    7
======================================================  ===================================  ===

The runs are (1) ``runs/partition_route.rst``, "Buffer ECO and sign-off on the second floorplan", commit 5b80915, (2)
``runs/top_route.rst``, "Run with the drain buffers in the row channels", commit 92d4c88, and (3)
``runs/top_route.rst``, "Second routed top", commit 9492ded, (5) ``runs/top_route.rst``, "Clock
feed of the south channel and guide trials", commit 61dc603, and (4) ``runs/top_route.rst``,
"Second floorplan", on early partition views at commit c3660ee, and (6) ``runs/top_route.rst``,
"Fourth top routed", commit ea87868, and (7) the clean build of ``make signoff`` at commit 8ec61ed
(``runs/top_route.rst``, "Clean build by make signoff"). On (6) the latest sink is a top register (``u_grad_framer``)
and the earliest a partition's SRAM. Until the unit is signed off, use the budget for the whole
unit. The first floorplan's figures missed it and are open (see
`Open items`_).

Port budgets
============

Every stream input goes through a skid buffer with a registered ``tready``, every top output is
driven straight from a flip-flop, and no combinational path runs from an input to an output. The
budgets below are the maximum delays outside the unit, counted from the mean clock arrival at its
registers (``constraints/wgu_top.sdc`` and ``constraints/wgu_top_shift.sdc``). Every minimum
delay is 0, so any hold margin on your side of the boundary is yours to keep.

=============================================  ============  ==========  ==========
ports                                          clock         func (ps)   shift (ps)
=============================================  ============  ==========  ==========
``act_t*``, ``grad_t*``                        ``clk``       550         550
``mask_t*``                                    ``clk``       450         450
``drain_t*``, ``rst_n``                        ``clk``       500         500
``ring_in_*``, ``ring_out_*``, ``ring_rst_n``  ``ring_clk``  1,600       1,600
``scan_in[33:0]``, ``scan_out[33:0]``          ``clk``       200         3,000
``scan_in[34]``, ``scan_out[34]``              ``ring_clk``  200         3,000
``scan_en``                                    both          held at 0   held at 1
=============================================  ============  ==========  ==========

In ``func`` the clocks run at 1.0 ns and 4.0 ns, and in ``shift`` both at 10 ns. Every mode
assumes 30 ps of setup and 10 ps of hold uncertainty, 5% early and late derates on cells and
nets, a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output. Paths between the two
clocks are bounded to 1 ns with hold dropped, in ``shift`` as well, because the tester may drive
the two shift clocks from separate sources. The hand-off's Liberty leaves the port driver out of
its arcs.

On the last finished layout (the clean build of ``make signoff`` at commit 8ec61ed) the top's
sign-off met these budgets in setup at every corner and in hold on every output, and missed hold
at FF by 14.7 ps on 122 stream inputs into the skid buffers (``runs/top_route.rst``, "Clean build
by make signoff").

Resets
======

Both resets are synchronous and active low, so each domain's clock must run while its reset is
low. You can apply either reset alone. A four-phase handshake between the domains makes sure
that neither misses the other's reset. A domain in reset holds its request high, so the link
between them is down for the whole reset and until the handshake completes after it.

.. list-table:: One reset alone (*Luangwa-WGU interface*, Resets)
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - while low
     - after it ends
   * - ``rst_n``
     - Every ``tready`` and ``drain_tvalid`` is low from the first edge that samples ``rst_n``
       low. A drain packet in flight is abandoned without its ``drain_tlast``. The ring keeps
       passing flits and answers retry to this unit's requests, however long the reset, except
       that an access within three ring cycles of that edge can still be answered from the state
       before the reset.
     - Every ``tready`` stays low until the partitions have left reset. Registers, credits,
       slots and queues start from their reset values, and no job is open. The ring answers
       retry until the handshake completes, and reads retry until the copies are fresh, at most
       30 ring cycles after the reset ends.
   * - ``ring_rst_n``
     - ``ring_out_valid`` is 0 and every flit is dropped. The core keeps its registers and its
       stream and drain traffic.
     - The ring answers retry until the link is up, and reads retry until the copies are fresh,
       at most 26 ring cycles after the reset ends. A write answered before the reset is either
       applied or lost.

A packet cut by a core reset arrives afterwards as a short packet. The unit drops the first short
packet on each stream after a core reset with only its length error, so it holds no half, slot
or job, and you need send nothing extra after the reset. SRAM contents survive a core reset but
are never used again before being rewritten.

``ring_clk`` may stop while ``ring_rst_n`` is high. The ring node then passes no flit and holds
its state, and the core keeps its registers and its stream and drain traffic. Once ``ring_clk``
runs again the ring answers as before, but a copy can hold a value from before the stop for up to
15 ring cycles, as after any core update (see `Register ring`_). A core reset during the stop
is seen by the ring node only after the restart, so treat it as starting there: an access in the
first three ring cycles after the restart can still be answered from the state before the
reset.

The interface sets no minimum reset length. The bench's ``reset_alone`` run applied core resets
of 16 to 47 cycles before traffic and of 20 cycles in mid-traffic, ring resets of 1 to 12 ring
cycles, and pairs of one-cycle ring resets 1 to 8 ring cycles apart, each followed by an access in
the first cycle after it. It checks that every ``tready`` is low at the three edges after
``rst_n`` rises (``runs/function.rst``, "Resets applied alone", commit 717032c).

Register ring
=============

The ring is slotted, with one 48-bit flit a ``ring_clk`` cycle and no back-pressure. A flit passes
each unit in one ring cycle. A request with hop 0 is for this unit, which answers it in the same
slot, and a request with a higher hop passes with the hop decreased by 1. The hop field is 4 bits,
so a request can reach only the first 16 units after the point where it enters the ring. Plan the
ring so that every unit is among the first 16 after an entry point.

===========  ======================================================================
flit bits    field
===========  ======================================================================
``[47:44]``  opcode: 1 read, 2 write, 9 read ok, 10 write ok, 12 retry, 14 error
``[43:40]``  hop
``[39:32]``  register address, 0x00 to 0x06
``[31:0]``   data
===========  ======================================================================

The unit answers by the first rule that applies, and your ring controller must send a request
again after a retry.

============================================================  ========================
condition                                                     answer
============================================================  ========================
the link between the domains is down                          retry
address above 0x06, or a write to a read-only register        error
a write while the 4-deep write FIFO has room                  write ok
a write while the write FIFO is full                          retry
a read while a write is outstanding or the copies are stale   retry
any other read                                                read ok, with the value
============================================================  ========================

A read never returns a value older than a write answered before it. The seven registers are
listed in the *Luangwa-WGU interface*, section Registers.

The interface bounds how far a copy lags the core and how long reads retry after a reset. Both
bounds follow from the crossing at 1.0 GHz and 250 MHz, a ratio of 4, and hold at any phase
between the clocks. The core pushes the refresh loop (seven registers and a marker) whenever the
4-deep refresh FIFO has room, and the ring node takes an entry in every ring cycle in which it
sees one. A pointer reaches the other domain through three flip-flops, the two-flop synchroniser
and one register more. An entry that the ring node takes is therefore refilled and seen within
four ring cycles, or five when the edges of the two clocks coincide, so the ring node takes an
entry every ring cycle, or four in five ring cycles at coinciding edges.

===============================  ==================================================  ===========
bound                            made of                                             ring cycles
===============================  ==================================================  ===========
lag of a copy                    12 entries: a loop of 8 and the 4 in the FIFO       15
fresh copies after a core reset  11 to the first entry, 18 to the 16th, 1 to read    30
fresh copies after a ring reset  7 to the first entry, 18 to the 16th, 1 to read     26
===============================  ==================================================  ===========

A register is sampled once a loop, and its sample reaches the copy behind the three entries ahead
of it in the FIFO, so 12 entries can pass between the last sample of a value and the copy's
update. The copies are fresh at the second marker after the link is up, the 16th entry, which
comes 18 ring cycles after the first at four in five. Before the first entry, the handshake
completes through two synchronisers in each direction and the entry's pointer crosses. After a short core reset this takes longest, because the ring domain must first
see and acknowledge the request, and the core's reset pipeline holds the register block four core
cycles beyond ``rst_n``. Each write echoed in the meantime puts one entry ahead of the loop, which
adds one ring cycle, or two at coinciding edges. At other phases the three bounds are 12, 26 and
22 ring cycles.

A simulation of the crossing RTL with a reset request held high (register block, both FIFOs and
ring node, not committed) gave these figures at ring-clock phases in 50 ps steps, with core resets
of 1 to 48 and 100 to 140 cycles and ring resets of 1 to 40 ring cycles: at most 57.0 ns of lag,
and the last retry 116 ns and 100 ns after the two resets, with coinciding edges. After the
bench's ring resets the first ok read came after 16 to 21 retries (``runs/function.rst``, "Resets
applied alone", commit 717032c).

Scan
====

Full scan is inserted in layout, with 35 chains, none mixing clocks. Bit ``4p+c`` of ``scan_in``
and ``scan_out`` is chain ``c`` of partition ``p``. Each chain ends on a flop that its domain's
reset clears, so ``scan_out`` is known after reset in the functional mode, and no top chain ends
on a synchroniser's first stage (``flow/top/scan_stitch.py``).

========  ==============================  ============  =================================
chains    owner                           clock         length (flops)
========  ==============================  ============  =================================
``4p+c``  chain ``c`` of partition ``p``  ``clk``       2,619, 2,619, 2,619 and 2,616 (1)
32, 33    top, split at the median x      ``clk``       2,962 each (2)
34        ring node                       ``ring_clk``  488 (2)
========  ==============================  ============  =================================

The lengths come from (1) ``runs/partition_route.rst``, "Third pass", commit 8d99789, and (2)
``runs/top_place.rst``, "Scan and the current partition", commit 6e2e2bd. The top's chains have
not been measured on the current RTL.

In ``shift`` both clocks run at 100 MHz with ``scan_en`` high. The clock gates pass, and each
SRAM wrapper holds its macro's enable low. Change ``scan_en`` only with the clocks stopped,
because the functional mode does not time any path from it.

On the first floorplan all 35 chains of the routed unit (91,371 flops) shifted a preload and a
walking one in Verilator, and flat timing in ``shift`` met setup, with hold +6.3 ps at SS and
-25.3 ps at FF (``runs/top_route.rst``, "Second routed top", commit 9492ded).

Memories
========

Each partition holds 11 SRAMs and the unit 88, each reached only through its wrapper. The
*Luangwa-WGU bank map* gives every address and bit.

=============================  ===================  =====  ============
store                          macro                count  size (um)
=============================  ===================  =====  ============
activation tile, two halves    ``fakeram_256x64``   8      16.72 x 42.0
output gradient, two slots     ``fakeram7_64x256``  1      33.25 x 46.8
mask indices, 16 slots         ``fakeram7_256x32``  1      8.36 x 42.0
FP32 accumulators, two halves  ``fakeram7_128x64``  1      16.72 x 21.6
=============================  ===================  =====  ============

The previous memory release's ``fakeram_256x128`` is withdrawn. ``make kit`` leaves it out of the
views, so an instance of it fails to link.

Hand-off and rebuilding
=======================

``make handoff`` collects the views of both levels in ``build/handoff``, one folder a level, and
writes ``listing.txt``. ``make handoff-check`` links them as the chip will. The last hand-off was
built from the second routed top of the first floorplan (``runs/handoff.rst``, commit ed113df).

=======  ==========================================================================
view     content
=======  ==========================================================================
GDS      merged layout, SRAMs as black boxes
LEF      abstract with pins and obstructions
Liberty  slow, typical and fast, each written in its own session
netlist  without fill and taps
SPEF     one, from the kit's only extraction rule set, for every corner
SDC      ``func`` and ``shift``, delays referred to the register nearest the mean arrival
=======  ==========================================================================

Rebuild in the order of the table. ``THREADS`` sets the tool threads and defaults to 4, and ``make
signoff`` builds at ``SIGNOFF_THREADS`` (12), the count of the recorded databases, because a route
repeats exactly only at a fixed thread count. The top reads the partition's routed views unless you
point ``TOP_VIEWS`` at the early ones.

============================================  ================================================
target (``make``)                             result
============================================  ================================================
``kit``                                       kit views in ``build/kit``
``synth-partition place``                     partition synthesised and placed
``views-early``                               optional early views, for ``TOP_VIEWS``
``route eco mend finish views``               partition views in ``build/wgu_partition/views``
``synth-top``                                 top netlist
``top-floorplan top-pdn top-scan top-place``  top placed on the partition's views
``top-check``                                 floorplan check of the placed top
``top-cts top-route top-finish top-handoff``  top views in ``build/topflow/views``
``top-bumps``                                 bump feed points for the top's sign-off
``handoff handoff-check``                     hand-off folder and its read-back
``signoff-partition signoff-top``             sign-off of each level, into ``runs/signoff.csv``
``unit-checks``                               the project's own checks of the routed unit
``signoff``                                   views, top, both sign-offs and ``unit-checks``
============================================  ================================================

``TOP_ECO=1`` (the default) adds the threshold-voltage ECO at the top. A full build takes several
hours, and the partition's detailed route alone took 5,895 s at 10 threads
(``runs/partition_route.rst``, "Second floorplan", commit 2fcf40a).

Open items
==========

The top's rows of ``signoff/pending`` describe the last finished unit layout, the clean build of
``make signoff`` at commit 8ec61ed on the RTL of commit 28b41d3 (``runs/top_route.rst``, "Clean
build by make signoff"). On the RTL with the gradient credit repair (commit 109d089) only the
partition has been laid out. Its latest finished build (commit 88c7d20) meets the static drop
(0.77%) but misses setup by 23.7 ps at SS on ``scan_in[0]`` and leaves one router marker, the two
partition rows (``runs/partition_route.rst``, "Cell grid inside the macro halo"). The testbench
has no pending list.

================  ==============================================================================
item              state
================  ==============================================================================
top routing       106 router violations, 96 of them M6 shorts over partition rows 0 and 1
routing rules     127 signal shorts, 44 supply shorts and 11 spacing markers on M6, M7 and V6
LVS               1 short, supply and two channel nets over a partition's M6 straps
LVS wells         sign-off's item does not trace the partitions' taps, ``make check-wells`` passes
DRC               14 markers in 4 rules (M6 and M7 bends and spacing) on 625 of 3,124 windows
netlist and RTL   632 registers of 8,032 unproved or different, 616 of them in the ring domain;
                  the item passes before the scan stitch, ``make check-rtl-stitch`` stands in
clock insertion   589.6 ps (met) and 143.8 ps of skew against 100 ps, flat at SS
flat timing       setup met; hold -14.6 ps (``func``) and -13.3 ps (``shift``) at FF, stream inputs
floorplan tracks  spine crossings 64% and 56%, along-channel cuts 105% to 140% (limit 55%)
slack             setup met, hold -14.7 ps at FF on 122 stream inputs
electrical        179 pins over the slew limit at SS
partition slack   setup -23.7 ps at SS, ``scan_in[0]`` into chain 0 (commit 88c7d20)
partition routes  1 M2 spacing marker beside an activation SRAM pin (commit 88c7d20)
================  ==============================================================================

The four-state reset check passes on the RTL of both levels (``runs/xcheck.rst``, "Top RTL in
Icarus", commit 717032c), and in ``make unit-checks`` on the third routed top of the second
floorplan it passed on the RTL and the final netlists of both levels (commit 61dc603). With the
handshake that holds its request through a reset it passes on the RTL and the synthesised
netlists of both levels (``runs/xcheck.rst``, "Handshake held in reset", commit 28b41d3).

Outside that list:

* The top's M9 straps are its power pins (``flow/top/pdn.tcl``), and the bump table in its
  sign-off configuration was written for this outline at commit b0fd406. The clean build wrote
  the top's abstract (``make top-handoff``), but ``make handoff-check`` has not read it back.
* A release run counts the top's bench alone, which catches 25 of the partition's 30 mutants
  against a bar of 26 (``runs/function.rst``, "Partition port bench", commit 4cf0201).
