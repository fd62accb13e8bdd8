Slice ECO on the routed layout
==============================

The routed slice (see Slice clock tree and routing) went to sign-off with
three kinds of timing miss.  This record covers the scripted ECO written for
them, ``flow/yt_slice/eco.tcl``, and its runs on the routed database.  The ECO
did not complete: detailed routing stopped twice on pins that the ECO had not
changed, so the slice layout is still that of the route run.

Cause
-----

Setup missed by 45.6 ps at the slow corner over 203 endpoints.  The worst
paths end on clock-gate enables in ``yt_scan`` (``g_list`` and the pending
gate), where the split gate copies are clocked about 100 ps ahead of the flops
that launch their enables (``u_scan/pending_score[20]`` clocked at 325 ps,
``u_scan/g_list[2].u_gate/u_icg_split1`` at 227 ps).  Those paths also run
through RVT cells and a buffer with 38 loads (48 ps of wire).  Most of the
other failing endpoints are range maxima in ``yt_rangemax`` (116) and the
bank read path into ``u_scan/pending_score``, which already runs on SLVT
cells.

Hold missed by about 40 ps at every corner.  At the fast corner 1,055 scan
inputs (``SI``) were below 10 ps of slack, since their QN drivers also feed
functional paths, and 596 data pins of input port registers were below zero
(511 of them ``u_land/data_q`` behind ``beat_data``, the rest ``thr_score_q``,
``term_suffix_q``, ``term_max_q`` and the other port registers, at about
-26 ps).  The port registers are clocked after the mean arrival from which the
port budgets count.  One more endpoint, a lane's ``impact`` register fed from
``u_decode/row_impact``, is neither and is not handled by the ECO.

The 390 slew and 4 capacitance misses sit on 9 nets: the enables and scan
enables of the split clock gates, each driving up to 25 gate copies, which no
repair of slew and load followed.

Fix
---

``flow/yt_slice/eco.tcl`` runs between the route and finish stages.  It reads
5_route.odb with extracted parasitics for each corner (``read_spef -corner``,
sign-off's extraction of the same layout where there is one), and in one
incremental round:

- runs ``repair_design`` for slew and capacitance;
- swaps every RVT and LVT cell on a path below 5 ps of setup slack to its SLVT
  twin, which has the same footprint and pins, so placement and wires stay;
  clock cells and registers keep their flavor, and the swaps stop at 22% SLVT;
- gives each scan input and input port register D pin below 5 ps of hold slack
  ``HB1xp67`` to ``HB4xp67`` delay cells of its own, up to a target of 10 ps,
  where the setup slack through the pin leaves room for them;
- legalizes with every unchanged cell locked, destroys the wires of each net of
  an added, resized or moved cell, and routes them by incremental global
  routing and detailed routing, then fills and writes 5_route.odb.

A run that finds nothing to change is meant to leave 5_route.odb as it is;
the script's last form has not been run end to end.  The
``ECO_yt_slice`` step of ``flow/Makefile`` runs the finish stage first, so that
extracted parasitics of the current database exist.

The ECO's own lines, on the parasitics of the sign-off run with
``--only layout,timing,decks``::

    eco: before
    worst slack max -45.59
    worst slack min -39.54
    tns max -2634.14
    eco: 391 slew and 4 capacitance violations
    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 20 buffers in 9 nets.
    eco: setup round 0, 222 endpoints below 5.0 ps, 209 cells to SLVT
    eco: setup round 1, 132 endpoints below 5.0 ps, 57 cells to SLVT
    eco: setup round 2, 111 endpoints below 5.0 ps, 18 cells to SLVT
    eco: 9814 scan inputs and input port register D pins
    eco: hold round 0, 1224 pins below the target, 1224 delay cells
    eco: hold round 1, 48 pins below the target, 48 delay cells
    eco: 0 pins still below 10.0 ps of hold slack
    eco: 1297 cells added or resized, 284 swapped to SLVT, 1272 hold cells
    eco: after the edits, on the parasitics read
    worst slack max -36.56
    worst slack min -0.90
    tns max -945.69
    eco: 9 slew and 0 capacitance violations
    eco: 2532 nets to route again

The figures after the edits are estimates.  Nets that the edits split keep the
parasitics read from the file, and new nets have none (``EST-0027``), which is
why 9 slew misses remain in that view.  The remaining setup miss is the bank 0
read path into ``u_scan/pending_score[19]``, whose cells are all SLVT already.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed slice (sign-off)
     - After the ECO's edits (estimate, not routed)
   * - Setup WNS, slow corner
     - -45.6 ps
     - -36.6 ps
   * - Setup TNS
     - -2,634 ps
     - -946 ps
   * - Setup endpoints below zero
     - 203
     - not counted
   * - Hold WNS
     - -39.5 ps fast, -40.3 ps typical, -38.8 ps slow
     - -0.9 ps (slow and fast loaded)
   * - Hold endpoints below zero, fast corner
     - 1,020
     - not counted
   * - Slew and capacitance misses, slow corner
     - 390 and 4
     - 9 and 0

Detailed routing
----------------

Detailed routing ran on four threads at about 21 GB.  Pin access took
5 minutes, the first pass 31 minutes and the second 32::

    [INFO DRT-0199]   Number of violations = 6748.
    [INFO DRT-0199]   Number of violations = 2308.
    Viol/Layer          M1     M2     V2     M3     V3     M4     M5
    CutSpcTbl            0      0      0      0      4      0      0
    EOL                  0     23      0      9      0      1      0
    Metal Spacing      746   1190      0     52      0      2      0
    Recheck              0      1      0      6      0      1      0
    Short                0     75      2     25      0      5      1
    eolKeepOut           0    129      0     27      0      9      0

Five minutes into the third pass the router stopped::

    [ERROR DRT-1231] Pin u_accum/u_xbar/g_lane\[5\].g_slot\[2\].word\[4\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_accum/g_bank\[4\].u_bank/read_word\[0\]$_DFF_P_/SE does not have access point

Neither register nor its nets had been changed by the ECO.  A second run,
with a site of padding on each side of every new or resized cell, made the
same edits, reached the same pass count and stopped on the same two pins.
The script then destroys those nets' wires and routes again, but that restart
repeats pin access and every pass, and it was stopped for lack of time.  The
first run had stopped earlier on a script error (``DRT-0509``, the routing
layer options of ``detailed_route``, now taken from ``set_routing_layers``).

Nothing was written.  5_route.odb and the 6_final views are those of the
route run, byte for byte.  The 746 spacing violations on M1 after the second
pass, against 60 after the third pass of the route run, point at the
``HBxp67`` delay cells, which the platform's own list of cells not to use
bars.  That has not been checked.  The next attempt should place the delay
cells with more space around them, or build the delay from cells that the
platform allows, and should be judged on the first pass's M1 count before
waiting for the rest.

Sign-off on the unchanged slice
-------------------------------

With no ECO result, the whole sign-off
(``signoff run signoff/yt_slice.toml --record -j 4``, 35 minutes) ran on the
routed slice as it stands.  It is the first run of the function and logic
groups on the routed slice.  Its figures went to runs/signoff.csv::

    FAIL  structure    5 of 6 items passed, 31 s
            fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[10], reg_wdata[11], reg_wdata[12], reg_wdata[13], reg_wdata[14] and 26 more
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  lvs          7 of 7 items passed, 132 s
    PASS  crossings    2 of 2 items passed, 289 s
    OPEN  electrical   1 of 13 items passed, 716 s
    OPEN  slack        29 of 36 items passed, 717 s
    PASS  routing      6 of 6 items passed, 825 s
    PASS  power        3 of 3 items passed, 1068 s
    PASS  bench        15 of 15 items passed, 1190 s
    PASS  coverage     3 of 3 items passed, 1192 s
    OPEN  ir           0 of 2 items passed, 1218 s
    PASS  rtl          6 of 6 items passed, 1332 s
    FAIL  gatesim      0 of 24 items passed, 1493 s
            fail synth/test=workload,case=workload: fails from seed1, ones: %Error: yt_engine.sv:837: Assertion failed in yt_tb.dut.unnamedblk2: 'assert' failed.
    PASS  drc          3 of 3 items passed, 1515 s
    PASS  mutants      2 of 2 items passed, 1798 s
    figures: bench_workload_cycles=14685 bench_workload_blocks=3072 bench_conflictfree_block_cycles=16 synth_cells=45541 die_area_um2=23929 core_area_um2=23254 cell_area_um2=8082.7 wire_length_um=3.7646e+05 power_mw=118.87 period_ns=0.8888 setup_slack_ns=-0.045592 hold_slack_ns=-0.040285 timed_endpoints=40008 exceptions=1 excepted_endpoints=0
    SIGNOFF FAIL yt_slice (not signed off): 22 passed; failed: gatesim, structure; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slack, electrical and drop lines equal those of the run with
``--only layout,timing,decks``.  Every gate-level run, on the synthesized and
on the final netlist, stops at simulation time 1000 on the engine's assertion
that a scoring candidate in the list update left its slice 3 cycles before.
Its cause was not analysed.  The unread inputs are ``reg_wdata[31:1]``, since
the slice takes only bit 0 of a register write.  They are now listed under
``[[allow]]`` with that reason, and ``signoff run signoff/yt_slice.toml
--only structure`` then passes (7 of 7 items).

The assertion that stops the gate-level runs sits in the engine's RTL, which
the slice's bench wraps around the slice netlist.  It is enabled by the
engine's synchronized reset and a three-cycle history of it, all of which are
registers.  From an all-ones start they read as out of reset in the first
cycles, before the reset port's low level has come through the synchronizer,
and the slice netlist's outputs are not yet reset then.  This is a reading of
the code, not yet confirmed by a run.

Not run or not checked
----------------------

The finish stage, the timing views and the second run of the ECO (which must
find nothing to do) were not run on an ECO result, since there is none.  The
script's final form, which skips placement and routing when only Vt swaps are
made, has not been run.  The static drop (1.14% on VDD, 1.12% on VSS) needs
more grid over the bank macros and a new route, and is outside this ECO.
