Yellowtail-SDE specification
============================

Yellowtail-SDE is the sparse inverted-index scoring engine of a retrieval
accelerator that carries four engines, one per HBM stack.  An engine scores
one learned sparse query at a time, term at a time, against a window of
16,384 documents held as eight shards of 2,048, and returns the 32 best
documents.  It is built in ASAP7 for 1.125 GHz at the slow corner (SS,
0.63 V, 100 C).  The top level ``yt_engine`` holds the query term table, the
fetch arbiter on a 512-bit AXI4 read port, the global top-32 merger, the
register port and eight copies of one hardened scoring slice ``yt_slice``
(instances ``u_slice0`` to ``u_slice7``).  Ports, formats and registers are
specified in Yellowtail-SDE interface and are not repeated here.

Data flow
---------

Query intake
~~~~~~~~~~~~

A query arrives on the query stream as a header word and one word for each
term, up to 32.  ``yt_query`` writes the terms into its 32-entry term table.
When the last term is in, it computes each term's bound, the product of
weight and ``max_impact`` (16 bits), and each term's suffix sum, which is the
sum of the bounds of that term and every later term of the query (24 bits).
It then sends one term record per term to all slices in order
(``term_weight``, ``term_max``, ``term_suffix``, ``term_last``,
``term_parity``).  A slice holds up to eight records in its term FIFO, and the
top sends a record only while every slice has a FIFO credit.  The term table
is free again once its last record has been sent, and ``qry_ready`` then
rises for the next query.

Every query accepted by the top flips a one-bit query parity.  The parity
travels with the term records, the blocks, the updates, the write-backs, the
candidates and the merger's threshold, and it separates the query being
scored from the next one, whose blocks are fetched ahead.  After reset the
query parity, the merger's list and every slice's bank owner start at the
first query's parity.

Descriptor fetch
~~~~~~~~~~~~~~~~

For each term in order, ``yt_fetch`` reads the term's descriptor region as
single-beat reads with ARID 8 and broadcasts each beat to all slices
(``beat_desc``, with ``beat_first`` on the first beat and ``beat_final`` on
the region's final beat).  The fetch reads every beat of the region, even
after every list has ended or after an error response.  Beat i of a region
holds descriptor i of every slice, one 64-bit lane per slice, so a term costs
as many descriptor beats as its region, which the host sizes to its longest
slice list, and one beat carries up to eight blocks.

Each slice writes its own lane into its 256-entry descriptor ring
(``fakeram_256x64``) while its list for the term is open.  The list opens on
``beat_first`` and closes after the descriptor with ``last_in_list``, or on
the final beat, which the slice then writes with ``last_in_list`` forced.  A
beat that arrives while the list is closed writes nothing.  The top issues a
descriptor read only while every slice has a free ring entry.

Block scheduling and the skip rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``yt_sched`` takes descriptors from the ring in order.  The head h of the term
FIFO is the oldest term of the slice whose updates are not all written.  For a
descriptor of term t the scheduler issues a range query over the ranges that
``first`` to ``last`` span, and forms the bound::

    bound = suffix(h) - w(t) * (max(t) - block_max) + 1024 * rangemax(first..last)

Here h is taken no later than the cycle in which the range query is issued,
and ``rangemax`` is the highest score written in those ranges, in units of
1024 and rounded up.  The block is skipped when ``SCTRL.SKIP_DISABLE`` is
clear, the block's query parity equals ``thr_parity``, and ``bound`` is below
``thr_score``.  A skipped block is counted in ``BLOCKS_SKIPPED`` and never
fetched.  An empty descriptor (``last`` below ``first``) is consumed without a
fetch.  Any other block takes the next entry of the block table (Posting
fetch and fetch credits).

The skip is safe for the following reason.  Scores only grow, and every term
before h has all its updates written, so the score c(d) that the range query
sees for a document d of the block is at least the sum of those terms, and
the range maximum, rounded up, is at least c(d).  Every
term u from h on adds at most w(u) * max(u) to d, and term t at most
w(t) * block_max.  The final score of d is therefore at most the bound.  The
merger's 32nd entry for the same query is a partial score, so at least 32
documents finish at ``thr_score`` or above.  A document of the skipped block
finishes strictly below all 32, whether or not the block is scored, and the
block changes no other document's score.  The result is unchanged.  The
argument holds only against the threshold of the same query, which is what
the parity comparison enforces.

While the merger holds fewer than 32 documents of the query, ``thr_score`` is
zero and no block is skipped.

Posting fetch and fetch credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A posting block is four 64-byte beats.  Each slice has a ring of eight block
slots in its two posting buffers and a block table.  After the skip decision a
block takes the next table entry, which holds its address, first document,
count and term tag.  Entries are numbered mod 16, entry k lands in ring slot k
mod 8, and the block keeps both until its last row has been decoded.  Blocks
are requested, landed and released in table order, and a block's four beats
are requested before the next block's first.  The address of a beat is
``block_addr * 4 + beat`` (``req_addr``), and the slice holds ``req_valid``
and ``req_addr`` until ``req_grant``.

A block takes an entry while fewer than eight are held, or while fewer than
ten are held if it belongs to the query that owns the banks (the bank owner
parity, outside the sweep).  The next query's blocks are therefore decided
at most eight ahead.  A block decided further ahead of its fetch meets an
older threshold and is skipped less often.  With ten entries
``+case=rangemax`` skips as many blocks as with the eight slots alone (14 in
slice 0), and with sixteen it skipped 7 to 8.

A block's first beat is requested once its ring slot is free, or once the
slot's block is the oldest entry and has begun to land.  In the second case
the landing buffer holds the new block's first beat until the older block has
been released.  The older block belongs to the query that owns the banks,
since more than eight entries are held, so its decode waits for nothing
outside the slice.  That decode takes at most about 128 cycles (every posting
in one bank) and starts once its last beat has landed, so at 100 cycles of
read latency or more the slot is free before the new block arrives.  A beat of
entry k is written only once entry k - 8 has been released.  The slice also
stops requesting while 32 of its beats are granted and not yet written into
the posting buffers, counted from ``req_grant`` to ``land_release``, so it
never has more than 32 reads outstanding.

The fetch arbiter issues one single-beat AXI4 read per cycle, round robin over
the descriptor fetch and the slices' requests, with ARID equal to the slice
index.  A slice whose request is beat 1, 2 or 3 of a block goes ahead of the
others, so that a block's four grants span 12 cycles and its reads are
outstanding less long.  A first beat still waits a bounded time, because requests
for beats 1 to 3 come only from blocks already started, at most three each,
and first beats and descriptor reads take their turns round robin.  With
every slice busy the descriptor fetch therefore waits longer for its turn
than it would without the priority.  The arbiter grants a slice at most
once in any four cycles, since its next request arrives four cycles after a
grant.  A slice can have 32 beats outstanding, and the engine 256 posting
beats and 32 descriptor beats.

The AR register has one spare entry behind it.  The arbiter grants whenever
the spare entry is empty, and a grant made while ARREADY is low waits there.
``m_axi_arready`` therefore steers only the two entries and does not reach
the arbiter's grant, which would otherwise depend on the input in the same
cycle.

Read data is registered at the port, passes a two-entry skid buffer and a
spine register, and is broadcast on a 512-bit bus with a per-slice valid
(``beat_post``), the descriptor flags and an error bit.  The top keeps a
landing credit of four beats for each slice.  It holds the beat at the head of
the skid buffer, and then ``m_axi_rready``, while that beat's slice has no
credit.

The port register has no clock gate.  It loads in every cycle in which
``m_axi_rready`` was registered high, so its enable is a register.  A gate
would take ``m_axi_rvalid`` into its enable, and the input's fanout to the
gate copies alone took 262 ps of buffering (-321.1 ps at the fourth pass's
global route).  Between beats the register takes whatever the pins carry,
which nothing reads, because every use of it waits for the registered valid
bit.  Likewise the free entry of the skid buffer takes every beat of the port
register, whether the beat passes straight on or not, so that the entry's
gate enable comes from registers and not from the pop (-140.7 ps at the same
global route).

Landing buffer
~~~~~~~~~~~~~~

``yt_land`` holds four beats of 512 bits.  It writes each beat into the
posting buffers at 128 bits a cycle (four cycles a beat), even 64-bit words
into buffer 0 and odd words into buffer 1, at row ``slot * 16 + beat * 4 +
chunk``.  It pulses ``land_release`` when a beat has been written.  A beat
is written only while its ring slot holds no landed block, so the first beat
of a block requested ahead of its slot waits in the buffer until the slot's
older block is released.

A controller that returns a whole block for one ID back to back, in request
order across IDs, never stalls the port while each slice's blocks come back
at least 18 cycles apart.  Blocks of one slice granted at its full rate, 16
cycles apart, can hold ``m_axi_rready`` low for a few cycles, because a
landing credit returns a few cycles after its beat is written.

Decode
~~~~~~

``yt_decode`` reads one row of eight postings a cycle from both buffers, slot
by slot in ring order, and turns gaps into local document numbers.  The first
posting's document is ``first + gap`` and each later one is the previous
document plus its gap.  Postings past ``count`` are masked.  A block whose
parity differs from the bank owner parity (the query whose scores the banks
hold) waits until this slice's sweep of that query has finished.  A slot is
freed after its last row is read, or without decode once all four of its
beats have landed if one of them had an error
response.

Lanes and crossbar
~~~~~~~~~~~~~~~~~~

The slice has ``LANES`` score lanes, 8 of the accepted 6 to 8 (see Units and
sizes).  Postings are dealt to the lanes in turn, continuing across rows, so
that every lane takes an equal share of a block.  A lane multiplies weight by
impact into a 16-bit product and keeps a window of four pending updates.

A document d maps to bank ``d[2:0] xor d[5:3]``, word ``d[10:4]`` and half
``d[3]``, which spreads strided postings over the banks.  Each cycle a
wavefront allocator finds a maximal matching of the lane-by-bank request
matrix, starting from a diagonal that rotates by one every cycle.  A bank
takes at most one update a cycle and a lane gives at most one, its oldest
entry for the bank it is matched to.  Additions commute and the banks forward
repeated words, so the order of updates within a window is free.

Accumulator banks
~~~~~~~~~~~~~~~~~

Each of the eight banks is one two-port ``fakeregfile_128x64``.  A word holds
two 24-bit scores (half 0 in bits 23:0, half 1 in bits 47:24, bits 63:48
unused and masked), so the eight banks hold the shard's 2,048 scores.  Each
bank performs one read-modify-write a cycle in two stages:

1. The update is registered and the read of its word is issued.
2. The read data, or the forward register if the same word was written at the
   previous edge, is selected, the half is picked, the product is added in a
   24-bit adder, and the new score is written to its half through the bit
   mask.  The new word is also loaded into the forward register.

Forwarding is needed because the macro returns the old word when a read and a
write of one address share an edge.  Back-to-back updates to one word
therefore see each other, and the final score is the exact sum.  Every
write-back (bank, word, half, new score, term tag, parity) goes to the range
maxima, the candidate filter and the scheduler's completion counters.  A term
is complete when every update of its rows has been written.

Range maxima
~~~~~~~~~~~~

``yt_rangemax`` keeps, for each bank and each of the 16 ranges of 128
documents (``d[10:7]``), the highest score written, as ceil(score / 1024) in
12 bits.  Every write-back updates it.  A range query returns the maximum over
all banks within 12 cycles and counts every write-back made before it.  One
query is served at a time.  The range maxima are cleared after reset and at
the end of every sweep.

Candidates and local top-16
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A score s of global document g beats the threshold pair when s is above
``thr_score``, or equal to it with g below ``thr_doc``.  ``yt_scan`` passes a
write-back whose new score beats both the local top-16 floor (or the local
list is not full) and the threshold pair.  The threshold is taken as zero when
``thr_parity`` differs from the write-back's parity.  A passing update enters
a short candidate queue and then the local top-16, which raises an entry in
place when its document is already held.  Every insertion or raise is offered
to the merger as one scoring candidate.  A candidate that finds the queue full
is dropped and counted in ``CAND_DROPPED``, and a scoring candidate that the
merger does not take is dropped as well.  Dropping only delays the threshold.

Merger and threshold
~~~~~~~~~~~~~~~~~~~~

``yt_merger`` keeps the 32 best (score, global document) pairs of one query,
ordered by score and then by lower document.  A candidate for a document
already held updates that entry in place and keeps the higher score.  Empty
entries are (0, 16383), so any nonzero score beats them.  The merger takes at
most one candidate a cycle, round robin over the slices.

The list entries are clocked directly and keep their value through their
own enable, with no clock gate.  An entry's enable comes from the compare of
the candidate against the whole list in the same cycle, too late for a gate's
enable setup (-149.5 ps at the fourth pass's tree stage).

The 32nd entry and the list's parity are broadcast to every slice as
``thr_score``, ``thr_doc`` and ``thr_parity``.  The list belongs to one query
from the end of the previous query's result stream to the end of its own.
Scoring candidates with the other parity are dropped.  The parity in the
threshold is what keeps the next query's blocks from being skipped against
the previous query's threshold.

Sweep
~~~~~

``yt_ctrl`` counts each slice's ``score_done`` reports in order: a bit for
each slice flips with every report, so the k-th report, and the
``score_failed`` beside it, belong to the k-th query since reset, also when a
slice with empty lists finishes the next query before another slice has
finished the current one.  The top pulses a slice's ``sweep_start`` once that
slice has reported the query whose list the merger holds, without waiting
for the other slices, and never while a result stream is being sent.  A
slice that has swept goes on to decode the next query's blocks, frees their
ring slots and requests more, so the port stays busy while the slices with
longer lists finish.

A sweeping slice clears its local top-16 and reads words 0 to 127
of all eight banks, 16 scores a cycle, writing zeros to the same words through
the write ports in the same pass.  Every nonzero score that beats the
threshold pair is offered as a sweep candidate (``cand_sweep`` high).  A slice
has two sweep credits, returned by ``cand_taken``, and holds its read and
clear pass while any qualifying score of the words already read is unsent.
No sweep candidate is ever dropped.  At the end of the pass the slice clears
its range maxima, flips its bank owner parity and pulses ``sweep_done``.  A
stale threshold only lets more scores qualify, so the merger ends the sweep
holding the exact top 32 of the query.

The sweep takes 128 cycles plus a few cycles of pipeline when few scores
qualify, which is the normal case when the scoring candidates have already
brought the threshold near its final value.  A slice that finishes a query
while the merger still holds the query before it scores that query's blocks
against a zero threshold, since their parity differs, so it skips none of
them, its scoring candidates are dropped, and its own sweep starts against
whatever threshold the merger's new list has reached.  In the worst case every one of
the 16,384 scores qualifies, for example with scores rising in sweep order.
The merger takes one candidate a cycle, so the sweep then lasts at most
16,384 cycles plus the pipeline, about 14.6 us.  A single slice is limited by
its two credits over a return path of about five cycles, so one slice alone
with 2,048 qualifying scores takes about 5,120 cycles.

Result stream
~~~~~~~~~~~~~

After every slice's ``sweep_done``, once the merger has applied every sweep
candidate that it holds, and once no descriptor region of the query's parity
is left in the fetch's queue or its error capture, the merger sends its 32
entries in rank order as result words.  A region enters the queue when its
term record is sent, and the fetch reads every beat of it, also beats that no
open list takes.  It leaves the queue when its final beat leaves the skid
buffer, and two cycles later any error of that beat has reached the failed
flag.  A slice pulses ``sweep_done`` only once its sweep credits are back, so
the merger has taken every sweep candidate of that slice by then.  ``yt_ctrl`` keeps one failed flag for each parity,
set by ``score_failed`` or by an error response on a descriptor beat of that
parity, and cleared at the end of the result stream.  Because the result
waits for the query's last descriptor beat, the flag is final before the
first word and the same in all 32 words, and a late error cannot mark the
next query of that parity.  After the last word the merger empties its list
and switches the threshold to the next query's parity.

Query overlap
~~~~~~~~~~~~~

Two queries never share the banks.  While query N is scored, swept and
streamed, query N+1 is taken in, its term records are sent as FIFO credits
allow, and its descriptors and blocks are fetched into free ring slots.
Blocks of N+1 are not skipped while the merger's list belongs to N, because
their parity differs, and they are not decoded until the slice's sweep of N
has ended.

The parity is one bit, so it can tell only two queries apart.  The top
therefore sends a query's term records only while at most one earlier query
has not finished its result stream.  A third query waits in the term table.
Without that limit a short query N+1 would let blocks of query N+2, which
carry N's parity, be tested against N's threshold.

Errors
~~~~~~

An error response travels with its beat to the slices.  On a descriptor beat,
every list still open in the region ends there with an empty descriptor, and
the top records the address.  On a posting beat the slice drops the whole
block, frees its slot without decoding it, records the address and reports
``score_failed`` with ``score_done``.  The outcomes seen at the ports and
registers are listed in Yellowtail-SDE interface, Requests that meet.

Slice boundary
--------------

Every slice input is registered inside the slice before use, and every output
comes straight from a register.  The top adds one spine register in each
direction.

.. list-table:: Slice ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline.
   * - ``slice_id``
     - in
     - 3
     - Index of the slice, tied at the top.  Selects the descriptor lane and
       forms the global document number.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of the clock gates.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Scan chains, connected when the chains are stitched.
   * - ``term_valid``
     - in
     - 1
     - A term record is present for one cycle.
   * - ``term_weight``, ``term_max``
     - in
     - 8, 8
     - Weight and ``max_impact`` of the term.
   * - ``term_suffix``
     - in
     - 24
     - Sum of the bounds of this term and every later term of its query.
   * - ``term_last``, ``term_parity``
     - in
     - 1, 1
     - Last term of its query, and the query parity.
   * - ``term_release``
     - out
     - 1
     - Pulse, one term FIFO entry freed.
   * - ``beat_post``
     - in
     - 1
     - A posting beat for this slice (RID equals the slice index).
   * - ``beat_desc``
     - in
     - 1
     - A descriptor beat, sent to every slice.
   * - ``beat_first``, ``beat_final``
     - in
     - 1, 1
     - With ``beat_desc``, the first and the final beat of a term's region.
   * - ``beat_error``
     - in
     - 1
     - The beat came with an error response.
   * - ``beat_data``
     - in
     - 512
     - Beat data.
   * - ``land_release``
     - out
     - 1
     - Pulse, one landing buffer entry freed.
   * - ``desc_release``
     - out
     - 1
     - Pulse, one descriptor ring entry freed, or a descriptor beat ignored.
   * - ``req_valid``, ``req_addr``
     - out
     - 1, 28
     - A posting beat request and its beat address, held until granted.
   * - ``req_grant``
     - in
     - 1
     - Pulse, the request has been issued.  The next one is presented no
       sooner than the following cycle.
   * - ``thr_score``, ``thr_doc``, ``thr_parity``
     - in
     - 24, 14, 1
     - The merger's 32nd entry and the parity of the query it belongs to.
   * - ``cand_valid``
     - out
     - 1
     - A candidate is offered for one cycle.
   * - ``cand_sweep``, ``cand_parity``
     - out
     - 1, 1
     - The candidate comes from the sweep, and its query parity.
   * - ``cand_score``, ``cand_doc``
     - out
     - 24, 11
     - Score and local document.
   * - ``cand_taken``
     - in
     - 1
     - Pulse, the merger has taken one sweep candidate.
   * - ``sweep_start``
     - in
     - 1
     - Pulse, sweep the query whose scores the banks hold.
   * - ``score_done``, ``score_failed``
     - out
     - 1, 1
     - Pulse, the last term of a query has completed here, and whether an
       error response hit that query's data.
   * - ``sweep_done``
     - out
     - 1
     - Pulse, the sweep has finished and the merger has taken every sweep
       candidate.
   * - ``clear_done``
     - out
     - 1
     - Level, the clear pass after reset has finished.
   * - ``slice_error``
     - out
     - 1
     - Level, ``SSTATUS.ERROR``.
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 3, 32
     - Pulse, write a slice register.  The index is byte offset bits 4:2 of
       the slice window.
   * - ``reg_rdata``
     - out
     - 32
     - The register that ``reg_addr`` names, two cycles after ``reg_addr``.

The top keeps a credit counter for each slice and channel.  Counters start
full after reset, are decremented when the top sends and incremented on the
release pulse.

.. list-table:: Slice credits
   :header-rows: 1

   * - Channel
     - Credits
     - Returned by
   * - Term records
     - 8
     - ``term_release``
   * - Landing buffer
     - 4
     - ``land_release``
   * - Descriptor ring
     - 256
     - ``desc_release``
   * - Sweep candidates
     - 2
     - ``cand_taken``

The top grants a request only when ``req_valid`` has been seen high after the
spine register and the slice has not been granted within the last four
cycles, so a request is never granted twice.

Units and sizes
---------------

.. list-table:: Units, planned and measured cells (LANES = 8)
   :header-rows: 1

   * - Unit
     - Level
     - Function
     - Planned
     - Measured
   * - ``yt_regport``
     - top
     - AHB-Lite slave on ``clk_ahb``, four-phase handshake to the core
     - 1,500
     - 431
   * - ``yt_regs``
     - top
     - Engine registers, slice write mask, read select, error capture
     - 1,000
     - 1,334
   * - ``yt_query``
     - top
     - Query intake, term table, bounds and suffix sums, term broadcast
     - 3,000
     - 4,497
   * - ``yt_fetch``
     - top
     - Fetch arbiter, descriptor fetch, AR channel, R skid buffer, read data
       broadcast, slice credits
     - 5,500
     - 6,910
   * - ``yt_merger``
     - top
     - Candidate arbiter, top-32 list, threshold, result stream
     - 5,000
     - 13,853
   * - ``yt_ctrl``
     - top
     - Query sequencing, clear and sweep control, reset distribution
     - 1,000
     - 197
   * - ``yt_spine``
     - top
     - Spine registers and repeaters of the broadcasts
     - 1,000
     - 2,997
   * - wrappers
     - top
     - Clock gates, synchronizers, glue
     -
     - 115
   * - ``yt_sched``
     - slice
     - Term FIFO, descriptor ring, bound, skip, slot reservation, requests
     - 2,500
     - 5,085
   * - ``yt_land``
     - slice
     - Four-beat landing buffer, posting and descriptor writes
     - 3,500
     - 6,590
   * - ``yt_decode``
     - slice
     - Posting buffer reads, delta decode, lane feed
     - 1,500
     - 2,384
   * - ``yt_lane``
     - slice
     - Multiplier and lane register, all eight lanes
     - 2,000
     - 3,448
   * - ``yt_xbar``
     - slice
     - Update windows, wavefront allocator and crossbar
     - 4,500
     - 6,970
   * - ``yt_bank``
     - slice
     - Read-modify-write pipeline and forwarding, all eight banks
     - 6,000
     - 4,352
   * - ``yt_rangemax``
     - slice
     - Range maxima
     - 2,500
     - 4,938
   * - ``yt_scan``
     - slice
     - Candidate filter, local top-16, clear pass, sweep
     - 3,000
     - 9,438
   * - ``yt_slice_regs``
     - slice
     - Slice registers, counters, sticky error
     - 1,000
     - 862
   * - wrappers
     - slice
     - Clock gates, glue, the 11 macros
     - 500
     - 385
   * - Total
     - top
     -
     - 18,000
     - 30,342
   * - Total
     - slice
     -
     - 26,000
     - 44,452

``yt_accum`` groups the lanes, the crossbar, the banks and the range maxima.
Memories, clock gates and synchronizers are reached only through
``yt_sram_2p_128x64``, ``yt_sram_1p_256x64``, ``yt_clock_gate``, ``yt_sync``
and ``yt_reset_sync``.

The slice's measured figures come from its first synthesis in the project
flow (ASAP7, LANES = 8), and the top's from its synthesis in the same flow
before the spare AR entry was added.  The planned sizes were set before the
second review's fixes and before any unit was written, and they are replaced
by the measured ones.  The slice exceeds its plan by 71% for these reasons:

- The four-beat landing buffer and its input register hold about 2,600
  flip-flops (second review, case 3).
- The range maxima are exact and take eight write-backs a cycle.
- The lossless sweep needs its own buffers and sixteen comparators.
- The local top-16 compares a new score with every entry.
- A slice holds about 9,200 flip-flops in all, each a scan flop after the
  swap.

At the top the merger alone takes 13,853 cells, because it compares a
candidate with all 32 entries on 38-bit keys (score and document) and updates
in place in one cycle.  The fetch logic, the term table and the spine hold
about 2,100, 1,800 and 1,300 flip-flops, mostly for the 512-bit read data at
the port, in the skid buffer and on the spine, and for the 32 terms.

The lane count is the sizing parameter, set to bring the slice nearest 26,000
cells among the accepted counts.  At LANES = 7 the slice synthesized to 45,744
cells, more than at 8.  Seven lanes keep 5.7 updates a cycle only if
``yt_accum`` holds the rest of a row across lane cycles, and that buffer costs
more than the lane it removes.  Six lanes are excluded by review finding R4
(5.25 updates a cycle against the 5.5 required).  LANES therefore stays at 8.

The engine holds about 386,000 cells (8 x 44,452 + 30,342) before clock tree
and repair, against 226,000 planned.  Both levels stay under the cell ceilings
of the sign-off limits, 52,000 cells a slice and 36,000 at the top, which
are read on the synthesized netlists.  The engine's first clock tree and its
hold repair brought the top to 38,918 cells without taps, 5,523 of them hold
cells, most of which follow from the depth of that tree.  No function was
removed to meet the plan and no logic was added to reach a size.

Memories
--------

.. list-table:: Memories
   :header-rows: 1

   * - Macro
     - Use
     - A slice
     - Engine
     - Size (um)
   * - ``fakeregfile_128x64`` (two-port)
     - Accumulator banks
     - 8
     - 64
     - 8.36 x 33.6
   * - ``fakeregfile_128x64`` (two-port)
     - Posting buffers, even and odd words
     - 2
     - 16
     - 8.36 x 33.6
   * - ``fakeram_256x64`` (single port)
     - Descriptor ring
     - 1
     - 8
     - 16.72 x 42

The two-port macro has separate read and write clocks, both driven by
``clk_core``, and a bit write mask.  A read and a write of one address at one
edge return the old word.  The single-port macro writes whole words, and its
read data holds during a write.  Every pin is on the macro's west edge on M4.
The read clock-to-output is 218 ps and input setup and hold are 50 ps.

The kit's simulation models of these macros do not match their LEF pins, and
their Liberty is typical only.  The project's behavioural models carry the
LEF's pin names, and timing uses the typical-only Liberty derated by 10%.
Every figure that rests on a macro's timing or power is an estimate.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Reaches
   * - ``clk_core``
     - ``func``
     - 888.8 ps
     - 25 ps
     - Slices, streams, AXI4 port, the top's core logic
   * - ``clk_ahb``
     - ``func``
     - 2 ns
     - 60 ps
     - AHB-Lite slave and its half of the handshake
   * - both
     - ``shift``
     - 10 ns
     - as ``func``
     - Scan shift from the tester

Hold uncertainty is 8 ps on both clocks.  The two functional clocks are
asynchronous.  Every crossing passes ``yt_sync`` (two flops without reset) and
is bounded by set_max_delay of one core period.  A register access crosses
through a four-phase handshake.  The address, data and write registers of the
access have no reset.  They are loaded a cycle before the request rises and
held until the core half has captured them or been cleared, and the core half
captures them only while the request is stable.  A reset therefore cannot
tear a register write.

``rst_ahb_n`` is the fabric's HRESETn, asserted asynchronously and released on
a ``clk_ahb`` edge.  The AHB-Lite slave uses it directly as a synchronous
reset, so a transfer in the first cycle after release is accepted.  It does
not enter the core domain.  ``rst_core_n`` enters ``yt_reset_sync``,
whose two flops clear asynchronously and are left out of the scan chains.  Its
output forces ``qry_ready``, ``res_valid``, ``m_axi_arvalid`` and
``m_axi_rready`` low at once, reaches the rest of the core domain as a
synchronous reset through two pipeline stages, and crosses into ``clk_ahb``
through ``yt_sync``.  What each reset does alone, and together, is given in
Yellowtail-SDE interface, Resets.

The minimum reset length must cover the slowest handshake that a reset
clears.  A synchronizer output follows its input within three cycles of its
own clock, counting one lost sample.

.. list-table:: Minimum reset length at nominal clocks
   :header-rows: 1

   * - Step
     - Core reset alone
     - AHB reset alone
   * - Reset copy crosses to the other clock
     - 3 ``clk_ahb`` (6 ns)
     - 3 ``clk_core`` (2.67 ns)
   * - Other half withdraws its request or acknowledge
     - 1 ``clk_ahb`` (2 ns)
     - 1 ``clk_core`` (0.89 ns)
   * - Withdrawal crosses back before the reset ends
     - 3 ``clk_core`` (2.67 ns)
     - 3 ``clk_ahb`` (6 ns)
   * - Total
     - 10.67 ns, 12 ``clk_core`` cycles
     - 9.56 ns, within 5 ``clk_ahb`` cycles

These totals set the minimum in Yellowtail-SDE interface, Resets, of 12
``clk_core`` cycles and 5 ``clk_ahb`` cycles for either reset, which also
covers both resets together.  The core half
stays in reset for two to four further cycles after ``rst_core_n`` rises,
through the synchronizer and the reset pipeline, and that is kept as margin.

After a core reset every slice clears its banks before ``qry_ready`` rises.

.. list-table:: From the end of a core reset to qry_ready
   :header-rows: 1

   * - Step
     - ``clk_core`` cycles
   * - Reset synchronizer release, counting one lost sample
     - 3
   * - Reset pipeline to the slices
     - 2
   * - Slice reset input register
     - 1
   * - Clear pass start
     - 1
   * - Clear pass, one word of all eight banks a cycle
     - 128
   * - ``clear_done`` register
     - 1
   * - Spine register
     - 1
   * - ``qry_ready`` register
     - 1
   * - Total, against a limit of 140
     - 138

The testbench's reset runs measured 138 to 139 cycles from the rise of
``rst_core_n`` to ``qry_ready``, within the limit.

Scan and DFT
------------

Every flop except the two flops of ``yt_reset_sync`` and the first flop of
each ``yt_sync`` is a mux-scan flop (``SDFHx1``).  Scan flops have no
asynchronous reset, which the synchronous resets allow.  ``scan_replace``
fails on ASAP7, so the swap is made by the project's own database script.  No
chain ends on a synchronizer's first flop.  Clock gates are ICG cells whose
SE pin takes ``scan_en``.  Each chain stays within one clock domain, so no
lockup latch is needed.  The flops have only a QN output, so every stage
inverts.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Domain
     - Through
     - Length
   * - 0 to 15
     - ``clk_core``
     - Slice s on chains 2s and 2s+1
     - 4,605 flops each, 9,210 a slice (first placement)
   * - 16, 17
     - ``clk_core``
     - The top's core logic, split evenly
     - 3,926 flops each
   * - 18
     - ``clk_ahb``
     - AHB-Lite slave
     - 101 flops

The plan expected about 2,500 flops a chain.  The slice holds 9,210 scan flops
(see Units and sizes), so each of its two chains is 4,605 long.  The slice's
chains are stitched by location after global placement, chain 0 through the
western half and chain 1 through the eastern half.  Scan ports are declared
in the RTL.  At 10 ns a load of a 4,605-flop chain takes 46 us.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice core was sized at RTL freeze from the synthesized netlist for 46%
utilization, counting standard cells and macros over the core area, at the
planned outline's aspect ratio of 1.453 (154 / 106).  That outline is kept
since the engine's floorplan rests on it: a core of 126.468 x 183.87 um and a
die of 128.628 x 186.03 um (23,929 um\ :sup:`2`).  The flow stops if a
netlist fills more than 48% of it; the netlist with the block table fills
46.8% at the floorplan.  The figures below are from the first synthesis with
LANES = 8.

.. list-table:: Slice area (first synthesis, LANES = 8)
   :header-rows: 1

   * - Item
     - Arithmetic
     - um\ :sup:`2`
   * - Two-port macros
     - 10 x 8.36 x 33.6
     - 2,809
   * - Descriptor ring
     - 1 x 16.72 x 42
     - 702
   * - Standard cells, 44,441
     - As synthesized
     - 6,395
   * - Scan swap
     - 9,210 x (``SDFHx1`` less ``DFFHQNx1``)
     - 671
   * - Cells and macros
     -
     - 10,577
   * - Core area at 46%
     - 10,577 / 0.46
     - 22,993
   * - Core, 125.82 x 183.06 um
     - Width rounded up to sites, height to rows
     - 23,033 (45.9%)

The plan's core of 106 x 154 um rested on 7,518 um\ :sup:`2` of cells and
macros at 26,000 cells a slice.  The measured netlist needs 41% more, so the
core grows at the same aspect ratio.  A margin of four rows (1.08 um) on every
side gave an outline of 127.98 x 185.22 um at that synthesis, and the netlist
at RTL freeze gave the outline above.

The eight banks stand along the south edge, away from the ports, in four
back-to-back pairs (66.88 um).  Their pin edges face five vertical channels
that hold the bank pipelines.  The remaining 58.94 um of width is shared out
as 7.37 um for each edge channel, which serves one bank, and 14.74 um for each
channel between pairs, which serves two.  The crossbar and lanes sit above the
bank row.  The two posting buffers face each other across a 10 um decode
channel at mid-height, and the descriptor ring sits in the north-east corner
below a 5.4 um band of rows that keeps the port registers at the edge.  The
scheduler and landing buffer fill the rest of the port side.

Die outline
~~~~~~~~~~~

Five slices stand south of the spine and three north of it, with channels of
12 um less the rounding to the pins' track pitch.  The notch takes a quarter
of the width by a third of the height, and the late change takes a further
strip of 8% of the width beside it.  North of the spine the slices must stay
west of both, in 67% of the width, which holds three slices and not four.
The five southern slices set the width, and the two rows of slices and the
spine set the height.

.. list-table:: Die outline (routed slice, fourth floorplan)
   :header-rows: 1

   * - Item
     - Arithmetic
     - um
   * - Width
     - 5 x 128.628 + 4 channels x 12 + 2 edges x 6, rounded up to sites
     - 703.188
   * - Height
     - 703.188 / 1.6, rounded up to rows
     - 439.56
   * - Aspect ratio
     - 703.188 / 439.56
     - 1.600:1
   * - Slice pitch
     - 128.628 + 12, rounded down to the common M3 and M5 track pitch
     - 140.544
   * - Channels between slices
     - 140.544 - 128.628
     - 11.916
   * - Spine
     - 439.56 - 2 x 186.03 - 2 x 1.08, between the slice rows
     - 65.34
   * - Notch
     - 703.188 / 4 by 439.56 / 3, rounded to sites and rows
     - 175.824 x 146.61
   * - Strip of the late change
     - 0.08 x 703.188, for the notch's depth
     - 56.26 x 146.61
   * - West edge of the strip
     - 703.188 - 175.824 - 56.26, rounded down to sites
     - 471.096
   * - North row, three slices from x = 6.192
     - 6.192 + 2 x 140.544 + 128.628
     - 415.908

The plan's die of 590 x 369 um rested on a slice of 106 x 154 um.  The
measured slice sets the width, the 1.6:1 ratio sets the height, and the spine
takes the 65.34 um that the two slice rows leave, against at least 60 um for
the merger and the read data bus.  The bounding box is 309,093 um\ :sup:`2`
against the limit of 309,500 um\ :sup:`2`, the base die less its notch is
283,316 um\ :sup:`2`, and the die after the late change 275,068
um\ :sup:`2`.  The north row ends 55 um short of the strip, and that area is
blocked for placement.  The channels between slices hold only the clock
trunk and the buffers on the nets of the south pins, so they are blocked for
the placer, while repair may still buffer the nets that cross them.

The spine crosses the die at mid-height from the host pins on the west edge to
the fetch logic at the east end.  It carries the top's logic, the 512-bit read
data bus, the term and threshold broadcasts and the candidate paths.  The
merger and the term table sit at its middle, the register port and the stream
logic at its west end, and the fetch arbiter at its east end below the notch.
The north slices are mirrored about the x axis so that every slice's ports face
the spine.  The strip, from x = 471.096 to 527.364 um and from the notch's south
side to the north edge, has no rows in the base revision, so no cell can be
placed there.  Only the AR pins' escape wires and the top's power straps cross
it.

Pins
~~~~

.. list-table:: Pins by edge (first placement)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers and spacing
   * - West, along the spine
     - ``qry_*``, ``res_*``, ``ahb_*``, ``rst_ahb_n``
     - 219
     - M4 and M6 alternating, 0.26 um apart over 56 um
   * - South, in the four channels between the southern slices
     - ``clk_core``, ``clk_ahb``, ``rst_core_n``, ``scan_*``
     - 42
     - M5 and M7 alternating
   * - Notch, south side
     - ``m_axi_rvalid``, ``m_axi_rdata``, ``m_axi_rid``, ``m_axi_rresp``
     - 519
     - M3 and M5 alternating, 0.33 um apart over 171 um, above the R
       registers, clear of the M7 supply straps that reach the edge
   * - Notch, west side
     - ``m_axi_ar*``, ``m_axi_rready``
     - 41
     - M4 and M6 alternating, over the side's depth
   * - Engine total
     -
     - 821
     -
   * - Slice, north edge toward the spine
     - All slice ports
     - 755
     - M3 and M5 alternating, 0.164 um apart over 124 um

Every pin is snapped to its own layer's tracks.  The slice's pins and the R
pins alternate between two layers, which doubles the spacing between
neighbours on one layer.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M6 in the slice and on M1 to M7 at the top.  The slice
grid ends on M6 with its supply pins there.  The top's M7 straps, a VDD and
VSS pair every 5.4 um, run over the slices, connect to those pins, and are
fed by the accelerator's M8 straps.  These run east-west in 21 rows, the
first and last 2 um inside the engine's south and north edges and the rest
evenly between, 21.778 um apart, and each feeds every M7 strap that it
crosses, VDD and VSS alike.  The integration notes ask the accelerator for
these rows.

Slice grid
^^^^^^^^^^

The slice's grid has M1 and M2 rails on every row, M5 straps of 0.12 um at a
2.7 um pitch and M6 straps of 0.288 um at a 5.4 um pitch, which are the
block's supply pins.  Each SRAM macro draws its 3 or 4 mW through the M4
supply bars across its whole width, so over every macro the M5 straps of a
macro grid, also at 2.7 um, join the bars below and the M6 straps above, and
the core's M5 straps stop at the macro's halo.  A row that ends at a halo is
fed only from the nearest core strap pair, so the core's strap offset is
chosen to keep every such row end within 2.5 um of a pair.  The macro clock
buffers stand at those row ends, beside the macros' clock pins.  The static
drop is judged with the block fed at its M6 pins and must stay within the
slice's 1% share.

.. list-table:: Slice static drop (workload power)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M5 at 5.4 um everywhere (third pass, sign-off)
     - 1.14%
     - 1.12%
   * - M5 at 2.7 um over the macros (run s4, sign-off)
     - 1.04%
     - 0.91%
   * - The same, block table RTL (run s15, sign-off)
     - 1.36%
     - 1.02%
   * - M5 at 2.7 um everywhere (run s16)
     - not run
     - not run

The drop of runs s4 and s15 peaks at the macro clock buffer west of bank 6,
whose row end lay 4.8 um from the nearest core strap pair on run s15, rather
than at the macros.

Clock tree
----------

The engine has one clock tree for both levels.  The chip's tree reaches the
engine's clock pin early by the engine's insertion delay, and the engine's
trunk reaches each slice's clock pin early by the slice's insertion delay, so
that the registers of both levels meet at one mean arrival.  Port budgets
count from that mean (Port budgets), and sign-off holds every port register
within 44.4 ps of it at every corner.  The integration notes give the
insertion delay at each corner.

Trunk
~~~~~

``clk_core`` enters on the south edge in the channel nearest the spine's
middle.  A repeated trunk of ``BUFx24`` buffers, at most 150 um apart, climbs
the channel to the spine's centre line and runs to a root at the middle of
the slice columns.  From the root the trunk runs west and east along the
spine with a node at each column of slice clock pins.  Each node carries the
tap buffers of its column's slice pins and the register taps nearest it.  A
``BUFx24`` stage costs about 0.55 ps a micron at this spacing, most of it the
buffer's own delay, so longer spacing is faster.

The top's leaf drivers are shared out by x into eight groups of equal count.
Each group has a register tap at its centre, and the tree builder grows a
small tree of two to four levels below each tap.  One tree over the whole
spine was tried first, and its branch split, which gives each child half of
the sinks, fed clusters at one end of the spine from the other end's branch.

Taps reached early are trimmed with delay buffers in front of the tap, in
whole stages of about 24 ps.  The register taps are brought to the latest of
them and the slice taps to the latest slice pin.  Then the side that stands
early is delayed, until the slice pins stand ahead of the registers' mean by
the slice's insertion delay.  The taps' trims are the tree's only delay
cells: none stands at the root or in a leaf tree.  While the slice's
insertion exceeds the top's natural depth below a tap, the register taps
carry most of them (65 in run e5 with the slice's 250.9 ps, and eleven, about
260 ps, on one tap of try 5), and the engine's insertion grows by as much.

Clock gates
~~~~~~~~~~~

A clock gate is one stage of the leaf tree.  The ungated registers are
grouped by location under ``BUFx12`` leaf buffers, at most 16 to a buffer,
and each gate is split into copies of at most 16 registers, each placed at
the centre of its registers and driving them directly.  While the tree
builder runs, a stand-in register takes the place of every leaf driver, so
that gates and leaf buffers hang at one level.  The gate copies are
``ICGx8DC``, whose delay at the slow corner matches ``BUFx12``'s at the same
load (44.6 against 43.6 ps at 24 fF), so gated and ungated registers arrive
together.  Gate enables are buffered by the repair after the tree is built.
That repair leaves the trunk, taps, trims and leaf buffers as they were built,
since a flavor swap there moves a whole group of registers against the mean
by a different amount at each corner (fourth pass: registers spread 236.3 ps
after the repair, fifth pass 56.0 ps).  The slice builds its leaf stage the
same way with its own sizes (Slice tree).

A gate's clock pin stands one leaf stage ahead of its registers, and
``ICGx8DC`` asks 97.9 ps of enable setup at the slow corner.  A register
whose enable settles late in the cycle therefore has no gate.  This applies
to the read data port register (an input's fanout), the merger's list
entries (a compare against the whole list) and the spine's read data
register (the fetch's pop across the spine), which load through an enable
or in every cycle (Posting fetch and fetch credits, Merger and threshold,
Port budgets).

Slice tree
~~~~~~~~~~

The slice's tree is built at its own level, as shallow as its floorplan
allows, because its depth adds to the whole engine's insertion delay.  Its
last stage is built by the flow and holds every clock gate and one leaf
buffer for each group of free registers, so that every register is driven
either by a gate or by a leaf buffer, never by a chain of both.

- Every clock gate drives its registers directly.  A gate with more than 24
  registers is split by location into copies of at most 24, and a gate or
  copy whose registers spread over more than 30 um (half perimeter) is split
  again along its longer side.  Each gate stands at the centre of its
  registers.
- The registers behind no gate are halved along their longer side until no
  group holds more than 24, and each group gets a ``BUFx4f`` leaf buffer at
  its centre.
- The tree builder sees one stand-in flop at each gate and leaf buffer and
  builds a tree of ``BUFx16f`` buffers under a ``BUFx24`` root, in clusters of
  at most ten stand-ins.  Each gate and leaf buffer then takes its stand-in's
  place, so that it hangs four buffers below the clock pin.
- A gate is slower than a leaf buffer and both vary with their load, so each
  is sized one step at a time (``ICGx1`` to ``ICGx5``, ``BUFx2`` to
  ``BUFx12``) until its registers arrive within 5 ps of the mean of all
  registers, or until a smaller size would raise the clock pin slew above
  75 ps at the slow corner.  A driver still more than 15 ps off moves to the
  tree net of the last level, within 30 um, whose arrival suits it.

The macro clock pins hang on the tree 40 to 50 ps ahead of the registers
that launch into them, so that the 50 ps macro hold is met by skew and not by
delay cells.  Each macro has a buffer of its own beside its clock pins, which
keeps the pin load off the tree.  The buffer's input hangs on the tree net
within 90 um that brings the macro nearest 45 ps ahead, and its size
(``BUFx4f`` to ``BUFx24``) and then its Vt flavor trim the lead into the
window.  The paths from registers into macro address and control pins lose
that lead and are checked for setup, and the paths out of the macros gain
it.  Clock wires are estimated on M5 and routed on M4 to M6.

.. list-table:: Slice tree (run s4, registers' mean clock arrival without a driving cell on ``clk_core``)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Insertion at the tree stage (placement parasitics)
     - 149.1 ps
     - 109.1 ps
     - 86.9 ps
   * - Insertion at global route
     - 198.3 ps
     - 152.2 ps
     - 125.5 ps
   * - Insertion routed (extracted, as the views give it)
     - 250.9 ps
     - 196.5 ps
     - 165.8 ps
   * - Register arrivals routed, earliest to latest
     - 206.6 to 295.7 ps
     - 160.9 to 230.2 ps
     - 134.1 to 194.0 ps
   * - Gated registers' mean less the free registers' mean, routed
     - +8.8 ps
     - +4.1 ps
     - +1.5 ps
   * - Clock pin slew routed, at most
     - 84.1 ps
     - 61.4 ps
     - 50.3 ps
   * - Macro leads routed
     - 38.0 to 55.4 ps
     - 28.5 to 48.7 ps
     - 21.9 to 45.6 ps

The routed tree misses the engine's plan of about 200 ps at the slow corner
and the sign-off's 60 ps of clock pin slew at the typical corner (three pins
of one leaf buffer), and four macros sit outside the lead window at the slow
corner.  The leaf stage and the macro taps are chosen on placement
parasitics, and routing added 68% to the tree stage's insertion.

Insertion budget
~~~~~~~~~~~~~~~~

.. list-table:: Engine insertion delay at the slow corner (fourth pass, tree stage)
   :header-rows: 1

   * - Segment
     - Stages
     - ps
   * - Clock pin to the spine root, about 220 um up the channel and 81 um
       along the spine, with the pin's driver
     - 3 ``BUFx24``
     - 220
   * - Root to the outer slice columns, about 281 um
     - 2 ``BUFx24``
     - 170
   * - Slice tap, and trims to the latest column
     - 1 ``BUFx24``
     - 55
   * - Slice pins
     -
     - 440 to 448
   * - Slice tree, clock pin to registers (third pass, routed)
     - as built
     - 293.2
   * - Slice registers
     -
     - about 737
   * - Top registers before tap trims: register tap, tree and leaf driver
     - 3 to 5
     - 406 to 597 by tap
   * - Top registers after tap trims
     -
     - 725 to 742, mean 729.8
   * - Bound, clock pin to any register of either level
     -
     - 700

A trunk stage costs about 0.55 ps a micron at 150 um spacing, so no slice
pin can be reached in less than its distance from the clock pin allows, and
the farthest (slice 4, about 540 um away) is reached at about 450 ps.  The
top's leaf trees add about 150 ps below a tap, so the slices' insertion
decides the whole engine's.  With the third pass's slice tree (293.2 ps) the
slices' registers stand at about 740 ps, the top's register taps carry
about 140 ps of trims to meet them, and the bound is missed.  The slice's
fourth tree routed at 250.9 ps, against the plan's 200 ps, which would bring
both levels to about 700 ps.  About a quarter of a trunk stage is wire, whose
delay does not shrink with the cell corner, so the trunk scales to about
0.72 of its slow delay at the fast corner and 0.8 at the typical one, while
the slice's tree scales to 0.63 and 0.76 (183.7 and 223.3 against 292.5 ps).
The bound is 700 ps at the slow corner, 550 ps at the typical corner and
475 ps at the fast corner, on the late arrival with the 5% derate.  The integrator advances the engine's clock pin
by the mean arrival, and the integration notes give the minimum, mean and
maximum at each corner, measured flat on the final layouts by an own check.

Gated registers must arrive within 10 ps of the ungated registers' mean at
each corner, since a gate is slower than the leaf buffer it replaces.

Transfers across the slice edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two levels' trees are matched at the slow corner and scale differently
to the fast one, so the short paths across the slice edge are timed for hold
at the fast corner explicitly.  Hold on a boundary path is repaired once, at
the level that captures it.  Paths into a slice, the per-slice threshold copy
into ``thr_score_q`` for one, are repaired inside the slice against a minimum
input delay that stands for a top register at the mean, and the top's repair
then sees that delay in the slice's timing view and adds none.  Paths out of
a slice are repaired at the top.  The threshold reaches every slice from a
register copy of its own, placed at that slice's port edge (Threshold round
trip).

Port registers sit on the top's leaf trees with the other registers.  An
input needs only its pin buffer and wire, about 15 ps, to meet the 8 ps hold
uncertainty at the fast corner, because the ``SDFHx1`` hold time is close to
zero or negative there.

The top delivers at most 150 ps of slew at the slow corner to every slice
input that the slice loads.  The slice's own constraints drive each input
from a ``BUFx2``, and its timing view takes each setup and hold check at the
slew that the view's session sets on the inputs.  At 150 ps, setup inside
the slice grows by 38.5 ps and hold falls by as much, on average, against
25.2 ps at 80 ps (run s5e2's views).  A budget of 80 ps needed 5,239
repeaters on run e12's top and 150 ps needed 3,122, nearly all in the spine,
and flat setup after them read -51.1 ps at 150 ps against -83.5 ps at 80 ps,
the extra repeaters' delay outweighing the sharper edges
(``runs/engine_pass8.rst``).  The views that the top is timed with carry the
budget as each loaded input's ``max_transition``, and their checks as tables
on the pin's slew (``yt_slice-slew-views``), so that the top's repair buffers
the long nets into the slices and its timing sees the edges it delivers.

Timing budgets
--------------

One core cycle is 888.8 ps.  After 25 ps of setup uncertainty and the 5%
derate, 822.7 ps remain for a path.  Between flops this is about 25 gate
levels at SS, about 29 ps a level after the flop's own 110 ps.

At the first placement the setup slack was measured after detailed
placement, at the slow corner with ideal clocks.

.. list-table:: Setup slack (first placement)
   :header-rows: 1

   * - Level
     - Worst slack
     - Worst path
   * - Slice
     - +7.4 ps
     - Inside ``yt_scan``, toward the candidate output register
   * - Engine
     - -51.3 ps
     - From ``m_axi_arready`` through the grant to the descriptor credit

The engine's failing path was removed by the spare AR entry (Posting fetch
and fetch credits).  With the top's flops swapped to scan flops, two more
misses followed from the result port (``res_ready`` into the rank counter,
then the rank decoder into the list select) and were removed by a spare
result word and a one-hot rank.  The engine then placed at -29.9 ps, on
``qry_valid`` into the query port's term count, within 5% of the period and
left to the repair after the clock tree.

Bank path
~~~~~~~~~

The bank path runs from the macro's read clock through the read data, the
forward select, the half select, the 24-bit add and the merge into the write
data, to the same macro's write pins.  Both clock pins are on one net, so the
early macro clock gives this path nothing.

.. list-table:: Bank path (estimate)
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 888.8
   * - Setup uncertainty
     - -25.0
   * - Macro write setup
     - -50.0
   * - Macro clock-to-output, 218 ps derated by 10%
     - -239.8
   * - Left for logic and wire, after the 5% derate
     - 546.7
   * - About 15 gate levels at 29 ps (forward select, half select, add, merge,
       buffering)
     - 435
   * - Wire from read pins to write pins in the bank channel
     - 25
   * - Margin
     - about 85

Port budgets
~~~~~~~~~~~~

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside after uncertainty
     - Inside after derate
   * - ``qry_*``, ``res_*``
     - ``clk_core``
     - 440 ps
     - 423.8 ps
     - 403.6 ps
   * - ``m_axi_*``
     - ``clk_core``
     - 320 ps
     - 543.8 ps
     - 517.9 ps
   * - ``ahb_*``, ``rst_ahb_n``
     - ``clk_ahb``
     - 900 ps
     - 1,040 ps
     - 990.5 ps

The inside budgets leave no room for a long wire between a pin and the core,
so every port is registered next to its pins.  For a port that meets its
register through at most a buffer, the inside path is a clock-to-output, a
buffer and a short wire, about 120 ps, or a buffer, a wire and a setup time,
about 70 ps.  The other ports pass logic.  The handshake inputs pass their
port's handshake logic before their registers, data inputs held by a load
enable pass its multiplexer, and the four outputs that the core reset forces
low pass an AND with the reset synchronizer's output after their registers.
The integration notes list, under Port budgets, the logic at every port.  Both
budgets count from the mean clock arrival at the registers, and the
integrator advances the engine's clock pin by the insertion delay (Clock
tree).  The 512-bit read data is registered at the port, on the spine and in
each slice.  The spine's register loads every cycle without a clock gate,
since a slice takes the data only with its post or descriptor strobe, and a
gate there would time the fetch's pop across the whole spine (-171 ps at
the fourth pass's tree stage).  Standing by the fetch at the east end, the
register reaches slice 5 over about 600 um (-175.3 ps at global route).  A
copy for each slice at its port edge moved those 600 um into the path from
the fetch's head logic to the copy (-311.4 ps), so the register is to stand
at the spine's middle, with about 300 um on either side.

Threshold round trip
~~~~~~~~~~~~~~~~~~~~

The round trip from a slice's candidate to the threshold at every slice's skip
comparator is at most 8 cycles, with all slices offering at once.

.. list-table:: Threshold round trip
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - Slice candidate register
   * - 2
     - Spine register toward the merger
   * - 3
     - Merger input register after round-robin arbitration
   * - 4
     - Merger list update
   * - 5
     - Threshold register
   * - 6
     - Threshold copy register of each slice, at its port edge
   * - 7
     - Slice threshold input register
   * - 8
     - Skip comparator

A scoring candidate that loses arbitration is dropped rather than held, so no
candidate waits and the bound holds with all eight slices offering.

The top's part of the bound is asserted in the RTL of ``yt_engine`` and checked
in every simulation.  With every slice offering, one candidate reaches the list
update three cycles after leaving its slice, and a candidate that beats the
32nd entry raises the threshold at the slice ports two cycles after its
update.  The slice input register and the comparator follow by construction.

Power and IR drop
-----------------

.. list-table:: Power (estimate)
   :header-rows: 1

   * - Part
     - Arithmetic
     - mW
   * - Two-port macros
     - 80 x 3 mW
     - 240
   * - Descriptor rings
     - 8 x 4 mW
     - 32
   * - Standard cells, clock tree and wires
     - 180 x 386,000 / 226,000
     - about 310
   * - Engine
     -
     - about 580

The macro figures are the fixed sign-off values and the rest is an estimate.
The plan's 180 mW for the standard cells is scaled with the measured cell count
(Units and sizes).  The sign-off figure comes from the activity of the
sustained workload run.  The static drop limit of 3% per rail is split as 1% in
the slice and 2% at the top, because the two levels' drops add.

The top's share is set by its M7 straps between feed rows.  A slice draws
about 171 mA (119.4 mW) over 128.6 x 186.0 um, so with a VDD strap every
10.8 um each strap collects about 77 uA a micron.  A 0.544 um M7 strap at
0.401 ohm a square is 0.737 ohm a micron, and between feed rows 54 um apart
it drops r i L\ :sup:`2` / 8, about 20.7 mV or 2.95%.  A pair every 5.4 um
halves that to about 1.5%.  An end fed from one side only drops four times
as much over its length, so a row 2 um inside each edge leaves no strap end
fed from one side.

The even load underestimates the drop, because the bank rows draw about 62%
of a slice's current over the third of its height next to its far edge.
With each slice's own current map laid on its M6 pins, the own solve of the
top's grid (``checks/power``) read 4.84% on VDD with feed rows 54.4 um apart
(run e9), on the layout with straps every 5.4 um.  The drop falls with the
square of the row pitch while the load is spread, so the rows were brought
closer until the solve had a quarter of the share to spare.

.. list-table:: Top's static drop on VDD against the feed-row pitch (run e9's layout, own solve)
   :header-rows: 1

   * - Feed rows
     - Pitch (um)
     - Slice current map
     - Slice current at its centre
   * - 9
     - 54.4
     - 4.84%
     - 4.23%
   * - 17
     - 27.2
     - 1.90%
     - 2.85%
   * - 21
     - 21.8
     - 1.40%
     - 2.50%
   * - 25
     - 18.1
     - 1.17%
     - 2.41%

The engine asks for 21 rows.  A VDD and a VSS strap of 1.6 um in each row
take 15% of the accelerator's M8 over the engine.  Sign-off attaches a
slice's whole current at one node in the slice's centre column, and from
there the current crowds into the few M7 straps nearest that column, whatever
the row pitch, as the last column shows.  That figure is a property of the
point load, not of the grid, and the own solve with the slice's current map
stands for the top's share (README, Sign-off).

Throughput
----------

.. list-table:: Rates
   :header-rows: 1

   * - Figure
     - Value
     - Status
   * - Port
     - One block per 4 cycles (0.25 blocks a cycle)
     - By construction
   * - One slice, no bank conflicts
     - 128 / LANES cycles a block: 16 at 8 lanes, 19 at 7, 22 at 6
     - 16.0 measured at 8 lanes (``+test=cases +case=conflictfree``)
   * - One slice, random documents
     - 6.06 updates a cycle at 8 lanes, 5.72 at 7, 5.25 at 6
     - Reference model, 1,000 blocks of random documents
   * - Required crossbar rate
     - At least 5.5 updates a cycle
     - Excludes 6 lanes
   * - Engine
     - 8 x 6.06 / 128 = 0.38 blocks a cycle, 1.5 times the port
     - Reference model
   * - One slice alone
     - At most one block per 16 cycles (four grants 4 cycles apart)
     - By construction
   * - Sustained workload
     - At most 5 cycles a block fetched
     - 4.673 with whole blocks back to back, 4.576 with single beats,
       measured (``+test=workload``)

With eight slices busy the port gives each slice one block per 32 cycles,
against the 21 cycles that a slice needs at 6.06 updates a cycle.  A slice
alone, with eight blocks between grant and landing, takes one block in about
27 cycles at 200 cycles of latency with single beats and 30 with whole
blocks, so the port, not the slice, sets the rate while every slice is busy
(Sustained workload).

Sustained workload
~~~~~~~~~~~~~~~~~~

The sustained workload (``+test=workload``) runs 8 queries of 12 terms drawn
from a vocabulary of 24.  Each list has 3, 4 or 5 blocks, drawn uniformly for
every term and slice, and ``SCTRL.SKIP_DISABLE`` is set, so every listed block
is fetched.  The case holds 3,019 blocks (12,076 posting beats) and 467
descriptor beats.  The AXI4 model answers after 200 cycles and returns in
request order across IDs, once with single beats and once with each block's
four beats back to back as soon as all four are due.  The host is always
ready.  The figure is the workload's cycles, from the first query word to the
last result word, over the blocks fetched.

A ring slot takes its next block's first grant once its own block has begun
to land.  Counters in a scratch copy of the slice read 219 cycles from a
block's first grant to its last beat's write with single beats and 237 to
239 with whole blocks, where the first beats wait for the fourth.  Eight
slots therefore let a slice alone take one block in about 27 or 30 cycles,
faster than its 32-cycle share of the port with all eight slices busy.  On
the committed draw 70 to 141 blocks of each slice were requested ahead of
their ring slots with single beats, and 106 to 235 with whole blocks.

The port is busy for 12,543 cycles with the case's beats.  The rest of the
measured time is the start (the intake, the first descriptor read and the
first skip decisions), the end (the last sweep and the 32 result words) and
the query boundaries.  At a boundary the slices with the most blocks of the
query finish alone at that rate, while the others, which have
swept, fetch the next query's blocks into their free ring slots.

.. list-table:: Sustained workload
   :header-rows: 1

   * - Draw
     - Blocks
     - Busiest slice
     - Single beats
     - Whole blocks
   * - 1 (the case)
     - 3,019
     - 402
     - 13,816 cycles, 4.576
     - 14,109 cycles, 4.673
   * - 2 to 6
     - 3,053 to 3,147
     - 390 to 440
     - 4.538 to 4.813
     - 4.591 to 4.977

The other draws come from ``model/gen_cases.py --seed 2`` to ``6``.  The
most cycles a block fall where the busiest slice's share is largest (draw 3,
440 of 3,077 blocks, 4.977 with whole blocks).

Known limits
~~~~~~~~~~~~

The sustained rate holds for a controller that returns in request order
across IDs.  A controller that reorders returns across IDs can deliver a beat
for a slice whose landing buffer is full.  The top then holds that beat at
the head of the skid buffer, and with it ``m_axi_rready``, so every slice
waits.  The workload with reordering across IDs (``+reorder=1``) measured
5.682 cycles a block with whole blocks, above the limit of 5, and 4.567 with
single beats.

At read latencies below about 100 cycles a block requested ahead of its ring
slot can reach the landing buffer before the older block's decode has ended.
Its first beat then waits there, and once two more beats are held behind it
in the skid buffer ``m_axi_rready`` falls for the rest of that decode, at
most about 128 cycles.  At 30 cycles of latency (``+case=slotwait``) slice
2's landing buffer waits 1,017 cycles in all, counted in a scratch copy of
``yt_land``.  The port is then not what limits the rate.

Late change
-----------

After the base revision signs off, the HBM controller takes a strip 8% of the
die's width (56.00 um) along the notch's west side, for the notch's full depth
(144.45 um).  The change is an ECO on the routed base top, ``yt_engine_eco``,
under these rules:

- The slices are frozen and reused unchanged, with the same GDS.
- The top netlist stays equivalent to the base.
- West and south pins keep their position and layer.
- The AR pins and ``m_axi_rready`` move 56.00 um west onto the new west side
  of the notch, at the same heights and layers.  The R pins stay on the
  notch's south side, which the change lengthens.

The ECO cuts the die outline, moves those pins, trims the M7 straps at the
new outline and reroutes the nets that crossed the strip.  No cell is placed
in the strip in the base revision, so no cell moves.  The AR paths become
shorter.  The ECO has its own sign-off configuration with the same limits and
a frozen table against the base database.
