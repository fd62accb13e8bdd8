Slice clock tree and routing
============================

Runs: ``make -f flow/Makefile yt_slice-final`` on the slice's placement,
eight threads, in stages (``cts``, ``grt``, then ``finish``).  Timing is
at the slow corner for setup and the fast corner for hold, with placement
parasitics at the clock-tree stage and global-route parasitics after it,
clocks propagated, 5% derates and 10% on the SRAMs.

First clock tree (commit 3449c05 RTL)
-------------------------------------

The macro clock pins were taken off the tree builder's sinks and hung
directly on nearby nets of the register tree.  Setup missed by 292 ps over
137 endpoints, almost all on clock-gate enables in ``yt_scan`` and
``yt_accum/u_rangemax``::

    u_scan/g_buffer[1].u_gate/u_icg/ENA   -292.1
    u_scan/u_pending_gate/u_icg/ENA       -167.3
    u_accum/u_rangemax/g_range[15].u_level_gate/u_icg/ENA  -139.6
    u_decode/u_pipe_gate/u_icg/ENA        -101.0

Cause: the tree builder clocks a gate early by the depth of the branch below
it.  The sweep-buffer gates drive 391 registers each, and their clock pins sat
at 168 ps against 383 ps for the registers, so the enable path lost 215 ps.
Those enables also waited on a 24-bit score compare of SRAM read data.  Fix:
no gate enable waits on a compare any more (commit d7d3e20), and gates above
24 registers are split by location before the tree is built.  The macros
reached only -22 to +31 ps ahead of their launching registers.

Second clock tree (commit d7d3e20)
----------------------------------

Macros hung directly on upper tree nets brought them closer to the window,
but their pin load delayed those nets' subtrees: register arrivals spread from
330 to 525 ps, and hold repair added 6,248 buffers and still ended at
-137 ps.  Fix: each macro gets a buffer of its own beside its clock pins.

Third clock tree (commit 311775a)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock gates split
     - 246 copies, of at most 24 registers
   * - Register insertion, slow corner (clock port driven by ``BUFx2``)
     - mean 381 ps
   * - Register insertion in the views' session (no driving cell)
     - 204 ps slow, 150 ps typical, 120 ps fast
   * - Macro lead on the launching registers
     - banks 1 to 7 at 45 to 55 ps, bank 0 at -17 ps, posting buffers at
       106 and 0 ps, descriptor ring at 62 ps
   * - Setup after the tree-stage repair
     - -24.3 ps, 79 endpoints (``u_scan/pending_score``)
   * - Hold after the tree-stage repair
     - -51.9 ps, 5,460 hold buffers (+3.5% area)
   * - Global route
     - no overflow on any layer, 473,745 um, M3 at 40% and M2 at 33%
   * - Setup at global route
     - -57.8 ps, TNS -6,850 ps

The first macro of a run takes the buffer delay from an estimate, so bank 0
landed late and the posting buffers landed far from the window.  The window
is a target of the specification and is not measured by sign-off.

The remaining hold misses are scan inputs (``SI``).  Their QN drivers also
feed functional paths with no setup slack to spare, so the repair cannot
delay the SI pin alone, and it stopped with ``RSZ-0064``.  At the fast corner
the split gates' branches run about 70 ps ahead of the register tree, since
the ICG's delay shrinks more than the buffers' from the slow corner.  The
scripted ECO ``flow/yt_slice/eco_hold.tcl`` (since replaced by ``eco.tcl``) gives each such SI pin a buffer
chain of its own on the routed database.

Tried on the tree stage's database with placement parasitics, three rounds
of the ECO added 3,258 buffers and left 120 SI pins below 10 ps.  That trial
counted 9 ps a buffer; the script now counts 5 ps and allows four rounds.  The worst
hold miss then moved to the input port registers (``thr_score_q``,
``term_max_q``, ``term_suffix_q``) at -31 ps.  They are clocked after the
mean arrival that the port budgets count from, so they belong on an early
branch, as the engine's port registers do.

The repair after global routing ran for 30 minutes without moving the worst
setup slack (-26 ps), so it is skipped for the slice
(``SKIP_INCREMENTAL_REPAIR``).

Detailed routing (third tree)
-----------------------------

Detailed routing started at 14:02 on eight threads and about 21 GB.  The
first three passes took 27, 37 and 31 minutes and left these violations::

    [INFO DRT-0199]   Number of violations = 20434.
    [INFO DRT-0199]   Number of violations = 3354.
    [INFO DRT-0199]   Number of violations = 2538.

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0     46      0     36      0      5
    EOL                  0    186     50      0     15      0      3      0
    Metal Spacing       60     56    385      0     19      0     22      0
    Recheck              3    136    113      0     18      0      0      0
    Short                0    105     85      1      6      0      0      0
    eolKeepOut           0    948    166      0     64      0      9      0

The fourth pass brought the count to 99, the fifth and sixth to 21, and the
seventh to none, at about 15 minutes a pass.  Fill, extraction and the GDS
followed (``6_final.gds``, 16:26).  The first passes spent most of their work
on end-of-line keep-out on M2 and spacing on M3, where global routing had put
33% and 40% of the tracks to use; M4 to M6 stay below 18%.  The 5,460 hold
buffers of the tree stage (3.5% of the area) sit among the scan flops and
add to the M2 pin access.

The flow's final report, with extracted parasitics read once at the slow
corner::

    worst slack max -45.59
    tns max -2634.14
    setup violation count 203
    hold violation count 1045
    max slew violation count 391
    max cap violation count 4
    u_land/g_entry[1].u_gate/u_icg_split9/ENA  320.00  812.75 -492.75 (VIOLATED)

The hold misses are the scan inputs that the ECO is for (worst -38.8 ps,
``u_accum/g_bank[3].u_bank/wb_score[22]`` SI).  The slew misses are the
enables of the split clock gates: each enable now drives up to 25 gate
copies, and no repair of slew and load ran after the split, since the repair
after global routing is skipped.  The split needs its own buffering of the
enable, or a slew repair after it.

Views written from the finished slice, one corner a session, give the
registers' mean clock arrival without a driving cell on the clock port:
292.5 ps slow, 223.3 ps typical, 183.7 ps fast.  The tree stage's estimate
had been 204 ps slow, so the engine's trunk must be balanced again with the
routed figure.

Next: move global routing off M2 and M3 (layer adjustments read by the
router, not by the placer), and take the hold buffers out of the layout by
fixing the fast-corner skew between the split gates and the register tree
rather than by repair.  The ECO on the scan inputs then takes what is left.

Sign-off on the routed slice
----------------------------

``signoff run signoff/yt_slice.toml --only layout,timing,decks`` (own
``--out``, 17 minutes) on the finished slice::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    FAIL  lvs          7 of 8 items passed
    FAIL  electrical   1 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    OPEN  slack        29 of 36 items passed
      fail setup/func/SS: -0.045592 ns, u_scan/pending_score[20] to u_scan/g_list[2].u_gate/u_icg_split1/ENA; 203 of 19895 endpoints miss
      fail hold/func/FF: -0.039542 ns, u_scan/buffer_score[107] QN to u_accum/g_bank[3].u_bank/wb_score[22] SI; 1020 of 19895 endpoints miss
      fail slew/func/SS: 390 pins over; worst u_land/g_entry[1].u_gate/u_icg_split9/ENA 0.8128 ns (at most 0.32)
      fail capacitance/func/SS: 4 pins over; worst u_land/_9729_/Y 51.54 fF (at most 46.08)

The rest of the run::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    OPEN  ir           0 of 2 items passed
      fail drop/VDD: 1.1366 % (at most 1), 7.96 mV at u_accum/g_bank[4].u_bank/u_sram/u_macro
      fail drop/VSS: 1.1151 % (at most 1), 7.81 mV at u_accum/g_bank[7].u_bank/u_sram/u_macro
    figures: ... power_mw=118.87 period_ns=0.8888 setup_slack_ns=-0.045592 hold_slack_ns=-0.040285

Routing, DRC, LVS and power failed only on rows of the pending list under
which nothing failed, so those rows were removed: the router's checker found
no marker, the deck (on 50 of 247 windows) found nothing beyond the rules that
stock blocks break, and the GDS's wiring traced to the database's nets (ASAP7
has no device-level deck, and the SRAMs are black boxes).  The static drop is
1.14% against the slice's 1% share, at the bank macros on the south edge.
Sign-off's slack equals the flow's final report (-45.6 ps setup) and shows
the hold misses at every corner.  The scan shift check on the routed netlist
(``make -C checks scan-shift LEVEL=yt_slice``) passed: two chains of 4,605
flops, 9,274 shift cycles.  The function and logic groups (gate-level
simulation, equivalence, structure, crossings) were not run.
