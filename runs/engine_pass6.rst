Engine sixth run: timing ECO on the fifth pass's routed database
================================================================

Run e9 takes run e6's routed database (``5_route.odb``, commit 77219f7's
RTL, the fifth pass of ``runs/engine_pass5.rst``) through the scripted
timing ECO ``flow/common/eco.tcl`` with the engine's settings in
``flow/Makefile`` (commit f297412), then through the finish stage.  The
slice is run s5e2's, signed off.  The ECO times with the extraction of run
e6's whole sign-off (``parasitics/SS.spef`` and ``FF.spef``).

What run e6's sign-off left, and why
------------------------------------

Read with sign-off's extraction in OpenROAD (both corners loaded, so the
figures differ from sign-off's by a few ps): 724 setup endpoints failed at
the slow corner, 616 of them starting at ``u_merger/update_score`` and
ending at the merger's list entries (``g_list[i].key``), 41 at slice 4's
pins and 12 at slice 3's.

- The merger's paths lose to the top's register tree.  Each of the eight
  register taps has its own chain of nine or ten ``clktrim`` buffers after
  ``clktrunk_217_1`` (305 ps), so about 430 ps of the clock path to any two
  registers on different taps is not common, and the 5% derate takes from
  both sides.  The taps' mean arrivals spread from 695.5 ps (tap 5) to
  737.8 ps (tap 1).  The worst merger path launched at 732.2 ps on tap 4
  and captured at 618.8 ps (early, derated) on tap 2: -46.3 ps.
- The term broadcast into the slices leaves registers on the latest tap.
  The 43 registers ``u_spine/slice_term_*`` sit at 713.6 to 729.8 ps, their
  D inputs had 183.9 ps of setup slack and 21.2 ps of hold slack, and their
  outputs reached slice 4 over five buffers and about 0.7 ns: -130.8 ps.
- 195 slew misses at the slow corner were drivers too weak for nets whose
  routed length only the extraction showed.
- The one clock pin over 60 ps at the typical corner,
  ``u_regport/u_ack_sync/meta_q``, hangs on ``clkbuf_3_1__f_clk_ahb``,
  already a ``BUFx24``.

The ECO's steps
---------------

In the order of the script, with the figures that the run printed before
routing, still on run e6's extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - start (``5_route.odb``)
     -
     - -128.9 / -12,552.6
     - -41.5
   * - slew
     - 97 drivers of slow slews to their SLVT twins, then ``repair_design``:
       1 resized, 9 buffers; 5 slew misses left
     -
     -
   * - useful skew (``ECO_EARLY_CLOCK``)
     - the 43 term broadcast registers moved from 15 leaf nets to 15 new
       leaf buffers (``eco_early_*``) fed from earlier stages of their trees,
       most from ``clktrim22935``, four stages ahead of tap 1; the new
       buffers' outputs arrive at 578.9 to 610.2 ps before their wires are
       routed, against 689.3 to 729.8 ps at the old leaves' registers
     - -51.3 / -9,574.4
     - -92.4
   * - clock pin slew
     - ``clkbuf_3_1__f_clk_ahb`` to SLVT; still 94.6 ps at the slow corner,
       and no larger buffer exists
     -
     -
   * - setup swaps
     - 916 cells on failing paths to SLVT in three rounds; 6,886 of 44,430
       cells SLVT (15.5%)
     - -25.6 / -188.8
     -
   * - setup repair (``repair_timing``, sizing)
     - 22 cells resized (13 up, 9 Vt); buffering was refused on every net
       (RSZ-0075) and one endpoint is left, ``u_slice4/scan_in[1]``
     - -25.6 / -25.6
     -
   * - hold
     - 44 drivers to a slower flavor, 191 delay cells in eight rounds; 12
       pins stay below 10 ps, where a delay cell would cost setup
     -
     - -10.8
   * - DRC marker
     - 11 nets within 0.5 um of run e6's V1.S.2 marker routed again
     -
     -

228 cells were added or resized and legalized with every other cell locked
(largest move 1.2 um).  348 nets lost their wires for that, and 1,256 more
whose wires join an M2 pin away from its access point (the DRT-1231 guard
of the slice's ECO).

Routing and the finish stage
----------------------------

Detailed routing of the 1,604 nets took 54 minutes on eight threads (18.6 GB
at its peak): 12,941 violations after the first pass, 1,488 after the
second, then 810, 35, 7 and none.  The script then stopped with an error
after it had written ``5_route.odb``: it names line 660 of a script that had
659 lines when the run began.  Lines had been added to ``eco.tcl`` while
the run routed, and OpenROAD reads a script as it goes, so the run read
the end of the edited file after its last command.  The database written
before that is the one finished and signed off here.

The finish stage, started with ORFS's ``finish`` target in the copied work
folder, began to rebuild the run from synthesis on the folder's dates; it
was stopped at placement, before it reached the routed database, and
``do-finish`` and ``do-gds`` then ran on ``5_route.odb`` alone.  Its own
report read setup -73.36 ps (TNS -642.6 ps), the figure sign-off found.

Sign-off
--------

A whole ``signoff run signoff/yt_engine.toml --record`` at commit a70ef52,
with run s5e2's slice and its passing run in the work folder from the
start::

   OPEN  electrical   1 of 13 items passed
           fail slew/func/SS: 24 pins over; worst place19048/A 0.5477 ns (at most 0.32), place19050/A 0.5171 ns (at most 0.32)
           fail capacitance/func/SS: 2 pins over; worst wire26898/Y 31.26 fF (at most 23.04), wire26899/Y 26.13 fF (at most 23.04)
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.073362 ns (at least 0), u_spine/slice_beat_data[381]$_DFF_P_/QN to u_slice4/beat_data[381]; 39 of 21807 endpoints miss, by 0.6711 ns in all
           fail hold/func/FF: -0.007814 ns (at least 0), u_fetch/port_data[391]$_DFFE_PP_/QN to u_fetch/port_data[380]$_DFFE_PP_/SI; 17 of 21804 endpoints miss, by 0.04458 ns in all
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 92.493 ps (at most 60), u_regport/u_ack_sync/meta_q$_DFF_P_/CLK; 1 of 8318 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VSS: 4.0283 % (at most 2), 28.2 mV at u_slice1 (212.596, 94.411)
           fail drop/VDD: 4.0566 % (at most 2), 28.4 mV at u_slice7 (353.14, 344.786)
   OPEN  drc          3 of 4 items passed
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (134.46, 239.39) in yt_engine
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row yt_engine:levels: remove the row
   SIGNOFF FAIL yt_engine (not signed off): 23 passed; failed: ir, levels; open: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The power check counted each slice with the 116.5 mW of its own run (965.4
mW in all), so the static drop is the one with the slices' current.
``ir`` failed only because the pending file of that commit had no row for
it (the row had been removed on run e6's figure, which counted no slice
current); ``levels`` found the slice's passing run this time and failed
only on its stale pending row.  Both rows are mended.  LVS, gate-level runs
(24 of 24), equivalence, crossings, grid, routing, power, bench (16 of 16),
coverage, mutants, structure, placement, macros, sdc, constraints,
exceptions, corners, parasitics and goals pass.  The V1.S.2 marker is the
one run e6 had: the ECO routed the 11 nets with wires within 0.5 um of it
again, and it stayed.  The marker sits on the V1 (134.469, 239.409 um)
that joins ``clknet_3_0_0_clkregtap_1_net`` to the clock gate
``u_query/g_entry[20].u_gate/u_icg_split2``, an ``ICGx8DC_ASAP7_75t_R``,
read from the database with an OpenDB script.  The kit's layout of that
cell holds 19 V1 and 6 M2 shapes of its own, so the other V1 of the pair is
likely inside the cell, where the router does not look; this was not
confirmed shape by shape.
``--record`` wrote the run's figures to ``runs/signoff.csv``.

What the ECO bought and what it cost
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run e6 (before)
     - Run e9 (after)
   * - Setup, slow corner
     - -130.8 ps, 739 endpoints
     - -73.4 ps, 39 endpoints, -671 ps in all
   * - Hold
     - -33.2 ps (slow corner), one scan input
     - -7.8 ps (fast corner), 17 endpoints
   * - Slew misses, slow corner
     - 195 (worst 446 ps)
     - 24 (worst 547.7 ps)
   * - Capacitance misses
     - none
     - 2
   * - Clock-pin slew, typical corner
     - 93.2 ps, one pin
     - 92.5 ps, the same pin
   * - Static drop, VDD / VSS
     - 1.97% / 1.84% counted without slice current; 4.06% / 4.03% with it
       (the late change's run on this base)
     - 4.06% / 4.03%
   * - DRC
     - one V1.S.2 marker
     - one V1.S.2 marker, the same

The worst path left is ``u_spine/slice_beat_data[381]`` into slice 4
(-73.4 ps).  It runs through ``wire26898``, an HB1xp67 delay cell that the
ECO's ``repair_design`` inserted for a slew miss: the ECO loads the routed
database without the flow's ``DONT_USE_CELLS`` (the flow's own stages set
them in their own scripts), so the repair could pick the kit's delay cells,
and seven of its nine buffers are HB1xp67.  Routed, ``wire26898`` drives
31.3 fF with 517 ps of slew; it and ``wire26899`` are the two capacitance
misses, and the slew misses at their loads (``place19048/A``,
``place19050/A``) are the worst of the 24.  ``flow/common/eco.tcl`` now
sets the list after loading; the ECO has not been run again.

The 39 setup misses at the slow corner, read from sign-off's
``timing/func/SS/sta.tsv``: 21 from the input port ``res_ready`` into
``u_merger/spare_word``, 9 of the term broadcast into slice 4
(``term_suffix``, ``term_weight``, ``term_max``, ``term_parity``, worst
-39.7 ps), 4 from ``qry_data`` into ``u_query/in_data``, 3 of
``slice_beat_data[381]`` into slices 4, 5 and 0 (the HB1xp67 net), and 2
scan inputs into slices 4 and 5.  The early clock of the term registers
therefore reached less than its estimate once its wires were routed.  Run e6
already missed setup at 10 endpoints of ``u_merger/spare_word`` (read with
its extraction as above, start points not read); whether the ECO's hold
cells on input port registers, placed on setup slack read before routing,
added to the ``res_ready`` and ``qry_data`` misses was not read.

The 17 hold misses at the fast corner are SI and D pins in ``u_fetch``
and ``u_query`` and two paths from slice 3 into the spine
(``score_done``, ``cand_parity``).  The ECO declined a delay cell where
the pin's setup slack was less than 2.5 times a cell's delay, and left 12
pins below its 10 ps target.

Own checks on run e9
--------------------

Run on sign-off's netlists and extraction of run e9 and of the slice's
passing run s5e2:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make -C checks scan-shift LEVEL=yt_engine``
     - pass: 19 chains, 81,993 scan flops of both levels, 9,274 shift cycles
       (the slice alone, run s5e2: 2 chains, 9,210 flops, pass)
   * - ``make -C checks insertion``
     - fail: latest register 780.3 / 621.1 / 529.1 ps at the slow, typical
       and fast corners against 700 / 550 / 475 ps (run e6: 762.7 / 608.4 /
       519.2); top's mean 711.3 ps, slices' 675.3 ps at the slow corner;
       the earliest top registers (592.7 ps) are the early-clocked term
       registers
   * - ``make -C checks flat-timing``
     - fail: functional setup -183.1 ps at the slow corner over 250
       endpoints (worst ``slice_beat_data[381]`` into
       ``u_slice4/u_land/data_q[381]``), hold -12.2 ps at the fast corner
       over 90 endpoints in both modes; shift setup passes
   * - ``make -C checks ir-spread``
     - fail: 4.84% on VDD and 4.75% on VSS, the same as on run e6, on the
       slices' M6 supply pins over slices 2 and 1 midway between the feed
       rows at 2.0 and 56.45 um

``make -C checks targets`` on runs e9 and s5e2: the Vt mix passes (engine
6,882 of 44,667 standard cells SLVT, 15.4%; slice 9,317 of 53,534, 17.4%),
and the static drop of both levels together fails (VDD 0.92% + 4.06% =
4.97%, VSS 0.86% + 4.03% = 4.89%, against 3% a rail).

Flat timing reads the path into slice 4's landing register 110 ps worse
than the top's own run with the slice's timing model (-183.1 against
-73.4 ps).  Why the model is that much more optimistic on this path was not
read.

``make handoff`` then wrote the views of the slice (run s5e2), of run e9 and
of its late change, with the layout targets taken as built
(``make -o layout-slice -o layout-engine -o layout-eco handoff``).  The
engine's views state a mean register insertion of 699.3 ps slow, 550.1 ps
typical and 463.7 ps fast for both revisions.

Late change on run e9
---------------------

The late change (``eco/``, unchanged) ran on run e9's finished database in
the sign-off work folder at commit a70ef52: 97 straps cut at the notch,
1,161 vias removed, 52 nets with wires in the strip rerouted clean in one
round, 41 pins moved 56.268 um west, one placement blockage cut back to the
strip's edge, and no cell swapped, since no rerouted net lies on a failing
path.  ``make -C checks/eco eco`` passes: the pins, the strip, the strip
in the GDS (no shape or label on 43 layers), and the slice GDS in both
revisions against the slice's own (532,980 merged polygons, no
difference).

Its whole ``signoff run signoff/yt_engine_eco.toml`` at the same commit:
frozen (logic, clock tree, placement, pins, with the 41 AR pins excepted),
equivalence, crossings, grid, LVS, routing, power, bench, coverage,
gate-level runs and mutants pass.  Slack, clocks and the static drop read
the base's figures (setup -73.4 ps, hold -7.8 ps, clock-pin slew 92.5 ps,
4.06% and 4.03%), with 25 slew misses at the slow corner against the base's
24.  Its DRC had checked 297 of 625 windows when the run was stopped to free
the machine for a second ECO round, so the run's verdict is not known.

A second round (run e10), stopped
---------------------------------

Run e10 took run e9's routed database through ``flow/common/eco.tcl`` again
at commit e1e1170 (barred cells applied, no early clock, no reroute point),
timing with run e9's sign-off extraction.  Its figures before routing:

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - start
     -
     - -68.1 / -512.7
     - -8.9
   * - slew
     - ``repair_design``: 3 resized, 5 buffers; 2 slew misses left
     -
     -
   * - clock pin slew
     - ``u_regport/u_ack_sync/meta_q`` on a BUFx4f leaf of its own: 7.7 ps
       before routing
     -
     -
   * - setup swaps and repair
     - 116 cells to SLVT (6,996 of 44,627), 4 resized
     - -47.1 / -47.1, one endpoint (``u_slice4/scan_in[1]`` from
       ``scan_in[9]``)
     -
   * - hold
     - 6 drivers to a slower flavor, 27 delay cells
     -
     - +0.2

The one setup endpoint left is a scan input of slice 4 timed in the
functional mode through the slice's timing model, which likely carries the
arc from ``scan_in`` to the scan flops' SI pins whatever ``scan_en`` holds
(the model was not read for it); the flat check finds shift-mode setup
met.  Detailed routing of 1,266 nets was in its first pass
at half way when the session's time ran out, and the run was stopped; it
has no sign-off.
