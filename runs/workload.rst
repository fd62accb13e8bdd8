Sustained workload with lists of 3 to 5 blocks
==============================================

The workload case became the specified one: 8 queries of 12 terms drawn from
a vocabulary of 24, each list 3, 4 or 5 blocks for every term and slice, with
``SCTRL.SKIP_DISABLE`` set (commit 987e186).  The committed draw holds 3,019
blocks and 467 descriptor beats.  Five more draws come from ``model/gen_cases.py
--seed 2`` to ``6``.  Every figure below is cycles a block fetched from
``+test=workload``, built with Verilator from the work tree of the commit
named, first with each block's four beats returned back to back and then
with single beats.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Draw 1 (committed)
     - Draws 2 to 6
   * - 8d1920e, one sweep for all slices
     - 5.113 / 4.994
     - 5.012 to 5.356 / 4.904 to 5.213
   * - e6e6971, each slice sweeps when it has finished
     - 5.022 / 4.812
     - 4.819 to 5.380 / 4.642 to 5.108
   * - e6e6971 with mid-block priority in the fetch arbiter (kept)
     - 5.001 / 4.771
     - 4.823 to 5.301 / 4.634 to 5.129

The figure with whole blocks stays above 5.0 on the committed draw by a
fraction of a cycle, and on two of the other five draws by up to 6%.

Cause
-----

A window of 200 cycles on the port, read from counters added to a scratch
copy of ``yt_fetch``, carried 150 to 190 posting beats in every query after
the first, and often had requests from only one or two slices.  Counters in
a scratch copy of ``yt_sched`` gave the hold of a ring slot on draw 3::

   u_slice0: reserve->grant0 13.4  grant0->grant3 12.0  grant3->release 255.7  slots used 7.97
   u_slice3: reserve->grant0 31.4  grant0->grant3 12.0  grant3->release 261.9  slots used 6.81

A slot is held 277 to 311 cycles, so eight slots let a busy slice take one
block in 35 to 39 cycles.  The slices drift apart by at most one query, so
the slice with the most blocks over the workload sets its length.  The
busiest slice holds 402 blocks on draw 1 and 390 to 440 on the others, and
fitted to the two runs of draw 1 the workload takes about 415 + 34.8 x its
blocks with single beats and 415 + 36.5 x its blocks with whole blocks.

Trials
------

Each trial changed the fetch arbiter of a scratch copy and ran all six draws.

.. list-table::
   :header-rows: 1

   * - Arbiter
     - Draw 1
     - Draw 3
     - Outcome
   * - Mid-block requests first
     - 5.001 / 4.771
     - 5.301 / 5.129
     - kept
   * - And a block's first beat at least 18 cycles after the slice's last
     - 4.966 / 4.772
     - 5.284 / 5.095
     - dropped: a slice alone then takes 18 cycles a block, and
       ``+case=conflictfree`` failed at 18.00 against 16
   * - And at least 16 cycles
     - 5.001 / 4.771
     - 5.301 / 5.129
     - no change
   * - Mid-block first, then slices that have not finished the current query
     - 4.934 / 4.879
     - 5.280 / 5.070
     - dropped: single beats slower
   * - Descriptor reads first
     - 4.990 / 4.792
     - 5.300 / 5.093
     - dropped

The spacing removed most of the port stalls that whole-block returns cause
(481 cycles of low ``m_axi_rready`` on draw 1, 99 with the spacing) but
gained only 104 cycles, because the slots, not the stalls, set the pace.

Block table
-----------

A slice now holds a block table over its eight ring slots (commits 7ff774b,
1869a45, c57ff70 and 10170c2).  A block takes an entry at the skip
decision, and its first beat is requested once its ring slot is free, or
once the slot's block is the oldest entry and has begun to land.  The
landing buffer holds a beat that arrives before its slot is released, and
the slice stops at 32 beats granted and not yet landed.  At most ten entries
are held.  Each rule below was run on all six draws from a scratch copy of
the RTL with 16 entries, and the kept rule's copy is the RTL of c57ff70.

.. list-table::
   :header-rows: 1

   * - Rule for a block's first beat
     - Draw 1
     - Draws 2 to 6
     - Outcome
   * - Ring slot reserved at the skip decision, held to the end of decode
       (7c84e60)
     - 5.001 / 4.771
     - 4.823 to 5.301 / 4.634 to 5.129
     - replaced
   * - Slot taken at landing, at most eight blocks reserved and not landed
     - 4.901 / 4.590
     - 4.852 to 5.060 / 4.507 to 4.855
     - dropped, draw 3
   * - Slot taken at landing, 32 beats granted and not landed (7ff774b)
     - 4.734 / 4.533
     - 4.674 to 4.912 / 4.502 to 4.774
     - dropped: a slice with slow decode could hold the port (design
       review B1)
   * - Only once the ring slot is free
     - 4.982 / 4.774
     - 4.792 to 5.303 / 4.600 to 5.106
     - dropped
   * - Or once the slot's block is the oldest and has landed
     - 4.712 / 4.600
     - 4.583 to 5.027 / 4.538 to 4.856
     - dropped, draw 3
   * - Or the two oldest have landed, for the slot two ahead
     - 4.893 / 4.578
     - 4.771 to 5.058 / 4.522 to 4.855
     - dropped
   * - Or once the slot's block is the oldest and has begun to land
       (1869a45, and c57ff70 with the 32-beat stop)
     - 4.673 / 4.576
     - 4.591 to 4.977 / 4.538 to 4.813
     - kept

The figures are cycles a block with whole blocks and then single beats.
The 32-beat stop of c57ff70 changed no figure.  Nor did holding at most ten
entries (10170c2), which keeps the skipping of ``+case=rangemax``: with 16
entries slice 0 skipped 7 blocks on the bench's seed 2 line against a floor
of 10, with ten 13, and with the eight slots of 7c84e60 14 when run alone,
as with ten.  Nine entries gave 4.706 and 4.592 on draw 1 and 4.963 and
4.825 on draw 3.  Counters in a scratch copy
of c57ff70 on the committed draw::

   first grant to last beat landed, single beats     219.0 cycles in every slice
   first grant to last beat landed, whole blocks     237.0 to 238.9
   blocks requested ahead of their slot, single      70 to 141 a slice
   blocks requested ahead of their slot, whole       106 to 235 a slice
   cycles a landing beat waited for its slot         0

Eight slots cycled in 219 cycles let a slice alone take one block in about
27 cycles, and 30 with whole blocks, against 35 to 39 with the slots held to
the end of decode.  That is faster than a slice's 32-cycle share of the port
with all eight busy, so the slices with the most blocks catch up at each
query boundary instead of setting the pace.  Waiting for the older block to
land completely cost draw 3 its margin, since with whole blocks a block's
first beats wait for its fourth.

With returns reordered across IDs (``+reorder=1``) the committed draw takes
5.682 cycles a block with whole blocks and 4.567 with single beats (5.846
and 4.805 on 7c84e60), which stays a known limit.

Open
----

No landing beat of the workload waits for a ring slot.  The wait is
exercised by ``+case=slotwait`` at 30 cycles of latency, where slice 2
waits 1,017 cycles in all, and none at 100 or 200 cycles.  Skipping with ten
entries, which decides blocks up to ten ahead against an older threshold, is
measured only on ``+case=rangemax``, since the workload fetches every block
(design review T5 and B5).
