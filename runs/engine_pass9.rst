Engine ninth run: the top rebuilt on the slice's views on the pin's slew
========================================================================

Run e13 signed off OPEN on the slice's plain views, which take every setup
and hold check at zero input slew and set no slew limit on the slice's
inputs.  Flat timing of the same layouts failed by 163.5 ps, and 899 top
nets reached a slice pin with more than 320 ps (``runs/engine_pass8.rst``).
The engine's flow (``flow/yt_engine/config.mk``, ``ENGINE_SLICE_VIEWS`` in
``flow/Makefile``) and both of its sign-off configurations now read the
views from ``make -f flow/Makefile yt_slice-slew-views``: checks on the
pin's slew and the specification's 150 ps budget as each loaded input's
``max_transition`` (Transfers across the slice edge).  ``make signoff``
writes them after the plain views.  CI keeps the plain views for synthesis
and the early check.

Run p10 took run p9's placement (``runs/engine_pass8.rst``) through the
tree, global and detailed routing and the finish stage in its own work
folder, from a frozen checkout at commit 9306359, on eight threads (twelve
for detailed routing).  The slice is run s5e2's, signed off, with views on
the pin's slew written from it (slews 0 to 640 ps).

The tree hook
-------------

On run p9 the tree hook stopped in ``repair_design`` with ``EST-0104``
(inconsistent parasitics) on the tree's new nets.  The hook now estimates
parasitics again right before it (commit 9306359), and run p10's tree stage
ran through: 3,430 cells added by the repair, 3,337 of them hold cells,
register mean 674.5 ps at the slow corner, slice clock pins 422.4 to
434.9 ps, no port register more than 44.4 ps from the mean on placement
parasitics.

Scan pin budgets, a wrong turn
------------------------------

Run p9's worst endpoints at global routing were the slices' scan inputs
(-187.5 ps into slice 0), timed at 40% of the functional period.  Scan data
moves only in shift, so commit 9306359 gave the scan pins the whole core
cycle in the flow, and commit 136e4d0 did the same in sign-off's functional
mode.  Sign-off's own constraint check then failed::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 15 more:
        [0, 0] ns against the mean clock arrival at SS (min at most 0, max at least 0.35552)

Every port without a budget of its own is held to 40% of its clock's
period in every mode, and a slice's view checks setup on its scan inputs
whatever ``scan_en`` holds.  Commit e5fdf2b restored 40% in every mode.
Run p10 was built with the whole cycle on those pins, so its flow did not
repair them, and sign-off reads them at 40%.

Run p10 by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route repair
     - 323 slew misses, 392 buffers; setup from -191.7 ps over 1,184
       endpoints to -77.9 ps over 74; 787 hold cells, hold -20.8 ps left
       at ``u_query/in_data[32]``
   * - After global routing
     - setup -70.5 ps, total -4,479 ps; no overflow
   * - Detailed routing
     - 58 minutes on twelve threads, 0 violations, 1,248,768 um of wire
   * - Finish stage (its own extraction)
     - setup -111.8 ps, total -16,812 ps; 67,586 instances with fill,
       65.1% utilization with the slices

Sign-off reads of run p10
-------------------------

A quick run (``--only slack,electrical``) at commit 136e4d0 and the whole
run at commit e5fdf2b read the same slack::

   fail setup/func/SS: -0.19304 ns (at least 0), scan_in[13] to u_slice6/scan_in[1];
        696 of 21807 endpoints miss, by 17.75 ns in all
   fail hold/func/FF: -0.025659 ns (at least 0), qry_data[8] to u_query/in_data[8]$_DFF_P_/D;
        59 of 21804 endpoints miss, by 0.4267 ns in all
   fail slew/func/SS: 281 pins over; worst u_slice2/reg_addr[2] 0.3471 ns (at most 0.15),
        u_slice4/term_weight[6] 0.3361 ns (at most 0.15)

An own run of OpenSTA on sign-off's extraction sorted the 696 setup misses
at the slow corner by the units at either end: 546 inside the merger
(worst -94.0 ps, ``update_score`` into the list keys), 63 from the spine's
broadcast registers into slice 4 (worst -111.7 ps, ``term_suffix[7]``),
50 from ``res_ready`` into the merger's spare words, 18 from ``u_regs``
into ``u_spine/reg_rdata``, and 10 from the scan pins into the slices
(-193.0 ps into slice 6, whose chain pins sit in the channel of slice 1,
and -184.6, -105.6 and -90.4 ps into slices 4, 7 and 0).  Of the 281 slew
misses at the slow corner, most are slice inputs of the beat and term
broadcasts (``beat_data`` into slices 1, 6, 4 and 2) and gates in
``u_fetch``; global routing's repair had met the limits on estimated
wires.

The whole run at commit e5fdf2b (``--record``, six threads, 106 minutes)
ends::

   SIGNOFF FAIL yt_engine (not signed off): 25 passed; failed: slack, clocks;
   open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

DRC (625 of the die's 3,124 windows, sign-off's draw), LVS, equivalence,
gate-level runs, routing, grid, crossings, bench, coverage and mutants
pass.  Besides the slack above, the clocks fail on two counts::

   fail port_skew/func/SS/clk_core: 0.066973 ns (at most 0.04444), u_fetch/port_data[325]$_DFFE_PP_/CLK
        at 0.6305, mean 0.6975; 459 of 762 port registers over
   fail slew/func/TT: 122.53 ps (at most 60), u_regport/u_ack_sync/meta_q$_DFF_P_/CLK; 4 of 8318 pins over

The tree stage had every port register within 44.4 ps of the mean on
placement parasitics (655.1 to 708.6 ps against a mean of 674.5 ps); once
routed and extracted the mean rose to 697.5 ps while the port registers'
short branch did not.  The static drop reads 2.42% on VDD and 2.41% on VSS,
as on run e13 (the 'tool:' row).

Flat timing and the slice pins
------------------------------

``make -C checks flat-timing`` on run p10 with slice run s5e2, on the quick
run's extraction, agrees with sign-off on the views this time:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run e13 (plain views)
     - Run p10 (views on the pin's slew)
   * - Sign-off setup, slow corner
     - +11.8 ps
     - -193.0 ps, 696 endpoints
   * - Flat setup, slow corner
     - -163.5 ps, 231 endpoints
     - -179.8 ps, 696 endpoints
   * - Flat hold, fast corner
     - -8.2 ps (-7.4 ps across slice edges)
     - -32.1 ps, 89 endpoints (+1.7 ps across slice edges)
   * - Pins over their slew limit, flat, slow and fast corners
     - 1,848 and 1,422
     - 211 and 63

The worst flat endpoints are the same as sign-off's: the first scan flop
behind ``scan_in[1]`` in slices 6, 4, 7 and 0, slice 4's term registers and
the merger's list keys.  The views now place the slice edge's misses on
the top, where a repair can see them.

Own checks on run p10
---------------------

With slice run s5e2, on the whole run's netlist, extraction and power:

- insertion (``make -C checks insertion``) fails, see below;
- own solve of the top's static drop (``make -C checks ir-spread``, each
  slice's current map): 1.40% on VDD and 1.37% on VSS, pass;
- targets (``make -C checks targets``): the Vt mix passes (engine 6,170 of
  48,572 standard cells SLVT, 12.7%; slice 17.4%); the IR split fails with
  sign-off's 2.42% (3.34% on VDD, 3.27% on VSS);
- scan shift (``make -C checks scan-shift LEVEL=yt_engine``) passes: 19
  chains, 81,993 scan flops, 9,274 shift cycles.

Insertion (``make -C checks insertion``) reads 835.2, 677.9 and 587.0 ps
at the slow, typical and fast corners against 700, 550 and 475 ps (run
e13: 780.3, 620.9 and 528.8 ps); the top's register mean is 737.8 ps and
the slices' 708.1 ps at the slow corner.

First ECO round (run p10e, round 1)
-----------------------------------

The round ran on a copy of run p10's work folder, from a frozen checkout at
commit 136e4d0, with run p10's quick extraction and the settings that
``flow/Makefile`` now gives its first round::

   eco: 284 slew and 0 capacitance violations
   eco: 145 drivers of slow slews to SLVT
   eco: 229 nets over 300 ps of slew (slice inputs: 140 ps), 155 size steps
   eco: setup round 0, 680 endpoints below 5 ps, 745 cells to SLVT
   eco: 7364 of 48660 cells SLVT
   eco: 103 pins still below 10.0 ps of hold slack
   eco: 579 cells added or resized (0 clock drivers), 858 swapped to SLVT, 364 hold cells
   eco: 958 nets to route again
   eco: 1336 more nets touch an M2 pin away from its access point, routed again

The early clocks put the 43 term registers on 15 leaf buffers of their own
and the 512 beat registers on 38.  Detailed routing started from 22,669
violations and ended clean in 57 minutes.  The round
sized the drivers of ``slice_reg_wdata`` up to ``INVx13`` for slice inputs
that nothing inside loads, which have no limit in the views and which no
check judges (2.1 ns over the target); such pins are now left out (commit
d090102).  The round's work SDC had the whole cycle on the scan pins, as
run p10 was built, so it did not repair them.

Sign-off's quick run on the round's layout::

   fail setup/func/SS: -0.23743 ns (at least 0), u_regs/reg_select[0]$_SDFFE_PN0P_/QN to
        u_spine/reg_rdata[10]$_DFF_P_/D; 89 of 21807 endpoints miss, by 3.304 ns in all
   fail hold/func/FF: -0.019037 ns (at least 0), qry_data[19] to u_query/in_data[19]$_DFF_P_/D;
        111 of 21804 endpoints miss, by 0.6842 ns in all
   fail slew/func/SS: 54 pins over; worst u_slice7/reg_wdata[0] 0.3401 ns (at most 0.15)

Setup misses fell from 696 to 89 (25 into ``u_spine/reg_rdata``, 24 into
slice 4, 17 in the merger, 10 at the query port, 10 at the slices' scan
inputs).  The worst one is the round's own doing: the hold repair put five
delay buffers (130 ps) in front of ``u_spine/reg_rdata[10]/D`` for a short
path from a slice's read data, which the slices' earlier clock makes a hold
risk, and so delayed the long path from ``u_regs/reg_select`` as well
(-83.5 ps before the round).  Hold delay for a path that enters a register
beside a long one belongs on the short path's own branch, which the
script does not yet place.  The query port's hold misses (``qry_data`` into
``u_query/in_data``) are paths whose setup slack the delay would take.

Second ECO round (run p10e, round 2)
------------------------------------

Before the second round the work folder's SDC was given the scan pins' 40%
again (each of the 38 scan pin delays split into a minimum of 0 and a
maximum of 355.52 ps, or 800 ps on ``clk_ahb``), so that the round saw
them as sign-off does.  It ran from a frozen checkout at commit d090102
with the first round's quick extraction and a setup margin of 10 ps::

   eco: 54 slew and 0 capacitance violations
   eco: 83 nets over 300 ps of slew (slice inputs: 140 ps), 28 size steps
   eco: setup round 0, 136 endpoints below 10 ps, 427 cells to SLVT
   eco: 7780 of 49067 cells SLVT
   eco: 93 pins still below 10.0 ps of hold slack
   eco: 313 cells added or resized (0 clock drivers), 435 swapped to SLVT, 220 hold cells
   eco: 519 nets to route again
   eco: 1266 more nets touch an M2 pin away from its access point, routed again

Detailed routing ended clean in 26 minutes.  Sign-off's quick run::

   fail setup/func/SS: -0.12032 ns (at least 0), scan_in[9] to u_slice4/scan_in[1];
        20 of 21807 endpoints miss, by 0.8248 ns in all
   fail hold/func/FF: -0.018951 ns (at least 0), qry_data[19] to u_query/in_data[19]$_DFF_P_/D;
        41 of 21804 endpoints miss, by 0.2546 ns in all
   fail slew/func/SS: 8 pins over; worst u_slice4/beat_data[32] 0.1567 ns (at most 0.15),
        u_merger/_21467_/A2 0.3261 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run p10
     - Round 1
     - Round 2
   * - Setup, slow corner
     - -193.0 ps, 696 endpoints
     - -237.4 ps, 89
     - -120.3 ps, 20
   * - Hold, fast corner
     - -25.7 ps, 59 endpoints
     - -19.0 ps, 111
     - -19.0 ps, 41
   * - Slew misses, slow corner
     - 281
     - 54
     - 8

The 20 setup misses left: the scan inputs of slices 4, 6, 7, 0 and 2
(-120.3, -92.8, -35.8, -27.9 and -18.3 ps), slice 4's broadcast inputs
(``reg_wdata[0]`` -86.1 ps, ``reg_addr[2]`` -78.0 ps, five term bits, two
beat bits), ``u_spine/reg_rdata`` behind the first round's hold delay
(-40.6 ps) and two query inputs (-38.7 ps) whose hold misses at the fast
corner are the 41 hold misses.  A run of sign-off's clocks check alone on
the second round's layout (``--only clocks``) passes the clock-pin slew
(the first round gave the AHB-Lite synchronizers' flops a leaf buffer of
their own) and still fails the port window::

   fail port_skew/func/SS/clk_core: 0.058169 ns (at most 0.04444), u_fetch/port_data[470]$_DFFE_PP_/CLK
        at 0.6435, mean 0.7017; 437 of 762 port registers over

Sign-off's whole run was not made on either round.

What is left, and why
---------------------

- The scan inputs: each chain's pins sit in a south channel, 186 um below
  the slice pin at the spine, and slice 6's and slice 7's chains cross the
  spine as well.  At 40% of the functional period with the slice's clock
  pin 250 ps ahead of the top's register mean, that leaves about 170 ps for
  the channel and the spine.  The repeaters that repair puts in the channel
  are not sized or spaced for it; a flow that repairs these nets on the
  start from placement, at the sign-off budget, was not run (run p10 had
  the whole cycle on them).
- Slice 4's broadcast inputs: the first round's early clocks and the
  second's swaps left them.
- The query port: ``u_query/in_data[19]`` is clocked at 574.1 ps at the
  fast corner (``clkregtap_0``, then ``clkleaf_22``), 135.6 ps after the
  register that its budget counts from (438.5 ps), so hold from a minimum
  input delay of 0 needs delay that the setup budget cannot spare.  It is
  the port register skew that sign-off's clocks check fails on run p10.
  The port registers' branches need tuning to the mean on the routed
  parasitics, not more delay.
- Hold delay is placed at the endpoint.  Where a short path from a slice
  joins a long path at one register, the delay belongs on the short path's
  own branch.
- The port register skew (459 of 762 over at the slow corner on run p10,
  437 after the second round) was not addressed by either round.
- The late change has not been run on run p10 or its rounds.
