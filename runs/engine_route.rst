Engine from placement to GDS
============================

Runs: ORFS with six threads from the detailed placement of commit 3449c05
(``3_5_place_dp.odb``), through the clock tree, global routing, detailed
routing, fill and GDS, then ``signoff run signoff/yt_engine.toml``.  The
slice was read through its placed views, since the routed slice did not
exist yet.  Timing below is setup at the slow corner and hold at the fast
corner with placement parasitics after the tree and global-route parasitics
after global routing.  Clock arrivals are at the slow corner, midway between
early and late, as sign-off measures them.

Slice views
-----------

The placed slice has no clock tree, so its views load ``clk_core`` with the
whole unbuffered clock net (1,994 fF at the slow corner).  A tap buffer
(``BUFx24``) into that load took 490 ps, and the slice pins could not be
brought near the register mean.  The flow therefore reads copies of the
placed views in which the pin takes 2 fF, a clock buffer's input and its
wire (``flow/yt_engine/slice_views.sh``, written to
``build/yt_engine/slice_views``).  Nothing else in them changes.

The placed views are written with ideal clocks, so their arcs hold no
insertion delay.  With them the slice pins must stand at the registers'
mean, not 200 ps ahead of it: 200 ps ahead would have clocked every slice
output 200 ps early against the top's flops.  ``SLICE_INSERTION`` is read
from the routed slice's ``insertion.txt`` once it exists, and is 0 until
then.

Clock tree
----------

The tree builder makes the register tree, and the hooks then hang the eight
slice pins on a trunk of their own.  ``cts_pre.tcl`` takes the slice pins
off the clock net.  ``cts_post.tcl`` places a buffer at the clock pin, one
halfway up the channel above it and one at the middle of the spine, a node
at each column of slice pins both ways along the spine, and one buffer for
each slice pin.  Tap trims (27 buffers) even out the columns, and a delay
line at the trunk's root (8 stages) brings the pins to the target::

    cts: register mean 634.5 ps, slice insertion 0 ps, slice pin target 634.5 ps
    cts: 27 trim buffers, slice pins from 445.1 to 471.0 ps
    cts: trunk delay line of 8 stages, latest slice pin 627.9 ps

The stock tree is deep.  It treats the 93 clock gates as macro sinks, builds
them a tree of their own from the root, and adds nine delay buffers to both
that tree and the register tree to balance them against the four gates that
drive 512 or more flops each (R data, skid buffer and spine beat
registers).  The clock comes up the channel at 118 ps, and the registers
stand at 560 to 699 ps.  The two trees part right after the channel, so
about 500 ps of every clock path is not common to launch and capture, and
the 5% derates cost up to 50 ps of hold and setup on paths between them.
Three other settings were tried on the tree alone and left the mean at 580
to 640 ps (table).

.. list-table:: Register tree at the slow corner, before repair
   :header-rows: 1

   * - Setting
     - Mean
     - Range
   * - Stock, ``BUFx12`` (kept)
     - 634 ps
     - 598 to 692 ps
   * - ``-no_insertion_delay``
     - 581 ps
     - 441 to 807 ps
   * - ``BUFx16f`` SLVT, ``BUFx24`` root, ``-balance_levels``
     - 600 ps
     - 549 to 678 ps
   * - Stock, gates of more than 65 flops as ``ICGx5``
     - 639 ps
     - 594 to 702 ps

The first repair on the built tree missed by 551 ps from ``scan_en`` into
the AHB-Lite flops and the clock gates.  Its input delay counts from the
registers' mean arrival (634 ps), and the crossing bound of one core period
then left 254 ps for its 8,000-pin tree.  Scan enable changes only in shift,
which sign-off times in its own mode, so the SDC now leaves out its setup in
the flow alone and keeps its hold.

After the tree the constraints were read again and the repair ran in full.
The hold repair found 7,387 endpoints, half of them scan inputs, and freed
the kit's delay cells (``HB1xp67`` to ``HB4xp67``) for it::

    cts: clk_core registers 7942, slow arrival 559.7 to 698.6 ps, mean 624.0 ps, skew 138.8 ps
    cts: u_slice1/clk_core  603.8 ps, 20.3 ps ahead of the register mean
    cts: u_slice0/clk_core  629.2 ps, -5.2 ps ahead of the register mean
    cts: 6405 cells added by the repair, 5523 hold buffers, 5495 of them delay cells
    cts: 660 port registers, slow arrival 575.9 to 658.2 ps, 520 more than 30 ps from the mean
    final |  11 |  432 |  33 |  0 |  28 |  +0.0% | -145.638 | -2167.8 | -560.1 |  32 | clone_1_u_fetch/u_port_gate/u_icg/ENA

The setup repair upsized the R data clock gate, whose enable comes straight
from ``m_axi_rvalid``.  Its 516 port registers moved 40 ps ahead of the mean,
which puts them outside sign-off's port window.  The enable paths of the
large gates fail because the gates are clocked 230 to 270 ps ahead of the
flops that launch their enables.

Global routing
--------------

Global routing found no overflow (1,166,329 um, 13.7% of the resources, M7
at 2.2%).  With its parasitics, setup failed at 1,424 endpoints, led by the
merger's list gates::

    0* | ... | -276.102 | -61552.8 | -73487.2 | 1424 | u_merger/g_list\[2\].u_gate/u_icg/ENA

The repair on all endpoints moved the worst slack to -227 ps in five
minutes and was stopped.  On the worst 5% it had not finished after 20
minutes.  With setup left out, the hold pass stalled at -26 ps on
``u_merger/equal_entry[29]`` for ten minutes.  The run then went on with no
repair after global routing (``grt_pre.tcl``), so 305 slew repairs that the
first pass had made are not in the layout.

Global routing without repair gave the same overflow and these lines::

    wns max -275.98
    tns max -97325.44
    u_merger/equal_entry[29]$_DFF_P_ (hold, fast)   -44.49 (VIOLATED)
    max slew violation count 374

Detailed routing and sign-off
-----------------------------

Detailed routing (``DETAILED_ROUTE_END_ITERATION=15`` on the command line)
was stopped after 36 minutes, still in its first pass::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 50% with 12047 violations.
        Completing 80% with 16185 violations.
        elapsed time = 00:32:16, memory = 13220.53 (MB).

So no fill, GDS or final database was made, and the whole sign-off run was
not started.  ``signoff run signoff/yt_engine.toml --early`` on the global
route's database passed its five groups (lock, placement taps, exceptions,
constrained, sdc), which covers the flow-only exception on ``scan_en`` and
the configuration's new feed points and view paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (ideal clocks)
     - After the tree and repair
     - Global route, no repair
   * - Setup WNS, slow corner
     - -29.9 ps
     - -145.6 ps
     - -276.0 ps
   * - Setup TNS
     - -62.8 ps
     - -2.17 ns
     - -97.3 ns
   * - Failing setup endpoints
     - 4
     - 32
     - 1,424
   * - Hold WNS, fast corner
     - +2.4 ps
     - +10.0 ps (flow margin 10 ps)
     - -44.5 ps
   * - Cells, taps included
     - 35,241
     - 43,241
     - 43,241
   * - Global route overflow
     - not routed
     - not routed
     - 0
   * - Router DRC
     - not run
     - not run
     - 16,185 at 80% of the first pass, stopped

Failed and not checked
----------------------

- Port registers: insertion 576 to 658 ps against the specification's
  280 ps, and 520 of 660 more than 30 ps from the mean.
- Cells: 38,918 without taps after the tree, most of the growth the 5,523
  hold cells that the deep, split tree needs.  Sign-off's ceiling of 36,000
  is read on the synthesized netlist (30,342).
- Setup: clock-gate enables (``u_port_gate`` from ``m_axi_rvalid``, the merger's
  list gates, the skid gates) and the paths that the global route's
  parasitics lengthened.  The 305 slew repairs of the first global-route
  pass are not in the database.
- The slice pins were balanced only against the placed views' ideal arcs,
  with a clock pin load that is not the placed view's.  With the routed
  slice's insertion delay the trunk's delay line will be shorter by that
  amount, and the trims must be run again.
- Not run: detailed routing to the end, antenna repair, fill, GDS (the slice
  has no GDS yet, so the merge would keep it empty), the IR drop with the
  new feed points, and the whole sign-off run.

Detailed routing was started again from the same global route (``make
do-5_2_route``, six threads), to see how far the first pass gets.  Its first
iteration ended at 26,313 violations, the second stood at 15,967 halfway
through, and it was still running when this record was written.

The next step is a tree built by hand along the spine, so that the gates and
registers share a trunk and the insertion falls to about 300 ps.  That
removes most of the hold cells and the enable misses, and is the condition
for routing.
