Yellowtail-SDE design review
============================

The architecture was reviewed against the requirements before design work
began (R1 to R10), and again once those fixes were in (S1 to S4).  Later
changes to the sweep, the result stream and the fetch arbiter were reviewed
in the same way (T1 to T7).  Each row
gives the failing case, its severity, the fix now in the design or the reason
for none, and the test or run that covers it.  Testbench runs are named by
their ``+test`` and ``+case`` plusargs, and flow items by the stage whose run
covers them.  Sections cited are those of Yellowtail-SDE specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After power-up or a core reset the banks hold old or random scores.  A
       one-term query adds to them and the sweep reports arbitrary documents.
       A gate-level run that starts from all ones wraps on the first add.
     - high
     - Every slice clears its banks in a 128-cycle pass after each core
       reset, and its range maxima and local top-16 are reset.  ``qry_ready``
       stays low until every slice has finished (Clocks and resets).
     - ``+test=reset_core``, with a core reset in mid-query followed by the
       same queries, whose results the old scores would change
   * - R2
     - The sweep loses documents.  A one-term query whose 20 best postings
       lie in one slice leaves four of them outside the local top-16, and a
       fixed 128-cycle sweep offers up to 16 candidates a cycle to a merger
       that takes one.  With fewer than 32 scoring documents the threshold
       stays zero and every score qualifies.
     - high
     - The sweep is lossless.  It offers only nonzero scores that beat the
       merger's 32nd (score, document) pair, one per credit, and holds its
       read and clear pass instead of dropping.  A query always returns 32
       words with a valid bit.  The worst-case sweep length is derived
       (Sweep).
     - ``+test=cases`` with ``+case=sweep20,ties,fewdocs``
   * - R3
     - Two beats of landing credit per slice allow 16 beats in flight in the
       engine.  At a 50 ns read latency the engine fetches one block every 17
       cycles.
     - high
     - A slice holds 32 read credits, each from grant to landing, so the
       engine has 256 posting beats outstanding.  Landing credit covers only
       the short loop from the skid buffer, and a slice is granted at most once
       in four cycles.
     - ``+test=workload`` at 200 cycles of read latency, against the
       ``block_interval_cycles`` goal (4.734 cycles a block measured with
       whole blocks returned back to back, 4.533 with single beats)
   * - R4
     - Lanes fed in lock step with one register each wait for the busiest
       bank.  With random documents a slice reaches 3.1 updates a cycle (41.6
       cycles a block), and the engine one block per 5.2 cycles before any
       overhead.
     - high
     - Each lane keeps a four-entry window, and a wavefront allocator lets
       each bank take any entry aimed at it.  The reference model gives 6.06
       updates a cycle at 8 lanes, against the 5.5 required.
     - Reference model crossbar figure, ``+case=bankstress``,
       ``+case=conflictfree`` (16.0 cycles a block), ``+test=workload``
   * - R5
     - Resets reach the ports two or three cycles late.  An AHB write in the
       first cycle after ``rst_ahb_n`` rises is accepted while the slave is
       still in reset, and is lost.  ARVALID stays high for cycles after the
       shared AXI reset is asserted.
     - high
     - ``rst_ahb_n`` is used directly by the slave and does not enter the
       core domain.  The core reset synchronizer has
       asynchronous-clear flops outside the scan chains, and its output forces
       ARVALID, RREADY, ``qry_ready`` and ``res_valid`` low at once.
     - ``+test=reset_ahb``, with an AHB write in the first cycle after
       ``rst_ahb_n`` rises, and ``+test=reset_core``, with a core reset
       during a stalled AR
   * - R6
     - An AXI4 error response has no defined outcome.  SLVERR on a descriptor
       beat writes eight descriptors without a last flag, so a slice reads
       into the next list or hangs.  An error on a posting beat is scored.
     - medium
     - An error bit travels with the beat.  A descriptor error ends every open
       list with an empty descriptor, and a posting error drops the whole
       block.  Both set sticky error flags and addresses and mark the query's
       result as failed.  A descriptor region is at most 32 beats.
     - ``+test=errors +case=errors``
   * - R7
     - Every slice fetched at least one descriptor beat per term, 256 beats
       for a 32-term query, and intake, sweep and results added 193 serial
       cycles.  A query with one block per shard and term measured 5.75 cycles
       a block.
     - high
     - Descriptor regions are interleaved, beat i holding descriptor i of
       every slice, and are fetched once for all slices.  The next query's
       intake, descriptors and first blocks overlap the sweep and the result
       stream, and each slice sweeps as soon as it has finished a query, so
       a query boundary costs no port time while another slice still scores
       (Sweep, Sustained workload).
     - ``+test=workload``, 5.001 and 4.771 cycles a block measured
   * - R8
     - Macros clocked 40 ps late turn the 50 ps macro hold into a 98 ps
       requirement, about 2,300 delay cells a slice.
     - high
     - Macro clock pins hang 40 to 50 ps ahead of the flops that launch into
       them.  The flop-to-macro paths are checked for setup (Clock tree).
     - Slice clock tree stage (runs, slice routing record): banks 1 to 7 at
       45 to 55 ps ahead, bank 0 and one posting buffer still outside the
       window
   * - R9
     - The threshold round trip had no cycle for arbitration.  At query start
       all eight slices offer at once, and the last waits 7 cycles, 15 in all.
     - medium
     - The merger input stage arbitrates round robin in its own cycle, and a
       scoring candidate that loses is dropped, which only delays the
       threshold (Threshold round trip).
     - Assertions of the bound in the RTL of ``yt_engine``, checked in every
       simulation, with all slices offering at once in ``+case=ties``
   * - R10
     - The port budgets left out the 25 ps setup uncertainty, and the unit
       table did not add up to the planned sizes.
     - low
     - Budgets recomputed (424 ps and 544 ps inside the engine) and the unit
       table corrected.
     - None needed.  Sign-off timing checks the port budgets.
   * - S1
     - Query N ends with a high threshold.  The first blocks of query N+1,
       in document ranges that N never touched, are tested against N's
       threshold and skipped, although they hold N+1's best documents.
     - high
     - A query parity travels with the threshold and with every block, and a
       block is skipped only against a threshold of its own parity.  The top
       sends term records for at most two unfinished queries, and a third
       waits in the term table, so one parity bit cannot confuse query N with
       query N+2 (Query overlap).
     - ``+case=overlap``
   * - S2
     - An AHB reset arrives while the core half is capturing a register
       write.  The address or data change under the capture, and a register
       takes a torn value.
     - high
     - The address, data and write registers of an access have no reset.
       They are loaded a cycle before the request and held until the core
       half has captured them or been cleared.
     - ``+test=reset_ahb`` and ``+test=reset_min``, with each reset at its
       minimum length in each cycle of a register transfer
   * - S3
     - The controller returns a whole block for one ID back to back.  A
       two-beat landing buffer fills after two beats, and the held beat blocks
       RREADY for every slice behind it.
     - high
     - The landing buffer holds four beats, about 2,600 flip-flops a slice
       with its input register.  Grouped returns in request order across IDs
       never stall the port while each slice's blocks come back at least 18
       cycles apart, and the workload measured 4.734 cycles a block.  Blocks
       of one slice granted at its full rate, 16 cycles apart, can hold
       RREADY low for a few cycles, because a landing credit returns a few
       cycles after its beat is written (Landing buffer).  A controller that
       also reorders across IDs can still fill one slice's buffer, and the
       held beat then blocks RREADY for every slice.  The workload measured
       5.682 cycles a block in that case with whole blocks.  The sustained
       rate is therefore
       specified for returns in request order, and reordering across IDs is
       a known limit (Known limits).
     - ``+test=workload``, and the workload with ``+reorder=1`` for the
       limit
   * - S4
     - The port budgets left out the clock insertion delay.  Seen from the
       engine's clock pin, an output launched by a port register at the end
       of the full tree misses its 440 ps budget.
     - medium
     - Withdrawn as first fixed.  The rule of at most 280 ps of insertion
       for the port registers assumed budgets counted from the clock pin.
       Sign-off counts them from the mean clock arrival at the registers, as
       the specification's limits state, and holds every port register
       within 44.4 ps of that mean, so the rule could hold only with the
       whole tree's mean under about 325 ps, below the slices' insertion
       alone.  In its place the integrator advances the engine's clock pin
       by the engine's insertion delay, which the specification now bounds
       at each corner from the clock pin to every register of both levels
       (Clock tree, Insertion budget).  The top's second tree had put its
       port registers at 639 to 733 ps, and the third at 666 to 755 ps.
     - Sign-off timing of the port budgets and the port register skew, and
       the own insertion check on the final layouts

Sweep and arbiter review
------------------------

Three later changes were read against the requirements and the
specification alone, working concrete cases (T1 to T7): each slice sweeps as
soon as it has finished a query, a result waits for the query's last
descriptor beat, and the fetch arbiter grants a slice in the middle of a
block first.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A slice with empty lists for query N+1 reports ``score_done`` twice
       before its sweep of N.  A controller with one done bit a slice loses
       the second report and hangs, one that clears it at ``sweep_start``
       sweeps N+1's scores into N's list, and a sweep started with N's result
       stream sweeps against the wrong list.
     - high
     - ``yt_ctrl`` sorts each slice's reports by a bit that flips with each
       report, so the k-th report and its ``score_failed`` belong to the k-th
       query.  A slice's ``sweep_start`` is pulsed only for the query whose
       list the merger holds, and never during a result stream (Sweep).
     - ``+test=cases`` with ``+case=basic,sweep20,ties,fewdocs,prefetch,random``
       and ``+test=reset_min +case=fewdocs``, where a slice reports the next
       query before its sweep 42 and 75 times (counted by a display in a
       scratch copy of ``yt_ctrl``), and every result word is checked
   * - T2
     - The result starts while the last sweep candidate still waits for a
       merger turn behind the next query's scoring candidates.
     - medium
     - A slice pulses ``sweep_done`` only once its sweep credits are back,
       so the merger has taken every candidate, and the result also waits
       until the merger has applied them.  Scoring candidates of the other
       parity are dropped before the merger's arbiter (Result stream).
     - Every bench run checks each result word
   * - T3
     - A block whose first beat has an error frees its slot at once, and its
       later beats land in a slot that the next block has reserved.
     - medium
     - The slot of a block with an error is freed without decode only once
       all four beats have landed; the specification's wording was wrong
       (Decode).
     - ``+test=errors +case=errors``
   * - T4
     - The fetch queue's entry and exit were not stated: an entry leaving at
       the R handshake lets the result start before a late error reaches the
       failed flag, and one entering at the header would make query N wait
       for N+2's reads.
     - low
     - A region enters the queue when its term record is sent and leaves
       when its final beat leaves the skid buffer, and the result also waits
       for the two stages of error capture (Result stream).
     - ``+case=lateerror`` at about 3,000 and 900 cycles of lateness
   * - T5
     - A slice that finishes query N early scores N+1's blocks against a
       zero threshold, so it skips none of them, and its scoring candidates
       are dropped; its own sweep of N+1 then starts against a low threshold
       and offers more candidates.  Before, at most its eight ring slots ran
       ahead.
     - medium
     - None yet.  The cost in skipped blocks and sweep length has not been
       measured: the sustained workload fetches every block.
     - Open: a workload with skipping enabled
   * - T6
     - The arbiter's stated reason for a bounded wait of a first beat was
       false: first beats of two slices requested together are granted one
       after the other.
     - low
     - Reason restated: beats 1 to 3 come only from started blocks, and
       first beats and descriptor reads take turns round robin; the
       descriptor fetch waits longer for its turn (Posting fetch and fetch
       credits).
     - The bench's stall watchdog on every run
   * - T7
     - The workload estimate reused the measured runs and counted the last
       slot hold twice.
     - low
     - The section gives measured figures only, and the estimate was
       dropped when the block table replaced the slot hold (Sustained
       workload).
     - ``+test=workload``

Block table review
------------------

The block table was read against the requirements and the specification
alone, working concrete cases (B1 to B5).  The reviewer's cycle model, which
leaves out descriptor beats, gave the figures of B1.  B4 was found while the
fix of B1 was written, and B5, which the review named as unsettled, by the
bench's skipping floor.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A slice whose every posting falls in one bank decodes a block in 128
       cycles.  With its reads limited only by 32 credits, its later blocks
       land on slots whose blocks wait behind seven others, the held beat
       stops every slice at the skid buffer, and the engine falls to about
       14 cycles a block (5.4 at 48 cycles of decode).
     - high
     - A block's first beat is requested ahead of its ring slot only while
       the slot's block is the oldest entry and has begun to land, so the
       wait at landing is at most one decode, and none at 100 cycles of
       latency or more (Posting fetch and fetch credits).
     - ``+case=slotwait``, where slice 2 decodes a block in up to 128
       cycles at 30 cycles of latency
   * - B2
     - The specification gave two conditions for the end of a landing wait,
       the release of the slot's block and a slot without a landed block.
       Read literally, the second stops beats 1 to 3 of a block once its
       beat 0 is written.
     - low
     - One rule, a beat of entry k is written only once entry k - 8 has
       been released, and a block's slot is set as landed only after its
       fourth beat (Posting fetch and fetch credits, Landing buffer).
     - ``+case=slotwait``, ``+test=errors``
   * - B3
     - The wait ends only if a slice requests blocks in table order, one
       block's four beats before the next block's first, which was not
       stated.  Otherwise a later block's beat could return ahead of an
       earlier block's last beat on the same ID and wait for ever.
     - low
     - The order is stated (Posting fetch and fetch credits).
     - Every bench run's stall watchdog
   * - B4
     - A first beat requested while the slot's block still lands leaves up
       to three of that block's beats outstanding beside the next eight
       blocks' 32, so 35 reads on one ID against the interface's 32.
     - medium
     - The slice also stops at 32 beats granted and not yet written, counted
       from ``req_grant`` to ``land_release`` (Posting fetch and fetch
       credits).
     - The bench's AXI4 model counts the reads outstanding on each ID
   * - B5
     - With 16 entries held a slice decides blocks up to 16 ahead of their
       fetch, against an older threshold.  ``+case=rangemax`` at seed 2 then
       skipped 7 blocks in slice 0 against the bench's floor of 10 (14 with
       the eight slots).
     - medium
     - At most ten entries are held, and only blocks of the query that owns
       the banks take the ninth and tenth.  Slice 0 skips 13 and 14 again,
       and the workload figures are those of 16 entries (Posting fetch and
       fetch credits).
     - ``+case=rangemax`` and its skipping floor

Clock plan review
-----------------

The clock plan of both levels (Clock tree) was read against the requirements
and the specification alone, before it was built, working concrete cases
(C1 to C18).  Figures marked as estimates are the reviewer's.  Rows still
open are listed in the README's open items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The trunk from the root to the outer slice columns is about 280 um,
       five stages at 60 um, not three.  With the third pass's slice tree the
       slices' registers come to about 590 to 620 ps at the slow corner, over
       the 600 ps bound, and unpadded top registers stand about 70 ps early.
     - high
     - Budget corrected to five stages each way.  The slice's tree is rebuilt
       for about 200 ps, which the whole engine's insertion rests on.  Open
       until the slice's fourth tree is routed.
     - Tree stage log of both levels, own insertion check on the final layouts
   * - C2
     - One bound scaled by the slice's ratios does not fit a trunk that is a
       quarter wire, and does not tell the integrator what to advance by.
     - medium
     - Bound of 600, 470 and 400 ps at the slow, typical and fast corners.
       The integration notes give the minimum, mean and maximum arrival at
       each corner, measured flat.
     - Own insertion check
   * - C3
     - The 44.4 ps port window is not split among level offset, tap trim and
       local skew, and the mean is not defined.
     - medium
     - The mean is sign-off's, over the top's registers at each corner.  The
       split is open.
     - Sign-off clocks check
   * - C4
     - A gate copy hung as an ordinary sink puts its registers a whole gate
       delay late, about 40 to 50 ps (estimate).
     - medium
     - Copies hang one buffer level above the leaf nets, and gated registers
       must arrive within 10 ps of the ungated mean at each corner.
     - Tree stage log (gated and ungated means)
   * - C5
     - Enable setup loses the gate's early clock and the enable buffering
       after the tree, about 90 to 120 ps (estimate), unseen at placement.
     - medium
     - Enables are repaired at the tree stage with propagated clocks.  Open:
       splitting the gates before placement.
     - Setup at the tree stage and global route
   * - C6
     - The slice's minimum input delay is given no value, reference or
       corner.  Measured from the slice's clock pin, a top register at the
       mean is 292.5 ps later at the slow corner and 183.7 ps at the fast one.
     - high
     - Open.  The minimum input delay is to be referenced to the capturing
       register's own clock, so that one figure holds at every corner.
     - Flat hold across the slice edge at the fast corner
   * - C7
     - The top's registers that face the slices are under no window.
     - medium
     - Open.  They are to be reported by the own insertion check.
     - Own insertion check
   * - C8
     - Repairing hold on paths into a slice inside it charges all eight
       copies for the shortest top wire.
     - low
     - Open.  Hold cells at each level are counted in the run records.
     - Run records
   * - C9
     - The budget across the slice edge leaves out clock derate on the
       uncommon tree and the window, about 695 ps left.  The longest cases
       (470 to 544 ps, estimate) pass.
     - low
     - No change.
     - Flat setup at the slow corner
   * - C10
     - A port input needs about 69 ps of hold margin less its external
       minimum delay, not 15 ps, once the window and derate are counted.
     - medium
     - Open.  Minimum input and output delays per interface are to be given
       in Yellowtail-SDE interface.
     - Sign-off hold on the ports
   * - C11
     - The worst placed path (``qry_valid`` into the term count, -29.9 ps
       with ideal clocks) can lose up to 64 ps more after the tree.
     - medium
     - Judged at the tree stage.
     - Setup at the tree stage
   * - C12
     - One reset synchronizer forces outputs on the west edge and on the
       notch, about 500 um apart.
     - low
     - Open.  Output setup of those ports is checked by sign-off.
     - Sign-off output setup
   * - C13
     - The AR port registers cannot stand next to their pins, since the
       strip has no rows.  They are at least 56 um away, about 130 ps of
       517.9 ps.
     - low
     - Accepted as an exception in the base revision.  The late change moves
       the pins to them.
     - Port budgets in both revisions
   * - C14
     - The macros' 40 to 50 ps lead at the slow corner shrinks to about 28 ps
       at the fast one, against a typical-only 50 ps hold.
     - medium
     - Open.  The lead is to be given at each corner.
     - Hold at the fast corner on the macro inputs
   * - C15
     - If the crossbar drives the macro read address in the same cycle, the
       path loses the lead and the macro setup.
     - medium
     - Open.
     - Setup into the macros at the tree stage
   * - C16
     - The ``clk_ahb`` tree is not described.
     - medium
     - The tree builder grows it from its pin in the west channel.  The
       crossings are bounded with ``-ignore_clock_latency``, so the two
       trees' insertion does not enter the bound.
     - Sign-off crossings and timing
   * - C17
     - The slice clock pin's position and layer, its routing rule and the
       clock slew limit are not given to the builder.
     - low
     - Open.
     - Pin check, clock slew check
   * - C18
     - A top leaf route could cross the strip, and the late change would
       then reroute a clock net.
     - low
     - Open.  A routing blockage over the strip for all but the AR escapes
       and the straps is proposed.
     - Clock routes compared between the revisions
