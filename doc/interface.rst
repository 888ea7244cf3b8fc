=====================
Luangwa-WGU interface
=====================

The unit takes activation tiles on a broadcast stream and output-gradient and mask packets
addressed to one of its eight partitions, and it returns the FP32 gradient of every kept weight on
a drain stream. A slotted register ring reaches its seven registers. This document specifies what
you see at the ports of ``wgu_top`` and ``wgu_partition``, fully enough to verify the unit from
them. The computation itself is specified in the *Luangwa-WGU specification*.

Ports of ``wgu_top``
====================

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, synchronous, active low
   * - ``act_tvalid``
     - in
     - 1
     - ``clk``
     - activation stream
   * - ``act_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``act_tdata``
     - in
     - 256
     - ``clk``
     - one beat
   * - ``act_tuser``
     - in
     - 10
     - ``clk``
     - tile fields, taken from a tile's first beat
   * - ``act_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a tile
   * - ``grad_tvalid``
     - in
     - 1
     - ``clk``
     - output-gradient stream
   * - ``grad_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``grad_tdata``
     - in
     - 128
     - ``clk``
     - one beat
   * - ``grad_tdest``
     - in
     - 3
     - ``clk``
     - partition
   * - ``grad_tuser``
     - in
     - 4
     - ``clk``
     - tile tag
   * - ``grad_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``mask_tvalid``
     - in
     - 1
     - ``clk``
     - mask stream
   * - ``mask_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``mask_tdata``
     - in
     - 32
     - ``clk``
     - one beat
   * - ``mask_tdest``
     - in
     - 3
     - ``clk``
     - partition
   * - ``mask_tuser``
     - in
     - 4
     - ``clk``
     - slot
   * - ``mask_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``drain_tvalid``
     - out
     - 1
     - ``clk``
     - gradient drain
   * - ``drain_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``drain_tdata``
     - out
     - 64
     - ``clk``
     - ``{FP32 of kept weight 1, FP32 of kept weight 0}``
   * - ``drain_tid``
     - out
     - 3
     - ``clk``
     - partition
   * - ``drain_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a partition's packet
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a flit is present
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a flit is present
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - flit
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 35
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 35
     -
     - chain outputs

Bit ``4p+c`` of ``scan_in`` and ``scan_out`` is chain ``c`` of partition ``p`` (``p`` 0 to 7,
``c`` 0 to 3). Bits 32 and 33 are the top's ``clk`` chains and bit 34 its ``ring_clk`` chain.
Chains are stitched in layout, so in the RTL the top's own ``scan_out`` bits are tied low.

Every stream input goes through a skid buffer at the port with a registered ``tready``. Each skid
buffer holds two beats, so a stream can take up to two beats of a packet that may not start yet
(see `Flow control`_). Every top output is driven straight from a flip-flop, and no combinational
path runs from an input port to an output port.

Streams
=======

The four streams follow the AMBA AXI4-Stream protocol, with ``tdest``, ``tid`` and ``tuser`` used
as it defines them. A beat is taken at a rising edge of ``clk`` at which ``rst_n``, ``tvalid`` and
``tready`` are all high. Every stream is framed by ``tlast``. The unit takes a packet's ``tuser``
and ``tdest`` from its first beat and ignores them on the later beats.

Activation tile
---------------

A tile is 8 scale beats and 256 data beats, 264 beats, with ``act_tlast`` on beat 263 (beats are
counted from 0). The tile is broadcast to every partition.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - beat
     - content
   * - 0 to 7, scale beat ``s``
     - Byte ``4*cl + j`` (bits ``[8*(4*cl+j) +: 8]``) is the E8M0 scale of channel ``8s + cl``
       for scale block ``j`` (tokens ``32j`` to ``32j+31``), ``cl`` 0 to 7, ``j`` 0 to 3.
   * - 8 to 263, data beat ``n = beat - 8``
     - Block ``b = n[7:4]`` and token group ``g = n[3:0]``. Byte ``8*c + t`` (bits
       ``[8*(8*c+t) +: 8]``) is the INT8 activation of channel ``4b + c`` and token ``8g + t``,
       ``c`` 0 to 3, ``t`` 0 to 7.

.. list-table:: ``act_tuser``, taken from a tile's first beat
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - slot
     - mask slot of the tile's job
   * - ``[4]``
     - first
     - first tile of a job
   * - ``[5]``
     - last
     - last tile of a job, which also releases the slot
   * - ``[9:6]``
     - tag
     - tile tag

A one-tile job has both first and last set.

Gradient packet
---------------

A gradient packet carries one partition's gradient for one tile. It is 1 scale beat and 32 data
beats, 33 beats, with ``grad_tlast`` on beat 32. ``grad_tdest`` names the partition and
``grad_tuser`` carries the tag of the tile.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - beat
     - content
   * - 0, scale beat
     - Byte ``4*r + j`` (bits ``[8*(4*r+j) +: 8]``) is the E8M0 scale of row ``r`` (output
       channel ``r`` of the partition) for scale block ``j``.
   * - 1 to 32, data beat ``q``
     - With ``d = q - 1``, token group ``g = d[4:1]`` and half ``h = d[0]``. Byte ``4*t' + r``
       (bits ``[8*(4*t'+r) +: 8]``) is the INT8 gradient of token ``8g + 4h + t'`` and row ``r``,
       ``t'`` 0 to 3.

The two beats of group ``g`` (``h`` = 0 low, ``h`` = 1 high) form the 256-bit word of the group,
in which byte ``4*t + r`` holds token ``8g + t`` and row ``r``.

Tags
----

As the source, you number the tiles: each tile's tag is the previous tile's tag plus 1, modulo
16, counting every tile sent on the activation stream. Every gradient packet of a tile carries the
tile's tag. The tag pairs each partition's gradient with its tile, so that a discarded packet on
either stream does not pair every later tile with the wrong gradient. A discarded packet keeps the
tag of its first beat and is paired like any other (see `Jobs and slots`_).

Mask packet
-----------

A mask packet fills one slot of one partition. It is 9 beats, with ``mask_tlast`` on beat 8.
``mask_tdest`` names the partition and ``mask_tuser`` the slot (0 to 15).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - beat
     - content
   * - 0
     - Bits ``[15:0]`` are the outer mask. Bit ``b`` set keeps block ``b`` (channels ``4b`` to
       ``4b+3``). Bits ``[31:16]`` are ignored.
   * - ``1 + w``, ``w`` 0 to 7
     - Block ``2w`` in bits ``[15:0]`` and block ``2w+1`` in bits ``[31:16]``. Within a block's
       16 bits, bits ``[4*r + 2*k +: 2]`` are the channel index (0 to 3 in the block) of kept
       weight ``k`` of row ``r``.

The partition checks the outer mask: in each group of four blocks (``4q`` to ``4q+3``) it must
keep 2, 3 or 4 blocks. Otherwise the slot is bad and ``bad_mask`` is raised. The inner indices are
taken as given. Two equal indices are not checked, and both kept weights are computed.

Drain packet
------------

For every good job each partition sends one packet. It has one beat for each kept block ``b``
in ascending order and, within a block, each row ``r`` from 0 to 3. The beat carries
``drain_tdata = {acc[r][b][1], acc[r][b][0]}``, the binary32 codes of the accumulators of kept
weights 1 and 0 of row ``r`` in block ``b``, ``drain_tid`` is the partition,
and ``drain_tlast`` marks the packet's last beat. A packet therefore has 4 beats for each kept
block, 32 to 64 in all. A bad job sends no packet.

Packets of different partitions interleave beat by beat. The beats of one partition keep their
order, and the order between partitions is not specified beyond the fairness of `Drain merge`_.

Framing and discard
===================

The top counts the beats of every packet up to its ``tlast``. The lengths are 264 on the
activation stream, 33 on the gradient stream and 9 on the mask stream. Beats past the length are
not forwarded to the partitions. At the ``tlast`` beat the top forwards an end marker with
``discard = (count != length)``, and with ``drop`` high for a packet that is dropped after a core
reset (see `Resets`_):

* A packet of the right length is forwarded in full, and its last beat carries the end marker with
  discard low.
* A short packet is forwarded in full, and its last beat carries the end marker with discard high.
* A long packet is forwarded up to its length, and the end marker follows alone (valid low, end
  high, discard high).

A discarded packet sets its sticky length error (``act_length``, ``grad_length`` or
``mask_length``). The top decides the discard and sends it with the end marker, so all partitions
agree on a discarded activation tile. A discarded packet is taken at full rate up to its
``tlast``, and then its resources are freed as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - packet
     - outcome in the partition
   * - activation tile
     - It enters the tile queue as a discarded tile and is paired in the tag check like any tile.
       It computes nothing and frees its half, but its first and last fields are applied (see
       `Jobs and slots`_).
   * - gradient packet
     - It enters the gradient queue as a marker with its tag and keeps its slot until the tag check
       settles it. The slot is freed when the marker's tile reaches step 4 of `Jobs and slots`_,
       or when the tag check drops the marker as older.
   * - mask packet
     - The slot becomes valid and bad, so a job on it computes nothing and releases it.
   * - dropped packet, any stream
     - It claims, fills, holds and releases nothing and raises no partition error. A dropped tile
       runs no tag check and no job step and frees its half, and a dropped gradient packet frees
       its slot at its end marker.

Flow control
============

Head of line blocks each stream: a packet that may not start holds up every packet behind it on
the same stream.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - stream
     - rule
   * - activation
     - The top holds an activation credit counter for each partition (two halves each, reset value
       2). A tile starts (its first beat leaves the skid buffer) only when every partition holds a
       credit and ``CONTROL.stream_enable`` is 1, and the start takes one credit from each. Inside
       a tile there is no back-pressure toward the partitions. A partition returns a credit
       (``act_credit``) at the op 8 ops before a tile's last op. For a tile that computes nothing it
       returns the credit when the tile reaches step 4 of `Jobs and slots`_, and for a dropped tile
       once every tile ahead of it has issued its last op.
   * - gradient
     - The top holds a gradient credit counter for each partition (two slots each, reset value 2).
       A packet starts only when the credit of its ``grad_tdest`` is above 0 and
       ``CONTROL.stream_enable`` is 1, and the start takes one credit. A partition returns a credit
       (``grad_credit``) at the op 8 ops before the paired tile's last op, with the activation
       credit. It returns it when the tag check drops the packet, at step 4 of `Jobs and slots`_ for a packet paired with a tile that
       computes nothing (a discarded packet's marker included), and at the end marker of a dropped
       packet.
   * - mask
     - The top holds a busy bit for each partition and slot (reset value 0). A packet starts only
       when the busy bit of its ``mask_tdest`` and ``mask_tuser`` is 0 and
       ``CONTROL.stream_enable`` is 1. The start sets the bit, and the partition's
       ``slot_release`` pulse clears it (the top itself clears it for a dropped packet).
   * - drain
     - Each partition starts with 4 drain credits for its 4-entry buffer in the top. It spends one
       for each beat it sends, and the top returns one ``drain_credit`` pulse for each beat it
       takes from that buffer. While ``CONTROL.drain_enable`` is 0 no new beat is offered on the
       drain port, and a beat already offered stays offered until it is taken.

Source ordering
---------------

When you drive the streams, keep the following order, because the eight partitions take their
packets from common streams and another order can deadlock them:

* all eight gradient packets of tile ``n`` before any gradient packet of tile ``n+1``,
* all eight mask packets of a job before any mask packet of the next job,
* each partition's mask packets in the order in which its jobs use them.

The gradient packets of a tile may come before, during or after the activation tile, and a job's
mask packets may come before or after its first tile.

You must send every packet of a job. The unit recovers from a discarded packet, but not from one
that never arrives. A first tile that never arrives, for example, leaves the job's masks in their
slots, so every later job on that slot computes with the mask of the job before it, with no error.

Jobs and slots
==============

Each partition keeps three bits for every slot (valid, in use, bad) and one job state (open, bad,
slot, accumulator half). A mask packet's end sets its slot valid, and bad if the packet was
discarded or its check failed. The end of a dropped packet sets neither. The tile sequencer takes
tiles from its tile queue in arrival order and applies the following steps to every tile ``T``
except a dropped one, which only frees its half (see `Framing and discard`_).

1. **Tag check**, for discarded tiles too. ``T`` waits for the head ``G`` of the gradient queue,
   which may be the marker of a discarded packet. If ``G.tag == T.tag`` they are paired, and if
   ``G`` is a discarded packet's marker ``T`` is treated as discarded. Otherwise let
   ``d = (G.tag - T.tag) mod 16``. For ``d`` from 1 to 8 the tile is the older and has lost its
   gradient, so ``T`` is treated as discarded and ``G`` stays at the head. For ``d`` from 9 to 15
   the gradient is the older, so ``G`` is dropped (its slot freed) and the check repeats with the
   next ``G``. Each dropped ``G`` raises ``tag_mismatch``, and so does a tile that the top did not
   discard and that is treated as discarded because its gradient is missing.
2. **First tile** (first set, discarded or not). If a job is open it is closed without a drain
   packet, its slot is released as in step 5, and ``framing`` is raised. ``T`` then waits until
   slot ``T.slot`` is valid and not in use, and claims it (in use set). The job opens on that
   slot, and it is bad if the slot is bad or ``T`` is discarded.
3. **Other tile.** If no job is open, ``T`` is an orphan. It is treated as discarded, and it raises
   ``framing`` unless the top or the tag check has already discarded it. If a job is open and
   ``T.slot`` differs from the job's slot, the job becomes bad and ``framing`` is raised. If ``T``
   is discarded the job becomes bad.
4. **Compute.** A discarded tile, or any tile of a bad job, computes nothing. Its half is freed and
   its paired gradient slot, if it has one, is freed too (a discarded packet's marker included). A
   tile of a good job computes every kept block of the job's outer mask.
5. **Last tile** (last set, discarded or not). After the tile's compute the job closes. The job's
   slot has valid, in use and bad cleared, and ``slot_release`` pulses with the slot number. A good
   job's accumulator half is then drained. The last field of an orphan has no effect.

A good job switches to the other accumulator half at its first tile and accumulates from +0 there.

Drain merge
===========

The top merges the eight drains through a chain of four stages. Partition ``p`` stands in row
``p/2`` and column ``p%2``, with row 0 next to the south edge and column 0 on the west. Each stage
merges the two partitions of one column that face each other across a pin channel (channel A
between rows 0 and 1, channel B between rows 2 and 3), and the lower row's partition is its first
input. Stages are numbered by their place in the chain, and stage 0 feeds the drain port register
(a skid buffer with a registered ``tvalid``).

.. list-table::
   :header-rows: 1
   :widths: 10 30 24 16 20

   * - stage
     - place
     - first, second partition
     - upstream
     - upstream weight
   * - 3
     - column 0, channel A
     - 0, 2
     - none
     -
   * - 2
     - column 0, channel B
     - 4, 6
     - stage 3
     - 2
   * - 1
     - column 1, channel B
     - 5, 7
     - stage 2
     - 4
   * - 0
     - column 1, channel A
     - 1, 3
     - stage 1
     - 6

Each stage is a weighted round robin. Its upstream input has the weight in the table and each
partition input weight 1, so every partition gets one eighth of the port while all eight wait. A
stage is work conserving: an empty input is skipped in the same cycle.

Within a round a stage serves its upstream input first, then its first and then its second
partition. While all eight partitions have beats waiting, every eight consecutive beats on the
port carry one beat of each partition. The beats that the stages ordered while the port was
stalled come out first, so after a stall of ``drain_tready`` the rule holds from the 33rd beat on.

Register ring
=============

The ring is slotted: one flit a ``ring_clk`` cycle, no back-pressure. ``ring_out_valid`` and
``ring_out_data`` are registered from ``ring_in_valid`` and ``ring_in_data`` of the cycle before,
so a flit passes the unit in one cycle. While ``ring_out_valid`` is 0, ``ring_out_data`` carries no
meaning.

.. list-table:: Flit
   :header-rows: 1

   * - bits
     - field
   * - ``[47:44]``
     - opcode
   * - ``[43:40]``
     - hop
   * - ``[39:32]``
     - register address
   * - ``[31:0]``
     - data

.. list-table:: Opcodes
   :header-rows: 1

   * - code
     - name
     - kind
   * - 1
     - read
     - request
   * - 2
     - write
     - request
   * - 9
     - read ok
     - response
   * - 10
     - write ok
     - response
   * - 12
     - retry
     - response
   * - 14
     - error
     - response

A request with hop 0 is for this unit, and the unit answers it in the same slot: the response
replaces the request, with hop 0 and the request's address. A request with hop above 0 passes with
the hop decreased by 1. Any other flit passes unchanged, and a cycle with ``ring_in_valid`` low
passes as ``ring_out_valid`` low. While ``ring_rst_n`` is low, ``ring_out_valid`` is 0 and every
flit is dropped.

The unit answers a request by the first rule that applies:

.. list-table::
   :header-rows: 1
   :widths: 58 16 26

   * - condition
     - response
     - data field
   * - the link between the domains is down (see `Resets`_)
     - retry
     - request's data
   * - the address is above 0x06, or a write names a read-only register
     - error
     - request's data
   * - a write, and the write FIFO has room
     - write ok
     - request's data
   * - a write, and the write FIFO is full
     - retry
     - request's data
   * - a read, while a write is outstanding or the copies are stale
     - retry
     - request's data
   * - a read otherwise
     - read ok
     - register value

The core owns the register values, and the ring node answers reads from its own copies. A write
that is answered write ok is pushed as ``{address, data}`` into the write FIFO (4 deep, ring to
core) and counts as outstanding. The core takes one entry at a time, only when the refresh FIFO
(4 deep, core to ring) has room, applies it and pushes an echo with the register's new value. The
core also pushes every register's value in a loop over addresses 0x00 to 0x06, with a marker after
each complete loop, and an echo goes ahead of the loop. The ring node updates its copy from every
refresh entry, and each echo ends one outstanding write. A read therefore never returns a value
older than a write that was answered before it.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 8 16 9 14 53

   * - addr
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ID
     - RO
     - 0x57470100
     - identification
   * - 0x01
     - CONTROL
     - RW
     - 0x00000003
     - ``[0]`` stream_enable: no packet starts on an input stream while 0.
       ``[1]`` drain_enable: no new drain beat is offered while 0. Other bits read 0.
   * - 0x02
     - ERROR
     - RW1C
     - 0x00000000
     - sticky error bits, see `Errors`_. Other bits read 0.
   * - 0x03
     - PART_ERROR
     - RW1C
     - 0x00000000
     - ``[p]`` sticky, partition ``p`` raised an error event. Other bits read 0.
   * - 0x04
     - TILE_COUNT
     - RO
     - 0x00000000
     - activation end markers forwarded (good or discarded tiles), wraps at :math:`2^{32}`
   * - 0x05
     - PACKET_COUNT
     - RO
     - 0x00000000
     - drain beats taken with ``drain_tlast`` high, wraps at :math:`2^{32}`
   * - 0x06
     - SCRATCH
     - RW
     - 0x00000000
     - no function

Writing 1 to a bit of ERROR or PART_ERROR clears it, and writing 0 leaves it. A change of
``stream_enable`` acts at the next packet start, so a packet in progress completes.

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - bit
     - name
     - set when
   * - 0
     - act_length
     - the top discards an activation tile (length other than 264)
   * - 1
     - grad_length
     - the top discards a gradient packet (length other than 33)
   * - 2
     - mask_length
     - the top discards a mask packet (length other than 9)
   * - 3
     - bad_mask
     - a partition's kept-count check of a mask packet that was not discarded fails
   * - 4
     - tag_mismatch
     - a partition drops a gradient packet in its tag check, or treats a tile that the top did not
       discard as discarded because its gradient is missing
   * - 5
     - framing
     - a first tile closes an open job, an orphan tile that was not already discarded arrives,
       or a tile names a slot other than its job's

Bits 3 to 5 come from the partitions' ``error_event`` pulses, which also set the partition's bit
in PART_ERROR.

Resets
======

Each domain's reset reaches the other through a four-phase handshake, so that no reset pulse can
be missed and neither domain can use a FIFO entry from before the other's reset.

* Each domain has a request flag, set by its own reset, and an acknowledge flag. It sees the other
  domain's flags through two-flop synchronisers.
* A domain acknowledges when it sees the other's request, and drops its acknowledge when the
  request has dropped. A domain drops its own request when it sees the other's acknowledge, but
  not while it is in reset: a domain in reset keeps its request high, so the link stays down in
  both domains for as long as the reset lasts.
* The link is up in a domain when its own request and acknowledge are low and it sees neither
  flag of the other domain high. While the link is down in a domain, it holds the FIFO pointers
  on its side at zero, the ring node answers retry to every request (ID included) and the core
  neither takes write entries nor pushes refresh entries.
* Each domain takes the other's Gray pointers through one flip-flop more than the handshake flags,
  so that it sees the other's request before a pointer that the other's reset has moved.
* When the link goes down in the ring domain, the outstanding count is cleared and the copies
  become stale. They are fresh again after the second marker received once the link is back up.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - outcome
   * - ``rst_n`` alone
     - Every ``tready`` and ``drain_tvalid`` is low from the first edge at which ``rst_n`` is
       sampled low, and every ``tready`` stays low after ``rst_n`` rises until the partitions have
       left reset, so it is low at the first five edges at which ``rst_n`` is sampled high. Every
       mask slot is emptied, every busy bit is cleared, every open job is closed without a drain
       packet, every credit returns to its reset value and the tile and gradient queues are
       emptied. A drain packet in flight is abandoned without its ``drain_tlast``. Every
       register returns to its reset value. The link goes down, so the ring answers retry until
       the handshake completes after the reset and reads retry until the copies are fresh, at
       most 30 ring cycles after the first edge at which ``rst_n`` is sampled high. The ring domain
       learns of the reset only through the handshake's synchronisers, so an access answered
       within three ring cycles of the first core edge at which ``rst_n`` is low can still be
       answered from the state before the reset. SRAM contents are kept but never used again
       without being rewritten.
   * - ``ring_rst_n`` alone
     - ``ring_out_valid`` is 0 and flits are dropped while ``ring_rst_n`` is low. The link goes
       down. The core keeps its register values and its stream and drain traffic. After the reset
       the ring answers retry until the link is up and reads retry until the copies are fresh, at
       most 26 ring cycles after the first edge at which ``ring_rst_n`` is sampled high.
   * - both
     - both outcomes

The two times to fresh copies hold at the clock frequencies of `Ports of wgu_top`_ (a ratio of 4)
and at any phase between the clocks. Each write answered write ok after the reset adds at most two
ring cycles to them. They are derived in the *Luangwa-WGU integration notes*, section Register
ring.

After a core reset no job is open, so every tile is an orphan (step 3 of `Jobs and slots`_) until
a job's first tile arrives. A packet cut by the reset arrives afterwards as a packet that ends
short. On each stream the first packet after a core reset that ends short (its ``tlast`` beat
comes before the packet's length) is taken for such a remainder and dropped. It sets only its
length error, and its end marker carries ``drop``, so the partitions treat it as in
`Framing and discard`_. A first packet of the right length is a normal packet, and a
long one is a normal discarded packet. A remainder's fields come from its own first beat and serve
only to start it like any packet: it takes the credits or the busy bit that its first beat names
and gives them back at its end marker.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - meeting
     - outcome
   * - mask packet against the use of its slot
     - The packet waits in the top while the slot is busy, which lasts from the previous packet's
       start until the partition releases the slot. A slot is never written while valid.
   * - a job's first tile against its slot
     - The tile waits until the slot is valid and not in use. A later job that names the running
       job's slot therefore waits for that job to release it and for the new mask packet.
   * - activation fill against compute
     - Never on one word of a half. A half is filled only after its credit has returned, 8 ops
       before the last op of the tile in it. By then the tile has read the half's scales, and its
       last SRAM read of the half comes before the next tile's first write there.
   * - gradient fill against compute
     - Never on one word of a slot. A slot is filled only after its credit has returned, 8 ops
       before the last op of the paired tile. By then the tile has loaded the slot's last scales,
       and it has read each token group's word before the next packet writes it. On the gradient
       SRAM port a read goes first, and the buffered write of the paired word takes the next free
       cycle.
   * - mask fill against the metadata decoder
     - Never on one slot, because the decoder reads only a claimed slot. On the mask SRAM port the
       fill write goes first, and a decoder read waits at most 8 cycles, because beat 0 of every
       mask packet goes to flip-flops.
   * - accumulator write-back, load and drain read
     - The port serves write-back, then load, then drain read. A write-back into the half being
       drained waits only for an entry that the drain has not yet read. A job's first tile may
       start on a half that is still draining, because it loads zeros and reads nothing there.
   * - drains of different partitions
     - Interleaved by the merge weights. Each partition's beats keep their order, and the order
       between partitions is free.
   * - ring write against a core reset
     - The link is down from three ring cycles after the first core edge at which ``rst_n`` is low
       until the handshake completes after the reset, however long the reset, so every write in
       that time is answered retry. A write answered before the reset is applied or lost, and the
       order is free, because after the reset every register holds its reset value in either case.
   * - ring read against a core reset
     - A read answered within three ring cycles of the first core edge at which ``rst_n`` is low
       may return the value from before the reset with an ok status, because the two clocks have
       no common edge to order the two events. Every later read is answered retry until the copies
       are fresh, and then returns the reset value.
   * - ring write against a ring reset
     - Flits are dropped during the reset, and the link stays down until the handshake completes
       after it, so every write in that time is answered retry. A write answered before the reset
       is applied if the core took it from the FIFO before it saw the ring's request, and lost
       otherwise. The order is free. A read after the copies are fresh shows which happened.
   * - ring read against an outstanding write
     - The read is answered retry until every write answered before it has been applied and
       echoed.
   * - ring read against a core update (error bit, counter)
     - The read returns the ring node's copy, which lags the core by at most one refresh loop, 15
       ring cycles at the clocks of `Ports of wgu_top`_. Each write answered write ok in that time
       adds at most two ring cycles. The order is free.
   * - clearing write against an error event on one bit
     - In the same core cycle the event wins and the bit stays set.
   * - gradient packet of the next tile against the current tile
     - Allowed, because each partition has two gradient slots and pairs by tag.

Ports of ``wgu_partition``
==========================

Every input is registered at the partition boundary, and every output is driven from a flip-flop.
An end marker may come with or without a valid beat. The top sends a marker without a beat only
after a long packet, and then always with discard high. A dropped packet is always short, so its
marker always comes with its last beat. ``rst_n`` arrives pipelined by the top and is registered
once more inside.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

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
     - core reset from the top's reset pipeline
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied low in the RTL
   * - ``act_in_valid``
     - in
     - 1
     - an activation beat is present
   * - ``act_in_data``
     - in
     - 256
     - activation beat
   * - ``act_in_end``
     - in
     - 1
     - end marker of a tile
   * - ``act_in_discard``
     - in
     - 1
     - with the end marker, the tile is discarded
   * - ``act_in_drop``
     - in
     - 1
     - with the end marker, the tile is dropped (with discard high)
   * - ``act_in_user``
     - in
     - 10
     - ``act_tuser`` of the tile
   * - ``grad_in_valid``
     - in
     - 1
     - a gradient beat for this partition is present
   * - ``grad_in_data``
     - in
     - 128
     - gradient beat
   * - ``grad_in_end``
     - in
     - 1
     - end marker of a packet for this partition
   * - ``grad_in_discard``
     - in
     - 1
     - with the end marker, the packet is discarded
   * - ``grad_in_drop``
     - in
     - 1
     - with the end marker, the packet is dropped (with discard high)
   * - ``grad_in_tag``
     - in
     - 4
     - tile tag
   * - ``mask_in_valid``
     - in
     - 1
     - a mask beat for this partition is present
   * - ``mask_in_data``
     - in
     - 32
     - mask beat
   * - ``mask_in_end``
     - in
     - 1
     - end marker of a packet for this partition
   * - ``mask_in_discard``
     - in
     - 1
     - with the end marker, the packet is discarded
   * - ``mask_in_drop``
     - in
     - 1
     - with the end marker, the packet is dropped (with discard high)
   * - ``mask_in_slot``
     - in
     - 4
     - slot
   * - ``act_credit``
     - out
     - 1
     - pulse, one activation half freed
   * - ``grad_credit``
     - out
     - 1
     - pulse, one gradient slot freed
   * - ``slot_release``
     - out
     - 1
     - pulse, a job has released its mask slot
   * - ``slot_release_id``
     - out
     - 4
     - the released slot, valid with ``slot_release``
   * - ``drain_valid``
     - out
     - 1
     - a drain beat is present
   * - ``drain_data``
     - out
     - 64
     - drain beat, as ``drain_tdata``
   * - ``drain_last``
     - out
     - 1
     - last beat of the partition's packet
   * - ``drain_credit``
     - in
     - 1
     - pulse, one entry of the partition's drain buffer in the top freed
   * - ``error_event``
     - out
     - 3
     - pulses: ``[0]`` bad_mask, ``[1]`` tag_mismatch, ``[2]`` framing
