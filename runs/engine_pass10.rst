Engine tenth run: port register clocks, slice 4's tap and the scan inputs
=========================================================================

Two ECO rounds on run p10 (run p10e, ``runs/engine_pass9.rst``) left
sign-off's quick runs at setup -120.3 ps over 20 endpoints, hold -19.0 ps
over 41 and 8 slew misses, and sign-off's clocks check at a port register
skew of 58.2 ps at the slow corner (437 of 762 over the 44.4 ps window).
Run p11e is a third round on a copy of run p10e's work folder, from a
frozen copy of the working tree at commit 0ba0978 with the script changes
of commit d8e0ac5, on eight threads, reading run p10e's second quick
extraction.

Causes read before the round
----------------------------

An own OpenSTA session on sign-off's extraction of run p10e (one corner a
session) gave every register's clock arrival and its leaf driver.  Against
the mean of the 8,215 top registers (750.3 ps at the slow corner with the
5% late derate), the port registers fell into whole leaves:

.. list-table::
   :header-rows: 1

   * - Port registers
     - Count
     - Slow corner
     - Fast corner
   * - ``u_fetch/port_data`` (AXI4 read data)
     - 512
     - -64 to -4 ps, mean -49 ps
     - -69 to -7 ps, mean -49 ps
   * - ``u_query/in_data``
     - 49
     - +19 to +56 ps, mean +45 ps
     - +37 to +69 ps, mean +57 ps
   * - ``u_merger/res_data``, ``spare_word``
     - 108
     - +35 to +54 ps
     - +45 to +64 ps

The register taps themselves were out of balance once routed, from
``clkregtap_6`` at -69 ps to ``clkregtap_2`` at +42 ps, and the port
registers sit on 68 leaf nets, almost all of them port registers only.
The slices' clock pins spread from 413 ps (slice 4) to 521 ps (slice 0).
Slice 4's broadcast inputs missed setup by up to 86.1 ps while its outputs
had 210.6 ps of setup slack and its inputs 119.4 ps of hold slack at the
fast corner.

The five setup misses at the slices' scan inputs (worst -120.3 ps,
``scan_in[9]`` into ``u_slice4/scan_in[1]``) are functional-mode paths
through a pin that only shifts data in scan shift.  In that mode
``scan_en`` is 0, so every scan flop takes its D input.  Commit 0ba0978
makes setup from ``scan_in[0]`` to ``scan_in[17]`` a false path in
functional mode, with ``make -C checks scan-isolate`` as its proof on the
final netlists (each of the 19 scan inputs reaches one SI pin, whose flop
has SE on ``scan_en`` through buffers only; the bad copy fails).  Their
hold stays timed.  The round's work SDC got the same line.

The round
---------

``flow/common/eco.tcl`` gained two clock steps (commit d8e0ac5).  With
``ECO_PORT_WINDOW=20`` each leaf net whose port registers lie more than
20 ps from the mean at the slow corner gets them back toward it: a late
group is fed from the upstream stage that brings it nearest the mean, an
early one from its leaf's input through ``BUFx2_ASAP7_75t_R`` delay cells,
about 22 ps each.  Where the group is all that the leaf drives, the leaf
itself moves to the new feed.  ``ECO_CLOCK_DELAY`` put four delay cells
ahead of ``clktap_u_slice4``.  The log::

   eco: 758 port registers on 68 clock nets
   eco: 66 groups of port registers moved toward the mean clock arrival
   eco: clktap_u_slice4 delayed by 4 cells, output 411.1 to 516.4 ps before routing
   eco: setup round 0, 140 endpoints below 10 ps, 430 cells to SLVT
   eco: 8197 of 49437 cells SLVT
   eco: hold round 0, 465 pins below the target, 464 delay cells
   eco: 1301 cells added or resized (0 clock drivers), 439 swapped to SLVT, 1072 hold cells
   eco: 1607 nets to route again
   eco: 1220 more nets touch an M2 pin away from its access point, routed again

Three attempts stopped at once on the script's own errors (a missing
bracket, ``all_fanout``, which OpenROAD's timer does not provide, and the
tree cells' ``dont_touch`` mark); the port cones are now walked on the
netlist.  Detailed routing ended clean in 35 minutes, the whole round in
41 minutes and the finish stage in 8.

Sign-off's quick runs on run p11e
---------------------------------

At commit 0ba0978, ``--only slack,electrical`` and ``--only clocks``::

   fail setup/func/SS: -0.016812 ns (at least 0), u_regs/reg_select[0]$_SDFFE_PN0P_/QN to
        u_spine/reg_rdata[10]$_DFF_P_/D; 5 of 21789 endpoints miss, by 0.0405 ns in all
   fail hold/func/SS: -0.018922 ns (at least 0), u_fetch/skid_count[1]$_SDFF_PN0_/QN to
        u_fetch/port_valid$_SDFF_PN0_/SI; 8 of 21804 endpoints miss, by 0.05697 ns in all
   fail hold/func/FF: -0.022354 ns (at least 0), qry_data[6] to u_query/in_data[6]$_DFF_P_/D;
        70 of 21804 endpoints miss, by 0.4937 ns in all
   fail slew/func/SS: 12 pins over; worst u_slice4/beat_data[32] 0.1567 ns (at most 0.15),
        u_merger/_21467_/A2 0.326 ns (at most 0.32)
   pass port_skew/func/SS/clk_core 0.025784 ns (at most 0.04444), u_query/in_data[29]$_DFF_P_/CLK
        at 0.7338, mean 0.708; 0 of 760 port registers over
   pass port_skew/func/TT/clk_core 0.03826 ns (at most 0.04444); 0 of 760 port registers over
   fail port_skew/func/FF/clk_core 0.045268 ns (at most 0.04444), u_merger/spare_word[6]$_DFFE_PP_/CLK
        at 0.5225, mean 0.4773; 16 of 760 port registers over
   pass slew/func/TT 48.68 ps (at most 60); 0 of 8318 pins over

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run p10e, round 2
     - Run p11e, round 3
   * - Setup, slow corner
     - -120.3 ps, 20 endpoints
     - -16.8 ps, 5
   * - Hold, fast corner
     - -19.0 ps, 41 endpoints
     - -22.4 ps, 70 (and -18.9 ps over 8 at the slow corner)
   * - Slew misses, slow corner
     - 8
     - 12
   * - Port register skew, slow / typical / fast
     - 58.2 / 62.2 / 63.3 ps
     - 25.8 / 38.3 / 45.3 ps
   * - Port registers over 44.4 ps, fast corner
     - 523 of 762
     - 16 of 760

The setup misses left are the five ``u_spine/reg_rdata`` bits behind the
first round's hold cells (83 ps of delay at the D pin of bit 10), which the
short path from the slices' ``reg_rdata`` shares with the long path from
``u_regs/reg_select``.  The hold misses at the fast corner are the query
port's: the round placed ``u_query/in_data`` on the slow corner's arrivals
alone, where the group now sits within 26 ps of the mean, and at the fast
corner it is still up to 45 ps late, while earlier setup swaps moved the
input paths' hold cells to SLVT.  At the slow corner, eight SI pins behind
the AXI4 read data's delayed leaves (``u_fetch/port_valid``,
``port_data[287]``) miss by up to 18.9 ps: the round's hold repair timed
the new clock nets without wires.

Whole sign-off of run p11e
--------------------------

At commit d8e0ac5 (``--record``, six threads, 81 minutes):

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
           fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous)
                to u_slice7.scan_in[1] (clk_core)
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at
                (169.62, 247.15) in yt_engine; stock blocks have none
   SIGNOFF FAIL yt_engine (not signed off): 23 passed; failed: crossings, drc;
   open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack, clocks and slew read as the quick runs above, now under their
pending rows; LVS, equivalence, gate-level runs, routing, grid, power,
constraints, exceptions, bench, coverage and mutants pass, and the static
drop reads 2.42% and 2.41% (the 'tool:' row).  Two new failures:

- Sign-off takes an input with a false path as asynchronous, so the
  functional-mode false path from the scan inputs left 16 crossings into
  the slices unlisted.  Both configurations now list the scan inputs as a
  ``static`` crossing in func, with the scan-isolate proof as its reason;
  ``--only crossings`` on the same layout then passes (commit aa4adae).
- One V1.S.2 marker (corner-to-corner spacing of two V1 cuts) within the
  clock gate ``u_query/g_entry[13].u_gate/u_icg_split3``, left by one of
  the three rounds' reroutes (run p10's whole run had none in the same
  windows).  Run
  p11f is an ECO step on a copy of run p11e that moves the gate one site
  west (``ECO_PLACE``; the east site is taken, and ``ECO_MOVE_AT`` put it
  back where it was), so that its pins meet the vertical tracks half a
  pitch away, and routes its nets again.

A fourth round, stopped (run p12e)
----------------------------------

A fourth round on a copy of run p11e took back the first round's hold
cells at ``u_spine/reg_rdata``'s D pins (``ECO_HOLD_UNDO``, 10 cells),
placed hold delay where each short path has the most setup slack
(``ECO_HOLD_POINT=room``), clocked the query port's ``in_data`` and the
merger's output gates about 15 ps earlier for the fast corner
(``ECO_EARLY_CLOCK``) and repaired setup to a 30 ps margin.  Four starts
stopped on the script: names that the third round had already used for its
cells, twice a segmentation fault in the timer when a path was read after a
slack query had freed it, and the incremental global route stopping
(``GRT-0703``) on nets that the resizer had joined, so the cells now come
out before it.  The fifth start reached detailed routing with the
estimates below and was then killed by the machine's memory limit when the
late change's whole sign-off run started beside it::

   eco: 10 hold cells taken back
   eco: setup round 0, 197 endpoints below 30 ps, 187 cells to SLVT
   eco: 8503 of 50514 cells SLVT
   (repair_timing) final WNS -23.295 ps, 19 endpoints, worst u_merger/u_out_gate/u_icg_split1/ENA
   eco: hold round 0, 440 pins below the target, 439 delay cells
   eco: 46 pins still below 10.0 ps of hold slack
   eco: 1219 cells added or resized (0 clock drivers), 231 swapped to SLVT, 1082 hold cells

The estimate shows the cost of clocking the merger's output gates early:
their enables lose the same time.  The round is not repeated in this
record.

Own checks on run p11e
----------------------

With slice run s5e2, on the whole run's netlist, extraction and power:

.. list-table::
   :header-rows: 1

   * - Check
     - Run p10
     - Run p11e
   * - Insertion, latest register, slow / typical / fast (700 / 550 / 475 ps)
     - 835.2 / 677.9 / 587.0 ps, fail
     - 845.8 / 685.2 / 592.6 ps, fail (the query table's gated entries)
   * - Flat setup, slow corner
     - -179.8 ps, 696 endpoints
     - -16.9 ps, 3 endpoints (-9.3 ps across slice edges)
   * - Flat hold, fast corner
     - -32.1 ps, 89 endpoints
     - -29.5 ps, 92 endpoints (-5.8 ps across slice edges)
   * - Pins over their slew limit, flat, slow and fast corners
     - 211 and 63
     - 31 and 22
   * - Scan shift
     - pass
     - pass: 19 chains, 81,993 scan flops, 9,274 shift cycles
   * - Scan input isolation
     - not run
     - pass: 19 scan inputs, 19 SI pins, every SE on ``scan_en``
   * - Own static drop, each slice's current map (2%)
     - 1.40% / 1.37%
     - 1.40% / 1.37%
   * - Vt mix, SLVT share (25%)
     - 12.7%
     - 16.4% (8,280 of 50,556)
   * - IR split with sign-off's engine figure (3%)
     - 3.34% / 3.27%, fail
     - 3.34% / 3.27%, fail

The late change on run p11e
---------------------------

The late change's scripts (``eco/``) ran unchanged on run p11e from the
workspace at commit d8e0ac5, in 15 minutes on four threads::

   eco: strip 471.096 292.950 527.364 439.560, 56.268 um wide
   eco: supply straps, 97 cut at the notch, 0 removed, 1161 vias removed
   eco: 47 nets with wires in the strip
   eco: 41 pins moved 56.268 um west
   eco: place29127 to BUFx3_ASAP7_75t_SL for the slew at output735/A
   eco: 47 nets rerouted, 47 drivers, 0 cells swapped to SLVT, 0 drivers on paths failing hold

``make -C checks/eco eco`` passes (strip, strip GDS, and the slice's
532,980 merged polygons identical in both revisions' GDS).  Sign-off's
quick run reads the base's slack and 13 slew misses at the slow corner, the
base's 12 and ``output735/A`` at 327.6 ps on an AXI4 output net routed anew
to its moved pin.  The whole sign-off run of the late change (commit
6a4d4fd) stopped in its DRC check when the disk filled (below).  Before
that it reported: frozen, equivalence, LVS, gate-level runs, routing,
grid, power, constraints, sdc, exceptions, bench, coverage and mutants
pass; slack, clocks, slew and the static drop open under their pending
rows; crossings failed on the same 16 scan inputs as the base, before the
``static`` entry was added.

The DRC step (run p11f)
-----------------------

The step ran from a frozen copy of the working tree at commit eb35c1b with
the whole run's extraction and the script's default settings, which also
give delay cells to the scan inputs and input port registers that miss
hold where setup leaves room::

   eco: 15 drivers of hold misses to a slower flavor
   eco: hold round 0, 32 pins below the target, 32 delay cells
   eco: 9 pins still below 10.0 ps of hold slack
   eco: 82 cells added or resized (0 clock drivers), 0 swapped to SLVT, 81 hold cells
   eco: u_query/g_entry\[13\].u_gate/u_icg_split3 (ICGx8DC_ASAP7_75t_R) moves to 167.238 247.05
   eco: 119 nets to route again
   eco: 1242 more nets touch an M2 pin away from its access point, routed again

Detailed routing ended clean in 48 minutes on six threads.  Sign-off's
quick run at commit eb35c1b::

   fail setup/func/SS: -0.037356 ns (at least 0), qry_data[41] to u_query/in_data[41]$_DFF_P_/D;
        15 of 21789 endpoints miss, by 0.2395 ns in all
   fail hold/func/SS: -0.000654 ns (at least 0), u_spine/req_addr[200]$_DFF_P_/QN to
        u_fetch/port_data[198]$_DFFE_PP_/SI; 1 of 21804 endpoints miss
   fail hold/func/FF: -0.014103 ns (at least 0), res_ready to u_merger/spare_word[11]$_DFFE_PP_/D;
        43 of 21804 endpoints miss, by 0.1961 ns in all
   fail slew/func/SS: 8 pins over; worst u_slice4/beat_data[32] 0.1567 ns (at most 0.15)
   pass crossings

The step's hold cells fixed the SI pins behind the read data's delayed
leaves and half the query port's hold misses, and cost the query port's
setup: the 2.5 times rule that guards the slow corner judged the new cells
on the extraction read, and the port paths had only 9.6 ps to spare.  Run
p11e stays the reference for the pending rows.

The disk filled
---------------

At 22:15 the build disk filled: three copies of the engine's work folder
(runs p11e, p11f and the fourth round's), the hand-off views, and the DRC
windows of the late change's whole run and of run p11f's ``--only drc``
run, each writing its 625 windows beside the base's.  The late change's
whole run and run p11f's first DRC and clocks runs stopped on it.  Old
work folders and workspaces were removed, and run p11f's DRC and clocks
runs started again.

Sign-off's DRC check alone on run p11f (``--only drc``, six threads, 70
minutes) passes::

   PASS  drc          3 of 3 items passed, 4190 s
           note: the deck ran on 625 of the die's 3124 windows; --seed draws others

