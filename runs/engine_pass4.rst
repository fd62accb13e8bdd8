Engine fourth pass: outline, grid and one clock tree
====================================================

The fourth pass changes the engine's outline to 1.6:1, doubles the M7 straps,
moves the feed rows to the die's edges, gives every slice a threshold copy of
its own, and replaces the third pass's clock structure (a stock tree for the
top's registers with a nine-stage delay line at its root, and a separate
trunk to the slices) with one hand-built trunk whose taps carry both levels.
It was run to global routing on eight threads in ``build/e4``, with the
third pass's routed slice views (insertion 293.2 ps at the slow corner).
Detailed routing and sign-off of this pass were not run.

Floorplan
---------

.. code-block:: text

   die: 703.188 x 439.560 um (1.600:1), spine 65.340 um, notch 175.824 x 146.610 um, strip from x 471.096
   macros: 5 channels blocked, east of the north slices 415.908 252.450 471.109 438.480 blocked
   pins: 821 placed, 219 west, 519 on the notch's south side, 41 on its west side

Hard blockages over the channels between slices left the buffers that the
placement-stage repair puts on the south pins' scan nets with no row within
reach (``DPL-0036`` on five ``wire*`` buffers at the first try, twelve with a
reach of 100 um).  The channel and east blockages are now soft, so the placer
keeps logic out and repair may still buffer the nets that cross them, and
legalization in the placement and tree stages may move a cell up to 100 um
(``flow/yt_engine/dpl_reach.tcl``).

Clock tree
----------

Each try below is a whole tree stage on the same placement, measured at the
slow corner with placement parasitics and clock wires estimated on M5.
"Gated" and "ungated" are the mean arrivals of registers behind a gate copy
and of the rest (the latter includes ``clk_ahb``'s 103 registers).

.. list-table::
   :header-rows: 1

   * - Try
     - Structure
     - Gated / ungated (ps)
     - Register mean (ps)
     - Slice pins (ps)
   * - 1
     - Trunk buffers at most 60 um apart, one tree from a register root at
       the spine's middle, gate copies (``ICGx4``, 16 registers) as ordinary
       sinks
     - 770.6 / 663.1
     - not reached
     - not reached
   * - 1b
     - As 1, each gate's clock pin moved one level up onto its leaf
       buffer's input net
     - 893.4 / 704.6
     - not reached
     - not reached
   * - 2
     - Leaf stage built by hand (ungated registers under ``BUFx12`` leaf
       buffers, gates beside their registers, ``ICGx8DC``), stand-in
       registers at the leaf drivers while the builder grows the tree
     - 681.3 / 660.6
     - 630.7
     - 497.0 to 528.2 (34 trims)
   * - 3
     - As 2, trunk buffers at most 150 um apart
     - 602.2 / 582.3
     - 555.8
     - 400.1 to 431.6 (24 trims)
   * - 4
     - As 3, eight register taps hung on the trunk's column nodes, one small
       tree below each, taps trimmed to match the slice's 293.2 ps
     - 572.8 / 512.1
     - 729.8 (taps 725.3 to 742.2)
     - 440.1 to 448.1 (31 trims)
   * - 5
     - As 4, on a new placement with the spine's read data register
       ungated (commit 0a8893c), trunk buffers legalized
     - 558.4 / 516.1
     - 712.0 (taps 707.7 to 726.3)
     - 411.3 to 430.6 (24 trims)

Moving the gates' clock pins up one level (1b) loaded the upper tree nets
with 500 gate pins, and every register came later.  With the leaf stage
built by hand, the leaf drivers' own delays match (gates 52.0 ps, leaf
buffers 47.8 ps, driver and wire, measured on try 3), and the gated and
ungated means differ by 0.2 ps once ``clk_ahb`` is left out.  ``ICGx8DC``
was chosen because its delay at a 24 fF load (44.6 ps) matches ``BUFx12``'s
(43.6 ps) at the slow corner, where ``ICGx4`` takes 71.2 ps.

The trunk's stages cost about 0.55 ps a micron at 150 um spacing (78 ps for
140 um, with ``BUFx24``) and 0.65 ps a micron at 70 um, since the buffer's
own delay is most of a stage.  The farthest slice pin (slice 4, about 540 um
from the clock pin) is reached at about 450 ps.

In try 3 the tree builder's single tree over the spine spread the leaf
drivers' inputs from 476 to 708 ps.  Its branch split gives each child half
of the sinks, so a cluster at the spine's west end (x = 52.6 um) was fed
from the east branch through 420 um of repaired wire.  Try 4 therefore
shares the leaf drivers out by x into eight groups of equal count, each with
a tap buffer on the nearest trunk node and a tree of two to four levels.

In try 4 the register taps first ranged from 406.1 to 597.1 ps, the east
tap's tree (the fetch logic, 225 um average sink wire) being the deepest,
and the slice pins from 290.1 to 443.1 ps.  After the trims the slice pins
stand 281.7 ps ahead of the register mean against the slice's 293.2 ps.
Of the 79 register tap trims, about six on each tap (about 140 ps) are there
only because the slices stand late.

Try 5 ran on to the tree stage's repair.  Its report::

   cts: 76 register tap trims, 24 slice tap trims, slice pins 411.3 to 430.6 ps, register mean 712.0 ps, 281.3 ps apart against 293.2 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 4924 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3653 hold buffers.
   cts: clk_core registers 8215, slow arrival 607.3 to 843.6 ps, mean 673.5 ps, skew 236.3 ps
   cts: 5733 cells added by the repair, 5406 hold buffers, 5394 of them delay cells
   cts: 642 port registers, slow arrival 649.9 to 757.3 ps, 77 more than 44.4 ps from the mean

Read again after the repair with the constraints of the built tree, the
registers' arrivals have quantiles of 667.3 ps (5%), 724.3 ps (median),
765.5 ps (95%) and 813.1 ps (99%), and the latest is
``u_fetch/port_id[3]`` at 911.3 ps.  The worst setup paths are clock gate
enables whose logic is combinational in the same cycle::

   u_merger/g_list[27].u_gate/u_icg_split1/ENA (ICGx8DC_ASAP7_75t_R) 1304.57 1454.07 -149.50 (VIOLATED)
   u_fetch/u_port_gate/u_icg_split21/ENA (ICGx8DC_ASAP7_75t_R)       1366.73 1512.81 -146.08 (VIOLATED)

The path to the fetch's port gate shows the cost of the gate cell.  The
copy's clock pin stands one leaf stage ahead of the registers, as planned,
but ``ICGx8DC`` asks 97.9 ps of enable setup at the slow corner, where
``ICGx4`` and ``ICGx5`` ask about 60 ps (the Liberty's first row: 107.8
against 60.2 and 60.6 ps).  The enable is ``m_axi_rvalid`` with the
registered RREADY, 320 ps of external delay, a 118.5 ps wire buffer from the
pin and 262 ps of buffering to the 32 copies::

   320.0 1039.1 v input external delay
   118.5 1190.6 v u_fetch/place18569/Y (BUFx12f_ASAP7_75t_SL)
    35.2 1512.8 v u_fetch/u_port_gate/u_icg_split21/ENA (ICGx8DC_ASAP7_75t_R)
   -97.9 1366.7   library setup time
        -146.1   slack (VIOLATED)

A try with ``ICGx5`` copies of at most ten registers (590 gates, tree stage
only, variant ``g5``) started its repair at the same -145.7 ps on the port
gate: the smaller setup was spent on the enable's fanout to 55 copies.  The
gate cell is not the lever, the enable's logic and reach are.

The spine's read data gate missed by 171 ps in try 4 (its enable is the
fetch's pop, timed across the whole spine) and was taken out of the RTL for
try 5.  The merger's list gates (a hit against the list in the same cycle)
and the fetch's port gate (``m_axi_rvalid`` and the registered RREADY) are
next: their enables need logic repeated per gate group, or no gate.

The slices' insertion decides the match.  The top's leaf trees add about
100 ps below a tap, and a slice's registers stand its insertion behind its
pin, so with the third pass's slice (293.2 ps) the slice pins stand about
170 ps too late against the top's registers whatever the trunk.  The taps
therefore carry trim buffers, on the slice side when the slices are early
and on the register side when they are late, and the slice's fourth tree is
being built shallower to bring that trim down.

Global route
------------

Try 5 went on to global routing with the stage's repair (repair_design, then
setup on the worst tenth and hold), 51 minutes in all on eight threads.  No
layer overflowed, and the doubled M7 straps leave M7 at 1.35% use::

   M2             2635387        473705           17.97%             0 /  0 /  0
   M5             2404566        189091            7.86%             0 /  0 /  0
   M7             1375117         18585            1.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1199152 um

The stage's own report, with global-route parasitics at the slow corner::

   worst slack max -321.10
   tns max -59404.63
   setup violation count 1228
   hold violation count 8
   max slew violation count 52
   max cap violation count 0

The worst path is the fetch's port gate enable again (``m_axi_rvalid`` into
``u_fetch/u_port_gate/u_icg_split17/ENA``).  The next class is the read data
broadcast: the spine's 512-bit register, now ungated, stands at the east end
near the fetch, and its bits reach slice 5 at the west end through about
600 um of buffered wire (-175.3 ps, one ``BUFx5`` stage alone 272 ps).  Like
the threshold, that broadcast needs a register per slice group or a register
at the spine's middle.  Hold is nearly clean (8 endpoints, -21.8 ps worst on
a merger scan input), against 689 endpoints before the stage's hold repair.

Run e5: read data copies and the slice's fourth tree
----------------------------------------------------

Run e5 is the same flow on the RTL of commit d159b1f (a read data copy for
each slice) with the slice's routed fourth-pass views (run s4, insertion
250.9 ps at the slow corner), from synthesis to global routing::

   cts: 413 leaf buffers for 6599 ungated registers and 464 gates, under 8 register taps
   cts: 65 register tap trims, 24 slice tap trims, slice pins 411.4 to 428.2 ps, register mean 670.3 ps, 242.1 ps apart against 250.9 ps
   cts: clk_core registers 11820, slow arrival 581.6 to 759.7 ps, mean 635.0 ps, skew 178.2 ps
   cts: 6174 cells added by the repair, 5784 hold buffers, 5777 of them delay cells
   cts: 660 port registers, slow arrival 596.0 to 759.7 ps, 128 more than 44.4 ps from the mean

The read data copies add seven more copies of 516 bits, 3,605 registers
(8,215 to 11,820).  With the shallower slice the register taps carry 11
fewer trims, and the register mean falls from 712.0 to 670.3 ps before the
repair.

At global route the copies made the read data worse.  The repair started
at::

   -311.357 ps  u_spine/g_beat[5].u_copy/slice_beat_data[372]$_DFF_P_/D

The copy for slice 5 stands at that slice's port edge, and the 600 um from
the fetch's head logic at the east end now lie in the path that fills it,
behind the port register and the head multiplexer.  From one register by
the fetch the same distance had cost -175.3 ps.  The copies were reverted
(commit 03de735), and the register is to stand at the spine's middle, which
leaves about 300 um on either side.  Run e5's repair at global route was stopped
after 1,790 iterations at -298.0 ps, with the copies still the worst
endpoints, and its figures are not recorded further.

.. image:: yt_engine_grt4.png
   :alt: engine fourth pass after global routing, one color per unit, slices dark grey

The picture (``make -f flow/Makefile yt_engine-picture`` steps on the
global-route database) shows the channels and the area east of the north
slices empty, the merger (orange) and the query unit (purple) west of the
spine's middle, and the fetch logic (blue) along the notch.

Not run or open
---------------

- Detailed routing, the power and drop run and sign-off of this pass.
- The engine's insertion bound (600 ps at the slow corner) is not met at the
  tree stage with the third pass's slice.
- Placement by query (the merger and term table at the spine's middle) is
  not done.
