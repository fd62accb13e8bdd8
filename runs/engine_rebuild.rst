Engine rebuilt by make from an empty build folder (runs e16, e17 and e19)
==========================================================================

Run e19: commit eaf1c6d
-----------------------

Run e19 is the engine of the present RTL built by make one target at a
time, as ``make -f flow/Makefile yt_engine-final`` runs them, on the slew
views of slice run s18 (``runs/slice_rebuild.rst``), twelve threads:
``yt_engine-grt``, ``yt_engine-route``, then ``yt_engine-eco-1`` to ``-5``,
with a copy of the routed database kept after each.  Its synthesis and
floorplan are those of run e18, which started at 00:21 in an empty build
folder with the flow files of commit c37e986 (equal to eaf1c6d's) and was
stopped in global placement; with their inputs unchanged, make kept them
and redid the floorplan's SDC copy and every stage from global placement
on.  The slice's whole sign-off ran beside it on two threads from
01:25 to 03:36.

Stage times: global placement 9.4 minutes, resizing 2.8, detailed
placement 3.5, clock tree 12.9, global route with repair 44.9 (01:23 to
02:45 in all), detailed route 94.2 (02:45 to 04:21), round 1 99 minutes
(04:21 to 06:00: the finish stage for its extraction about 17, the ECO
the rest).

Global route
~~~~~~~~~~~~

Every figure equals run e17's: no overflow, design area 199,630 um2 at 65%
utilization, 117 buffers and 769 hold buffers from the flow's repair, and::

   tns max -1473.50
   worst slack max -128.95

Detailed route
~~~~~~~~~~~~~~

Detailed routing ends with 0 violations after iterations 0 to 7
(1,261,024 um of wire, 659,718 vias, 21.4 GB at its peak), and the router's
antenna check finds 0 nets.

ECO round 1
~~~~~~~~~~~

The round reads the finish stage's extraction of the routed database (no
sign-off run is newer) against the engine's SDC, and its log reads::

   eco: before
   worst slack max -187.65
   worst slack min -19.42
   tns max -9546.41
   eco: 265 slew and 0 capacitance violations
   eco: 148 drivers of slow slews to SLVT
   eco: 206 nets over 300 ps of slew (slice inputs: 140 ps), 52 size steps, 0 nets split
   eco: setup round 0, 513 endpoints below 5 ps, 693 cells to SLVT
   eco: 7469 of 48729 cells SLVT
   eco: before setup repair
   worst slack max -29.66
   worst slack min -105.30
   eco: 156 nets of two or more pins without guides (first: net36492 ...)
   eco: setup repair with buffer moves
   eco: 21 pins still below 10.0 ps of hold slack
   eco: 683 cells added or resized (3 clock drivers), 769 swapped to SLVT, 480 hold cells
   eco: after the edits, on the parasitics read
   worst slack max -9.30
   worst slack min -10.75
   eco: 1115 nets to route again
   eco: 1409 more nets touch an M2 pin away from its access point, routed again

The early clocks gave 54 leaf buffers (``eco_early_*``).  The setup repair
with buffer moves ended without an error, so the round needed no second
run, and detailed routing ended with 0 violations after iterations 0 to 7
(21,734 violations after the first).  The finish stage that round 2 runs
first extracts the result, and the flow's report then reads::

   tns max -719.51
   worst slack max -148.13
   Startpoint: u_spine/slice_term_suffix[10]$_DFF_P_
   Endpoint: u_slice4 (rising edge-triggered flip-flop clocked by clk_core)
   u_slice2/term_suffix[10]              150.00  337.99 -187.99 (VIOLATED)

The estimate after the edits (-9.3 ps) read the old extraction for nets
the route then changed.  The term broadcast into slice 4 is again the
worst path, into ``u_slice4/term_suffix[10]``: after round 1 it passes a
``BUFx2_ASAP7_75t_L`` wire buffer (``wire36550``, 244 ps of slew on 50 fF),
and its launch register's clock arrives at 655.8 ps.  Round 2 read the same -148.13
ps, 14.11 ps of hold, 63 slew violations, and -39.91 ps before its own
setup repair, after its slew fixes and swaps.

Round 2 started at 06:00.  This record ends there; rounds 2 to 5, the
finish stage and the engine's sign-off have not run to an end on run e19.

Run e17: commit 0b66123
-----------------------

Run e17 is ``make -f flow/Makefile yt_engine-grt`` at commit 0b66123 in an
empty build folder on a new machine, twelve threads, on the slew views of
slice run s17 (``runs/slice_rebuild.rst``), which matches the signed-off
slice run s16b.  Unlike run e16, every stage reads the same slice views.
It ran from 23:59 to 01:35 beside the slice's whole sign-off on four
threads.  Stage times (s): synthesis 120, floorplan 69, global placement
689, clock tree 819, global route with repair 2,849.

Global route ends without overflow (15.91% of the routing resource, design
area 199,630 um2 at 65% utilization).  The stage's report reads::

   tns max -1473.50
   worst slack max -128.95
   Startpoint: u_spine/slice_term_suffix[10]$_DFF_P_
   Endpoint: u_slice4 (rising edge-triggered flip-flop clocked by clk_core)
   u_slice4/term_max[1]                  150.00  388.59 -238.59 (VIOLATED)
   u_slice4/term_weight[7]               150.00  368.90 -218.90 (VIOLATED)
   u_slice3/rst_n                        150.00  313.20 -163.20 (VIOLATED)

The worst path is again the spine's term broadcast into slice 4, with the
total slack a third of run e16's.  The slew misses are slice inputs over
the views' 150 ps budget, worst 388.6 ps against run e16's 646.3 ps.  Both
are what the first ECO round's early clock on ``u_spine/slice_term_*`` and
its slice input target of 140 ps are for.  Hold was not read at this stage.

The detailed route started at 01:35 and was ended by the session's stop in
its first iterations.  The global-route database is kept in the build
cache, so the route can start again from it.  No ECO round, finish stage or
sign-off has run on run e17.

Run e16: commit f7172e0
-----------------------

Run e16 builds the engine of commit 10170c2 (RTL) with the flow of commit
f7172e0 in an empty build folder, on twelve threads, one make target a
stage as ``make -f flow/Makefile yt_engine-final`` runs them
(``yt_engine-grt``, ``yt_engine-route``, then ``yt_engine-eco-1`` to ``-5``
and the finish stage), with a copy of the routed database kept after each.
It started at 00:50 on the slice views of run s16 (``runs/slice_rebuild.rst``),
beside that slice's whole sign-off on four threads.  The slice views of run
s16b were renamed into place at 02:54, five minutes into the engine's
detailed route stage: synthesis, placement, the clock tree and global route with its
repair read run s16's views, and the ECO rounds read run s16b's.  The two
differ at the slice pins where run s16b's ECO added hold cells.

Stage times (s): synthesis 26, floorplan 140, placement 1,341, clock tree
814, global route with repair 4,014 (repair_timing 2,184), beside the
slice's ECO run s16b on twelve threads from 01:33 to 02:42.

Global route
~~~~~~~~~~~~

Global route ends without overflow (15.8% of the routing resource, design
area 199,606 um2 at 65% utilization).  The flow's repair after global route
starts from setup -246.0 ps at ``u_slice4/term_suffix[14]`` and ends at
-77.7 ps on its own parasitics; the stage's report reads::

   tns max -4241.57
   worst slack max -91.24
   Startpoint: u_spine/slice_term_weight[7]$_DFF_P_
   Endpoint: u_slice4 (rising edge-triggered flip-flop clocked by clk_core)
                                   -91.24   slack (VIOLATED)
   Startpoint: qry_data[6] (input port clocked by clk_core)
   Endpoint: u_query/in_data[6]$_DFF_P_
                                    -6.76   slack (VIOLATED)
   u_slice7/reg_addr[0]                  150.00  646.32 -496.32 (VIOLATED)
   u_slice4/term_suffix[3]               150.00  272.65 -122.65 (VIOLATED)

The setup misses are the spine's term broadcast into the far slices, which
the first ECO round's early clock on ``u_spine/slice_term_*`` (about 90 ps)
is for, and the slew misses are slice inputs over the slice views' 150 ps
budget, which every round sizes to 140 ps.  Trial t15 read -32.5 ps on the
same path with the plain views of an older slice, whose setup checks take
no slew.

Detailed routing and the ECO rounds had not ended at this commit.
