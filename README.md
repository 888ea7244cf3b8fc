# Luangwa-WGU

The Luangwa-WGU is the masked weight-gradient unit of a sparse-training accelerator, one per
compute tile. It computes the transposed output gradient times the activations only at the weights
kept by a two-level structured mask (two to four of every four 4-channel blocks, then 2:4 inside
each kept block), on MXINT8 operands with FP32 accumulation. Eight identical hardened partitions
(`wgu_partition`) each retire 32 kept multiply-accumulates a cycle, and the top (`wgu_top`)
broadcasts the activation stream, routes the gradient and mask streams, merges the eight drains
and runs the register ring. The target is ASAP7 at 1.0 GHz at the slow corner.

![routed unit](runs/pictures/wgu_top_route.png)

The routed unit on the repaired RTL (`runs/top_route.rst`, "Core reset inverter beside its
register", commit 5e914f9, run `build/topflow_s23b`): the eight partitions under the top's M7 straps and
signal wires, with the channels between the rows and the spine between the columns. The routed top
still holds 56 router violations. The placed top is in
`runs/pictures/wgu_top_place_routed_views.png`, the placed partition in `runs/pictures/wgu_partition_place.png` and the routed one in
`runs/pictures/wgu_partition_route.png`.

Commit 28b41d3 repaired four faults at the ports: a ring write answered ok and then lost after a
long core reset, stops after two to five discarded packets and after a packet cut by a core reset,
and 2:4 tiles at 268 cycles in place of 264 (`runs/function.rst`, "Repairs of four port faults").
The routed top and the figures of earlier commits below are of the RTL before the repairs. On the
repaired RTL the partition was laid out again and is **signed off** (SIGNOFF PASS, setup +28.7 ps at
SS, hold +9.7 ps at FF, IR drop 0.83%, `make views` and `make signoff-partition` at commit e29d9cb
and again on its rebuild at commit 180fdd7, `runs/partition_route.rst`, "Repaired RTL with the
balanced tree", and by `make signoff` in a clean clone at commit 8ec61ed, "Clean build by make
signoff"). On its final views the top was placed, given its clock tree, routed and finished
with the channel legaliser counting the cells already placed in each stretch (`make top-finish
THREADS=12`, commit 00b9aa1, run `build/topflow`). Before that change the legaliser stacked the
south channel's long-wire repeaters in one 3 um spot beside the crossing zone, where 703 of the
previous route's 778 violations stood (commit 17de7bc). The detailed step's global route now
overflows by 3,158, none of it in the south channel, with setup -0.3 ps and hold -2.6 ps at SS and
FF together. The detailed route left 129 violations after 17 iterations (44 min), all on M6 and
above, most of them M6 shorts where nets that cross a partition row on M7 jog on M6 over the
partition's supply straps. After its ECO of 652 threshold-voltage swaps, a top sign-off run without
drc passed placement, grid, macros, parasitics, power, corners, constrained, exceptions, clocks,
sdc and ir. It missed setup at SS by 38.3 ps (42 endpoints, the core reset's path from channel A
into the register block in channel C), hold at FF by 19.9 ps (37 endpoints, the reset input and,
by at most 4.8 ps, stream and ring inputs), slew on 175 pins, routing and lvs (2 shorts, and the
wells tool row) (`runs/top_route.rst`, "Channel fill counts the placed cells"). The reset's path
ran from channel A down to its inverter in the south channel and back up. Commit 5e914f9 homes
that inverter beside its register (`make top-finish THREADS=12 TOP_FLOW=build/topflow_s23b`). Its
detailed route left 56 violations, all M6 shorts and spacing over the partitions, and after 518
swaps a sign-off run without drc met setup at every corner and missed hold at FF by 7.8 ps (33
endpoints, stream and ring inputs), with 215 pins over the slew limit and 1 lvs short
(`runs/top_route.rst`, "Core reset inverter beside its register"). No ECO script or
metal patch of the earlier layouts is left outside the flow: the ECO steps are stages of the make
flow and run on every build.

The plan's floorplan has a second revision, derived in the specification (sections Floorplan,
Clocking and Power). Each partition now has every signal pin and `clk` on its long south edge on
M5, and the top flips rows 0 and 2 so that two partitions' pin edges face each other across pin
channels A and B, with one stage register set per column in each. The first floorplan's figures
below are kept with their runs and commits.

The partition was **signed off** on the first floorplan: its fourth full `signoff run` passed every
item (setup +10.1 ps at SS, hold +3.2 ps at FF, clock slew 54.7 ps, IR drop 0.82%, DRC, LVS, the
comparison with the RTL, and 26 of 30 mutants with its own port testbench). On the second
floorplan it was rebuilt from synthesis, routed with 0 router violations and closed by an ECO of
threshold-voltage swaps and hold and slew buffers on the routed database. Its full `signoff run`
then passed every item: the partition is **signed off** on the second floorplan (SIGNOFF PASS,
setup +3.9 ps at SS, hold +6.9 ps at FF, clock slew 42.3 ps at TT, IR drop 0.84% VDD and 0.61%
VSS, power 83.35 mW, `make views` and `make signoff-partition` at commit 5b80915, `runs/partition_route.rst`).

The unit is **not signed off**. On the second floorplan and the RTL before the repairs, the top
is placed, given its clock tree, routed and finished on the routed partition's views
(`runs/top_route.rst`). The activation
stream's lower half enters east of the spine, the south and pin channels are packed at 0.45, the
spine beside the partition rows is kept free of signal wires below M7, each side of the crossing
zone has its own register tree, and the south channel's clock feed is drawn in the trunk's wide
wire. On the fourth routed top (commit ea87868) the global route overflows by 3,583 on the
detailed step's route with setup -12.0 ps and hold +0.4 ps, and sixteen detailed-route iterations
left 53 violations, most of them M6 shorts where the global route sent nets across a partition.
After an ECO of threshold-voltage swaps, a top sign-off run without drc and the function and
logic groups passes placement, grid, macros, power, parasitics, corners, clocks (port skew),
exceptions, constrained, sdc and ir (1.49% VDD, 1.41% VSS), meets setup everywhere, and misses
hold at FF by 19.5 ps on 96 stream inputs, the slew limit on 196 pins, routing and lvs. The
unit's flat clock insertion is 548.7 ps, within its 600 ps, and its skew 165.6 ps, over its
100 ps. On the first floorplan the top was routed for one detailed-route iteration that left
594,101 violations, and its sign-off run failed routing, ir, drc and lvs. Every open item has a
row in `signoff/pending`.

Two causes of the fourth top's hold miss were traced on it. The flow's search for the registers
behind the input ports, which get a raised hold margin in the flow, lost most of them once repair
had buffered the ports, and the register trees' roots ran in default-width M6 and came 54 ps later
than the tree's estimate. The flow now takes the raised margin off the ports' minimum input delay,
so that no search is needed (commit 17de7bc). The roots were drawn in the trunk's wide wire (commit
bdd6bc4). Back in the default width (commit 99dfdcb) they left the channels' M6 overflow about
where it was (1,579 against 1,644 on the first global route), so they are wide again (commit
00b9aa1). Commit b202f79 adds a balancing
step to the partition's clock tree, which on the placed partition narrows the arrivals' spread from
77.7 ps to 21.1 ps at SS, the partition's share of the unit's skew. The balanced tree is now the
default, and the partition built with it on the repaired RTL kept its routed clock arrivals within
52.6 ps at SS.

![placed top, second floorplan](runs/pictures/wgu_top_place_routed_views.png)

## Size

The unit as routed on the first floorplan holds about 603,000 cells, against about 230,000 in the
requirements: eight partitions of 70,633 cells before fill (62,184 synthesised, 10,473
flip-flops, commit 8d99789) and a top of 37,630 cells (commit a63f299). The top synthesises to
about 31,600 cells with 8,088 flip-flops at commit ca15429. Three causes account for the
difference. The kit's flip-flops give only an inverted output, so most registers carry an
inverter. The activation scale file is held in 4,096 bits of flip-flops in each partition,
because no SRAM of the kit fits its shape. The drain FIFO holds another 1,040 bits of
flip-flops in each partition. No cells are added to reach a size and no function is cut to
shrink it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| tile at full outer density, eight columns | at most 512 cycles | 512 cycles | bench `test=workload` |
| tile at 2:4 outer density | input bound, 264 beats | 264 cycles, largest interval 264, over 96 one-tile jobs in a row whose gradient packets change partition order each tile (`tile_cycles_2to4`); 264 with every tile's packets in order 0 to 7 (264.19 and 267 before the gradient credit was returned with the half) | bench `test=workload`, commit 69e1084 |
| core clock, partition, placed | 1.0 GHz at SS 0.63 V 100 C, setup 30 ps, 5% OCV | WNS +21.9 ps, hold +11.8 ps (ideal clocks) | `make place`, commit d074bf9 |
| core clock, partition, routed | as above, SS and FF | SIGNOFF PASS: setup +10.1 ps (SS), hold +3.2 ps (FF), clock slew 54.7 ps at TT, data slew within 320 ps; 0 router violations | `make views` at commit 8d99789, `make signoff-partition` at commit 4cf0201, `runs/partition_route.rst` |
| core clock, top, placed | as above, ring 250 MHz | WNS -7.2 ps, hold +22.6 ps (ideal clocks) | `make top-place`, commit 92d4c88 |
| core clock, top, after the tree | as above | WNS -19.5 ps, hold +2.3 ps after repair (estimated wires); -2,718 ps on the global routes, detailed route stopped with 435,095 violations (open) | `make top-route`, commit 92d4c88, `runs/top_route.rst` |
| core clock, top, stream copies by row | as above | on early partition views: WNS -103.5 ps, hold -8.6 ps after the tree and repair; CUGR overflow 207,947 (open) | `make top-route`, commit 7174f27, `runs/top_route.rst` |
| core clock, top, routed | as above | second route, one detailed-route iteration, 594,101 violations: sign-off setup -450.9 ps (SS, from `grad_tuser`), output -570.1 ps, hold -6.0 ps (FF); global route 144,750 overflow with M7 counted over the partitions (open) | `make top-route top-finish top-handoff` at commit 9492ded, `make signoff-top` at commit 31375af, `runs/top_route.rst` |
| partition cells | 27,000 estimated (sign-off plan 54,000) | 62,184 synthesised, 70,633 routed before fill | `make synth-partition`, commit 8d99789 |
| top cells | 12,000 estimated (sign-off plan 24,000) | 30,325 synthesised (commit 04d40ca), 28,375 before the stream copies | `make synth-top` |
| partition outline | about 1.3:1 at 53%, at most 35,800 um2 | 1.29, 52.2% placed (214.70 x 166.32 um, 35,708 um2), pins on the south edge on M5 | `make partition-check`, commit 2fcf40a |
| partition clock tree, placed | at most 300 ps to every flip-flop and SRAM at SS | SLVT tree, derated arrivals at SS behind the clock pin: placed tree flip-flops 194.3 to 256.8 ps, SRAMs 179.1 to 244.0 ps; routed 183.6 to 255.1 ps and 172.0 to 239.1 ps | `make views-early` and `make views`, commit 5b80915, `runs/partition_route.rst` |
| partition, second floorplan, routed | as the partition above | 0 router violations; after the buffer ECO setup +0.9 ps (SS), hold +10.2 ps (FF) at the flow's final stage; SIGNOFF PASS: setup +3.9 ps (SS), hold +6.9 ps (FF), data slew within 320 ps, clock slew 42.3 ps, IR 0.84% | `make views` and `make signoff-partition`, commit 5b80915, `runs/partition_route.rst` |
| partition, repaired RTL, routed | as the partition above | balanced tree, core at 53.3%: 0 router violations; SIGNOFF PASS: setup +28.7 ps (SS), hold +9.7 ps (FF), clock slew 49.1 ps, IR 0.83%, power 87.10 mW, die 35,710 um2 | `make views` and `make signoff-partition`, commit e29d9cb, `runs/partition_route.rst` |
| unit outline, second floorplan | at most 312,000 um2, channels at most 10 um | 439.392 x 706.32 um (310,352 um2), spine 9.96 um, channels 9.99 um; floorplan check on the placed top passes outline, pins, zones and spine crossings | `make top-check`, commit b0fd406, early partition views |
| top, second floorplan, global route | no overflow, setup within about 5% of the period | routed partition views, fourth top: global route overflow 3,655 before repair (third top 2,779, 5,840 at commit 1eb4213, early views 21,583, first floorplan 144,750); on the detailed step's global route 3,583 with setup -12.0 ps and hold +0.4 ps; 53 router violations after sixteen iterations (open) | `make top-route top-finish TOP_FLOW=build/topflow_v14`, commit ea87868, run `build/topflow_v14`, `runs/top_route.rst` |
| top, second floorplan, routed | setup and hold met at SS and FF, data slew within 320 ps | after the threshold-voltage ECO (518 swaps): sign-off run without drc, setup met, hold -19.5 ps at FF on 96 stream inputs, 196 pins over the slew limit, port skew met (open) | `make top-finish`, `signoff run --only layout,timing,lvs --out build/signoff_top_v14`, commit ea87868, run `build/topflow_v14`, `runs/top_route.rst` |
| top, repaired RTL, routed | no overflow, setup within about 5% of the period, no router violations | core reset inverter homed in channel A: detailed step's global route overflow 2,868 (3,158 at commit 00b9aa1) with setup -10.1 ps and hold +2.2 ps (SS and FF together); 56 router violations after 17 iterations, all on M6 over the partitions (129 at commit 00b9aa1, 778 at commit 17de7bc) (open) | `make top-finish THREADS=12 TOP_FLOW=build/topflow_s23b`, commit 5e914f9, `runs/top_route.rst` |
| top, repaired RTL, signed off | setup and hold met at SS and FF, data slew within 320 ps | after 518 threshold-voltage swaps, sign-off run without drc: 11 groups pass; setup met at every corner, hold -7.8 ps at FF (33 endpoints, stream and ring inputs), 215 pins over the slew limit, 1 lvs short, routing (open); the top of commit 00b9aa1 missed setup by 38.3 ps on the core reset | `signoff run --only layout,timing,lvs --out build/signoff_top_s23b`, commit 5e914f9, run `build/topflow_s23b`, `runs/top_route.rst` |
| unit outline and channels | channels at most 10 um | spine 9.72 um; south, row and north channels 9.79, 9.74, 9.55, 9.74 and 9.77 um (rows on the pin tracks) | `make top-check`, commit 7174f27, early partition views |
| spine and south channel tracks | signals within the tracks at each cut | top of commit 00b9aa1 on the repaired RTL: routed spine crossings 63% (south) against 55%, the others within; along-channel cuts 108% (south), 116% (A), 148% (C) and 106% (B) of their tracks (open) | floorplan check in `make unit-checks`, commit 00b9aa1, run `build/topflow` |
| SLVT share | at most 25% of cells at each level | repaired RTL: partition 3.5% (73,123 cells), top 3.1% (40,980 cells, commit 00b9aa1) | `make check-vt` in `make unit-checks`, `checks/vt_share.py` |
| stream pins | south edge, ring on the west edge | as specified | `make top-check` |
| routing layers | partition M1 to M6, top M1 to M7, power M8 and M9 | partition routed on M1 to M6; top signals routed on M2 to M7, none on M8 or M9 | floorplan check, router's wire report |
| clock insertion and skew | at most 600 ps and 100 ps, flat | top of commit 00b9aa1 on the repaired RTL, flat at SS: insertion 592.2 ps (met), skew 139.5 ps (open); the top of commit 17de7bc measured 608.1 ps and 160.6 ps, the fourth routed top of the second floorplan 548.7 ps and 165.6 ps | `make check-insertion` in `make unit-checks`, commit 00b9aa1, run `build/topflow` |
| flat timing of the unit | setup and hold met at SS and FF in both modes | top of commit 00b9aa1 on the repaired RTL: functional mode setup -38.3 ps (SS, 42 endpoints, core reset into the register block), hold +16.3 ps (SS), -19.9 ps (FF, 39 endpoints, the reset input); shift mode setup met, hold -19.5 ps (FF, 32 endpoints) (open) | `make check-flat` in `make unit-checks`, commit 00b9aa1, run `build/topflow` |
| scan | 35 chains, none mixing clocks | repaired RTL: partition 4 chains, 10,742 flops; unit: all 35 chains of the top of commit 00b9aa1 shift (94,084 flops, Verilator), pass | `make check-scan` in `make unit-checks`, commit 00b9aa1, run `build/topflow` |
| static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.84% (VDD), 0.61% (VSS) on the second floorplan (commit 5b80915); top, fourth routed top of the second floorplan, 1.49% (VDD) and 1.41% (VSS), both in the south channel (met; the third routed top read 2.14% and 3.12%, the first floorplan 54.9% and 55.2%) | `signoff run`, partition at commit 5b80915, top commit ea87868, run `build/topflow_v14` |
| function | bench, coverage 90%, mutants 26 of 30 and 14 of 20 | bench passes (16 items), coverage 99.3% of lines at the top and 99.1% in the partition, mutants top 27 and 20, partition 27 and 19 with its port bench (26 with the top bench alone, which a release counts), commit c2e338d | `make ci`, `runs/function.rst` |

The documents are in `doc/`: the specification (`specification.rst`), the interface with every
port and register (`interface.rst`), the bank map (`bank_map.rst`), the review of the plan
(`design_review.rst`) and the integration notes for the chip (`integration.rst`). Run records are
in `runs/`.

## RTL freeze

The RTL was frozen at commit 6dde4d6. Commit 04d40ca changed `rtl/wgu_top.sv` after it, for a
reason from the top's routing report (`runs/top_route.rst`: 770 nets across the spine at row 0
against 624 tracks): each partition row now has its own register copy of the streams, with the
latencies unchanged, and the bench, coverage and mutant checks were run again on it
(`runs/function.rst`). Commit ca15429 changed it again for the routed top's overflow (144,750 in
global routing, `runs/top_route.rst`): stage register sets by column and pin channel and a chain
of drain merge stages, with the ports' behaviour unchanged and the activation path one cycle
longer. The bench, coverage and mutants were run again (14 of 14 tests, 99.2% of lines, 27 of 30
mutants, `runs/function.rst`). Commit 28b41d3 repaired four faults at the ports, each shown by a test that failed on the
frozen RTL (`runs/function.rst`, "Repairs of four port faults"): the link handshake now holds its
request through a reset, the first short packet after a core reset is dropped (new partition
inputs `act_in_drop`, `grad_in_drop` and `mask_in_drop`), discarded packets are paired in the tag
check, and the partition returns the activation credit 8 ops early so that 2:4 tiles take 264
cycles. The freeze now stands at 28b41d3. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

## Test command

```
make ci
```

This runs the reference model's self-test, the stamp check and its bad case, the kit set-up test,
the floorplan check's bad case, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the partition's flow through placement and the top's synthesis, `signoff run --early` at
both levels, and the floorplan and scan check on the placed partition. `.ci/run` calls it with `THREADS=8`, and it
takes about 35 minutes.

`make signoff` builds both levels from the committed files to GDS and hand-off views, runs
`signoff run` on the partition, builds the top and runs `signoff run` on it (each recording its
figures in `runs/signoff.csv`), and then runs the project's own checks on the routed unit (`make
unit-checks`: flat timing and clock insertion of the whole unit, scan shift at both levels, the
four-state reset check on the final netlists, the SLVT share, and the floorplan targets). The
partition is signed off before the top is built, and the top only if it built. Every other step
runs even when one fails, and the target fails if any did. The builds run at twelve threads
(`SIGNOFF_THREADS`), the count at which the recorded databases were built, since the placer and
routers repeat a result exactly only at a fixed thread count. A clean run takes several hours.

The back end runs by level: `make route finish views` for the partition (clock tree and repair,
global and detailed routing, fill, GDS and views in `build/wgu_partition/views`), then `make
top-handoff` for the top, which reads those views. `ECO=1` (the default) adds the partition's
threshold-voltage ECO on the routed database (`flow/backend/eco.tcl` chooses the swaps,
`flow/backend/eco_apply.py` makes them); `TOP_ECO=1` (the default) does the same at the top. With
`TOP_GUIDES=1` the top's detailed route follows its global route after `flow/top/guides.py` has
mended the guides of nets that jog over a partition or detour across a partition row. It is off by
default, because on the third routed top it made the detailed route worse.

The project's own checks run outside CI: `python3 checks/xcheck/run.py` (four-state reset),
`make check-assertions` (the bench with the RTL's assertions compiled in), `make check-scan`,
`check-vt`, `check-flat`, `check-insertion` and `check-wells`. `make test-checks` and `make test-assertions`
show them failing on their bad inputs. `make check-scan` simulates with Verilator on cell models
that it builds from the kit's Liberty files with Yosys. `SCAN_SIMULATOR=icarus` selects Icarus
Verilog with the platform's cell models, which is fast enough for the partition but not for the
whole unit.

`make check-stamps` reads make's database and fails if a stage's stamp hashes a file that is
neither committed nor built before the stamp by its prerequisites, since such a stamp stops a
clean build with a missing input. `make test-stamps` shows it failing on
`tests/cases/stamps/stamp_case.mk`.

`make check-wells` stands in for sign-off's n-well item at the top, which counts the wells inside
the hardened partitions but not their taps (pending row `wgu_top:lvs:wells`). It merges the
n-wells of the final GDS with KLayout and fails on any region that no tap cell's n-well reaches.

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
| `doc/` | specification, interface, bank map, design review, integration notes |
| `runs/` | table of runs, run records and layout pictures |
