Arlberg-STLB interface
======================

Arlberg-STLB (``stlb``) is the second-level TLB of one server core. It holds
2,048 translations in eight ways of 256 entries and answers lookups from the
L1 TLBs, sends misses to the page-table walker, takes fills and invalidations
from it, and is configured through a 32-bit AXI4-Lite slave. This note gives
what is seen at the ports and registers, fully enough to build a testbench
from. The note *Arlberg-STLB plan* gives the structure behind it.

Every transfer port uses a valid/ready handshake: a transfer happens at a
rising edge of its clock at which both valid and ready are high. A source
keeps valid and its payload stable until the transfer, as in AXI. Every
``*_ready`` and ``*_valid`` output comes straight from a register, ANDed with
the asynchronously asserted reset of its domain.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 ns (10 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``clk_axi_en``
     - in
     - 1
     - AXI clock phase, a ``clk``-domain input that is high in the core cycle
       before each AXI edge; the AXI clock ``clk_axi`` is ``clk`` gated by it
   * - ``axi_aresetn``
     - in
     - 1
     - AXI reset, active low, sampled on ``clk_axi`` and asserted asynchronously
       on the AXI ready and valid outputs
   * - ``tap_trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous
   * - ``tap_tck``
     - in
     - 1
     - test clock ``tck``, 40 ns, asynchronous to ``clk``

``clk_axi_en`` must be high in exactly one of every two ``clk`` cycles, so the
AXI clock runs at 400 MHz with its rising edges on alternate ``clk`` edges.
All AXI ports are sampled and driven on those edges.

Budgets, drivers and loads
--------------------------

Every input is taken as driven by a ``BUFx2_ASAP7_75t_L`` and every output
drives 4 fF. Budgets are the time outside the block, counted from the mean
clock arrival at the block's registers, and hold in every mode.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``l1_*``
     - ``clk``
     - 500 ps, inputs and outputs
   * - ``ptw_*``
     - ``clk``
     - 625 ps, inputs and outputs
   * - ``axi_*``
     - ``clk_axi``
     - 1,375 ps, inputs and outputs
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tck``
     - half a period; ``tap_tdo`` from the falling edge to the next one
   * - ``rst_n``, ``clk_axi_en``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - ``clk``
     - 500 ps (40% of the core cycle, as the L1 ports)
   * - ``axi_aresetn`` to the AXI readies and valids
     - none
     - at most 3,375 ps through the block's gate
   * - ``tap_trst_n``
     - asynchronous
     - bounded at 40 ns to the TAP flops

Lookup port (L1 side)
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``l1_req_valid``
     - in
     - 1
     - lookup request
   * - ``l1_req_ready``
     - out
     - 1
     - request accepted at this edge if valid
   * - ``l1_req_vpn``
     - in
     - 36
     - VA[47:12]
   * - ``l1_req_asid``
     - in
     - 16
     - address-space ID
   * - ``l1_req_vmid``
     - in
     - 8
     - virtual-machine ID
   * - ``l1_req_id``
     - in
     - 6
     - request ID, echoed in the response
   * - ``l1_rsp_valid``
     - out
     - 1
     - response
   * - ``l1_rsp_ready``
     - in
     - 1
     - response taken at this edge if valid
   * - ``l1_rsp_hit``
     - out
     - 1
     - 1: a translation is returned; 0: the walk faulted
   * - ``l1_rsp_ppn``
     - out
     - 40
     - physical page number, PA[51:12], with the bits below the page size
       zero
   * - ``l1_rsp_attr``
     - out
     - 14
     - attributes, as filled
   * - ``l1_rsp_size``
     - out
     - 2
     - page size: 0 = 4 KB, 1 = 64 KB, 2 = 2 MB, 3 = 1 GB
   * - ``l1_rsp_id``
     - out
     - 6
     - ID of the request answered

Every accepted request gets exactly one response. An ID must not be reused
until its response has been taken. Responses are returned out of order.

A request that hits in the array is answered at the sixth rising edge of
``clk`` after its acceptance edge (``l1_rsp_valid`` is high in the cycle that
ends at edge 6), while ``l1_rsp_ready`` is high. Each cycle in which an older
response is held by ``l1_rsp_ready`` low can add one cycle. A request that
misses is answered after its fill arrives, in a response cycle that no hit
uses. To guarantee such cycles under continuous hits, the block lowers
``l1_req_ready`` for one edge whenever a miss response is waiting and the
last two acceptance edges were open, so at most one edge in every two is
taken from lookups while miss responses wait.

``l1_req_ready`` is low:

- from the assertion of ``rst_n`` until the flush that follows its release
  has ended (256 array slots), and during a key commit;
- from the request of a memory BIST run until the flush after it has ended;
- at an acceptance edge whose array slot is booked by another user (a
  relocation read or write, a refresh, an invalidation, a miss response);
- while the free miss-queue entries do not outnumber the accepted requests
  that have not yet hit, merged or allocated, or the response queue has no
  room for every request in flight;
- during a scan invalidation: by ASID or by VMID (up to 512 slots, a read
  and a write for each index) or all (256 slots);
- from the edge after a lookup's array read finds a parity-failed entry
  until every failed entry that the lookups in flight read has been written
  invalid.

Walker ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ptw_miss_valid``
     - out
     - 1
     - walk request
   * - ``ptw_miss_ready``
     - in
     - 1
     -
   * - ``ptw_miss_tag``
     - out
     - 4
     - miss-queue entry, to be echoed by the fill
   * - ``ptw_miss_vpn``
     - out
     - 36
     - VA[47:12] of the first request to the page
   * - ``ptw_miss_asid``
     - out
     - 16
     -
   * - ``ptw_miss_vmid``
     - out
     - 8
     -
   * - ``ptw_fill_valid``
     - in
     - 1
     - walk result
   * - ``ptw_fill_ready``
     - out
     - 1
     -
   * - ``ptw_fill_tag``
     - in
     - 4
     - tag of the miss
   * - ``ptw_fill_vpn``
     - in
     - 36
     - the miss's ``ptw_miss_vpn``, echoed unchanged
   * - ``ptw_fill_asid``
     - in
     - 16
     - the miss's ASID, echoed
   * - ``ptw_fill_vmid``
     - in
     - 8
     - the miss's VMID, echoed
   * - ``ptw_fill_ppn``
     - in
     - 40
     - physical page number; bits below the page size are ignored
   * - ``ptw_fill_attr``
     - in
     - 14
     - attributes, returned unchanged
   * - ``ptw_fill_size``
     - in
     - 2
     - page size. With ``fault`` set, the size of the region that has no
       mapping (4 KB when the walker does not know it), because a larger
       size also faults waiting requests to mapped pages.
   * - ``ptw_fill_global``
     - in
     - 1
     - the translation matches any ASID of its VMID
   * - ``ptw_fill_fault``
     - in
     - 1
     - the walk faulted: answer the waiting requests with hit = 0, insert
       nothing
   * - ``ptw_inv_valid``
     - in
     - 1
     - invalidation
   * - ``ptw_inv_ready``
     - out
     - 1
     - low from an accepted invalidation until its ack has been taken, and
       while ``l1_req_ready`` is low for a reset flush, a key commit or a
       BIST run
   * - ``ptw_inv_kind``
     - in
     - 3
     - see the table of kinds
   * - ``ptw_inv_vpn``
     - in
     - 36
     - VA[47:12], for kinds 0 and 1
   * - ``ptw_inv_asid``
     - in
     - 16
     - for kinds 0 and 2
   * - ``ptw_inv_vmid``
     - in
     - 8
     - for kinds 0 to 3 and 5
   * - ``ptw_ack_valid``
     - out
     - 1
     - the oldest accepted invalidation is complete
   * - ``ptw_ack_ready``
     - in
     - 1
     -

The walker answers every miss with exactly one fill carrying its tag and key.
It may answer misses in any order, and may hold up to 16 walks.

.. list-table:: Invalidation kinds
   :header-rows: 1

   * - kind
     - removes every valid entry that
   * - 0
     - has the VMID, covers the VA, and has the ASID or is global
   * - 1
     - has the VMID and covers the VA
   * - 2
     - has the VMID and the ASID, and is not global
   * - 3
     - has the VMID
   * - 4
     - any entry (kinds 6 and 7 act as 4)
   * - 5
     - has the VMID and is not global, for any ASID (from release 1.1;
       release 1.0.x treats 5 as 4)

An entry covers a VA when the VA's page number at the entry's size equals the
entry's page number.

Miss handling
-------------

The miss queue holds 16 pages, each keyed on ``vpn`` (VA[47:12]), ASID and
VMID. A miss whose key equals a queued entry's key merges into it and sends
no new walk. Otherwise the miss allocates a free entry and sends one
``ptw_miss`` with that entry's number as its tag.

A fill is matched by tag and key. When the tag names an allocated entry with
an equal key that is waiting for its fill, the fill answers every request
merged into that entry, and also every waiting request of other entries whose
VMID equals the fill's, whose ASID equals it or the fill is global, and whose
VA the fill's page covers. Those other entries stay allocated until their own
fills. A fill is then inserted into the array, unless it has ``fault`` set,
both ways of its pair are disabled, or it is stale (below). A fill whose tag
names a free entry, an entry with another key, or an entry that already has
its fill, answers nothing, is not inserted, and counts in the ``bad_fills``
counter.

An entry keeps its fill until the last array write of its insertion. A miss
to that key in that time merges and is answered from the held fill. The entry
is released no earlier than the second edge after that write, because a
lookup whose slot came just before the write compares with the miss queue two
edges later.

Order of fills and invalidations
--------------------------------

Fills and invalidations take effect in the order the block accepted them.
When both are accepted at the same edge, the fill counts as the earlier.
An invalidation waits for the insertion in progress. Later fills wait for the
invalidation. ``ptw_ack_valid`` rises once every entry the invalidation
removes is invalid in the array, and every miss-queue entry that it marks
(below) has been marked stale.

An invalidation marks a miss-queue entry only if the walker took the entry's
``ptw_miss`` at or before the invalidation's acceptance edge, and only if the
invalidation can remove a translation that the entry's walk may return:

- kinds 4, 6 and 7 mark every such entry
- kinds 3 and 5 mark those of the invalidation's VMID
- kind 2 marks those of its VMID and ASID
- kinds 0 and 1 mark those of its VMID whose VA lies in the same 1 GB region
  as the invalidated VA

An entry whose miss is still to be sent, for the first time or again after a
discarded fill, is not marked, because its walk starts after the
invalidation.

A stale entry discards the next fill that matches it (answering nothing and
inserting nothing), clears its mark, and sends its miss again with the same
tag and key. Only marked entries give the walker a second miss for a tag,
which it answers like the first. This keeps a walk that read the page table
before the invalidation from installing its result after the ack. A walk is
repeated once for every marking invalidation accepted while it is in flight,
so invalidations that concern a walk, sent without pause, hold its request
off for as long as they last.

.. list-table:: Requests that meet
   :header-rows: 1

   * - case
     - outcome
   * - lookup and fill to one page, lookup accepted before the fill
     - the lookup hits if the page was present, otherwise merges and is
       answered from the fill
   * - lookup to a page whose insertion is in progress
     - merges and is answered from the held fill, or hits the new entry;
       never a second walk
   * - lookup during relocation writes
     - a moved entry is in at least one of its positions at every edge, so
       the lookup hits (possibly on two equal copies, counted as a multi-hit)
   * - lookup accepted after an invalidation's ack
     - never returns a translation that the invalidation removes, whether
       from the array or from a walk in flight at its acceptance
   * - lookup accepted before an invalidation's ack, or at the ack's edge
     - the order is free: it may return the old translation
   * - lookup that merges into a faulted fill while it is answering
     - answered with hit = 0 from that fill
   * - two requests with one key while the queue holds it
     - both merge; one walk
   * - several waiting requests of different keys covered by one large fill
     - all are answered by it; their entries wait for their own fills
   * - fill to a page already in the array
     - the copy is updated in place (new PPN, attributes, stamp)
   * - refresh of an entry written since its lookup read it
     - the refresh is dropped
   * - key commit while lookups or fills are pending
     - the commit waits until the pipeline is empty but not for walks (see
       "Registers"), runs the invalidate-all scan, then switches keys and
       way enables

Age and replacement
-------------------

Every fill is written with the current stamp ``now`` (8 bits). ``now``
increases by one every ``EPOCH`` inserted fills (register, default 32), and
a fill is stamped with ``now`` before the step that it causes. An ``EPOCH``
write keeps the count of inserted fills, so a count at or above the new
value steps ``now`` at the next inserted fill. The age of an entry is
(``now`` - stamp) mod 256. A hit on an entry whose stamp is not ``now``
queues a refresh, which rewrites the entry with stamp ``now``.
An entry that goes 256 x ``EPOCH`` fills (8,192 by default) without a hit
aliases to a young age. The refresh queue holds 4. A refresh is dropped when
the queue is full or when any write reached the array between its lookup's
read and its own write.

A fill reads both root positions of its page. A present copy (equal size,
page, VMID and ASID or both global) is updated in place. Otherwise two chains
grow from the roots: the occupant at a position in way ``w`` has its other
position in way ``w`` XOR 1 at the hash of its own page number. A chain stops
at an invalid or parity-failed entry, at a position already visited, or after
``CANDIDATES``/2 levels (4 with ``CANDIDATES`` = 8, the value set after
trial synthesis). The victim
is the candidate with the largest age; an invalid entry ranks oldest, ties go
to the shallower level and then to the lower way. The entries from the victim
back to the root move one step along the chain, and the new entry takes the
root. Disabled ways take no part: they are neither read as roots or
candidates nor written. With every way disabled, every lookup misses, walks
and is answered from its fill, and nothing is inserted.

Hashing
-------

For a lookup with page number ``vpn`` = VA[47:12]:

- the rotation ``r`` is two bits, ``r[0]`` = XOR of VA[30], VA[32], ...,
  VA[46] and ``r[1]`` = XOR of VA[31], VA[33], ..., VA[47];
- page size ``s`` lives in ways ``2p`` and ``2p+1`` with ``p`` = (``s`` +
  ``r``) mod 4;
- ``vpn_s`` is ``vpn`` shifted right by 0, 4, 9 or 18 bits for sizes 0 to 3;
- index bit ``i`` of way ``w`` is the XOR of the bits of ``key[w][i]`` AND
  ``vpn_s``.

After reset, ``key[w][i]`` = ((8 ``w`` + ``i`` + 1) x 0x9E3779B97) mod 2^36.

Entry format
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127
     - valid
   * - 126:125
     - size
   * - 124
     - global
   * - 123:116
     - VMID
   * - 115:100
     - ASID
   * - 99:64
     - VPN, VA[47:12], bits below the page size zero
   * - 63:24
     - PPN, bits below the page size zero
   * - 23:10
     - attributes
   * - 9:2
     - age stamp
   * - 1
     - even parity over bits 127:64
   * - 0
     - even parity over bits 63:2

A lookup matches an entry when it is valid, its size is the size that the
entry's pair holds for the lookup's VA, its VPN equals the lookup's VPN with
the bits below that size cleared, its VMID is equal, and its ASID is equal or
it is global. When several ways match, the smallest page size wins and the
``multi_hits`` counter counts the lookup.

An entry with a parity error never matches. Every failed entry that a
lookup reads is counted once in ``parity_errors`` and written invalid,
unless its own position is written between the lookup's array read and the
lookup's result, since the entry is then gone. A failed entry that later
lookups read again before its invalid-write is not counted again. One array
slot writes a waiting position in every way at once. A lookup whose result
comes while a key commit or a BIST run drains the pipeline counts its failed
entries, and the commit's scan or the flush after the run writes them
invalid. An invalidation read that finds a failed entry writes it invalid
without counting it, and the relocation engine ranks it as an invalid
candidate.

AXI4-Lite ports
---------------

All AXI ports are timed on ``clk_axi``. The protection signals are not
provided, and address bits [1:0] are ignored.

The AXI readies are held low during every flush: after a core reset, after a
BIST run or abort, and after a withdrawn BIST request. An access therefore
waits for the flush to end.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``axi_awvalid``
     - in
     - 1
     - 
   * - ``axi_awready``
     - out
     - 1
     - 
   * - ``axi_awaddr``
     - in
     - 12
     - byte address
   * - ``axi_wvalid``
     - in
     - 1
     - 
   * - ``axi_wready``
     - out
     - 1
     - 
   * - ``axi_wdata``
     - in
     - 32
     - 
   * - ``axi_wstrb``
     - in
     - 4
     - 
   * - ``axi_bvalid``
     - out
     - 1
     - 
   * - ``axi_bready``
     - in
     - 1
     - 
   * - ``axi_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``axi_arvalid``
     - in
     - 1
     - 
   * - ``axi_arready``
     - out
     - 1
     - 
   * - ``axi_araddr``
     - in
     - 12
     - byte address
   * - ``axi_rvalid``
     - out
     - 1
     - 
   * - ``axi_rready``
     - in
     - 1
     - 
   * - ``axi_rdata``
     - out
     - 32
     - 
   * - ``axi_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)

Registers
---------

The AXI4-Lite slave decodes 12 address bits (4 KB). Only full-word accesses
are defined (``axi_wstrb`` = 0xF); other strobes are ignored and answered
OKAY. Address bits 1 and 0 are ignored, so an access reaches the word that
holds its byte address. An access to an unmapped address reads 0 and answers OKAY. Writes to
read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x5374_4C42
     - block identifier
   * - 0x004
     - ``WAY_ENABLE``
     - RW
     - 0xFF
     - staged way enables [7:0]; reads the staged value
   * - 0x008
     - ``EPOCH``
     - RW
     - 32
     - fills per stamp step [7:0]; 0 acts as 256; takes effect at once
   * - 0x00C
     - ``COMMIT``
     - WO
     -
     - writing bit 0 = 1 starts a commit of staged keys and way enables
   * - 0x010
     - ``STATUS``
     - RO
     - 0xFF00
     - [0] commit in progress, [1] flush in progress (reads 1 only for a
       read accepted just as a flush starts), [2] BIST owns the array,
       [15:8] active way enables
   * - 0x014
     - ``COUNTER_CLEAR``
     - WO
     -
     - writing bit ``n`` = 1 clears counter ``n``
   * - 0x018
     - ``PARITY_INJECT``
     - RW
     - 0
     - [1:0]: the next fill that writes the array, as a new entry or as an
       update in place, gets these parity bits inverted. The bits clear
       when that write is done, and stay set over a faulted fill or a fill
       whose pair is disabled.
   * - 0x040 + 4n
     - counters 0 to 7
     - RO
     - 0
     - 32-bit, saturating: 0 ``lookups``, 1 ``hits``, 2 ``misses``,
       3 ``fills``, 4 ``multi_hits``, 5 ``parity_errors``, 6 ``bad_fills``,
       7 ``dropped_refreshes``. ``parity_errors`` counts entries, not
       lookups (see "Entry format").
   * - 0x400 + 8(8w + i)
     - ``KEY_LO[w][i]``
     - RW
     - see hashing
     - staged ``key[w][i]`` bits 31:0
   * - 0x404 + 8(8w + i)
     - ``KEY_HI[w][i]``
     - RW
     - see hashing
     - staged ``key[w][i]`` bits 35:32 in [3:0]

Staged keys and way enables change nothing until a commit. A commit waits
until no lookup, fill, insertion, refresh or invalidation is in progress,
holds lookups, fills and new invalidations off, runs the invalidate-all scan
(256 slots), copies the staged values into the active ones, and then reopens
the ports. Lookups that wait for their walks do not hold a commit back. They
stay in the miss queue, and their fills, accepted after the commit, are
inserted with the new keys and way enables. The ``COMMIT`` write's B response
is sent when the commit has ended. Reset gives the staged and active values
alike.

``lookups`` counts accepted requests, ``hits`` those answered from the array,
``misses`` those that merged or allocated, ``fills`` the fills accepted with
a matching tag and key (faulted ones too).

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` (core)
     - From its assertion, ``l1_req_ready``, ``l1_rsp_valid``,
       ``ptw_miss_valid``, ``ptw_fill_ready``, ``ptw_inv_ready``,
       ``ptw_ack_valid`` and every AXI ready are low. All core state is reset:
       requests, misses, held fills and invalidations in flight are dropped
       without a response; keys, way enables, ``EPOCH`` and counters take
       their reset values. After release the block writes all 2,048 entries
       invalid (256 slots) and then opens its ports. An AXI access that was
       accepted and not yet answered when ``rst_n`` was asserted is answered
       with SLVERR once the flush ends; AXI ports accept nothing until then.
       A running BIST is aborted. The walker must drop every walk in flight
       when ``rst_n`` is asserted and send no fill for it, because a miss
       after the reset can reuse the tag and key of one before it.
   * - ``axi_aresetn``
     - AXI handshake state is reset and AXI readies and valids are low;
       accesses in flight are dropped without a response. A write accepted
       on both channels before the assertion may or may not have taken
       effect. Keys, way enables, counters and the array are unchanged.
   * - ``tap_trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected and the BIST run
       bit cleared. A running BIST is aborted, and the array is flushed before
       the L1 and walker ports reopen. The TAP's copy of the BIST status is
       cleared, and the controller publishes its status again after the TAP
       reset. Nothing else changes. ``tap_trst_n`` must be held low for at
       least one TCK period.

A request at the first edge at which a port is ready again after a reset is
accepted and handled normally.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``tap_tms``
     - in
     - 1
     - sampled on the rising edge of ``tap_tck``
   * - ``tap_tdi``
     - in
     - 1
     - sampled on the rising edge of ``tap_tck``
   * - ``tap_tdo``
     - out
     - 1
     - changes on the falling edge of ``tap_tck``; 0 when not shifting
   * - ``scan_mode``
     - in
     - 1
     - test mode: ``rst_n`` drives the core reset directly, clock gates open
       on ``scan_en``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0b0001
     - IDCODE
     - 32 bits, 0x2571_B001 from release 1.1 (0x1571_B001 in release
       1.0.x)
   * - 0b1000
     - MBIST_CTRL
     - 1 bit: run
   * - 0b1001
     - MBIST_STATUS
     - 11 bits: [0] done, [1] pass, [9:2] per-way fail, [10] running
   * - 0b1111
     - BYPASS
     - 1 bit; every other code also selects BYPASS

Writing run = 1 through MBIST_CTRL (at Update-DR) when it was 0 requests a
BIST run; a run bit that stays 1 starts nothing more, so a new run needs a
write of 0 first. The
core closes the L1 and walker ports, waits until nothing is in flight, and
then runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
down r0) on all eight macros at once, with the backgrounds 0x0000..., 0x5555...,
0x3333... and 0x0F0F... (10,240 core cycles). Each way keeps a sticky fail bit.
When the run ends, done and pass are set, the array is flushed, and the
ports reopen. Writing run = 0 during a run aborts it (done stays 0), and the
flush follows as well. A request that is withdrawn while the ports still
drain, before the march has started, also ends in the flush, unless a scan
invalidation holds the array at the time, whose own end then reopens the
ports. A scan invalidation that was running at the request still completes
and is acknowledged.

The status crosses into ``tck`` as one word. The BIST controller publishes a
copy of its status with a toggle. The TAP takes the copy into its own
register when the synchronized toggle changes and answers with a toggle of
its own, and the controller publishes again only after that answer. It
also publishes once after every TAP reset, which clears the TAP's copy. Every
Capture-DR of MBIST_STATUS therefore reads a status that the controller
held, at most about six TCK cycles old, so a test program may poll it. It
polls bit 10 (running) until it reads 0, and that capture also holds done
and pass of the run's end.
