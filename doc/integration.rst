Yellowtail-SDE integration notes
================================

The engine ``yt_engine`` is one hard macro of the accelerator, placed beside
its HBM stack's controller.  It holds eight copies of the hardened scoring
slice ``yt_slice`` and the top's own logic, and is delivered in two
revisions.  The base revision has the north-east corner notched for the HBM
controller.  In the late change (``yt_engine_eco``) the controller takes a
further strip beside the notch, and the engine gives up that strip by an ECO
on the routed base.  Both revisions have the same logic, ports, clock tree
and slices.  Ports and registers are specified in Yellowtail-SDE interface,
and the floorplan and clocking in Yellowtail-SDE specification.

Figures come from the engine rebuilt on the slice's views on the pin's slew
(run p10) after six rounds of its timing ECO (run p12d) and its whole
sign-off run (run record Engine eleventh run), and those of the late change
from the ECO on that base as built by ``make signoff`` for release 1.0 (run
record Release 1.0).  Neither revision is signed off: each whole run is
open on the static drop alone, under a row that names the tool as the
reason.  Figures still of the third or fifth pass, or
of run p11e, are marked so.

Hand-off views
--------------

``make handoff`` writes the views of each level to ``build/handoff/NAME/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``NAME.gds``
     - Layout, with the slice's GDS merged in.  The SRAM cells are empty,
       since the kit has no layout for them
   * - ``NAME.lef``
     - Abstract, pins and obstructions up to M7, ``SYMMETRY X``
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - Timing model of each corner, each written in a session of its own
   * - ``NAME.v``
     - Final netlist, without physical cells
   * - ``NAME.spef``
     - Parasitics extracted from the final layout
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - Constraints of each mode, with the port budgets' reference register
       written out as a pin
   * - ``NAME.flow.sdc``
     - The constraints that the flow wrote with the layout

``NAME`` is ``yt_slice``, ``yt_engine`` or ``yt_engine_eco``.  The top cell of
both engine revisions is ``yt_engine``.  Its ``yt_slice`` cell and every cell
below it equal those of ``yt_slice.gds`` in both revisions, and the eight
slices stand at the same places (``make -C checks/eco slices``).  The timing
models are written from the functional mode without the inputs' driving cells,
since a model would otherwise count the clock port's driving cell into every
arc.

Outline
-------

The die is the bounding rectangle less its north-east corner.  The notch is
a quarter of the width by a third of the height, rounded to sites (0.054 um)
and rows (0.27 um).  The strip of the late change is 8% of the width
(``NOTCH_STRIP``), rounded down to a site at its west edge, along the
notch's west side for the notch's full depth.

.. list-table:: Outline of the fifth pass (um)
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - Bounding box
     - 703.188 x 439.56
     - 703.188 x 439.56
   * - Notch's west side, x
     - 527.364
     - 471.096
   * - Notch's south side, y
     - 292.95
     - 292.95
   * - Notch
     - 175.824 x 146.61
     - 232.092 x 146.61
   * - Strip
     - x 471.096 to 527.364, y 292.95 to 439.56 (56.268 x 146.61), kept
       free of rows and cells
     - outside the die
   * - Die area, notch excluded
     - 283,316 um\ :sup:`2`
     - 275,066 um\ :sup:`2`

In the base revision the strip holds no row, cell or slice.  Only the AR
pins' wires and the top's supply straps on M5, M6 and M7 cross it.  The ECO
cuts those straps at the new outline, removes their vias in the strip, moves
the AR pins and routes their nets again, so that nothing of the engine is
left in the strip.  ``make -C checks/eco eco`` shows this on the ECO's
database and GDS.

Pins
----

Every pin is 0.2 um deep at its edge and is snapped to its layer's tracks.
Neighbouring pins alternate between the two layers of their edge.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West, along the spine
     - ``qry_*``, ``res_*``, ``ahb_*``, ``rst_ahb_n``
     - 219
     - M4, M6
   * - South, in the channels between the southern slices
     - ``clk_core``, ``clk_ahb``, ``rst_core_n``, ``scan_*``
     - 42
     - M5, M7
   * - Notch's south side
     - ``m_axi_rvalid``, ``m_axi_rid``, ``m_axi_rresp``, ``m_axi_rdata``
     - 519
     - M3, M5
   * - Notch's west side
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid``,
       ``m_axi_araddr``, ``m_axi_rready``
     - 41
     - M4, M6

West and south pins, and the R pins on the notch's south side, stand at the
same places in both revisions.  The 41 pins of the notch's west side move
west with that side by the strip's width (56.268 um), each
at its height and on its layer, so their order is unchanged.  The notch's
south side grows west by the same width, and its R pins stay where they
were.

Supplies
--------

``VDD`` and ``VSS`` are the engine's only supply pins.  They are M7 straps,
0.544 um wide, in VDD and VSS pairs that run north over the whole die,
slices included (a pair every 10.8 um in the third pass, every 5.4 um from
the next build).  Straps end 0.072 um short of the notch's south side, in the
ECO's strip as well.  Below
M7 the top has the kit's mesh on M1, M2, M5 and M6 over its own rows, and
each slice's grid ends in M6 straps under the M7 straps.

The accelerator's M8 straps run east-west over the engine in 21 rows, the
first and last 2 um inside its south and north edges and the rest evenly
between (21.778 um apart on the 439.56 um outline), and each drops vias onto
every M7 strap that it crosses.  A VDD and a VSS strap of 1.6 um in each row
take 15% of M8 over the engine.  A row at each edge leaves no strap end fed
from one side.  With rows 54.4 um apart the top's drop was 4.84%, against
its 2% share (specification, Power and IR drop).
Those crossings are the feed points that sign-off's static drop analysis
takes.  Above the notch's south side the ECO's straps end at the notch's new
west side, so the feed rows there stop at that side.  The lists are
generated by ``flow/yt_engine/power_sources.py`` for the base and by
``eco/power_sources.py`` for the ECO.  The static drop limit of 3% per rail
is shared as 2% at the top and 1% in each slice.

Clock insertion delay
---------------------

Sign-off counts the port budgets from the mean clock arrival at the
registers.  The chip's tree must therefore reach ``clk_core`` early by the
engine's insertion delay, from the clock pin to that mean, so that the
engine's registers are clocked with the chip's.  ``clk_ahb`` comes from the
fabric and is asynchronous to ``clk_core``.  Its port budget counts from its
own registers' mean in the same way.

.. list-table:: Insertion delay, clock pin to the registers' arrival, ``clk_core``, run p12d (six ECO rounds on run p10) with the slice of run s5e2
   :header-rows: 1

   * - Corner
     - Top's registers, mean
     - Top's registers, earliest to latest
     - Slices' registers, mean
     - Slices' registers, earliest to latest
   * - Slow (SS, 0.63 V, 100 C)
     - 749.2 ps
     - 575.5 to 845.3 ps
     - 721.4 ps
     - 626.6 to 797.4 ps
   * - Typical
     - 594.7 ps
     - 457.3 to 684.8 ps
     - 578.2 ps
     - 488.2 to 654.4 ps
   * - Fast
     - 505.0 ps
     - 386.6 to 594.3 ps
     - 494.8 ps
     - 408.4 to 572.7 ps

The figures come from the project's flat insertion check (``make -C checks
insertion``) on sign-off's netlists and extraction of both levels.  The
top's mean is the reference of the port budgets, so the chip's tree must
reach ``clk_core`` early by it.  The specification bounds the latest
register at 700, 550 and 475 ps; run p12d exceeds each bound, by 145.3,
134.8 and 119.3 ps (run p11e: 145.8, 135.2 and 117.6 ps; run e13: 80.3,
70.9 and 53.8 ps).  The latest top
registers are the query table's entries behind their clock gates, and the
earliest the term broadcast registers that the first ECO round clocks early
on leaf buffers of their own.  The third round moved the port registers'
leaves to within 26 ps of the top's mean at the slow corner, and the fifth
swapped the latest leaves to SLVT, so that sign-off reads the port
registers within 23.4, 34.1 and 41.2 ps of the mean at the slow, typical
and fast corners on run p12d.  The query's and result's leaves at the
spine's west end sit 20 to 25 ps later against the mean at the fast corner
than at the slow one, and the AXI4 read data's about 30 ps earlier: the
trunk's two 150 um stages to the west end are mostly wire, whose delay
shrinks less from the slow to the fast corner than buffer delay does.  ``clk_ahb``'s insertion was
measured last on the third pass (202.3 ps slow, 161.8 ps typical, 138.9 ps
fast) and its tree is built the same way.  The late change leaves the tree
as it is.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the engine
     - Inside, after uncertainty and 5% derate
   * - ``qry_*``, ``res_*``
     - ``clk_core``
     - 440 ps
     - 403.6 ps
   * - ``m_axi_*``
     - ``clk_core``
     - 320 ps
     - 517.9 ps
   * - ``ahb_*``, ``rst_ahb_n``
     - ``clk_ahb``
     - 900 ps
     - 990.5 ps
   * - ``scan_*`` in scan shift
     - ``clk_core``, ``clk_ahb`` (chain 18)
     - 4 ns, 40% of the shift cycle
     - the rest of the cycle
   * - ``scan_*`` in functional mode
     - ``clk_core``, ``clk_ahb`` (chain 18)
     - 355.5 ps, 40% of the core cycle (800 ps on chain 18)
     - the rest of the cycle, hold only on ``scan_in[0]`` to ``scan_in[17]``

The outside figure is the input or output delay that the engine is timed
against, counted from the mean clock arrival at its registers.  The chip's
path from or to the pin must fit in it, with the clock pin advanced by the
insertion delay above.  Minimum input and output delays are 0 ps, and hold
uncertainty is 8 ps.  Each input is taken as driven by ``BUFx2_ASAP7_75t_L``,
and each output drives 4 fF.

``qry_data``, ``res_data``, ``m_axi_araddr``, ``m_axi_arid``,
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` meet their port register
through at most a buffer.  The other functional ports pass the logic below,
which sign-off times within the inside figure.

.. list-table:: Logic between a pin and its port register
   :header-rows: 1

   * - Ports
     - Logic
   * - ``qry_valid``
     - The query port's handshake: the take, the last-word compare and the
       term count update.  This is the engine's worst setup path (+2.5 ps at
       the slow corner into ``u_query/port_left[4]`` on run p12d).
   * - ``res_ready``
     - The result port's handshake, into the output valid, the output
       word's clock gate enable, the spare word and the end of the result
       stream.
   * - ``m_axi_arready``
     - The AR handshake, which steers the AR register and its spare entry.
   * - ``m_axi_rvalid``
     - The R handshake, into the port register's valid bit and the
       registered RREADY.
   * - ``m_axi_rdata``, ``m_axi_rid``
     - The port register's load-enable multiplexer, selected by the
       registered RREADY.
   * - ``m_axi_rresp``
     - The compare with OKAY, then the same multiplexer.
   * - ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``
     - The address-phase handshake (the transfer accept), into the slave's
       state, ``ahb_hreadyout`` and ``ahb_hresp`` registers and the
       address-phase load enables.
   * - ``ahb_haddr[11:2]``, ``ahb_hwrite``
     - The address-phase load-enable multiplexer, selected by the transfer
       accept.
   * - ``ahb_haddr[1:0]``, ``ahb_hsize``
     - The size and alignment check, then the same multiplexer.
   * - ``ahb_hwdata``
     - The request data's load-enable multiplexer, selected from registers.
   * - ``rst_ahb_n``
     - The slave's synchronous reset and its load enables.
   * - ``qry_ready``, ``res_valid``, ``m_axi_arvalid``, ``m_axi_rready``
     - An AND with the core reset synchronizer's output, after the register.

In functional mode ``scan_en`` is low, so every scan flop takes its D input
and the core scan inputs reach no flop's selected input.  Setup from
``scan_in[0]`` to ``scan_in[17]`` is therefore a false path in that mode,
which the scan checks prove on the final netlists of both levels
(``scan-isolate`` in ``checks/scan``).  Their hold is still timed.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum length
   * - ``rst_core_n``
     - Asynchronous.  ``qry_ready``, ``res_valid``, ``m_axi_arvalid`` and
       ``m_axi_rready`` fall at once
     - Asynchronous, synchronized inside.  ``qry_ready`` rises within 140
       ``clk_core`` cycles, after the slices' clear pass
     - 12 ``clk_core`` and 5 ``clk_ahb`` cycles
   * - ``rst_ahb_n``
     - Asynchronous
     - On a rising edge of ``clk_ahb``.  A transfer in the first cycle after
       the release is accepted
     - 12 ``clk_core`` and 5 ``clk_ahb`` cycles

The HBM controller must share ``rst_core_n``, so that no read is outstanding
after a core reset.  The core reset is bounded to one core period from its pin
to the reset synchronizer (``set_max_delay``).  The minimum lengths count
cycles of running clocks.

Scan
----

Scan shift is a mode of its own, with both clock pins driven by the tester
at 10 ns.  ``scan_en`` is high while the chains shift and is held low in
functional operation.  The shift mode's timing does not hold ``scan_en``, so
its path from the pin to every SE pin and clock gate, in the slices too, is
timed against those clocks with the scan pins' input delay.  Every flop is a
mux-scan flop except the reset synchronizer's two flops and the first flop of
each synchronizer.  The flops have only an inverting output, so a chain
inverts when it passes an odd number of inverting stages.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Through
     - Flops
     - Polarity
   * - 0 to 15
     - ``clk_core``
     - Slice s on chains 2s and 2s+1
     - 4,605 each
     - Inverting
   * - 16
     - ``clk_core``
     - The top's core logic
     - 3,969
     - Inverting
   * - 17
     - ``clk_core``
     - The top's core logic
     - 3,970
     - Non-inverting
   * - 18
     - ``clk_ahb``
     - The AHB-Lite slave
     - 101
     - Inverting

A full load takes 4,605 shift cycles, 46.1 us at 100 MHz.  Lengths and
polarities are those of the scan shift simulation on the third pass
(``checks/scan``), and both revisions have the same chains.

What is open
------------

- Neither revision is signed off.  The base after six rounds of its timing
  ECO (run p12d) passes every check of its whole sign-off run but the
  static drop, which stands under a row that names the tool as the reason
  (below), with setup +2.5 ps at the slow corner, hold +0.7 ps at the fast
  corner and the port register window 41.2 ps against 44.4 ps at the fast
  corner.  The late change, whose long rerouted cell nets run at twice
  the spacing, passes the same checks with the base's slack.
- Sign-off reads 2.42% VDD and 2.41% VSS of static drop against the top's
  2% share, with each slice's 116.5 mW at its centre; the project's own
  solve with each slice's current map reads the top's share
  (``signoff/pending``, whose row names the tool as the reason).  The slice
  it holds (run s5e2) is signed off.
- The insertion exceeds the specification's bound at every corner (845.3
  ps latest at the slow corner against 700 ps on run p12d).
- The hand-off views of run p12d and its late change, with the slice of
  run s5e2, were written by ``make signoff`` for release 1.0 with the layout
  steps of both levels taken as built (``make -o layout-slice -o
  layout-engine signoff``), not by a rebuild from an empty build folder.
- The scan chain lengths above are the third pass's.
