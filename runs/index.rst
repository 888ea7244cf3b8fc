Runs
====

Every run below was made with the scripts of the commit it names and can be repeated with the
make target in the table. Timing is at the slow corner (SS, 0.63 V, 100 C) with the flow's
constraints. At placement the clocks are ideal and parasitics are estimated from placement.
Overflow and DRC counts come from routing and are blank until a level is routed. Records of the
runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um², cells and macros)
     - record
   * - ``wgu_partition``
     - first placement (``make place``, commit a4f1c8b)
     - placement
     - -518.4
     - -826.7
     - 3.3
     -
     -
     - 60.0% of a 198.3 x 153.4 um core
     - ``partition_place.rst``
   * - ``wgu_partition``
     - timing fixes (commit b5f010e)
     - placement
     - +18.1
     - 0
     - +10.8
     -
     -
     - 18,002 in a 195.3 x 151.2 um core (61.0%)
     - ``partition_place.rst``
   * - ``wgu_partition``
     - core sized for the placed area (commit 9658f6b)
     - placement
     - +13.2
     - 0
     - +11.9
     -
     -
     - 18,022 in a 210.4 x 162.0 um core (52.9%)
     - this table
   * - ``wgu_partition``
     - clock tree and global route on a copy of the first placement (commit 370b480)
     - global route, repaired, detailed route not run
     - -957
     - -55.1
     - -75.3
     - 43 (42 on M5)
     -
     - 63.4% of a 198.3 x 153.4 um core
     - ``partition_route.rst``
   * - ``wgu_top``
     - first placement, nearest-channel seeding, no repair (commit 52e2434)
     - placement
     - -5,880
     - -4,423
     - +43.7
     -
     -
     - 3,780 of cells in the channels
     - ``top_place.rst``
   * - ``wgu_top``
     - connectivity placement on a 197.4 x 153.4 um partition (commit c9c3e26)
     - placement
     - +2.4
     - 0
     - +34.2
     -
     -
     - 20.4% of the channels, unit 404.6 x 652.3 um
     - ``top_place.rst``
   * - ``wgu_top``
     - scan added, on the 212.5 x 164.2 um partition (commit 6e2e2bd)
     - placement
     - -15.1
     - -0.153
     - +24.4
     -
     -
     - 21.6% of the channels, unit 434.8 x 696.1 um
     - ``top_place.rst``

   * - ``wgu_partition``
     - channels between the activation SRAMs kept free (commit d074bf9)
     - placement
     - +21.9
     - 0
     - +11.8
     -
     -
     - 17,984 in a 210.4 x 162.0 um core (52.8%)
     - ``partition_place.rst``
   * - ``wgu_partition``
     - clock gates at ICGx4, two buffers an SRAM, detailed route at 12 threads (commit ab1a187)
     - finished (fill, extraction, GDS)
     - -72.2
     - -1.5
     - -3.1
     - 0 (global route)
     - 0 router markers
     - 66,287 cells, 54.7% before fill
     - ``partition_route.rst``
   * - ``wgu_top``
     - trial on views from the partition's tree database, in ``build/toptrial`` (scripts as they stood from commit 7dbee83 to ab1a187)
     - global route, detailed route stopped in track assignment
     - -2,759 (global route, no repair)
     - -1,118
     - -125.1
     - wire overflow 178,423 (CUGR)
     -
     - 5,199 of cells in the channels (32,749 cells)
     - ``top_route.rst``
   * - ``wgu_top``
     - trunk, delay chains and CUGR on the partition's global-route views (commit ab1a187)
     - global route, detailed route not finished
     - -2,308 (global route, no repair); -68.6 after post-tree repair
     - -663.7
     - -146.8
     - wire overflow 162,181 (CUGR)
     -
     - 32,626 cells
     - ``top_route.rst``

   * - ``wgu_partition``
     - threshold-voltage ECO on the routed database, 92 swaps (commit 450f475); figures from sign-off
     - finished (fill, extraction, GDS)
     - -8.5
     - -0.008
     - -0.85
     - 0 (global route)
     - 0 router markers
     - 66,287 cells, 54.7% before fill
     - ``partition_route.rst``
   * - ``wgu_top``
     - drain buffers in the row channels, 32.4 um corridors (commit 92d4c88)
     - detailed route's first iteration ended, stopped in the second
     - -2,718 (global route, no repair); -19.5 after post-tree repair
     - -1,121.7
     - -127.6
     - wire overflow 131,754 (CUGR)
     - 435,095 router violations
     - 31,970 cells
     - ``top_route.rst``
   * - ``wgu_partition``
     - rebuilt from synthesis: chains ending on cleared flops, clusters of 20 within 35 um, repair
       margins, one flop for each array element; ECO of 230 swaps (commit 8d99789); figures from
       sign-off
     - finished (fill, extraction, GDS, views), full sign-off run
     - +10.1
     - 0
     - +3.2
     - 0 (global route)
     - 0 router violations
     - 70,633 cells before fill, 52.3% placed
     - ``partition_route.rst``
   * - ``wgu_top``
     - a stream copy for each row, copies and split drain stages in the row channels, on early
       partition views (commits 04d40ca and 4955a0b)
     - global route
     - -18,697 (global route, no repair); -164.1 after post-tree repair
     - -20.9
     - -115.1
     - wire overflow 393,922 (CUGR)
     -
     - 40,131 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - as above, with a register tree for each channel (commit 07f1bb8)
     - global route
     - -15,265 (global route, no repair); -72.7 after post-tree repair
     - -2.6
     - -21.7
     - wire overflow 288,739 (CUGR)
     -
     - 37,887 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - as above, each drain stage whole in the channel below its row (not committed)
     - global route
     - -26,618 (global route, no repair); -153.1 after post-tree repair
     - -28.5
     - -143.4
     - wire overflow 445,780 (CUGR)
     -
     - 39,118 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - as above, each drain stage whole in a shared row channel (not committed)
     - placement failed (37 cells not legalised)
     -
     -
     -
     -
     -
     -
     - ``top_route.rst``
   * - ``wgu_top``
     - stream copies in the spine beside their rows, channel trees, on early partition views
       (commit 7174f27)
     - global route
     - -24,191 (global route, no repair); -103.5 after post-tree repair
     - -10.9
     - -8.6
     - wire overflow 207,947 (CUGR)
     -
     - 37,703 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - final partition views, CUGR on M2 to M7 (``make top-cts`` at commit d6badf5, global route
       by hand)
     - global route
     - -27,934 (global route, no repair); -151.1 after post-tree repair
     - -10.5
     - 13.8
     - wire overflow 220,251 (CUGR)
     -
     - 37,623 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - M8 at no capacity so that M7 counts over the partitions, FastRoute (``make top-route``,
       commit 65a1198)
     - global route
     - -254.0 (global route, no repair)
     -
     - -9.9
     - 143,165 (FastRoute)
     -
     - 37,630 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - as above with the drain stages spread west and the register block north (not committed)
     - global route
     - -269.2 (global route, no repair); -157.9 after post-tree repair
     -
     - -83.6
     - 174,804 (FastRoute)
     -
     - 37,212 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - first route to GDS, one detailed-route iteration (``make top-route top-finish``, commits
       65a1198 and a63f299)
     - GDS and views
     - -508.6 (sign-off, SS); flat -592.6
     - -111.2 (sign-off)
     - -14.2 (sign-off, FF)
     - 143,165 (FastRoute)
     - 570,328 (router)
     - 406,920 cells with fill
     - ``top_route.rst``
   * - ``wgu_top``
     - spine taps and clock-cell fixes, with row 0's drain stage in the spine (not committed)
     - global route
     - -206.2 (global route, no repair); -33.7 after post-tree repair
     -
     - -104.0
     - 142,585 (FastRoute)
     -
     - 37,642 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - second route to GDS with the spine taps and clock-cell fixes, one detailed-route iteration
       (``make top-route top-finish top-handoff``, commit 9492ded, detailed step at 12 threads)
     - GDS, views and full sign-off
     - -450.9 (sign-off, SS), outputs -570.1; flat -606.9
     - -113 (sign-off)
     - -6.0 (sign-off, FF); flat -25.2
     - 144,750 (FastRoute)
     - 594,101 (router); 88,556 (sign-off)
     - 404,473 cells with fill
     - ``top_route.rst``
   * - ``wgu_partition``
     - second floorplan, buffer ECO and sign-off (``make views THREADS=10``,
       ``make signoff-partition``, commit 5b80915)
     - GDS, views and full sign-off (SIGNOFF PASS)
     - +3.9 (sign-off)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0 (router)
     - 11,106 um² cells, 35,710 um² die
     - ``partition_route.rst``
   * - ``wgu_top``
     - second floorplan on early partition views (``make top-route``, commits b0fd406 and
       c3660ee), stopped before detailed routing
     - global route
     - -445.1 (global routes)
     - -14.5
     - -12.9 (global routes)
     - 21,583 (FastRoute)
     -
     - 41,112 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - second floorplan on the routed partition's views, pins split and channels at 0.45
       (``make top-route TOP_FLOW=build/topflow_v8``, commit 1eb4213), global route before repair
     - global route
     - -147.0 (global routes)
     -
     - -15.8 (global routes)
     - 5,840 (FastRoute)
     -
     - 41,213 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - as above, after repair at global route, ten detailed-route iterations
     - detailed route
     - -224.4 (fresh global routes)
     - -16.8
     - -6.2 (fresh global routes)
     - 7,483 (FastRoute)
     - 755 (router; 31,943 after the first pass)
     - 41,988 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - spine beside the rows kept for M7 (``make top-route``, commit b4e79aa, ``build/topflow_v11``), sixteen detailed-route iterations, then finishing
     - finished
     - -138.5 (extracted)
     - -4.5
     - -45.5 (FF, extracted)
     - 4,098 (FastRoute, detailed step)
     - 149 (router; 28,453 after the first pass)
     - 41,801 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - and a register tree for each side of the crossing zone (commit 6091a46, ``build/topflow_v12``)
     - finished
     - -160.0 (extracted)
     - -6.2
     - -33.3 (FF, extracted)
     - 3,312 (FastRoute, detailed step)
     - 58 (router; 26,713 after the first pass)
     - 40,776 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - as above with the threshold-voltage ECO (493 swaps, ``TOP_ECO``, commit 892de3e)
     - finished
     - +7.3 (extracted)
     - 0.0
     - -31.0 (FF, extracted)
     - as above
     - 58 (router)
     - 40,776 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - south channel's clock feed in the trunk's wide wire, detailed route from the stored guides, swap ECO (351 swaps, commit 61dc603, ``build/topflow_v13c``)
     - finished
     - +3.3 (extracted)
     - 0.0
     - -9.5 (FF, extracted)
     - 3,452 (FastRoute, detailed step)
     - 64 (router; 27,388 after the first pass)
     - 40,680 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - port registers' hold margin raised to 35 ps in the flow, M8 and M9 at 5.4 um, rebuilt from synthesis (``make top-route``, commit ea87868, ``build/topflow_v14``)
     - global route with repair
     - +10.1 (global routes, after repair)
     - 0.0
     - +5.3 (against the raised margin)
     - 3,655 (FastRoute, before repair)
     -
     - 42,123 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - as above, routed in detail, swap ECO (518 swaps), finished (commit ea87868, ``build/topflow_v14``)
     - finished
     - +16.7 (extracted)
     - 0.0
     - -31.5 (FF, extracted, against the raised margin)
     - 3,583 (FastRoute, detailed step)
     - 53 (router; 28,129 after the first pass)
     - 42,123 cells before fill
     - ``top_route.rst``
   * - ``wgu_partition``
     - balanced clock tree (``CTS_BALANCE=1``, commit b202f79), post-tree repair
     - tree and repair
     - +7.0 (estimated wires)
     - 0.0
     - +4.8
     - n/a
     - n/a
     - 70,817 cells
     - ``partition_route.rst``
   * - ``wgu_partition``
     - repaired RTL, balanced tree, core at 53.3% (``make views`` and ``make signoff-partition``,
       commit e29d9cb), SIGNOFF PASS
     - signed off
     - +28.7
     - 0.0
     - +9.7
     - 0
     - 0
     - 73,123 cells before fill
     - ``partition_route.rst``
   * - ``wgu_top``
     - repaired RTL on the partition views of the 53% build (commit 5b4543f), global route only
     - global route
     - -146.6 (before repair)
     -
     - -39.7
     - 4,854
     -
     -
     - ``top_route.rst``
   * - ``wgu_top``
     - repaired RTL on the final partition views, core reset and enables in channel A, trees cut
       by channel (``make top-route THREADS=12``, commit cad7074, ``build/topflow``)
     - detailed route, 16 of its 17 iterations
     - -4.7
     - 0.0
     - -0.2
     - 5,310
     - 1,430 (router, last iteration running)
     - 42,404 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - register roots in the default width (``make top-route THREADS=12``, commit 99dfdcb,
       ``build/topflow``), stopped after two detailed-route iterations
     - detailed route, stopped
     - -1.4
     - 0.0
     - -1.3
     - 5,571
     - 9,535 (router, second iteration)
     - 42,411 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - port hold margin on the input delays (``make top-route THREADS=12``, commit 17de7bc,
       ``build/topflow``), finishing step after 484 swaps, flow constraints; sign-off run without
       drc: hold -21.0 ps at FF, 201 slew pins, 45 lvs shorts
     - finishing
     - +7.0
     - 0.0
     - -44.2 (ports 25 ps tighter than sign-off)
     - 3,713
     - 778 (router, 703 in one spot of the south channel)
     - 40,949 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - channel fill counting placed cells (``make top-finish THREADS=12``, commit 00b9aa1,
       ``build/topflow``), finishing step after 652 swaps, flow constraints; sign-off run without
       drc: setup -38.3 ps at SS, hold -19.9 ps at FF, 175 slew pins, 2 lvs shorts
     - finishing
     - -38.3
     - -0.4
     - -33.3 (ports 25 ps tighter than sign-off)
     - 3,158
     - 129 (router, all on M6 and above)
     - 40,980 cells
     - ``top_route.rst``
   * - ``wgu_top``
     - core reset inverter homed in channel A (``make top-finish THREADS=12``, commit 5e914f9,
       ``build/topflow_s23b``), finishing step after 518 swaps, flow constraints; sign-off run
       without drc: setup met, hold -7.8 ps at FF, 215 slew pins, 1 lvs short
     - finishing
     - -0.5
     - not read
     - -18.5 (ports 25 ps tighter than sign-off)
     - 2,868
     - 56 (router, all on M6)
     - not read
     - ``top_route.rst``
   * - ``wgu_top``
     - clean build of ``make signoff`` (commit 8ec61ed, RTL of commit 28b41d3), finishing step after
       435 swaps, flow constraints; full sign-off run: setup met, hold -14.7 ps at FF, 179 slew
       pins, routing, lvs, drc and rtl open
     - finishing
     - -1.7
     - -0.0
     - -27.8 (ports 25 ps tighter than sign-off)
     - 3,210
     - 106 (router, 96 M6 shorts)
     - 470,802 cells with fill
     - ``top_route.rst``
   * - ``wgu_partition``
     - gradient credit repair (``make signoff`` at commit d49da5c), finishing step; sign-off fails
       only the VSS drop (1.19%)
     - finishing
     - +11.3
     - 0.0
     - +10.7
     - n/a
     - 0 (router)
     - 72,878 cells before the ECO
     - ``partition_route.rst``
   * - ``wgu_partition``
     - cell grid inside the macro halo (``make views THREADS=12`` and ``make signoff-partition``,
       commit 88c7d20), finishing step; sign-off fails setup (-23.7 ps) and routing (1 marker)
     - finishing
     - -29.1
     - -0.0
     - +10.1
     - n/a
     - 1 (router, M2 spacing)
     - 72,825 cells before the ECO
     - ``partition_route.rst``
   * - ``wgu_top``
     - study with a 50 ps hold margin at the data ports, on the views of the partition of commit
       d49da5c, three threads, global route and its repair
     - global route
     - -50.0 (estimated wires)
     - -0.6
     - -110.0
     - 2,597
     - n/a
     - 40,947 cells
     - ``top_route.rst``

The function runs (bench, coverage and mutants at both levels) are recorded in
``function.rst``, the cell counts of both levels in ``synthesis.rst``, and the four-state reset
check in ``xcheck.rst``. The scan shift simulation (``make check-scan``) passed on the third
partition placement: four chains of 2,615, 2,615, 2,615 and 2,614 flops shifted a preload and a
walking one in 1,179 s of Icarus simulation. ``checks/vt_share.py`` counts 1 SLVT cell of 61,327
in that placement and 1.3% of 31,327 cells in the top placement with scan.

The third partition run was repeated in a clean clone by ``.ci/run`` (``THREADS=8``) and gave the
same slack to the tenth of a picosecond.

``make signoff`` at commit 8ec61ed, in a fresh clone with an empty build folder, rebuilt the
partition to the signed-off database (same sha256) and passed its sign-off again with
``runs/signoff.csv`` unchanged. It then built, routed and finished the top, whose figures equal
those of ``build/topflow`` wherever both were read, ran the top's full sign-off (SIGNOFF FAIL,
recorded in ``runs/signoff.csv``) and ``make unit-checks`` (``partition_route.rst`` and
``top_route.rst``, "Clean build by make signoff").

On the second routed top the scan shift simulation, now in Verilator, passed all 35 chains of the
unit (91,371 flops) in about seven minutes, compile included; see ``top_route.rst``.

On the routed partition of commit 8d99789 the scan shift simulation passed four chains of 2,619,
2,619, 2,619 and 2,616 flops, the four-state reset check passed on the final netlist, and
``checks/vt_share.py`` counts 866 SLVT cells of 70,633 (1.2%); see ``partition_route.rst``.
