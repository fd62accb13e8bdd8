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

Open
----

No change in the top reaches 5.0 on every draw.  A slot held for less time
than a block's round trip, or more blocks in flight than slots, needs a
change in the slice and a design review.  The bench's workload run fails and
stands in ``signoff/pending``.  Sign-off's coverage and mutant checks need
every run to pass, so they cannot run while it fails.
