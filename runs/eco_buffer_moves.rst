ECO setup repair with and without buffer moves on a routed database
=====================================================================

``tests/flow/eco_gcd_probe.sh /var/cache/gcd_probe`` at the commit that
adds it, on OpenROAD 26Q2: OpenROAD-flow-scripts' example design gcd built
to GDS with the three Vt flavors and the slow and fast corners, at core
utilizations of 65% (the example's own) and 35%, then
``flow/common/eco.tcl`` twice on each routed database with
``ECO_SETUP_REPAIR=1`` and a 40 ps setup margin, with buffer moves and
without (``ECO_SETUP_BUFFERS=0``).  The ECO read each layout's own
extraction for both corners.  gcd misses setup by about 400 ps at the slow
corner at its 310 ps clock, so the runs judge how the repair ends, not
timing.

.. list-table::
   :header-rows: 1

   * - Utilization
     - Buffer moves
     - How the run ended
     - Stop file
   * - 65%
     - on
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       '_496_/CON' and net '_075_' at grid (1995, 5415): found route to 1
       pins, expected 2``, at the first endpoint's repair
     - stands
   * - 65%
     - off
     - repair resized 32 cells (WNS -416.1 to -415.5 ps), then
       ``DPL-0036``: legalization with every unchanged cell locked found no
       room at this utilization
     - absent
   * - 35%
     - on
     - 24 ``RSZ-0075`` warnings (``makeBufferedNet failed``), then a crash
       (signal 11) in ``rsz::Resizer::stitchTrees``, called from the buffer
       removal move's slew estimate
     - stands
   * - 35%
     - off
     - repair resized 7 cells (WNS -395.7 to -395.2 ps), 10 nets and 8
       more routed again, detailed route ended with 0 violations, exit 0
     - absent

Both routed databases had guides on every net of two or more pins (the
ECO's count before the repair: 0 without).  The engine's ECO rounds run the
repair with buffer moves first and, where the run ends inside it with the
stop file standing, run the round again without them (``flow/Makefile``).
That second run has not yet run on the engine.
