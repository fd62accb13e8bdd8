Slice rebuilt by make from an empty build folder (runs s14 to s18)
==================================================================

Run s18: commit 704639b
-----------------------

Run s18 is ``make layout-slice`` started at commit 704639b in an empty
build folder on another new machine, twelve threads (20:08 to 00:21).  The
slice's files at 704639b equal those of 0b66123; its ECO (23:10 to 23:46) read
``flow/common/eco.tcl`` of commit c37e986, whose changes act only where the
ECO runs a setup repair, which the slice's does not.  CI ran beside it from
21:12 to 21:57.  Every figure read equals run s17's: core 126.468 x 183.870
um at 46.8%; detailed placement -31.62 ps; global route -0.59 ps with
4,804 hold buffers; detailed route 0 violations after iterations 0 to 5;
the ECO's reading -8.97 ps and -10.72 ps, 48 cells to SLVT and 851 hold
cells; final setup +2.45 ps at 11,753 um2 and 51%; mean register clock
arrival 249.0 / 195.2 / 164.9 ps.  Stage times (s): synthesis 150,
floorplan 89, global placement 744, resizing 189, detailed placement 238,
clock tree 2,565, global route with repair 2,158, detailed route 3,691,
final report 369.

Its whole sign-off, ``signoff run signoff/yt_slice.toml -j 2`` at commit
eaf1c6d beside the engine's global route and detailed route (01:25 to
03:36, 7,930 s), ends ``SIGNOFF PASS yt_slice: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with ``record`` passing 19 of
19 items against run s17's row.  Its figures equal run s17's: setup +2.453
ps (slow corner), hold +3.379 ps (fast corner), static drop 0.497%, power
116.86 mW, 52,040 timed endpoints, 54,747 placed cells at 50.54%, 0 DRC
violations, and in shift mode setup +4,231.5 ps at the slow corner.

Run s17: commit 0b66123
-----------------------

Run s17 is ``make layout-slice`` at commit 0b66123 in an empty build folder
on a new machine, twelve threads, from synthesis to the slice's views on the
pin's slew (19:55 to 23:59).  It is the first build of the present slice
from a clean checkout with its ECO in one run of make.  Every figure read
matches runs s16 and s16b, which reached the same layout in two steps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run s17
     - Runs s16 and s16b
   * - Floorplan
     - core 126.468 x 183.870 um at 46.8%
     - same
   * - Detailed placement, setup WNS (ideal clocks)
     - -31.62 ps
     - -31.6 ps
   * - Global route, setup WNS after repair
     - -0.59 ps, 4,804 hold buffers
     - -0.6 ps, 4,804
   * - Detailed route
     - 0 violations after iterations 0 to 5, 57 minutes
     - 0 violations after 5 iterations, 68 minutes (a route started again
       after a stop)
   * - ECO, reading before it
     - setup -8.97 ps, hold -10.72 ps
     - -9.0 ps, -10.7 ps
   * - ECO
     - 48 cells to SLVT, 851 hold cells, 0 violations after its route
     - same (run s16b)
   * - Finish, the flow's final report
     - setup +2.45 ps, 11,753 um2, 51% utilization
     - +2.5 ps, 11,753 um2, 51%
   * - Mean register clock arrival (views)
     - 249.0 / 195.2 / 164.9 ps
     - same

Stage times (s): synthesis 201, floorplan 106, global placement 650,
resizing 202, detailed placement 198, clock tree 2,489, global route with
repair 1,991, detailed route 3,463, final report 336; the first finish
stage, the ECO with its route and the second finish ran from 22:39 to
23:30, and the plain and slew views from 23:30 to 23:59.  The database
files of runs s16 and s16b were lost with the old machine, so the two were
compared by these figures, not byte by byte.

The whole sign-off of run s17 (``signoff run signoff/yt_slice.toml -j 4
--record`` from 00:00, 64 minutes, beside the engine's flow) reads::

   PASS  slack        36 of 36 items passed, 503 s
   PASS  ir           2 of 2 items passed, 3043 s
   PASS  drc          3 of 3 items passed, 3588 s
   SIGNOFF PASS yt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 17 figures written to ``runs/signoff.csv`` equal run s16b's (setup
+2.453 ps, hold +3.379 ps, 116.86 mW, 52,040 endpoints), so the file did not
change.

Run s16: commit 773d16c
-----------------------

Run s16 builds the slice with the outline of RTL freeze and the core's M5
straps 2.7 um apart (``make -f flow/Makefile yt_slice-final`` in an empty
build folder but for the synthesis, whose inputs are unchanged, twelve
threads, from 18:16).  The floorplan reads ``core 126.468 x 183.870 um at
46.8%, die 128.628 x 186.030 um``.  Detailed placement reads setup -31.6 ps
with ideal clocks.  Global route ends without overflow (M5 at 15.3% against
12.7% on run s15) at setup -0.6 ps, after 4,804 and 643 hold buffers.  The
session's stop ended the first detailed route in its fourth iteration; make
started it again from the global route's database, and it ended with no
violation after 5 iterations in 68 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Finish before the ECO
     - -9.0
     - -10.7
     - the ECO's reading on that stage's own extraction
   * - ECO and finish
     - +4.3
     - not read
     - 48 cells to SLVT, 560 hold cells, 2,439 nets routed again in 35
       minutes, 0 violations

Whole sign-off of this layout (``signoff run signoff/yt_slice.toml -j 4
--record`` at commit baffcd7, 83 minutes beside the engine's flow; the figures it wrote to
``runs/signoff.csv`` were not kept)::

   FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row yt_slice:ir: remove the row
   FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.009053 ns (at least 0), req_grant to req_grant_q$_SDFF_PN0_/D; 37 of 20850 endpoints miss, by 0.03442 ns in all
        fail hold/shift/FF: -0.009053 ns (at least 0), req_grant to req_grant_q$_SDFF_PN0_/D; 37 of 30972 endpoints miss, by 0.03442 ns in all
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  goals        1 of 2 items passed
        fail pending/*: nothing fails under the pending row yt_slice:goals: remove the row
   FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row yt_slice:record: remove the row
   SIGNOFF FAIL yt_slice (not signed off): 25 passed; failed: ir, slack, goals, record

Both floorplan changes did what they were for: the die is 23,929 um2 and
the static drop 0.50% on VDD (3.48 mV) and 0.46% on VSS (3.22 mV), against
1.36% and 1.02% on run s15.  Setup slack is +4.7 ps, power 116.76 mW, cell
area 8,102.8 um2 and 52,040 endpoints are timed.  The three pending rows
are removed.

Hold misses by up to 9.1 ps at 37 registers that the spine ports feed
through the synchronous reset's AND gate (``req_grant``, ``term_valid`` and
the other control inputs).  The ECO gives delay cells to scan inputs and to
the D pins that input ports reach through buffers alone, so these pins were
not on its list; its summary read 0 pins below the target while its worst
hold slack after the edits stood at -8.52 ps.  Sign-off's reference
register is not the cause: a session with the fast corner alone, on the
finish stage's extraction and on sign-off's, reads -9.05 ps at
``req_grant_q``, and one with both corners loaded, as the ECO has them,
-8.44 ps.  The slice's ECO now also gives delay cells to every endpoint
below 5 ps of hold slack (``ECO_HOLD_ALL``, ``ECO_HOLD_TRIGGER = 5``, as
the engine's rounds have them).

Run s16b repeats the ECO with that setting on the same routed database
(``5_3_fillcell.odb`` copied to ``5_route.odb``, ``make -f flow/Makefile
yt_slice-final`` in a copy of run s16's build folder), with the finish
stage's own extraction, as a build from a clean checkout runs it, from
01:33 to 02:42 beside the engine's flow.  The ECO's own lines::

   eco: before
   worst slack max -8.97
   worst slack min -10.72
   eco: 10210 scan inputs and input port register D pins
   eco: 4 drivers of hold misses to a slower flavor
   eco: hold round 0, 587 pins below the target, 587 delay cells
   eco: hold round 1, 264 pins below the target, 264 delay cells
   eco: 852 cells added or resized (0 clock drivers), 48 swapped to SLVT, 851 hold cells
   eco: after the edits, on the parasitics read
   worst slack max 5.93
   worst slack min 5.00
   eco: 1440 nets to route again
   eco: 1566 more nets touch an M2 pin away from its access point, routed again

Detailed routing of the touched nets ended with no violation in 37 minutes,
and the flow's final report reads setup +2.5 ps with no slew or capacitance
violation (11,753 um2, 51% of the core).  The picture is
``yt_slice_layout8.png``.  The floorplan check reads 50.5% of the core on
the final layouts of runs s16 and s16b, against 44 to 48% (its pending row
stands).  The
slice's views were written again from this database; the engine's flow
(run e16) had started at 00:50 on run s16's views, and the stages that
began after 02:54 read run s16b's.

Whole sign-off of run s16b (``signoff run signoff/yt_slice.toml -j 4
--record`` at commit 9003ee0, from 03:03 to 04:48 beside the engine's
detailed route)::

   PASS  lvs          7 of 7 items passed, 482 s
   PASS  electrical   13 of 13 items passed, 2049 s
   PASS  slack        36 of 36 items passed, 2061 s
   PASS  power        3 of 3 items passed, 3054 s
   PASS  ir           2 of 2 items passed, 3792 s
   PASS  drc          3 of 3 items passed, 5294 s
   PASS  gatesim      24 of 24 items passed, 5534 s
   PASS  mutants      2 of 2 items passed, 5922 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS yt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +2.5 ps at the slow corner (``u_accum/u_rangemax``) and hold
+3.4 ps at the fast corner (``beat_data[430]`` into ``u_land/data_q``), in
both modes.  The static drop is 0.50% on VDD and 0.46% on VSS, power 116.86
mW, cell area 8,124.0 um2, and 52,040 endpoints are timed.  The run wrote
its 17 figures to ``runs/signoff.csv``.

Run s15: commit 10170c2
-----------------------

``make -f flow/Makefile yt_slice-final`` ran at commit 10170c2 (the slice
with its block table) in an empty build folder, on twelve threads, from
04:41 to 07:28: the same stages as run s14 below.  The flow's stage times
add up to 9,056 s: placement 1,330, clock tree 2,341, global route with
repair 1,982, detailed route 2,537 and the final report 426.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Detailed placement (ideal clocks)
     - -46.7
     - not read
     -
   * - Global route
     - +0.6
     - not read
     - 4,819 and 616 hold buffers in the two repairs, the first ending at
       -13.3 ps on ``u_scan/buffer_score[361]``'s scan input
   * - Detailed route
     -
     -
     - 0 violations after 7 iterations, 42 minutes
   * - Finish before the ECO
     - -20.3
     - +2.7
     - the ECO's reading on that stage's own extraction
   * - ECO and finish, first
     - +6.2
     - +2.4
     - 82 cells to SLVT, no cell added
   * - ECO and finish, with the SDC against the tree
     - +6.6
     - +3.6
     - 82 cells to SLVT, 3 to a slower flavor, 1 hold cell

The first hold repair started from -35.0 ps at the landing buffer's data
registers (``u_land/data_q``, 4,241 endpoints); run s14 needed 622 hold
buffers in all.

Sign-off's first run on this layout (``signoff run signoff/yt_slice.toml -j
4``, stopped after its routing check) failed only on hold at the spine
inputs, the same path in both modes::

   FAIL  slack        30 of 36 items passed
        fail hold/func/FF: -0.004838 ns (at least 0), thr_doc[4] to thr_doc_q[4]$_DFF_P_/D; 3 of 20848 endpoints miss

The input delay of the spine ports counts from the register nearest the
mean clock arrival.  Sign-off picks it on the routed tree
(``u_scan/g_list[1].score[0]``, 153.9 ps at FF), while the ECO read the
route stage's SDC, whose reference (``u_accum/g_lane[4].u_lane/bank[0]``)
the flow had picked before routing and which now sits about 26 ps later, so
the ECO saw more than 10 ps of hold slack at ``thr_doc_q``.  The slice's ECO
now reads the slice's SDC against the present tree (``ECO_SDC``), and the
engine's rounds do the same.  The ECO stage and the finish stage after it
were run again on the same routed database (``5_3_fillcell.odb``), with the
finish stage's own extraction, as in a build from a clean checkout::

   eco: constraints from .../flow/yt_slice/yt_slice.sdc against the present tree
   eco: before
   worst slack max -20.32
   worst slack min -4.74
   eco: 3 drivers of hold misses to a slower flavor
   eco: hold round 0, 1 pins below the target, 1 delay cells
   eco: 1 cells added or resized (0 clock drivers), 82 swapped to SLVT, 1 hold cells
   eco: after the edits, on the parasitics read
   worst slack max 6.20
   worst slack min 1.18

Detailed routing of the touched nets ended with no violation, and the
flow's final report reads setup +6.6 ps and hold +3.6 ps, with no slew or
capacitance violation (58,622 instances, 11,744 um2).  The slice's views
were written again from this database for the engine.

Whole sign-off of run s15 (``signoff run signoff/yt_slice.toml -j 4``,
commit a66235c, 73 minutes)::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  gatesim      24 of 25 items passed
        fail pending/*: nothing fails under the pending row yt_slice:gatesim: remove the row
   FAIL  power        3 of 4 items passed
        fail pending/*: nothing fails under the pending row yt_slice:power: remove the row
   OPEN  ir           0 of 2 items passed
        fail drop/VDD: 1.3639 % (at most 1), 9.55 mV at clkbuf_leaf_50_clk_core (102.708, 32.67)
        fail drop/VSS: 1.019 % (at most 1), 7.13 mV at macro_clkbuf_6 (102.708, 32.94)
   FAIL  goals        0 of 1 items passed
        fail die_area_um2: 24360 (at most 23950)
   SIGNOFF FAIL yt_slice (not signed off): 24 passed; failed: gatesim, power, goals; open: ir, record

Timing, DRC, LVS, the gate-level runs (workload included) and power (116.73
mW) pass, so their pending rows are removed.  Two faults remain, and both
need a new floorplan:

- The die grew to 129.816 x 187.650 um, since the core was sized from the
  netlist, which the block table made larger.  The core now keeps the
  outline of RTL freeze (126.468 x 183.87 um, die 128.628 x 186.03 um), on
  which the engine's slice pitch rests, and the netlist fills 46.8% of it.
- Only 13 of 141,271 supply pins see more than 7 mV.  They are the two
  BUFx16f clock buffers (``macro_clkbuf_6`` and a leaf buffer) at the row
  end west of bank 6, which the macro grid's halo cut off from the core
  strap pair at 104.1 um.  The nearest pair stood 4.8 um away, at 98.7 um,
  and the thin rails carried the buffers' current over that distance.  The
  core's M5 straps now stand 2.7 um apart, with an offset that keeps every
  row end beside a halo within 2.5 um of a pair (the pocket west of bank 6
  at 2.4 um).  M5 carried 12.7% of its routing resource at global route.

Run s14: commit 3eb5410
-----------------------

``make -f flow/Makefile yt_slice-final`` ran at commit 3eb5410 (the slice's
RTL and flow are those of release 1.0; the slice SDC's case analysis on
``scan_en`` applies in func only, which the flow does not read) in an empty
build folder, on eight threads, from 18:33 to 22:35: synthesis, floorplan,
placement, clock tree, global and detailed routing, the first finish stage,
the slice's ECO on that stage's own extraction, and the finish stage again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Detailed placement (ideal clocks)
     - +12.7
     - -8.3
     - utilization 46.7%
   * - Global route
     - -0.8
     - +9.9
     - 622 hold buffers
   * - Detailed route
     -
     -
     - 0 violations after 6 iterations, 62 minutes
   * - Finish before the ECO
     - -9.8
     - -13.4
     - one endpoint each
   * - ECO and finish
     - +4.7
     - +0.6
     - 59 cells to SLVT, 2 hold cells, 1,530 nets routed again in 32 minutes, 0 violations

The ECO's own lines::

   eco: setup round 0, 31 endpoints below 5.0 ps, 59 cells to SLVT
   eco: 2 cells added or resized (0 clock drivers), 59 swapped to SLVT, 2 hold cells
   eco: 1527 more nets touch an M2 pin away from its access point, routed again

Whole sign-off (``signoff run signoff/yt_slice.toml -j 6``, commit 01f40a9)::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  gatesim      22 of 24 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   FAIL  record       12 of 14 items passed
   SIGNOFF FAIL yt_slice (not signed off): 22 passed; failed: gatesim, power, ir, record; open: bench, coverage, mutants

Setup slack is +4.7 ps and hold +0.8 ps at sign-off.  Every failure comes
from the sustained workload run, which misses its limit (5.001 cycles a
block, ``workload.rst``): gate-level runs repeat it, power and the static
drop take their activity from it, and the record misses its figures.  The
record also counts 50,008 timed endpoints against 40,306, since ``scan_en``
is now timed in shift.  Those four checks now stand in ``signoff/pending``;
the verdict with them listed has not been run.  The slice's views and the
engine were not built in this run.
