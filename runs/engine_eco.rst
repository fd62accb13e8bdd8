ECO of the late change on the third pass
========================================

Run: the ECO scripts of ``eco/``, run by the steps of ``make layout-eco`` with
three threads, on the routed base of the engine's third pass (``6_final.odb``
of commit 9ab0fac), copied into a work folder of its own, then the finish
stage and the GDS in flow variant ``eco``.  The base is not signed off (run
record Engine from placement to GDS, Third pass), so this run tests the ECO
and is not the hand-over.  The outline of the next base build differs, and
every coordinate of the ECO is taken from the database it runs on.

The change
----------

The strip is 8% of the die's width, rounded down to a site at its west edge,
along the notch's west side for the notch's full depth::

    eco: die 703.188 x 434.430 um, notch from x 527.364 and y 289.440
    eco: strip 471.096 289.440 527.364 434.430, 56.268 um wide
    eco: supply straps, 84 cut at the notch, 0 removed, 832 vias removed
    eco: 41 nets with wires in the strip
    eco: 41 pins moved 56.268 um west

The base had no row or cell in the strip.  Its M7 straps and the core's M5
and M6 straps ran through it, with 832 vias between them.  The M7 and M5
straps now end where the base's own straps of each layer end at the notch
(M7 0.072 um short of its south side), and the M6 straps at the last M5
strap west of the strip.  The
only signal nets in the strip were the 41 nets of the AR pins and
``m_axi_rready``, whose drivers stand south of the notch's corner and whose
wires ran up the strip's east side to the pins.  The pins moved west with
the notch's side, each at its height and on its layer.

Routing the 41 nets
-------------------

The first route of the change ran in one session with an incremental global
route and a plain detailed route.  Track assignment covered every net of the
die, and after 7 minutes of its first pass the router held 13.5 GB without
reporting 10% of it.  A route of every net had taken 3 hours on eight
threads in the third pass, so this run was stopped.  The detailed router
evidently rips up every regular net in its first pass, also on a routed
database.

``eco/eco_route.tcl`` therefore holds every other routed net while the 41
are routed.  Each held net becomes special, with its wires copied as special
wires, which the router keeps as fixed shapes.  Five faults were found on the
way, each in a run of its own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Seen
     - Fix
   * - Held nets keep the base's guides
     - ``DRT-0218`` Guide is not connected to design, for held nets
     - Guides of held nets are cleared and kept aside
   * - Guides from a global route with held wires and overflow allowed, or
       the base's own guides of the 41 nets
     - 75 to 189 shorts on M2 and M3, many of them with the notch's
       obstruction, that did not fall over up to five passes: the guides
       ran through the notch and up the old strip
     - A global route before the hold, with the notch blocked on every
       routing layer for that step
   * - Access points of the base's route left in the database
     - Crash in ``dbITerm::setAccessPoint`` at the end of the route
     - Stored access points are dropped before the route
   * - Held nets' own wires left attached
     - The router destroyed them: 46,016 nets open afterwards
     - Wires are detached during the route and attached again
   * - The routed database written after the timing step's extraction
     - Every net's wires reordered, with the router's patches gone (a
       DEF of 66.6 MB against the base's 101.8 MB)
     - The timing step writes a fresh copy of the routed database

The run that followed routed the 41 nets clean in the router's first pass::

    [INFO GRT-0018] Total wirelength: 2408 um
    eco route: 26518 access points dropped, 46016 nets held with 1126996 shapes, 41 to route
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 2332 um.
    Total number of vias = 205.
    eco route: round 0, 0 violations, 0 held nets named in them

The hold took about a minute and the detailed route 3 minutes at 7.2 GB.
No held net had to be released.

Timing
------

Timing was read as the base's finish stage reads it, from one extraction of
the layout, with setup at the slow corner and hold at the fast corner.  No
path through the rerouted nets fails setup or hold, so the repair swapped no
cell::

    eco: rerouted
    worst slack max -287.38
    worst slack min -40.31
    tns max -117201.52
    eco: 41 nets rerouted, 41 drivers, 0 cells swapped to SLVT, 0 drivers on paths failing hold

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (third pass)
     - ECO
   * - Die, bounding box
     - 703.188 x 434.43 um
     - 703.188 x 434.43 um
   * - Notch's west side
     - x = 527.364 um
     - x = 471.096 um
   * - Die area, notch excluded
     - 279,993 um\ :sup:`2`
     - 271,835 um\ :sup:`2`
   * - Setup WNS, slow corner
     - -287.38 ps
     - -287.38 ps
   * - Setup TNS
     - -117,263 ps
     - -117,202 ps
   * - Hold WNS, fast corner
     - -40.31 ps
     - -40.31 ps
   * - Slew and capacitance misses
     - 184 and 0
     - 184 and 0
   * - Cells added, resized, moved
     -
     - 0, 0, 0
   * - Nets rerouted
     -
     - 41
   * - Router violations
     - 0
     - 0
   * - Signal wire length, sign-off's routing check
     - 1,092,939 um
     - 1,091,964 um
   * - Signal vias
     - 610,860
     - 610,882

Checks
------

The project's own checks of the late change (``make -C checks/eco``, with
the work folder's paths) ran on the base's and the ECO's final databases and
GDS::

    ok   strip: 56.268 um wide, 8.0% of the width is 56.255 um, within a site (0.054 um)
    ok   strip: x 471.096 to 527.364 um, y 289.440 to 434.430 um, the notch's full depth of 144.990 um
    ok   strip: 0 rows
    ok   strip: 0 cells
    ok   strip: 0 pin shapes
    ok   strip: 0 supply wires and vias
    ok   strip: 0 signal nets with wires or vias
    ok   pins: 780 unchanged, 41 moved by the strip's width, 0 otherwise changed
    PASS strip
    ok   no shape or label on any of 42 layers
    PASS strip-gds
    ok   base 6_final.gds: 241 cells under yt_slice, 553513 merged polygons compared, 0 differences
    ok   eco 6_final.gds: 241 cells under yt_slice, 553513 merged polygons compared, 0 differences
    PASS slices

Both bad inputs failed as they must.  A filler placed in the strip of a
copy of the ECO's database failed the cells item alone (``FAIL strip: 1
items``), the base's GDS failed the strip on 18 layers (M7 among them), and a
rectangle added on M1 to a copy of the slice's GDS failed the compare of cell
``yt_slice`` on layer 19/0.

Sign-off
--------

``signoff run signoff/yt_engine_eco.toml --only ...`` ran in three runs
from a scratch copy of the repository at commit 385ce91 with this change's
files, whose ``build/`` pointed at the work folder::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  frozen       7 of 7 items passed, 131 s
            note: pins: frozen.except allows 41 changes
    ERROR goals        4 of 5 items passed, 0 s
            error block_interval_cycles: this run measured no figure bench_workload_cycles; ...
    PASS  structure    7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  routing      6 of 6 items passed, 1201 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 770 s
    PASS  macros       7 of 7 items passed, 919 s
    PASS  parasitics   3 of 3 items passed, 920 s
    FAIL  slack        29 of 36 items passed, 920 s
            fail setup/func/SS: -0.28738 ns (at least 0), u_spine/slice_thr_score[7]$_DFF_P_/QN to u_slice4/thr_score[7]; 1812 of 21274 endpoints miss, by 117.2 ns in all
            fail hold/func/FF: -0.039837 ns (at least 0), u_merger/g_list[18].key[8]$_DFF_P_/QN to u_merger/g_list[7].key[8]$_DFF_P_/SI; 99 of 21271 endpoints miss, by 0.728 ns in all

The frozen check found no change to ports, logic, clock tree, placement or
pin order, and counted 0 cells added, removed, resized and moved, and 43
nets rerouted.  These are the 41 nets and the supply nets, whose straps were
cut.  A comparison of the two final DEF files line by line shows the same,
and the wiring of the other 46,032 nets is identical to the base's.  The
goals item ``block_interval_cycles`` needs the testbench's workload, which
``--only`` left out, and the ECO's own goals passed.

The routing check found no rule violation, open or short on the 46,073
signal nets, and no wire outside the die or above M7.  Sign-off's slack
equals the base's at its worst endpoints and counts: setup -287.4 ps at
1,812 endpoints (117.3 ns in all in the base's run, 117.2 ns here) and hold
-39.8 ps at 99 endpoints, on the same paths.  Both are the base's misses,
which the ECO does not touch.

The third run took the grid, power and drop checks with feed points for the
third pass's strap pitch of 10.8 um, generated by the same script from the
third pass's ``flow/yt_engine/power_sources.py`` in the scratch copy only
(457 points on each net), and with the slice's own sign-off report copied
beside it::

    PASS  grid         7 of 7 items passed, 227 s
    PASS  power        4 of 4 items passed, 449 s
            note: each yt_slice counts with the 119.4 mW of its own run
    FAIL  ir           0 of 2 items passed, 809 s
            fail drop/VSS: 7.1471 % (at most 2), 50 mV at u_slice4 (632.682, 91.773)
            fail drop/VDD: 6.9544 % (at most 2), 48.7 mV at u_slice4 (632.682, 92.157)

The DRC deck ran in the same run on two jobs and had finished 65 of its 625
windows after 40 minutes, against the base's whole run on twelve jobs in
58 minutes.  It was stopped, so the ECO's GDS has no DRC result.

The drop is the base's to the last digit (6.95% on VDD and 7.15% on VSS),
with its worst node at slice 4, far from the strip.

Hand-off pieces
---------------

The ECO's timing views were written by ``flow/common/views.tcl`` from the
ECO's ``6_final``, one corner a session, into a folder of their own.  The
mean register clock arrival they state is the base's at every corner, as
the tree is unchanged:

.. list-table::
   :header-rows: 1

   * - Corner
     - Base views
     - ECO views
   * - Slow
     - 695.5 ps
     - 695.5 ps
   * - Typical
     - 544.9 ps
     - 544.9 ps
   * - Fast
     - 461.0 ps
     - 461.0 ps

``eco/handoff_sdc.tcl`` wrote the ECO top's constraints of both modes, each
with its 1,636 port delays resolved to a reference pin, the functional mode
with ``scan_en`` held at 0 and the shift mode with both clocks at 10 ns.  The
abstract LEF obstructs the whole bounding box on every layer up to M9, the
notch included, in both revisions' views.

Not run
-------

- Of ``signoff/yt_engine_eco.toml``: DRC (stopped, above), the testbench,
  coverage, mutants, gate simulation, RTL proof, crossings, corners, clocks,
  electrical, sdc, constrained, exceptions, levels, record and faults, and so
  no whole run and no verdict.  The goals item ``block_interval_cycles`` errs
  without the testbench.
- The committed feed points follow the next build's grid (a strap pair every
  5.4 um).  The grid and drop checks ran on third-pass feed points that exist
  only in the scratch copy.
- ``make handoff`` as a whole (its pieces for the ECO top ran one by one),
  and the scan shift simulation and flat timing of the ECO top.
- The ECO's scripts were changed after this run only in comments and in two
  unused variables of the cutting step, and the slice compare only in its
  comments.
