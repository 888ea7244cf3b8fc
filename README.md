# Luangwa-WGU

The Luangwa-WGU is the masked weight-gradient unit of a sparse-training accelerator, one per
compute tile. It computes the transposed output gradient times the activations only at the weights
kept by a two-level structured mask (two to four of every four 4-channel blocks, then 2:4 inside
each kept block), on MXINT8 operands with FP32 accumulation. Eight identical hardened partitions
(`wgu_partition`) each retire 32 kept multiply-accumulates a cycle, and the top (`wgu_top`)
broadcasts the activation stream, routes the gradient and mask streams, merges the eight drains
and runs the register ring. The target is ASAP7 at 1.0 GHz at the slow corner.

![placed unit](runs/pictures/wgu_top_place_row_copies.png)

The placed unit with a stream copy for each partition row in the spine beside its row, on early
partition views (`runs/top_route.rst`): eight partitions (grey) and the top's cells in the channels,
coloured by unit (port logic blue, broadcast and routing green, drain merge orange, ring node and
registers purple, repeaters and the rest dark grey). The placement before the row copies
is in `runs/pictures/wgu_top_place.png`, the placed partition in
`runs/pictures/wgu_partition_place.png` and the routed one in
`runs/pictures/wgu_partition_route.png`.

The design is **not signed off**. The partition is routed and streamed to GDS with its hand-off
views, and its third full `signoff run` passed every measured item (setup +10.1 ps at SS, hold
+3.2 ps at FF, clock slew 54.7 ps, IR drop 0.82%, the comparison with the RTL); it stays open on
its mutant check, 25 of 30 against a bar of 26. The top is not routed: each partition row now
has its own register copy of the streams, which takes the broadcast taps out of the spine, but on
early partition views the global route overflows more than before (207,947 against 131,754),
on M7 over the partitions, and the top has no routed database, GDS or views. What is met and
what is open is listed below and in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| tile at full outer density, eight columns | at most 512 cycles | 512 cycles | bench `test=workload` |
| tile at 2:4 outer density | input bound, 264 beats | 264 cycles | bench `test=mixed` |
| core clock, partition, placed | 1.0 GHz at SS 0.63 V 100 C, setup 30 ps, 5% OCV | WNS +21.9 ps, hold +11.8 ps (ideal clocks) | `make place`, commit d074bf9 |
| core clock, partition, routed | as above, SS and FF | SIGNOFF PASS: setup +10.1 ps (SS), hold +3.2 ps (FF), clock slew 54.7 ps at TT, data slew within 320 ps; 0 router violations | `make views` at commit 8d99789, `make signoff-partition` at commit 4cf0201, `runs/partition_route.rst` |
| core clock, top, placed | as above, ring 250 MHz | WNS -7.2 ps, hold +22.6 ps (ideal clocks) | `make top-place`, commit 92d4c88 |
| core clock, top, after the tree | as above | WNS -19.5 ps, hold +2.3 ps after repair (estimated wires); -2,718 ps on the global routes, detailed route stopped with 435,095 violations (open) | `make top-route`, commit 92d4c88, `runs/top_route.rst` |
| core clock, top, stream copies by row | as above | on early partition views: WNS -103.5 ps, hold -8.6 ps after the tree and repair; CUGR overflow 207,947 (open) | `make top-route`, commit 7174f27, `runs/top_route.rst` |
| partition cells | 27,000 estimated (sign-off plan 54,000) | 62,184 synthesised, 70,633 routed before fill | `make synth-partition`, commit 8d99789 |
| top cells | 12,000 estimated (sign-off plan 24,000) | 30,325 synthesised (commit 04d40ca), 28,375 before the stream copies | `make synth-top` |
| partition outline | about 1.3:1 at 53% | 1.29, 52.3% placed (214.7 x 166.3 um) | `make partition-check`, commit 8d99789 |
| unit outline and channels | channels at most 10 um | spine 9.72 um; south, row and north channels 9.79, 9.74, 9.55, 9.74 and 9.77 um (rows on the pin tracks) | `make top-check`, commit 7174f27, early partition views |
| spine and south channel tracks | signals within the tracks at each cut | spine row cuts 610, 692, 708 and 418 of 1,633; south 288 and 191 of 341; the global route still overflows on M7 over the partitions (open) | `make top-check`, commit 7174f27, early partition views |
| SLVT share | at most 25% of cells at each level | partition 1.2% (routed, after the ECO), top 0.6% (trial, after the tree) | `checks/vt_share.py`, commit 8d99789; `runs/top_route.rst` |
| stream pins | south edge, ring on the west edge | as specified | `make top-check` |
| routing layers | partition M1 to M6, top M1 to M7, power M8 and M9 | partition routed on M1 to M6; top not routed | floorplan check |
| clock insertion and skew | at most 600 ps and 100 ps, flat | estimated from the top's trial tree and the routed partition's views: about 536 to 602 ps, 2 ps over the limit, with 67 ps of skew; not measured flat (open) | `runs/top_route.rst` |
| static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.82% (VDD), 0.74% (VSS); top not measured | `signoff run`, partition, commit 8d99789 |
| function | bench, coverage 90%, mutants 26 of 30 and 14 of 20 | bench passes, coverage 99%, mutants top 28 and 20 (commit 04d40ca), partition 26 and 19 with its port bench (25 with the top bench alone, which a release counts) | `make ci`, `runs/function.rst` |

The documents are in `doc/`: the specification (`specification.rst`), the interface with every
port and register (`interface.rst`), the bank map (`bank_map.rst`) and the review of the plan
(`design_review.rst`). Run records are in `runs/`.

## RTL freeze

The RTL was frozen at commit 6dde4d6. Commit 04d40ca changed `rtl/wgu_top.sv` after it, for a
reason from the top's routing report (`runs/top_route.rst`: 770 nets across the spine at row 0
against 624 tracks): each partition row now has its own register copy of the streams, with the
latencies unchanged, and the bench, coverage and mutant checks were run again on it
(`runs/function.rst`). The freeze now stands at 04d40ca. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

## Test command

```
make ci
```

This runs the reference model's self-test, the kit set-up test, the floorplan check's bad case,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow
through placement and the top's synthesis, `signoff run --early` at both levels, and the
floorplan and scan check on the placed partition. `.ci/run` calls it with `THREADS=8`, and it
takes about 35 minutes.

`make signoff` builds both levels from the committed files to GDS and hand-off views, runs
`signoff run` on the partition and then on the top (each recording its figures in
`runs/signoff.csv`), and then runs the project's own checks on the routed unit (`make
unit-checks`: flat timing and clock insertion of the whole unit, scan shift at both levels, the
four-state reset check on the final netlists, the SLVT share, and the floorplan targets). It
runs every step even when one fails, and fails if any did. A clean run takes several hours.

The back end runs by level: `make route finish views` for the partition (clock tree and repair,
global and detailed routing, fill, GDS and views in `build/wgu_partition/views`), then `make
top-handoff` for the top, which reads those views. `ECO=1` (the default) adds the partition's threshold-voltage ECO on the routed database
(`flow/backend/eco.tcl` chooses the swaps, `flow/backend/eco_apply.py` makes them); `TOP_ECO=1`
does the same at the top, where it has not been run.

The project's own checks run outside CI: `python3 checks/xcheck/run.py` (four-state reset),
`make check-assertions` (the bench with the RTL's assertions compiled in), `make check-scan`,
`check-vt`, `check-flat` and `check-insertion`. `make test-checks` and `make test-assertions`
show them failing on their bad inputs.

`make` with no target builds the partition through placement. `make top-place` builds the top
through placement once the partition is placed.

## Tools

The flow needs the machine's `signoff` command, which is the project's sign-off, and OpenROAD
with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make.
The ASAP7 kit and the OpenROAD-flow-scripts platform are read in place from `$FLOW_HOME`
(default `/opt/orfs/flow`). `make kit` copies the views the flow uses into `build/kit` without
the withdrawn `fakeram_256x128`, so any instance of it fails to link.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the unit, one module a file, package `wgu_pkg` |
| `tb/` | the self-checking testbench and the SRAM overwrite models |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | kit set-up, synthesis, partition and top flows, floorplan check |
| `checks/` | the project's own checks that sign-off does not make |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, bank map, design review |
| `runs/` | table of runs, run records and layout pictures |
