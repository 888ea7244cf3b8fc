Function sign-off: bench, coverage and mutants
==============================================

These runs judge the RTL with the sign-off tool's function group at both levels:
``signoff run signoff/wgu_top.toml --only design,bench,coverage,mutants`` and the same with
``signoff/wgu_partition.toml``, where the partition is tested in place as ``dut.u_part0`` to
``dut.u_part7`` by the top's bench. The bench now has twelve runs, about 7 s of simulation
together (ten in the first runs below).

First runs
----------

The bench passed all ten runs at both levels from its first complete version, and coverage
passed at once (lines and branches over 98% at both levels). The workload run reported
``FIGURE tile_cycles 512``. Mutants did not pass at either level::

    FAIL  mutants  1 of 2 items passed, 931 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

    FAIL  mutants  1 of 2 items passed, 342 s            (wgu_partition)
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)

Cause and fix
-------------

Each survivor was traced to what it changes at the ports, and a test was added for every one
that legal stimulus can show. Each new test was seen to fail on the mutant itself, both on the
tool's mutated netlist and on a hand-mutated copy of the RTL.

* Drain merge order: the backpressure and framing runs now check that every eight drain beats
  carry one beat of each partition while all eight wait.
* Drain queue and write-back against a waiting drain: both runs now hold ``drain_tready`` low
  from the start, so that drains queue behind each other and later jobs write back into a half
  that a waiting drain still holds.
* Infinity sign: 16 directed cases of negative and positive infinity followed by finite or zero
  terms, spread over all partitions.
* Header fields: in one job of the mixed case the beats after the first carry other ``tuser``
  and ``tdest`` values, which the unit must ignore.
* Slot release: slots 2 to 15 are used by two jobs in a row in the mask-order case.
* Credit taken and returned in one cycle: a job that only partition 0's credits pace.
* A core reset as a job's last sums land, in the reset_grad case. Its cut beat (13) is tied to
  the depth of the compute pipeline and must be moved if that depth changes.
* An orphan tile during a stall between blocks, in the framing case.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - mutants over all modules (bar 26 of 30)
     - control mutants (bar 14 of 20)
     - lines
     - branches
   * - ``wgu_top``, first run
     - 23
     - 16
     - passed
     - passed
   * - ``wgu_top``, after the new tests
     - 28
     - 20
     - 99.2%
     - 99.1%
   * - ``wgu_top``, with a stream copy for each row (commit 04d40ca)
     - 28
     - 20
     - 99.2%
     - 99.1%
   * - ``wgu_partition``, first run
     - 24
     - 19
     - passed
     - passed
   * - ``wgu_partition``, after the new tests
     - 25
     - 19
     - 98.9%
     - 98.6%
   * - ``wgu_partition``, with its own port bench
     - 26
     - 19
     - 98.9%
     - 98.6%

Partition port bench
--------------------

The partition is otherwise tested where it stands in the top, so traffic that the top never sends
does not reach it. ``tb/wgu_partition_tb.sv`` drives ``wgu_partition`` at its own ports, listed as
an extra bench in ``signoff/wgu_partition.toml``. It stands in for the top: it keeps the two
activation and two gradient credits, the mask busy bits and the four drain credits, returns drain
credits after 1 to 8 cycles, and sends 5 tiles over 4 jobs (mask slots 3, 9 reused after its
release, and 0 at full density). Two gradient packets are discarded first, a short one and one
that ends on an end marker alone with discard high. Tile 1's gradient, mask and activation
packets end on an end marker alone with discard low. On idle cycles the tag, user and slot inputs
carry the inverse of the next packet's value. The bench compares every drain beat with sums it
computes itself, checks credits, slot releases and ``error_event``, and prints ``BENCH PASS``.

It catches the gradient tag that was loaded on idle cycles (mutant 28, caught by ``+seed=1``):
``BENCH FAIL error_event 010`` and wrong drain beats. With it the partition's check passes at 26
of 30 and 19 of 20 (``signoff run signoff/wgu_partition.toml --only design,bench,coverage,mutants``);
gatesim passes 20 of 20, on the top bench's runs only, since gatesim does not rerun an extra
bench. A release run does not count an extra bench, and the top bench alone catches 25 of 30, so
a release would still fail this item.

Survivors
---------

The partition's other four survivors change nothing that its ports can show under legal stimulus
in a zero-delay simulation:

* an update that beats a load on one cache entry in the same cycle, which the bank order never
  allows (the assertions ``start_on_clean_bank`` and ``read_after_load`` guard it);
* the read-data register's clock gate held open, a power-only change, because the register then
  reloads the same word;
* one activation macro clocked on the falling edge, which only a timed simulation or timing
  analysis can show;
* a mask bit that only a mask refused by the kept-count check can reach.

The top's two survivors are of the same kind: the same clock gate, and a one-cycle glitch in a
synchroniser's reset value while the ring link is still down.

Top after the second floorplan's stream sets
--------------------------------------------

The second routed top still overflowed (total overflow 144,750 at global route and 594,101
violations after one detailed-route iteration, in *wgu_top clock and routing*, "Second routed
top"). Every partition had its pins on its spine-facing edge, so every tap of the stream copies
and every drain stage met the partitions in or beside the spine. In the second floorplan each
partition has its pins on one long edge, and rows 0 and 1 face each other across channel A and
rows 2 and 3 across channel B. The top's RTL now gives each column its own register set in each
pin channel, so that the layout can put every register under the pins it drives:

* Activation: a south copy for each column with the control and bits 0 to 127
  (``g_column[c].u_act_south``), one shared copy of bits 128 to 255 (``u_act_south_high``), and a
  full copy for each column in channel A (``u_act_channel_a``, rows 0 and 1) and in channel B
  (``u_act_channel_b``, rows 2 and 3). They replace the relay and the row copies.
* Gradient and mask: a router for each column (``u_grad_fork``, ``u_mask_fork``) that feeds one
  register copy in channel A and one in channel B. They replace the two routers and the row
  copies.
* Drain: four merge stages, each of which merges the two partitions of one column across one
  channel. The chain starts at column 0's channel A stage (partitions 0 and 2), runs through the
  channel B stages of column 0 and column 1, and ends at column 1's channel A stage (partitions 1
  and 3), which feeds the port. ``wgu_drain_merge_stage`` takes its chain position and both
  partitions' ``drain_tid`` as parameters. Its weights and its order (upstream, first, second) are
  unchanged, so each partition still gets one beat in eight under full load.

The row copy loop also used its genvar in a conditional operator on an input port of each
instance, which Icarus rejects, so the four-state reset check could not compile the top's RTL. The
new RTL has no such expression, and ``python3 checks/xcheck/run.py --rtl-only`` gives
``XCHECK PASS`` on the top's RTL. With ``drain_tvalid`` taken out of the drain port's reset (a
patch kept outside the repository) the same leg gives ``XCHECK FAIL drain_tvalid``.

Both runs are ``signoff run signoff/wgu_top.toml --only lock,design,bench,coverage,mutants -j 3``.
The partition's bench (``signoff run signoff/wgu_partition.toml --only bench``), which runs the top
bench, passes 13 of 13 items after the change. Top synthesis is ``make synth-top``.

.. list-table::
   :header-rows: 1

   * - figure
     - row copies
     - column sets
   * - bench
     - 14 of 14 items
     - 14 of 14 items
   * - ``bench_tile_cycles``, sparse
     - 512, 264
     - 512, 264
   * - lines
     - 99.18% (1,324 of 1,335)
     - 99.18% (1,324 of 1,335)
   * - branches
     - 99.09% (542 of 547)
     - 99.09% (542 of 547)
   * - mutants over all modules (bar 85%)
     - 28 of 30
     - 27 of 30
   * - control mutants
     - 20 of 20
     - 20 of 20
   * - top synthesis, cells and flops
     - 30,325 and 7,587
     - 31,605 and 8,088
   * - top synthesis, area (um²)
     - 4,037.9
     - 4,234.3

The extra registers add cycles on the way to the partitions and move partitions along the drain
chain. The figures below come from a probe simulation (not committed) that counts cycles from a
beat taken at the port to the top's partition input, and from a partition's drain beat to
``drain_tvalid`` with the port idle. *Luangwa-WGU interface* states none of these latencies.

.. list-table::
   :header-rows: 1

   * - path (cycles)
     - row copies
     - column sets
   * - activation to rows 0 and 1, rows 2 and 3
     - 3, 4
     - 4, 5
   * - gradient and mask to rows 0 and 1, rows 2 and 3
     - 3, 4
     - 4, 4
   * - drain of partitions 0, 1, 2, 3
     - 4, 4, 6, 6
     - 10, 4, 10, 4
   * - drain of partitions 4, 5, 6, 7
     - 8, 8, 10, 10
     - 8, 6, 8, 6

Each run draws its own mutants from the design, and the two draws share 45 of their changes. The
new survivor is an equivalent mutant. In the stage at chain position 1 (upstream weight 4) it
clears bit 2 of ``left`` in ``left - 1``, so ``remaining`` takes 7 in place of 3 after the first
upstream grant of a round. The next grant subtracts from the same two low bits and gives 2 in both
cases, and any other grant reloads ``remaining``. A random comparison of the stage and the mutant
(not committed) found no difference in 400,000 cycles at position 1 and differences in most cycles
at position 0, where the weight is 6. The other two survivors are the clock gate and the
synchroniser above.

Not run on this RTL: gatesim, the top's netlist in the four-state reset check, and the top's
place-and-route flow.

Resets applied alone
--------------------

The column-set top left two survivors that only a reset can reach: the activation buffer's read
gate with its ``~rst_n`` term stuck at 1 (mutant 2, in ``u_part1``), and bit 0 of the multiplexer
in front of ``meta`` inverted in the refresh FIFO's write-pointer synchroniser (mutant 18). The
bench's ``+test=reset_alone`` run, on the case of the same name, now applies each reset input of
the top alone and follows each with an access in the first cycle after it ends:

* core resets of 16 to 47 cycles before the streams start, so that one ends in each phase of the
  link handshake that repeats while the core is held in reset;
* a 20-cycle core reset in mid-traffic that cuts an activation tile, a gradient packet and a mask
  packet at once, with beats offered at the first edge after it and a ring read in the first ring
  cycle after it, which must be answered retry;
* ring resets of 1 to 12 ring cycles while the streams run, each after four SCRATCH writes and
  followed by a write that must be answered retry;
* pairs of one-cycle ring resets 1 to 8 ring cycles apart, so that the second can end while the
  core's acknowledge of the first is still seen. At 3 and 4 cycles apart the link came back at
  once and the writes that follow were answered write ok, and the first ok read gave the last of
  them, as the *Luangwa-WGU interface*, section Requests that meet, requires.

From commit 75ca778 the handshake no longer repeats while the core is held in reset. It holds the
request high until the reset ends, so the first list item's phases no longer exist.

Every run now also checks that every ``tready`` is low at the three edges after ``rst_n`` rises,
while the partitions are still in reset. Each new check was seen to fail on a hand-edited copy of
the RTL (not committed): with the port reset taken from ``rst_n`` alone the run stops with
``tready high at edge 2 after the core reset``, with a ring reset that raises no request with
``write in the first ring cycle after a ring reset of 1 cycles answered a``, and with the first
write after the link came back dropped with ``SCRATCH reads 5eed2000 after ring resets 3 cycles
apart, expected 5eed2033``. With the ring answering from stale copies while the link is down, the
read after the core reset fails with ``answered 9, expected retry``.

The figures come from ``signoff run signoff/wgu_top.toml --only lock,design,bench,mutants -j 4``,
first with a ``reset_alone`` run that held only the mid-traffic core reset and the ring resets of
1 to 12 cycles, and then with all four parts. The partition's
``signoff run signoff/wgu_partition.toml --only design,bench`` passes 14 of 14 items.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench items
     - 15 of 15
     - 15 of 15
   * - ``reset_alone`` run, core cycles
     - 6,837
     - 14,005
   * - mutants over all modules (bar 26 of 30)
     - 27 of 30
     - 27 of 30
   * - control mutants (bar 14 of 20)
     - 20 of 20
     - 20 of 20

Both survivors remain, and neither changes anything that the ports can show under legal stimulus:

* Mutant 2 holds the read gate open, so ``read_word`` reloads in every cycle. It then differs
  from the RTL only in cycles in which no op reads it, for example while half 0 is filled after a
  core reset. A probe simulation (not committed) logged the activation word of ``u_part1`` in
  every cycle with ``op_valid`` high and found the same words and the same port values in all 11
  runs, with the RTL and with a hand-mutated copy.
* Mutant 18 inverts bit 0 on both arms of the multiplexer, so the ring node sees the core's write
  count ``n`` as ``n`` xor 1. The core refills the FIFO within a ring cycle, so the ring node never
  reads an entry that has not been written, but it takes an entry in only four of five ring
  cycles. Its copies become fresh later: the ring resets took 20 to 25 retries before the first ok
  read, against 16 to 21 without the mutant. During a core reset it can take one old entry while
  the link is briefly up, but the link then goes down again, which clears the markers and the
  outstanding count, and the loop rewrites every copy before they are fresh. The interface states
  no refresh rate and no time to fresh, so no check drawn from it can catch the slower refresh.

  From commit 75ca778 the link stays down for the whole of a core reset, so the mutant can no
  longer take an entry during one. From commit ab5bbbe the interface bounds the lag of a copy
  (15 ring cycles) and the time to fresh copies (30 and 26 ring cycles after a core and a ring
  reset). The unmutated crossing reaches these bounds at coinciding clock edges, where it takes
  four entries in five ring cycles as well. A model of the mutant in a simulation of the crossing
  alone (not committed) stayed within them at every phase (57.9 ns of lag, last retries 108 ns
  and 100 ns after the resets), so a check drawn from the bounds still cannot catch it.

The merge-stage survivor is the equivalent one described above. Not run on this bench: coverage,
gatesim and the partition's mutants.

Repairs of four port faults
---------------------------

Four faults were traced to the RTL from stimulus at the ports of ``wgu_top``, and each was
repaired at its cause:

* A core reset of about 22 cycles or more let the link handshake run to completion and start
  again while the reset was held, so the ring link came up between rounds and a write answered
  write ok could be lost with the core side of the write FIFO still held. The handshake now keeps
  its request high for as long as its own reset lasts (commit 75ca778), on both sides.
* The remainder of a packet cut by a core reset arrived as a new packet and took a mask slot, a
  busy bit or a job step, so a later job stopped or ran one mask behind. The first packet on each
  stream after a core reset that ends short is now dropped with only its length error, and its
  end marker carries a new ``drop`` bit to the partitions (commits 5970209 and 7ce8f44).
* A tile whose gradient packet was discarded waited in the tag check for a later tile's packet,
  and a discarded tile left its gradient packets queued, so two to five discarded packets in a row
  could stop the unit for good. A discarded gradient packet now queues a marker with its tag and
  keeps its slot until its tile pairs with it, and a discarded tile runs the tag check (commit
  27583de).
* At 2:4 a half came back every 534 cycles, against 528 for 264 cycles a tile. The partition now
  returns the activation credit 8 ops before a tile's last op, loads the scale file once a scale
  block, and keeps each slot's first-block indices from its mask packet, so the first block starts
  4 cycles after the end marker. The half comes back every 522 cycles (commits 2d3c43c and
  12a4145), and two assertions (``scale_read_before_refill``, ``sram_read_before_refill``) fail if
  a refill ever overtakes the last read of a half.

The bench gained a test for each fault. The ``ring`` run writes SCRATCH in every ring cycle
through a 120-cycle core reset, core resets of 22 to 30 cycles and a 50-cycle ring reset, and
checks each write answered ok by a read-back. ``reset_mask``, ``reset_alone`` and ``reset_tile``
now cut a mask packet and a first tile and then send jobs without extra mask packets, and check
that each job drains its own length. A new ``discards`` run sends the three discard orders that
stopped the unit, each followed by a job that must complete. The ``workload`` run begins with 20
one-tile jobs at 2:4 and fails above 264 cycles a tile (figure ``tile_cycles_2to4``). The
partition's port bench drives the three new drop inputs.

On the RTL before the repairs (commit 9187453 with the new tests) the bench passed 10 of its 16
items. ``ring`` saw a write answered ok 30 ns into a held core reset and a read-back of
``00000000`` after a 29-cycle reset, ``reset_mask``, ``reset_tile`` and ``discards`` stopped at
their watchdogs, ``reset_alone`` drained the second job with the first job's mask, and
``workload`` measured 268.18 cycles a tile at 2:4. The 50-cycle ring reset in ``ring`` passed on
that RTL as well, so it does not show the ring-side half of the handshake fault. A stand-alone
simulation of the handshake (not committed) saw the core's link come up during ring resets of 100
and 300 ring cycles on that RTL, and not on the repaired one.

On the repaired RTL (commit 28b41d3, unchanged since), ``signoff run --only lock,design,bench,coverage,mutants -j
2`` at both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - before the repairs
     - after
   * - top bench items
     - 10 of 16
     - 16 of 16
   * - tile cycles at full density, at 2:4 (``tile_cycles``, ``tile_cycles_2to4``)
     - 512, 268.18
     - 512, 264
   * - top lines and branches covered
     - not run
     - 99.3%, 99.1%
   * - top mutants (bars 26 of 30 and 14 of 20)
     - not run
     - 27 of 30, 20 of 20
   * - partition lines and branches covered
     - not run
     - 99.1%, 98.7%
   * - partition mutants with its port bench
     - not run
     - 26 of 30, 19 of 20

The top's survivors are the three described above (the read gate's reset term, the merge stage's
equivalent count bit and the synchroniser's reset value). The partition's are the cache update,
the read gate, the falling-edge macro, survivor 31 (the dropped-tile branch of the tag check held
true in the logic of the gradient queue's pop) and survivor 97 (the gradient buffer's word-pending
condition held true). ``make check-assertions`` passed all 12 runs, ``make test-assertions``
still fails on its early hand-off, and the four-state reset check passed on both levels' RTL and
synthesised netlists (``make synth-top`` and the partition netlist of the layout run, both on the
RTL of commit 28b41d3). Gate-level simulation was not run.

Gradient pops outside the tag check
-----------------------------------

The partition's mutant run on the RTL with the drop and discard repairs
(``signoff run signoff/wgu_partition.toml --only lock,design,bench,coverage,mutants -j 2``) met
both bars at 26 of 30 (25 with the top bench alone) and 19 of 20 with five survivors. Three
are the cache update, the read gate and the falling-edge macro of `Survivors`_ above. The other two lie in code that the repairs
changed, and a port trace of both partition bench runs (not committed) was the same with and
without each of them.

Mutant 31 takes the state term out of the gradient queue's pop in the tile sequencer, so a pop can
also come in the job and decide steps whenever the head packet pairs with the tile in progress or
is older than it. In every run the head at that time carried the next tile's tag (distance 1), so
nothing changed. The discards case now ends with a one-tile job whose tile has a second packet
with its own tag behind its gradient in partition 0, and the tile is sent only once that packet
has been taken. The next tile's tag check must drop the packet with ``tag_mismatch`` and free its
slot, so the case expects ERROR 0x13 and PART_ERROR 0x1. The mutant pops the packet in the first
tile's job step with no error and never frees its slot::

    CHECK FAILED at 11001.3 ns: ERROR reads 00000003, expected 00000013
    CHECK FAILED at 11009.3 ns: PART_ERROR reads 00000000, expected 00000001

A hand-edited copy of the RTL (not committed) that lets every partition pop outside the tag check
fails the discards run with the same two lines, and the framing run still passes with it, because
its stale packet comes ahead of the tile's own.

Mutant 97 remains. It keeps ``word_pending`` set through a gap after the first beat of a pair, so
the gradient buffer writes its word register again, but that register always holds the last pair
formed at that pair's own address, so the write repeats one already made or still due. The one
exception is a gap before the first pair after a reset, which writes an old pair into a slot that
the next complete packet in it rewrites in full, and a tile reads a slot only after such a packet.

Both benches pass with the new case (``signoff run signoff/wgu_top.toml --only design,bench -j 2``,
16 of 16 items, and the same with ``signoff/wgu_partition.toml``, 15 of 15 items), and all runs
together take 2.9 s of simulation. The after column comes from the partition's mutant run above,
repeated with the new case. Gatesim and the top's mutants were not rerun.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants over all modules, top bench alone (bar 26 of 30)
     - 25 of 30
     - 26 of 30
   * - mutants over all modules, with the port bench
     - 26 of 30
     - 27 of 30
   * - control mutants (bar 14 of 20)
     - 19 of 20
     - 19 of 20
   * - lines, branches
     - 99.1%, 98.7%
     - 99.1%, 98.7%
   * - survivors
     - 3, 15, 20, 31, 97
     - 3, 15, 20, 97

Gradient packets in a changing partition order
----------------------------------------------

The *Luangwa-WGU interface*, section Source ordering, leaves the order of a tile's eight gradient
packets among the partitions free, but every 2:4 tile of the bench sent them in partition order 0
to 7. The ``workload`` case now leads with 100 one-tile 2:4 jobs on slots 0 to 15 in turn, and each
tile sends its gradient packets in a new random partition order (5, 2, 4, 1, 7, 6, 3, 0 for tile
0). Each job's eight mask packets come before its tile, every stream offers a beat in every cycle
and ``drain_tready`` stays high. The run measures the interval between tile starts over tiles 4 to
99 and prints its mean and its largest value (``tile_cycles_2to4`` and ``tile_cycles_2to4_max``).

The limit is now taken from the package. A 2:4 tile needs ``256 x PASSES`` cycles of compute and
264 of the input streams, so the run fails above 264 cycles a tile at ``COLUMNS`` = 8 and above
512 at 4 to 7 columns, as in the table of compute cycles in the *Luangwa-WGU specification*,
section Throughput. The case has 114 tiles, and the bench's stores hold 32,768 activation and
gradient beats and 8,192 mask beats to take it.

On the RTL of commit 28b41d3 the run fails at 8 columns::

    tile_cycles_2to4 over 96 tiles from tile 4 to 99: mean 264.19, max 267 cycles, limit 264 at 8 columns
    CHECK FAILED at 34489.3 ns: sustained 2:4 tiles start 264.19 cycles apart, above 264
    BENCH FAIL sustained 2:4 tiles start 264.19 cycles apart, above 264 (1 errors)

Of the 96 intervals, 89 are 264 cycles, one is 265 (tile 7) and six are 267. The same tiles, masks
and gradients with every tile's packets in order 0 to 7 give 264 in all 96 intervals and pass, so
the changing order alone costs the extra cycles. Cases drawn from six other seeds (102 to 107)
gave means of 264.10 to 264.38, each with a largest interval of 267. At 6 and 4 columns (package
edited in a copy) both orders give 512 in every interval and pass, because the compute sets the
rate there. The RTL is unchanged and the cause has not been traced, so the bench fails until the
RTL is repaired.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - leading 2:4 run of ``workload``
     - 20 jobs, packets in order 0 to 7
     - 100 jobs, a new order each tile
   * - ``tile_cycles_2to4`` mean and largest, 8 columns
     - 264, 264 (tiles 4 to 19)
     - 264.19, 267 (tiles 4 to 99)
   * - the same, 6 and 4 columns
     - not run
     - 512, 512
   * - ``workload`` run, simulated and wall time
     - 13 us, 0.45 s
     - 34 us, 1.8 s
   * - all twelve runs, wall time
     - 4.2 s
     - 6.7 s
   * - top bench items
     - 16 of 16
     - 15 of 16

Coverage and mutants were run (``signoff run signoff/wgu_top.toml --only coverage,mutants -j 2``)
but stopped at their first step, because the ``workload`` run must pass with no mutant on::

    ERROR coverage     1 of 2 items passed, 310 s
    ERROR mutants      0 of 1 items passed, 318 s

They give no figures until the RTL meets the rate. Not checked: the partition's own sign-off
runs, gatesim, and the new run at 6 and 4 columns inside the sign-off tool, which cannot change the
package.

Gradient credit with the half
-----------------------------

At 2:4 the gradient stream is as busy as the activation stream, because the eight packets of a
tile are 264 beats. A partition returned a gradient slot's credit at its tile's last op, 8 ops
after the half's credit. The tile's gradient packets can start only when the first partition in
their order has freed the slot of the tile two back, so the last packet of the group reached its
partition after the tile's end marker. That partition started late, ended late and returned
both credits late, and with a new order each tile the delays reached the activation stream as
idle cycles.

The partition now frees the gradient slot at ``half_release``, the op that returns the
activation credit. The gradient buffer loads its row scales only at the first op of each scale
block, behind their own clock gate, as the activation scale file does. At every ``COLUMNS`` the
tile's last scale lookup then comes in the credit cycle at the latest, and its last SRAM read
(token group 15) at most 6 cycles after the credit. A source that answers the credit in the next
cycle writes the next packet's scale beat 2 cycles after the credit and the word of token group
``g`` no sooner than ``5 + 2g`` cycles after it. Through the top the scale beat lands 7 cycles
after the credit, measured at 4 columns where the stream waits for it. Two assertions in
``wgu_grad_buffer``, ``grad_scale_read_before_refill`` and ``grad_sram_read_before_refill``, count
each slot's packets from their end marker to their tile's last op or free, and fail if a tile
reads the slot's scales or SRAM once the next packet in that slot has written them or ended.

Each assertion was seen to fail on a hand-edited copy of the RTL (not committed) in the
``mixed`` run. With the slot freed at the start of the tile's last block, the run stops at
``grad_scale_read_before_refill`` at 8 columns and at ``grad_sram_read_before_refill`` at 4
columns. With the slot freed at the start of the second block from the end and the scale
assertion taken out, it stops at ``grad_sram_read_before_refill`` at 8 columns.

The bench's runs were also repeated with the assertions compiled in, at 8, 6 and 4 columns
(package edited in a copy), with no assertion failing: the twelve runs, ``backpressure`` with
seeds 1 to 10, the partition's port bench with seeds 1 to 40, and three cases of 100 one-tile
2:4 jobs with other seeds, each sent with every stream offered in every cycle, with random
source gaps of 30% and ``drain_tready`` high 70% of cycles (seeds 1 to 10), and with
``drain_tready`` high 50% of cycles (seeds 1 to 5). These cases and bench settings come from a
scratch copy of the generator and of the bench (not committed). On the old RTL the three cases
gave 264.19 to 264.29 cycles a tile, each with a largest interval of 267.

The workload run before and after, 8 columns::

    tile_cycles_2to4 over 96 tiles from tile 4 to 99: mean 264.19, max 267 cycles, limit 264 at 8 columns
    tile_cycles_2to4 over 96 tiles from tile 4 to 99: mean 264.00, max 264 cycles, limit 264 at 8 columns

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit 28b41d3)
     - after
   * - ``tile_cycles_2to4`` mean and largest, 8 columns, new order each tile
     - 264.19, 267
     - 264, 264
   * - the same, packets in order 0 to 7
     - 264, 264
     - 264, 264
   * - the same, 6 and 4 columns, either order
     - 512, 512
     - 512, 512
   * - ``tile_cycles`` at full density, 8 and 4 to 7 columns
     - 512, 1,024
     - 512, 1,024
   * - top bench items
     - 15 of 16
     - 16 of 16
   * - top lines and branches covered
     - not run
     - 99.35%, 99.11%
   * - top mutants (bars 26 of 30 and 14 of 20)
     - not run
     - 27 of 30, 19 of 20
   * - partition bench items, lines and branches covered
     - not run
     - 15 of 15, 99.1%, 98.7%
   * - partition mutants with its port bench (bars 26 of 30 and 14 of 20)
     - not run
     - 27 of 30, 19 of 20
   * - top bench at 6 and 4 columns (package edited in a copy)
     - all twelve runs pass
     - 16 of 16 items at each
   * - partition synthesis, cells and flip-flops
     - 63,257 and 10,742
     - 63,221 and 10,742

The after column comes from ``signoff run signoff/wgu_top.toml --only
lock,design,bench,coverage,mutants -j 3`` and ``signoff run signoff/wgu_partition.toml --only
design,bench,coverage,mutants -j 3`` on commit 109d089, and the runs at 6 and 4 columns from
``--only design,bench`` on copies of that commit with the package edited (coverage at 6 columns
gave 99.8% of lines and 99.5% of branches). The lock item had no lock file to compare with.

The partition's survivors are the four of `Gradient pops outside the tag check`_ (3, 15, 20 and
97). The top's are the read gate's reset term (2), the merge stage's equivalent count bit (8) and
the synchroniser's reset value (18), and a new control survivor 109, the reset value of
``flight_valid`` in ``wgu_scale_accumulate`` inverted in ``u_part3``. It lies outside the code
that this repair changed and was not traced further. It can show at the ports only through
``landed_last``, which also needs the unreset ``flight_last`` of the last stage to be 1, so a core
reset that lands while a job's last term is in the adder is the likely test for it.

Not run: gatesim, coverage and mutants at 6 and 4 columns, the four-state reset check, and the
partition's layout, whose signed-off database predates this RTL.

Core reset as a block's last term lands
---------------------------------------

Control mutant 109 of the top's draw inverts the enable of the reset write to the last stage of
``flight_valid`` in ``u_part3.u_compute.u_scale`` (mutants.csv gives it as ``'flight_valid[stage] <=
1'b0' inverted``). Out of reset the shift into that stage still wins, so the only change is that
``flight_valid[4]`` keeps its value through a core reset. Apart from ``busy_slots``, which only
assertions read, it drives ``landed_last`` alone, and the accumulator store, which is held in reset
with it, samples that output at the first edge after the reset. It is then high only if a valid term
was in the last stage when the reset started and ``flight_last[4]`` is 1 when it ends.
``flight_last`` has no reset and keeps shifting in ``term_last``, which holds through the reset, so
after the bench's 5-cycle cut reset it holds the last term issued before it. The mutant therefore
shows only when the reset reaches the partition between the cycle in which a block's last term is
issued (``issued_last``) and the cycle in which it lands (``landed_last``), six cycles in all. The
store then marks that block's bank as landed. If it is bank 0, where the write-back pointer starts
after a reset, the store writes the bank back at once and, for a job's last block, starts a drain,
so partition 3 sends a packet of stale sums ahead of the first packet of the next job. The mutant is
not equivalent. Bank 1 was not examined.

The ``reset_grad`` case was meant to place its reset as a job's last sums land, with the last block
in bank 0, but its cut beat (13) has not moved since the adder gained its fifth stage. On this RTL
the reset reaches the partitions 4 cycles before the last block's last term is issued, so that term
never enters the adder and the mutant survives. The case now cuts the gradient packet after 20 beats
instead. The top's ``rst_n`` falls at cycle 873, in which partition 3 issues its job's last term,
and the partitions see the reset 3 cycles later, when all eight are inside the window. Cut beats 17
to 22 fall in it, and the comment in ``case_reset_grad`` says so. If you change the depth of the
compute pipeline or the registers in front of the partitions, move the cut beat and check that the
run still fails with the mutant's change made by hand.

With the mutant the run now stops on partition 3's first drain beat of the second phase::

    CHECK FAILED at 894.5 ns: partition 3 beat 0 of phase 2: expected 48a1808d48a1808d last 0, seen bfdeb9dec40bc93a last 0
    BENCH FAIL partition 3 beat 0 of phase 2: expected 48a1808d48a1808d last 0, seen bfdeb9dec40bc93a last 0 (10 errors)

The window was found with a copy of the generator that wrote the case for cut beats 10 to 30 and a
copy of the RTL with the same change in ``u_part3`` alone, run with a probe of every partition's
adder flags (neither committed). The hand-mutated copy failed at cut beats 17 to 22 and passed at
every other one, and the unmutated RTL passed at all 21. The tool's own mutated netlist
(``+signoff_mutant=109``, all flip-flops starting at one) gave the same failure at 17, 19, 20 and 22
and passed at 13, 16 and 23. Every case but ``reset_grad`` regenerates byte for byte, and of
``reset_grad`` only ``meta.hex``, ``meta2.hex`` and ``grad2.hex`` change.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top mutants over all modules (bar 26 of 30)
     - 27 of 30
     - 27 of 30
   * - top control mutants (bar 14 of 20)
     - 19 of 20
     - 20 of 20
   * - top survivors
     - 2, 8, 18, 109
     - 2, 8, 18
   * - top lines and branches covered
     - 99.35%, 99.11%
     - 99.35%, 99.11%
   * - partition mutants over all modules, control mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - partition survivors
     - 3, 15, 20, 97
     - 3, 15, 20, 97
   * - partition lines and branches covered
     - 99.1%, 98.7%
     - 99.1%, 98.7%
   * - bench items, top and partition
     - 16 of 16, 15 of 15
     - 16 of 16, 15 of 15
   * - ``reset_grad`` run, core cycles and wall time
     - 2,733, 0.15 s
     - 2,737, 0.08 s
   * - all twelve runs, simulation time in the top's run
     - 6.3 s
     - 5.0 s

Both columns come from ``signoff run signoff/wgu_top.toml --only design,bench,coverage,mutants -j
3`` and ``signoff run signoff/wgu_partition.toml --only design,bench,coverage,mutants -j 3``. The
draws are the same in both columns, and the top's mutant 109 is now caught by ``test=reset_grad``.
The other runs' cycle counts did not change, so the shorter simulation time is the load on the
machine. Not run: gatesim, the lock item, the assertion runs and the four-state reset check.
