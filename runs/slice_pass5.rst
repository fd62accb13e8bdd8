Slice fifth pass: leaf drivers in place, repair after global route, swap ECO
============================================================================

The fifth pass (run s5, ``build/s5``) starts from the fourth pass's placement
(run s4) and builds the tree and routing stages again at commit e881e15, on
six threads.  It changes three things that run s4's record left open:

- the leaf drivers stay on the net they were built on (the move between
  last-level nets piled up to 19 drivers on one net),
- the leaf sizing's clock slew limit is 60 ps at the slow corner instead of
  75 ps,
- the repair after global routing runs (``TNS_END_PERCENT = 10``,
  ``SKIP_LAST_GASP = 1``), so that long nets that only global-route
  parasitics show, such as the scan enables of gate copies, are buffered.

Tree stage and global route
---------------------------

The macros' leads at the tree stage ranged from 34.0 to 55.3 ps, and the
routing stage's macro step brought five of them back (bank 1 to 54.4 ps,
bank 5 to 38.2 ps, the rest inside 40 to 50 ps).  The repair before global
routing added 4,332 hold buffers and left -26.5 ps of setup on placement
parasitics.  The repair after global routing found 198 setup endpoints and
added 497 hold buffers in 7 minutes; the stage ends with the flow's report::

   [INFO FLW-0009] Clock clk_core slack 0.263

Global routing took 21.7 minutes, detailed routing 49.0 minutes on six
threads (21.0 GB at its peak), and ended with no violation.

Sign-off of the routed pass
---------------------------

A whole ``signoff run signoff/yt_slice.toml`` on the finished layout (at
commit c566b10)::

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_accum/u_rangemax/place7101/A 0.3206 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.008614 ns (at least 0), u_accum/u_rangemax/pending_level[13]$_DFF_P_/QN to u_accum/u_rangemax/g_range[7].value[3]$_SDFFE_PP0N_/D; 33 of 20044 endpoints miss, by 0.1343 ns in all
           fail hold/func/SS: -0.002226 ns (at least 0), scan_in[0] to u_scan/g_list[0].score[17]$_DFF_P_/SI; 1 of 20044 endpoints miss
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 65.616 ps (at most 60), u_land/g_entry[0].stored[3]$_DFF_P_/CLK; 13 of 9210 pins over
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row yt_slice:ir: remove the row
   FAIL  record       14 of 17 items passed
   SIGNOFF FAIL yt_slice (not signed off): 24 passed; failed: ir, record; open: slack, clocks, electrical

Routing, DRC, LVS, equivalence, gate-level runs (24 of 24), bench, coverage,
mutants, power (116.5 mW) and the grid pass.  The static drop now meets the
slice's 1% share (0.92% worst), so its pending row goes.  ``record`` fails
because the cell area, power and setup slack moved from the recorded run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s4
     - Run s5
   * - Setup, slow corner
     - -48.9 ps, 183 endpoints
     - -8.6 ps, 33 endpoints
   * - Hold
     - -15.5 ps at FF, 164 endpoints
     - -2.2 ps at SS, 1 endpoint (a scan input)
   * - Data slew misses
     - 68 scan-enable pins, up to 0.50 ns
     - 1 pin, 0.3206 ns against 0.32 ns
   * - Clock pin slew, typical
     - 61.4 ps, 3 pins
     - 65.6 ps, 13 pins
   * - Static drop, worst rail
     - 1.04%
     - 0.92%
   * - Insertion, routed, slow / typical / fast
     - 250.9 / 196.5 / 165.8 ps
     - 248.0 / 193.9 / 163.4 ps
   * - Register spread (clock skew figure)
     - not recorded
     - 64.1 ps
   * - Power, workload
     - 116.2 mW
     - 116.5 mW

The routed insertion hardly moved.  The trial at global route had read 193.6
ps, and routing again added about 55 ps, so the drivers' pile-up was not the
cause of the routed growth: the routed clock wires are.  The 60 ps sizing
limit on placement parasitics did not hold the clock pin slew once routed
either, on the registers of ``u_land``'s entries.

Swap ECO
--------

The slice's ECO (``flow/yt_slice/eco.tcl``, commit 946fce1) now swaps flavors
before it adds cells: a slew miss's driver and a leaf driver whose registers
see more than 75 ps of clock slew at the slow corner go to SLVT, a hold
miss's driver goes one flavor slower where setup keeps its margin, and
delay cells follow only for pins still missing hold.  It reads sign-off's
extraction of the run it follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Edits
     - On the extraction read, setup / hold
     - Sign-off afterwards
   * - First ECO on run s5 (``build/s5e``)
     - 69 cells and 6 leaf drivers to SLVT, 2 drivers slower, 1 cell resized
       by ``repair_design``; 1,551 nets routed again in about 30 minutes,
       no violation
     - -8.6 / -2.7 ps before, +0.67 / +1.57 ps after
     - setup -0.275 ps on 1 endpoint (``u_rangemax``); hold, slew and clock
       pin slew pass
   * - Second ECO on that (``build/s5e2``)
     - 8 cells to SLVT, nothing to route
     - -0.28 / +2.07 ps before, +2.22 / +2.07 ps after
     - see below

The resize in the first ECO (the slew miss's driver was already SLVT) sent
the layout through routing again, and the route reworks every net that
touches an M2 pin away from its access point (1,549 nets), which is what
takes the ECO route its half hour.

The second ECO's whole sign-off run (``signoff run signoff/yt_slice.toml
--record``) passed every check and failed only on the five pending rows that
it had closed (setup, hold, slew, clock pin slew, static drop).  With the
rows removed and the figures recorded (commit f48fb15), a second whole run
on the same layout gives::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=7885.6 wire_length_um=3.7821e+05 power_mw=116.51 period_ns=0.8888 setup_slack_ns=0.002215 hold_slack_ns=0.003049 ...
   SIGNOFF PASS yt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run s5e2 is therefore the slice whose GDS, LEF and views the engine's fifth
pass merges and is timed with.  Its layout was built by the flow's stages
and the two ECO runs from run s4's placement, in folders of their own; a
build from a clean checkout (``make -f flow/Makefile yt_slice-final``) runs
the ECO once, and has not been run.

Not run or open
---------------

- The macro window (40 to 50 ps) was judged at the routing stage's start
  on placement parasitics.  Read on run s5e2's layout with sign-off's slow
  extraction (``macro_lead`` of ``flow/common/clock_taps.tcl`` in a session
  of its own), banks 0, 6 and 7 and the three other macros lead by 41.0 to
  47.4 ps and banks 1 to 5 by 54.2 to 68.5 ps.
- The slice's flow from a clean checkout, with one ECO pass where this run
  took two, has not been run, so its figures may differ.

.. image:: yt_slice_layout5.png
   :alt: slice of run s5e2 from its GDS, bank row along the south edge
