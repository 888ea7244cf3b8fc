Four-state reset check
======================

``python3 checks/xcheck/run.py`` simulates the unit in Icarus Verilog with every flip-flop and
memory starting unknown, holds both resets for 40 core cycles, releases them with the streams
idle and checks every control output for 400 cycles, then reads the ID register over the ring.
It runs on the RTL and on the synthesised netlists of both levels (the top's netlist linked with
the partition's), with the kit's cell models.

First run
---------

The RTL of both levels and the partition's netlist passed. The top's netlist failed::

    xcheck: netlist_top: XCHECK FAIL ring_out_data (answer X000xxxxxxxx)

The link handshake's reset branch kept its state at RELEASE when it was already there. In gates
the state powers up unknown, so the next state stayed unknown through the whole reset, the
request flag and then the link-up term of both domains went unknown, and the ring node answered
with an unknown opcode. The RTL passed only because the simulator takes the else branch of an
unknown ``if``.

Fix
---

The reset branch now chooses between finishing a release and raising a new request on the
synchronised acknowledge of the other domain, which its own reset has cleared, instead of on the
state register. The ring run of the bench, which resets each domain alone with writes in
flight, passes with the change.

.. list-table::
   :header-rows: 1

   * - run
     - ``wgu_top`` RTL
     - ``wgu_partition`` RTL
     - ``wgu_partition`` netlist
     - ``wgu_top`` netlist
   * - first run (commit 894c02d RTL)
     - PASS
     - PASS
     - PASS
     - FAIL ``ring_out_data``
   * - after the fix (commit c056de7, netlists of the timing-fixed RTL)
     - PASS
     - PASS
     - PASS
     - PASS

Top RTL in Icarus
-----------------

From commit 04d40ca to the restructure of commit ca15429 Icarus could not compile the top's RTL (a
generate loop index in a port's bit select), so the check ran on the netlists only. On commit
717032c, ``python3 checks/xcheck/run.py --rtl-only`` compiles both levels' RTL and passes::

    wgu_top RTL              XCHECK PASS
    wgu_partition RTL        XCHECK PASS

With the drain FIFO fault below, the same run fails the partition's RTL (``drain_valid``) and
passes the top's RTL. The top's merge stages reset their own valid flags, and Icarus takes the
else branch of an unknown ``if``, so the unknown count inside the partition does not reach a top
port in RTL. The netlists were not re-run in this session.

A drain FIFO count without its reset (``tests/faults/drain_fifo_count_reset.patch``) fails the
check on the partition's RTL and netlist and on the top's netlist.

Handshake held in reset
-----------------------

From commit 75ca778 the reset branch keeps releasing only while an earlier release is still in
progress (state RELEASE and the acknowledge still seen), and otherwise holds the request high for
as long as the reset lasts. The branch of commit c056de7 ran the whole handshake and started it
again during a long reset, which let the other domain's link come up between rounds. An unknown
state still resolves in reset, because the other side's acknowledge is seen low once that side's
reset has cleared it, and the branch then raises the request whatever the state.

The RTL legs were run on the RTL of commit 9187453 with the handshake of commit 75ca778 applied
(``python3 checks/xcheck/run.py --rtl-only --patch`` with the difference of that file)::

    wgu_top RTL              XCHECK PASS
    wgu_partition RTL        XCHECK PASS

On the merged RTL of commit 28b41d3, which also carries the drop inputs and the partition's
earlier activation credit, ``python3 checks/xcheck/run.py`` ran all four legs on the synthesised
netlists (``make synth-top`` and the partition netlist of that commit's layout run)::

    wgu_top RTL              XCHECK PASS
    wgu_partition RTL        XCHECK PASS
    wgu_partition netlist    XCHECK PASS
    wgu_top netlist          XCHECK PASS

The final netlists of that RTL have not been run yet.

Not covered
-----------

The check does not show review item m2 for the clock gates. Every gated register holds data
only, so removing the reset from a gate's enable leaves no control output unknown. It was tried
on all seven gates and none failed. Scan mode and timed (SDF) simulation were not run.
