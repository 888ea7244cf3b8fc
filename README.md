# Luangwa-WGU

The Luangwa-WGU is the masked weight-gradient unit of a sparse-training accelerator, one per
compute tile. It computes the transposed output gradient times the activations only at the weights
kept by a two-level structured mask (two to four of every four 4-channel blocks, then 2:4 inside
each kept block), on MXINT8 operands with FP32 accumulation. Eight identical hardened partitions
(`wgu_partition`) each retire 32 kept multiply-accumulates a cycle, and the top (`wgu_top`)
broadcasts the activation stream, routes the gradient and mask streams, merges the eight drains
and runs the register ring. The target is ASAP7 at 1.0 GHz at the slow corner.

![placed unit](runs/pictures/wgu_top_place.png)

The placed unit: eight partitions (grey) and the top's cells in the channels, coloured by unit
(port logic blue, broadcast and routing green, drain merge orange, ring node and registers
purple). The placed partition is in `runs/pictures/wgu_partition_place.png` and the routed one in
`runs/pictures/wgu_partition_route.png`.

The design is **not signed off**. The partition is routed and streamed to GDS, and after a
threshold-voltage ECO it meets setup with extracted wires and misses hold by 0.9 ps. Sign-off
still fails its comparison with the RTL, which is a register-pairing problem of the synthesis
(see `runs/partition_route.rst`); the synthesis script now keeps one flop for each array element,
but the routed partition predates that change. The top has its clock trunk and trees and is globally routed,
but its spine and corridors cannot yet carry its nets: the detailed router's first iteration left
435,095 violations, and the top has no routed database, GDS or views. The partition has had two
full `signoff run`s, the top none. What is met and what is open is listed below and in
`signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| tile at full outer density, eight columns | at most 512 cycles | 512 cycles | bench `test=workload` |
| tile at 2:4 outer density | input bound, 264 beats | 264 cycles | bench `test=mixed` |
| core clock, partition, placed | 1.0 GHz at SS 0.63 V 100 C, setup 30 ps, 5% OCV | WNS +21.9 ps, hold +11.8 ps (ideal clocks) | `make place`, commit d074bf9 |
| core clock, partition, routed | as above, SS and FF | sign-off after the ECO: setup -8.5 ps on one port path (SS), hold -0.85 ps (FF), 4 to 5 data slew misses of at most 9.9 ps, clock slew 68.6 ps against 60 at TT (open); 0 router markers | `make finish` (ECO on), commit 450f475, `runs/partition_route.rst` |
| core clock, top, placed | as above, ring 250 MHz | WNS -7.2 ps, hold +22.6 ps (ideal clocks) | `make top-place`, commit 92d4c88 |
| core clock, top, after the tree | as above | WNS -19.5 ps, hold +2.3 ps after repair (estimated wires); -2,718 ps on the global routes, detailed route stopped with 435,095 violations (open) | `make top-route`, commit 92d4c88, `runs/top_route.rst` |
| partition cells | 27,000 estimated (sign-off plan 54,000) | 59,316 synthesised, 61,327 placed | `make synth-partition`, `runs/synthesis.rst` |
| top cells | 12,000 estimated (sign-off plan 24,000) | 28,375 synthesised, 31,327 placed | `make synth-top` |
| partition outline | about 1.3:1 at 53% | 1.29, 52.8% placed (212.5 x 164.2 um) | `make partition-check` |
| unit outline and channels | channels at most 10 um | spine 9.72 um, south and row channels 9.792, 9.6, 9.792 and 9.6 um (rows on the pin tracks), unit 434.8 x 696.1 um | `flow/top/place_partitions.py` |
| spine and south channel tracks | signals within the tracks at each cut | spine row 0: 753 of 1,633 with 32.4 um corridors, south east: 334 of 341; the global route still overflows (open) | `make top-check`, commit 92d4c88 |
| SLVT share | at most 25% of cells at each level | partition 0.4% (routed, after the ECO), top 0.5% (after the tree) | `checks/vt_share.py` |
| stream pins | south edge, ring on the west edge | as specified | `make top-check` |
| routing layers | partition M1 to M6, top M1 to M7, power M8 and M9 | partition routed on M1 to M6; top not routed | floorplan check |
| clock insertion and skew | at most 600 ps and 100 ps, flat | estimated from the top's tree and the routed partition's views: about 517 to 598 ps, 81 ps of skew; not measured flat (open) | `runs/top_route.rst` |
| static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.58% (VDD), 0.75% (VSS); top not measured | `signoff run`, partition |
| function | bench, coverage 90%, mutants 26 of 30 and 14 of 20 | bench passes, coverage 99%, mutants top 28 and 20, partition 25 and 19 (open) | `make ci`, `runs/function.rst` |

The documents are in `doc/`: the specification (`specification.rst`), the interface with every
port and register (`interface.rst`), the bank map (`bank_map.rst`) and the review of the plan
(`design_review.rst`). Run records are in `runs/`.

## RTL freeze

The RTL is frozen at commit 6dde4d6 (the last change under `rtl/`). The runs of this pass made
no RTL change: their misses lie in the floorplan, the clock trees and the routing. Fewer signals
through the top's spine would be an RTL change, and is not made. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit message.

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
