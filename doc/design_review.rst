Arlberg-STLB design review
==========================

The plan was reviewed before design work, from the requirements and the plan
alone. Each finding was shown with a case worked step by step through the
plan, and its fix is now part of the plan and of the interface note. The
cover column names the testbench runs and models that exercise the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - DR-1
     - Relocation reads and writes and invalidations outranked lookups that
       had already been accepted. A lookup lost its array slot and its hit
       came at edge 10, or up to 512 cycles late behind a scan, with no
       stage to wait in.
     - high
     - A lookup owns the slot after its acceptance. Other users book two
       edges ahead, which lowers the registered ``l1_req_ready`` for that
       acceptance edge.
     - bench run test=full, bench run test=inval, Murphi pipeline model
   * - DR-2
     - With 15 pages queued, seven back-to-back misses to new pages were
       accepted against the last free entry, because a miss is known only
       at edge 4. Six of them could neither merge nor allocate and were not
       answered.
     - high
     - Each accepted request reserves an entry until it hits, merges or
       allocates. ``l1_req_ready`` is high only while free entries outnumber
       the reservations.
     - bench run test=full
   * - DR-3
     - A fill answered its requests about 40 cycles before its root write.
       A lookup to the page in that gap merged into an entry that had
       already answered and got no response, or allocated a new entry and
       caused a second walk.
     - high
     - The entry holds its fill until the last write of the insertion, and
       a miss in that time merges and is answered from the held fill.
     - bench run test=replace, Murphi message model
   * - DR-4
     - ``l1_req_ready`` sat behind a closed root clock gate and stayed 1.
       The first request after idle completed its handshake but was not
       registered. The AXI and invalidation ports failed the same way.
     - high
     - Port registers sit on ungated branches, and each gate is opened from
       a registered port valid.
     - bench run test=inval, bench run test=regs
   * - DR-5
     - With ``now`` advancing every 128 lookups, the 8-bit stamp wrapped
       every 256 fills while an entry lives about 2,048. A younger entry
       could read older and be evicted first, and most refreshes were
       dropped for lack of slots.
     - high
     - ``now`` advances every ``EPOCH`` fills (default 32), so the stamp
       spans 8,192 fills. Refreshes book a slot after every 32 lookups. The
       aliasing after 8,192 fills without a hit is stated in the
       specification.
     - bench run test=replace, bench run test=workload
   * - DR-6
     - Scan flops have no reset pin, so a ready register took its reset
       value only at the next clock edge. A request accepted in that window
       was retired by the L1 and lost, and a ready behind a closed gate saw
       no edge at all.
     - high
     - Ready and valid outputs are ANDed with the asynchronously asserted
       reset of their domain, and root gates are open during reset.
     - bench run test=resets
   * - DR-7
     - After a core reset, entry 0 was reallocated to page Q while the
       walker returned the old fill of page P with tag 0. The request for Q
       got the physical page of P, and P could be inserted under Q.
     - high
     - A fill echoes the key of its miss. A fill whose tag names a free
       entry or another key answers nothing and is not inserted.
     - bench run test=resets, bench run test=walker, Murphi message model
   * - DR-8
     - After the keys of way 0 were rewritten, an invalidation by VA probed
       the new index and missed the old copy of a page. A later relocation
       moved that copy to a valid position, where a lookup after the ack
       hit it.
     - high
     - Keys and way enables are staged. One commit holds lookups and fills
       off, runs the invalidate-all scan, and then switches them.
     - bench run test=regs
   * - DR-9
     - Eight macros, four 20 um channels and two 8 um strips need 229.8 um,
       against 226.2 um for a 3:2 core sized from the netlist at 52%.
       Placement, tree and repair add 8 to 24% of cell area, which would
       push such a core past 52%.
     - medium
     - The core is sized from the routed cell area (1.15 times the
       netlist's), about 232 x 155 um, and the channels take the
       difference.
     - floorplan check ``make check-floorplan`` in CI on the placed
       database (run record *First placement of the full block*); routed
       utilization 49.9% of the core in the second and third whole
       sign-off runs and 49.99% in the fourth, on the ECO database, check
       ``placement`` (run records *Second whole sign-off run*, *Third
       whole sign-off run* and *Fourth whole sign-off run*)
   * - DR-10
     - About 2,500 register-block flops sat outside every root gate. At TT
       they were estimated at 2.4 mW with nothing pending, against an
       estimated 13.5 mW at full load, near 18% of it against the
       specification's 15%.
     - medium
     - The register block's core registers get a root gate of their own,
       opened by an AXI access or a counter event.
     - idle power script ``make check-idle-power``; 8.2% on the final
       databases of the second, third and fourth whole sign-off runs with
       extracted parasitics, activity from the workload run on the
       synthesized netlist
   * - DR-11
     - A walk read the old page-table entry. The invalidation for the page
       found no copy and was acked, then the old fill was accepted, matched
       tag and key, and was inserted. Lookups after the ack got the old
       physical page. Comparing addresses is not enough, because a 2 MB
       fill covers other addresses.
     - high
     - Before its ack, an invalidation marks all miss-queue entries still
       waiting for a fill. A marked entry discards its next fill and sends
       its miss again.
     - bench run test=inval, Murphi message model
   * - DR-12
     - Back-to-back hits to pages whose stamp equals ``now`` took every
       response slot. The fill of a missed ID could not answer, so it was
       not inserted, booked no slot, and nothing lowered ``l1_req_ready``.
       The ID was not answered, and an invalidation behind the fill was not
       acked.
     - high
     - A waiting miss response books an empty array slot, at most one in
       two cycles. This lowers ``l1_req_ready`` for one edge and frees the
       matching response slot.
     - bench run test=full, Murphi pipeline model
   * - DR-13
     - With ``rst_n`` low and ``axi_aresetn`` high, the AXI slave accepted
       a key write while its register was held in reset, and the write was
       lost. An access accepted just before ``rst_n`` fell was dropped by
       the core side, so RVALID or BVALID did not come and the master hung.
     - high
     - AXI ready outputs are held low during core reset and flush. Accepted
       accesses are recorded in the AXI domain, and those a core reset
       interrupts are answered with SLVERR.
     - bench run test=resets
   * - DR-14
     - BIST left its last background in all words, and nothing flushed the
       array or closed the ports. With 0xF0F0..., each word reads as a
       valid global 1 GB entry of VMID 0x0F with correct parity, so a
       lookup after the BIST pass hit it for any ASID.
     - high
     - The L1 and walker ports are closed and drained before BIST takes the
       SRAMs. The 256-slot flush runs when BIST ends or is aborted, before
       they reopen.
     - bench run test=mbist
   * - DR-15
     - With way 3 disabled, the invalid root of a page in way 3 ranked
       oldest, so the fill was written there. Lookups missed it, and each
       new fill updated the unreachable copy in place, so the page did not
       hit again. Walks could also move good entries from way 2 into way 3.
     - medium
     - Disabled ways are left out of the present-copy check, the candidates
       and the moves. A fill whose pair has both ways disabled is answered
       and not inserted.
     - bench run test=regs
   * - DR-16
     - Found by the message model. A lookup allocated tag 0 for page P and
       the walker read the old entry. The invalidation of P was acked, a
       core reset cleared the stale mark, and a new lookup of P allocated
       tag 0 again. The old walk's fill then matched tag and key, and the
       lookup got the translation removed before its acceptance.
     - high
     - The walker drops every walk in flight when ``rst_n`` is asserted and
       sends no fill for it. The rule is in the interface note.
     - Murphi message model

Release 1.1: invalidation kind 5
--------------------------------

The ECO that adds kind 5 changes the compare logic of every way, so its plan
(*Release 1.1: invalidation kind 5*) was reviewed the same way, from the
requirements, the plan, the interface note, the RTL patch and the edit's
placement report. The cases worked by hand without a fault were the new mode
in each way slice for every entry type and page size, kind 5 against fills
at the same edge and one edge either side, lookups before, during and after
the scan, a pending or arriving key commit and BIST request, the first edge
after each reset, and kinds 0 to 4, 6 and 7. The findings were these.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - DR-17
     - The new cells of ways 2, 3 and 5 stood in the gaps behind the macros,
       not in the channels that the ECO plan named: channel 1 got 2 of 471
       cells, the gaps either side of pair 1 got 105. Their nets cross a
       macro to reach the SRAM pins in the channel.
     - medium
     - The edit now aims each new cell at the mean of the pins it connects
       to, not of the cells' centres, of which a macro's lies behind its
       back edge. The released placement has the tag and result registers
       of ways 2 and 3, and half of way 5's, in those gaps (way 2 at x 65
       to 75 um, way 3 at 130 to 134 um), so the cones stay next to them
       there, and the ECO plan says so.
     - ECO record: placement picture, setup at SS of those ways' compare
       paths
   * - DR-18
     - The plan estimated 457 cells of the old cones to lose their values
       and the edit removed 363. Dead chains left behind would pass the
       equivalence check.
     - low
     - The removal follows each removed cell's inputs until no cell is left
       without a load, and the edit now counts the logic cells without a
       load before and after and stops if the count grows. The other cells
       still drive logic of the released netlist whose values the patched
       synthesis computes another way.
     - ECO edit stage (``eco: ... dead cells removed``, count check)
   * - DR-19
     - With uniform random values, a way's kill register shows the change on
       1 pattern in 2^17, so 16,384 patterns find it with about 12%
       probability. The plan did not say how the cone finder saw all 16.
     - low
     - Most patterns are drawn at odds far from even, and register outputs
       are inverted in half of them (flops give only QN), so compares of up
       to 16 bits come out equal. A net may stand for a frozen one only if
       each of its values occurs in 256 patterns or more and both have the
       same register and port leaves. The check ``rtl`` showed why: the
       first edit fed the sweep's scan register from a frozen net that
       combined the core reset with an AXI address decode, equal to the
       wanted reset term in every pattern drawn. The plan now says so.
     - checks ``rtl`` and ``equiv`` of the ECO configuration
   * - DR-20
     - Nothing at the ports told release 1.1 from 1.0.1, while kind 5
       removes different entries on each.
     - low
     - The same ECO raises the IDCODE version field from 0x1 to 0x2
       (0x2571_B001). The interface note, the test note and the integration
       notes give both values.
     - bench runs test=mbist and test=ports (IDCODE reads)
