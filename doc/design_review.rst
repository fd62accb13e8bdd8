Yellowtail-SDE design review
============================

The architecture was reviewed against the requirements before design work
began (R1 to R10), and again once those fixes were in (S1 to S4).  Each row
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
     - A block request reserves one of eight posting-ring slots, so a slice
       has 32 beats and the engine 256 outstanding.  Landing credit covers only
       the short loop from the skid buffer, and a slice is granted at most once
       in four cycles.
     - ``+test=workload`` at 200 cycles of read latency, against the
       ``block_interval_cycles`` goal (4.78 cycles a block measured)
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
     - ``rst_ahb_n`` is used directly by the slave, and only its copy into
       ``clk_core`` is synchronized.  The core reset synchronizer has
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
       stream.  The per-query overhead is estimated at 141 cycles, 8.1%
       (Sustained workload).
     - ``+test=workload``, 4.78 cycles a block measured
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
       keeps at most two unfinished queries, so one parity bit cannot confuse
       query N with query N+2 (Query overlap).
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
       with its input register.  With grouped returns in request order across
       IDs the workload measured 4.78 cycles a block.  A controller that
       also reorders across IDs can still fill one slice's buffer, and the
       held beat then blocks RREADY for every slice.  The workload measured
       6.31 cycles a block in that case.  The sustained rate is therefore
       specified for returns in request order, and reordering across IDs is
       a known limit (Known limits).
     - ``+test=workload``, and the workload with ``+reorder=1`` for the
       limit
   * - S4
     - The port budgets left out the clock insertion delay.  Seen from the
       engine's clock pin, an output launched by a port register at the end
       of the full tree misses its 440 ps budget.
     - medium
     - Port registers sit on an early, short branch with an insertion delay
       of at most 280 ps at the slow corner, at or just ahead of the mean
       arrival, so that input hold at the fast corner needs no delay cells
       (Clock tree).  Still open: the top's second tree put its port
       registers at 639 to 733 ps (runs, engine routing record).  With the
       slices clocked early by their 292.5 ps insertion and the trunk
       reaching their pins at 412 to 437 ps, the register mean cannot fall
       to 280 ps, so either the slice's tree or the port budgets must
       change.
     - Top clock tree stage, then sign-off timing of the port budgets and the
       port register skew
