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
     - Credits return after the last read of a half's words and scale file, not at the end of
       the compute.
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
       the other's reset. Gray pointers pass one flip-flop more than the handshake flags.
     - ``test=ring``: each reset alone in mid traffic
   * - S6
     - A ring read in the slot after a write ok, or just after a core reset, returns the old
       value of the ring's copy as read ok.
     - serious
     - A read is answered retry while a write is outstanding or the copies are stale (until the
       second marker after the link is up).
     - ``test=ring``: read in the slot after a write and in the first cycle after each reset
