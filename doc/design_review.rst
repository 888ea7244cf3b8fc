=========================
Luangwa-WGU design review
=========================

The plan of the unit was reviewed before design work by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Rows R1 to R10 and m1 to m5 are the faults found in
the plan. Rows S1 to S6 come from a second review of the changes that followed (mask slots, tags,
ordering and the ring crossing). No requirement was eased. Each fix is part of the
*Luangwa-WGU specification* and the *Luangwa-WGU interface*.

Runs named ``test=...`` are runs of the top-level testbench. Every run compares each drain beat
and the error registers with the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One-tile jobs at full density back to back. The single accumulator port loses 8 of 64
       drain cycles to cache write-backs, and a merge that hands the port over packet by packet
       adds handover cycles. A tile then takes 576 to 592 cycles instead of 512. The 3:4 case
       misses the same way.
     - serious
     - A 16-entry drain FIFO in each partition filled on free port cycles, a beat-by-beat weighted
       merge with ``drain_tid``, a job's first tile may start on a half still draining, and a
       write-back waits only for an entry not yet drained.
     - ``test=workload``: back-to-back one-tile jobs at 4:4 and 3:4, ``tile_cycles`` at most 512
   * - R2
     - One cache bank of 8 FP32 values. With a 7-cycle scale pipeline, the last update of block
       ``b`` and the load of block ``b+1`` hit the same entry in one cycle, so block ``b+1``
       starts from block ``b``'s sum or the array stalls 16 times a tile.
     - serious
     - Two cache banks that swap at each kept block, write-back and load anywhere in the 32
       cycles, scale pipeline at most 7 cycles.
     - ``test=workload`` and ``test=mixed`` (multi-block, multi-tile jobs, bit exact), and the
       RTL assertions on cache reads, compiled into every run by ``make check-assertions``
       (sign-off's own bench build leaves assertions out)
   * - R3
     - The outer mask is read from the mask SRAM at tile start, so the next tile's first read
       starts 3 cycles late and a tile takes 515 cycles.
     - serious
     - The next tile's outer mask and first indices are read into shadow registers while the
       current tile computes and swap in at the boundary.
     - ``test=workload``: multi-tile jobs, ``tile_cycles`` of 512
   * - R4
     - A tile naming a slot arrives before its mask, and the mask write waits for the loaded
       tile, so both wait forever and the mask stream blocks every partition. Rewriting a slot
       between two tiles of one job gives the second tile a later job's mask.
     - serious
     - A valid bit for each slot and a busy bit in the top. A packet starts only on a slot that is
       not busy, a job's first tile waits for a valid slot and claims it, and the job's last tile
       releases it.
     - ``test=mask_order``: masks sent after their tiles, slots reused across jobs
   * - R5
     - A core reset alone after 100 beats of a tile. The source goes on with the packet, beat 101
       is taken as beat 0 of a new tile, and later tiles are out of step or short, with results
       added onto stale accumulators and no error. An early or late ``tlast`` does the same.
     - serious
     - Streams framed by ``tlast`` with a checked length, wrong-length packets discarded by the
       top with a sticky error bit, a core reset empties the slots and closes the job, tiles are
       discarded until a job's first tile.
     - ``test=framing``, ``test=reset_tile``, ``test=reset_grad``, ``test=reset_mask``, each with
       an access in the first cycle after the reset
   * - R6
     - Two ring writes in consecutive slots while a four-phase crossing is busy, so the second is
       lost or torn. After a core reset alone the ring answers reads from stale copies and accepts
       writes for logic in reset. After a ring reset alone its copies disagree with the core.
     - serious
     - A 4-deep asynchronous write FIFO with Gray pointers, register values owned by the core and
       refreshed into the ring's copies, retry while the link is down, the FIFO is full or the
       copies are stale.
     - ``test=ring``, and the clock-domain crossing check of sign-off
   * - R7
     - A mask that keeps no block in a partition. That partition has no beat to carry
       ``drain_tlast``, so an in-order merge waits for it forever and the unit hangs.
     - serious
     - A kept count outside 2 to 4 in any group of four blocks marks the slot bad and sets
       ``bad_mask``. A job on a bad slot computes nothing and sends no drain packet, and the
       work-conserving merge skips the partition.
     - ``test=bad_mask``: one bad mask while the other partitions run
   * - R8
     - The kit's models of ``fakeram_256x64`` and ``fakeram7_256x32`` OR a write into the old
       word and drive X while the enable is low, so the third tile through a half mismatches the
       model on RTL.
     - minor
     - The project's own overwrite models for all four shapes behind the wrappers. A read-data
       register loads only in the cycle after a read.
     - every run that rewrites a half or a slot (``test=workload``, ``test=mixed``)
   * - R9
     - Beside partition row 0 the spine would carry the 450-signal broadcast, six 67-bit drains
       and the scan and credit wires, about 910 signals against 641 vertical tracks. Power via
       stacks from M8 to the partitions' M6 pins also cut the M7 tracks over the partitions.
     - serious
     - The drain merge is chained row by row, so one drain bus runs in the spine. An M7 corridor
       at least 15 um wide over each partition column beside the spine, with no power vias. The
       row-0 cut then has 676 signals against 1,109 tracks.
     - the floorplan check's track count at each spine cut, and no overflow in the top's global
       route (flow checks, sign-off routing)
   * - R10
     - A trunk of about 512 um from a south ``clk`` pin to the row-3 partitions, plus the
       partition tree, the port's driving cell and the 5% late derate, gives about 603 ps against
       the 600 ps limit.
     - serious
     - ``clk`` pin on the west edge at the channel between rows 1 and 2 (398 um trunk), trunk on
       M7 with strong buffers about every 130 um, tree built with the M7 clock RC. Budget
       (240 + 280) x 1.05 = 546 ps.
     - the project's insertion and skew script on the routed unit, flat, at SS with derates
   * - m1
     - With ``scan_en`` held at 1 in the flow, no clock edge passes the clock gates in timing, so
       shift hold on gated registers is never repaired.
     - minor
     - The flow's constraints leave ``scan_en`` free, and sign-off's ``shift`` mode sets it.
     - sign-off, ``shift`` mode hold
   * - m2
     - A synchronous reset reaches a gated register only while its gate is open.
     - minor
     - Each gate's enable includes the reset.
     - the four-state reset simulation: no unknown control output after reset
   * - m3
     - MXINT8 elements carry an implicit :math:`2^{-6}`, so the product exponent is
       ``Ea + Eg - 254 - 12`` and needs about 10 signed bits. Whether the scaled sum is rounded
       before the add changes results near overflow.
     - minor
     - The specification fixes the exponent width (10 bits, -266 to 242), one rounding for each
       add, flush to +0, overflow to infinity and the NaN scale.
     - ``test=mixed``: directed cases at the exponent limits and NaN scales
   * - m4
     - At 2:4 density the credit round trip adds about 2 cycles to the input-bound 264 cycles a
       tile.
     - minor
     - The activation and gradient credits return 8 ops before a tile's last op, not at the end
       of the compute, and the next tile's first writes into the half and the slot still follow
       the tile's last reads there.
     - ``test=workload``: its 2:4 jobs report their cycles a tile
   * - m5
     - The south channel is horizontal, so the 519 stream signals fit only if their pins are
       split evenly on both sides of the spine.
     - minor
     - Stream pins split on both sides within about 60 um of the spine, about 260 signals a side
       on 364 tracks.
     - the floorplan check's track count in the south channel
   * - S1
     - Job 2 names slot ``s`` while job 1 still runs on it. With the valid bit alone, job 2's
       first tile, prepared during job 1's last tile, finds ``s`` valid and computes with job 1's
       mask.
     - serious
     - An in-use bit for each slot. A first tile waits for a slot that is valid and not in use,
       so a later job naming the running job's slot waits for its release and the new mask.
     - ``test=mask_order``: consecutive jobs on one slot
   * - S2
     - A gradient packet of the wrong length is discarded. The partition then pairs tile ``n``
       with the gradient of tile ``n+1``, and every later tile with the next tile's gradient, with
       no further error.
     - serious
     - Activation tiles and gradient packets carry a 4-bit tile tag. The tag check drops the older
       side and sets ``tag_mismatch``.
     - ``test=framing``, ``test=reset_grad``
   * - S3
     - The source sends partition 0's gradient packets for tiles ``n`` to ``n+4`` before
       partition 7's packet for tile ``n``. Partition 0's packet for ``n+4`` needs a slot that
       frees only after tile ``n+2``, tile ``n+2`` needs a free half in partition 7, and
       partition 7 waits for its tile-``n`` gradient behind the blocked packet.
     - serious
     - Source ordering rule: all eight gradient packets of a tile before any of the next tile,
       all eight mask packets of a job before any of the next job, each partition's masks in job
       order.
     - ``test=backpressure``: random stalls on every stream with legal orders, no hang
   * - S4
     - A discarded last tile never closes its job, so the slot stays in use and the next mask
       packet for it waits in the top forever, blocking the mask stream of every partition. A
       short mask packet never makes its slot valid, so the job's first tile waits forever.
     - serious
     - A discarded tile still applies its first and last fields. A discarded mask packet makes
       its slot valid and bad, so its job computes nothing and releases it.
     - ``test=framing``, ``test=reset_mask``
   * - S5
     - A core reset alone while the write FIFO holds entries, or a ring reset alone that clears
       the ring's pointers. The core then takes entries from before the reset and applies old
       writes.
     - serious
     - A four-phase link handshake holds both FIFOs' pointers at zero until each domain has seen
       the other's reset. A domain in reset keeps its request high, so the link stays down for the
       whole reset, however long. Gray pointers pass one flip-flop more than the handshake flags.
     - ``test=ring``: each reset alone in mid traffic, and a write offered in every ring cycle
       through long resets of each domain, each write answered ok read back
   * - S6
     - A ring read in the slot after a write ok, or just after a core reset, returns the old
       value of the ring's copy as read ok.
     - serious
     - A read is answered retry while a write is outstanding or the copies are stale (until the
       second marker after the link is up).
     - ``test=ring``: read in the slot after a write and in the first cycle after each reset

Review of the second floorplan
------------------------------

The routed top of the first floorplan overflowed beside the spine and in the south channel
(``runs/top_route.rst``), so the floorplan was revised: pins on each partition's long edge,
facing pin channels, stage sets per column and forks spread over the channels. Rows F1 to F5
were found in the revised plan before the design work. Rows G1 to G8 come from a review of the
revised *Floorplan*, *Clocking* and *Power* sections of the specification by a reviewer who had
no part in the change and read only those sections and the requirements. No requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The plan's first split of the clock budget (250 ps trunk, 300 ps partition) ignored the
       measured rates. At 0.59 ps/um a 505 um trunk takes about 299 ps, and a partition root on
       the long edge still has 273 um to its farthest sink, about 304 ps to flip-flops and 332 ps
       to SRAMs. The worst SRAM would arrive at about 631 ps.
     - serious
     - Budgets from measured rates: 270 ps trunk on a legal wide wire, 300 ps in the partition
       with the SRAMs no later than the flip-flops, 30 ps for routed wires. SLVT clock buffers in
       the partition, SRAMs hung two levels above their nearest leaf.
     - Placed partition tree (``runs/partition_place.rst``), placed top trunk, then the insertion
       and skew script on the routed unit
   * - F2
     - A double-width clock wire is not legal on M6 or M7, whose width tables allow 0.032, 0.16,
       0.288 um and wider steps only, so every trunk segment would break a rule and the trunk's
       RC was never that of a legal wire.
     - serious
     - The trunk is drawn at 0.16 um on M6 and M7 with 0.072 um spacing, by a non-default rule
       that the global router keeps. Its five tracks come off the channel budgets.
     - Router and DRC reports without width violations on clock nets
   * - F3
     - M7 straps along a channel cannot be drawn, since M7 is vertical and on-grid only, and
       straps pushed away from the bundles leave the channels' rails unfed where the stage sets
       sit. The spine would repeat the 54.9% drop of the first floorplan.
     - serious
     - M7 straps at one pitch over the partitions, the spine and every channel, feeding each
       channel's rails through its M6 and M5 straps every 10.8 um. No corridor is cleared.
     - Sign-off's ir item at the top (2.0%), with the worst spine and channel cells in the record
   * - F4
     - Counting M2 under the channels' own cells, the fork budget put the activation fork in the
       south channel and the gradient, mask and drain crossings in channel A at 96 to 101% of the
       268 long-net tracks left after the router's derate.
     - serious
     - No cells within 15 um of the spine in any channel, where the channel rows are cut. The forks are
       spread: activation control and bits 0 to 127 in the south channel, bits 128 to 255 in
       channel A, the gradient in channel C, the mask and the drain join in channel B (the mask
       moved from channel C, where it would have put the crossing at its limit).
     - The floorplan check's crossing counts on the placed top, and the global route's overflow
   * - F5
     - With the west column mirrored, no partition width puts both columns' M5 pins on the top's
       tracks: one column sits 0.008 um off.
     - minor
     - A 9.96 um spine and a 0.024 um west margin put both columns on the tracks. The top's
       partition placement stops on an off-track pin.
     - The floorplan check's track test in both columns, and the detailed router's pin access
   * - G1
     - A partition output launched at the end of a 300 ps tree, with 650 ps of output delay and
       30 ps of uncertainty, would miss by 42 to 53 ps if the delays counted from the clock pin.
     - minor
     - None needed: every port delay counts from the mean clock arrival at the registers
       (*Timing budgets*), so the launch latency is not charged twice.
     - The partition's port budgets at sign-off
   * - G2
     - A channel flip-flop and the partition input register under the same pin are 10 um apart
       on one tap. At FF their hold margin, before skew, is -3 to +9 ps over about 4,250
       endpoints.
     - serious
     - The partition's ports carry a minimum input and output delay of 0 from the mean arrival,
       so each partition pads its own side, and the top repairs hold on its side at both
       corners. The top's registers are balanced to the partitions' mean register arrival.
     - Flat hold at FF with 5% OCV (``make unit-checks``), sign-off hold at the top
   * - G3
     - The trunk is 508 um, not 500, and at the first pass's 0.59 ps/um takes 301 ps, 31 ps over
       its share. With the first partition tree (331 and 362 ps) the worst SRAM would arrive at
       693 ps.
     - serious
     - The partition's share is shown on the placed tree first (SLVT buffers: 279.5 ps to
       flip-flops, 263.5 ps to SRAMs). The trunk uses the 0.16 um wire and five SLVT stages, and
       is measured on the placed top before routing.
     - Placed partition and top tree reports, then the routed insertion and skew script
   * - G4
     - The top's M5 straps cross the pin channels. Unless they stand at the same distance from
       the spine end in both columns, a pin plan clear of one column's straps hits the other's,
       and a pin under a strap cannot be reached.
     - serious
     - The top centres an M5 strap pair on its spine (offset 3.612 um at a 10.8 um pitch). The
       partition keeps every pin 0.24 um from the pair centres, 5.82 um past every 10.8 um from
       its spine end.
     - The floorplan check's strap keep-out item at the partition, and the detailed router's
       pin access at the top
   * - G5
     - The rail via stacks under each channel M5 strap cut about 38 of the 208 M4 tracks every
       10.8 um, and the trunk's wide wire also crosses the spine line in channels A and B. The
       crossings then sit at 38 to 50% instead of 33 to 44%.
     - minor
     - None needed: still within 55%. The floorplan check counts these tracks.
     - The floorplan check's crossing items
   * - G6
     - Bits 128 to 255 run at least 225 um along channel A, and the drain about 276 um along
       channel B, so a cut away from the spine can carry as much as the spine line.
     - minor
     - The routers and the drain port register stand under their sinks, and the floorplan check
       counts cuts every 10.8 um along each channel as well.
     - The floorplan check's along-channel items and the congestion map
   * - G7
     - The kit's M5 offset is 0.0, so the track argument holds only for the flow's track
       definition (0.012 um offset at both levels), and ``clk`` at x = 107.38 um would be off the
       track.
     - minor
     - Both levels take their tracks from the same make_tracks script, and ``clk`` sits on the
       track at 107.388 um.
     - The floorplan check reads both databases' track grids
   * - G8
     - The stream ``tready`` outputs and ``drain_tready`` carry no delay in the plan, and an
       unconstrained port fails the flow.
     - minor
     - None needed: the top's constraints give each handshake its stream's figure (550, 450 and
       500 ps).
     - CI's flow through placement, sign-off's port budgets
