Yellowtail-SDE interface
========================

The engine ``yt_engine`` scores one learned sparse query at a time against a
16,384-document window held as eight shards of 2,048 documents, one shard in
each scoring slice ``yt_slice``.  Every behaviour that can be seen at the
engine's ports and registers is given here.  Ports are active high unless
their name ends in ``_n``.  Every bus bit is read or driven unless a table
marks it as reserved.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.125 GHz (888.8 ps).  It clocks everything but the
       AHB-Lite slave.
   * - ``clk_ahb``
     - in
     - AHB-Lite fabric clock, 500 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - Core reset, asserted and released asynchronously.
   * - ``rst_ahb_n``
     - in
     - The fabric's HRESETn.  It is asserted asynchronously and released on a
       rising edge of ``clk_ahb``.

Query stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``qry_valid``
     - in
     - A query word is offered.
   * - ``qry_ready``
     - out
     - The engine takes the word in this cycle if ``qry_valid`` is high.
   * - ``qry_data[63:0]``
     - in
     - Query word.

A word is transferred in a cycle in which ``qry_valid`` and ``qry_ready`` are
both high.  Once the host raises ``qry_valid``, it must hold it and
``qry_data`` until the word is taken.  ``qry_ready`` comes from a register and
does not depend on ``qry_valid`` in the same cycle.

A query is one header word followed by one term word for each term.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``terms``
     - Number of terms less one (1 to 32 terms).
   * - 15:8
     - ``tag``
     - Query tag, returned in every result word of the query.
   * - 7:5, 63:16
     - reserved
     - Ignored.

.. list-table:: Term word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``weight``
     - Unsigned query weight of the term.
   * - 15:8
     - ``max_impact``
     - Highest impact among the term's postings in the whole window.
   * - 43:16
     - ``desc_base``
     - Address of the term's descriptor region, in 64-byte beats.
   * - 48:44
     - ``desc_beats``
     - Number of beats in the descriptor region less one (1 to 32 beats).
   * - 63:49
     - reserved
     - Ignored.

Terms are scored in the order received.  The host orders terms as it likes;
placing terms with high ``weight * max_impact`` first lets more blocks be
skipped.  A term must satisfy ``max_impact`` at least equal to every block
maximum in its lists, otherwise blocks may be skipped wrongly.

Result stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res_valid``
     - out
     - A result word is offered.
   * - ``res_ready``
     - in
     - The host takes the word in this cycle if ``res_valid`` is high.
   * - ``res_data[63:0]``
     - out
     - Result word.

A word is transferred in a cycle in which ``res_valid`` and ``res_ready`` are
both high.  The engine holds ``res_valid`` and ``res_data`` until the word is
taken or a core reset starts.  ``res_valid`` comes from a register and does
not depend on ``res_ready`` in the same cycle.

Every query returns exactly 32 result words in rank order, rank 0 first.
The first word of a query is offered only after every beat that the query
has read has returned, the last beats of its descriptor regions included.
Documents are ranked by score, highest first, and equal scores by lower
document number.  Only documents with a nonzero score are ranked.  A rank with
no document has ``valid`` clear and its score and document zero.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``score``
     - Sum over the query's terms of ``weight * impact``.
   * - 37:24
     - ``doc``
     - Document number, ``slice * 2048 + local document``.
   * - 47:40
     - ``tag``
     - The query's tag.
   * - 52:48
     - ``rank``
     - Rank, 0 to 31.
   * - 53
     - ``valid``
     - The rank holds a document.
   * - 54
     - ``failed``
     - An AXI4 error response was received for a beat of this query: a
       beat of one of its blocks, or any beat of one of its terms'
       descriptor regions, including beats that no open list takes.  The
       bit is the same in all 32 words of the query and is never set for
       another query.  The ranking may then miss postings.
   * - 55
     - ``last``
     - Set on rank 31.
   * - 39:38, 63:56
     - reserved
     - Zero.

Scores cannot overflow: 32 terms of at most 255 x 255 sum to 2,080,800,
below 2^24.

AXI4 read port
--------------

The engine is an AXI4 read-only master with a 512-bit data bus.  Every read
is a single 64-byte beat, so ARLEN, ARSIZE, ARBURST and RLAST are not
ports: the controller ties ARLEN to 0, ARSIZE to 6 and ARBURST to INCR, and
leaves RLAST unread.  ARCACHE, ARPROT, ARLOCK and ARQOS take their defaults.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axi_arvalid``
     - out
     - Read address valid.
   * - ``m_axi_arready``
     - in
     - Read address ready.
   * - ``m_axi_araddr[33:0]``
     - out
     - Byte address, 64-byte aligned, so bits 5:0 are zero.
   * - ``m_axi_arid[3:0]``
     - out
     - 0 to 7: a posting beat for that slice.  8: a descriptor beat.
   * - ``m_axi_rvalid``
     - in
     - Read data valid.
   * - ``m_axi_rready``
     - out
     - Read data ready.
   * - ``m_axi_rdata[511:0]``
     - in
     - Read data.
   * - ``m_axi_rid[3:0]``
     - in
     - ID of the returned beat.
   * - ``m_axi_rresp[1:0]``
     - in
     - Any value but OKAY (0) is taken as an error.

Returns must be in order within an ID and may be in any order across IDs.
At most 32 beats are outstanding for each of the IDs 0 to 7 and 32 for ID 8,
so a controller with 288 read slots never stalls the engine.  The engine keeps
ARVALID and ARADDR stable until ARREADY, as AXI4 requires.  The controller
must return only IDs that it has received on ``m_axi_arid`` for reads still
outstanding.  A beat with any other ID has no defined outcome.

``m_axi_rready`` comes from a register and does not depend on
``m_axi_rvalid`` in the same cycle.  It is low during a core reset and is high
again by the time ``qry_ready`` rises.  After that it falls only in the cycle
after one in which a posting beat waited for room in its slice's landing
buffer (four beats) with two more beats held behind it.  Descriptor beats
never wait for room.

Index layout
------------

The index lives in the engine's 16 GiB window of HBM.  All addresses in it
are 34-bit byte addresses.  The engine steps through a descriptor region in
28-bit beat addresses, so a region that runs past the top of the window would
continue at address 0.  The host must not place a region there.  A posting
block cannot cross the top, since ``block_addr`` counts whole blocks.

A term's descriptor region is ``desc_beats + 1`` beats from ``desc_base``.
Beat i holds descriptor i of each slice's list: slice s uses bits
``64*s+63 : 64*s``.  A slice's list ends at the first descriptor with the
``last`` flag.  On the region's final beat the engine treats every list as
ended.

.. list-table:: Block descriptor (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 25:0
     - ``block_addr``
     - Address of the posting block, in 256-byte units.
   * - 36:26
     - ``first``
     - Local number of the block's first document.
   * - 47:37
     - ``last``
     - Local number of the block's last document.
   * - 55:48
     - ``block_max``
     - Highest impact in the block.
   * - 62:56
     - ``count``
     - Number of postings in the block less one (1 to 128 postings).
   * - 63
     - ``last_in_list``
     - This descriptor ends the slice's list for the term.

A descriptor with ``last`` below ``first`` holds no block.  It is used for an
empty list, together with ``last_in_list``, and is never fetched.  It may
also stand anywhere inside a list.  The blocks of a list may come in any
document order.

A posting block is four beats (256 bytes) from ``block_addr * 256``.  Beat k
holds postings ``32*k`` to ``32*k+31``; posting j of a beat is bits
``16*j+15 : 16*j``.

.. list-table:: Posting (16 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``gap``
     - Document gap.  The first posting's document is ``first + gap``; each
       later one is the previous document plus its gap.
   * - 15:8
     - ``impact``
     - Unsigned impact of the term in the document.

Within a block, documents strictly increase and every document lies within
``first`` to ``last``.  Postings past ``count`` are ignored.  A document
appears at most once in a term's list.

AHB-Lite register port
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[11:0]``
     - in
     - Byte address.
   * - ``ahb_htrans[1:0]``
     - in
     - Transfer type.  NONSEQ and SEQ are alike, IDLE and BUSY are ignored.
   * - ``ahb_hwrite``
     - in
     - Write.
   * - ``ahb_hsize[2:0]``
     - in
     - Transfer size.  Only 32-bit transfers (2) are supported.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data.
   * - ``ahb_hready``
     - in
     - The previous transfer on the bus has ended.
   * - ``ahb_hreadyout``
     - out
     - This slave's transfer has ended.
   * - ``ahb_hresp``
     - out
     - ERROR response (two cycles, as AHB-Lite requires).
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data.

The slave is on ``clk_ahb`` and every register is in the core domain, so each
access crosses to the core and back through a four-phase handshake.  An
access takes about 6 ``clk_ahb`` cycles of wait states.  A transfer of any
size but 32 bits, or to an address that is not word aligned, ends with an
ERROR response and has no effect.  An address that names no register reads
as zero and ignores writes, with an OKAY response.

Registers
---------

.. list-table:: Engine registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x59540100
     - Identification.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``READY``: every slice has finished its clear pass.  Bit 1
       ``BUSY``: set from the cycle after a query's header is taken until
       its last result word has been taken, a query waiting in the term
       table included.  Bit 2 ``ERROR``: ``ERROR.AXI`` or any slice's
       ``SSTATUS.ERROR`` is set.
   * - 0x008
     - ``ERROR``
     - W1C
     - 0
     - Bit 0 ``AXI``: an error response was received.  Bit 1 ``DESC``: the
       first one since ``AXI`` was last clear was on a descriptor beat.
       Bits 7:4 ``ID``: its RID.  Writing 1 to bit 0 clears the register.
   * - 0x00C
     - ``ERR_ADDR``
     - RO
     - 0
     - Bits 27:0: beat address (bits 33:6 of the byte address) of the first
       error response since ``ERROR.AXI`` was last clear, loaded only if that
       response was on a descriptor beat.  It keeps its value when ``ERROR``
       is cleared, so after a first error on a posting beat it holds an older
       address.  A failing posting beat is recorded by its slice in
       ``SERR_ADDR``.
   * - 0x010
     - ``SLICE_WMASK``
     - RW
     - 0xFF
     - Bits 7:0: slices that take a write to the slice window.
   * - 0x014
     - ``SLICE_RSEL``
     - RW
     - 0
     - Bits 2:0: the slice that a read of the slice window returns.
   * - 0x018
     - ``QUERIES``
     - RO
     - 0
     - Queries whose last result word has been taken (wraps).
   * - 0x01C
     - ``POST_BEATS``
     - RO
     - 0
     - Posting beats requested (wraps).
   * - 0x020
     - ``DESC_BEATS``
     - RO
     - 0
     - Descriptor beats requested (wraps).

The slice window is 0x100 to 0x11F.  A write there reaches every slice whose
``SLICE_WMASK`` bit is set, in the same cycle, and an empty mask writes
nothing.  A read returns the register of the slice that ``SLICE_RSEL`` names,
so a read always comes from exactly one slice.

.. list-table:: Slice registers (offsets in the slice window)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x100
     - ``SCTRL``
     - RW
     - 0
     - Bit 0 ``SKIP_DISABLE``: fetch every block.
   * - 0x104
     - ``SSTATUS``
     - mixed
     - 0
     - Bit 0 ``ERROR`` (W1C): set by an error response on a posting beat
       of this slice, or on a descriptor beat that this slice's list takes
       (the region's first beat, or a later one while the list is open).
       Bit 1 ``CLEAR_DONE`` (RO).  Bit 2 ``IDLE`` (RO): no term, block or
       update is in the slice.
   * - 0x108
     - ``SERR_ADDR``
     - RO
     - 0
     - Bits 27:0: beat address of the slice's first failing posting beat
       since ``SSTATUS.ERROR`` was last clear.  It keeps its value when
       ``SSTATUS.ERROR`` is cleared.
   * - 0x10C
     - ``BLOCKS_SCORED``
     - RO, write clears
     - 0
     - Blocks scored.
   * - 0x110
     - ``BLOCKS_SKIPPED``
     - RO, write clears
     - 0
     - Blocks skipped by the bound.
   * - 0x114
     - ``CAND_DROPPED``
     - RO, write clears
     - 0
     - Candidates dropped because the slice's candidate queue was full.

A write to a read-only register (``ID``, ``STATUS``, ``ERR_ADDR``,
``QUERIES``, ``POST_BEATS``, ``DESC_BEATS``, ``SERR_ADDR``) has no effect and
ends with OKAY.  Bits outside the named fields read as zero and ignore writes.

``QUERIES``, ``POST_BEATS`` and ``DESC_BEATS`` are 32 bits wide and are
cleared only by the core reset.  ``POST_BEATS`` and ``DESC_BEATS`` count a
read when the fetch arbiter grants it, so they can be up to two reads ahead of
the handshakes on the AR channel.

``ahb_hrdata`` is valid in the cycle in which a read ends with OKAY.  At other
times its value is not specified.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable.  Held low in functional operation.
   * - ``scan_in[18:0]``
     - in
     - Chains 0 to 15 run through the slices (two each, slice s on chains
       2s and 2s+1), 16 and 17 through the top's core logic, 18 through
       the AHB-Lite slave.
   * - ``scan_out[18:0]``
     - out
     - Chain outputs.  Scan flip-flops have only QN, so each stage inverts.

With ``scan_en`` low, ``scan_in`` is not read and ``scan_out`` has no defined
value.  It may toggle with the functional state.

Resets
------

Each reset must be held for at least 12 ``clk_core`` cycles and 5 ``clk_ahb``
cycles.  These lengths hold with both clocks at their rated frequencies, at
any phase.  With ``clk_ahb`` stopped and ``rst_ahb_n`` held low, the core
works without the register port, and a core reset needs only its 12
``clk_core`` cycles.

A core reset alone (``rst_core_n`` low) forces ``qry_ready``, ``res_valid``,
``m_axi_arvalid`` and ``m_axi_rready`` low at once, without waiting for a
clock edge.  It clears the top's core logic, every slice and every core
register, and drops the query in progress and any partial result.  The HBM
controller shares this reset, so no read is outstanding after it.  While the
core is in reset, every AHB-Lite access ends with an ERROR response and has
no effect.  After ``rst_core_n`` rises, each slice clears its accumulator
banks (128 cycles) and ``qry_ready`` rises within 140 ``clk_core`` cycles.

An AHB reset alone (``rst_ahb_n`` low) returns the slave and both halves of
the handshake to idle and leaves every core register as it is.
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY from the first
``clk_ahb`` edge of the reset.  A transfer in the first cycle after
``rst_ahb_n`` rises is accepted normally.

A register write in flight when either reset arrives takes effect completely
or not at all.  Its address and data are held in registers that no reset
clears, and the core half captures them only while the request is stable.
A write in flight when the core reset arrives never takes effect after it,
so the register holds its reset value whatever the response.

Both resets together act as each alone.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A slice-window write with several mask bits set
     - Every selected slice takes the same write in the same cycle.
   * - A slice-window read
     - Only the slice that ``SLICE_RSEL`` names is read; the mask does not
       apply.
   * - Write to ``ERROR`` or ``SSTATUS`` in the cycle an error arrives
     - The new error wins.  ``ERROR.AXI`` stays set, and ``DESC``, ``ID``
       and, for a descriptor beat, ``ERR_ADDR`` take the new error.
       ``SSTATUS.ERROR`` stays set, and for a posting beat ``SERR_ADDR``
       takes its address.
   * - An error response while ``ERROR.AXI`` is set
     - ``ERROR`` and ``ERR_ADDR`` keep the first error.  A slice's
       ``SERR_ADDR`` changes only on its first failing posting beat after
       ``SSTATUS.ERROR`` was cleared.
   * - Write to a counter in the cycle it counts
     - The write wins: the counter reads zero.
   * - Read of a counter in the cycle it counts
     - The read returns the value before or after the count.  The order is
       free, because the access reaches the core through the handshake.
   * - Write to ``SCTRL`` while a query is scored
     - The new ``SKIP_DISABLE`` applies to the slice's skip decisions from
       the cycle that the write reaches it.  Blocks already decided keep
       their decision, and the results are the same either way.
   * - Two lanes with updates for one bank
     - The bank takes one of them in a cycle; the order is free because
       additions commute.
   * - Back-to-back updates to one word (either half)
     - Each sees the result of the one before; the final score is the exact
       sum.
   * - A scoring candidate and a sweep candidate for one merger entry
     - The entry keeps the higher score for its document; a document is
       never listed twice.
   * - Candidates from several slices in one cycle during scoring
     - The merger takes one; the others are dropped.  This only delays the
       threshold and never changes the result.
   * - Sweep candidates from several slices
     - None is dropped; each slice holds its sweep until the merger has
       taken its candidates.
   * - A query word offered while the previous query's terms are still
       being sent to the slices
     - ``qry_ready`` stays low until the term table is free.
   * - A new query's header offered while two earlier queries are in the
       engine
     - The header and terms are taken into the term table.  The new
       query's term records and descriptor reads wait until the older
       query's last result word has been taken, so at most two queries are
       ever fetched or scored and the query parity is never reused too
       early.
   * - An error response on a descriptor beat
     - Every slice list still open in that region ends there; the query
       result has ``failed`` set and ``ERROR`` records the address.
   * - An error response on a posting beat
     - The slice drops the whole block, sets ``SSTATUS.ERROR`` and
       ``SERR_ADDR``, and the query result has ``failed`` set.
