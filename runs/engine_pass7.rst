Engine seventh run: two more ECO rounds, feed rows and the slice's model
=========================================================================

Runs e11 and e12 take run e9's routed database (``runs/engine_pass6.rst``)
through the scripted timing ECO ``flow/common/eco.tcl`` twice more, each
round timed with the extraction of the sign-off run before it, and each
from a frozen copy of the scripts.  The slice is run s5e2's, signed off.
The settings are the engine's in ``flow/Makefile``, which now runs the three
rounds in a row.

Second round (run e11)
----------------------

The script now applies the flow's barred cells after loading the database,
so ``repair_design`` no longer reaches for the kit's delay cells.  Read on
run e9's extraction, the round started at setup -68.1 ps (TNS -512.7 ps),
hold -8.9 ps, 24 slew and 2 capacitance misses.

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
   * - slew
     - ``repair_design``: 3 cells resized, 5 buffers; 2 slew misses left
   * - clock pin slew
     - ``u_regport/u_ack_sync/meta_q`` got a leaf buffer of its own beside
       it, fed from ``clkbuf_3_1__f_clk_ahb``: 94.5 ps before, 7.7 ps
       estimated
   * - setup swaps
     - 116 cells to SLVT; 39 endpoints below 5 ps became 2; 6,996 of
       44,627 cells SLVT
   * - hold
     - 6 drivers to a slower flavor, 27 delay cells in two rounds; one pin
       left below the 10 ps target
   * - DRC marker
     - ``u_query/g_entry[20].u_gate/u_icg_split2`` (``ICGx8DC``) moved one
       site east (``ECO_MOVE_AT``), so that the vertical tracks meet its
       pins half a pitch away from before

67 nets lost their wires, and 1,202 more whose wires join an M2 pin away
from its access point.  Detailed routing took 37 minutes on ten threads
(19.4 GB at its peak): 4,701 violations, then 223, 114, 1 and none.

Run e11's sign-off (at commit 7acfa4a, with the 21 feed rows below) read
setup -47.9 ps at two endpoints, ``scan_in[9]`` into ``u_slice4/scan_in[1]``
and ``u_spine/slice_term_suffix[20]`` into slice 4 (-1.3 ps); hold -2.4 ps
at the fast corner on four SI pins of ``u_fetch/g_skid[0]``; one slew miss
(``place17774/Y``, 337.5 ps against 320); bench, equivalence, grid,
placement, crossings, parasitics, corners, coverage, macros, power,
gate-level runs, sdc and LVS passed.  The run then lost its routing check to
the kernel's out-of-memory killer (``openroad exited with -9``), together
with the third round's first attempt, while the late change's sign-off and
the flat timing check ran beside them.  Both sign-off runs were stopped and
the third round was started again alone.  Sign-off's own process held about
9 GB, each routing tile 9 to 11 GB, flat timing two sessions of 8 GB.

Third round (run e12)
---------------------

The path from ``scan_in[9]`` ran from the port in the channel between
slices 3 and 4 to ``wire5878``, a ``BUFx16f`` that the flow's
``repair_design`` had placed in the strip east of slice 4 at the die's
south-east corner (698.2, 1.6 um), and from there 186 um north to slice 4's
pin on its north edge: 109 ps of wire behind the buffer and 330 ps of slew
at the pin.  The channels hold no cells, so the repeater was moved
(``ECO_PLACE``) to the spine at the channel's mouth (562.3, 188.2 um), 77 um
from the pin.  On run e11's extraction the round swapped 9 cells to SLVT,
moved one hold driver to a slower flavor and gave the four SI pins a delay
cell each.  10 nets and 1,181 M2 neighbours were routed again in 37 minutes
(3,942 violations, then 190, 75, 1 and none).  The finish stage's own report
read setup -1.75 ps (the term broadcast into slice 4) and the slew miss at
``place17774/Y``.

The ECO's ``repair_design`` does not see that slew miss: the script reads
sign-off's extraction, and ``repair_design`` then works from wire-load
models (EST-0027), so it reported the net repaired and left it.  This
weakness of the script is not mended.

Feed rows
---------

The top's static drop was 4.06% in sign-off and 4.84% in the own solve with
each slice's current map on run e9, with the accelerator's M8 rows 54.4 um
apart.  The own solve on run e9's grid with other row counts:

.. list-table::
   :header-rows: 1

   * - Feed rows
     - Pitch (um)
     - Own solve, slice current map
     - Own solve, slice current at its centre
     - Sign-off
   * - 9
     - 54.4
     - 4.84%
     - 4.23%
     - 4.06%
   * - 17
     - 27.2
     - 1.90%
     -
     -
   * - 21
     - 21.8
     - 1.40%
     - 2.50%
     - 2.42%
   * - 25
     - 18.1
     - 1.17%
     - 2.41%
     -

The engine now asks for 21 rows (``flow/yt_engine/power_sources.py``, both
sign-off configurations, the integration notes), 15% of the accelerator's
M8 over the engine.  Sign-off puts each slice's current at one node in the
slice's centre column, and from there it crowds into the nearest M7 straps
whatever the row pitch; its figure follows the own solve's centre column,
not the current map.  The rows ``yt_engine:ir`` and ``yt_engine_eco:ir``
now give that as the tool's reason, with the own solve standing for the
top's share.  The sign-off figure for 21 rows on run e9 comes from
``signoff run --only power,ir`` in a scratch work folder.

Sign-off of run e12
-------------------

A whole ``signoff run signoff/yt_engine.toml --record`` at commit 6816fc5,
with run s5e2's slice and its passing run in the work folder from the
start (6,737 s on six cores)::

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place17774/Y 0.3375 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.001753 ns (at least 0), u_spine/slice_term_suffix[20]$_DFF_P_/QN to u_slice4/term_suffix[20]; 1 of 21807 endpoints miss, by 0.001753 ns in all
           fail hold/func/FF: -0.001352 ns (at least 0), u_slice3/score_done to u_spine/score_done[3]$_DFF_P_/D; 4 of 21804 endpoints miss, by 0.001889 ns in all
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row yt_engine:clocks:*: remove the row
   OPEN  ir           0 of 2 items passed
           fail drop/VSS: 2.4106 % (at most 2), 16.9 mV at u_slice1 (212.596, 94.411)
           fail drop/VDD: 2.4187 % (at most 2), 16.9 mV at u_slice4 (634.228, 94.774)
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row yt_engine:drc: remove the row
   SIGNOFF FAIL yt_engine (not signed off): 24 passed; failed: drc, clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``clocks`` and ``drc`` failed only on rows of that commit's pending file
that nothing fails under any more: the clock pin of
``u_regport/u_ack_sync/meta_q`` now meets the 60 ps limit, and the V1.S.2
marker is gone after the gate moved by a site.  Both rows are removed.
Equivalence, crossings, structure, LVS, routing, grid, placement, power,
gate-level runs (24 of 24), bench (16 of 16), coverage, mutants, sdc,
constraints, exceptions, corners, parasitics, macros, levels and goals
pass.  ``--record`` wrote the run's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run e9
     - Run e11
     - Run e12
   * - Setup, slow corner
     - -73.4 ps, 39 endpoints
     - -47.9 ps, 2 endpoints
     - -1.75 ps, 1 endpoint
   * - Hold, fast corner
     - -7.8 ps, 17 endpoints
     - -2.4 ps, 4 endpoints
     - -1.35 ps, 4 endpoints
   * - Slew misses, slow corner
     - 24, and 2 capacitance misses
     - 1
     - 1
   * - Clock-pin slew, typical corner
     - 92.5 ps, one pin
     - pass
     - pass
   * - DRC
     - one V1.S.2 marker
     - not finished
     - clean
   * - Static drop, sign-off (feed rows)
     - 4.06% (9 rows)
     - not reached
     - 2.42% (21 rows)

Late change on run e12
----------------------

``eco/yt_engine_eco.tcl`` and its routing and timing steps on run e12's
database: 97 straps cut at the notch, 1,161 vias removed, 52 nets with
wires in the strip, 41 pins moved 56.268 um west, the 52 nets routed again
with no violation, no cell swapped.  ``make -C checks/eco eco`` passes
(strip, strip GDS, slices).  Its sign-off ran without DRC, since the base's
DRC alone took 110 minutes, so it is no sign-off (``--only`` with every
other check, commit 2f8cb27)::

   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_fetch/_07745_/A 0.35 ns (at most 0.32), place17774/Y 0.3375 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_fetch/_07745_/A 0.3223 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed
   OPEN  ir           0 of 2 items passed
   SIGNOFF PARTIAL yt_engine_eco (not signed off): 26 passed; open: ir, slack, electrical; not applicable: antenna, rebuilt, faults; not run: drc, record

Setup, hold and the static drop are the base's.  ``u_fetch/_07745_/A`` is
on a net that the late change routed again, and the late change repairs by
swaps only.

Own checks on run e12
---------------------

With slice run s5e2, on sign-off's netlists and extraction:

- insertion (``make -C checks insertion``) fails: latest register 781.3,
  622.1 and 530.1 ps at the slow, typical and fast corners against 700,
  550 and 475 ps;
- flat timing (``make -C checks flat-timing``) fails: functional setup
  -170.1 ps at the slow corner over 241 endpoints, worst the read data
  broadcast into ``u_slice4/u_land/data_q[84]``; hold -12.1 ps at the fast
  corner over 84 endpoints in both modes; shift setup passes;
- own solve of the top's static drop (``make -C checks ir-spread``) passes
  with each slice's current map, 1.40% on VDD and 1.37% on VSS, and fails
  with each slice's current at its centre, 2.50% and 2.49%;
- targets (``make -C checks targets``): the Vt mix passes (engine 6,998 of
  44,704 cells SLVT, 15.7%; slice 17.4%), and the IR split fails, since it
  adds sign-off's 2.42% to the slice's 0.92% (3.34% on VDD, 3.27% on VSS,
  against 3%);
- scan shift (``make -C checks scan-shift LEVEL=yt_engine``) passes: 19
  chains, 81,993 scan flops of both levels, 9,274 shift cycles.

The layout picture is ``runs/yt_engine_layout7.png``.  Run e11's sign-off
and the third round's first attempt were lost to the out-of-memory killer
as described above, and the late change on run e11 was built but its
sign-off was stopped.

Why the slice's timing model is optimistic across its edge
-----------------------------------------------------------

Flat timing read 110 ps worse than sign-off with the slice's model on run
e9's worst path, ``u_spine/slice_beat_data[381]`` into
``u_slice4/u_land/data_q[381]`` (slow corner).  The path was taken apart
term by term in OpenSTA, both netlists with sign-off's extraction against
the top with the slice's Liberty view, and the slice alone with the
constraints that its views are written from.  Every term at the top agrees
to 0.1 ps; the whole gap is inside the slice's setup arc.

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - Flat
     - Top with the model
   * - Launch clock at the spine register
     - 691.2
     - 691.2
   * - Top data path to the slice pin
     - 666.8
     - 666.4
   * - Slice data path, pin to ``data_q``
     - 254.0 (546 ps input slew, late derate)
     - 154.2, inside the arc
   * - Capture clock inside the slice
     - 207.2 (early derate)
     - 216.8, inside the arc
   * - Setup arc at the pin (data less clock plus setup)
     - +69.1
     - -40.7
   * - Slack
     - -183.1
     - -73.4

``write_timing_model`` writes scalar setup and hold arcs with no input
slew axis.  The views' constraints leave out ``set_driving_cell`` (the
model would otherwise count the clock port's driver into every arc), so
the arcs are computed at zero input slew, while the top delivers 546 ps to
this pin through the HB1xp67 cell of run e9's first ECO round: 88.1 ps of
the gap.  The model also drops the 5% derate inside the slice, 12.1 ps on
the data and 10.8 ps on the clock, less 1.2 ps for the real clock slew at
the slice's pin.  Its clock-to-output arcs keep only the late arrival, so
on hold at the fast corner a slice output reads 14.3 ps later than flat
(``u_slice2/req_addr[9]`` into ``u_spine/req_addr[65]``: +1.3 ps with the
model, -12.2 ps flat).  The model library gives its input pins no
``max_transition``, so sign-off's slew check does not see the 546.9 ps at
the slice's pin either; it flags the top's own pins on that net
(``place19048/A``, 547.7 ps).

Flat timing is therefore the judge of paths across the slice's edge.  The
views can be brought closer by writing them with ``set_input_transition``
on the slice's data inputs and the same value as ``max_transition`` on the
model's input pins: with 320 ps on ``beat_data[381]`` the arc became
+19.1 ps, and sign-off would then check the slew at the pin.  The derate and
the early clock-to-output cannot be carried by this model.  Neither change
was made in this run, since the engine's ECO and sign-off here use run
s5e2's views as they were.
