Runs
====

Each row is one run that decided something; its record is named in the last
column.  Timing is setup WNS and TNS at the slow corner and hold WNS at the
fast corner, with placement parasitics and ideal clocks until a clock tree
exists.  Overflow is global routing's; DRC is the router's count.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - yt_slice
     - synthesis, LANES = 8 and 7
     -
     -
     -
     -
     -
     - 9,840 (LANES = 8)
     - sizing.rst
   * - yt_slice
     - detailed placement, earlier RTL
     - -107
     - not kept
     - not kept
     - 0 (trial route)
     - not run
     - about 6,300
     - slice_place.rst
   * - yt_slice
     - global placement, commit ee92ecb
     - +8.0
     - 0
     - -7.6
     - not routed
     - not run
     - 10,717 with macros (47%)
     - slice_place.rst
   * - yt_engine
     - detailed placement, before the spare AR entry
     - -51.3
     - -2,780
     - -5.3
     - 0
     - not run
     - 194,068 with slices (65%)
     - engine_place.rst
   * - yt_engine
     - detailed placement, commit 9b835a0
     - +5.9
     - 0
     - -5.4
     - not routed
     - not run
     - 195,212 with slices (65%)
     - engine_place.rst
   * - yt_engine
     - detailed placement, scan in the top
     - -57.4
     - -435.6
     - +2.0
     - not routed
     - not run
     - not kept
     - engine_place.rst
   * - yt_engine
     - detailed placement, one-hot rank
     - -29.9
     - -62.8
     - +2.4
     - not routed
     - not run
     - 195,899 with slices (65%)
     - engine_place.rst
   * - yt_slice
     - clock tree, first (own macro taps on tree nets)
     - -292.1
     - not kept
     - not kept
     - not routed
     - not run
     - not kept
     - slice_route.rst
   * - yt_slice
     - clock tree, second (commit d7d3e20 RTL)
     - -81.0
     - -12,673
     - -137.0
     - not routed
     - not run
     - +4.0% over placement
     - slice_route.rst
   * - yt_slice
     - clock tree, third (commit 311775a)
     - -24.3
     - -440
     - -51.9
     - not routed
     - not run
     - 11,301 with macros (49%)
     - slice_route.rst
   * - yt_slice
     - global route, third tree
     - -57.8
     - -6,850
     - not kept
     - 0
     - not run
     - 11,301 with macros (49%)
     - slice_route.rst
   * - yt_engine
     - clock tree, stock register tree and slice trunk (commit 1e71119)
     - -145.6
     - -560
     - +10.0
     - not routed
     - not run
     - 38,918 cells without taps
     - engine_route.rst
   * - yt_engine
     - global route, no repair
     - -276.0
     - -97,325
     - -44.5
     - 0
     - not run
     - 38,918 cells without taps
     - engine_route.rst
   * - yt_slice
     - routed and GDS, third tree (flow final report, slow corner)
     - -45.6
     - -2,634
     - -38.8 (slow corner)
     - 0
     - 0
     - 11,301 with macros (49%)
     - slice_route.rst
   * - yt_engine
     - detailed route, first pass (unfinished)
     - not measured
     - not measured
     - not measured
     - 0
     - 26,313 after the first pass
     - 38,918 cells without taps
     - engine_route.rst
   * - yt_slice
     - whole sign-off run on the routed slice (``--record``)
     - -45.6
     - -2,634
     - -39.5
     - 0
     - 0 (sign-off DRC passes)
     - 8,083 cells
     - slice_eco.rst
   * - yt_engine
     - clock tree, second pass (split gates, register tree delay line, commit 3e5b98c)
     - -184.3
     - -8,010
     - +10.0
     - not routed
     - not run
     - not kept
     - engine_route.rst
   * - yt_engine
     - routed and GDS, second pass (whole sign-off run, slow and fast corner)
     - -404.9
     - -244,806
     - -92.3
     - 0
     - 38 after five passes
     - 198,669 with slices (66%)
     - engine_route.rst
   * - yt_slice
     - whole sign-off run after the ECO (``flow/yt_slice/eco.tcl``, fourth run)
     - -38.3
     - -997
     - -1.0
     - 0
     - 0 (sign-off DRC passes)
     - 8,300 cells
     - slice_eco.rst
   * - yt_engine
     - clock tree, third pass (``repair_design`` after the tree, commit 5b564db)
     - -138.4
     - -1,920
     - +1.1
     - not routed
     - not run
     - not kept
     - engine_route.rst
   * - yt_engine
     - global route, third pass, with its repair
     - -225.2
     - -99,451
     - -37.9
     - 0
     - not run
     - not kept
     - engine_route.rst
   * - yt_engine
     - routed and GDS, third pass (whole sign-off run)
     - -287.4
     - -117,300
     - -39.8
     - 0
     - 0 after eight passes
     - 6,906 cells
     - engine_route.rst
   * - yt_engine
     - tree stage, fourth pass (1.6:1 outline, one trunk, leaf stage by hand), try 5
     - -171.0 at the start of repair
     - -41,704 at the start of repair
     - 3,653 hold buffers
     - not routed
     - not run
     - 198,457 design area at the tree stage
     - engine_pass4.rst
   * - yt_engine
     - global route, fourth pass, with its repair
     - -321.1
     - -59,405
     - -21.8 (8 endpoints)
     - 0
     - not run
     - not kept
     - engine_pass4.rst
   * - yt_engine_eco
     - late change on the third pass's routed base (test), routed and GDS
     - -287.4
     - -117,202
     - -40.3
     - 0
     - 0 on the 41 rerouted nets
     - no cell added, resized or moved
     - engine_eco.rst
   * - yt_slice
     - routed and GDS, fourth pass, run s4 (whole sign-off run, no ECO)
     - -48.9
     - not kept
     - -15.5
     - 0
     - 0 after detailed routing
     - not kept
     - slice_pass4.rst
   * - yt_engine
     - routed fifth pass (run e6) after the scripted timing ECO, run e9 (whole sign-off run)
     - -73.4
     - -671
     - -7.8 (17 endpoints)
     - incremental
     - 0 after seven passes
     - 228 cells added or resized, 916 swapped to SLVT
     - engine_pass6.rst
   * - yt_engine
     - run e9 after two more ECO rounds, runs e11 and e12 (whole sign-off run of run e12)
     - -1.75
     - -1.75
     - -1.35 (4 endpoints)
     - incremental
     - 0 after six passes (run e12)
     - run e11: 38 added or resized, 116 swapped to SLVT, one gate moved; run e12: 4 added, 9 swapped, one repeater moved
     - engine_pass7.rst
   * - yt_engine
     - run e12 after a fourth ECO round, run e13 (whole sign-off run)
     - +11.8
     - 0
     - +4.9
     - incremental
     - 0 after five passes
     - 93 added or resized (69 of them hold cells), 173 swapped to SLVT
     - engine_pass8.rst
   * - yt_engine
     - fifth pass's floorplan to global routing with the slice's views on the pin's slew (run p9, not routed)
     - -185.8
     - -1,803
     -
     - 0
     -
     - 466 buffers at placement, 373 at global routing
     - engine_pass8.rst
   * - yt_engine
     - run p9's placement routed on the slice's views on the pin's slew, run p10 (whole sign-off run)
     - -193.0
     - -17,750
     - -25.7 (59 endpoints)
     - 0
     - 0 after detailed routing
     - 199,513 with slices (65.1%)
     - engine_pass9.rst
   * - yt_engine
     - run p10 after one ECO round, run p10e (quick sign-off run)
     - -237.4
     - -3,304
     - -19.0 (111 endpoints)
     - incremental
     - 0 after detailed routing
     - 579 added or resized (364 of them hold cells), 858 swapped to SLVT
     - engine_pass9.rst
   * - yt_engine
     - run p10e after a second ECO round (quick sign-off run)
     - -120.3
     - -825
     - -19.0 (41 endpoints)
     - incremental
     - 0 after detailed routing
     - 313 added or resized (220 of them hold cells), 435 swapped to SLVT
     - engine_pass9.rst
   * - yt_engine
     - run p10e after a third ECO round (port register leaves, slice 4's tap), run p11e (quick sign-off run)
     - -16.8
     - -41
     - -22.4 (70 endpoints)
     - incremental
     - 0 after detailed routing
     - 1,301 added or resized (1,072 of them hold cells), 439 swapped to SLVT
     - engine_pass10.rst
   * - yt_engine
     - run p11e after a DRC step (a clock gate moved a site, 81 hold cells), run p11f (quick sign-off run)
     - -37.4
     - -240
     - -14.1 (43 endpoints)
     - incremental
     - 0 after detailed routing
     - 82 added or resized (81 of them hold cells)
     - engine_pass10.rst
   * - yt_engine
     - run p11e after a fourth ECO round (SDC read against the present tree, reg_rdata's hold cells taken back, the DRC marker's clock gate moved), run p12a (quick sign-off run)
     - -41.6
     - -175
     - -4.3 (1 endpoint)
     - incremental
     - 0 after detailed routing
     - 213 added or resized (211 of them hold cells), 8 swapped to SLVT, 10 hold cells taken back
     - engine_pass11.rst
   * - yt_engine
     - run p12a after a fifth ECO round (surplus hold cells out, port leaves swapped, slow nets split), run p12c (quick sign-off run)
     - pass
     - 0
     - -2.0 (1 endpoint)
     - incremental
     - 0 after detailed routing
     - 18 added or resized (11 slew buffers, 7 hold cells), 47 swapped to SLVT, 16 buffers taken out, 5 clock leaves swapped
     - engine_pass11.rst
   * - yt_engine
     - run p12c after a sixth ECO round (one input buffer to RVT), run p12d (quick sign-off run)
     - +2.5
     - 0
     - +0.7
     - none (a swap keeps every wire)
     - 0
     - 1 swapped to RVT
     - engine_pass11.rst
   * - yt_engine_eco
     - late change on run p12d's base with the long cell nets at twice the spacing, trial run e14 (quick sign-off run)
     - +2.5
     - 0
     - +0.7
     - incremental, 47 nets
     - 0 after detailed routing
     - none (no cell swapped; 5 nets on the spaced rule)
     - engine_pass11.rst
   * - all
     - ``make signoff`` at commit 0faea4d on the routed databases of runs s5e2 and p12d, run rel20 (release 1.0)
     - +2.5
     - 0
     - +0.7
     - as runs s5e2 and p12d
     - 0 (sign-off's DRC on all three layouts)
     - as runs s5e2 and p12d; the late change built anew as on run e14
     - release.rst
   * - yt_engine
     - RTL bench only, sustained workload with lists of 3 to 5 blocks, commits 8d1920e to 10170c2 (not laid out)
     -
     -
     -
     -
     -
     -
     - workload.rst
   * - yt_slice
     - make from an empty build folder to GDS with the slice's ECO, run s14, commit 3eb5410
     - +4.7
     - 0
     - +0.6
     - 0
     - 0 after detailed routing
     - 7,892.5 standard cells; core 49.5% full with macros
     - slice_rebuild.rst
   * - yt_engine
     - global route, run t15, commit 10170c2, on the plain views of run s14's slice, four threads
     - -32.5
     - -40.3
     - -14.8 (the flow's own report, one corner)
     - 0
     - not run
     - 199,093 with the slices, 65% utilization
     - engine_trial_t15.rst
   * - yt_slice
     - make from an empty build folder to GDS with the slice's ECO, run s15, commit 10170c2, twelve threads; ECO and finish again with the SDC against the tree
     - +6.6 (the flow's final report)
     - 0
     - +3.6 (the flow's final report)
     - 0
     - 0 after detailed routing
     - 11,744 with macros, 58,622 instances
     - slice_rebuild.rst
   * - yt_slice
     - whole sign-off of run s15, commit a66235c: fails the die area goal (24,360 um2) and the static drop (1.36%)
     - +6.6
     - 0
     - +0.5
     - 0
     - clean (sign-off)
     - 8,114.3 standard cells, die 24,360 um2
     - slice_rebuild.rst
   * - yt_slice
     - make from an empty build folder to GDS with the slice's ECO, run s16, commit 773d16c (outline of RTL freeze, M5 straps 2.7 um apart), twelve threads
     - +4.3 (the flow's final report)
     - 0
     - not read
     - 0
     - 0 after detailed routing
     - 11,732 with macros, 50% utilization
     - slice_rebuild.rst
   * - yt_slice
     - whole sign-off of run s16, commit baffcd7: static drop 0.50% and die 23,929 um2 pass, fails hold at 37 registers behind the reset gate
     - +4.7
     - 0
     - -9.1
     - 0
     - clean (sign-off)
     - 8,102.8 standard cells, die 23,929 um2
     - slice_rebuild.rst
   * - yt_slice
     - run s16b: run s16's ECO again with every endpoint below 5 ps of hold, commit f7172e0
     - +2.5 (the flow's final report)
     - 0
     - not read
     - 0
     - 0 after detailed routing
     - 11,753 with macros, 51% utilization
     - slice_rebuild.rst
   * - yt_engine
     - global route, run e16, commit f7172e0 (RTL of 10170c2), on run s16's slice views, twelve threads
     - -91.2
     - -4,241.6
     - -6.8 (the flow's own report)
     - 0
     - not run
     - 199,606 with the slices, 65% utilization
     - engine_rebuild.rst
   * - yt_slice
     - whole sign-off of run s16b, commit 9003ee0: SIGNOFF PASS, 28 passed
     - +2.5
     - 0
     - +3.4
     - 0
     - clean (sign-off)
     - 8,124.0 standard cells, die 23,929 um2
     - slice_rebuild.rst
   * - yt_slice
     - run s17: ``make layout-slice`` from an empty build folder to the slew views, commit 0b66123, twelve threads; every figure read matches runs s16 and s16b
     - +2.45 (the flow's final report)
     - 0
     - not read
     - 0
     - 0 after detailed routing
     - 11,753 with macros, 51% utilization
     - slice_rebuild.rst
   * - yt_slice
     - whole sign-off of run s17, commit 0b66123: SIGNOFF PASS, 28 passed, the 17 recorded figures unchanged from run s16b
     - +2.5
     - 0
     - +3.4
     - 0
     - clean (sign-off)
     - 8,124 standard cells, die 23,929 um2
     - slice_rebuild.rst
   * - yt_slice
     - run s18: ``make layout-slice`` from an empty build folder to the slew views, started at commit 704639b, twelve threads; every figure read equals run s17's
     - +2.45 (the flow's final report)
     - 0
     - not read
     - 0
     - 0 after detailed routing
     - 11,753 with macros, 51% utilization
     - slice_rebuild.rst
   * - yt_slice
     - whole sign-off of run s18, commit eaf1c6d: SIGNOFF PASS, 29 passed, ``record`` 19 of 19 against run s17's row
     - +2.5
     - 0
     - +3.4
     - 0
     - clean (sign-off)
     - 8,124 standard cells, die 23,929 um2
     - slice_rebuild.rst
   * - yt_engine
     - global route, run e17, commit 0b66123, on run s17's slice views, twelve threads
     - -129.0
     - -1,473.5
     - not read
     - 0
     - not run
     - 199,630 with the slices, 65% utilization
     - engine_rebuild.rst
   * - yt_engine
     - global route, run e19, commit eaf1c6d, on run s18's slice views, twelve threads; every figure read equals run e17's
     - -129.0
     - -1,473.5
     - not read
     - 0
     - not run
     - 199,630 with the slices, 65% utilization
     - engine_rebuild.rst
   * - yt_engine
     - detailed route, run e19
     - not read
     -
     - not read
     -
     - 0 violations after iterations 0 to 7
     -
     - engine_rebuild.rst
   * - yt_engine
     - run e19 after ECO round 1, as the finish stage ahead of round 2 extracts it; the flow's own report; round 2 reads 63 slew violations
     - -148.1
     - -719.5
     - -14.1 (round 2's reading)
     -
     - 0 violations after the round's route
     - not read
     - engine_rebuild.rst
   * - gcd (the flow's example design)
     - routed at 65% and 35% utilization, ECO setup repair with and without buffer moves
     - about -400
     -
     -
     -
     - 0 after the ECO without buffer moves at 35%
     -
     - eco_buffer_moves.rst
