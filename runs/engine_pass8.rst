Engine eighth run: fourth ECO round and the slew at the slice pins
==================================================================

Run e13 takes run e12's routed database (``runs/engine_pass7.rst``) through
a fourth round of ``flow/common/eco.tcl``, timed with run e12's sign-off
extraction and run from a frozen copy of the script at commit 6d90e06.  The
slice is run s5e2's, signed off.  ``flow/Makefile`` now runs the four rounds
in a row.

What run e12 left, and why
--------------------------

Run e12's sign-off read setup -1.75 ps at one endpoint, hold -1.35 ps at
four and one slew miss (``place17774/Y``, 337.5 ps).  Read again, the
round's own timing had seen neither miss: the finish stage renames every net
that shares its name with an instance (the tree's trim nets, such as
``clktrim22933``), sign-off's extraction carries the new names, and the ECO
read it into the database from before the finish stage.  The 93 renamed
nets, all clock trim nets, then had no parasitics in the ECO
(``STA-1650``), and the round
saw +4.68 ps of setup slack and +0.23 ps of hold slack where sign-off read
-1.75 and -1.35 ps.  With a setup margin of 5 ps and hold cells only below
0 ps, the round left those endpoints alone.  The slew miss is on a
``BUFx3`` that was already SLVT, and ``repair_design`` works from wire-load
models once the extraction is read (EST-0027).

Fixes in the script
-------------------

- Nets that share an instance's name are renamed after loading, as the
  finish stage does, before the extraction is read.  The round's starting
  figures then equal sign-off's (-1.75 ps and -1.35 ps).
- ``ECO_SETUP_MARGIN`` (15 ps in this round) and ``ECO_HOLD_TRIGGER``
  (5 ps: every endpoint below it joins the hold repair, which delays it to
  10 ps).
- ``ECO_SLEW_TARGET`` (300 ps): each net whose cell pins see a slower slew
  at the slow corner has its driver moved to SLVT and, for a buffer or
  inverter, sized up a step at a time on the extracted wires.  Slice pins
  are left out (see below).  74 nets were over 300 ps on run e12.
- ``ECO_SETUP_BUFFERS=0``: ``repair_timing`` sizes and swaps but moves no
  buffer.  With the larger margin, a buffer move and then a buffer removal
  stopped the first two attempts (``RSZ-0074``, a global route that reached
  one of a net's six pins).  A third attempt was stopped by hand at the
  start of routing, since the hold repair still took only endpoints below
  0 ps and left one at +0.74 ps; it now takes those below the trigger.

Fourth round (run e13)
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
   * - slew
     - 74 nets over 300 ps; their drivers to SLVT and 8 size steps
       (``place17774`` to ``BUFx4f``: 247.2 ps); ``thr_doc[2]``, driven by
       a register, stayed at 320.0 ps
   * - setup swaps
     - 173 cells to SLVT (116 endpoints below 15 ps, then 26); 7,235 of
       44,658 cells SLVT
   * - setup repair
     - 30 cells resized (20 up, 10 to a faster flavor), 25 endpoints from
       +4.19 ps to +15.10 ps
   * - hold
     - 5 drivers to a slower flavor, 69 delay cells in three rounds; every
       listed pin at 10 ps or more
   * - in the ECO's timing after the edits
     - setup +15.10 ps, hold +5.08 ps, no slew or capacitance miss

187 nets lost their wires, and 1,168 more whose wires join an M2 pin away
from its access point.  Detailed routing took 42 minutes on ten threads
(19.8 GB at its peak): 10,329 violations, then 717, 337, 8 and none.

Sign-off's timing and electrical checks alone on run e13 (``--only
slack,electrical`` in a folder of their own, 212 s) read setup +11.8 ps at
the slow corner and hold +4.9 ps at the fast corner, and 18 slew misses at
the slow corner::

   fail slew/func/SS: 18 pins over; worst u_fetch/_09781_/A2 0.328 ns (at most 0.32), u_fetch/_09547_/A2 0.328 ns (at most 0.32)

16 of the 18 pins are on ``u_fetch/net20531``, a ``BUFx5`` driving 70
gates, which read 291.4 ps on run e12 and was routed again among the M2
neighbours; the others are on ``u_fetch/net19871`` (321.9 ps) and
``thr_doc[2]`` (320.7 ps).  The rows ``yt_engine:slack:setup/*`` and
``hold/*`` were removed and the slew row rewritten before the whole run.

Every round routes again the nets whose wires touch an M2 pin away from
its access point, about 1,200 of them, and each round has turned a few nets
that were a little inside a limit into misses of a few ps.  A fifth round
was not run: its reroute would move other nets the same way, and the
buffering that the slice pins need (below) routes the top again from global
routing, after which the ECO rounds start over.

Sign-off of run e13
-------------------

A whole ``signoff run signoff/yt_engine.toml --record`` at commit ed3aa94,
with run s5e2's slice and its passing run in the work folder from the start
(7,353 s on six cores, DRC most of it)::

   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 18 pins over; worst u_fetch/_09781_/A2 0.328 ns (at most 0.32), u_fetch/_09547_/A2 0.328 ns (at most 0.32)
           fail slew/func/FF: 16 pins over; worst u_fetch/_09781_/A2 0.3297 ns (at most 0.32), u_fetch/_09547_/A2 0.3297 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VSS: 2.4106 % (at most 2), 16.9 mV at u_slice1 (212.596, 94.411)
           fail drop/VDD: 2.4187 % (at most 2), 16.9 mV at u_slice4 (634.228, 94.774)
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN yt_engine (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup reads +11.8 ps at the slow corner and hold +4.9 ps at the fast corner
(+11.5 ps at the typical one).  Clocks (port registers within 35.8 ps of the
mean, clock-pin slew 57.6 ps at the typical corner), DRC, LVS, equivalence,
crossings, routing, grid, placement, power, gate-level runs (24 of 24),
bench (16 of 16), coverage, mutants and levels pass.  Both open checks stand
on rows of ``signoff/pending``: the slew misses above, and the static drop,
whose row gives the tool's model of a slice's current as the reason (the
grid and the drop are run e12's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run e12
     - Run e13
   * - Setup, slow corner
     - -1.75 ps, 1 endpoint
     - +11.8 ps
   * - Hold, fast corner
     - -1.35 ps, 4 endpoints
     - +4.9 ps
   * - Slew misses, slow corner
     - 1 (337.5 ps)
     - 18 (worst 328.0 ps)
   * - Standard cells, area
     - 44,704, 7,024.2 um2
     - 44,773, 7,030.1 um2
   * - DRC
     - clean
     - clean
   * - Static drop, sign-off
     - 2.42%
     - 2.42%
   * - Verdict
     - FAIL (stale rows)
     - OPEN (ir, electrical)

Late change on run e13
----------------------

``eco/yt_engine_eco.tcl`` and its routing and timing steps on run e13's
database: 97 straps cut at the notch, 1,161 vias removed, 52 nets with
wires in the strip, 41 pins moved 56.268 um west, the 52 nets routed again
with no violation.  The timing step now moves the driver of each slew miss
to SLVT: ``u_fetch/place21973``, whose rerouted net gave
``u_fetch/_07745_/A`` 350 ps, which the swap brought to 337.5 ps.  ``make -C
checks/eco eco`` passes (strip, strip GDS, and the slice layout in both
revisions' GDS identical to the slice's own: 532,980 merged polygons, no
difference).

Its first whole sign-off run (``signoff run signoff/yt_engine_eco.toml``,
commit 163566c, 7,509 s, beside the base's DRC) reads::

   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 19 pins over; worst u_fetch/_07745_/A 0.3375 ns (at most 0.32), u_fetch/_09781_/A2 0.328 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   OPEN  ir           0 of 2 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for yt_engine_eco: run once with --record, and commit it
   SIGNOFF FAIL yt_engine_eco (not signed off): 28 passed; failed: record; open: ir, electrical; not applicable: antenna, rebuilt, faults

Setup, hold, clocks, DRC, LVS, equivalence, frozen (41 pin changes
allowed), routing and the rest pass.  The run failed on ``record``: the
revision had never been run with ``--record``, so ``runs/signoff.csv`` held
no row for it.  The rows were written afterwards by a run of the checks
that give the recorded figures (``--only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,record
--record``, 17 figures), and the next whole run compares against them.
That run is no sign-off, and its ``goals`` check erred, since the ECO's
counts of cells and nets come from ``frozen``, which it left out.

The slew at the slice pins
--------------------------

A scan of run e12 with sign-off's extraction (the slew at every pin of
every signal net at the slow corner) found 899 top nets that reach a slice
input pin with more than 320 ps of slew, the cells' own limit, up to 3.3 ns
(``slice_reg_wdata[29]``, one inverter driving all eight slices).  Sign-off
does not judge these pins: the slice's timing views carry no
``max_transition`` on inputs, and ``write_timing_model`` takes the setup
and hold arcs at the slew that the session gives the inputs, which was
zero.  The slice's own constraints assume a ``BUFx2`` drives each input.
The flat timing check now counts pins over their Liberty slew limit, which
sees these edges at the cells inside the slice.

A study on run e12 (scripts outside the repository, one corner a session,
sign-off's extraction throughout) wrote the slice's views with
``set_input_transition`` of 80 and 150 ps on the data inputs.
``write_timing_model`` does take that slew into the setup and hold arcs, as
one value (at the slow corner, setup rises and hold falls by 25.2 ps on
average at 80 ps and by 38.5 ps at 150 ps), and leaves the clock-to-output
arcs as they were.  Views that merge runs at 0 to 640 ps into a table on
the constrained pin's slew came within 23 ps of flat timing, about the 5%
derate inside the slice that the model leaves out.

.. list-table:: Run e12 timed with each kind of slice view, setup at the slow corner
   :header-rows: 1

   * - Slice views
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - As written today (zero input slew)
     - -1.75
     - -1.75
     - 1
   * - 80 ps input slew
     - -26.61
     - -279.11
     - 25
   * - 150 ps input slew
     - -39.68
     - -701.03
     - 42
   * - Table on the pin's slew
     - -147.09
     - -6,141.42
     - 167
   * - Flat, both netlists
     - -170.10
     - -10,333.15
     - 241

Hold at the fast corner read -1.35 ps with every kind of view; flat reads
-12.12 ps, on slice outputs into the spine.

On a copy of run e12's database, with ``max_transition`` of the budget on
the slice's loaded inputs, ``repair_design`` on placement parasitics added
3,122 buffers on 1,438 nets for 150 ps (5,239 on 1,916 nets for 80 ps),
about 730 um2, nearly all in the spine.  Every buffer legalized outside the
slices (largest move 38 um).  Flat setup then read -51.1 ps over 17
endpoints for 150 ps (-83.5 ps over 23 for 80 ps), most of it slice 4's
term broadcast, and flat slew misses fell from 1,835 to 21.  Those figures
time the touched nets on placement parasitics and the rest on sign-off's
extraction; nothing was routed or signed off.  About 4,600 nets would be
routed again, four times what an ECO round reroutes, so the buffering
belongs in the routing stage from global routing, with the budget in the
specification and views whose arcs follow the pin's slew.

Own checks on run e13
---------------------

With slice run s5e2, on sign-off's netlists and extraction:

- insertion (``make -C checks insertion``) fails: latest register 780.3,
  620.9 and 528.8 ps at the slow, typical and fast corners against 700,
  550 and 475 ps (top's mean 711.2 ps, slices' 675.2 ps at the slow
  corner);
- flat timing (``make -C checks flat-timing``, now counting pins over their
  slew limit) fails: functional setup -163.5 ps at the slow corner over 231
  endpoints, hold -8.2 ps at the fast corner over 74 endpoints in both
  modes, and 1,848 pins over their slew limit at the slow corner and 1,422
  at the fast one, in both modes; shift setup passes;
- own solve of the top's static drop (``make -C checks ir-spread``): 1.40%
  on VDD and 1.37% on VSS with each slice's current map (pass), 2.50% and
  2.49% with each slice's current at its centre (fail);
- targets (``make -C checks targets``): the Vt mix passes (engine 7,231 of
  44,773 cells SLVT, 16.2%; slice 17.4%); the IR split fails with
  sign-off's 2.42% (3.34% on VDD, 3.27% on VSS);
- scan shift (``make -C checks scan-shift LEVEL=yt_engine``) passes: 19
  chains, 81,993 scan flops, 9,274 shift cycles.

The layout picture is ``runs/yt_engine_layout8.png``.

Slice pins under a budget, judged at global routing (run p9)
------------------------------------------------------------

The engine's flow was run again from its floorplan to global routing (run
p9, its own work folder, four threads) with the slice's views from
``yt_slice-slew-views`` (run s5e2, slews 0 to 640 ps, ``max_transition``
150 ps).  The first attempt's views lacked the slice's insertion files, so
the tree took the slice's insertion as zero (register mean 565 ps, 4,371
hold buffers) and was discarded; the target now copies them.  At the tree
stage, ``repair_design`` stopped with ``EST-0104`` (inconsistent parasitics
state) in the engine's tree hook, and passed once the parasitics were
estimated again right before it.  The committed hook is unchanged; the
trial used a copy.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run e6 (plain views)
     - Run p9 (views on the pin's slew, 150 ps budget)
   * - Placement repair
     - 22 slew misses, 36 buffers
     - 344 slew misses, 466 buffers
   * - Tree stage repair
     - 3,435 cells, 3,319 hold buffers
     - 3,414 cells, 3,338 hold buffers
   * - Global route repair (slew)
     - 146 misses, 167 buffers
     - 316 misses, 373 buffers
   * - Setup after the global route's repair
     - -85.8 ps, 2 endpoints
     - -185.8 ps, 26 endpoints
   * - Overflow
     - none
     - none

Timed on the global route's parasitics, the worst endpoints of run p9 are
the slices' ``scan_in[1]`` pins (-187.5 ps into slice 0, -169.5 ps into
slice 6, -71.5 ps into slice 4), the term broadcast into slice 4
(``term_suffix[20]``, -56.7 ps), and the merger's spare word and the query
port (-46.8 and -45.9 ps).  On the same parasitics, 244 of the 5,168
slice input pins see more than 150 ps of slew (197 more than 320 ps, worst
3.7 ns at ``u_slice4/reg_wdata[15]``).  The views set no limit on the 33
inputs of each slice that nothing inside loads (264 in all, most of them
``reg_wdata`` bits), so the repair leaves those nets; whether any of the 244
pins is loaded was not checked.  On run e12, routed, 899 nets reached a
slice pin with more than 320 ps.  Run p9 was not routed or signed off.

