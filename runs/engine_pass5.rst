Engine fifth pass: gate enables, read data register, tree kept out of repair
============================================================================

The fifth pass keeps the fourth pass's outline, grid and clock structure and
changes three things that the fourth pass's global route pointed to.  It ran
in ``build/e6`` from synthesis on eight threads, with the slice views of run
s4 (insertion 250.9 ps at the slow corner), at commits 77219f7 (RTL),
f081054 and c566b10 (flow).

Causes read on the fourth pass
------------------------------

Run e4's global-route database was read again with global-route parasitics
(``report_checks`` by start and end unit).  Of 1,228 failing endpoints at
-322.2 ps:

.. code-block:: text

   m_axi_rvalid -> u_fetch      37 worst -322.2 ps  m_axi_rvalid -> u_fetch/u_port_gate/u_icg_split17/ENA
   u_spine -> u_slice5         225 worst -175.3 ps  u_spine/slice_beat_data[65] -> u_slice5/beat_data[65]
   u_fetch -> u_fetch           72 worst -140.7 ps  u_fetch/g_skid[0].id[0] -> u_fetch/g_skid[0].u_gate/u_icg_split29/ENA
   m_axi_rid -> u_fetch          4 worst -129.2 ps  m_axi_rid[1] -> u_fetch/port_id[1]/D
   u_merger -> u_merger        201 worst -115.0 ps  u_merger/winner[0] -> u_merger/equal_entry[22]/D
   m_axi_rdata -> u_fetch       76 worst -108.9 ps  m_axi_rdata[3] -> u_fetch/port_data[3]/D
   qry_data -> u_query          17 worst  -91.3 ps  qry_data[27] -> u_query/in_data[27]/D

The input paths carried up to 430 ps of hold delay cells.  Their port
registers stood 65 ps (slow) and 95 ps (fast) behind the reference register
that the port budgets count from.  The clock path showed why: the fetch's
port gate copy had become ``ICGx8DC_ASAP7_75t_SL`` with 52 fF on its output
(137 ps at the slow corner, 125 ps at the fast one, against 44 and 26 ps for
a lightly loaded ``_R`` copy), and the trunk and trim buffers had become
``_SL`` twins of the ``_L`` cells that the tree stage built.  The repair after
the tree had swapped them for setup, and so moved whole groups of registers
against the mean, by different amounts at each corner.  After the trims the
eight register taps stood within 18.6 ps of each other (707.7 to 726.3 ps),
and after the repair the registers spread from 607.3 to 843.6 ps.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason
   * - The fetch's port register loads whenever the registered RREADY is
       high, without a gate
     - RTL, commit 77219f7
     - gate enable from ``m_axi_rvalid``, -322.2 ps
   * - The merger's list entries load through their own enable, without
       gates
     - RTL, commit 77219f7
     - compare against the whole list in the enable, -149.5 ps at the tree
       stage
   * - The skid buffer's free entry takes every beat, so its gate's enable
       is registers only
     - RTL, commit 77219f7
     - enable through the head, credits and pop, -140.7 ps
   * - The read data register is held at the spine's middle for global
       placement
     - ``flow/yt_engine/gpl_pre.tcl``
     - 600 um from the fetch to slice 5, -175.3 ps
   * - The tree's buffers (``clk*``) are marked do-not-touch before the
       repair after the tree
     - ``flow/yt_engine/cts_post.tcl``
     - the repair's swaps moved groups of registers against the mean

Marking the clock gates do-not-touch as well stopped ``repair_design`` with
``RSZ-3006`` (it may not buffer an enable net in front of loads it may not
touch), so the gates stay open to the repair.  A leaf-level trim of early
leaf drivers was tried in a copy of the tree stage (run e7) and placed no
buffer, since after the tap trims every leaf driver stood within half a
trim stage of the mean.  It was taken out again.

Placement
---------

On the fourth pass's netlist (run e6p, placement parasitics, ideal clocks)
holding the register at the spine's middle moved it from x = 529 to 685 um
to x = 304 to 344 um:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - Register held
   * - Fill path into the register
     - +116.0 ps
     - +94.7 ps
   * - Register to the farthest slice
     - +82.8 ps
     - +225.9 ps
   * - Worst slack, total negative slack
     - -103.5 ps, -2,243 ps
     - -45.9 ps, -231 ps

Tree stage
----------

.. code-block:: text

   cts: 296 leaf buffers for 4727 ungated registers and 300 gates, under 8 register taps
   cts: 72 register tap trims, 25 slice tap trims, slice pins 422.1 to 434.5 ps, register mean 678.4 ps, 244.0 ps apart against 250.9 ps
   cts: 567 clock cells kept out of the repair
   cts: clk_core registers 8215, slow arrival 657.8 to 713.8 ps, mean 680.2 ps, skew 56.0 ps
   cts: 3435 cells added by the repair, 3319 hold buffers, 3319 of them delay cells
   cts: 657 port registers, slow arrival 659.3 to 703.6 ps, 0 more than 44.4 ps from the mean

The stage took 7 minutes against 32 in the fourth pass.

Global route
------------

No layer overflows (M2 23.0%, M7 0.6%), 1,324,624 um of wire.  The stage's
repair resized 67 cells, added 167 buffers on 127 nets for slew and 272 hold
buffers, in 18 minutes.  Read again with global-route parasitics
(``report_checks``, slow corner for setup, fast for hold):

.. code-block:: text

   worst slack max -85.79
   worst slack min 5.70
   tns max -907.04
   setup violation count 27
   hold violation count 0
   max slew violation count 8
   max cap violation count 0

   scan_in -> u_slice3     1 worst -85.8 ps  scan_in[6] -> u_slice3/scan_in[0]
   res_ready -> u_merger  25 worst -49.0 ps  res_ready -> u_merger/spare_word[12]/D
   scan_in -> u_slice4     1 worst -12.5 ps  scan_in[9] -> u_slice4/scan_in[1]

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Fourth pass (run e4)
     - Fifth pass (run e6)
   * - Worst setup slack
     - -321.1 ps
     - -85.8 ps
   * - Failing setup endpoints, total negative slack
     - 1,228, -59,405 ps
     - 27, -907 ps
   * - Hold
     - 8 endpoints, -21.8 ps
     - none, +5.7 ps
   * - Slew misses
     - 52
     - 8
   * - Register spread after the tree's repair
     - 236.3 ps
     - 56.0 ps
   * - Port registers outside 44.4 ps of the mean
     - 77 of 642
     - 0 of 657
   * - Hold cells from the tree's repair
     - 5,406
     - 3,319

The scan inputs are timed here in neither mode, at the functional period,
since the flow's constraints leave ``scan_en`` free so that shift paths get
hold repair.  The 25 ``res_ready`` endpoints are the merger's output words,
whose enable follows the ready input.

.. image:: yt_engine_grt5.png
   :alt: engine fifth pass after global routing, one color per unit, slices dark grey

The read data register is the orange bar at the spine's middle, the merger
(cyan) and the query unit (magenta) west of it, the fetch (blue) east.

Detailed route and finish
-------------------------

Detailed routing ran from the global route on ten threads in 58 minutes
(24.8 GB at its peak; the third pass took 3 hours on eight) and ended with
no violation, 1,223,331 um of wire and 598,222 vias.  The finish stage and
the GDS merge used the slice of run s5e2 (``runs/slice_pass5.rst``), whose
insertion is 247.7 ps at the slow corner against the 250.9 ps that the
slice taps were trimmed for.

A first whole sign-off run found two faults of this pass, both mended
before the run recorded below:

- ``grid`` failed on 492 supply pins.  ``global_connect`` passes over
  do-not-touch cells, so the trims, dummy loads and builder's buffers that
  the tree stage marked had no supply net in the database.  The tree stage
  now ties them before it marks them, and the final report releases and
  ties them again (commit f4c6e5f), which mended this layout's database.
- ``crossings`` took the scan inputs as asynchronous into the slices, after
  a setup exception on them in the functional mode; the exception was
  withdrawn (commit 9545308).

Sign-off of the base
--------------------

The whole ``signoff run signoff/yt_engine.toml`` after the supply fix, with
run s5e2's slice views and GDS (commit f4c6e5f and later)::

   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 195 pins over; worst place17154/A 0.4461 ns (at most 0.32), place17223/A 0.446 ns (at most 0.32)
           fail slew/func/TT: 4 pins over; worst u_merger/_30742_/B 0.3246 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.13083 ns (at least 0), u_spine/slice_term_weight[4]$_DFF_P_/QN to u_slice4/term_weight[4]; 739 of 21807 endpoints miss, by 13.31 ns in all
           fail hold/func/SS: -0.03318 ns (at least 0), scan_in[17] to u_spine/clear_done[2]$_DFF_P_/SI; 1 of 21804 endpoints miss
   PASS  grid         7 of 7 items passed
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 93.245 ps (at most 60), u_regport/u_ack_sync/meta_q$_DFF_P_/CLK; 1 of 8318 pins over
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row yt_engine:ir: remove the row
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed, 6193 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (134.46, 239.39) in yt_engine; stock blocks have none
   OPEN  levels       0 of 1 items passed
           fail yt_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       14 of 19 items passed
   SIGNOFF FAIL yt_engine (not signed off): 23 passed; failed: ir, drc, record; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

``ir`` failed only because its pending row was still in place.  The levels
check did not find the slice's passing run (run s5e2, made in another work
folder and reached here through a link); why was not investigated.
``record`` fails because the figures moved from the third pass (power 33.1
against 26.6 mW, wire 1,223,300 against 1,092,900 um, 35,496 synthesized
cells against 31,386).

The static drop read 1.97% on VDD and 1.84% on VSS (the third pass had
read 6.95% and 7.15%), and its pending row was removed on that figure.
That figure is wrong: the run's power check counted 33.1 mW, the top's cells
alone, with no slice power (macro power 0.0 mW), so the solve put no slice
current on the grid.  The run had been started before the slice's passing
run was linked into its work folder, which is also what its levels check
reports.  The late change's run, started after the link, counted each slice
with the 116.5 mW of its own run (965 mW in all) and read 4.06% and 4.03%,
each slice's current at one node at its centre.  The project's own solve
(``make -C checks ir-spread``), which spreads each slice's current over its
supply pin shapes by the slice's own current map, reads 4.84% on VDD and
4.75% on VSS on this run's database, over slices 2 and 1 midway between the
feed rows at 2.0 and 56.45 um.  The top's grid therefore misses its 2% share,
and the row is back in ``signoff/pending``.  The port window passes (every port register within
44.4 ps of the mean at every corner).  Bench, coverage, design, structure,
placement, power, macros, sdc, constraints, exceptions, corners and
parasitics pass as well.

Setup grew from -85.8 ps over 27 endpoints at global route to -130.8 ps over
739 once routed and extracted.  The worst endpoint is a spine broadcast
into a slice (``slice_term_weight[4]`` into slice 4).  The 195 slew misses
were 8 at global route, so the repair there, on estimated parasitics, did
not see them; which nets they are was not read.  The flow repaired with run s4's slice views; the sign-off used
run s5e2's (insertion 247.7 ps against 250.9 ps).  A swap and buffer ECO on
the routed base, like the slice's, is the next step and was not run.

Late change on this base
------------------------

The late change (``eco/``) ran on this routed base in the work folder's
``eco`` variant on three threads::

   eco: strip 471.096 292.950 527.364 439.560, 56.268 um wide
   eco: supply straps, 97 cut at the notch, 0 removed, 1161 vias removed
   eco: 52 nets with wires in the strip
   eco: 41 pins moved 56.268 um west
   eco: 1 placement blockages cut back to the strip's edge
   eco route: 52 nets routed
   eco: 52 nets rerouted, 52 drivers, 25 cells swapped to SLVT, 0 drivers on paths failing hold

The first try left one shape of the base in the strip: the soft blockage
east of the north slices ends at x 471.109 um, 13 nm past the strip's west
edge, which the own GDS check (``make -C checks/eco eco``) reported as one
polygon on layer 31/0.  The ECO now cuts such a blockage back (commit
9d8a6d5), and on the second try the own checks pass::

   ok   strip: 0 signal nets with wires or vias
   ok   strip: 0 fill shapes
   ok   pins: 780 unchanged, 41 moved by the strip's width, 0 otherwise changed
   PASS strip
   PASS strip-gds
   PASS slices

The feed points of ``signoff/yt_engine_eco.toml`` were generated again from
this ECO's DEF (commit 7f639f2).

Sign-off's frozen check on the second try found 19 clock tree cells swapped
to SLVT by the ECO's timing step, whose swap loop went on past a path's
startpoint into the launching clock's tree.  With the loop stopping there
(commit 5481308) the timing step swapped 6 cells, and the whole
``signoff run signoff/yt_engine_eco.toml`` reads, as far as it had got when
this record was written::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   FAIL  electrical   9 of 13 items passed   (196 slew misses at SS, the base's and one more)
   OPEN  slack        29 of 36 items passed  (the base's -130.8 ps setup and -33.2 ps hold)
   FAIL  clocks       14 of 16 items passed  (the base's one clock pin)
   PASS  gatesim      24 of 24 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VSS: 4.0281 % (at most 2), 28.2 mV at u_slice1 (212.596, 94.411)
           fail drop/VDD: 4.0566 % (at most 2), 28.4 mV at u_slice7 (353.14, 344.786)

The drop doubles against the base's 1.97%, at slices far from the strip;
the cause was not investigated.  Its DRC and the checks after it had not
ended.

Not run or open
---------------

- No timing ECO on the routed base: setup, hold, slew and the one clock pin
  stay open.
- The engine's insertion bound, flat timing over both levels, IR split and
  scan shift (the project's own checks on final layouts) were not run on
  this pass.
- ``make handoff`` and ``make signoff`` from a clean checkout were not run.
- The layout was built by ORFS ``do-`` targets in ``build/e6`` from
  synthesis, with the flow's scripts as committed at f081054 and c566b10 for
  the tree stage and f4c6e5f for the final report; the finish stage and the
  GDS were run again after the supply fix and the change of slice.

.. image:: yt_engine_layout5.png
   :alt: engine of run e6 from its GDS, eight slices, notch at the north-east
