Slice fourth pass
=================

Run s4: the slice from the third pass's synthesized netlist, floorplan to
GDS on eight threads, with a new leaf stage in the clock tree, the macro
clock window held by measurement, denser M5 straps over the SRAM macros and
the scan stitch's leftover tie cells removed.  Figures are at the slow corner
for setup and the fast corner for hold unless a row says otherwise.
Insertion delays are the registers' mean clock arrival without a driving cell
on ``clk_core``, as the timing views give them.

Cause
-----

The engine reaches every slice clock pin early by the slice's insertion
delay, so the slice's register insertion adds to the whole engine's.  The
third pass routed at 292.5 ps (views, slow corner).  Its tree builder had put
the 346 clock gates and gate copies on a tree of their own and balanced that
against the register tree with two delay buffers at the root; routed, the
gated branches ran about 70 ps ahead at the fast corner, and 5,460 hold
buffers followed.  The register arrivals at the tree stage spread from 270 to
437 ps.

The bank read path into ``u_scan/pending_score`` missed setup by 38.3 ps
because of the same split::

         0.0980    0.3923 ^ macro_clkbuf_0/Y (BUFx4f_ASAP7_75t_L)
         0.0055    0.3978 ^ u_accum/g_bank[0].u_bank/u_sram/u_macro/rclk (fakeregfile_128x64)
         ...
         0.0252    1.1191 ^ u_scan/u_pending_gate/u_icg_split1/GCLK (ICGx3_ASAP7_75t_R)
         0.0032    1.1722 ^ u_scan/pending_score[19]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                  -0.0383   slack (VIOLATED)

Bank 0 was clocked at 398 ps and the gated register that captures its read
data at 283 ps (1,172 ps less the period), so the path lost 115 ps of skew.  It had landed 17 ps behind its launching registers instead of 45 ps
ahead, since the first macro of a run took the buffer delay from an
estimate, and the posting buffers landed at 106 and 0 ps.

The static drop of 1.14% (VDD) and 1.12% (VSS) sat at the bank macros.  Each
macro draws 3 mW through its M4 supply bars, which the core's M5 straps at
5.4 um reached in one or two places per macro.

Fix
---

Leaf stage (``flow/common/leaf_gates.tcl``, called from ``cts_pre.tcl`` and
``cts_post.tcl``):

- Gates above 24 registers are split as before (246 copies).  A gate or copy
  whose registers spread over more than 30 um (half perimeter) is split again
  along its longer side (149 more copies).
- The 2,730 free registers are halved along their longer side until no group
  holds more than 24, and each group gets a ``BUFx4f`` leaf buffer at its
  centre (128 buffers).  Every gate stands at the centre of its registers.
- The tree builder sees one ``DFFHQNx3`` stand-in for each of the 623 leaf
  drivers and builds a ``BUFx16f`` tree under a ``BUFx24`` root in clusters of
  at most ten (``CTS_ARGS``): four buffers from the pin to a stand-in, against
  six to eight before.  Each driver then takes its stand-in's place.
- Drivers are sized one step a round (``ICGx1`` to ``ICGx5``, ``BUFx2`` to
  ``BUFx12``) toward the mean of all registers, within a clock pin slew of
  75 ps at the slow corner, and drivers still more than 15 ps off move to a
  last-level net within 30 um that suits them.

Macro window: each macro's buffer is tried on up to four tree nets within
90 um, each chosen with the buffer delay measured on the try before, and its
size is stepped from ``BUFx4f`` to ``BUFx24``.  At the start of the routing
stage (``grt_pre.tcl``) every macro still outside 40 to 50 ps steps its
buffer's size, then its Vt flavor, once more, since the macros hung later
load the tree.

The timing repair after the tree moved from the tree stage's hook to
``grt_pre.tcl``: ``repair_design``, now added for the gate enables, stopped
with signal 11 in ``dbModITerm::getParent`` in the tree stage's own session
after the hooks' netlist edits, and ran clean on the same database read
afresh.

Grid: over every SRAM macro and its halo the M5 straps stand at 2.7 um
instead of 5.4 um and join the M6 straps, and the core's M5 straps stop at
the halo.  The third pass's placed database, with its grid built again and
sign-off's drop setup (fed at the M6 pins, workload power), read 1.14% with
the old grid, 0.49% with M5 at 2.7 um everywhere, 0.74% with M6 at 2.7 um,
and 0.40% with the macro grid alone.

Scan stitch: the RTL drives each ``scan_out`` from a tie cell through a
buffer.  Once the port moves to the chain, the stitch now removes the buffer
and then the tie cell (``_206_``, ``_206__1``, ``_207_``, ``_207__2``), which
had been left driving nothing.

Timing repair and scan hold
---------------------------

The repair at the start of the routing stage, on placement parasitics with
clocks propagated, ended at +0.14 ps setup and 0 ps TNS.  Hold repair found
4,117 endpoints, added 4,731 hold buffers (+3.1% area) and stopped at
-34.8 ps on scan inputs (``RSZ-0064``), as in the third pass.  The chains are
stitched by location, so neighbours in a chain can sit behind different leaf
drivers, and the QN that drives an SI pin also feeds functional paths.  The
hold step of ``eco.tcl`` therefore runs in ``grt_pre.tcl`` as well, ahead of
detailed routing: every SI pin and input port register D pin below 5 ps gets
``BUFx2`` cells of its own, one a round, up to 10 ps::

    grt: hold round 0, 596 pins below 10 ps, 596 delay cells
    grt: hold round 1, 229 pins below 10 ps, 229 delay cells
    grt: hold round 2, 50 pins below 10 ps, 50 delay cells
    grt: hold round 3, 9 pins below 10 ps, 9 delay cells
    grt: 0 scan inputs and port register inputs still below 10 ps of hold slack
    worst slack max 0.14
    worst slack min -9.36

Global route
------------

No overflow on any layer, 468,244 um::

    M2              503394        166503           33.08%             0 /  0 /  0
    M3              702862        279326           39.74%             0 /  0 /  0
    M4              539350         92901           17.22%             0 /  0 /  0
    M5              554850         71950           12.97%             0 /  0 /  0
    M6              387532         24781            6.39%             0 /  0 /  0

The denser M5 over the macros costs little: M5 carries 13.0% of its
resource and M6 6.4%, where the third pass had M4 to M6 below 18%.
The flow's own report at global route reads -52.6 ps setup, on ``scan_en``
into the SE pin of a gate copy, a path that the flow times against the core
clock only because ``scan_en`` is left free; sign-off holds it by case
analysis.  Register-to-register setup read +8.8 ps (``u_accum/u_rangemax``)
in a session of its own on the router's guides.  Hold read 131 endpoints below
zero, worst -30.8 ps at ``thr_doc_q[5]``, then the ``u_ring`` write data at
-14 ps.

With global-route parasitics the macro leads fell to 9 to 32 ps at the slow
corner (12 to 17 ps at the fast one), from 39.5 to 51.8 ps on placement
parasitics.  The buffers were chosen on placement estimates with clock
wires at M5's resistance, and the macros that hang highest in the tree, on
the longest wires, lost the most (banks 1 and 2, on ``clknet_1_0_0``).  The
route was started at 09:40 as it stood.

Detailed route and finish
-------------------------

Detailed routing started at 09:40 on eight threads and took 41 min
(21.6 GB), seven passes from 19,647 violations to none::

    [INFO DRT-0199]   Number of violations = 19647.
    [INFO DRT-0199]   Number of violations = 3093.
    [INFO DRT-0199]   Number of violations = 2270.
    [INFO DRT-0199]   Number of violations = 67.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.

The ECO was not run (``SLICE_ECO=0``).  The views were written from
``6_final`` one corner a session.

Sign-off
--------

``signoff run signoff/yt_slice.toml -j 6`` from a copy of the working tree
whose ``build`` points at the run's folder (28 minutes)::

    FAIL  electrical   7 of 13 items passed, 304 s
            fail slew/func/SS: 68 pins over; worst u_scan/g_buffer[0].u_gate/u_icg_split16/SE 0.5026 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed, 307 s
            fail setup/func/SS: -0.048909 ns (at least 0), u_accum/u_rangemax/pending_level[46]$_DFF_P_/QN to u_accum/u_rangemax/g_range[7].value[3]$_SDFFE_PP0N_/D; 183 of 20044 endpoints miss, by 2.934 ns in all
            fail hold/func/FF: -0.015536 ns (at least 0), u_decode/row_impact[23]$_DFF_P_/QN to u_accum/g_lane[2].u_lane/impact[7]$_DFF_P_/D; 164 of 20044 endpoints miss, by 0.3896 ns in all
    FAIL  clocks       8 of 10 items passed, 956 s
            fail slew/func/TT: 61.367 ps (at most 60), u_land/data_q[294]$_DFF_P_/CLK; 3 of 9210 pins over
    OPEN  ir           1 of 2 items passed, 1408 s
            fail drop/VDD: 1.0399 % (at most 1), 7.28 mV at macro_clkbuf_6 (101.628, 32.67)
    SIGNOFF FAIL yt_slice (not signed off): 24 passed; failed: clocks, electrical, record; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, DRC (no marker beyond the stock rules), LVS, equivalence, RTL match,
gate-level runs (24 of 24), mutants, crossings, structure, macros, power and
grid pass.  ``record`` fails because cell area, power and wire length moved
from the recorded figures (7,803.6 against 8,300.4 um\ :sup:`2`, 116.2
against 119.4 mW, 371,964 against 383,910 um); the run was not recorded.

Of the 183 setup misses, 160 end in ``u_accum/u_rangemax`` and 18 in
``u_scan/g_list``.  The bank read path into ``u_scan/pending_score`` now has
+63.3 ps.  Of the 164 hold misses at the fast corner, 123 are input port
registers in ``u_land`` (``data_q`` behind ``beat_data``, ``g_entry``) and 15
the other port registers (``term_*_q``, ``thr_*_q``), which the delay cells
had brought to 10 ps on placement parasitics.  The 68 slew misses are the
scan enables of gate copies that the leaf stage moved to their registers'
centres, whose long nets the repair on placement parasitics did not see.  The
3 clock pins over 60 ps share ``leaf_clkbuf_79`` (``BUFx4f``, 23 registers).
The VDD drop now peaks at a macro clock buffer (``BUFx16f`` beside bank 6)
rather than at the banks, and VSS passes at 0.91%.

Trial at global route
---------------------

After the route, the tree and routing stages ran once more from the same
placement in a folder of their own (``trial_work``), with the leaf sizing's
slew limit at 60 ps instead of 75 ps and without the move of drivers between
nets of the last level.  It was not routed, and the scripts stay as the
layout was built.  At global route, views' constraints, global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s4
     - Trial
   * - Insertion, slow / typical / fast
     - 198.3 / 152.2 / 125.5 ps
     - 193.6 / 148.9 / 123.1 ps
   * - Register spread, slow / typical / fast
     - 61.3 / 47.0 / 36.0 ps
     - 42.5 / 33.5 / 29.2 ps
   * - Clock pin slew, typical, at most
     - 51.7 ps
     - 47.0 ps
   * - Gated against free registers' mean, slow
     - +9.4 ps
     - +5.3 ps
   * - Hold, flow's report
     - -16.8 ps, TNS -153 ps
     - -2.0 ps, TNS -12 ps
   * - Macro leads, slow
     - 9.5 to 31.5 ps
     - 10.5 to 38.1 ps

The move loaded some last-level nets with up to 19 drivers, and the routed
spread and slew followed it.  Both runs read the macro leads 10 to 35 ps
lower at global route than placement did, and the run s4 extraction read
them 38.0 to 55.4 ps, so global route is no judge of the macro window.

Results
-------

Insertion delays are the registers' mean clock arrival without a driving
cell on ``clk_core``, the figure that the views carry.  The spread is the
earliest to the latest register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Run s4
   * - Buffers from the clock pin to a leaf driver
     - 6 to 8, with two delay buffers at the root
     - 4, under a ``BUFx24`` root
   * - Insertion, tree stage, slow / typical / fast
     - 204 / 150 / 120 ps
     - 149.1 / 109.1 / 86.9 ps
   * - Insertion, global route, slow / typical / fast
     - not measured
     - 198.3 / 152.2 / 125.5 ps
   * - Insertion, routed (views), slow / typical / fast
     - 292.5 / 223.3 / 183.7 ps
     - 250.9 / 196.5 / 165.8 ps
   * - Register spread, routed, slow / typical / fast
     - not measured
     - 89 / 69 / 60 ps
   * - Gated against free registers' mean, routed, slow / typical / fast
     - about 70 ps apart at fast
     - +8.8 / +4.1 / +1.5 ps
   * - Clock pin slew, typical, at most
     - under 60 ps
     - 33.1 ps tree stage, 51.7 ps global route, 61.4 ps routed
   * - Macros 40 to 50 ps ahead, tree stage
     - 8 of 11 (bank 0 at -17 ps, posting buffers at 106 and 0 ps)
     - 9 of 11 (bank 1 at 39.5 ps, bank 5 at 51.8 ps)
   * - Macro leads, routed, slow / fast
     - not measured
     - 38.0 to 55.4 ps / 21.9 to 45.6 ps
   * - Setup after the tree's repair (placement parasitics)
     - -24.3 ps
     - +0.14 ps
   * - Hold repair after the tree
     - 5,460 buffers, -51.9 ps left
     - 4,731 buffers and 884 delay cells, -9.4 ps left
   * - Global route overflow, M2 / M3 / M5 / M6 use
     - none, 33% / 40% / under 18%
     - none, 33.1% / 39.7% / 13.0% / 6.4%
   * - Setup, sign-off, slow corner
     - -45.6 ps routed, -38.3 ps after the ECO
     - -48.9 ps, 183 endpoints
   * - Hold, sign-off, fast corner
     - -39.5 ps routed, -1.0 ps after the ECO
     - -15.5 ps, 164 endpoints
   * - Static drop, VDD / VSS
     - 1.14% / 1.12%
     - 1.04% / 0.91%
   * - Power, workload
     - 119.4 mW
     - 116.2 mW

Open and not checked
--------------------

- The routed insertion is 250.9 ps at the slow corner against the about
  200 ps that the engine's plan needs.  The tree stage read 149.1 ps, so
  routing added 68%.  The leaf drivers' relocation concentrates up to 19
  drivers on one last-level net (``clknet_leaf_15``, 48 fF, 17 ps of wire at
  the fast corner), and the routed register spread is 89 ps.  The relocation
  should weigh load, and the leaf stage should be judged at global route.
- The macro taps and the leaf sizing were judged on placement parasitics.
  At global route the macro leads read 9 to 32 ps and at the routed
  extraction 38.0 to 55.4 ps (slow) and 21.9 to 45.6 ps (fast); four macros
  are outside the window at the slow corner.  The window is not measured by
  sign-off.
- Clock pin slew misses 60 ps at the typical corner by 1.4 ps on three pins.
  The sizing limit of 75 ps at the slow corner held on placement parasitics
  (50.5 ps) but not routed (84.1 ps).  The limit needs to be about 60 ps.
- Setup (-48.9 ps in ``yt_rangemax``), hold (-15.5 ps at the input port
  registers) and the scan enable slew remain.  The ECO (``eco.tcl``), which
  handles all three, was not run for lack of time (its detailed route took
  3 h in the third pass).  ``repair_design`` at the start of the routing
  stage should carry a slew margin, since the scan enable nets miss only
  with routed parasitics.
- VDD drop is 1.04% at a macro clock buffer.  The buffers stand 2 um from the
  macro pins, at the edge of the halo where the core's M5 straps stop.  The
  proxy run on the third pass's placement had read 0.40% before the clock
  tree existed.
- Routing the clock on M5 and M6 only was not judged.  ``FASTROUTE_TCL`` is
  read at the floorplan, so ``MIN_CLK_ROUTING_LAYER`` on the routing stage's
  command line changed nothing, and the trial with ``set_routing_layers
  -clock M5-M6`` in a hook stopped on ``DPL-0033`` before it measured.  The
  clock stays on M4 to M6.
- Synthesis was copied from the third pass, and the stages ran as ORFS
  ``do-`` targets (floorplan through finish, then ``do-gds``) instead of
  ``yt_slice-final``, because the slice's file list and RTL are newer than
  that synthesis and the date-based targets would have synthesized again.
- Earlier starts of the tree and routing stages were stopped or failed, in
  this order: two tree stages to widen the macro search (banks 0 and 1 at
  37 ps, bank 7 at 15.8 ps), one tree stage on the ``repair_design`` crash,
  one routing stage when the tree stage read 71.3 ps of clock pin slew at the
  typical corner (drivers sized down for skew on large groups), one routing
  stage whose slew fix moved the macro leads (so the limit went into the
  leaf sizing), and three routing stages to add the macro trim by size, by
  Vt flavor and the scan hold step.  The layout is from the last start of
  each stage, with the scripts as they stand.

.. image:: yt_slice_layout4.png
   :alt: routed slice of run s4, bank row along the south edge, posting buffers at mid-height, descriptor ring north-east

The layout picture is drawn from run s4's GDS with ``flow/layout.py``.
