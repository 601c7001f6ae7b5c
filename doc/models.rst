Arlberg-STLB protocol models
============================

Two Murphi models check the ordering and replay rules of the block before the
miss queue and the relocation engine are written in RTL. The message model
follows lookups, responses, misses, fills, invalidations and acks between the
L1, the block and the page-table walker. The pipeline model steps the array
one clock edge at a time, with the relocation engine, lookups, refreshes and
invalidations. Both come from the note *Arlberg-STLB interface* and the note
*Arlberg-STLB plan*. Where a rule was missing we chose one, and those rules
are listed below so that the interface note and the testbench can adopt them.

``make model`` runs ``model/murphi/run.sh``, outside CI. The script generates
each verifier with rumur (Debian package ``rumur``), compiles it with
``cc -O2 -mcx16``, and runs it on two threads with a limit of 300 s. It fails
on a missing tool, a counterexample, a run that reaches the limit, or a log
without rumur's pass line and state count. Logs are kept in ``build/murphi``.
Given patch files as arguments, the script instead applies each to a copy of
the model that the patch names and passes only when that copy stops with a
counterexample.

Results
-------

We ran ``make model`` on the models of commit 8c371fc, with rumur
2025.02.02 on two threads:

======== ========== =========== ========== ========== ======
model    states     rules fired state bits time       result
======== ========== =========== ========== ========== ======
message  1,598,492  8,896,152   99         105 s      pass
pipeline 2,615,939  14,282,399  232        164 s      pass
======== ========== =========== ========== ========== ======

Rumur's liveness pass takes about 47 s of the message run and 93 s of the
pipeline run. An earlier run of the same models, on a machine with more
load, took 112 s and 207 s.

Message model
-------------

The model has two keys, two request IDs, two miss-queue entries and a
walker that holds up to two walks. Key 0 has VMID 0, ASID 0 and a VA in a
4 KB page. Key 1 differs from it in one field, and the page table maps the
two keys either with a translation each or with one translation that covers
both. Each mapping is a start state:

=============== ============================================ ====================
mapping         key 1                                        translations
=============== ============================================ ====================
``SMALL_PAGES`` VA in the same 2 MB region                   two 4 KB pages
``LARGE_PAGE``  VA in the same 2 MB region                   one 2 MB page
``HUGE_PAGE``   VA in another 2 MB region of the same 1 GB   one 1 GB page
``OWN_ASIDS``   another ASID                                 two non-global pages
``GLOBAL_PAGE`` another ASID                                 one global page
``OWN_VMIDS``   another VMID                                 two pages
``OWN_REGIONS`` VA in another 1 GB region                    two pages
=============== ============================================ ====================

- A lookup is accepted while an ID is free and a miss-queue entry is free.
  It is probed and resolved in one step: it hits, merges into the entry of
  its key (answered at once if that entry holds its fill), or allocates.
- The walker reads the page table at a step of its own and returns fills in
  any order.
- The page table changes at most twice, one translation at a time. After
  each change the walker sends one invalidation and waits for its ack. It
  may be of any kind from 0 to 5, with any VMID, ASID and VA that make it
  remove the changed translation. The model keeps only the set of
  translations that it removes, and decides at its acceptance which entries
  it marks, from its kind and fields and each entry's key.
- A fill answers its waiting requests, including requests of other entries
  that it covers, and is held until its insertion step.
- Another page can evict any copy at any step.
- One core reset can happen at any step. It clears the block and the L1
  requests, and the walker drops its walks and the invalidation it waits
  for.

Every page-table change gets a new version number. Each translation has a
floor, which is raised to its current version by the ack of an invalidation
that removes it and by a core reset. A lookup records the floor of its
translation when it is accepted, and a response that carries an older
version is an error. A walk that read a version below the floor read a
removed translation, and its entry must be marked stale from then on. A fill
that matches no waiting entry and an ack with no invalidation in flight are
errors too, so a message that a state does not expect stops the search.

============================================ =========== ==================================================
check                                        kind        meaning
============================================ =========== ==================================================
one key per entry                            ownership   no two allocated entries share a key
waiting request has its entry                ownership   a waiting ID points at a waiting entry of its key
one walk for each waiting entry              ownership   a sent miss has exactly one walk with its tag
walk belongs to a waiting entry              ownership   no walk outlives its entry
lookup returned a translation removed ...    data        no response below the lookup's floor
walk that read a removed translation ...     data        such a walk's entry is marked stale
array holds no removed translation           data        no copy below its floor
held fill is not removed                     data        no held fill below its floor
fill that matches no waiting entry           message     unexpected fill
ack without an invalidation in flight        message     unexpected ack
everything answered and idle                 deadlock    from every state all requests can be answered
============================================ =========== ==================================================

Order is built in. A fill is accepted only while no insertion is held and
no invalidation is open, and an invalidation completes only after the held
insertion.

A core reset reaches the idle state from any state, so the liveness check
only has force after the single reset has been used. Because a reset at the
first step leads back to the start state, every state of the model also
occurs after a reset, and the check covers them all.

Pipeline model
--------------

The array is one pair of ways with two indexes each. Four pages give each
position two possible occupants: page 2i + j sits at index i of way 0 or at
index j of way 1. Any page maps onto any other by renaming indexes and ways.
This is the smallest array in which a relocation path has three positions,
so its writes take two slots. CANDIDATES is 6 (three levels).

Edges are counted from a lookup's acceptance edge a, as in the plan:

=============================================== ==================
event                                           edge
=============================================== ==================
SRAM captures the lookup's address (its slot)   a + 2
miss queue compare, on the state of edge a + 4  a + 5
output register loaded (hit or miss response)   a + 5
=============================================== ==================

A user other than a lookup books the slot of edge e + 3 at edge e, and
``l1_req_ready`` is then low at edge e + 1. Only one user books each slot,
and the priority is invalidation, relocation engine, refresh, then an empty
slot for a waiting miss response. The relocation engine books at most one slot in
two edges, keeps one operation in flight, and books its next level at the
edge after a read. A fill first sends its own miss response, then reads the
roots, walks the chains, chooses a victim and writes from the victim's end,
two consecutive positions of the path in each write slot. An invalid
candidate is chosen first (shallowest, then lower way). Stamps are not
modelled, so among valid candidates any one may be chosen.

Lookups go to pages 0 and 1. Every hit on page 0 asks for a refresh, as for
a stamp older than ``now``, and page 1 always has a current stamp. The
refresh queue holds one entry and books a slot after every lookup, and any
array write since its read drops it. The L1 keeps up to seven requests in
flight (lookups in the pipeline and waiting miss responses), and
``l1_rsp_ready`` is always high. The walker sends a fill of any page, an
invalidation by VA of any page, or an invalidate-all, which scans both
indexes and holds lookups off.

The pipeline model holds no walks and no stale marks. Its fills come straight
from the walker input, so the marking rule (rule 4 below) does not reach it,
and it was not changed for that rule.

============================================ =========== =====================================================
check                                        kind        meaning
============================================ =========== =====================================================
entry at one of its two positions            ownership   every entry sits at a hash position of its page
array entry belongs to a present translation ownership   no evicted, moved or invalidated copy comes back
present translation is in the array          data        a moved entry is never missing, so no false miss
one copy outside relocation writes           ownership   duplicates exist only between write slots
array holds the latest translation           data        outside its own insertion no copy predates a fill
invalidated pages are gone at the ack        data, order nothing the invalidation removes is left at the ack
second walk for a page whose insertion ...   order       a lookup of a page being inserted hits or merges
lookup accepted into a booked slot           order       an accepted lookup never waits for its slot
miss response waited too long                deadlock    while one waits, one is sent within seven edges
pipeline drains                              deadlock    the engine, invalidations and responses finish
============================================ =========== =====================================================

What the models leave out
-------------------------

The sizes were cut until each run finished well inside five minutes. Left
out of both models:

- Faulted walks, parity errors and bad-fill counting.
- Key commits, way enables, memory BIST, the AXI port and the flush length.
- The response queue's own capacity, so ``l1_rsp_ready`` low is not covered.
- Fills during an open invalidation. The models take a fill only outside
  one. The block accepts such a fill, checks it against the stale marks and
  holds a fill that is not stale until the invalidation has completed, which
  gives the same outcomes.

Left out of the message model: the pipeline timing (the pipeline model
covers it), more than two keys, more than two page-table changes, more than
one core reset, kinds 6 and 7 (which act as 4), and invalidations that
remove no changed translation. With two invalidations at most, it cannot
show how often a walk is repeated.

Left out of the pipeline model: ASIDs, VMIDs, global entries, stale marks,
ages and the ranking of valid candidates,
refresh queues deeper than one entry, lookups to pages 2 and 3, the core
reset and flush, and more than one miss-queue entry. A lookup that missed
is followed to the miss queue only when its page's fill was held at its
read, because only such a lookup can meet a page whose insertion ends
before its compare. The walker's fill and invalidation inputs take turns,
so an invalidation accepted at the same edge as a fill is modelled one edge
later. It waits for the insertion in either case.

Broken rules
------------

Each rule below was broken once in a copy of a model under
``build/murphi``. The release was moved to the first edge after the write,
and the wait limit was cut to five edges. Every run stopped with a
counterexample. The copy that skips the invalidation's own VMID is kept as
``tests/cases/murphi_mark_skip_same_vmid.patch`` and runs with
``bash model/murphi/run.sh tests/cases/murphi_mark_skip_same_vmid.patch``.
The message rows come from the model of commit 8c371fc, the pipeline rows
from the pipeline model as it still is. A failing run's state count varies
between runs, because two threads share the search.

======== ================================================ ===================================================== =======
model    rule broken                                      check that failed                                     states
======== ================================================ ===================================================== =======
message  stale marking at an invalidation                 walk that read a removed translation is marked        8,059
message  kinds 3 and 5 skip entries of their own VMID     walk that read a removed translation is marked        11,341
message  kind 0 marks only entries of its own ASID        walk that read a removed translation is marked        25,196
message  kinds 0 and 1 compare the VA at 2 MB, not 1 GB   walk that read a removed translation is marked        17,158
message  kinds 0 and 1 compare the VA at 4 KB, not 1 GB   walk that read a removed translation is marked        9,642
message  walker drops its walks at a core reset           walk belongs to a waiting entry                       381
pipeline drop of a refresh after any write                array entry belongs to a present translation          290,343
pipeline release two edges after the last write           second walk for a page whose insertion has ended      65,084
pipeline empty slot for a waiting miss response           miss response waited too long                         279,378
pipeline wait limit of six edges                          miss response waited too long                         292,799
======== ================================================ ===================================================== =======

The kind 0 run fails on the global page, the 2 MB run on the 1 GB page and
the 4 KB run on the 2 MB page, each with a walk for key 0 that read the
translation before the change. With the walk invariant removed, the copy
that skips its own VMID fails on "held fill is not removed" instead.
Rules that mark more entries pass. Marking every waiting entry gives
1,651,172 states, and marking also entries whose miss has not been taken
gives 1,643,100.

The last pipeline run shows that the bound is tight. With a limit of six
the full run passes with the same state count as with a limit of eight, so
six edges in a row without a miss response do occur and seven never do.

Findings
--------

**A walk that crosses a core reset installs a removed translation.** The
interface note does not require the walker to drop its walks when ``rst_n``
is asserted, and its key match does not stop a late fill whose entry number
and key have been allocated again. Trace, with the region as two 4 KB
pages:

#. Lookup P0 (ID 0) allocates entry 0 and sends a miss. The walker reads
   the page table.
#. The page table changes. The invalidation by VA of P0 is accepted (entry
   0 is marked stale) and acked.
#. ``rst_n`` is asserted and released, and the flush ends.
#. Lookup P0 (ID 0) allocates entry 0 again and sends a miss with tag 0 and
   key P0.
#. The walker returns the walk from step 1 with tag 0 and key P0. It
   matches, and ID 0 gets the translation removed by the ack in step 2.

The stale mark that would have discarded this fill was lost with the reset.
The models therefore use the plan's rule that the walker drops its walks at
the assertion of ``rst_n``.

**The miss-queue entry must be held two edges past the last write.** A
lookup that reads the array in the slot before the root write reaches the
miss queue compare at edge a + 5, which uses the state of edge a + 4, two
edges after that write. If the entry is released at the next edge, the
lookup finds neither its page in the array nor the held fill, and it sends
a second walk. Trace: a fill of page 1 into an empty array, and a lookup of
page 1 accepted three edges before the root write. Its slot is the edge
before that write, and it allocates again.

**The empty slot for miss responses is needed, and it bounds the wait.**
Without it, a page hit on every edge with a current stamp keeps every
output cycle, and the miss response from a fill waits as long as the hits
last. With it, no more than six edges in a row pass without a miss
response while one waits.

The stale marking at invalidations and the refresh drop rule hold as
specified. The models found no other counterexample.

Rules decided here
------------------

The interface note does not state these rules. The models depend on them,
and each is worded so that the specification can take it over.

#. The walker drops every walk in flight when ``rst_n`` is asserted and
   sends no fill for it.
#. A miss-queue entry that holds its fill is released at the second edge
   after the last array write of its insertion. A lookup that compares with
   the miss queue up to that edge merges and is answered from the held fill.
#. ``ptw_fill_ready`` is low from the acceptance of a fill until its entry
   is released, so one fill is handled at a time. It does not wait for an
   open invalidation. The block accepts such a fill, checks it against the
   stale marks, and holds a fill that is not stale until that invalidation
   has completed.
#. An invalidation marks an entry stale only if the walker took the entry's
   ``ptw_miss`` at or before the invalidation's acceptance edge, and only if
   the entry's walk may return a translation that the invalidation removes.
   Kinds 4, 6 and 7 mark every such entry, kinds 3 and 5 those of the
   invalidation's VMID, kind 2 those of its VMID and ASID, and kinds 0 and 1
   those of its VMID whose VA lies in the same 1 GB region as the
   invalidated VA. An entry whose miss has not yet been taken, for the first
   time or again after a discarded fill, is not marked. Only marked entries
   give the walker a second miss.
#. A fill that is not stale also answers the covered requests of entries
   that are stale. Its walk either started after the invalidation was
   accepted or cannot return a translation that the invalidation removes.
#. A fill sends its own miss responses before its root read is booked.
   Responses queued after it do not delay the insertion.
#. A slot booked at edge e is the slot of edge e + 3, and ``l1_req_ready``
   is low at edge e + 1. When several users want one slot, the order is
   invalidation, relocation engine, refresh, then the empty slot for a miss
   response.
#. While miss responses wait and ``l1_rsp_ready`` is high, one of them is
   loaded into the output register at least once in every seven edges,
   counted from the edge at which the first becomes ready to send.
#. Each relocation write slot writes two consecutive positions of the path,
   starting with the victim and the position before it. A path of three
   positions takes two write slots.
#. An invalidation by VA that finds no match writes nothing, and its ack
   follows its read.
#. A lookup accepted after a core reset never returns a translation walked
   before the reset.

Testbench cases
---------------

Each counterexample above, and each broken rule, gives a case for the
top-level testbench. The PPNs are those of the walker's page table before
and after the change.

========================= ========================================== =============================================================
case                      start and sequence                         expected
========================= ========================================== =============================================================
stale walk, 4 KB          empty block. Lookup P (ID 0), walker reads the first fill answers nothing and is not inserted. A second
                          the old PTE, PTE changes, invalidate P by  ``ptw_miss`` with the same tag and key follows. ID 0 and every
                          VA and ack, old fill returned              later lookup of P get the new PPN
stale walk, 2 MB          as above, region mapped by one 2 MB page,  as above. Comparing the invalidated VA with the miss keys at 4 KB
                          miss for P0, invalidation by VA of P1      would not have marked the entry
stale walk, 1 GB          as above, one 1 GB page, miss for P,       as above. A compare at 2 MB would not have marked the entry
                          invalidation by VA in another 2 MB region
                          of its 1 GB region
stale walk, global page   as above, P mapped by a global page, miss  as above. Kind 0 marks the entry whatever its ASID
                          for P with ASID 1, kind 0 for P and ASID 0
stale walk, kind 3        as in the first case, invalidation of P's  as above
                          VMID by kind 3 (and again by kind 5)
unconcerned walk          empty block. Lookup P (VMID 1) and its     the fill answers ID 0 and is inserted. One ``ptw_miss`` only
                          miss taken, kinds 3 and 5 for VMID 0,
                          kind 2 for P's VMID and another ASID, kind
                          0 and 1 in another 1 GB region, then the
                          fill
miss not yet taken        empty block, ``ptw_miss_ready`` low.       the fill answers ID 0 with the new PPN and is inserted. One
                          Lookup P (ID 0), PTE changes, invalidate   ``ptw_miss`` only
                          P by VA and ack, then the miss is taken
walk across core reset    as in the first finding, walker model      ID 0 gets the new PPN. ``bad_fills`` does not count
                          dropping its walk at ``rst_n``
lookups during insertion  empty block. Fill of P for a waiting ID,   exactly one ``ptw_miss`` for P. Every lookup gets P's PPN from
                          lookups of P at every open edge            the held fill or from the array
refresh after invalidate  P present with an old stamp. Lookup P hits the refresh is dropped (``dropped_refreshes`` counts it). Every
                          and queues a refresh, invalidate P by VA   lookup of P accepted after the ack misses
                          before the refresh slot
miss response under hits  Q present with a current stamp, an ID      the miss response is sent within seven edges.
                          waiting on P. Lookups of Q whenever        ``l1_req_ready`` is low at least once in every three edges
                          ``l1_req_ready`` is high, then the fill    while it waits
                          of P
========================= ========================================== =============================================================
