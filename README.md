# Luangwa-WGU

The Luangwa-WGU is the masked weight-gradient unit of a sparse-training accelerator, one per
compute tile. It computes the transposed output gradient times the activations only at the weights
kept by a two-level structured mask (two to four of every four 4-channel blocks, then 2:4 inside
each kept block), on MXINT8 operands with FP32 accumulation. Eight identical hardened partitions
(`wgu_partition`) each retire 32 kept multiply-accumulates a cycle, and the top (`wgu_top`)
broadcasts the activation stream, routes the gradient and mask streams, merges the eight drains
and runs the register ring. The target is ASAP7 at 1.0 GHz at the slow corner.

![routed unit](runs/pictures/wgu_top_route.png)

The last finished layout, as `make signoff` builds it from a clean checkout of commit 8ec61ed
(`runs/top_route.rst`, "Clean build by make signoff"): the eight partitions under the top's M7
straps and signal wires, with the channels between the rows and the spine between the columns.
The placed partition is drawn in `runs/pictures/wgu_partition_place.png` and the routed one in
`runs/pictures/wgu_partition_route.png`.

## Status

The RTL carries the repairs of four port faults (commit 28b41d3, `runs/function.rst`, "Repairs of
four port faults") and the gradient credit repair (commit 109d089, "Gradient credit with the
half"), with which a 2:4 tile takes 264 cycles whatever the partition order of its gradient
packets.

The last finished layout is that of commit 8ec61ed, on the RTL of commit 28b41d3, before the
gradient credit repair. `make signoff` built it in a fresh clone with an empty build folder,
signed the partition off, built and routed the top, ran the top's sign-off with every item, and
then ran `make unit-checks`.

- The partition is **signed off**: SIGNOFF PASS with setup +28.7 ps at SS, hold +9.7 ps at FF,
  clock slew 49.1 ps, IR drop 0.83%, power 87.10 mW, a die of 35,710 um2 and 0 router violations
  (`runs/partition_route.rst`, "Clean build by make signoff").
- The unit is **not signed off**. The top's detailed route left 106 violations after 17
  iterations, 96 of them M6 shorts over partition rows 0 and 1, where nets that cross a partition
  row on M7 jog on M6 over the partition's supply straps. After 435 threshold-voltage swaps the
  top's sign-off run ended SIGNOFF FAIL with 22 groups passing. Setup is met at every corner
  (+12.1 ps at SS), and IR drop (1.62%), power, clocks and port skew pass. It misses hold at FF by
  14.7 ps (122 endpoints, the stream inputs into the skid buffers), the slew limit on 179 pins at
  SS (long-wire repeaters), routing (127 shorts on M6 and M7, 44 supply shorts on V6 and M6, 11
  spacing markers), lvs (1 short), drc (14 markers in 4 rules on the windows it ran) and rtl (632
  registers, 616 of them in the ring domain without a partner). The rtl item passes on that top's
  database just before the scan stitch and fails from the stitched one on, although the stitch
  changes only scan inputs and scan_out drivers, so that row is a `tool:` row and `make
  check-rtl-stitch` stands in (`runs/top_route.rst`, "Register check and the scan stitch").
- `make unit-checks` passed scan shift at both levels (4 chains of 10,742 flops in the partition,
  35 chains of 94,084 in the unit), the four-state reset check on the RTL and final netlists of
  both levels, the n-well taps (8,396 regions), the withdrawn macro, the SLVT share (3.5% and
  2.0%) and the partition's floorplan check. Flat timing met setup in both modes and missed hold
  at FF by 14.6 ps (`func`) and 13.3 ps (`shift`), the clock skew is 143.8 ps against 100 ps, and
  the top's floorplan check fails six track limits at the spine crossings and along the channels.

On the RTL with the gradient credit repair the partition is not signed off yet. Its build at
commit d49da5c missed the VSS drop (1.19%), because the cell grid stopped short of the rails on the
macro halos' edges. With the grid cut inside the halo (commit 88c7d20) the drop is 0.77% on VSS and
0.62% on VDD, but that build's sign-off failed setup by 23.7 ps at SS on the path from `scan_in[0]`
to its chain's first flop, through a slew-split buffer that the ECO put at the far end of a 192 um
net, and routing on one M2 spacing marker beside an activation SRAM's pin
(`runs/partition_route.rst`, "Cell grid inside the macro halo"). Commit 8bf07c6 puts such a
split buffer halfway along the net and adds a stage that routes the nets of leftover router markers
again; its partition build had not finished when this was written. The top has not been laid out
on the repaired RTL, so the unit layout above and the layout figures below are of the RTL before
the gradient credit repair. Every open item has a row in `signoff/pending`. No ECO script or
metal patch of an earlier layout stands outside the flow, because the ECO steps are stages of the make flow and run on every build.

The floorplan is the second revision derived in the specification (sections Floorplan, Clocking
and Power). Each partition has every signal pin and `clk` on its long south edge on M5, and the
top flips rows 0 and 2 so that two partitions' pin edges face each other across pin channels A
and B, with one stage register set per column in each. Earlier layouts and their figures are in
the run records (`runs/index.rst`).

## Size

The unit as laid out at commit 8ec61ed holds about 626,000 cells, against about 230,000 in
the requirements: eight partitions of 73,123 cells (63,257 synthesised, 10,742 flip-flops) and a
top of 40,886 cells (31,868 synthesised, 8,148 flip-flops). Three causes account for the
difference. The kit's flip-flops give only an inverted output, so most registers carry an
inverter. The activation scale file is held in 4,096 bits of flip-flops in each partition,
because no SRAM of the kit fits its shape. The drain FIFO holds another 1,040 bits of
flip-flops in each partition. No cells are added to reach a size and no function is cut to
shrink it.

## Targets and results

Layout figures are those of the clean build of `make signoff` at commit 8ec61ed, on the RTL
before the gradient credit repair.

| target | specification | measured | run |
|---|---|---|---|
| tile at full outer density, eight columns | at most 512 cycles | 512 cycles | bench `test=workload` |
| tile at 2:4 outer density | input bound, 264 cycles | 264 cycles, mean and largest interval over 96 one-tile jobs whose gradient packets come in a new partition order each tile; the RTL of the last layout measured 264.19 (largest 267) (open until laid out) | bench `test=workload`, commit 109d089 |
| core clock, partition | 1.0 GHz at SS 0.63 V 100 C, setup 30 ps, 5% OCV; hold at FF | SIGNOFF PASS: setup +28.7 ps (SS), hold +9.7 ps (FF), clock slew 49.1 ps, data slew within 320 ps; on the gradient credit repair at commit 88c7d20 setup -23.7 ps (SS) and one router marker (open) | `make signoff`, `runs/partition_route.rst` |
| core clock, top | as above, ring 250 MHz | setup +12.1 ps (SS); hold -14.7 ps at FF on 122 stream input endpoints (open) | `make signoff`, `runs/top_route.rst` |
| flat timing of the unit | setup and hold met at SS and FF in both modes | setup met in both modes at SS and FF (func +10.6 ps at SS); hold met at SS (+27.6 ps) and missed at FF, func -14.6 ps on 120 endpoints and shift -13.3 ps on 108, the stream inputs into the skid buffers (open) | `make check-flat` in `make unit-checks` |
| clock insertion and skew | at most 600 ps and 100 ps, flat | flat at SS over 93,684 flip-flops and 88 SRAMs: insertion 589.6 ps (met); skew 143.8 ps, from g_column[1].u_act_south/out_data[16]_reg to u_part4/act_data[154]_reg (open) | `make check-insertion` in `make unit-checks` |
| data slew | at most 320 ps | partition met; top 179 pins over at SS, worst 0.711 ns (open) | `make signoff` |
| routing | no router violations, no shorts | partition 0; top 106 router violations, at sign-off 127 signal shorts, 44 supply shorts and 11 spacing markers on M6, M7 and V6 (open) | `make signoff`, `runs/top_route.rst` |
| DRC and LVS | clean | partition passes both; top drc 14 markers in 4 rules on 625 of 3,124 windows, lvs 1 short (open) | `make signoff` |
| netlist against the RTL | equal | partition passes; top `equiv` passes, `rtl` finds 632 of 8,032 registers unproved or different (open, a `tool:` row: it passes on the top before the scan stitch) | `make signoff`, `make check-rtl-stitch` |
| static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.83%; top 1.62% (VDD) and 1.56% (VSS); the partition on the gradient credit repair read 1.19% on VSS at commit d49da5c and 0.77% at commit 88c7d20 | `make signoff` |
| power | none given | partition 87.10 mW; unit 735.1 mW | `make signoff` |
| partition outline | about 1.3:1, at most 35,800 um2 | 214.704 x 166.32 um (35,710 um2), pins on the south edge on M5 | `make signoff` |
| unit outline and channels | at most 312,000 um2, channels at most 10 um | 310,351 um2; spine 9.96 um, channels 9.99 um | `make signoff`, floorplan check in `make unit-checks` |
| spine and channel tracks | signals on at most 55% of the tracks at each cut | spine crossings 64% (south) and 56% (channel A); along-channel cuts 109% (south), 113% (A), 140% (C) and 105% (B) (open) | floorplan check in `make unit-checks` |
| SLVT share | at most 25% of cells at each level | partition 3.5% of 73,123 cells, top 2.0% of 40,886 | `make check-vt` in `make unit-checks` |
| scan | 35 chains, none mixing clocks | partition 4 chains of 10,742 flops; unit 35 chains of 94,084 flops shift in Verilator, none mixing clocks | `make check-scan` in `make unit-checks` |
| stream pins | south edge, ring on the west edge | as specified | floorplan check |
| routing layers | partition M1 to M6, top M1 to M7, power M8 and M9 | as specified | floorplan check, router's wire report |
| function | bench, coverage 90%, mutants 26 of 30 and 14 of 20 | top: bench 16 of 16, 99.35% of lines, mutants 27 of 30 and 20 of 20; partition: 15 of 15, 99.1%, 27 of 30 and 19 of 20 with its port bench | `signoff run --only design,bench,coverage,mutants`, commit 4b19aeb, `runs/function.rst` |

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
cycles. Commit 109d089 returns a gradient slot's credit with the activation half's, because the
workload run failed at 264.19 cycles a 2:4 tile once each tile's gradient packets came in a new
partition order (commit 5f7a0f3, `runs/function.rst`, "Gradient packets in a changing partition
order"). The freeze now stands at 109d089. A later RTL change needs a reason from a report, a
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
routers repeat a result exactly only at a fixed thread count. A clean run at commit 8ec61ed took
about 3 h for the partition, 39 min for its sign-off, 4 h for the top, 2 h 10 min for the top's
sign-off and 1 h 11 min for `make unit-checks`. The stamps hash the content of each stage's
inputs, so a run that is stopped resumes from the last stage it finished.

The back end runs by level: `make route finish views` for the partition (clock tree and repair,
global and detailed routing, fill, GDS and views in `build/wgu_partition/views`), then `make
top-handoff` for the top, which reads those views. `ECO=1` (the default) adds the partition's
threshold-voltage ECO on the routed database (`flow/backend/eco.tcl` chooses the swaps,
`flow/backend/eco_apply.py` makes them, and `flow/backend/eco_buffers.tcl` adds hold and slew
buffers); `TOP_ECO=1` (the default) does the swaps at the top. `make mend` then unroutes the nets
of any router marker that the partition's last detailed route left and routes them again
(`flow/backend/route_mend.tcl`, at most `MEND_ROUNDS` rounds) before the finishing step. With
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

`make check-rtl-stitch` stands in for sign-off's rtl item at the top, which fails the stitched
top although the scan stitch changes only scan inputs and scan_out drivers (pending row
`wgu_top:rtl:registers`). It compares the databases before and after the stitch with
`checks/scan/stitch_only.py` and then runs sign-off's rtl item on the database before the stitch.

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
